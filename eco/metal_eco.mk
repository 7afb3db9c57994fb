# ============================================================================
# metal_eco.mk
# Late change as a metal-only ECO on the frozen routed partition, and the
# frozen block top on its views
# ============================================================================

# Included after eco/partition_eco.mk and eco/block_eco.mk, whose stage
# macro, patched synthesis, checks and block rules it shares.
ifeq ($(and $(ECO_PART_ORFS),$(ECO_PART_SYNTH),$(ECO_BLOCK_THREADS),$(TOP_ECO_ODB)),)
$(error eco/metal_eco.mk must be included after eco/partition_eco.mk and eco/block_eco.mk)
endif

METAL_BUILD   := $(ECO_PART_ROOT)/build/metal_partition
METAL_FINAL    = $(METAL_BUILD)/final
METAL_VIEWS    = $(METAL_BUILD)/views
METAL_PLAN     = $(ECO_PART_SCRIPTS)/metal_only_plan.tcl
METAL_TRACE    = $(METAL_BUILD)/metal_only_plan.tcl
METAL_SIGNOFF  = build/signoff/anther_partition_metal

.PHONY: eco-metal-plan eco-metal eco-metal-views eco-metal-signoff eco-metal-selftest \
        eco-metal-block eco-metal-block-signoff

# OpenROAD session with the frozen flow's settings in the metal-only build:
# arguments script, input, output and log name
metal_stage = PARTITION_BUILD=$(METAL_BUILD) \
              PARTITION_SDC=$(PARTITION_ROOT)/flow/sdc/anther_partition.sdc \
              PARTITION_SCRIPTS=$(PARTITION_SCRIPTS) \
              ECO_PLAN=$(METAL_PLAN) \
              STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) \
              $(ECO_PART_ORFS) WORK_HOME=$(METAL_BUILD) RESULTS_DIR=$(METAL_BUILD)/results \
                LOG_DIR=$(METAL_BUILD)/logs REPORTS_DIR=$(METAL_BUILD)/reports OBJECTS_DIR=$(METAL_BUILD)/objects \
                run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(4)

# ----------------------------------------------------------------------------
# Plan check
# ----------------------------------------------------------------------------

# The stage reads the committed plan. This target traces the frozen netlist
# again and fails when its plan differs from the committed one.
eco-metal-plan: $(METAL_TRACE)
	diff $(METAL_PLAN) $(METAL_TRACE)

$(METAL_TRACE): $(PARTITION_BUILD)/final/anther_partition.v $(PARTITION_BUILD)/final/anther_partition.def \
                $(ECO_PART_SCRIPTS)/trace_metal_only.py $(ECO_PART_SCRIPTS)/trace_late_change.py
	mkdir -p $(METAL_BUILD)
	cd $(ECO_PART_SCRIPTS) && python3 trace_metal_only.py $< $(PARTITION_BUILD)/final/anther_partition.def $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage, final database and views
# ----------------------------------------------------------------------------

eco-metal: $(METAL_FINAL)/anther_partition.gds $(METAL_BUILD)/reports/eco_wire_lengths.rpt

$(METAL_BUILD)/start.odb: $(ECO_PART_START)
	mkdir -p $(METAL_BUILD)
	cp $< $@

$(METAL_BUILD)/metal.odb: $(METAL_BUILD)/start.odb \
                          $(ECO_PART_SCRIPTS)/metal_only_eco.tcl \
                          $(ECO_PART_SCRIPTS)/late_change_checks.tcl \
                          $(METAL_PLAN)
	$(call metal_stage,$(ECO_PART_SCRIPTS)/metal_only_eco.tcl,$<,$@,metal_only_eco)

$(METAL_FINAL)/anther_partition.odb $(METAL_FINAL)/anther_partition.gds &: \
    $(METAL_BUILD)/metal.odb $(PARTITION_SCRIPTS)/final.tcl
	$(call metal_stage,$(PARTITION_SCRIPTS)/final.tcl,$<,$(METAL_FINAL)/anther_partition.odb,final)

# Routed length of each new net, from the DEF that the final stage writes
$(METAL_BUILD)/reports/eco_wire_lengths.rpt: $(METAL_FINAL)/anther_partition.odb $(ECO_PART_SCRIPTS)/eco_wire_lengths.py
	python3 $(ECO_PART_SCRIPTS)/eco_wire_lengths.py $(METAL_FINAL)/anther_partition.def $@

