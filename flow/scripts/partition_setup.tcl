# ============================================================================
# partition_setup.tcl
# Libraries, constraints and the M6 track plan
# ============================================================================

# ----------------------------------------------------------------------------
# M6 track plan
# ----------------------------------------------------------------------------

# The top routes over the partition on every third M6 track. Those tracks are
# withheld as bands of four adjacent tracks in every twelve, so that a supply
# strap fits between two bands.
set m6_pitch        0.064
set m6_offset       0.016
set m6_width        0.032
set band_period     12
set band_tracks     4
set band_first      8
set strap_width     0.288
set strap_periods   7

# Track k has its centre at m6_offset + k * m6_pitch
proc m6_track_y {k} {
  return [expr {$::m6_offset + $k * $::m6_pitch}]
}

proc m6_track_withheld {k} {
  set phase [expr {$k % $::band_period}]
  return [expr {$phase >= $::band_first && $phase < $::band_first + $::band_tracks}]
}

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Any warning while the constraints are read fails the stage, so that a
# pattern which matches nothing stops the flow.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $sdc does not read: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
  if {$warnings > 0} {
    error "constraints: $sdc gave $warnings warnings"
  }
}

# Master area in um2, from the LEF
proc master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Supply pins that are not on VDD or VSS, as INSTANCE/PIN
proc unconnected_supply_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
