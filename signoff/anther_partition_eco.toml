# ============================================================================
# anther_partition_eco.toml
# Sign-off configuration of the ECO'd partition
# ============================================================================

# The frozen partition's own limits, unchanged, and the macros, structure
# and scan that both forms of the late change share
include = ["signoff/anther_partition.limits.toml", "signoff/late_change/anther_partition.toml"]
design = "$design"

# Defaults for a run from the project's root. make eco-partition-signoff
# overrides both for a second run from build/eco_tree, the only folder that
# holds the case table of the bench test demotion.
[vars]
root   = "."
design = "eco/flow/anther_partition_eco.json"

# Patched RTL synthesized with the frozen flow's settings, and the ECO'd
# layout
[files]
synth = "$root/build/eco_partition/synth/results/1_synth.v"
odb   = "$root/build/eco_partition/final/anther_partition.odb"
gds   = "$root/build/eco_partition/final/anther_partition.gds"

# ----------------------------------------------------------------------------
# Frozen outline, pins and placement
# ----------------------------------------------------------------------------

# One database serves all four instances, so the top's views and floorplan
# stand only while outline, pins, pin order and the place of every frozen
# cell (the SRAMs among them) are unchanged. Fill cells, which the ECO
# removes and puts back, have no signal pin and are not compared.
[frozen]
start = "$root/build/anther_partition/final/anther_partition.odb"
keep  = ["outline", "pins", "pin_order", "placement"]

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
# ECO bounds
# ----------------------------------------------------------------------------

# Counted by the frozen check against the start database, fill and tap
# cells aside

# 25 free-space selects with no spare in reach, 20 buffers of the free
# space of pool L, and the demote and not-demote drivers of both lanes
[[goal]]
figure = "cells_added"
max    = 49

# The frozen cone stays in use behind the intercepts
[[goal]]
figure = "cells_removed"
max    = 0

# Frozen cells are locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max    = 0

# 195 nets whose pins change, and up to 35 neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max    = 230
