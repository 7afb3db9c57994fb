# ============================================================================
# anther_partition_metal.toml
# Sign-off configuration of the partition after the metal-only late change
# ============================================================================

# The frozen partition's own limits, unchanged, and the macros, structure
# and scan that both forms of the late change share
include = ["signoff/anther_partition.limits.toml", "signoff/late_change/anther_partition.toml"]
design = "$design"

# Defaults for a run from the project's root. make eco-metal-signoff
# overrides both for a second run from build/eco_tree, the only folder that
# holds the case table of the bench test demotion.
[vars]
root   = "."
design = "eco/flow/anther_partition_eco.json"

# Patched RTL synthesized with the frozen flow's settings (the netlist of the
# all-layer ECO), and the metal-only layout
[files]
synth = "$root/build/eco_partition/synth/results/1_synth.v"
odb   = "$root/build/metal_partition/final/anther_partition.odb"
gds   = "$root/build/metal_partition/final/anther_partition.gds"

# ----------------------------------------------------------------------------
# Frozen outline, pins and base layers
# ----------------------------------------------------------------------------

# A metal-only change: every cell of the frozen partition, fill and taps
# included, stays with its master in its place, so the base layers are
# those of the frozen partition, and outline, pins and pin order are kept
# for the top's views and floorplan.
[frozen]
start = "$root/build/anther_partition/final/anther_partition.odb"
keep  = ["outline", "pins", "pin_order", "base_layers"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/anther_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/anther_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, as for the frozen partition
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pool_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# ECO bounds (Anther-MMU Specification, section 8.7.3)
# ----------------------------------------------------------------------------

# Counted by the frozen check against the start database. Spare cells are
# rewired where they stand, and frozen cells only have input pins moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 62 nets whose pins change, and up to 18 neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max    = 80
