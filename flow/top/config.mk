# ============================================================================
# config.mk
# Block top synthesis settings for ORFS
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = anther_mmu
export DESIGN_NICKNAME  = anther_mmu
export PLATFORM         = asap7

# The partition is a hardened macro here: its RTL is left out and the
# instances bind to the Liberty cell of its placed abstract.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/rtl/, \
                            anther_pkg.sv \
                            anther_clock_gate.sv \
                            anther_reset_register.sv \
                            anther_reset_dist.sv \
                            anther_north_ports.sv \
                            anther_south_ports.sv \
                            anther_pool_totals.sv \
                            anther_spine_regs.sv \
                            anther_axi_slave.sv \
                            anther_reg_bridge.sv \
                            anther_mmu.sv)
export SDC_FILE         = $(PROJECT_ROOT)/flow/sdc/anther_mmu.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

PARTITION_VIEWS        ?= $(PROJECT_ROOT)/build/anther_partition/views
export ADDITIONAL_LEFS  = $(PARTITION_VIEWS)/anther_partition.lef
export ADDITIONAL_LIBS  = $(PARTITION_VIEWS)/anther_partition_ss.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Slow corner for mapping. The first threshold gives flops, ties and hold
# buffers, as in the partition, so both levels clock the same flop.
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock full and half adder map is slower than ABC's own mapping here.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Module names stay on the cells, so placement and paths read in RTL terms.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
