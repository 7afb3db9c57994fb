# ============================================================================
# floorplan.tcl
# Partition outline, SRAM columns, pins, M6 bands and taps
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

# The constraints are read here only to stop the flow early on a bad SDC
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints $::env(PARTITION_SDC)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(PARTITION_BUILD)/reports
set report [open $::env(PARTITION_BUILD)/reports/floorplan.rpt w]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

set cells   0
set flops   0
set slvt    0
set buffers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match DFFHQN* $name]} { incr flops }
  if {[string match BUF* $name]}    { incr buffers }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
puts $report "Synthesis"
puts $report [format "  %-28s %10d" "standard cells" $cells]
puts $report [format "  %-28s %10d" "flops" $flops]
puts $report [format "  %-28s %10d" "buffers" $buffers]
puts $report [format "  %-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $report ""

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted at their scan twin's area, since the swap follows.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      1.6
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Widths snap to 1.728 um so that vertical tracks and sites line up again
# in the mirrored instances. Heights snap to two rows.
set margin      1.08
set width_step  1.728
set height_step 0.54
set die_height  [expr {sqrt($core_area * $aspect) + 2 * $margin}]
set die_width   [expr {$core_area / ($die_height - 2 * $margin) + 2 * $margin}]
set die_height  [expr {round($die_height / $height_step) * $height_step}]
set die_width   [expr {round($die_width / $width_step) * $width_step}]

# The outline fixed at RTL freeze takes the place of the derived one, so
# that the block's floorplan and the partition's pins stay as they are
# when the netlist grows.
if {[info exists ::env(PARTITION_DIE_UM)]} {
  lassign $::env(PARTITION_DIE_UM) die_width die_height
}

# The SRAM abstracts obstruct M1 to M4 only, so wires cross a column on
# M6. The tallest column (a rule SRAM and two record SRAMs, or the west
# column's four record SRAMs with their passages and the middle corridor)
# must fit the core. Macros may touch the core's edge.
set halo          2.0
set corridor      10.0
set passage       4.0
set column_height [expr {max(84.0 + 2 * 33.6, 4 * 33.6 + 2 * $passage + $corridor)}]
if {$die_height - 2 * $margin < $column_height} {
  error "floorplan: a core of [format %.2f [expr {$die_height - 2 * $margin}]] um cannot hold a $column_height um SRAM column"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

set core       [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_low   [expr {[$core yMin] / double($dbu)}]
set core_high  [expr {[$core yMax] / double($dbu)}]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

puts $report "Outline"
puts $report [format "  %-28s %10.1f um2" "standard cells (scan area)" $cell_area]
puts $report [format "  %-28s %10.1f um2" "macros" $macro_area]
puts $report [format "  %-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "  %-28s %10.3f x %.3f um" "core" [expr {$core_right - $core_left}] [expr {$core_high - $core_low}]]
puts $report [format "  %-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_high - $core_low))}]]
puts $report [format "  %-28s %10.2f" "aspect" [expr {$die_height / $die_width}]]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Lane and bank come from the generate indices in the instance names
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

set rule_sram   [dict create]
set record_sram [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {lane[^0-9]*([0-9]+)} $name -> lane
      dict lappend rule_sram $lane $inst
    }
    fakeregfile_128x64 {
      regexp {lane[^0-9]*([0-9]+)} $name -> lane
      dict lappend record_sram $lane $inst
    }
  }
}
foreach lane {0 1} {
  if {![dict exists $rule_sram $lane] || [llength [dict get $rule_sram $lane]] != 1} {
    error "floorplan: lane $lane needs one rule SRAM"
  }
  if {![dict exists $record_sram $lane] || [llength [dict get $record_sram $lane]] != 4} {
    error "floorplan: lane $lane needs four record SRAMs"
  }
  dict set record_sram $lane [lsort -command by_name [dict get $record_sram $lane]]
}

proc snap_x {x} {
  return [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
}
proc snap_y_down {y} {
  return [expr {$::core_low + floor(($y - $::core_low) / $::row_height + 1e-6) * $::row_height}]
}
proc snap_y_up {y} {
  return [expr {$::core_low + ceil(($y - $::core_low) / $::row_height - 1e-6) * $::row_height}]
}
# SRAM pins lie on the M4 pitch from the macro's origin, so the origin is
# snapped to the M4 grid as well, or the router finds no access to them.
proc place_sram {inst x y} {
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  $inst setOrient R0
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Columns from east to west: lane 1 rule SRAM at the south end with two
# lane 0 record SRAMs above it, lane 0 rule SRAM at the north end with two
# lane 1 record SRAMs below it, then four record SRAMs about the middle.
# Every column keeps a channel on its west side, where its pins face. The
# east and middle columns are aligned to opposite ends, so that M4 passes
# round the north end of the east column and the south end of the middle
# one; wires to the east column's pins otherwise cross the middle column
# on M6.
set channel       10.0
set rule_width    16.72
set record_width  8.36
set rule_height   84.0
set record_height 33.6
set east_x   [snap_x [expr {$core_right - $rule_width}]]
set middle_x [snap_x [expr {$east_x - $channel - $rule_width}]]
set west_x   [snap_x [expr {$middle_x - $channel - $record_width}]]
set logic_right [expr {$west_x - $channel}]
if {$logic_right - $core_left < 15.0} {
  error "floorplan: [format %.1f [expr {$logic_right - $core_left}]] um left west of the SRAM channels"
}

# Stacks grow from the previous macro's edge, snapped to the rows
place_sram [lindex [dict get $rule_sram 1] 0] $east_x $core_low
set y [snap_y_up [expr {$core_low + $rule_height}]]
foreach bank {2 3} {
  place_sram [lindex [dict get $record_sram 0] $bank] $east_x $y
  set y [snap_y_up [expr {$y + $record_height}]]
}

set rule_y [snap_y_down [expr {$core_high - $rule_height}]]
place_sram [lindex [dict get $rule_sram 0] 0] $middle_x $rule_y
set y $rule_y
foreach bank {3 2} {
  set y [snap_y_down [expr {$y - $record_height}]]
  place_sram [lindex [dict get $record_sram 1] $bank] $middle_x $y
}

# The west column parts each pair of record SRAMs by a passage and the
# lanes by a corridor at the middle, beside the shared pins and the pool
# counters, so that wires to the middle column's pins pass it below M6.
set middle_y [expr {($core_low + $core_high) / 2}]
set y [snap_y_up [expr {$middle_y + $corridor / 2}]]
foreach bank {0 1} {
  place_sram [lindex [dict get $record_sram 0] $bank] $west_x $y
  set y [snap_y_up [expr {$y + $record_height + $passage}]]
}
set y [snap_y_down [expr {$middle_y - $corridor / 2}]]
foreach bank {0 1} {
  set y [snap_y_down [expr {$y - $record_height}]]
  place_sram [lindex [dict get $record_sram 1] $bank] $west_x $y
  set y [expr {$y - $passage}]
}

# Legality: inside the core, pins west, on the grid, no overlap, channels kept
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "[$inst getName] has its pins away from the west"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set overlap_y [expr {[$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]}]
    if {$overlap_y && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    } elseif {$overlap_y && [$obox xMax] <= [$box xMin] && [$box xMin] - [$obox xMax] < [um $channel]} {
      lappend problems "[$inst getName] has less than $channel um of channel to [$other getName]"
    }
  }
}
if {[llength $problems]} {
  foreach problem $problems { puts $report "  ILLEGAL $problem" }
  close $report
  error "floorplan: [llength $problems] macro placement problems, first: [lindex $problems 0]"
}

puts $report "\nSRAMs"
foreach inst [lsort -command by_name $macros] {
  set box [$inst getBBox]
  puts $report [format "  %-52s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Withheld M6 bands
# ----------------------------------------------------------------------------

set m6 [$tech findLayer M6]
set bands 0
for {set period 0} {[m6_track_y [expr {$period * $band_period + $band_first}]] < $die_height} {incr period} {
  set first [expr {$period * $band_period + $band_first}]
  set last  [expr {$first + $band_tracks - 1}]
  set low   [expr {max(0.0, [m6_track_y $first] - $m6_width / 2)}]
  set high  [expr {min($die_height, [m6_track_y $last] + $m6_width / 2)}]
  odb::dbObstruction_create $block $m6 0 [um $low] [um $die_width] [um $high]
  incr bands
}
puts $report "\nM6 bands: $bands bands of $band_tracks tracks in every $band_period"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc lane_pins {lane} {
  set pins [list "ing_valid\[$lane\]" "ing_ready\[$lane\]"]
  lappend pins {*}[bus ing_desc [expr {64 * $lane + 63}] [expr {64 * $lane}]]
  lappend pins {*}[bus pfc_xoff [expr {32 * $lane + 31}] [expr {32 * $lane}]]
  lappend pins "rel_valid\[$lane\]" "rel_ready\[$lane\]"
  lappend pins {*}[bus rel_handle [expr {11 * $lane + 10}] [expr {11 * $lane}]]
  lappend pins "enq_valid\[$lane\]" "enq_admit\[$lane\]"
  lappend pins {*}[bus enq_priority [expr {3 * $lane + 2}] [expr {3 * $lane}]]
  lappend pins {*}[bus enq_desc [expr {64 * $lane + 63}] [expr {64 * $lane}]]
  return $pins
}

# Bus widths follow the block's own ports
proc port_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}

set shared_pins [concat \
  [port_bits {pool_count*}] [port_bits {pool_free*}] clk rst_n \
  cfg_req_valid cfg_req_write [port_bits {cfg_req_addr*}] [port_bits {cfg_req_wdata*}] [port_bits {cfg_req_tag*}] \
  cfg_rsp_valid cfg_rsp_err [port_bits {cfg_rsp_rdata*}] [port_bits {cfg_rsp_tag*}] \
  scan_en [port_bits {scan_in*}] [port_bits {scan_out*}]]

# Lane 0 takes the north half and lane 1 the south half, with the shared
# pins about the middle, where the pool counters sit.
set middle      [expr {$die_height / 2}]
set shared_half 20.0
set pin_groups [list \
  lane0  [lane_pins 0] [expr {$middle + $shared_half}] [expr {$core_high - 1.0}] \
  shared $shared_pins  [expr {$middle - $shared_half}] [expr {$middle + $shared_half}] \
  lane1  [lane_pins 1] [expr {$core_low + 1.0}] [expr {$middle - $shared_half}]]

# Every signal port is placed once
set listed {}
foreach {group pins low high} $pin_groups {
  lappend listed {*}$pins
}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $listed] ne [lsort $signal_ports] || [llength [lsort -unique $listed]] != [llength $listed]} {
  error "floorplan: pin groups do not list every port exactly once"
}

# Free M6 tracks lie outside the bands and outside the strap periods. The
# router takes a band as wide metal, which needs more spacing than one
# track, so the tracks beside a band carry no pin either.
proc m6_pin_track {k} {
  set period [expr {$k / $::band_period}]
  set strap  [expr {$period % $::strap_periods}]
  set beside [expr {[m6_track_withheld [expr {$k - 1}]] || [m6_track_withheld [expr {$k + 1}]]}]
  return [expr {![m6_track_withheld $k] && !$beside && $strap > 1}]
}

set m4 [$tech findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  lappend m4_tracks [expr {$y / double($dbu)}]
}
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set m4_first [lindex $m4_tracks 0]
if {abs([lindex [[$block findTrackGrid $m6] getGridY] 0] / double($dbu) - $m6_offset) > 1e-6} {
  error "floorplan: M6 tracks do not start at $m6_offset um"
}

# Pins alternate between M4 and M6, spread evenly over their group, each on
# the nearest free track of its layer.
set pin_length 0.24
set used [dict create]
puts $report "\nPins"
foreach {group pins low high} $pin_groups {
  set count [llength $pins]
  set step  [expr {($high - $low) / $count}]
  set on_m6 0
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$low + ($i + 0.5) * $step}]
    if {$i % 2} {
      set k [expr {round(($target - $m6_offset) / $m6_pitch)}]
      for {set d 0} {$d < 64} {incr d} {
        set found ""
        foreach candidate [list [expr {$k + $d}] [expr {$k - $d}]] {
          if {[m6_pin_track $candidate] && ![dict exists $used M6,$candidate]} {
            set found $candidate
            break
          }
        }
        if {$found ne ""} break
      }
      if {$found eq ""} { error "floorplan: no free M6 track near $target um" }
      dict set used M6,$found 1
      place_pin -pin_name [lindex $pins $i] -layer M6 -location [list 0 [m6_track_y $found]] \
        -pin_size [list $pin_length $m6_width] -force_to_die_boundary
      incr on_m6
    } else {
      set k [expr {round(($target - $m4_first) / $m4_pitch)}]
      while {[dict exists $used M4,$k]} { incr k }
      dict set used M4,$k 1
      place_pin -pin_name [lindex $pins $i] -layer M4 -location [list 0 [expr {$m4_first + $k * $m4_pitch}]] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
  }
  puts $report [format "  %-8s %4d pins  %7.2f to %7.2f um  M4 %d  M6 %d" $group $count $low $high [expr {$count - $on_m6}] $on_m6]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} { incr taps }
}
puts $report "\nTaps: $taps"
close $report

write_db $::env(STAGE_OUTPUT)