# One corner per session, as in the frozen flow
eco-metal-views: $(METAL_VIEWS)/anther_partition.lef \
                 $(foreach corner,ss tt ff,$(METAL_VIEWS)/anther_partition_$(corner).lib)

$(METAL_VIEWS)/anther_partition_ss.lib $(METAL_VIEWS)/anther_partition.lef &: \
    $(METAL_FINAL)/anther_partition.odb $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_limits.tcl \
    $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc
	VIEW_CORNER=ss $(call metal_stage,$(PARTITION_SCRIPTS)/views.tcl,$<,$(METAL_VIEWS)/anther_partition_ss.lib,views_ss)

$(METAL_VIEWS)/anther_partition_tt.lib $(METAL_VIEWS)/anther_partition_ff.lib: \
    $(METAL_VIEWS)/anther_partition_%.lib: \
    $(METAL_FINAL)/anther_partition.odb $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_limits.tcl \
    $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc
	VIEW_CORNER=$* $(call metal_stage,$(PARTITION_SCRIPTS)/views.tcl,$<,$@,views_$*)

# ----------------------------------------------------------------------------
# Sign-off of the metal-only partition
# ----------------------------------------------------------------------------

# As for the all-layer ECO, bench and gate simulation run a second time from
# build/eco_tree, the only folder that holds the case table of the bench
# test demotion.
eco-metal-signoff: $(ECO_TREE)/applied \
                   $(ECO_PART_SYNTH)/results/1_synth.v \
                   $(METAL_FINAL)/anther_partition.gds \
                   eco-metal-views
	@status=0; \
	$(SIGNOFF) signoff/anther_partition_metal.toml $(RELEASE) -j $(ECO_PART_THREADS) --out $(METAL_SIGNOFF) || status=1; \
	( cd $(ECO_TREE) && $(SIGNOFF) $(ECO_PART_ROOT)/signoff/anther_partition_metal.toml \
	    -D root=$(ECO_PART_ROOT) -D design=designs/anther_partition.json \
	    --only bench,gatesim -j $(ECO_PART_THREADS) --out $(ECO_PART_ROOT)/$(METAL_SIGNOFF)_tree ) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Block top on the metal-only partition
# ----------------------------------------------------------------------------

METAL_BLOCK_BUILD   := build/metal_mmu
METAL_BLOCK_FINAL   := $(METAL_BLOCK_BUILD)/final
METAL_BLOCK_REPORTS := $(METAL_BLOCK_BUILD)/reports
METAL_BLOCK_LOGS    := $(METAL_BLOCK_BUILD)/logs
METAL_BLOCK_ODB     := $(METAL_BLOCK_FINAL)/anther_mmu.odb
METAL_BLOCK_GDS     := $(METAL_BLOCK_FINAL)/anther_mmu.gds
METAL_BLOCK_SIGNOFF := build/signoff/anther_mmu_metal
METAL_BLOCK_LIBS    := $(foreach corner,ss tt ff,$(METAL_VIEWS)/anther_partition_$(corner).lib)

# The frozen top's last ECO round through the frozen final stage, with the
# metal-only partition's Liberty, LEF and GDS, as for the all-layer ECO
eco-metal-block: $(METAL_BLOCK_ODB) $(METAL_BLOCK_GDS)

