# ============================================================================
# late_change_eco.tcl
# Late change ECO on the frozen routed partition
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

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

# ----------------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------------

# The plan names instances as the written netlist does. The database
# escapes the brackets of flattened names, so both forms are tried.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# Nets named eco_* are created, and every other net must exist
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: the plan names net $name, which the frozen database does not hold"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# odb refuses to reconnect a pin of a dont-touch net, so the mark is lifted
# for the disconnect and set again after it.
proc attach {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$held} {
    $old setDoNotTouch 1
  }
  $iterm connect [find_net $net_name]
}

proc output_pin {inst} {
  set found {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend found [$mterm getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$inst getName] has [llength $found] signal outputs"
  }
  return [lindex $found 0]
}

set ::used_spares     {}
set ::new_cells       {}
set ::split_registers {}

# The register's D pin moves to a new net driven by the intercept gate, and
# the old D net becomes one of the gate's inputs.
proc split_d {register net_name} {
  set inst  [find_inst $register]
  set iterm [$inst findITerm D]
  if {[$iterm getNet] eq "NULL"} {
    error "eco: $register/D is on no net"
  }
  attach $inst D $net_name
  lappend ::split_registers $register
}

# Inputs that the plan does not name stay on the cluster's tie net
proc use_spare {name pins output_net} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "eco: $name is not a spare cell"
  }
  if {$name in $::used_spares} {
    error "eco: spare $name is used twice"
  }
  $inst setDoNotTouch 0
  set output [output_pin $inst]
  if {[[$inst findITerm $output] getNet] ne "NULL"} {
    error "eco: spare $name already drives a net"
  }
  foreach {pin net_name} $pins {
    attach $inst $pin $net_name
  }
  attach $inst $output $output_net
  lappend ::used_spares $name
}

# New cell where no spare is in reach
proc new_cell {name master_name x y pins output_net} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    attach $inst $pin $net_name
  }
  attach $inst [output_pin $inst] $output_net
  lappend ::new_cells $inst
}

global_route -start_incremental

source $::env(ECO_PLAN)

# Supplies of the new cells
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "eco: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}

# One driver and at least one load on every new net
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers 0
  set sinks   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr sinks }
  }
  if {$drivers != 1 || $sinks < 1} {
    error "eco: net [$net getName] has $drivers drivers and $sinks loads"
  }
}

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
set moved_frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_cells $name] && [lindex [dict get $held_cells $name] 2] ne [$inst getLocation]} {
    dict set moved $name 1
    lappend moved_frozen $name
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

# The router can stop on a kept net whose pin finds no access point next
# to the new wires (DRT-1231). That net's wire is destroyed as well, and the
# route is tried at most three times.
set access_nets {}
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
    set slash [string last / $pin]
    set inst  [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin without access is not on a net of the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
    lappend access_nets [$net getName]
  }
}

# Router violations and antennas
set markers 0
if {[file exists $reports/${stem}_route_drc.rpt]} {
  set channel [open $reports/${stem}_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
check_antennas -report_file $reports/${stem}_antenna.rpt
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
puts $summary [format "  %-34s %10d" "router violations" $markers]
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

if {[llength $moved_frozen]} {
  error "eco: [llength $moved_frozen] frozen cells moved: [lrange $moved_frozen 0 9]"
}
if {$markers} {
  error "eco: detailed route left $markers violations"
}

write_db $::env(STAGE_OUTPUT)
