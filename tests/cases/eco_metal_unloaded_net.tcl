# ============================================================================
# eco_metal_unloaded_net.tcl
# Metal-only plan that moves the only load of a frozen net
# ============================================================================

use_spare spare_25_5 {A {_02679_} B {_02724_}} {eco_l0_tag1_bounce}
move_pin {_20694_} B {eco_l0_tag1_bounce}
