# ============================================================================
# eco_plan_two_drivers.tcl
# Late change plan with two drivers on one new net
# ============================================================================

use_spare spare_4_0 {A {_06209_}} {eco_pool_l_free[11]}
use_spare spare_5_1 {A {_06329_}} {eco_pool_l_free[11]}
