# ============================================================================
# top_place.tcl
# Block placement, repair and placed timing at SS
# ============================================================================

set_thread_count $::env(TOP_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(TOP_REPORTS)

read_db $::env(TOP_PDN_ODB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slow corner views
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
    read_liberty [lindex [lsort $lib] 0]
  }
}
read_liberty $::env(PARTITION_VIEWS)/anther_partition_ss.lib

read_sdc $::env(TOP_SDC)

# Wire values correlated with the routed extraction
source [file dirname [info script]]/top_rc.tcl
# Signals stay on M1 to M7, with M1 for pin access only. M8 and M9 carry only
# the supply mesh. The routing stage sets the same layers again.
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Global placement and pins
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each module. Every tied pin gets its own,
# placed beside it, so that no constant crosses the block.
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  lassign [split $tie /] tie_cell tie_pin
  set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_lib/$tie_cell/$tie_pin
}

# Every switching port gets its own buffer at the pin. buffer_ports skips
# inputs under case analysis, so scan_en is buffered by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# At 0.60 the placer packed the spine beside the partitions' shared pins,
# and the tree stage's global route overflowed on 13,109 edges against
# 1,556 at 0.45 (run route-top-aspect).
set place_density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.45}]
global_placement -skip_io -density $place_density

source [file dirname [info script]]/top_pins.tcl

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Every register whose D or Q is on a block pin is fixed while the rest of the
# logic is placed around it. Those that also face a partition pin go into the
# spine beside that pin, the rest into the edge strip under their block pin.
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set mid_y  [expr {([$core yMin] + [$core yMax]) / 2}]

set wanted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set edge    [expr {[$pin_box yMin] > $mid_y ? "north" : "south"}]
  # Look through the port buffer and the inverter behind a QN output.
  set nets [list $net]
  set front [list $net]
  for {set hop 0} {$hop < 2} {incr hop} {
    set next {}
    foreach hop_net $front {
      foreach iterm [$hop_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [llength [$master getMTerms]] != 4} {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          set other_net [$other getNet]
          if {$other_net == "NULL" || [lsearch -exact $nets $other_net] >= 0} {
            continue
          }
          if {[$other getSigType] == "SIGNAL" && [llength [$other_net getITerms]] <= 8} {
            lappend nets $other_net
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [lsearch -exact {D Q QN} [[$iterm getMTerm] getName]] >= 0} {
        lappend wanted [list $pin_x $edge $inst]
      }
    }
  }
}

set strip_rows 12
proc strip_row_y { edge row } {
  upvar core core row_h row_h
  if {$edge == "north"} {
    return [expr {[$core yMax] - ($row + 2) * $row_h}]
  }
  return [expr {[$core yMin] + ($row + 1) * $row_h}]
}
foreach edge {north south} {
  for {set row 0} {$row < $strip_rows} {incr row} {
    set next_free($edge,$row) [$core xMin]
    set taps($edge,$row) {}
  }
}

# Taps and end caps already sit in these rows and must not be covered.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach edge {north south} {
    for {set row 0} {$row < $strip_rows} {incr row} {
      if {$y == [strip_row_y $edge $row]} {
        lappend taps($edge,$row) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
      }
    }
  }
}

proc free_x { edge row x width } {
  upvar taps taps site_w site_w core core
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site_w - 1) / $site_w) * $site_w}]
  foreach tap [lsort -integer -index 0 $taps($edge,$row)] {
    lassign $tap tap_x1 tap_x2
    if {$x < $tap_x2 && $tap_x1 < $x + $width} {
      set x $tap_x2
    }
  }
  return $x
}
set port_registers {}
# Partition pin on a register's D or Q, directly or through one buffer or
# inverter.
proc partition_pin_of { inst } {
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {D Q QN} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] == "NULL"} {
      continue
    }
    set net  [$iterm getNet]
    set hops {}
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master getType] == "BLOCK"} {
        return $other
      }
      if {[$other getInst] != $inst && ![$master isSequential] && [llength [$master getMTerms]] == 4} {
        foreach far [[$other getInst] getITerms] {
          if {[$far getSigType] == "SIGNAL" && [$far getNet] != "NULL" && [$far getNet] != $net} {
            lappend hops [$far getNet]
          }
        }
      }
    }
    foreach hop_net $hops {
      foreach other [$hop_net getITerms] {
        if {[[[$other getInst] getMaster] getType] == "BLOCK"} {
          return $other
        }
      }
    }
  }
  return "NULL"
}

