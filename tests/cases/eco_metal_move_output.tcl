# ============================================================================
# eco_metal_move_output.tcl
# Metal-only plan that moves an output pin of a frozen cell
# ============================================================================

move_pin {_27704_} Y {eco_l0_select}
