# ============================================================================
# anther_partition.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/anther_partition.limits.toml"
design = "designs/anther_partition.json"

# Build folder of the frozen release (make frozen-layouts)
[vars]
frozen = "build/frozen/build"

[files]
synth = "build/anther_partition/results/1_synth.v"
odb   = "build/anther_partition/final/anther_partition.odb"
gds   = "build/anther_partition/final/anther_partition.gds"

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

# Each release after the frozen one lays the partition out again from
# synthesis, on the frozen release's outline, pins and pin order, which the
# block's floorplan and all four instances rely on.
[frozen]
start  = "$frozen/anther_partition/final/anther_partition.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "releases after the frozen one (commit f6b671b) rebuild the partition from synthesis on its outline and pins (Anther-MMU Specification, sections 5.2 and 5.4)"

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
# Port budgets, derived from the top's timing
# ----------------------------------------------------------------------------

# The top keeps 600 ps of each cycle for its port registers and the spine
# wires, and 500 ps on the pool paths, whose top registers sit at the spine
# centre. The partition keeps the rest.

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
# never pause while LOSSLESS_TAGS is 2.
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