# The spine's rows run between the partitions' halos. West partitions' port
# registers fill the west half of each row from the partition edge, east
# partitions' the east half, in the rows nearest their partition pin.
# Channel rows lie wholly between the south partitions' top and the north
# partitions' bottom.
set mid_x        [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge    [$core xMin]
set east_edge    [$core xMax]
set channel_low  [$core yMin]
set channel_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $mid_x} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  if {[$box yMax] < $mid_y} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set spine_mid [expr {($west_edge + $east_edge) / 2}]
set spine_half_rows 3

set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $spine_mid && [$box xMax] > $spine_mid} {
    lappend spine_rows [list [$box yMin] [$box xMin] [$box xMax]]
    set spine_used([$box yMin],west) 0
    set spine_used([$box yMin],east) 0
    set spine_busy([$box yMin]) {}
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP" || [$inst getPlacementStatus] == "FIRM"} {
    set box [$inst getBBox]
    if {[info exists spine_busy([$box yMin])]} {
      lappend spine_busy([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}

proc spine_slot { row side width } {
  upvar spine_busy spine_busy spine_mid spine_mid site_w site_w core core
  lassign $row y x1 x2
  set origin [$core xMin]
  if {$side == "west"} {
    set x [expr {$origin + (($x1 - $origin + $site_w - 1) / $site_w) * $site_w}]
    while {$x + $width <= $spine_mid} {
      set clash 0
      foreach busy $spine_busy($y) {
        if {$x < [lindex $busy 1] && [lindex $busy 0] < $x + $width} {
          set clash 1
        }
      }
      if {!$clash} {
        return $x
      }
      incr x $site_w
    }
  } else {
    set x [expr {$origin + (($x2 - $width - $origin) / $site_w) * $site_w}]
    while {$x >= $spine_mid} {
      set clash 0
      foreach busy $spine_busy($y) {
        if {$x < [lindex $busy 1] && [lindex $busy 0] < $x + $width} {
          set clash 1
        }
      }
      if {!$clash} {
        return $x
      }
      incr x -$site_w
    }
  }
  return -1
}

# TOP_PORT_PLAN: spine (every register facing a partition pin beside that
# pin), far_strip (those of the far row in the edge strip under their block
# pin instead), far_south_strip (only the far row's registers with a block
# pin on the south edge in the strip) or far_channel (the far row's
# registers in the channel between the rows, beside the spine).
set port_plan [expr {[info exists ::env(TOP_PORT_PLAN)] ? $::env(TOP_PORT_PLAN) : "spine"}]
if {[lsearch -exact {spine far_strip far_south_strip far_channel} $port_plan] < 0} {
  error "TOP_PORT_PLAN must be spine, far_strip, far_south_strip or far_channel, not $port_plan"
}

set channel_rows {}
foreach row $spine_rows {
  lassign $row y x1 x2
  if {$y >= $channel_low && $y + $row_h <= $channel_high} {
    lappend channel_rows $row
  }
}

# A channel slot on the partition's side of the spine's centre line, next
# to the last one placed there, stepping over taps and placed cells
proc channel_slot { row side width } {
  upvar spine_busy spine_busy channel_cursor channel_cursor site_w site_w core core
  lassign $row y x1 x2
  set origin [$core xMin]
  set x $channel_cursor($y,$side)
  if {$side == "west"} {
    set x [expr {$x - $width}]
  }
  set x [expr {$origin + (($x - $origin) / $site_w) * $site_w}]
  while {$x >= $x1 && $x + $width <= $x2} {
    set clash ""
    foreach busy $spine_busy($y) {
      if {$x < [lindex $busy 1] && [lindex $busy 0] < $x + $width} {
        set clash $busy
        break
      }
    }
    if {$clash eq ""} {
      return $x
    }
    if {$side == "west"} {
      set x [expr {[lindex $clash 0] - $width}]
      set x [expr {$origin + (($x - $origin) / $site_w) * $site_w}]
    } else {
      set x [expr {$origin + (([lindex $clash 1] - $origin + $site_w - 1) / $site_w) * $site_w}]
    }
  }
  return -1
}
foreach row $channel_rows {
  set y [lindex $row 0]
  set channel_cursor($y,west) [expr {int($spine_mid)}]
  set channel_cursor($y,east) [expr {int($spine_mid)}]
}
puts "port register plan: $port_plan"
set port_registers {}
set strip_entries  {}
set spine_count    0
set channel_count  0
set far_registers  {}
foreach entry $wanted {
  lassign $entry pin_x edge inst
  if {[lsearch -exact $port_registers $inst] >= 0} {
    continue
  }
  set target [partition_pin_of $inst]
  if {$target == "NULL"} {
    lappend strip_entries $entry
    continue
  }
  set pin_box [$target getBBox]
  set target_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set target_row [expr {$target_y > $mid_y ? "north" : "south"}]
  if {$target_row ne $edge && ($port_plan eq "far_strip" || ($port_plan eq "far_south_strip" && $edge eq "south"))} {
    lappend strip_entries $entry
    continue
  }
  set side [expr {[[[$target getInst] getBBox] xMax] < $mid_x ? "west" : "east"}]
  set width [[$inst getMaster] getWidth]
  set done 0
  if {$port_plan eq "far_channel" && $target_row ne $edge} {
    foreach row [lsort -integer -index 0 [lmap row $channel_rows {list [expr {abs([lindex $row 0] + $row_h / 2 - $target_y)}] {*}$row}]] {
      set row [lrange $row 1 end]
      set y [lindex $row 0]
      set x [channel_slot $row $side $width]
      if {$x >= 0 && ($done == 0 || abs($x - $spine_mid) < abs($best_x - $spine_mid))} {
        set best_x $x
        set best_y $y
        set done 1
      }
    }
    if {!$done} {
      error "the channel has no room left for [$inst getName]"
    }
    $inst setLocation $best_x $best_y
    $inst setPlacementStatus FIRM
    lappend spine_busy($best_y) [list $best_x [expr {$best_x + $width}]]
    set channel_cursor($best_y,$side) [expr {$side == "west" ? $best_x : $best_x + $width}]
    lappend port_registers $inst
    incr channel_count
    continue
  }
  foreach row [lsort -integer -index 0 [lmap row $spine_rows {list [expr {abs([lindex $row 0] + $row_h / 2 - $target_y)}] {*}$row}]] {
    set row [lrange $row 1 end]
    set y [lindex $row 0]
    if {$spine_used($y,$side) >= $spine_half_rows} {
      continue
    }
    set x [spine_slot $row $side $width]
    if {$x < 0} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spine_busy($y) [list $x [expr {$x + $width}]]
    incr spine_used($y,$side)
    if {$target_row ne $edge} {
      lappend far_registers $inst
    }
    set done 1
    break
  }
  if {!$done} {
    error "the spine has no room left for [$inst getName]"
  }
  lappend port_registers $inst
  incr spine_count
}
puts "port registers beside their partition pins: $spine_count"
puts "port registers in the channel: $channel_count"

# AXI, reset and scan registers, in the first twelve rows of the strip
foreach entry [lsort -integer -index 0 $strip_entries] {
  lassign $entry pin_x edge inst
  if {[lsearch -exact $port_registers $inst] >= 0} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set left  [expr {$pin_x - $width / 2}]
  set best_row  0
  set best_cost -1
  set best_x    0
  for {set row 0} {$row < $strip_rows} {incr row} {
    set x [free_x $edge $row [expr {max($left, $next_free($edge,$row))}] $width]
    if {$x + $width > [$core xMax]} {
      continue
    }
    if {$best_cost < 0 || abs($x - $left) < $best_cost} {
      set best_cost [expr {abs($x - $left)}]
      set best_row  $row
      set best_x    $x
    }
  }
  if {$best_cost < 0} {
    error "the $edge strip has no room left for [$inst getName]"
  }
  set x $best_x
  set y [strip_row_y $edge $best_row]
  set next_free($edge,$best_row) [expr {$x + $width}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend port_registers $inst
}
puts "port registers packed under their pins: [expr {[llength $port_registers] - $spine_count - $channel_count}]"

# Start from the first placement, which already keeps out of the partitions.
# Timing-driven mode keeps the reset and PFC muxes next to their registers.
global_placement -density $place_density -skip_initial_place -timing_driven

foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The far row's port paths get one planned repeater each in the channel
# (top_repeaters.tcl), and no repair buffers on them. Their nets are held
# from repair in every later stage.
source [file dirname [info script]]/top_repeaters.tcl
port_buffers_to_pins
set planned_nets [plan_channel_repeaters $far_registers $channel_low $channel_high]

estimate_parasitics -placement
repair_design

# The long port paths between the spine and the edge bands are repaired here,
# so that placed timing shows the floorplan and not missing buffers.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

# Weak drivers of long nets are sized up before legalization
# (top_drivers.tcl).
source [file dirname [info script]]/top_drivers.tcl
size_long_net_drivers 60

# Repeaters on the long spine nets land over the partitions, up to half a
# partition from the nearest row, so legalization may move them that far.
detailed_placement -max_displacement {1200 400}
optimize_mirroring
check_placement -verbose

# Port and repair buffers join the supply nets.
global_connect
source [file dirname [info script]]/top_checks.tcl
check_supply_pins

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {clk axi_clk} {
  set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $path] > 0} {
    puts [format "worst %-8s %8.1f ps" $clock [get_property [lindex $path 0] slack]]
  }
}

# ----------------------------------------------------------------------------
# Utilization by region and threshold voltage
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend partitions [$inst getBBox]
  }
}
set y_mins       [lsort -integer [lmap box $partitions {$box yMin}]]
set y_maxs       [lsort -integer [lmap box $partitions {$box yMax}]]
set south_bottom [lindex $y_mins 0]
set channel_y1   [lindex $y_maxs 0]
set channel_y2   [lindex $y_mins end]
set north_top    [lindex $y_maxs end]
set west_edge    [lindex [lsort -integer [lmap box $partitions {$box xMax}]] 0]
set east_edge    [lindex [lsort -integer [lmap box $partitions {$box xMin}]] end]

