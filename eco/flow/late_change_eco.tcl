# ============================================================================
# late_change_eco.tcl
# Late change ECO on the frozen routed partition
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl
source [file dirname [info script]]/late_change_checks.tcl

read_db $::env(STAGE_INPUT)

set block   [ord::get_db_block]
set reports $::env(PARTITION_BUILD)/reports
set stem    [file rootname [file tail $::env(STAGE_OUTPUT)]]
file mkdir $reports
set stage_start [clock seconds]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# Cells and connections of the frozen database
# ----------------------------------------------------------------------------

remove_fillers

set held_cells [held_cell_table $block]

set net_signature [net_signature_table $block]

# ----------------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------------

global_route -start_incremental

source $::env(ECO_PLAN)

# Supplies of the new cells
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "eco: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}

check_new_nets $block

# ----------------------------------------------------------------------------
# Legalization with every frozen cell locked
# ----------------------------------------------------------------------------

set locked_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $held_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  error "eco: placement is not legal after the edits: $message"
}

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------

# Nets whose pins changed or whose cells are new or moved
set moved [dict create]
foreach inst $::new_cells {
  dict set moved [$inst getName] 1
}
set moved_frozen [moved_frozen_cells $block $held_cells]
foreach name $moved_frozen {
  dict set moved $name 1
}
set rerouted [changed_nets $block $net_signature $moved]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Fill before the router, as in the frozen routing stage
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
  error "eco: placement is not legal after fill: $message"
}
global_connect

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt

set access_nets [lmap net [route_with_access_retry $reports/${stem}_route_drc.rpt] {$net getName}]
foreach name $access_nets {
  lappend rerouted [$block findNet $name]
}

# The PDK's LEF carries no antenna rules, so check_antennas has nothing to
# measure and is not run.
set router_violations [detailed_route_num_drvs]
global_connect

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set removed_cells 0
dict for {name entry} $held_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed_cells }
}
set kinds [dict create]
foreach name $::used_spares {
  dict incr kinds "spare [[[find_inst $name] getMaster] getName]"
}
foreach inst $::new_cells {
  dict incr kinds "new [[$inst getMaster] getName]"
}

set summary [open $reports/$stem.rpt w]
puts $summary "Late change ECO on the frozen routed partition"
puts $summary [format "  %-34s %10d" "registers intercepted" [llength $::split_registers]]
puts $summary [format "  %-34s %10d" "spare cells used" [llength $::used_spares]]
puts $summary [format "  %-34s %10d" "cells added" [llength $::new_cells]]
puts $summary [format "  %-34s %10d" "cells removed" $removed_cells]
puts $summary [format "  %-34s %10d" "frozen cells moved" [llength $moved_frozen]]
puts $summary [format "  %-34s %10d" "nets rerouted" [llength [lsort -unique $rerouted]]]
puts $summary [format "  %-34s %10d" "of them for pin access" [llength [lsort -unique $access_nets]]]
puts $summary [format "  %-34s %10d" "router violations" $router_violations]
puts $summary "  cells by kind:"
dict for {kind count} $kinds {
  puts $summary [format "    %-32s %10d" $kind $count]
}
puts $summary "  rerouted nets:"
foreach name [lsort -unique [lmap net $rerouted {$net getName}]] {
  puts $summary "    $name"
}
puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
close $summary

check_frozen_cells $block $held_cells
check_route_violations $block $reports/${stem}_route_drc.rpt $router_violations

write_db $::env(STAGE_OUTPUT)
