# ============================================================================
# partition_eco.mk
# Late change ECO on the frozen routed partition
# ============================================================================

# Must be included after flow/partition.mk, flow/partition_backend.mk and
# eco/eco.mk, because it reads PARTITION_ROOT, PARTITION_BUILD,
# PARTITION_DONT_USE and ECO_TREE.
ECO_PART_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_PART_BUILD   := $(ECO_PART_ROOT)/build/eco_partition
ECO_PART_SCRIPTS := $(ECO_PART_ROOT)/eco/flow
ECO_PART_THREADS ?= 4
ECO_PART_SRC      = $(ECO_PART_BUILD)/src
ECO_PART_SYNTH    = $(ECO_PART_BUILD)/synth
ECO_PART_FINAL    = $(ECO_PART_BUILD)/final
ECO_PART_VIEWS    = $(ECO_PART_BUILD)/views
ECO_PART_START    = $(PARTITION_BUILD)/final/anther_partition.odb

.PHONY: eco-partition-plan eco-partition-synth eco-partition eco-partition-views eco-partition-signoff \
        eco-partition-selftest

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The patched copy is rebuilt whenever any frozen file changes, documents
# included. Synthesis therefore follows a stamp of the content that it
# reads, whose date moves only when that content changes.
$(ECO_PART_SRC)/content.sha1: $(ECO_TREE)/applied
	mkdir -p $(ECO_PART_SRC)
	cd $(ECO_TREE) && ls rtl/*.sv | LC_ALL=C sort | xargs cat flow/partition/config.mk \
	  flow/sdc/anther_partition.sdc | sha1sum > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Synthesis reads a snapshot of the copy, because other targets rebuild the
# copy. The netlist is files.synth of the ECO's sign-off.
eco-partition-synth: $(ECO_PART_SYNTH)/results/1_synth.v

$(ECO_PART_SYNTH)/results/1_synth.v: $(ECO_PART_SRC)/content.sha1
	rm -rf $(ECO_PART_SRC)/rtl $(ECO_PART_SRC)/flow $(ECO_PART_SYNTH)
	cp -R $(ECO_TREE)/rtl $(ECO_TREE)/flow $(ECO_PART_SRC)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ECO_PART_SRC)/flow/partition/config.mk \
	  WORK_HOME=$(ECO_PART_SYNTH) \
	  RESULTS_DIR=$(ECO_PART_SYNTH)/results \
	  LOG_DIR=$(ECO_PART_SYNTH)/logs \
	  REPORTS_DIR=$(ECO_PART_SYNTH)/reports \
	  OBJECTS_DIR=$(ECO_PART_SYNTH)/objects \
	  NUM_CORES=$(ECO_PART_THREADS) \
	  DONT_USE_CELLS='$(PARTITION_DONT_USE)' synth
	cp $(ECO_PART_SYNTH)/results/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Plan check
# ----------------------------------------------------------------------------

# The ECO stage reads the committed plan. This target traces the frozen
# netlist again and fails when its plan differs from the committed one.
ECO_PART_TRACE = $(ECO_PART_BUILD)/late_change_plan.tcl

eco_plan_diff = diff $(1) $(ECO_PART_TRACE)

eco-partition-plan: $(ECO_PART_TRACE)
	$(call eco_plan_diff,$(ECO_PART_SCRIPTS)/late_change_plan.tcl)

$(ECO_PART_TRACE): $(PARTITION_BUILD)/final/anther_partition.v $(PARTITION_BUILD)/final/anther_partition.def \
                   $(ECO_PART_SCRIPTS)/trace_late_change.py
	mkdir -p $(ECO_PART_BUILD)
	python3 $(ECO_PART_SCRIPTS)/trace_late_change.py $< $(PARTITION_BUILD)/final/anther_partition.def $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage, final database and views
# ----------------------------------------------------------------------------

# OpenROAD session with the frozen flow's settings, arguments script, input,
# output and log name
ECO_PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(PARTITION_ROOT)/flow/partition/config.mk \
                  WORK_HOME=$(ECO_PART_BUILD) \
                  RESULTS_DIR=$(ECO_PART_BUILD)/results \
                  LOG_DIR=$(ECO_PART_BUILD)/logs \
                  REPORTS_DIR=$(ECO_PART_BUILD)/reports \
                  OBJECTS_DIR=$(ECO_PART_BUILD)/objects \
                  NUM_CORES=$(ECO_PART_THREADS) \
                  DONT_USE_CELLS='$(PARTITION_DONT_USE)'

eco_part_stage = PARTITION_BUILD=$(ECO_PART_BUILD) \
                 PARTITION_SDC=$(PARTITION_ROOT)/flow/sdc/anther_partition.sdc \
                 PARTITION_SCRIPTS=$(PARTITION_SCRIPTS) \
                 ECO_PLAN=$(ECO_PART_SCRIPTS)/late_change_plan.tcl \
                 STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) \
                 $(ECO_PART_ORFS) run \
                   RUN_SCRIPT=$(1) \
                   RUN_LOG_NAME_STEM=$(4)

eco-partition: $(ECO_PART_FINAL)/anther_partition.gds

# The ECO starts from a copy of the frozen final database, so that nothing
# in the frozen build is opened for writing.
$(ECO_PART_BUILD)/start.odb: $(ECO_PART_START)
	mkdir -p $(ECO_PART_BUILD)
	cp $< $@

$(ECO_PART_BUILD)/eco.odb: $(ECO_PART_BUILD)/start.odb \
                           $(ECO_PART_SCRIPTS)/late_change_eco.tcl \
                           $(ECO_PART_SCRIPTS)/late_change_checks.tcl \
                           $(ECO_PART_SCRIPTS)/late_change_plan.tcl
	$(call eco_part_stage,$(ECO_PART_SCRIPTS)/late_change_eco.tcl,$<,$@,late_change_eco)

# The frozen final stage writes the database, DEF, netlist and GDS into one
# folder, whose klayout.lyt finds the LEFs relative to the DEF.
$(ECO_PART_FINAL)/anther_partition.odb $(ECO_PART_FINAL)/anther_partition.gds &: \
    $(ECO_PART_BUILD)/eco.odb $(PARTITION_SCRIPTS)/final.tcl
	$(call eco_part_stage,$(PARTITION_SCRIPTS)/final.tcl,$<,$(ECO_PART_FINAL)/anther_partition.odb,final)

# One corner per session, as in the frozen flow
eco-partition-views: $(ECO_PART_VIEWS)/anther_partition.lef \
                     $(ECO_PART_VIEWS)/anther_partition_ss.lib \
                     $(ECO_PART_VIEWS)/anther_partition_tt.lib \
                     $(ECO_PART_VIEWS)/anther_partition_ff.lib

$(ECO_PART_VIEWS)/anther_partition_ss.lib $(ECO_PART_VIEWS)/anther_partition.lef &: \
    $(ECO_PART_FINAL)/anther_partition.odb $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_limits.tcl \
    $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc
	VIEW_CORNER=ss $(call eco_part_stage,$(PARTITION_SCRIPTS)/views.tcl,$<,$(ECO_PART_VIEWS)/anther_partition_ss.lib,views_ss)

$(ECO_PART_VIEWS)/anther_partition_tt.lib $(ECO_PART_VIEWS)/anther_partition_ff.lib: \
    $(ECO_PART_VIEWS)/anther_partition_%.lib: \
    $(ECO_PART_FINAL)/anther_partition.odb $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_limits.tcl \
    $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc
	VIEW_CORNER=$* $(call eco_part_stage,$(PARTITION_SCRIPTS)/views.tcl,$<,$@,views_$*)

# ----------------------------------------------------------------------------
# Sign-off of the ECO'd partition
# ----------------------------------------------------------------------------

# The bench test demotion reads its case table
# (tests/cases/demotion_outcomes.memh) from the working folder, and only the
# patched copy holds it. Bench and gate simulation therefore run a second
# time from build/eco_tree, with the copy's own design file, all twelve
# tests and the same netlists.
ECO_PART_SIGNOFF = build/signoff/eco_partition

eco-partition-signoff: $(ECO_TREE)/applied \
                       $(ECO_PART_SYNTH)/results/1_synth.v \
                       $(ECO_PART_FINAL)/anther_partition.gds \
                       eco-partition-views
	cd $(ECO_PART_ROOT) && $(SIGNOFF) signoff/anther_partition_eco.toml $(RELEASE) -j $(ECO_PART_THREADS) --out $(ECO_PART_SIGNOFF)
	cd $(ECO_TREE) && $(SIGNOFF) $(ECO_PART_ROOT)/signoff/anther_partition_eco.toml \
	  -D root=$(ECO_PART_ROOT) -D design=designs/anther_partition.json \
	  --only bench,gatesim -j $(ECO_PART_THREADS) --out $(ECO_PART_ROOT)/$(ECO_PART_SIGNOFF)_tree

# ----------------------------------------------------------------------------
# Self-test of the ECO's own checks
# ----------------------------------------------------------------------------

# Every check of the ECO must fail on its bad input from tests/cases, with
# its own message. The database checks load the copies in build/eco_partition
# and never build them, because the ECO stage takes ten minutes. The tracer
# runs under python3 -O, where asserts are gone.
ECO_SELFTEST       = $(ECO_PART_BUILD)/selftest
ECO_SELFTEST_CASES = $(ECO_PART_ROOT)/tests/cases

# Name, expected message, command
eco_expect_failure = \
  if ( $(3) ) > $(ECO_SELFTEST)/$(1).log 2>&1; then \
    echo "selftest: $(1) passed its bad input"; exit 1; \
  fi; \
  if ! grep -F -q -e '$(2)' $(ECO_SELFTEST)/$(1).log; then \
    echo "selftest: $(1) failed for another reason"; tail -n 5 $(ECO_SELFTEST)/$(1).log; exit 1; \
  fi; \
  echo "selftest: $(1) failed: $$(grep -F -m 1 -e '$(2)' $(ECO_SELFTEST)/$(1).log)"

# Check, database, input
eco_selftest_road = SELFTEST_CHECK=$(1) SELFTEST_DATABASE=$(2) SELFTEST_INPUT=$(3) \
                    openroad -exit -no_init -no_splash -threads $(ECO_PART_THREADS) \
                      $(ECO_PART_SCRIPTS)/late_change_selftest.tcl

# Netlist, DEF
eco_selftest_trace = python3 -O $(ECO_PART_SCRIPTS)/trace_late_change.py $(ECO_SELFTEST_CASES)/$(1) \
                       $(ECO_SELFTEST_CASES)/$(2) $(ECO_SELFTEST)/plan.tcl

eco-partition-selftest: $(ECO_PART_TRACE)
	@for database in $(ECO_PART_BUILD)/start.odb $(ECO_PART_BUILD)/eco.odb; do \
	  test -f $$database || { echo "selftest: $$database is missing (make eco-partition)"; exit 1; }; \
	done
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)

	@$(call eco_expect_failure,trace_statement,statement not read: SDFHx1_ASAP7_75t_R,\
	  $(call eco_selftest_trace,eco_trace_unparsed.v,eco_trace_small.def))
	@$(call eco_expect_failure,trace_component,component not read: - _001_ INVx1_ASAP7_75t_R + UNPLACED,\
	  $(call eco_selftest_trace,eco_trace_small.v,eco_trace_unplaced.def))
	@$(call eco_expect_failure,trace_register,0 registers named u_admission.u_group_limits.free_q[40],\
	  $(call eco_selftest_trace,eco_trace_small.v,eco_trace_small.def))

	sed -f $(ECO_SELFTEST_CASES)/eco_plan_swapped_spare.sed $(ECO_PART_SCRIPTS)/late_change_plan.tcl \
	  > $(ECO_SELFTEST)/late_change_plan.tcl
	@$(call eco_expect_failure,plan_diff,< use_spare spare_4_3 ,\
	  $(call eco_plan_diff,$(ECO_SELFTEST)/late_change_plan.tcl))

	@$(call eco_expect_failure,reused_spare,eco: spare spare_4_4 is used twice,\
	  $(call eco_selftest_road,plan,$(ECO_PART_BUILD)/start.odb,$(ECO_SELFTEST_CASES)/eco_plan_reused_spare.tcl))
	@$(call eco_expect_failure,unknown_net,eco: the plan names net _99999_,\
	  $(call eco_selftest_road,plan,$(ECO_PART_BUILD)/start.odb,$(ECO_SELFTEST_CASES)/eco_plan_unknown_net.tcl))
	@$(call eco_expect_failure,new_net_drivers,eco: net eco_pool_l_free[11] has 2 drivers and 0 loads,\
	  $(call eco_selftest_road,plan,$(ECO_PART_BUILD)/start.odb,$(ECO_SELFTEST_CASES)/eco_plan_two_drivers.tcl))
	@$(call eco_expect_failure,moved_cell,eco: 1 frozen cells moved,\
	  $(call eco_selftest_road,frozen_cells,$(ECO_PART_BUILD)/eco.odb,$(ECO_SELFTEST_CASES)/eco_moved_cell.tcl))

	@$(call eco_expect_failure,route_report_missing,eco: the router wrote no DRC report,\
	  $(call eco_selftest_road,route,$(ECO_PART_BUILD)/eco.odb,$(ECO_SELFTEST)/missing_route_drc.rpt))
	@$(call eco_expect_failure,route_report_format,is in no form that the router writes: Violation type: Short,\
	  $(call eco_selftest_road,route,$(ECO_PART_BUILD)/eco.odb,$(ECO_SELFTEST_CASES)/eco_route_drc_unparsed.rpt))
	@$(call eco_expect_failure,route_report_count,its report 2 and the block 0 markers,\
	  $(call eco_selftest_road,route,$(ECO_PART_BUILD)/eco.odb,$(ECO_SELFTEST_CASES)/eco_route_drc_violations.rpt))
	@$(call eco_expect_failure,route_violations,eco: detailed route left 2 violations,\
	  $(call eco_selftest_road,route_markers,$(ECO_PART_BUILD)/eco.odb,$(ECO_SELFTEST_CASES)/eco_route_drc_violations.rpt))
	@echo "selftest: every ECO check failed on its bad input"
