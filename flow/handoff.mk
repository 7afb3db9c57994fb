# ============================================================================
# handoff.mk
# Hand-off views of the partition and the block
# ============================================================================

# Included after flow/partition.mk, flow/partition_backend.mk, flow/top.mk
# and grade_1100/grade.mk, whose variables and rules it uses. Every product lands in
# build/handoff/STAGE/DESIGN, and logs and scratch views in
# build/handoff/work/STAGE/DESIGN.
ifeq ($(and $(TOP_BUILD),$(PARTITION_VIEWS),$(GRADE_TREE)),)
$(error flow/handoff.mk must be included after flow/partition_backend.mk, flow/top.mk and grade_1100/grade.mk)
endif

HANDOFF           := build/handoff
HANDOFF_WORK      := $(HANDOFF)/work
HANDOFF_SCRIPTS   := flow/handoff
HANDOFF_THREADS   := 2
HANDOFF_CORNERS   := ss tt ff
HANDOFF_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_OPENROAD   = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_PARTITION_SDC       := $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc
HANDOFF_PARTITION_SHIFT_SDC := $(PARTITION_ROOT)/flow/sdc/anther_partition_shift.sdc

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stage takes the folder of the partition's final database, GDS and
# netlist, the folder of the partition views that its block read, and the
# folder of the block's final database, GDS and netlist.
HANDOFF_1000_PARTITION := $(PARTITION_BUILD)/final
HANDOFF_1000_VIEWS     := $(PARTITION_VIEWS)
HANDOFF_1000_BLOCK     := $(TOP_BUILD)/final

.PHONY: handoff

handoff: partition-final partition-views top-final handoff-1000 grade-top handoff-1100

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# A partition session runs under the flow's make, which sets the platform's
# libraries and rules: stage, script, log name.
handoff_partition_run = $$(MAKE) --no-print-directory -C $(FLOW_HOME) \
                          DESIGN_CONFIG=$(PARTITION_ROOT)/flow/partition/config.mk \
                          WORK_HOME=$(abspath $(HANDOFF_WORK)/$(1)/anther_partition) \
                          RESULTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)/anther_partition/results) \
                          LOG_DIR=$(abspath $(HANDOFF_WORK)/$(1)/anther_partition/logs) \
                          REPORTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)/anther_partition/reports) \
                          OBJECTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)/anther_partition/objects) \
                          NUM_CORES=$(HANDOFF_THREADS) \
                          DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
                          run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3)

# A block session runs OpenROAD directly: stage, script, log name
handoff_block_run = HANDOFF_THREADS=$(HANDOFF_THREADS) \
                    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)/anther_mmu/$(3).log $(2)

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics of one design
# ----------------------------------------------------------------------------

# $(call handoff_layout,STAGE,DESIGN,FINAL_FOLDER)
define handoff_layout

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/$(2).gds
	mkdir -p $$(@D)
	cp $$< $$@

# The final stage writes the netlist beside its database
$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/$(2).odb
	mkdir -p $$(@D)
	cp $(3)/$(2).v $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) &: \
    $(3)/$(2).odb $(HANDOFF_SCRIPTS)/extract.tcl
	mkdir -p $(HANDOFF_WORK)/$(1)/$(2)
	HANDOFF_DB=$(3)/$(2).odb HANDOFF_OUTPUT=$(HANDOFF)/$(1)/$(2) \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)/$(2)/extract.log $(HANDOFF_SCRIPTS)/extract.tcl

endef

# ----------------------------------------------------------------------------
# One stage of the hand-off
# ----------------------------------------------------------------------------

# $(call handoff_stage,STAGE,PARTITION_FINAL,PARTITION_VIEWS,BLOCK_FINAL)
define handoff_stage

$(call handoff_layout,$(1),anther_partition,$(2))
$(call handoff_layout,$(1),anther_mmu,$(4))

# Partition views
# The partition's own view script writes them into a scratch folder, since
# it keeps a SPEF of the view's corner there while it runs.
$(HANDOFF)/$(1)/anther_partition/anther_partition_ss.lib $(HANDOFF)/$(1)/anther_partition/anther_partition.lef &: \
    $(2)/anther_partition.odb $(3)/anther_partition.lef \
    $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_limits.tcl $(HANDOFF_PARTITION_SDC)
	mkdir -p $(HANDOFF)/$(1)/anther_partition
	VIEW_CORNER=ss PARTITION_SCRIPTS=$(PARTITION_SCRIPTS) PARTITION_SDC=$(HANDOFF_PARTITION_SDC) \
	  STAGE_INPUT=$(abspath $(2)/anther_partition.odb) \
	  STAGE_OUTPUT=$(abspath $(HANDOFF_WORK)/$(1)/anther_partition/views/anther_partition_ss.lib) \
	  $(call handoff_partition_run,$(1),$(PARTITION_SCRIPTS)/views.tcl,views_ss)
	cmp $(HANDOFF_WORK)/$(1)/anther_partition/views/anther_partition.lef $(3)/anther_partition.lef
	cp $(HANDOFF_WORK)/$(1)/anther_partition/views/anther_partition.lef $(HANDOFF)/$(1)/anther_partition/
	cp $(HANDOFF_WORK)/$(1)/anther_partition/views/anther_partition_ss.lib $(HANDOFF)/$(1)/anther_partition/

