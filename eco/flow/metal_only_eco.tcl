# ============================================================================
# metal_only_eco.tcl
# Late change as a metal-only ECO on the frozen routed partition
# ============================================================================
#
# Only rewires: the plan reconnects spare cells and moves input pins of
# frozen cells. No cell is added, removed, resized or moved, fill and tap
# cells stay as they are, and only the nets whose pins change are routed
# again, so the base layers are those of the frozen partition.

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

set held_cells    [held_cell_table $block]
set net_signature [net_signature_table $block]

# ----------------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------------

refuse_new_cells

global_route -start_incremental

source $::env(ECO_PLAN)

set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "eco: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}
check_new_nets $block
check_frozen_nets $block $net_signature
check_base_cells $block $held_cells

# ----------------------------------------------------------------------------
# Incremental routing of the nets whose pins changed
# ----------------------------------------------------------------------------

set rerouted [changed_nets $block $net_signature [dict create]]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt

set access_nets [lmap net [route_with_access_retry $reports/${stem}_route_drc.rpt] {$net getName}]
foreach name $access_nets {
  lappend rerouted [$block findNet $name]
}

# The PDK's LEF carries no antenna rules, so check_antennas has nothing to
# measure and is not run.
set router_violations [detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set kinds [dict create]
foreach name $::used_spares {
  dict incr kinds [[[find_inst $name] getMaster] getName]
}
set rerouted_names [lsort -unique [lmap net $rerouted {$net getName}]]

set summary [open $reports/$stem.rpt w]
puts $summary "Late change as a metal-only ECO on the frozen routed partition"
puts $summary [format "  %-34s %10d" "registers intercepted" [llength $::split_registers]]
puts $summary [format "  %-34s %10d" "frozen pins moved" [llength $::moved_pins]]
puts $summary [format "  %-34s %10d" "spare cells used" [llength $::used_spares]]
puts $summary [format "  %-34s %10d" "cells added" 0]
puts $summary [format "  %-34s %10d" "cells removed" 0]
puts $summary [format "  %-34s %10d" "cells resized" 0]
puts $summary [format "  %-34s %10d" "cells moved" 0]
puts $summary [format "  %-34s %10d" "nets rerouted" [llength $rerouted_names]]
puts $summary [format "  %-34s %10d" "of them for pin access" [llength [lsort -unique $access_nets]]]
puts $summary [format "  %-34s %10d" "router violations" $router_violations]
puts $summary "  spare cells by kind:"
dict for {kind count} $kinds {
  puts $summary [format "    %-32s %10d" $kind $count]
}
puts $summary "  rerouted nets:"
foreach name $rerouted_names {
  puts $summary "    $name"
}
puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
close $summary

check_base_cells $block $held_cells
check_route_violations $block $reports/${stem}_route_drc.rpt $router_violations

write_db $::env(STAGE_OUTPUT)
