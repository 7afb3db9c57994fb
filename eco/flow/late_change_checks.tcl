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
set ::moved_pins      {}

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

# A frozen cell's input pin moves to another net (metal-only plan). The cell
# stays where it is, and its old net keeps its other pins.
proc move_pin {name pin net_name} {
  if {[string match spare_* $name]} {
    error "eco: move_pin names spare $name, which only use_spare rewires"
  }
  set inst  [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {![$iterm isInputSignal]} {
    error "eco: move_pin names $name/$pin, which is not a signal input"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin is on no net"
  }
  if {"$name/$pin" in $::moved_pins} {
    error "eco: pin $name/$pin is moved twice"
  }
  attach $inst $pin $net_name
  lappend ::moved_pins $name/$pin
}

# A metal-only plan may not add a cell: new_cell is refused before it makes one
proc refuse_new_cells {} {
  rename new_cell {}
  proc new_cell {name args} {
    error "eco: the metal-only plan adds cell $name"
  }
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
    dict set held_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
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

# Every cell of the start database, fill and taps included, with the same
# master, place and orientation, and no cell more: the base layers are
# unchanged (metal-only plan).
proc check_base_cells {block held_cells} {
  set added   {}
  set resized {}
  set moved   {}
  set seen    [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $held_cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $held_cells $name] master status location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed [lmap name [dict keys $held_cells] {
    if {[dict exists $seen $name]} continue
    set name
  }]
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    if {[llength $names]} {
      error "eco: [llength $names] cells $kind on a metal-only change: [lrange $names 0 4]"
    }
  }
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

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

proc net_signature_table {block} {
  set signature [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signature [$net getName] [net_pins $net]
  }
  return $signature
}

# Nets whose pins changed, or that reach a cell named in moved_cells
proc changed_nets {block signature moved_cells} {
  set changed_list {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $signature $name] || [dict get $signature $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend changed_list $net
    }
  }
  return $changed_list
}

# A frozen net that loses pins must keep its driver and at least one load
proc check_frozen_nets {block signature} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match eco_* [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $signature $name] || [dict get $signature $name] eq [net_pins $net]} continue
    set drivers 0
    set sinks   0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } else { incr sinks }
    }
    incr sinks [llength [$net getBTerms]]
    if {$drivers + $sinks > 0 && ($drivers > 1 || $sinks < 1)} {
      error "eco: frozen net $name is left with $drivers drivers and $sinks loads"
    }
  }
}

# ----------------------------------------------------------------------------
# Incremental detailed route
# ----------------------------------------------------------------------------

# The router can stop on a kept net whose pin finds no access point next
# to the new wires (DRT-1231). That net's wire is destroyed as well, and the
# route is tried at most three times. Returns the nets rerouted for access.
proc route_with_access_retry {report} {
  set access_nets {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $report \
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
      lappend access_nets $net
    }
  }
  return $access_nets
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