$(HANDOFF)/$(1)/anther_partition/anther_partition_tt.lib $(HANDOFF)/$(1)/anther_partition/anther_partition_ff.lib: \
    $(HANDOFF)/$(1)/anther_partition/anther_partition_%.lib: \
    $(2)/anther_partition.odb $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_limits.tcl $(HANDOFF_PARTITION_SDC)
	mkdir -p $$(@D)
	VIEW_CORNER=$$* PARTITION_SCRIPTS=$(PARTITION_SCRIPTS) PARTITION_SDC=$(HANDOFF_PARTITION_SDC) \
	  STAGE_INPUT=$(abspath $(2)/anther_partition.odb) \
	  STAGE_OUTPUT=$(abspath $(HANDOFF_WORK)/$(1)/anther_partition/views)/anther_partition_$$*.lib \
	  $(call handoff_partition_run,$(1),$(PARTITION_SCRIPTS)/views.tcl,views_$$*)
	cp $(HANDOFF_WORK)/$(1)/anther_partition/views/anther_partition_$$*.lib $$@

# Partition SDC
$(HANDOFF)/$(1)/anther_partition/anther_partition_func.sdc $(HANDOFF)/$(1)/anther_partition/anther_partition_shift.sdc &: \
    $(2)/anther_partition.odb $(HANDOFF)/$(1)/anther_partition/anther_partition_ss.spef \
    $(HANDOFF_PARTITION_SDC) $(HANDOFF_PARTITION_SHIFT_SDC) $(HANDOFF_SCRIPTS)/mode_sdc.tcl
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(abspath $(2)/anther_partition.odb) \
	  HANDOFF_SPEF_DIR=$(abspath $(HANDOFF)/$(1)/anther_partition) HANDOFF_SDC=$(HANDOFF_PARTITION_SDC) \
	  HANDOFF_OUTPUT=$(abspath $(HANDOFF)/$(1)/anther_partition/anther_partition_func.sdc) \
	  $(call handoff_partition_run,$(1),$(HANDOFF_SCRIPTS)/mode_sdc.tcl,sdc_func)
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(abspath $(2)/anther_partition.odb) \
	  HANDOFF_SPEF_DIR=$(abspath $(HANDOFF)/$(1)/anther_partition) HANDOFF_SDC=$(HANDOFF_PARTITION_SHIFT_SDC) \
	  HANDOFF_OUTPUT=$(abspath $(HANDOFF)/$(1)/anther_partition/anther_partition_shift.sdc) \
	  $(call handoff_partition_run,$(1),$(HANDOFF_SCRIPTS)/mode_sdc.tcl,sdc_shift)

# Block views
$(HANDOFF)/$(1)/anther_mmu/anther_mmu_ss.lib $(HANDOFF)/$(1)/anther_mmu/anther_mmu.lef &: \
    $(4)/anther_mmu.odb $(HANDOFF)/$(1)/anther_mmu/anther_mmu_ss.spef $(3)/anther_partition_ss.lib \
    $(TOP_SDC) $(TOP_SCRIPTS)/top_corners.tcl $(PARTITION_SCRIPTS)/view_limits.tcl $(HANDOFF_SCRIPTS)/block_views.tcl
	mkdir -p $(HANDOFF_WORK)/$(1)/anther_mmu
	VIEW_CORNER=ss HANDOFF_DB=$(4)/anther_mmu.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/anther_mmu/anther_mmu_ss.spef \
	  HANDOFF_SDC=$(TOP_SDC) HANDOFF_OUTPUT=$(HANDOFF)/$(1)/anther_mmu PARTITION_VIEWS=$(3) \
	  $(call handoff_block_run,$(1),$(HANDOFF_SCRIPTS)/block_views.tcl,views_ss)

$(HANDOFF)/$(1)/anther_mmu/anther_mmu_tt.lib $(HANDOFF)/$(1)/anther_mmu/anther_mmu_ff.lib: \
    $(HANDOFF)/$(1)/anther_mmu/anther_mmu_%.lib: \
    $(4)/anther_mmu.odb $(HANDOFF)/$(1)/anther_mmu/anther_mmu_%.spef $(3)/anther_partition_%.lib \
    $(TOP_SDC) $(TOP_SCRIPTS)/top_corners.tcl $(PARTITION_SCRIPTS)/view_limits.tcl $(HANDOFF_SCRIPTS)/block_views.tcl
	mkdir -p $(HANDOFF_WORK)/$(1)/anther_mmu
	VIEW_CORNER=$$* HANDOFF_DB=$(4)/anther_mmu.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/anther_mmu/anther_mmu_$$*.spef \
	  HANDOFF_SDC=$(TOP_SDC) HANDOFF_OUTPUT=$(HANDOFF)/$(1)/anther_mmu PARTITION_VIEWS=$(3) \
	  $(call handoff_block_run,$(1),$(HANDOFF_SCRIPTS)/block_views.tcl,views_$$*)

