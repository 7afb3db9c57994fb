# ============================================================================
# eco.tcl
# Incremental timing and slew repair on the routed partition
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)

set block   [ord::get_db_block]
set reports $::env(PARTITION_BUILD)/reports
set stem    [file rootname [file tail $::env(STAGE_OUTPUT)]]
set spef    [file rootname $::env(STAGE_OUTPUT)].spef
file mkdir $reports
set stage_start [clock seconds]

set step $::env(ECO_STEP)
if {$step ni {extract repair}} {
  error "eco: ECO_STEP must be extract or repair, not $step"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, and a
# database written after it fails minimum area and corner spacing. It
# therefore runs in a session of its own, which writes only the SPEF.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_OUTPUT)
}

if {$step eq "repair"} {

  # --------------------------------------------------------------------------
  # Corners, constraints and routed parasitics
  # --------------------------------------------------------------------------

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
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25

  # One SPEF serves both corners, and each read annotates one corner only
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }

  proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
  }

  # Sign-off times the functional mode with scan_en low and the shift mode
  # with it high, so repair and reports take the same two states. Slew is
  # counted with scan_en free, which covers both.
  proc scan_mode {value} {
    if {$value eq "free"} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $value [get_ports scan_en]
    }
  }

  proc worst_hold {} {
    return [expr {min([ps [sta::worst_slack_scene [sta::find_scene ss] min]], \
                      [ps [sta::worst_slack_scene [sta::find_scene ff] min]])}]
  }

  # Register clock pins over the sign-off limit, SRAMs left out as sign-off
  # does. The limit holds at TT, and SS is read here, which is slower.
  set ::clock_slew_limit 60.0
  proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      if {[get_property $pin slew_max_rise] > $::clock_slew_limit} {
        lappend pins $pin
      }
    }
    return $pins
  }

  # Prints one line of figures and returns the number of misses
  # Clock pins of the port registers: registers that a port other than
  # clk, rst_n and scan reaches through combinational cells
  proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set clock_pins {}
    set nets {}
    set seen [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match scan_* $name] || $name in {clk rst_n} || [$bterm getNet] eq "NULL"} continue
      lappend nets [list [$bterm getNet] [$bterm getIoType]]
    }
    while {[llength $nets]} {
      lassign [lindex $nets 0] net direction
      set nets [lrange $nets 1 end]
      if {[dict exists $seen $direction/[$net getName]]} continue
      dict set seen $direction/[$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          if {(($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal]))
              && $clock ni $clock_pins} {
            lappend clock_pins $clock
          }
          continue
        }
        if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
          if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
            lappend nets [list [$other getNet] $direction]
          }
        }
      }
    }
    return $clock_pins
  }

  # Port registers whose clock arrives more than 40 ps after the port
  # registers' mean, by leaf net (times in ps, worst of both corners)
  proc late_port_registers {} {
    set ports [dict create]
    foreach iterm [port_register_clock_pins] {
      dict set ports $iterm 1
    }
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[dict exists $ports $iterm]} {
        lappend arrivals [list $iterm [get_property $pin arrival_max_rise]]
      }
    }
    if {![llength $arrivals]} {
      return {}
    }
    set sum 0.0
    foreach entry $arrivals {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set late [dict create]
    foreach entry $arrivals {
      lassign $entry iterm arrival
      if {$arrival > $mean + 40.0} {
        dict lappend late [$iterm getNet] $iterm
      }
    }
    return $late
  }

  proc timing_line {channel label} {
    scan_mode free
    set slews [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                     + [llength [slow_clock_pins]]}]
    scan_mode 1
    set shift_hold   [worst_hold]
    set shift_misses [sta::endpoint_violation_count min]
    scan_mode 0
    set setup_misses [sta::endpoint_violation_count max]
    set hold_misses  [sta::endpoint_violation_count min]
    puts $channel [format "  %-24s %8.1f %8.1f %8.1f %8.1f %8.1f %6d %6d %6d" $label \
      [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
      [ps [sta::worst_slack_scene [sta::find_scene ss] min]] [ps [sta::worst_slack_scene [sta::find_scene ff] min]] \
      $shift_hold $setup_misses [expr {$hold_misses + $shift_misses}] $slews]
    flush $channel
    return [expr {$setup_misses + $hold_misses + $shift_misses + $slews}]
  }

  set summary [open $reports/$stem.rpt w]
  puts $summary "Routed ECO, setup at SS, hold at SS and FF, shift hold at both (ps)"
  puts $summary "Slew counts data pins over their limits and clock pins over 60 ps at SS"
  puts $summary [format "  %-24s %8s %8s %8s %8s %8s %6s %6s %6s" "" "WNS" "TNS" "hold SS" "hold FF" "shift" \
    "setup" "hold" "slew"]

  # A clean database is passed on as it is
  set late_registers [late_port_registers]
  if {![timing_line $summary "routed, extracted"] && ![dict size $late_registers]} {
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file copy -force $::env(ECO_SPEF) $spef
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
    file mtime $spef [clock seconds]
    puts $summary "  nothing to repair, routed database passed on unchanged"
    close $summary
    exit
  }

  # --------------------------------------------------------------------------
  # Cells and connections before repair
  # --------------------------------------------------------------------------

  remove_fillers

  set held_cells [dict create]
  foreach inst [$block getInsts] {
    dict set held_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  }

  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  set net_signature [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_signature [$net getName] [net_pins $net]
  }

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------

  global_route -start_incremental

  # Late port registers get a leaf buffer of their own at their centre, fed
  # from the parent of their leaf. Six rule-SRAM address registers of lane
  # 1 on one leaf reached the clock 66 ps after the port registers' mean at
  # SS, against sign-off's 50 ps (run signoff-release-2.0).
  set port_leaves 0
  dict for {leaf iterms} $late_registers {
    set parent "NULL"
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
          }
        }
      }
    }
    if {$parent eq "NULL"} continue
    puts $summary [format "  %-34s %10d" "late port registers, [$leaf getName]" [llength $iterms]]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${stem}_port_clock_$port_leaves]
    set net    [odb::dbNet_create $block ${stem}_port_clock_net_$port_leaves]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_leaves
  }
  if {$port_leaves} {
    timing_line $summary "after $port_leaves port leaf buffers"
  }

  # Clock pins over the limit get a leaf buffer of their own beside them, fed
  # from their clock net. A leaf that the router led round an SRAM column
  # reached its far registers with 195 ps at TT (record partition-grid-eco).
  set clock_buffers 0
  set slow [dict create]
  foreach pin [slow_clock_pins] {
    dict lappend slow [[sta::sta_to_db_pin $pin] getNet] $pin
  }
  dict for {net pins} $slow {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers

    # The buffer is found from the net it now drives, since names may gain a suffix
    set leaf [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $leaf setSigType CLOCK
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation $x $y
        [$iterm getInst] setPlacementStatus PLACED
      }
    }
    incr clock_buffers
  }
  if {$clock_buffers} {
    timing_line $summary "after $clock_buffers clock buffers"
  }

  scan_mode free
  repair_design
  timing_line $summary "after slew repair"

  set setup_margin 5
  set hold_margin  5
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  timing_line $summary "after setup repair"

  # One hold pass can stop early (RSZ-0064); a second from the new state
  # goes on. Shift hold is repaired in its own state.
  foreach mode {0 1} {
    scan_mode $mode
    for {set pass 0} {$pass < 2 && [worst_hold] < $hold_margin} {incr pass} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }
  timing_line $summary "after hold repair"

  repair_timing -setup -setup_margin 0
  timing_line $summary "after setup touch-up"

  # --------------------------------------------------------------------------
  # Legalisation with unchanged cells locked
  # --------------------------------------------------------------------------

  set new_cells     {}
  set resized_cells {}
  set locked_cells  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $held_cells $name]} {
      lappend new_cells $inst
      continue
    }
    lassign [dict get $held_cells $name] master status
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized_cells $inst
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_cells $inst
    }
  }
  set removed_cells 0
  dict for {name entry} $held_cells {
    if {[$block findInst $name] eq "NULL"} { incr removed_cells }
  }

  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    error "eco: placement is not legal after repair: $message"
  }

  # --------------------------------------------------------------------------
  # Nets to reroute
  # --------------------------------------------------------------------------

  # A net is rerouted when its pins changed or one of its cells is new,
  # resized or moved, since its old wire no longer meets the pins. Every
  # other net keeps its wire.
  set moved [dict create]
  foreach inst [concat $new_cells $resized_cells] {
    dict set moved [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held_cells $name] && [lindex [dict get $held_cells $name] 2] ne [$inst getLocation]} {
      dict set moved $name 1
    }
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $net_signature $name] || [dict get $net_signature $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend rerouted $net
    }
  }

  # Repair that changed nothing leaves the routed database as it was
  if {![llength $rerouted] && !$removed_cells} {
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file copy -force $::env(ECO_SPEF) $spef
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
    file mtime $spef [clock seconds]
    puts $summary "  repair changed no cell, routed database passed on unchanged"
    close $summary
    exit
  }

  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Fill goes back before the router, as in the routing stage, because the
  # decap cells carry M1 shapes that new wires would otherwise crowd.
  filler_placement $::env(FILL_CELLS)
  if {[catch {check_placement -verbose} message]} {
    error "eco: placement is not legal after fill: $message"
  }
  global_connect
  set unconnected [unconnected_supply_pins]
  if {[llength $unconnected]} {
    error "eco: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
  }

  # --------------------------------------------------------------------------
  # Incremental routing
  # --------------------------------------------------------------------------

  global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt

  # The router can stop on a kept net whose pin finds no access point next
  # to the new wires (DRT-1231). That net's wire goes too, and the route runs
  # again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/${stem}_route_drc.rpt \
        -save_guide_updates \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 3} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set slash     [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set term_name [string range $pin [expr {$slash + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin without access is not on a net of the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $net
    }
  }

  set markers 0
  if {[file exists $reports/${stem}_route_drc.rpt]} {
    set channel [open $reports/${stem}_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  check_antennas -report_file $reports/${stem}_antenna.rpt
  global_connect

  puts $summary ""
  puts $summary [format "  %-34s %10d" "clock buffers added" $clock_buffers]
  puts $summary [format "  %-34s %10d" "cells added" [llength $new_cells]]
  puts $summary [format "  %-34s %10d" "cells resized" [llength $resized_cells]]
  puts $summary [format "  %-34s %10d" "cells removed" $removed_cells]
  puts $summary [format "  %-34s %10d" "nets rerouted" [llength $rerouted]]
  puts $summary [format "  %-34s %10d" "router violations" $markers]
  flush $summary
  if {$markers} {
    close $summary
    error "eco: detailed route left $markers violations"
  }

  # Written before extraction, which drops the router's patches
  write_db $::env(STAGE_OUTPUT)

  # --------------------------------------------------------------------------
  # Timing on the repaired database
  # --------------------------------------------------------------------------

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  puts $summary ""
  timing_line $summary "rerouted, extracted"

  report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stem}_setup_ss.rpt
  foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stem}_hold_$corner.rpt
  }
  scan_mode free
  report_check_types -max_slew -max_capacitance -violators > $reports/${stem}_electrical.rpt

  puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
  close $summary
}
