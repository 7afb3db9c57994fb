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

.PHONY: eco-partition-plan eco-partition-synth eco-partition eco-partition-views eco-partition-signoff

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
eco-partition-plan: $(PARTITION_BUILD)/final/anther_partition.v
	mkdir -p $(ECO_PART_BUILD)
	python3 $(ECO_PART_SCRIPTS)/trace_late_change.py $< $(PARTITION_BUILD)/final/anther_partition.def \
	  $(ECO_PART_BUILD)/late_change_plan.tcl
	diff $(ECO_PART_SCRIPTS)/late_change_plan.tcl $(ECO_PART_BUILD)/late_change_plan.tcl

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
	cd $(ECO_PART_ROOT) && $(SIGNOFF) signoff/anther_partition_eco.toml -j $(ECO_PART_THREADS) --out $(ECO_PART_SIGNOFF)
	cd $(ECO_TREE) && $(SIGNOFF) $(ECO_PART_ROOT)/signoff/anther_partition_eco.toml \
	  -D root=$(ECO_PART_ROOT) -D design=designs/anther_partition.json \
	  --only bench,gatesim -j $(ECO_PART_THREADS) --out $(ECO_PART_ROOT)/$(ECO_PART_SIGNOFF)_tree
