# ============================================================================
# top_corners.tcl
# Slow and fast corners with the partition views
# ============================================================================

# Each corner gets the kit's cells at that corner and the partition view
# written for it in a session of its own.
proc read_top_corners { corners } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt {L R SL} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_2*.lib*]
        read_liberty -corner $corner [lindex [lsort $lib] 0]
      }
    }
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/anther_partition_$corner.lib
  }
}

# Platform wire values, with M8 and M9 given the extraction rules'
# resistance so that grid analysis can run.
proc set_top_parasitics { } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
}

set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
