# ============================================================================
# late_change_checks.tcl
# Plan commands and checks of the late change ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Plan commands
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

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

proc held_cell_table {block} {
  set held_cells [dict create]
  foreach inst [$block getInsts] {
    dict set held_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  }
  return $held_cells
}

proc moved_frozen_cells {block held_cells} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held_cells $name] && [lindex [dict get $held_cells $name] 2] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

proc check_frozen_cells {block held_cells} {
  set moved [moved_frozen_cells $block $held_cells]
  if {[llength $moved]} {
    error "eco: [llength $moved] frozen cells moved: [lrange $moved 0 9]"
  }
}

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------

# One driver and at least one load on every new net
proc check_new_nets {block} {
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
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# The count is taken from the router and must agree with the DRC markers
# that it leaves in the block and with the entries of its report. A missing
# report or a report line in none of the router's forms is an error, so
# that a change of format never reads as a clean route.
proc check_route_violations {block report router_count} {
  if {![file exists $report]} {
    error "eco: the router wrote no DRC report ($report)"
  }
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "eco: the block holds no DRC markers of the router"
  }

  set entries 0
  set boxes   0
  set number  0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^violation type: \S} $line]} {
      incr entries
    } elseif {[regexp {^\tbbox = \(-?[0-9.]+, -?[0-9.]+\) - \(-?[0-9.]+, -?[0-9.]+\) on Layer \S+$} $line]} {
      incr boxes
    } elseif {![regexp {^\t(srcs|comment):} $line] && [string trim $line] ne ""} {
      close $channel
      error "eco: line $number of $report is in no form that the router writes: $line"
    }
  }
  close $channel
  if {$boxes != $entries} {
    error "eco: $report holds $entries violations and $boxes boxes"
  }

  set markers [$category getMarkerCount]
  if {$entries != $router_count || $markers != $router_count} {
    error "eco: the router counts $router_count violations, its report $entries and the block $markers markers"
  }
  if {$router_count} {
    error "eco: detailed route left $router_count violations"
  }
}
