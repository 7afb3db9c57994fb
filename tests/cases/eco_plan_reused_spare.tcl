# ============================================================================
# eco_plan_reused_spare.tcl
# Late change plan that takes one spare twice
# ============================================================================

use_spare spare_4_4 {A {_06253_} B {_06260_}} {eco_pool_l_free_n[4]}
use_spare spare_4_4 {A {eco_pool_l_free_n[4]}} {eco_pool_l_free[4]}