proc region_of { x y } {
  foreach name {south_bottom channel_y1 channel_y2 north_top west_edge east_edge} {
    upvar $name $name
  }
  if {$y < $south_bottom} { return south_strip }
  if {$y > $north_top} { return north_strip }
  if {$y > $channel_y1 && $y < $channel_y2} { return channel }
  return spine
}

set regions {north_strip spine channel south_strip}
set cells    [dict create]
set area     [dict create]
set row_area [dict create]
foreach name $regions {
  dict set cells $name 0
  dict set area $name 0.0
  dict set row_area $name 0.0
}
set vt     [dict create]
set total  0
set flops  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    continue
  }
  set box  [$inst getBBox]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr cells $name
  dict set area $name [expr {[dict get $area $name] + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] all flavor
  dict incr vt $flavor
  if {[$master isSequential]} {
    incr flops
  }
  incr total
}

foreach row [$block getRows] {
  set box  [$row getBBox]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set row_area $name [expr {[dict get $row_area $name] + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set summary [open $reports/3_place_utilization.rpt w]
puts $summary [format "%-12s %8s %10s %10s %6s" region cells cell_um2 row_um2 util]
foreach name $regions {
  set row [dict get $row_area $name]
  puts $summary [format "%-12s %8d %10.1f %10.1f %5.1f%%" $name [dict get $cells $name] \
    [dict get $area $name] $row [expr {100.0 * [dict get $area $name] / $row}]]
}
puts $summary ""
puts $summary [format "%-12s %8d" "own cells" $total]
puts $summary [format "%-12s %8d" "flops" $flops]
dict for {flavor count} $vt {
  puts $summary [format "%-12s %8d %5.1f%%" "Vt $flavor" $count [expr {100.0 * $count / $total}]]
}
close $summary
puts [exec cat $reports/3_place_utilization.rpt]

write_db $::env(TOP_PLACE_ODB)
