# ============================================================================
# top_scan.tcl
# Scan flops and chains stitched by location
# ============================================================================

set_thread_count $::env(TOP_THREADS)

set reports $::env(TOP_REPORTS)

read_db $::env(TOP_PLACE_ODB)

# The flop swap reconnects register pins on the planned repeater nets,
# which odb refuses on a dont-touch net, so the mark is lifted until the
# chains are stitched.
set planned_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend planned_nets $net
    $net setDoNotTouch 0
  }
}

set db    [ord::get_db]
set block [ord::get_db_block]

source [file dirname [info script]]/top_corners.tcl
read_top_corners ss
read_sdc $::env(TOP_SDC)
# The enable is left free while its buffers are built, because a net held
# by case analysis has no slew to repair. Its paths only matter in shift,
# where they have most of a 10 ns cycle, so later stages hold it again.
unset_case_analysis [get_ports scan_en]
set_top_parasitics
set_dont_use $top_dont_use

# ----------------------------------------------------------------------------
# Flops to their scan twins
# ----------------------------------------------------------------------------

# The partitions' scan_en pins sit on the buffered enable. Every top flop and
# clock gate joins the same net.
set scan_en_net [[[$block findInst u_part_nw] findITerm scan_en] getNet]

# The registers of each clock are found before the swap, by the timer.
set clock_of [dict create]
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# DFFHQNxN and SDFHxN both drive QN, so the data path keeps its polarity.
set swapped [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master == "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set inst_name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $inst_name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en_net
  dict incr swapped "$name -> $twin"
  lappend scan_flops $flop
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] != $scan_en_net} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}

# ----------------------------------------------------------------------------
# Chain order by location
# ----------------------------------------------------------------------------

# One loop runs through each clock's flops: along the south strip from the
# middle to the west edge, up the west half of the spine and channel, across
# the north strip from west to east, down the east half, and along the south
# strip from the east edge back to the middle. The clk flops are dealt out
# along it to the three chains in turn, so every chain starts and ends beside
# the scan pins at the foot of the spine, and the long hops are between
# flops, never at a port.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}
set south_top    [lindex [lsort -integer [lmap box $partition_boxes {$box yMin}]] 0]
set north_bottom [lindex [lsort -integer [lmap box $partition_boxes {$box yMax}]] end]
set die          [$block getDieArea]
set middle_x     [expr {([$die xMin] + [$die xMax]) / 2}]
set die_w        [$die dx]
set band_h       [ord::microns_to_dbu 2.16]

proc loop_position { x y } {
  foreach name {south_top north_bottom middle_x die_w band_h} {
    upvar #0 $name $name
  }
  if {$y < $south_top} {
    if {$x < $middle_x} {
      return [list 0 [expr {$middle_x - $x}]]
    }
    return [list 4 [expr {$die_w - $x}]]
  }
  if {$y > $north_bottom} {
    return [list 2 $x]
  }
  set band [expr {$y / $band_h}]
  if {$x < $middle_x} {
    set along [expr {$band % 2 ? $die_w - $x : $x}]
    return [list 1 [expr {$band * $die_w + $along}]]
  }
  set along [expr {$band % 2 ? $x : $die_w - $x}]
  return [list 3 [expr {-$band * $die_w + $along}]]
}

set ordered [dict create clk {} axi_clk {}]
foreach flop $scan_flops {
  set name [$flop getName]
  if {![dict exists $clock_of $name]} {
    error "flop $name is clocked by neither clk nor axi_clk"
  }
  set box [$flop getBBox]
  set key [loop_position [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend ordered [dict get $clock_of $name] [list {*}$key $flop]
}

set chains [dict create 16 {} 17 {} 18 {}]
set position 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $ordered clk]]] {
  dict lappend chains [expr {16 + $position % 3}] [lindex $entry 2]
  incr position
}
dict set chains 19 [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $ordered axi_clk]]] {lindex $entry 2}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set tie_master    TIELOx1_ASAP7_75t_R

dict for {chain flops} $chains {
  set scan_in_term  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_term [$block findBTerm "scan_out\[$chain\]"]

  # Scan input: a port buffer at the pin drives the first scan input.
  set in_net [$scan_in_term getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_term connect $in_net
  }
  if {[llength [$in_net getITerms]] != 0} {
    error "scan_in\[$chain\] already has loads"
  }
  set pin_box [[lindex [$scan_in_term getBPins] 0] getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + [ord::microns_to_dbu 1.0]}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Scan output: the port buffer loses its tie cell and takes the last QN.
  set out_net [$scan_out_term getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer == "" || [[$port_buffer getMaster] getType] != "CORE" || [string match TIE* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$port_buffer findITerm A] getNet]
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == $tie_master} {
      set tie [$iterm getInst]
    }
  }
  if {$tie == "" || [llength [$tie_net getITerms]] != 2} {
    error "scan_out\[$chain\] is not driven by its own tie cell"
  }
  [$port_buffer findITerm A] disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  [$port_buffer findITerm A] connect $previous

  puts [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain \
    [expr {$chain == 19 ? "axi_clk" : "clk"}] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# ----------------------------------------------------------------------------
# Scan outputs held low in functional mode
# ----------------------------------------------------------------------------

# Each chain output is ANDed with scan_en in front of its port buffer. In
# functional mode the port is then low, as the RTL drives it, and no chain
# end has to meet the functional output budget.
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
for {set chain 0} {$chain < 20} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer == "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set chain_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  lassign [$port_buffer getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_en_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  [$port_buffer findITerm A] connect $gated_net
}

# ----------------------------------------------------------------------------
# Scan enable tree and legalization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/top_scan_enable.tcl
set tree_report [open $reports/3_scan_enable.rpt w]
plan_scan_enable_tree $scan_en_net $tree_report
close $tree_report
puts [exec cat $reports/3_scan_enable.rpt]

global_connect
estimate_parasitics -placement
repair_design

detailed_placement -max_displacement {600 200}
optimize_mirroring
check_placement -verbose

global_connect
source [file dirname [info script]]/top_checks.tcl
check_supply_pins

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set summary [open $reports/3_scan_chains.rpt w]
puts $summary "Swapped flops"
set total 0
dict for {pair count} $swapped {
  puts $summary [format "  %-44s %6d" $pair $count]
  incr total $count
}
puts $summary [format "  %-44s %6d" total $total]
puts $summary ""
puts $summary [format "%-6s %-8s %6s %10s" chain clock flops length_um]
dict for {chain flops} $chains {
  set length 0
  set last [lindex $flops 0]
  foreach flop $flops {
    lassign [$last getLocation] x1 y1
    lassign [$flop getLocation] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    set last $flop
  }
  puts $summary [format "%-6d %-8s %6d %10.1f" $chain [expr {$chain == 19 ? "axi_clk" : "clk"}] \
    [llength $flops] [ord::dbu_to_microns $length]]
}
close $summary
puts [exec cat $reports/3_scan_chains.rpt]

if {$total != [llength $scan_flops] || $total == 0} {
  error "swapped $total flops of [llength $scan_flops]"
}

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

foreach net $planned_nets {
  $net setDoNotTouch 1
}

write_db $::env(TOP_SCAN_ODB)
