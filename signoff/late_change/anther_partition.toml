# ============================================================================
# late_change/anther_partition.toml
# Macros, structure and scan of the partition with the late change, shared
# by the grade and the ECO configurations of releases 1.0 and 1.1
# ============================================================================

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
