# ============================================================================
# eco_metal_move_twice.tcl
# Metal-only plan that moves one pin twice
# ============================================================================

use_spare spare_25_5 {A {_02679_} B {_02724_}} {eco_l0_select}
move_pin {_27704_} A1 {eco_l0_select}
move_pin {_27704_} A1 {eco_l0_select}
