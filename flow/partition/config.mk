# ============================================================================
# config.mk
# Partition synthesis settings for the flow
# ============================================================================

ANTHER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = anther_partition
export DESIGN_NICKNAME    = anther_partition
export PLATFORM           = asap7

export VERILOG_FILES      = $(ANTHER_ROOT)/rtl/anther_pkg.sv \
                            $(filter-out %/anther_pkg.sv,$(sort $(wildcard $(ANTHER_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(ANTHER_ROOT)/flow/sdc/anther_partition.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Floorplan and routing
# ----------------------------------------------------------------------------

# Starting utilization in percent, read by the floorplan stage. M6 is the
# partition's top routing layer, and the top owns M7 and above.
export CORE_UTILIZATION   = 53
# Outline fixed at RTL freeze from the first synthesis at 53%, width by
# height in um
export PARTITION_DIE_UM   = 100.224 158.220
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Synthesis maps for the slow corner; the platform's default is the fast one.
export CORNER             = WC

# The first threshold named gives the flops, ties and hold buffers.
export ASAP7_USE_VT       ?= RVT LVT SLVT

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders are
# left to ABC. SYNTH_ARGS stays empty because -noabc gave the same netlist
# within 20 cells: the flow runs its own ABC pass after the generic one.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         ?=

# Flat, so that logic is optimized across the lane and admission modules.
# Register names keep their hierarchy as a prefix.
export SYNTH_HIERARCHICAL ?= 0
