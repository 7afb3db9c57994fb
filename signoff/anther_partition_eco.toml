# ============================================================================
# anther_partition_eco.toml
# Sign-off configuration of the ECO'd partition
# ============================================================================

# The frozen partition's own limits, unchanged
include = "signoff/anther_partition.limits.toml"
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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Bits 2 to 7 of each port's PFC byte belong to lossy priorities, which
# never pause while LOSSLESS_TAGS is 2. A demoted packet charges group L-1,
# so the change adds no pausing priority.
[[allow]]
what   = "constant_output"
names  = [
    "pfc_xoff[2]", "pfc_xoff[3]", "pfc_xoff[4]", "pfc_xoff[5]", "pfc_xoff[6]", "pfc_xoff[7]", "pfc_xoff[10]", "pfc_xoff[11]",
    "pfc_xoff[12]", "pfc_xoff[13]", "pfc_xoff[14]", "pfc_xoff[15]", "pfc_xoff[18]", "pfc_xoff[19]", "pfc_xoff[20]", "pfc_xoff[21]",
    "pfc_xoff[22]", "pfc_xoff[23]", "pfc_xoff[26]", "pfc_xoff[27]", "pfc_xoff[28]", "pfc_xoff[29]", "pfc_xoff[30]", "pfc_xoff[31]",
    "pfc_xoff[34]", "pfc_xoff[35]", "pfc_xoff[36]", "pfc_xoff[37]", "pfc_xoff[38]", "pfc_xoff[39]", "pfc_xoff[42]", "pfc_xoff[43]",
    "pfc_xoff[44]", "pfc_xoff[45]", "pfc_xoff[46]", "pfc_xoff[47]", "pfc_xoff[50]", "pfc_xoff[51]", "pfc_xoff[52]", "pfc_xoff[53]",
    "pfc_xoff[54]", "pfc_xoff[55]", "pfc_xoff[58]", "pfc_xoff[59]", "pfc_xoff[60]", "pfc_xoff[61]", "pfc_xoff[62]", "pfc_xoff[63]",
]
reason = "PFC bits of lossy priorities are 0 by the interface specification"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and drives scan_out low"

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
