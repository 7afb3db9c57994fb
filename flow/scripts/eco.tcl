# ============================================================================
# eco.tcl
# Timing and slew repair on the routed partition
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)

set block   [ord::get_db_block]
set design  [$block getName]
set reports $::env(PARTITION_BUILD)/reports
file mkdir $reports
set stage_start [clock seconds]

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

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc timing_line {channel label} {
  puts $channel [format "  %-28s %9.1f %10.1f %9.1f %9.1f %6d %6d %6d" $label \
    [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_scene [sta::find_scene ss] min]] [ps [sta::worst_slack_scene [sta::find_scene ff] min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
  flush $channel
}

# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read per corner, since one read annotates only the first.
proc extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

set summary [open $reports/eco.rpt w]
puts $summary "Routed ECO, setup at SS, hold at SS and FF (ps)"
puts $summary [format "  %-28s %9s %10s %9s %9s %6s %6s %6s" "" "WNS" "TNS" "hold SS" "hold FF" "setup" "hold" "slew"]

set spef $reports/eco_routed.spef
extracted_parasitics $spef
timing_line $summary "routed, extracted"

# ----------------------------------------------------------------------------
# Cells and connections before repair
# ----------------------------------------------------------------------------

# Each cell's master and status, and each net's pins, so that what repair
# changes can be told from what it left alone
set held_cells [dict create]
foreach inst [$block getInsts] {
  dict set held_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

repair_design
timing_line $summary "after slew repair"

set setup_margin 5
set hold_margin  5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
timing_line $summary "after setup repair"

# One hold pass can stop early (RSZ-0064); a second from the new state goes on
for {set pass 0} {$pass < 2} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin
  if {[sta::endpoint_violation_count min] == 0} break
}
timing_line $summary "after hold repair"

repair_timing -setup -setup_margin 0
timing_line $summary "after setup touch-up"

# ----------------------------------------------------------------------------
# Legalisation with unchanged cells held
# ----------------------------------------------------------------------------

set new_cells     {}
set resized_cells {}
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
  }
}
set removed_cells 0
dict for {name entry} $held_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed_cells }
}

set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $held_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $held_cells [$inst getName]] 1]
  }
}
if {[catch {check_placement -verbose} message]} {
  error "eco: placement is not legal after repair: $message"
}

# Fill goes back before the router, as in the routing stage, since decap
# cells carry M1 shapes.
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
  error "eco: placement is not legal after fill: $message"
}
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "eco: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}

# ----------------------------------------------------------------------------
# Touched nets and incremental routing
# ----------------------------------------------------------------------------

# A net is rerouted when its pins changed or one of its cells was placed
# anew, since the old wire no longer reaches the pins.
set moved [dict create]
foreach inst [concat $new_cells $resized_cells] {
  dict set moved [$inst getName] 1
}
set touched 0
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Every signal wire goes before detailed routing, and the router works from
# the new guides. With untouched wires kept, it laid fresh wires over them
# (a million violations in its first pass) and stopped on a connectivity
# break.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}

detailed_route \
  -output_drc $reports/eco_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set channel [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
check_antennas -report_file $reports/eco_antenna.rpt
global_connect

# ----------------------------------------------------------------------------
# Timing on the rerouted database
# ----------------------------------------------------------------------------

extracted_parasitics $reports/eco.spef
timing_line $summary "rerouted, extracted"

report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup_ss.rpt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

set_case_analysis 1 [get_ports scan_en]
foreach corner {ss ff} {
  puts $summary [format "  %-28s %9s %10s %9.1f" "shift hold at [string toupper $corner]" "" "" \
    [ps [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
set_case_analysis 0 [get_ports scan_en]

puts $summary ""
puts $summary [format "  %-34s %10d" "cells added" [llength $new_cells]]
puts $summary [format "  %-34s %10d" "cells resized" [llength $resized_cells]]
puts $summary [format "  %-34s %10d" "cells removed" $removed_cells]
puts $summary [format "  %-34s %10d" "nets changed by repair" $touched]
puts $summary [format "  %-34s %10d" "router violations" $markers]
puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
close $summary
if {$markers} {
  error "eco: detailed route left $markers violations"
}

write_db $::env(STAGE_OUTPUT)
