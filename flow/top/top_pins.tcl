# ============================================================================
# top_pins.tcl
# Block pin plan on the north and south edges
# ============================================================================

set clock_ports {clk axi_clk}

# ----------------------------------------------------------------------------
# Lane of a bus bit
# ----------------------------------------------------------------------------

# Lane buses by edge. A bus of lanes holds lane n at bits [W*n+W-1:W*n], and
# each partition takes two lanes, so its own bus is a quarter of the block's.
set north_buses {ing_valid ing_desc ing_ready pfc_xoff}
set south_buses {enq_valid enq_admit enq_priority enq_desc rel_valid rel_handle rel_ready}
set partition_order {u_part_nw u_part_ne u_part_sw u_part_se}
set lane_count 8

proc bus_widths { block } {
  set widths [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] all base bit]} {
      if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
        dict set widths $base [expr {$bit + 1}]
      }
    }
  }
  return $widths
}

# Partition instance and partition pin that a lane bus bit lands on.
proc lane_target { name widths } {
  global partition_order lane_count
  regexp {^(\w+)\[(\d+)\]$} $name all base bit
  set lane_width [expr {[dict get $widths $base] / $lane_count}]
  set lane       [expr {$bit / $lane_width}]
  set part_bit   [expr {$bit % (2 * $lane_width)}]
  return [list [lindex $partition_order [expr {$lane / 2}]] "$base\[$part_bit\]"]
}

# A port driven by a tie cell, directly or through one buffer, carries a
# constant (the lossy PFC bits).
proc port_is_constant { bterm } {
  set net [$bterm getNet]
  for {set hop 0} {$hop < 2 && $net != "NULL"} {incr hop} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

# Each edge's pins form one band centred on the spine. West partitions' buses
# lie west of the spine centre and east partitions' east of it. From the
# centre outward come the near partition's pins, the far partition's, then
# constants and the AXI, reset and scan pins. Within a partition the order
# follows its own pins along the spine edge, starting at the end nearest the
# block edge, so every bus drops straight toward its partition pins.
proc place_block_pins { } {
  global clock_ports north_buses south_buses
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set widths [bus_widths $block]

  set west_x [$die xMin]
  set east_x [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
      set west_x [expr {max($west_x, [$box xMax])}]
    } else {
      set east_x [expr {min($east_x, [$box xMin])}]
    }
  }
  set centre [expr {($west_x + $east_x) / 2}]

  # Clock pins are already fixed at the centre of the south edge.
  set clock_xs {}
  foreach name $clock_ports {
    foreach bpin [[$block findBTerm $name] getBPins] {
      lappend clock_xs [[$bpin getBBox] xMin] [[$bpin getBBox] xMax]
    }
  }
  set clock_xs [lsort -integer $clock_xs]
  set south_gap [expr {max($centre - [lindex $clock_xs 0], [lindex $clock_xs end] - $centre) + [ord::microns_to_dbu 2.0]}]

  foreach edge {north south} {
    foreach side {west east} {
      foreach rank {0 1 2 3} {
        set groups($edge,$side,$rank) {}
      }
    }
  }

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    set base [regsub {\[\d+\]$} $name {}]
    set edge [expr {[lsearch -exact $north_buses $base] >= 0 ? "north" : "south"}]
    set side ""
    if {[port_is_constant $bterm]} {
      set rank 2
      set key  $name
    } elseif {[lsearch -exact [concat $north_buses $south_buses] $base] >= 0} {
      lassign [lane_target $name $widths] part_name pin_name
      set inst  [$block findInst $part_name]
      set iterm [$inst findITerm $pin_name]
      if {$iterm == "NULL"} {
        error "partition pin $part_name/$pin_name for $name is missing"
      }
      set pin_box [$iterm getBBox]
      set key  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set near [expr {($edge == "north") == ([[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2)}]
      set rank [expr {$near ? 0 : 1}]
      set side [expr {[[$inst getBBox] xMax] <= $west_x ? "west" : "east"}]
      # The pin nearest the block edge goes next to the centre.
      if {$edge == "south"} {
        set key [expr {-$key}]
      }
      set key [expr {-$key}]
    } else {
      set rank 3
      set key  $name
    }
    if {$side == ""} {
      set side [expr {[llength $groups($edge,west,$rank)] <= [llength $groups($edge,east,$rank)] ? "west" : "east"}]
    }
    lappend groups($edge,$side,$rank) [list $key $name]
  }

  # Two M5 pitches between pins, on M5 tracks.
  set m5     [$tech findLayer M5]
  set grid   [$block findTrackGrid $m5]
  set tracks [$grid getGridX]
  set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set step   [expr {2 * $pitch}]
  set pin_w  [ord::microns_to_dbu 0.024]
  set pin_l  [ord::microns_to_dbu 0.240]

  set placed 0
  foreach edge {north south} {
    set gap [expr {$edge == "south" ? $south_gap : $pitch}]
    set y   [expr {$edge == "north" ? [$die yMax] : [$die yMin]}]
    foreach side {west east} {
      set names {}
      foreach rank {0 1 2 3} {
        set sort [expr {$rank < 2 ? "-real" : "-dictionary"}]
        foreach entry [lsort $sort -index 0 $groups($edge,$side,$rank)] {
          lappend names [lindex $entry 1]
        }
      }
      # First track at least the gap away from the centre, then outward.
      if {$side == "west"} {
        set x [lindex $tracks 0]
        set x [expr {$x + (($centre - $gap - $x) / $step) * $step}]
        set dir -1
      } else {
        set x [lindex $tracks 0]
        set x [expr {$x + (($centre + $gap - $x + $step - 1) / $step) * $step}]
        set dir 1
      }
      foreach name $names {
        if {$x - $pin_w / 2 < [$die xMin] || $x + $pin_w / 2 > [$die xMax]} {
          error "the $edge edge has no room for $name"
        }
        place_pin -pin_name $name -layer M5 \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -pin_size {0.024 0.240} -force_to_die_boundary
        set x [expr {$x + $dir * $step}]
        incr placed
      }
      set band($edge,$side) [ord::dbu_to_microns [expr {abs($x - $centre)}]]
    }
    puts [format "%-6s band %7.3f um west and %7.3f um east of the spine centre" \
      $edge $band($edge,west) $band($edge,east)]
  }
  return $placed
}
