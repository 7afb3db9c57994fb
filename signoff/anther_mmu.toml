# ============================================================================
# anther_mmu.toml
# Sign-off configuration of the block top
# ============================================================================

include = "signoff/anther_mmu.limits.toml"
design = "designs/anther_mmu.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/anther_mmu/results/1_synth.v"
odb   = "build/anther_mmu/final/anther_mmu.odb"
gds   = "build/anther_mmu/final/anther_mmu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/anther_mmu.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/anther_mmu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "anther_partition"
lef  = "build/anther_partition/views/anther_partition.lef"
gds  = "build/anther_partition/final/anther_partition.gds"
lib  = { slow = "build/anther_partition/views/anther_partition_ss.lib", typical = "build/anther_partition/views/anther_partition_tt.lib", fast = "build/anther_partition/views/anther_partition_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and drives scan_out low"
