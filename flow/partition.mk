# ============================================================================
# partition.mk
# Partition flow from synthesis to placement
# ============================================================================

PARTITION_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PARTITION_BUILD   ?= $(PARTITION_ROOT)/build/anther_partition
PARTITION_THREADS ?= 8
PARTITION_RESULTS  = $(PARTITION_BUILD)/results
PARTITION_SCRIPTS  = $(PARTITION_ROOT)/flow/scripts

include $(PARTITION_ROOT)/flow/stamps.mk

# The platform sets its own list of cells to avoid, so the list is given
# here in full. DFFHQx4 is added because it has no scan twin.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PARTITION_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(PARTITION_ROOT)/flow/partition/config.mk \
                   WORK_HOME=$(PARTITION_BUILD) \
                   RESULTS_DIR=$(PARTITION_BUILD)/results \
                   LOG_DIR=$(PARTITION_BUILD)/logs \
                   REPORTS_DIR=$(PARTITION_BUILD)/reports \
                   OBJECTS_DIR=$(PARTITION_BUILD)/objects \
                   NUM_CORES=$(PARTITION_THREADS) \
                   DONT_USE_CELLS='$(PARTITION_DONT_USE)'

# One OpenROAD stage of the project's own: script, input database, output
partition_stage = PARTITION_BUILD=$(PARTITION_BUILD) \
                  PARTITION_SDC=$(PARTITION_ROOT)/flow/sdc/anther_partition.sdc \
                  PARTITION_SCRIPTS=$(PARTITION_SCRIPTS) \
                  STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) \
                  $(PARTITION_ORFS) run \
                    RUN_SCRIPT=$(PARTITION_SCRIPTS)/$(1).tcl \
                    RUN_LOG_NAME_STEM=$(1)

.PHONY: partition partition-synth partition-floorplan partition-scan \
        partition-pdn partition-place partition-clean

partition: partition-place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

partition-synth: $(PARTITION_RESULTS)/1_synth.odb

# Sign-off reads the netlist as 1_synth.v
$(PARTITION_RESULTS)/1_synth.odb: $(call content_stamp,partition_synth,$(wildcard $(PARTITION_ROOT)/rtl/*.sv) \
                                    $(PARTITION_ROOT)/flow/partition/config.mk \
                                    $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc)
	$(PARTITION_ORFS) synth
	cp $(PARTITION_RESULTS)/1_2_yosys.v $(PARTITION_RESULTS)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid and placement
# ----------------------------------------------------------------------------

partition-floorplan: $(PARTITION_BUILD)/floorplan.odb
partition-scan:      $(PARTITION_BUILD)/scan.odb
partition-pdn:       $(PARTITION_BUILD)/pdn.odb
partition-place:     $(PARTITION_BUILD)/placed.odb

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_RESULTS)/1_synth.odb \
                                 $(call content_stamp,partition_floorplan,$(PARTITION_SCRIPTS)/floorplan.tcl \
                                   $(PARTITION_SCRIPTS)/partition_setup.tcl \
                                   $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc)
	$(call partition_stage,floorplan,$<,$@)

$(PARTITION_BUILD)/scan.odb: $(PARTITION_BUILD)/floorplan.odb \
                            $(call content_stamp,partition_scan,$(PARTITION_SCRIPTS)/scan_swap.tcl)
	$(call partition_stage,scan_swap,$<,$@)

$(PARTITION_BUILD)/pdn.odb: $(PARTITION_BUILD)/scan.odb \
                           $(call content_stamp,partition_pdn,$(PARTITION_SCRIPTS)/pdn.tcl \
                             $(PARTITION_SCRIPTS)/partition_setup.tcl)
	$(call partition_stage,pdn,$<,$@)

$(PARTITION_BUILD)/placed.odb: $(PARTITION_BUILD)/pdn.odb \
                              $(call content_stamp,partition_place,$(PARTITION_SCRIPTS)/place.tcl \
                                $(PARTITION_SCRIPTS)/partition_setup.tcl \
                                $(PARTITION_ROOT)/flow/sdc/anther_partition.sdc)
	$(call partition_stage,place,$<,$@)

partition-clean:
	rm -rf $(PARTITION_BUILD)
