# ============================================================================
# route.tcl
# Global route with repair, then detailed route
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

define_corners ss ff
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_constraints $::env(PARTITION_SDC)
source $::env(SET_RC_TCL)
unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

set block   [ord::get_db_block]
set reports $::env(PARTITION_BUILD)/reports
file mkdir $reports
set stage_start [clock seconds]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc timing_line {channel label} {
  puts $channel [format "  %-28s %9.1f %10.1f %9.1f %9.1f %6d %6d" $label \
    [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_scene [sta::find_scene ss] min]] [ps [sta::worst_slack_scene [sta::find_scene ff] min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc timing_header {channel} {
  puts $channel [format "  %-28s %9s %10s %9s %9s %6s %6s" "" "WNS" "TNS" "hold SS" "hold FF" "setup" "hold"]
}

# Signals on M2 to M6 reach the M1 pins by vias. The withheld M6 bands are
# routing obstructions, so neither router enters them.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set step $::env(ROUTE_STEP)
if {$step ni {global detailed}} {
  error "route: ROUTE_STEP must be global or detailed, not $step"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  set summary [open $reports/global_route.rpt w]
  puts $summary "Global route, setup at SS, hold at SS and FF (ps)"
  timing_header $summary

  # Without -allow_congestion the router stops on any overflow
  if {[catch {global_route -congestion_iterations 100 -verbose \
                -congestion_report_file $reports/global_route_congestion.rpt} message]} {
    puts $summary "  FAIL global route: $message"
    close $summary
    error "route: global route left overflow: $message"
  }
  estimate_parasitics -global_routing
  timing_line $summary "after global route"

  # Routed wires read longer than placement's estimate, and the clock tree
  # moves with them. Each round of repair is rerouted and timed again, since
  # legalising the new buffers reroutes clock nets as well.
  proc worst_hold {} {
    return [expr {min([ps [sta::worst_slack_scene [sta::find_scene ss] min]], \
                      [ps [sta::worst_slack_scene [sta::find_scene ff] min]])}]
  }

  # Extracted parasitics read slower than this estimate. Setup on the group
  # count to PFC state paths lost 25 ps, and slew on long wires grew by a
  # fifth (record route-partition), so repair here keeps that much in hand.
  # Every round starts with slew repair, and a last slew and setup pass
  # without hold repair follows the rounds, because legalisation can move a
  # round's hold buffers far from their loads. At 54.8% starting
  # utilization the RULE_DATA nets to both rule SRAMs read up to 1,390 ps
  # of slew after the third round.
  set setup_margin 30
  set slew_margin  25
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100

    # One hold pass can stop early (RSZ-0064) with buffers still to place;
    # a second pass from the new state goes on.
    for {set pass 0} {$pass < 3 && ($pass == 0 || [worst_hold] < 0.0)} {incr pass} {
      repair_timing -hold -hold_margin 10
    }

    detailed_placement
    if {[catch {check_placement -verbose} message]} {
      error "route: placement is not legal after repair: $message"
    }
    global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    timing_line $summary "after repair round $round"
    if {[worst_hold] >= 0.0 && [ps [sta::worst_slack_cmd max]] >= -5.0} break
  }

  if {[ps [sta::worst_slack_cmd max]] < -5.0} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
    if {[catch {check_placement -verbose} message]} {
      error "route: placement is not legal after repair: $message"
    }
    global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    timing_line $summary "after slew and setup pass"
  }

  # Repair leaves a hold miss on a scan input whose driver also feeds a
  # setup-critical path. Each such SI pin gets a delay buffer of its own.
  set mended 0
  for {set round 0} {$round < 2 && [worst_hold] < 0.0} {incr round} {
    global_route -start_incremental
    set pins {}
    foreach corner {ss ff} {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        if {[string match */SI $pin] && $pin ni $pins} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      global_route -end_incremental
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $pin]] \
        -load_pins [get_pins $pin] -buffer_name scan_hold_$mended -net_name scan_hold_net_$mended
      incr mended
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    timing_line $summary "after $mended scan hold buffers"
  }

  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup.rpt
  set worst_setup [ps [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

  # Detailed routing starts only from timing that is nearly met, since it
  # gives back little and repair after it costs another route.
  set worst_hold [expr {min([ps [sta::worst_slack_scene [sta::find_scene ss] min]], \
                            [ps [sta::worst_slack_scene [sta::find_scene ff] min]])}]
  set setup_floor -20.0
  puts $summary [format "  %-34s %10.1f ps (floor %.1f)" "functional setup WNS" $worst_setup $setup_floor]
  puts $summary [format "  %-34s %10.1f ps" "worst hold, both corners" $worst_hold]
  puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
  close $summary
  if {$worst_setup < $setup_floor || $worst_hold < 0.0} {
    error "route: timing at global route is too far off for detailed routing (setup $worst_setup ps, hold $worst_hold ps)"
  }

  write_db $::env(STAGE_OUTPUT)
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$step eq "detailed"} {
  set summary [open $reports/detailed_route.rpt w]

  # ASAP7 has no antenna rules; the check stays so that a rule would show.
  check_antennas -report_file $reports/antenna_global.rpt

  # Fill goes in before the router, since decap cells carry M1 shapes that
  # wires laid first would crowd.
  filler_placement $::env(FILL_CELLS)
  if {[catch {check_placement -verbose} message]} {
    error "route: placement is not legal after fill: $message"
  }
  global_connect

  detailed_route \
    -output_drc $reports/detailed_route_drc.rpt \
    -save_guide_updates \
    -droute_end_iter 20 \
    -verbose 1

  # The router stops after 20 iterations, and the signal nets named in the
  # markers it leaves lose their wires and are routed again on fresh
  # guides, twice at most. At 0.909 ns three to seven M4 and M6 spacing
  # markers stood from the 7th to the 56th iteration, after the repair at
  # global route had filled the partition's rows.
  set reroutes {}
  for {set attempt 0} {1} {incr attempt} {
    set markers 0
    set nets {}
    if {[file exists $reports/detailed_route_drc.rpt]} {
      set channel [open $reports/detailed_route_drc.rpt]
      set text [read $channel]
      close $channel
      set markers [regexp -all -line {^\s*violation type} $text]
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        # The report escapes brackets as the database names them; a name
        # without the escapes is tried too.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    if {!$markers || $attempt == 2 || ![llength $nets]} break
    lappend reroutes [format "  %-34s %10d" "markers before reroute [expr {$attempt + 1}]" $markers]
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route \
      -output_drc $reports/detailed_route_drc.rpt \
      -save_guide_updates \
      -droute_end_iter 20 \
      -verbose 1
  }

  check_antennas -report_file $reports/antenna.rpt
  puts $summary "Detailed route"
  foreach line $reroutes {
    puts $summary $line
  }
  puts $summary [format "  %-34s %10d" "router violations" $markers]
  puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
  close $summary
  if {$markers} {
    error "route: detailed route left $markers violations"
  }

  write_db $::env(STAGE_OUTPUT)
}
