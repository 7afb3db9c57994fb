# ============================================================================
# top_repeaters.tcl
# Planned channel repeaters on the far row's port paths
# ============================================================================

# The far row's port paths run from a block pin on one edge to a port
# register in the spine beside a partition pin of the other row, 180 to
# 330 um. Placed repair buffers them at the same fraction of every wire, so
# their repeaters stack in the spine level with the partitions' pin groups,
# and every repeater there costs two horizontal jogs from M7 over the
# partition into the 12 um spine (run route-top-aspect). The plan of the
# specification (section 5.7) instead gives each such path one strong
# repeater in the channel between the rows, at the block pin's x, so that
# the wire runs straight on M7 from the block pin through the channel and
# jogs into the spine once, at its own partition pin.

set ::channel_repeater_cell BUFx16f_ASAP7_75t_R

# Buffer with one signal input and one signal output
proc repeater_like { inst } {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$master isSequential]} {
    return 0
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "SIGNAL"} {
      incr count
    }
  }
  return [expr {$count == 2}]
}

proc net_has_bterm { net } {
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc signal_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "SIGNAL" && [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc signal_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "SIGNAL" && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The nets of a port path from a port register to its block pin, through
# buffers and inverters that have one load each. Returns a list of
# {net buffer} pairs from the register outwards, buffer being the
# repeater that drives (input path) or loads (output path) the next net,
# or NULL at the block pin's end.
proc port_path_nets { register } {
  set path {}
  foreach iterm [$register getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net == "NULL" || [lsearch -exact {D Q QN} $pin] < 0} {
      continue
    }
    set input [expr {$pin eq "D"}]
    for {set hop 0} {$hop < 32 && $net != "NULL"} {incr hop} {
      if {[net_has_bterm $net]} {
        return [list $input [concat $path [list [list $net NULL]]]]
      }
      set next "NULL"
      set step "NULL"
      foreach other [$net getITerms] {
        if {[$other getInst] == $register || [$other getSigType] != "SIGNAL"} {
          continue
        }
        set inst [$other getInst]
        set cell [[$inst getMaster] getName]
        if {![string match BUF* $cell] && ![string match INV* $cell]} {
          continue
        }
        if {$input && [$other isOutputSignal]} {
          set step $inst
          set next [signal_input_net $inst]
        } elseif {!$input && [$other isInputSignal] && [llength [$net getITerms]] == 2} {
          set step $inst
          set next [signal_output_net $inst]
        }
      }
      if {$step == "NULL"} {
        break
      }
      lappend path [list $net $step]
      set net $next
    }
    set path {}
  }
  return {}
}

# Every port buffer goes to the first strip row beside its block pin. The
# timing-driven placement left some far along their wires: one near-row
# input buffer 139 um from its pin, so that the SDC's driving cell drove
# that wire, which no repair can buffer (404.8 ps at SS, run
# route-top-repeaters). Legalization then finds each a free site nearby.
proc port_buffers_to_pins { } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      error "port [$bterm getName] has no pin"
    }
    set box   [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {[$box yMin] > $mid_y ? [$core yMax] - 2 * $row_h : [$core yMin] + $row_h}]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![repeater_like $buffer]} {
        continue
      }
      set width [[$buffer getMaster] getWidth]
      set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
      set x [expr {(($x - [$core xMin]) / $site) * $site + [$core xMin]}]
      $buffer setLocation $x $pin_y
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  puts "port buffers moved to their pins: $moved"
  return $moved
}

