# ============================================================================
# top.mk
# Block top flow from partition views to the final database
# ============================================================================

TOP_THREADS          := 6
TOP_BUILD            := build/anther_mmu
TOP_SCRIPTS          := flow/top
TOP_LOGS             := $(TOP_BUILD)/logs
TOP_REPORTS          := $(TOP_BUILD)/reports

PARTITION_BUILD      ?= build/anther_partition
PARTITION_DB         ?= $(PARTITION_BUILD)/placed.odb
PARTITION_GDS        ?= $(PARTITION_BUILD)/final/anther_partition.gds
PARTITION_SDC        ?= flow/sdc/anther_partition.sdc
PARTITION_VIEWS      ?= $(PARTITION_BUILD)/views
PARTITION_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

TOP_ORFS             := $(TOP_BUILD)/orfs
TOP_NETLIST          ?= $(TOP_ORFS)/results/asap7/anther_mmu/base/1_2_yosys.v
TOP_SDC              ?= flow/sdc/anther_mmu.sdc
TOP_SHIFT_SDC        ?= flow/sdc/anther_mmu_shift.sdc
TOP_FLOORPLAN_ODB    := $(TOP_BUILD)/2_floorplan.odb
TOP_PDN_ODB          := $(TOP_BUILD)/2_pdn.odb
TOP_PLACE_ODB        := $(TOP_BUILD)/3_place.odb
TOP_SCAN_ODB         := $(TOP_BUILD)/3_scan.odb
TOP_CTS_ODB          := $(TOP_BUILD)/4_cts.odb
TOP_GRT_ODB          := $(TOP_BUILD)/5_1_grt.odb
TOP_ROUTE_ODB        := $(TOP_BUILD)/5_route.odb
TOP_ROUTE_SPEF       := $(TOP_BUILD)/5_route.spef
TOP_ECO1_ODB         := $(TOP_BUILD)/5_3_eco.odb
TOP_ECO1_SPEF        := $(TOP_BUILD)/5_3_eco.spef
TOP_ECO2_ODB         := $(TOP_BUILD)/5_4_eco.odb
TOP_ECO_ODB          := $(TOP_ECO2_ODB)
TOP_ECO_DRC          := $(TOP_REPORTS)/5_4_eco_drc.rpt
TOP_FINAL            := $(TOP_BUILD)/final
TOP_FINAL_ODB        := $(TOP_FINAL)/anther_mmu.odb
TOP_FINAL_GDS        := $(TOP_FINAL)/anther_mmu.gds
TOP_VIEW_LIBS         = $(PARTITION_VIEWS)/anther_partition_ss.lib $(PARTITION_VIEWS)/anther_partition_tt.lib \
                        $(PARTITION_VIEWS)/anther_partition_ff.lib

# The platform sets DONT_USE_CELLS with '=', so it is overridden on the
# command line. DFFHQx4 has no scan twin and is kept out of mapping.
TOP_DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_OPENROAD          = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_TIME              = /usr/bin/time -f 'elapsed %e s, peak %M kB'

export FLOW_HOME TOP_THREADS PARTITION_DB PARTITION_SDC PARTITION_VIEWS PARTITION_MACRO_LIBS
export TOP_NETLIST TOP_SDC TOP_SHIFT_SDC TOP_FLOORPLAN_ODB TOP_PDN_ODB TOP_PLACE_ODB TOP_REPORTS
export PYTHON_EXE TOP_SCAN_ODB TOP_CTS_ODB TOP_GRT_ODB TOP_ROUTE_ODB TOP_ECO_ODB TOP_ECO_DRC TOP_FINAL TOP_FINAL_ODB TOP_FINAL_GDS PARTITION_GDS

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-scan top-cts top-route top-eco top-eco-second top-final top-clean

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition flow writes these from the routed partition, one corner a
# session, with the withheld M6 bands left open in the abstract. The top
# only checks that they are there.
top-views: $(PARTITION_VIEWS)/anther_partition.lef $(TOP_VIEW_LIBS)
	@for view in $^; do test -s $$view || { echo "missing partition view $$view"; exit 1; }; done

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

