# ============================================================================
# anther_mmu_eco.toml
# Sign-off configuration of the block on the ECO'd partition
# ============================================================================

# The frozen block's own limits, unchanged, and the modes, macros, structure
# and scan that both forms of the late change share
include = ["signoff/anther_mmu.limits.toml", "signoff/late_change/anther_mmu.toml"]
design = "$design"
related_clocks = [["clk", "axi_clk"]]

# Defaults for a run from the project's root. make eco-block-signoff
# overrides root and design for a second run from build/eco_tree, the only
# folder that holds the case table of the bench test demotion. The default
# design file is the patched copy's, with its paths under build/eco_tree and
# without demotion (written by eco/block_eco.mk).
[vars]
root             = "."
design           = "build/eco_mmu/anther_mmu_eco.json"
partition_views  = "$root/build/eco_partition/views"
partition_gds    = "$root/build/eco_partition/final/anther_partition.gds"
partition_report = "$root/build/signoff/eco_partition/report.json"

# Frozen top netlist, and the frozen routed top written again with the
# ECO'd partition's views and GDS
[files]
synth = "$root/build/anther_mmu/orfs/results/asap7/anther_mmu/base/1_2_yosys.v"
odb   = "$root/build/eco_mmu/final/anther_mmu.odb"
gds   = "$root/build/eco_mmu/final/anther_mmu.gds"

# ----------------------------------------------------------------------------
# Frozen outline, pins, placement and wires
# ----------------------------------------------------------------------------

# The ECO keeps the partition's outline, pins and pin order, so the top's
# outline, pins, pin order, placed cells and every wire, via and fill shape
# on M1 to M9 must stay as they are.
#
# The start is the DEF that the frozen final stage writes from its database.
# That stage writes the database exactly as it read it, so the frozen .odb
# equals the final one byte for byte, and the check refuses a start that is
# the final layout itself.
[frozen]
start  = "$root/build/anther_mmu/final/anther_mmu.def"
keep   = ["outline", "pins", "pin_order", "placement"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
