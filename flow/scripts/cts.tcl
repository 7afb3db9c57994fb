# ============================================================================
# cts.tcl
# Clock tree, insertion check and timing repair
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF. The SRAM views are typical
# only and serve both corners.
define_corners ss ff
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
read_constraints $::env(PARTITION_SDC)
source $::env(SET_RC_TCL)

# The platform's clock wire is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(PARTITION_BUILD)/reports
file mkdir $reports
set stage_start [clock seconds]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers. Their clock pins are taken off here and joined
# to the nearest register branch once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
if {[llength $sram_clocks] != 18} {
  error "cts: found [llength $sram_clocks] SRAM clock pins, expected 18"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion within its budget
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

proc is_register_clock {iterm} {
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Nets below a clock net through the tree's buffers, with their drivers
proc branch_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set driver ""
    set registers 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[is_register_clock $iterm]} {
        incr registers
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
    if {$registers} {
      lappend found [list $current $driver]
    }
  }
  return $found
}

# Each SRAM takes 25 fF a clock pin, over three times a leaf's own load, so
# it gets a leaf buffer of its own beside the nearest register leaf, fed
# from that leaf's parent net.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_nets   [dict create]
set report [open $reports/cts_sram_clocks.rpt w]
puts $report [format "%-56s %-6s %-28s %-28s %8s" "SRAM" "pin" "register leaf" "parent net" "um"]
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  if {![dict exists $sram_nets [$inst getName]]} {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
      error "cts: clock net $root_name is gone after the tree"
    }
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e30
    foreach branch [branch_nets $root] {
      lassign $branch net driver
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
      if {$distance < $best_distance} {
        set best [list $net $driver]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no buffered register leaf below $root_name for [$inst getName]"
    }
    lassign $best leaf_net leaf_buffer
    set parent [[$leaf_buffer findITerm A] getNet]

    set index  [dict size $sram_nets]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[$box xMin] - round(2.0 * $dbu)}] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set sram_nets [$inst getName] $net
    puts $report [format "%-56s %-6s %-28s %-28s %8.1f" [$inst getName] "" [$leaf_net getName] [$parent getName] $best_distance]
  }
  set net [dict get $sram_nets [$inst getName]]
  $iterm connect $net
  puts $report [format "%-56s %-6s %-28s" "" [[$iterm getMTerm] getName] [$net getName]]
}
close $report

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------

# Port delays are set again against the built tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(PARTITION_SDC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Latency from the clk pin to every register clock pin at each corner;
# SRAMs are left out, as sign-off does.
proc insertion {} {
  lassign [::clock_arrival::measure clk] name pins means
  set result [dict create]
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [ps [dict get $corners $corner]]
    }
    dict set result $corner [list [tcl::mathfunc::min {*}$times] [ps [dict get $means $corner]] [tcl::mathfunc::max {*}$times]]
  }
  return $result
}

proc report_insertion {channel label figures} {
  foreach corner {ss ff} {
    lassign [dict get $figures $corner] low mean high
    puts $channel [format "  %-24s %-3s %8.1f %8.1f %8.1f %8.1f" $label $corner $low $mean $high [expr {$high - $low}]]
  }
}

set insertion_budget 300.0
set tree_insertion [insertion]

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

proc timing_line {channel label} {
  puts $channel [format "  %-28s %9.1f %10.1f %9.1f %9.1f %6d %6d" $label \
    [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_scene [sta::find_scene ss] min]] [ps [sta::worst_slack_scene [sta::find_scene ff] min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

set summary [open $reports/cts.rpt w]
puts $summary "Clock tree and repair, setup at SS, hold at SS and FF (ps)"
puts $summary [format "  %-28s %9s %10s %9s %9s %6s %6s" "" "WNS" "TNS" "hold SS" "hold FF" "setup" "hold"]
timing_line $summary "after the tree"

# Hold is closed with margin above the uncertainty, because flat timing
# reads hold inside the partition a few picoseconds worse.
set setup_margin 10
set hold_margin  10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
timing_line $summary "after setup repair"
repair_timing -hold -hold_margin $hold_margin
timing_line $summary "after hold repair"
repair_timing -setup -setup_margin 0
timing_line $summary "after setup touch-up"

detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "cts: placement is not legal: $message"
}
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "cts: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}
estimate_parasitics -placement
timing_line $summary "after legalisation"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set repaired_insertion [insertion]
puts $summary ""
puts $summary "Register clock latency (ps), budget $insertion_budget at SS"
puts $summary [format "  %-24s %-3s %8s %8s %8s %8s" "" "" "least" "mean" "most" "skew"]
report_insertion $summary "after the tree" $tree_insertion
report_insertion $summary "after repair" $repaired_insertion

set cells 0
set slvt  0
set clock_buffers 0
set hold_buffers  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary ""
puts $summary [format "  %-34s %10d" "cells without taps" $cells]
puts $summary [format "  %-34s %10d" "clock buffers" $clock_buffers]
puts $summary [format "  %-34s %10d" "hold buffers" $hold_buffers]
puts $summary [format "  %-34s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "  %-34s %10.1f um2" "standard cell area" $cell_area]
puts $summary [format "  %-34s %10.1f %%" "utilization (cells, taps, macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
close $summary

report_clock_skew > $reports/cts_skew.rpt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold_$corner.rpt
}
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
unset_case_analysis [get_ports scan_en]

lassign [dict get $repaired_insertion ss] low mean high
if {$high > $insertion_budget} {
  error "cts: insertion at SS reaches [format %.1f $high] ps, over the $insertion_budget ps budget"
}

write_db $::env(STAGE_OUTPUT)
