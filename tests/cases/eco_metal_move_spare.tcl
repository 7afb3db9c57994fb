# ============================================================================
# eco_metal_move_spare.tcl
# Metal-only plan that moves a pin of a spare cell, which only use_spare rewires
# ============================================================================

move_pin {spare_4_0} A {eco_l0_select}
