# ============================================================================
# top_drivers.tcl
# Driver upsizing for slew misses left by repair
# ============================================================================

# repair_design buffers along the Steiner tree, but the routed spine nets
# detour over the partitions where no buffer can stand, and it gives up on
# them (RSZ-0075). Each net that still breaks a slew or capacitance limit
# gets its driving buffer resized to the strongest one, or a strong buffer
# inserted at its driver when the driver is a register, a gate or a
# partition pin.

set strong_buffer BUFx16f_ASAP7_75t_R

# Pins over a slew or capacitance limit, from the checks' own report
proc slew_violators { } {
  set file [file join $::env(TOP_REPORTS) .slew_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line all pin]} {
      lappend pins $pin
    }
  }
  close $channel
  file delete $file
  return [lsort -unique $pins]
}

proc pin_net { name } {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "slew violator $name is neither a pin nor a port"
    }
    return [get_nets -of_objects $port]
  }
  return [get_nets -of_objects $pin]
}

proc strengthen_drivers { prefix } {
  set block [ord::get_db_block]
  set nets {}
  foreach name [slew_violators] {
    set net [pin_net $name]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set resized  0
  set inserted 0
  set held     0
  foreach name [lsort -unique $nets] {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    # Planned repeater nets take no buffer
    if {[$db_net isDoNotTouch]} {
      incr held
      continue
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set box    [$driver getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match BUF* $master] && ![regexp {^BUFx(16f|24)_} $master]} {
      replace_cell [$inst getName] $::strong_buffer
      incr resized
      continue
    }

    # A strong driver already: the buffer goes halfway to the farthest load
    if {[string match BUF* $master]} {
      set far 0
      set loads {}
      foreach iterm [$db_net getITerms] {
        lappend loads [$iterm getBBox]
      }
      foreach bterm [$db_net getBTerms] {
        lappend loads [[lindex [$bterm getBPins] 0] getBBox]
      }
      foreach load $loads {
        set load_x [expr {([$load xMin] + [$load xMax]) / 2}]
        set load_y [expr {([$load yMin] + [$load yMax]) / 2}]
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance > $far} {
          set far $distance
          set far_x $load_x
          set far_y $load_y
        }
      }
      set x [expr {($x + $far_x) / 2}]
      set y [expr {($y + $far_y) / 2}]
    }
    incr inserted
    insert_buffer -net $name -buffer_cell $::strong_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_buffer -net_name ${prefix}_net
  }
  puts "strengthened drivers: $resized resized to $::strong_buffer, $inserted buffers inserted, $held planned nets left alone"
  return [expr {$resized + $inserted}]
}

# ----------------------------------------------------------------------------
# Drivers of long nets
# ----------------------------------------------------------------------------

# Placement repair buffers a long port wire at up to the resizer's own
# maximum wire length (172.6 um on the platform's wire values), mostly with
# BUFx2 to BUFx5 cells that its slew target allows on the estimate. Routed,
# those nets carried about 1.4 times their global-route capacitance: a BUFx3
# driving 132 um to a far-row ingress register read 49.5 fF and a 391 ps
# slew at global route, 68.9 fF and 602 ps routed, and that net alone cost
# 83 ps of wire and cell delay and 26 ps of setup time (run route-top-long).
# Every buffer or inverter that drives a net whose pins span more than
# min_span um is therefore sized to the strongest cell of its kind, in its
# own threshold flavour, so that the routed capacitance moves its delay
# little. Returns the number of cells resized.
proc size_long_net_drivers { min_span } {
  set block [ord::get_db_block]
  set min_dbu [expr {round($min_span * [$block getDbUnitsPerMicron])}]
  set resized 0
  set counted [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$driver eq "" || [llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $min_dbu} {
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(2|3|4|4f|5|6f|8|10|12|12f)_ASAP7_75t_(L|R|SL)$} $master all size flavour]} {
      set strong BUFx16f_ASAP7_75t_$flavour
    } elseif {[regexp {^INVx(1|2|3|4|5|6)_ASAP7_75t_(L|R|SL)$} $master all size flavour]} {
      set strong INVx8_ASAP7_75t_$flavour
    } else {
      continue
    }
    if {[$inst isFixed] || [$inst getName] eq ""} {
      continue
    }
    replace_cell [$inst getName] $strong
    dict incr counted "$master -> $strong"
    incr resized
  }
  dict for {change count} $counted {
    puts [format "long-net driver %-48s %5d" $change $count]
  }
  puts "long-net drivers resized: $resized (nets over $min_span um)"
  return $resized
}