$(TOP_PLACE_ODB): $(TOP_PDN_ODB) $(TOP_SDC) $(PARTITION_VIEWS)/anther_partition_ss.lib $(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/top_pins.tcl $(TOP_SCRIPTS)/top_drivers.tcl $(TOP_SCRIPTS)/top_repeaters.tcl $(TOP_SCRIPTS)/top_rc.tcl
	mkdir -p $(TOP_REPORTS)
	$(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/3_place.log $(TOP_SCRIPTS)/top_place.tcl

# ----------------------------------------------------------------------------
# Scan, clock tree, routing and final database
# ----------------------------------------------------------------------------

top-scan: $(TOP_SCAN_ODB)

$(TOP_SCAN_ODB): $(TOP_PLACE_ODB) $(TOP_SCRIPTS)/top_scan.tcl $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_rc.tcl $(TOP_SCRIPTS)/top_scan_enable.tcl
	$(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/3_scan.log $(TOP_SCRIPTS)/top_scan.tcl

top-cts: $(TOP_CTS_ODB)

$(TOP_CTS_ODB): $(TOP_SCAN_ODB) $(TOP_SDC) $(TOP_VIEW_LIBS) $(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_rc.tcl $(TOP_SCRIPTS)/top_scan_enable.tcl
	$(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/4_cts.log $(TOP_SCRIPTS)/top_cts.tcl

top-route: $(TOP_ROUTE_ODB)

$(TOP_GRT_ODB): $(TOP_CTS_ODB) $(TOP_SDC) $(PARTITION_VIEWS)/anther_partition.lef $(TOP_SCRIPTS)/top_route.tcl $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_rc.tcl \
                $(TOP_SCRIPTS)/top_grt_model.tcl $(TOP_SCRIPTS)/top_drivers.tcl $(TOP_SCRIPTS)/top_scan_enable.tcl
	ROUTE_STEP=global $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_1_grt.log $(TOP_SCRIPTS)/top_route.tcl

$(TOP_ROUTE_ODB): $(TOP_GRT_ODB) $(TOP_SCRIPTS)/top_route.tcl
	ROUTE_STEP=detailed $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_route.log $(TOP_SCRIPTS)/top_route.tcl

# The last timing misses are repaired on the routed database from its
# extraction, which runs in a session of its own. The first round swaps
# threshold flavours on the paths that miss setup (TOP_ECO1_REPAIR=vt): the
# kit's L, R and SL twins share outline and pins, so the round keeps every
# wire and reroutes only the nets of the routing stage's last markers
# (TOP_ECO1_REROUTE=incremental; none keeps them). On the routed database of
# run route-top-channel it took setup from -141.1 to -69.9 ps and its
# reroute of the two nets of the router's last short ended clean in six
# iterations (run route-top-long). The final stage reads the second round.
# Rounds that add or resize cells need a reroute: TOP_ECO1_REPAIR=all
# (slew, setup and hold repair) or hold, with TOP_ECO1_REROUTE=full (the
# whole block, 2 h 20 min in run route-top-eco-full) or incremental (only
# the changed nets, which diverged or ended with router violations on this
# block in runs route-top-eco-rounds and route-top-channel). A second round
# (top-eco-second) repairs what the first left and reroutes only the nets
# it changed. TOP_ECO1_REPAIR=slew repairs slews and loads first, with
# scan_en free, and then swaps flavours as vt does; it reroutes the nets
# that it changed, and on the routed top of run route-top-long its three
# incremental passes ended with 33, 51 and 64 violations, so the flow
# does not use it.
# On the top of run route-top-repeaters, whose routing needs 4 minutes of
# global and 17 of detailed route, the flavour swaps left 14 slews and 7
# hold misses, and a whole round with an incremental reroute still had 69
# violations in its third pass, so the round repairs everything and
# reroutes the whole block. The full reroute moved wires to other layers:
# three nets that the round's repair read under 304 ps (a 5% margin) came
# out at 351 to 361 ps, 16 to 19% more, so the round repairs slews with a
# margin of 20% (run route-top-repeaters).
TOP_ECO1_REPAIR      ?= all
TOP_ECO1_REROUTE     ?= full
TOP_ECO1_SLEW_MARGIN ?= 20

top-eco: $(TOP_ECO_ODB)
top-eco-second: $(TOP_ECO2_ODB)

TOP_ECO_DEPS = $(TOP_SDC) $(TOP_VIEW_LIBS) $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/top_drivers.tcl \
               $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_rc.tcl $(TOP_SCRIPTS)/top_grt_model.tcl

$(TOP_ROUTE_SPEF): $(TOP_ROUTE_ODB) $(TOP_SCRIPTS)/top_eco.tcl
	ECO_STEP=extract ECO_INPUT=$< ECO_SPEF=$@ \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_3_extract.log $(TOP_SCRIPTS)/top_eco.tcl

$(TOP_ECO1_ODB): $(TOP_ROUTE_ODB) $(TOP_ROUTE_SPEF) $(TOP_ECO_DEPS)
	ECO_STEP=repair ECO_REROUTE=$(TOP_ECO1_REROUTE) ECO_REPAIR=$(TOP_ECO1_REPAIR) ECO_SLEW_MARGIN=$(TOP_ECO1_SLEW_MARGIN) ECO_INPUT=$(TOP_ROUTE_ODB) ECO_SPEF=$(TOP_ROUTE_SPEF) ECO_OUTPUT=$@ \
	  ECO_NAME=5_3_eco ECO_MARKERS=$(TOP_REPORTS)/5_2_route_drc.rpt \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_3_eco.log $(TOP_SCRIPTS)/top_eco.tcl

$(TOP_ECO1_SPEF): $(TOP_ECO1_ODB) $(TOP_SCRIPTS)/top_eco.tcl
	ECO_STEP=extract ECO_INPUT=$< ECO_SPEF=$@ \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_4_extract.log $(TOP_SCRIPTS)/top_eco.tcl

# The full reroute lengthens some long nets (planned channel nets of 160 to
# 190 um came out at 205 to 262 um), and six read 323 to 367 ps at SS after
# the first round (run route-top-rc). The second round repairs slews alone
# on the first round's own extraction and reroutes only the nets it
# changed. A second round that also repaired hold (44 endpoints, 50 cells)
# ended its incremental reroute with a short in the south strip, where the
# port buffers stand at their pins. When a pass of the incremental reroute
# ends with markers, every signal net but the clock nets is routed again on
# its held guides (top_eco.tcl). On the repaired RTL a slew buffer's net
# held two M6 shorts against kept channel nets over the west partition
# through every pass, that whole reroute too, until the round's global
# route kept new nets off M6 over the partitions; it then routed clean in
# its first pass (record signoff-release-2.0).
TOP_ECO2_REPAIR      ?= slew
TOP_ECO2_SLEW_MARGIN ?= 5
# The full reroute of the first round moved the clock arrival at
# u_south_ports/part_rel_handle[45] so that its hold, +15 ps in that round,
# read -0.45 ps at sign-off (run signoff-clean). The second round gives
# each register data pin under 10 ps at SS or FF, on the first round's
# extraction, one BUFx2 in R placed beside the register in the spine, away
# from the port buffers in the strips (top_hold_beside.tcl); an endpoint
# with under 30 ps of setup is left to the report. At SS a BUFx2 adds
# about 15 ps to each side.
TOP_ECO2_HOLD_BESIDE      ?= 10
TOP_ECO2_HOLD_CELL        ?= BUFx2_ASAP7_75t_R
TOP_ECO2_HOLD_SETUP_FLOOR ?= 30

# The second round's new cells keep two free sites on each side. With one,
# a slew buffer of the 1000 MHz top's second round in run
# signoff-release-2.1 landed in the spine where one M2 short between its
# net and a kept spine net stood through every pass, its nets and the
# kept net's handed back, and the cell moved four sites along its row
# (the legaliser took it back).
TOP_ECO2_PADDING          ?= 2

$(TOP_ECO2_ODB): $(TOP_ECO1_ODB) $(TOP_ECO1_SPEF) $(TOP_ECO_DEPS) $(TOP_SCRIPTS)/top_hold_beside.tcl
	ECO_STEP=repair ECO_REROUTE=incremental ECO_REPAIR=$(TOP_ECO2_REPAIR) ECO_SLEW_MARGIN=$(TOP_ECO2_SLEW_MARGIN) ECO_INPUT=$(TOP_ECO1_ODB) ECO_SPEF=$(TOP_ECO1_SPEF) ECO_OUTPUT=$@ \
	  ECO_HOLD_BESIDE=$(TOP_ECO2_HOLD_BESIDE) ECO_HOLD_CELL=$(TOP_ECO2_HOLD_CELL) ECO_HOLD_SETUP_FLOOR=$(TOP_ECO2_HOLD_SETUP_FLOOR) \
	  ECO_NEW_CELL_PADDING=$(TOP_ECO2_PADDING) ECO_NAME=5_4_eco ECO_MARKERS=$(TOP_REPORTS)/5_3_eco_drc.rpt \
	  $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_4_eco.log $(TOP_SCRIPTS)/top_eco.tcl

top-final: $(TOP_FINAL_ODB) $(TOP_FINAL_GDS)

# The final stage also merges the kit's cells and the partition's GDS into
# the block's GDS, as ORFS does.
$(TOP_FINAL_ODB) $(TOP_FINAL_GDS) &: $(TOP_ECO_ODB) $(TOP_SDC) $(TOP_VIEW_LIBS) $(PARTITION_GDS) \
                                    $(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_rc.tcl
	mkdir -p $(TOP_FINAL)
	$(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_LOGS)/6_final.log $(TOP_SCRIPTS)/top_final.tcl

top-clean:
	rm -rf $(TOP_BUILD)