# Removes the repair's buffers from each far path and inserts one channel
# repeater on the net that crosses the channel. The two nets on either
# side of each repeater are marked dont-touch and returned.
proc plan_channel_repeaters { far_registers channel_low channel_high } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

  # Buffers on the far paths that are not port buffers (whose net has the
  # block pin) are the repair's repeaters.
  set doomed {}
  foreach register $far_registers {
    set found [port_path_nets $register]
    if {$found eq ""} {
      continue
    }
    lassign $found input path
    foreach hop $path {
      lassign $hop net step
      if {$step == "NULL" || ![repeater_like $step]} {
        continue
      }
      set far_net [expr {$input ? [signal_input_net $step] : [signal_output_net $step]}]
      if {$far_net != "NULL" && ![net_has_bterm $far_net]} {
        lappend doomed [$step getName]
      }
    }
  }
  set doomed [lsort -unique $doomed]
  if {[llength $doomed] > 0} {
    # remove_buffers with no argument, or with none that it can find, strips
    # every buffer of the design, so the count is checked.
    set before [llength [$block getInsts]]
    remove_buffers {*}$doomed
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $doomed]} {
      error "remove_buffers took $removed cells, not the [llength $doomed] repeaters of the far paths"
    }
  }

  # One repeater on each path's net that crosses the channel, at the x of
  # its block pin, on the channel's middle row.
  set mid_y [expr {(($channel_low + $channel_high) / 2 / $row_h) * $row_h}]
  set planned {}
  set count 0
  set moved 0
  set skipped 0
  set strengthened 0
  foreach register $far_registers {
    set found [port_path_nets $register]
    if {$found eq ""} {
      incr skipped
      continue
    }
    lassign $found input path

    # The port buffer goes to the strip row beside its block pin, since the
    # placer left some of them far along the wire.
    set pin_net [lindex $path end 0]
    set pin_box [[lindex [[lindex [$pin_net getBTerms] 0] getBPins] 0] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set core    [$block getCoreArea]
    set pin_row [expr {[$pin_box yMin] > $channel_high ? [$core yMax] - 2 * $row_h : [$core yMin] + $row_h}]
    foreach iterm [$pin_net getITerms] {
      set port_buffer [$iterm getInst]
      if {[repeater_like $port_buffer]} {
        set width [[$port_buffer getMaster] getWidth]
        set site  [[[lindex [$block getRows] 0] getSite] getWidth]
        set x     [expr {(($pin_x - $width / 2 - [$core xMin]) / $site) * $site + [$core xMin]}]
        $port_buffer setLocation $x $pin_row
        incr moved
      }
    }

    set crossing "NULL"
    set strip_x  $pin_x
    foreach hop $path {
      set net [lindex $hop 0]
      set low  1e18
      set high -1e18
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [[$iterm getInst] getLocation]
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
      foreach point $points {
        set y [lindex $point 1]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
      }
      if {$low < $channel_low && $high > $channel_high} {
        set crossing $net
        break
      }
    }
    if {$crossing == "NULL"} {
      incr skipped
      continue
    }
    set name [format "channel_rep_%d" $count]
    set net_pattern [string map {[ \\[ ] \\]} [$crossing getName]]
    set buffer [insert_buffer -buffer_cell $::channel_repeater_cell -net $net_pattern \
      -location [list [expr {$strip_x / double($dbu)}] [expr {$mid_y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    set inst "NULL"
    if {$buffer ne ""} {
      set inst [$block findInst [get_full_name $buffer]]
    }
    if {$inst == "NULL"} {
      error "channel repeater $name was not inserted on [$crossing getName]"
    }
    # The net into the repeater is as long as the one out of it, 150 to
    # 190 um, so its driver, a port buffer or a register's output inverter,
    # takes the strongest cell of its kind; two of those nets read 321 ps
    # at SS behind an INVx8 (run route-top-repeaters).
    set driver_net [signal_input_net $inst]
    foreach iterm [$driver_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set cell   [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $cell all kind flavour]} {
        set strong [expr {$kind eq "BUF" ? "BUFx16f" : "INVx13"}]$flavour
        set master [[ord::get_db] findMaster $strong]
        if {$master == "NULL"} {
          error "channel repeater $name: no cell $strong for driver [$driver getName]"
        }
        if {$strong ne $cell} {
          $driver swapMaster $master
          incr strengthened
        }
      }
    }
    # Both nets of the repeater are held, the one that it drives and the
    # one that insert_buffer made between the path's driver and it.
    foreach net [list [signal_input_net $inst] [signal_output_net $inst]] {
      $net setDoNotTouch 1
      lappend planned $net
    }
    incr count
  }
  puts [format "channel repeaters: %d far paths, %d repair buffers removed, %d port buffers moved to their pins, %d repeaters, %d drivers strengthened, %d paths without a channel crossing" \
    [llength $far_registers] [llength $doomed] $moved $count $strengthened $skipped]
  return $planned
}
