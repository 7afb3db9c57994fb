# ============================================================================
# eco_moved_cell.tcl
# Frozen register moved by one site after the ECO
# ============================================================================

set register [find_inst {u_admission.g_lane[0].u_lane.s5_desc[42]$_DFF_P_}]
set location [$register getLocation]
$register setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
