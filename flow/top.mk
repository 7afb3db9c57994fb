# ============================================================================
# top.mk
# Block top flow from partition views to placement
# ============================================================================

TOP_THREADS          := 4
TOP_BUILD            := build/anther_mmu
TOP_SCRIPTS          := flow/top
TOP_LOGS             := $(TOP_BUILD)/logs
TOP_REPORTS          := $(TOP_BUILD)/reports

PARTITION_BUILD      ?= build/anther_partition
PARTITION_DB         ?= $(PARTITION_BUILD)/placed.odb
PARTITION_SDC        ?= flow/sdc/anther_partition.sdc
PARTITION_VIEWS      ?= $(PARTITION_BUILD)/views
PARTITION_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

TOP_ORFS             := $(TOP_BUILD)/orfs
TOP_NETLIST          ?= $(TOP_ORFS)/results/asap7/anther_mmu/base/1_2_yosys.v
TOP_SDC              ?= flow/sdc/anther_mmu.sdc
TOP_FLOORPLAN_ODB    := $(TOP_BUILD)/2_floorplan.odb
TOP_PDN_ODB          := $(TOP_BUILD)/2_pdn.odb
TOP_PLACE_ODB        := $(TOP_BUILD)/3_place.odb

# The platform sets DONT_USE_CELLS with '=', so it is overridden on the
# command line. DFFHQx4 has no scan twin and is kept out of mapping.
TOP_DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_OPENROAD          = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_TIME              = /usr/bin/time -f 'elapsed %e s, peak %M kB'

export FLOW_HOME TOP_THREADS PARTITION_DB PARTITION_SDC PARTITION_VIEWS PARTITION_MACRO_LIBS
export TOP_NETLIST TOP_SDC TOP_FLOORPLAN_ODB TOP_PDN_ODB TOP_PLACE_ODB TOP_REPORTS

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-clean

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

top-views: $(PARTITION_VIEWS)/anther_partition_ss.lib $(PARTITION_VIEWS)/anther_partition_tt.lib \
           $(PARTITION_VIEWS)/anther_partition_ff.lib

$(PARTITION_VIEWS)/anther_partition_ss.lib $(PARTITION_VIEWS)/anther_partition.lef &: $(PARTITION_DB) $(PARTITION_SDC) $(TOP_SCRIPTS)/top_abstract.tcl
	mkdir -p $(TOP_LOGS) $(PARTITION_VIEWS)
	VIEW_CORNER=ss $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/1_views_ss.log $(TOP_SCRIPTS)/top_abstract.tcl

$(PARTITION_VIEWS)/anther_partition_%.lib: $(PARTITION_DB) $(PARTITION_SDC) $(TOP_SCRIPTS)/top_abstract.tcl
	mkdir -p $(TOP_LOGS) $(PARTITION_VIEWS)
	VIEW_CORNER=$* $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/1_views_$*.log $(TOP_SCRIPTS)/top_abstract.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(wildcard rtl/*.sv) $(TOP_SDC) $(TOP_SCRIPTS)/config.mk \
                $(PARTITION_VIEWS)/anther_partition.lef $(PARTITION_VIEWS)/anther_partition_ss.lib
	mkdir -p $(TOP_LOGS)
	$(TOP_TIME) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath $(TOP_SCRIPTS)/config.mk) \
	  WORK_HOME=$(abspath $(TOP_ORFS)) \
	  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
	  NUM_CORES=$(TOP_THREADS) \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  synth > $(TOP_LOGS)/1_synth.log 2>&1 || (tail -n 40 $(TOP_LOGS)/1_synth.log; false)

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------

top-floorplan: $(TOP_FLOORPLAN_ODB)

$(TOP_FLOORPLAN_ODB): $(TOP_NETLIST) $(PARTITION_VIEWS)/anther_partition.lef $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/top_pins.tcl
	mkdir -p $(TOP_LOGS)
	PARTITION_LEF=$(PARTITION_VIEWS)/anther_partition.lef \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/2_1_floorplan.log $(TOP_SCRIPTS)/top_floorplan.tcl

top-pdn: $(TOP_PDN_ODB)

$(TOP_PDN_ODB): $(TOP_FLOORPLAN_ODB) $(TOP_SCRIPTS)/top_pdn.tcl
	$(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/2_2_pdn.log $(TOP_SCRIPTS)/top_pdn.tcl

top-place: $(TOP_PLACE_ODB)

$(TOP_PLACE_ODB): $(TOP_PDN_ODB) $(TOP_SDC) $(PARTITION_VIEWS)/anther_partition_ss.lib $(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/top_pins.tcl
	mkdir -p $(TOP_REPORTS)
	$(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/3_place.log $(TOP_SCRIPTS)/top_place.tcl

top-clean:
	rm -rf $(TOP_BUILD)
