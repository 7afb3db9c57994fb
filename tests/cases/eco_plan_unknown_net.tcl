# ============================================================================
# eco_plan_unknown_net.tcl
# Late change plan naming a net the database lacks
# ============================================================================

use_spare spare_4_0 {A {_99999_}} {eco_pool_l_free[11]}
