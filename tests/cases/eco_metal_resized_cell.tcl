# ============================================================================
# eco_metal_resized_cell.tcl
# Metal-only edit that resizes a frozen cell
# ============================================================================

set inst [find_inst _27704_]
$inst swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_R]
