# ============================================================================
# eco_metal_moved_fill.tcl
# Metal-only edit that moves a fill cell by one site
# ============================================================================

set fill [find_inst FILLER_0_1465]
set location [$fill getLocation]
$fill setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