# Block SDC
$(HANDOFF)/$(1)/anther_mmu/anther_mmu_func.sdc $(HANDOFF)/$(1)/anther_mmu/anther_mmu_shift.sdc &: \
    $(4)/anther_mmu.odb $(HANDOFF)/$(1)/anther_mmu/anther_mmu_ss.spef $(foreach corner,$(HANDOFF_CORNERS),$(3)/anther_partition_$(corner).lib) \
    $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SCRIPTS)/top_corners.tcl $(HANDOFF_SCRIPTS)/mode_sdc.tcl
	mkdir -p $(HANDOFF_WORK)/$(1)/anther_mmu
	HANDOFF_DB=$(4)/anther_mmu.odb HANDOFF_SPEF_DIR=$(HANDOFF)/$(1)/anther_mmu PARTITION_VIEWS=$(3) \
	  HANDOFF_SDC=$(TOP_SDC) HANDOFF_OUTPUT=$(HANDOFF)/$(1)/anther_mmu/anther_mmu_func.sdc \
	  $(call handoff_block_run,$(1),$(HANDOFF_SCRIPTS)/mode_sdc.tcl,sdc_func)
	HANDOFF_DB=$(4)/anther_mmu.odb HANDOFF_SPEF_DIR=$(HANDOFF)/$(1)/anther_mmu PARTITION_VIEWS=$(3) \
	  HANDOFF_SDC=$(TOP_SHIFT_SDC) HANDOFF_OUTPUT=$(HANDOFF)/$(1)/anther_mmu/anther_mmu_shift.sdc \
	  $(call handoff_block_run,$(1),$(HANDOFF_SCRIPTS)/mode_sdc.tcl,sdc_shift)

# Manifest and check
$(HANDOFF)/$(1)/manifest.rst: \
    $(foreach design,anther_partition anther_mmu,\
      $(foreach name,$(design).gds $(design).lef $(design).v \
        $(foreach corner,$(HANDOFF_CORNERS),$(design)_$(corner).lib $(design)_$(corner).spef) \
        $(design)_func.sdc $(design)_shift.sdc,\
        $(HANDOFF)/$(1)/$(design)/$(name))) \
    $(HANDOFF_SCRIPTS)/manifest.tcl
	tclsh $(HANDOFF_SCRIPTS)/manifest.tcl stage=$(1) folder=$(HANDOFF)/$(1) \
	  partition=$(2)/anther_partition.odb views=$(3) block=$(4)/anther_mmu.odb rules=$(HANDOFF_RCX_RULES) \
	  partition_func=$(HANDOFF_PARTITION_SDC) partition_shift=$(HANDOFF_PARTITION_SHIFT_SDC) \
	  block_func=$(TOP_SDC) block_shift=$(TOP_SHIFT_SDC)

.PHONY: handoff-$(1)

handoff-$(1): $(HANDOFF)/$(1)/manifest.rst $(HANDOFF_SCRIPTS)/check.tcl
	tclsh $(HANDOFF_SCRIPTS)/check.tcl $(HANDOFF)/$(1)

endef

$(eval $(call handoff_stage,1000,$(HANDOFF_1000_PARTITION),$(HANDOFF_1000_VIEWS),$(HANDOFF_1000_BLOCK)))

# Speed grade 1100 MHz
# The stage is written with the grade tree's partition flow, scripts and
# constraints, which take the place of the frozen ones while it is expanded.
HANDOFF_SAVED := $(PARTITION_ROOT)|$(PARTITION_SCRIPTS)|$(HANDOFF_PARTITION_SDC)|$(TOP_SDC)|$(TOP_SCRIPTS)
PARTITION_ROOT        := $(GRADE_TREE)
PARTITION_SCRIPTS     := $(GRADE_TREE)/flow/scripts
HANDOFF_PARTITION_SDC := $(GRADE_TREE)/flow/sdc/anther_partition.sdc
TOP_SDC               := $(GRADE_TREE)/flow/sdc/anther_mmu.sdc
TOP_SCRIPTS           := $(GRADE_TREE)/flow/top
$(eval $(call handoff_stage,1100,$(GRADE_PART)/final,$(GRADE_PART)/views,$(GRADE_TOP)/final))
PARTITION_ROOT        := $(word 1,$(subst |, ,$(HANDOFF_SAVED)))
PARTITION_SCRIPTS     := $(word 2,$(subst |, ,$(HANDOFF_SAVED)))
HANDOFF_PARTITION_SDC := $(word 3,$(subst |, ,$(HANDOFF_SAVED)))
TOP_SDC               := $(word 4,$(subst |, ,$(HANDOFF_SAVED)))
TOP_SCRIPTS           := $(word 5,$(subst |, ,$(HANDOFF_SAVED)))
