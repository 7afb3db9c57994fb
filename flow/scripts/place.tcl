# ============================================================================
# place.tcl
# Placement, spare cells and placed timing at SS
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)
read_libraries
read_constraints $::env(PARTITION_SDC)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(PARTITION_BUILD)/reports
file mkdir $reports

# The flow leaves scan_en free, so that its buffer tree is built and shift
# paths are repaired. Functional timing is reported with it held at 0 again.
unset_case_analysis [get_ports scan_en]

# Flops stay free to resize between scan sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc require_constrained {stage} {
  if {![check_setup -verbose]} {
    error "place: timing setup is not clean $stage"
  }
}

require_constrained "after synthesis"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers are taken out and the ports buffered, as placement
# rebuilds the buffer trees from real distances.
remove_buffers
buffer_ports

# Synthesis leaves the lossy PFC bits as one tied net on many output ports.
# Each port gets a tie cell of its own, so that no two ports share a net and
# the top reads every pin on a net of its own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "OUTPUT" || $net == "NULL" || [llength [$net getBTerms]] < 2} {
    continue
  }
  set tie_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie_pin $iterm
    }
  }
  if {$tie_pin == ""} {
    error "place: output [$bterm getName] shares net [$net getName] with other ports but no tie cell drives it"
  }
  if {[$bterm getName] == [[lindex [$net getBTerms] 0] getName]} {
    continue
  }
  set port_name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [odb::dbNet_create $block ${port_name}_tie]
  set port_tie [odb::dbInst_create $block [[$tie_pin getInst] getMaster] ${port_name}_tie_cell]
  [$port_tie findITerm [[$tie_pin getMTerm] getName]] connect $port_net
  $bterm connect $port_net
}

set place_start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.60
set place_seconds [expr {[clock seconds] - $place_start}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster sits in every tile that holds logic, and four more beside each
# lane's tag rewrite, which the late change touches. Logic inputs are tied
# low through the cluster's own tie cell. The flop stays clocked and is not
# held, because the tree builder stops on a held flop.
set spare_kinds {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set tie_low    TIELOx1_ASAP7_75t_R
set clock_net  [[$block findBTerm clk] getNet]
set spare_cells {}

proc add_spare_cluster {index x y} {
  set tie_master [$::db findMaster $::tie_low]
  set tie [odb::dbInst_create $::block $tie_master spare_${index}_tie]
  set low [odb::dbNet_create $::block spare_${index}_low]
  [$tie findITerm L] connect $low
  lappend cells $tie

  set number 0
  foreach kind [concat $::spare_kinds $::spare_flop] {
    set inst [odb::dbInst_create $::block [$::db findMaster $kind] spare_${index}_$number]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $::clock_net
      } else {
        $iterm connect $low
      }
    }
    lappend cells $inst
    incr number
  }

  foreach inst $cells {
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] getName] ne $::spare_flop} {
      lappend ::spare_cells [$inst getName]
    }
  }
  return [llength $cells]
}

# Logic tiles over the core
set core        [$block getCoreArea]
set tile_across 6
set tile_down   10
set tile_width  [expr {([$core xMax] - [$core xMin]) / double($tile_across)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_down)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set tile [expr {int(($x - [$core xMin]) / $tile_width)}],[expr {int(($y - [$core yMin]) / $tile_height)}]
  if {![info exists tile_area($tile)]} {
    set tile_area($tile) 0.0
    set tile_x($tile)    0.0
    set tile_y($tile)    0.0
  }
  set area [master_area $master]
  set tile_area($tile) [expr {$tile_area($tile) + $area}]
  set tile_x($tile)    [expr {$tile_x($tile) + $area * $x}]
  set tile_y($tile)    [expr {$tile_y($tile) + $area * $y}]
}

# A tile with less logic than a tenth of its area gets no cluster
set clusters 0
set spares   0
set least    [expr {0.1 * $tile_width * $tile_height / $dbu / $dbu}]
foreach tile [lsort -dictionary [array names tile_area]] {
  if {$tile_area($tile) < $least} continue
  set x [expr {$tile_x($tile) / $tile_area($tile) / $dbu}]
  set y [expr {$tile_y($tile) / $tile_area($tile) / $dbu}]
  incr spares [add_spare_cluster $clusters $x $y]
  incr clusters
}

# Tag rewrite registers of each lane
set rewrite_centres {}
foreach lane {0 1} {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  set pattern [format {lane\\?\[%d\\?\].*\.(s5_priority|s5_group)} $lane]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr found
  }
  if {!$found} {
    error "place: no tag rewrite register found in lane $lane"
  }
  set centre_x [expr {$sum_x / $found / $dbu}]
  set centre_y [expr {$sum_y / $found / $dbu}]
  lappend rewrite_centres [list $lane $found $centre_x $centre_y]
  foreach {dx dy} {-4 -4 4 -4 -4 4 4 4} {
    incr spares [add_spare_cluster $clusters [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]
    incr clusters
  }
}

# Spares are joined to the supplies before they are held
global_connect
set_dont_touch [get_cells $spare_cells]
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 0 -right 0
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "place: placement is not legal: $message"
}

suppress_message ODB 383
global_connect
unsuppress_message ODB 383
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "place: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
require_constrained "after placement"

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_hold.rpt
report_checks -unconstrained -group_path_count 5 > $reports/place_unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Failing endpoints by register, bits folded, for the RTL owners
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set register [get_full_name [$path_end pin]]
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $register {} register
  regsub -all {\[[0-9]+\]$} $register {[*]} register
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![info exists failing($register)]} {
    set failing($register) [list 0 $slack]
  }
  lassign $failing($register) count worst
  set failing($register) [list [incr count] [expr {min($worst, $slack)}]]
}
set groups {}
foreach register [array names failing] {
  lappend groups [list $register {*}$failing($register)]
}
set violations [open $reports/place_violations.rpt w]
puts $violations [format "%-72s %6s %9s" "endpoint register" "bits" "worst ps"]
foreach group [lsort -real -index 2 $groups] {
  puts $violations [format "%-72s %6d %9.1f" {*}$group]
}
close $violations

set cells       0
set slvt        0
set flops       0
set cell_area   0.0
set macro_area  0.0
set taps        0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} { incr flops }
}
set core_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]

set summary [open $reports/place.rpt w]
puts $summary "Placement at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty"
puts $summary [format "  %-34s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "  %-34s %10.1f ps" "total negative setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "  %-34s %10.1f ps" "worst hold slack (ideal clock)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "  %-34s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
puts $summary [format "  %-34s %10d" "slew violations" [sta::max_slew_violation_count]]
puts $summary [format "  %-34s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $summary [format "  %-34s %10d" "cells without taps" $cells]
puts $summary [format "  %-34s %10d" "scan flops" $flops]
puts $summary [format "  %-34s %10d" "tap and end cells" $taps]
puts $summary [format "  %-34s %10d" "spare cells" $spares]
puts $summary [format "  %-34s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "  %-34s %10.1f %%" "utilization (cells, taps, macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "  %-34s %10d s" "global placement time" $place_seconds]
foreach centre $rewrite_centres {
  lassign $centre lane found x y
  puts $summary [format "  tag rewrite lane %d: %d registers about (%.1f, %.1f) um" $lane $found $x $y]
}
close $summary

write_db $::env(STAGE_OUTPUT)
