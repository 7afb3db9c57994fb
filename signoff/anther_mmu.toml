# ============================================================================
# anther_mmu.toml
# Sign-off configuration of the block top
# ============================================================================

include = "signoff/anther_mmu.limits.toml"
design = "designs/anther_mmu.json"
related_clocks = [["clk", "axi_clk"]]

# CI points the partition's views at those of the placed partition. frozen
# is the build folder of the frozen release (make frozen-layouts).
[vars]
partition_views = "build/anther_partition/views"
partition_gds   = "build/anther_partition/final/anther_partition.gds"
frozen          = "build/frozen/build"

[files]
synth = "build/anther_mmu/orfs/results/asap7/anther_mmu/base/1_2_yosys.v"
odb   = "build/anther_mmu/final/anther_mmu.odb"
gds   = "build/anther_mmu/final/anther_mmu.gds"

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

# Each release after the frozen one lays the block out again from
# synthesis, on the frozen release's outline, pins and pin order, which the
# chip's floorplan relies on.
[frozen]
start  = "$frozen/anther_mmu/final/anther_mmu.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "releases after the frozen one (commit f6b671b) rebuild the block from synthesis on its outline and pins (Anther-MMU Specification, section 5.5)"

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
lef  = "$partition_views/anther_partition.lef"
gds  = "$partition_gds"
lib  = { slow = "$partition_views/anther_partition_ss.lib", typical = "$partition_views/anther_partition_tt.lib", fast = "$partition_views/anther_partition_ff.lib" }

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
    "pfc_xoff[66]", "pfc_xoff[67]", "pfc_xoff[68]", "pfc_xoff[69]", "pfc_xoff[70]", "pfc_xoff[71]", "pfc_xoff[74]", "pfc_xoff[75]",
    "pfc_xoff[76]", "pfc_xoff[77]", "pfc_xoff[78]", "pfc_xoff[79]", "pfc_xoff[82]", "pfc_xoff[83]", "pfc_xoff[84]", "pfc_xoff[85]",
    "pfc_xoff[86]", "pfc_xoff[87]", "pfc_xoff[90]", "pfc_xoff[91]", "pfc_xoff[92]", "pfc_xoff[93]", "pfc_xoff[94]", "pfc_xoff[95]",
    "pfc_xoff[98]", "pfc_xoff[99]", "pfc_xoff[100]", "pfc_xoff[101]", "pfc_xoff[102]", "pfc_xoff[103]", "pfc_xoff[106]", "pfc_xoff[107]",
    "pfc_xoff[108]", "pfc_xoff[109]", "pfc_xoff[110]", "pfc_xoff[111]", "pfc_xoff[114]", "pfc_xoff[115]", "pfc_xoff[116]", "pfc_xoff[117]",
    "pfc_xoff[118]", "pfc_xoff[119]", "pfc_xoff[122]", "pfc_xoff[123]", "pfc_xoff[124]", "pfc_xoff[125]", "pfc_xoff[126]", "pfc_xoff[127]",
    "pfc_xoff[130]", "pfc_xoff[131]", "pfc_xoff[132]", "pfc_xoff[133]", "pfc_xoff[134]", "pfc_xoff[135]", "pfc_xoff[138]", "pfc_xoff[139]",
    "pfc_xoff[140]", "pfc_xoff[141]", "pfc_xoff[142]", "pfc_xoff[143]", "pfc_xoff[146]", "pfc_xoff[147]", "pfc_xoff[148]", "pfc_xoff[149]",
    "pfc_xoff[150]", "pfc_xoff[151]", "pfc_xoff[154]", "pfc_xoff[155]", "pfc_xoff[156]", "pfc_xoff[157]", "pfc_xoff[158]", "pfc_xoff[159]",
    "pfc_xoff[162]", "pfc_xoff[163]", "pfc_xoff[164]", "pfc_xoff[165]", "pfc_xoff[166]", "pfc_xoff[167]", "pfc_xoff[170]", "pfc_xoff[171]",
    "pfc_xoff[172]", "pfc_xoff[173]", "pfc_xoff[174]", "pfc_xoff[175]", "pfc_xoff[178]", "pfc_xoff[179]", "pfc_xoff[180]", "pfc_xoff[181]",
    "pfc_xoff[182]", "pfc_xoff[183]", "pfc_xoff[186]", "pfc_xoff[187]", "pfc_xoff[188]", "pfc_xoff[189]", "pfc_xoff[190]", "pfc_xoff[191]",
    "pfc_xoff[194]", "pfc_xoff[195]", "pfc_xoff[196]", "pfc_xoff[197]", "pfc_xoff[198]", "pfc_xoff[199]", "pfc_xoff[202]", "pfc_xoff[203]",
    "pfc_xoff[204]", "pfc_xoff[205]", "pfc_xoff[206]", "pfc_xoff[207]", "pfc_xoff[210]", "pfc_xoff[211]", "pfc_xoff[212]", "pfc_xoff[213]",
    "pfc_xoff[214]", "pfc_xoff[215]", "pfc_xoff[218]", "pfc_xoff[219]", "pfc_xoff[220]", "pfc_xoff[221]", "pfc_xoff[222]", "pfc_xoff[223]",
    "pfc_xoff[226]", "pfc_xoff[227]", "pfc_xoff[228]", "pfc_xoff[229]", "pfc_xoff[230]", "pfc_xoff[231]", "pfc_xoff[234]", "pfc_xoff[235]",
    "pfc_xoff[236]", "pfc_xoff[237]", "pfc_xoff[238]", "pfc_xoff[239]", "pfc_xoff[242]", "pfc_xoff[243]", "pfc_xoff[244]", "pfc_xoff[245]",
    "pfc_xoff[246]", "pfc_xoff[247]", "pfc_xoff[250]", "pfc_xoff[251]", "pfc_xoff[252]", "pfc_xoff[253]", "pfc_xoff[254]", "pfc_xoff[255]",
]
reason = "PFC bits of lossy priorities are 0 by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low bit of each response code is always 0"

[[allow]]
what   = "unread_input"
names  = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
    "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]",
]
reason = "registers are 32-bit words, so the byte offset in the address is ignored, and the slave grants every protection type, both by the interface specification"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and drives scan_out low"

# The functional SDC leaves the setup of paths from the scan inputs untimed,
# so they count as asynchronous inputs there. They reach only the partitions'
# chain heads, through scan flops whose SI input scan_en = 0 deselects.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part_ne.scan_in", "u_part_nw.scan_in", "u_part_se.scan_in", "u_part_sw.scan_in"]
reason = "test-only input: scan_en is 0 in the functional mode, so no scan input reaches a register (SI setup untimed there, hold timed, shift mode times both); the bench drives every scan input from an LFSR on every cycle of every test and compares every output with the model"
