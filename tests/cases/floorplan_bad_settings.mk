# ============================================================================
# floorplan_bad_settings.mk
# Partition settings that break the floorplan targets
# ============================================================================

# The floorplan check must reject both lines.
export CORE_UTILIZATION   = 60
export MAX_ROUTING_LAYER  = M7
