# ============================================================================
# metal_only_timing.tcl
# Timing of the nets that the metal-only plan touches
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

set corner $::env(TIMING_CORNER)
switch $corner {
  ss { set libraries $::env(WC_NLDM_LIB_FILES) }
  ff { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "timing: TIMING_CORNER must be ss or ff, not $corner" }
}
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_constraints $::env(PARTITION_SDC)

# Frozen nets that the plan names: spare inputs, and the old nets of moved pins
set channel [open $::env(ECO_PLAN)]
set plan [read $channel]
close $channel
set frozen_nets {}
foreach {line pins} [regexp -all -inline -line {^use_spare \S+ \{(.*)\} \{eco_\S+\}} $plan] {
  foreach {pin net} [string map {\{ "" \} ""} $pins] {
    if {![string match eco_* $net]} { lappend frozen_nets $net }
  }
}
foreach {line net} [regexp -all -inline -line {^move_pin .* was (\S+)$} $plan] {
  lappend frozen_nets $net
}
set frozen_nets [lsort -unique $frozen_nets]
if {![llength $frozen_nets]} {
  error "timing: no frozen net read from $::env(ECO_PLAN)"
}

set block [ord::get_db_block]
set eco_nets [lsort [lmap net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  $net getName
}]]

proc worst_through {net side} {
  set paths [sta::find_timing_paths -path_delay $side -through [get_nets $net] -group_path_count 1]
  if {![llength $paths]} { return "untimed" }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc worst_at {pattern side} {
  set pins [get_pins $pattern]
  if {![llength $pins]} { error "timing: no pin matches $pattern" }
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [format %.1f $worst]
}

# Largest total capacitance that report_net gives, in fF
proc net_cap {net} {
  utl::teeStringBegin
  report_net -digits 1 $net
  set text [utl::teeStringEnd]
  if {![regexp -line {^ Total capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $text -> low high]} {
    error "timing: report_net of $net gave no total capacitance"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return [format %.1f $worst]
}

set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set report [open $::env(TIMING_REPORT) w]
puts $report "$check at [string toupper $corner], $::env(TIMING_DB) (ps, fF)"

# Endpoints
puts $report [format "  %-58s %10s" "endpoints, worst" $check]
foreach lane {0 1} {
  set prefix "u_admission.g_lane\[$lane\].u_lane"
  foreach {label patterns} [list \
      "charge_count" [list "$prefix.u_pg_counters.charge_count*/D"] \
      "s5_free_scaled" [list "$prefix.s5_free_scaled*/D"] \
      "tag and priority bits 0 and 1" [list "$prefix.s5_desc\[42\]*/D" "$prefix.s5_desc\[43\]*/D" \
                                             "$prefix.s5_priority\[0\]*/D" "$prefix.s5_priority\[1\]*/D"] \
      "charge_pool 1 and 2" [list "$prefix.charge_pool\[1\]*/D" "$prefix.charge_pool\[2\]*/D"]] {
    set worst {}
    foreach one $patterns {
      set slack [worst_at $one $side]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts $report [format "  lane %d %-51s %10s" $lane $label $worst]
  }
}

# Frozen nets
puts $report [format "  %-34s %6s %10s %10s" "frozen nets named by the plan" "pins" "cap" "worst"]
foreach net $frozen_nets {
  set pins [llength [get_pins -of_objects [get_nets $net]]]
  set cap  [net_cap $net]
  puts $report [format "  %-34s %6d %10s %10s" $net $pins $cap [worst_through $net $side]]
}

# New nets
if {[llength $eco_nets]} {
  puts $report [format "  %-34s %6s %10s %10s %10s" "new nets" "pins" "cap" "slew" "worst"]
  foreach net $eco_nets {
    set pins [llength [get_pins -of_objects [get_nets $net]]]
    set cap  [net_cap $net]
    puts $report [format "  %-34s %6d %10s %10s %10s" $net $pins $cap [worst_slew $net] [worst_through $net $side]]
  }
}
close $report