$(METAL_BLOCK_ODB) $(METAL_BLOCK_GDS) &: $(TOP_ECO_ODB) $(TOP_SDC) $(METAL_BLOCK_LIBS) $(METAL_VIEWS)/anther_partition.lef \
                                        $(METAL_FINAL)/anther_partition.gds \
                                        $(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_rc.tcl \
                                        $(TOP_SCRIPTS)/top_checks.tcl $(TOP_SCRIPTS)/partition_gds.py
	$(call eco_block_final,$(METAL_VIEWS),$(METAL_FINAL)/anther_partition.gds,$(METAL_BLOCK_REPORTS),$(METAL_BLOCK_FINAL),$(METAL_BLOCK_LOGS))

# The metal-only partition's sign-off must have passed first, because the
# check levels reads its report. The block's design file is the one of the
# all-layer ECO's block, since both take the same patched RTL.
eco-metal-block-signoff: $(METAL_BLOCK_ODB) $(METAL_BLOCK_GDS) $(ECO_BLOCK_DESIGN)
	$(call eco_block_signoff,signoff/anther_mmu_metal.toml,$(METAL_BLOCK_SIGNOFF),$(METAL_BLOCK_BUILD)/signoff_tree)

# ----------------------------------------------------------------------------
# Self-test of the metal-only checks
# ----------------------------------------------------------------------------

# Every check that the metal-only form adds must fail on its bad input from
# tests/cases, with its own message, as for the all-layer ECO. The database
# checks load the copy of the frozen partition that the stage starts from.
eco-metal-selftest: ECO_SELFTEST = $(METAL_BUILD)/selftest
eco-metal-selftest: $(METAL_BUILD)/start.odb $(METAL_TRACE)
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	sed -f $(ECO_SELFTEST_CASES)/eco_metal_trace_select.sed $(PARTITION_BUILD)/final/anther_partition.v \
	  > $(ECO_SELFTEST)/select.v
	@$(call eco_expect_failure,metal_trace_select,s5_free_scaled[5] differs from the patched design,\
	  cd $(ECO_PART_SCRIPTS) && python3 -O trace_metal_only.py $(ECO_SELFTEST)/select.v \
	    $(PARTITION_BUILD)/final/anther_partition.def $(ECO_SELFTEST)/plan.tcl)
	sed '/^move_pin /{s/{eco_l0_select}  ;#/{eco_l0_select_n}  ;#/;T;:rest;n;b rest}' $(METAL_PLAN) \
	  > $(ECO_SELFTEST)/metal_only_plan.tcl
	@$(call eco_expect_failure,metal_plan_diff,< move_pin,\
	  diff $(ECO_SELFTEST)/metal_only_plan.tcl $(METAL_TRACE))
	@for case in move_output:'is not a signal input' move_spare:'eco: move_pin names spare spare_4_0' \
	             move_twice:'eco: pin _27704_/A1 is moved twice' new_cell:'eco: the metal-only plan adds cell eco_cell_0' \
	             resized_cell:'eco: 1 cells resized on a metal-only change' moved_fill:'eco: 1 cells moved on a metal-only change' \
	             unloaded_net:'eco: frozen net _17731_ is left with 1 drivers and 0 loads'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if SELFTEST_CHECK=metal_plan SELFTEST_DATABASE=$(METAL_BUILD)/start.odb \
	     SELFTEST_INPUT=$(ECO_SELFTEST_CASES)/eco_metal_$$name.tcl \
	     openroad -exit -no_init -no_splash -threads $(ECO_PART_THREADS) $(ECO_PART_SCRIPTS)/late_change_selftest.tcl \
	     > $(ECO_SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest: metal_$$name passed its bad input"; exit 1; \
	  fi; \
	  if ! grep -F -q -e "$$message" $(ECO_SELFTEST)/$$name.log; then \
	    echo "selftest: metal_$$name failed for another reason"; tail -n 5 $(ECO_SELFTEST)/$$name.log; exit 1; \
	  fi; \
	  echo "selftest: metal_$$name failed: $$(grep -F -m 1 -e "$$message" $(ECO_SELFTEST)/$$name.log)"; \
	done
	@echo "selftest: every metal-only check failed on its bad input"

# ----------------------------------------------------------------------------
# Timing of the touched nets, frozen and metal-only
# ----------------------------------------------------------------------------

# Reads each partition's sign-off parasitics, so both sign-offs must have
# run. One corner a session.
METAL_TIMING = $(METAL_BUILD)/timing

.PHONY: eco-metal-timing

eco-metal-timing: $(foreach design,frozen metal,$(foreach corner,ss ff,$(METAL_TIMING)/$(design)_$(corner).rpt))

metal_timing_db_frozen   = $(PARTITION_BUILD)/final/anther_partition.odb
metal_timing_db_metal    = $(METAL_FINAL)/anther_partition.odb
metal_timing_spef_frozen = $(ECO_PART_ROOT)/build/signoff/anther_partition/parasitics
metal_timing_spef_metal  = $(ECO_PART_ROOT)/$(METAL_SIGNOFF)/parasitics

$(METAL_TIMING)/%.rpt: $(ECO_PART_SCRIPTS)/metal_only_timing.tcl $(METAL_PLAN)
	mkdir -p $(METAL_TIMING)
	design=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	TIMING_CORNER=$$corner TIMING_REPORT=$@.new \
	TIMING_DB=$(if $(filter frozen_%,$*),$(metal_timing_db_frozen),$(metal_timing_db_metal)) \
	TIMING_SPEF=$(if $(filter frozen_%,$*),$(metal_timing_spef_frozen),$(metal_timing_spef_metal))/$$(echo $$corner | tr a-z A-Z).spef \
	  $(call metal_stage,$(ECO_PART_SCRIPTS)/metal_only_timing.tcl,,,timing_$*)
	mv $@.new $@
