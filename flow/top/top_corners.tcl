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

# Wire values correlated with the routed extraction (top_rc.tcl)
proc set_top_parasitics { } {
  source [file join $::top_scripts top_rc.tcl]
  set_routing_layers -signal M2-M7 -clock M4-M7
}
set ::top_scripts [file dirname [file normalize [info script]]]

set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
