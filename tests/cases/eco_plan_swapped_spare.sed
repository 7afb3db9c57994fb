# ============================================================================
# eco_plan_swapped_spare.sed
# Committed plan with one spare swapped for its neighbour
# ============================================================================

s/^use_spare spare_4_4 /use_spare spare_4_3 /
