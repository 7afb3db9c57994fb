# ============================================================================
# anther_partition.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/anther_partition.limits.toml"
design = "designs/anther_partition.json"

[files]
synth = "build/anther_partition/results/1_synth.v"
odb   = "build/anther_partition/final/anther_partition.odb"
gds   = "build/anther_partition/final/anther_partition.gds"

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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and drives scan_out low"
