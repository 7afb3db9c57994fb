# ============================================================================
# top_hold_beside.tcl
# Hold delay cells placed beside the capturing register
# ============================================================================

# Sourced by top_eco.tcl in a round that names a margin (ECO_HOLD_BESIDE).
#
# The resizer's hold repair puts its buffers next to the driver. On the top
# the drivers of the input paths are the port buffers, which stand at their
# pins in the port strips; a round that repaired hold so ended its
# incremental reroute with a short on M2 in the south strip (run
# signoff-clean). The capturing registers stand in the spine, away from the
# strips, so here each endpoint under the margin gets one delay cell on its
# data pin, placed at the register and legalised beside it.
#
# The full reroute of the first round moves the clock arrival at a register
# by more than that round's margin of 15 ps (rel_handle[45] read +15 ps
# before it and -0.45 ps at sign-off), so this runs in the second round, on
# the first round's own extraction, whose incremental reroute changes only
# the nets it touches.

# Worst slack of one side at one pin over both corners, in ps; a pin without
# a constrained path reads as a large slack.
proc pin_slack {pin side} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Endpoints under the margin in either scan state at either corner, data
# pins of registers only. Returns a dict of pin name to worst hold slack.
proc hold_beside_candidates {margin} {
  set found [dict create]
  foreach mode {0 1} {
    scan_mode $mode
    foreach corner {ss ff} {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                          -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin   [get_property $path_end endpoint]
        set name  [get_full_name $pin]
        set slack [get_property $path_end slack]
        if {![dict exists $found $name] || [dict get $found $name] > $slack} {
          dict set found $name $slack
        }
      }
    }
  }
  scan_mode 0
  return $found
}

# Inserts one delay cell at each candidate's data pin, placed at its
# register. A candidate is left alone when its setup slack, func at either
# corner, is under setup_floor ps, since the cell adds its delay to setup
# too, or when its pin is not a register's data pin. Writes one line a
# candidate to the channel and returns the number of cells inserted.
proc hold_beside_registers {margin cell setup_floor channel} {
  set block [ord::get_db_block]
  set dbu   [[$block getTech] getDbUnitsPerMicron]
  set candidates [hold_beside_candidates $margin]
  set inserted 0
  set index 0
  puts $channel [format "  hold cells beside registers, margin %.1f ps, cell %s" $margin $cell]
  dict for {name hold} $candidates {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "top_hold_beside: endpoint $name is not an instance pin"
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set term   [[$iterm getMTerm] getName]
    if {![regexp {^(SDF|DFF)} $master] || $term ni {D}} {
      puts $channel [format "    %-56s %7.1f ps  left: not a register data pin (%s/%s)" $name $hold $master $term]
      continue
    }
    scan_mode 0
    set setup [pin_slack $pin max]
    if {$setup < $setup_floor} {
      puts $channel [format "    %-56s %7.1f ps  left: setup %.1f ps under %.1f" $name $hold $setup $setup_floor]
      continue
    }
    lassign [$inst getLocation] x y
    incr index
    # insert_buffer appends a number to the names that it is given and
    # returns the new instance.
    set sta_added [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_beside_$index -net_name hold_beside_net_$index]
    set added [$block findInst [get_full_name $sta_added]]
    if {$added eq "NULL" || [$iterm getNet] eq "NULL"
        || [[[$iterm getNet] getFirstOutput] getInst] ne $added} {
      error "top_hold_beside: insert_buffer did not put a cell in front of $name"
    }
    lassign [$added getLocation] ax ay
    if {abs($ax - $x) > 5 * $dbu || abs($ay - $y) > 5 * $dbu} {
      error "top_hold_beside: [$added getName] stands at ([expr {$ax / $dbu}], [expr {$ay / $dbu}]), not at its register"
    }
    set after_hold  [expr {min([pin_slack_min $pin 0], [pin_slack_min $pin 1])}]
    scan_mode 0
    set after_setup [pin_slack $pin max]
    puts $channel [format "    %-56s %7.1f ps  %s, hold now %.1f ps, setup %.1f to %.1f ps" \
      $name $hold [$added getName] $after_hold $setup $after_setup]
    incr inserted
  }
  scan_mode 0
  flush $channel
  return $inserted
}

# Worst hold slack at one pin in one scan state over both corners, in ps
proc pin_slack_min {pin mode} {
  scan_mode $mode
  return [pin_slack $pin min]
}
