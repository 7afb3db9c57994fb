# ============================================================================
# top_eco.tcl
# Post-route timing repair of the block top
# ============================================================================

set_thread_count $::env(TOP_THREADS)

set reports  $::env(TOP_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set step     $::env(ECO_STEP)
if {$step ni {extract repair}} {
  error "top_eco: ECO_STEP must be extract or repair, not $step"
}
# A round reroutes either the whole block (full) or only the nets that
# repair changed (incremental); see "Routing" below.
# A round that only swaps threshold flavours keeps every wire and may route
# nothing (none).
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "incremental"}]
if {$step eq "repair" && $reroute ni {full incremental none}} {
  error "top_eco: ECO_REROUTE must be full, incremental or none, not $reroute"
}

# Each round reads the database before it, with that database's extraction
# and the router markers it was left with, and writes its own.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# ----------------------------------------------------------------------------
# Corners, constraints and routed parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_checks.tcl
read_top_corners {ss ff}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_top_parasitics
set_dont_use $top_dont_use

# Nets that repair changes are estimated from placement. On the routed top
# (run route-top-views) the extraction gave 1.18 to 1.27 times the
# platform's capacitance for nets over 30 um, so the signal wire value is
# raised by a quarter here. The global route's own estimate is not used: for
# a new net from the spine into a partition it gave 1,000 ps of wire delay.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * 1.25}]

# Repair has no global route to update. The nets that it changes get guides
# of their own before the detailed route (below): the incremental global
# route spent over 25 minutes in maze routing on this block without ending.
remove_fillers
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Sign-off times the functional mode with scan_en low and the shift mode
# with it high, so repair and reports take the same two states.
proc scan_mode {value} {
  if {$value eq "free"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $value [get_ports scan_en]
  }
}

proc worst_hold {} {
  return [expr {min([ps [sta::worst_slack_scene [sta::find_scene ss] min]], \
                    [ps [sta::worst_slack_scene [sta::find_scene ff] min]])}]
}

# Endpoints below zero slack, counted from the paths, since the resizer's
# own counter stopped with a segmentation fault in this session.
proc violations {side} {
  return [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]]
}

proc timing_line {channel label} {
  scan_mode free
  set slews [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  scan_mode 1
  set shift_hold   [worst_hold]
  set shift_misses [violations min]
  scan_mode 0
  set setup_misses [violations max]
  set hold_misses  [violations min]
  puts $channel [format "  %-24s %8.1f %8.1f %8.1f %8.1f %8.1f %6d %6d %6d" $label \
    [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_scene [sta::find_scene ss] min]] [ps [sta::worst_slack_scene [sta::find_scene ff] min]] \
    $shift_hold $setup_misses [expr {$hold_misses + $shift_misses}] $slews]
  flush $channel
  return [expr {$setup_misses + $hold_misses + $shift_misses + $slews}]
}

set round   $::env(ECO_NAME)
set summary [open $reports/$round.rpt w]
puts $summary "Routed ECO, setup at SS, hold at SS and FF, shift hold at both (ps)"
puts $summary [format "  %-24s %8s %8s %8s %8s %8s %6s %6s %6s" "" "WNS" "TNS" "hold SS" "hold FF" "shift" \
  "setup" "hold" "slew"]

# Nets named in a detailed-route marker report
proc route_marker_nets {report} {
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  return [lsort -unique $names]
}

# A clean database is passed on as it is
# A round that puts hold cells beside registers (below) has work while any
# endpoint reads under its margin.
set route_markers [llength [route_marker_nets $::env(ECO_MARKERS)]]
set hold_beside_work 0
if {[info exists ::env(ECO_HOLD_BESIDE)] && $::env(ECO_HOLD_BESIDE) > 0} {
  foreach mode {0 1} {
    scan_mode $mode
    if {[worst_hold] < $::env(ECO_HOLD_BESIDE)} {
      set hold_beside_work 1
    }
  }
}
if {![timing_line $summary "routed, extracted"] && $route_markers == 0 && !$hold_beside_work} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  close [open $reports/${round}_drc.rpt w]
  file mtime $::env(ECO_OUTPUT) [clock seconds]
  puts $summary "  nothing to repair, routed database passed on unchanged"
  close $summary
  exit
}

# ----------------------------------------------------------------------------
# Cells and connections before repair
# ----------------------------------------------------------------------------

set held_cells [dict create]
foreach inst [$block getInsts] {
  dict set held_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}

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

set net_signature [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_signature [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# ECO_REPAIR=hold repairs hold alone, a change small enough for an
# incremental reroute; the slew and setup repair of a whole round changed
# several hundred cells and its incremental reroute diverged (run
# route-top-channel).
# ECO_REPAIR=vt repairs setup by threshold-flavour swaps alone: the kit's
# L, R and SL cells of one kind share outline and pins (their LEF macros
# differ only in the implant layers), so the round changes no wire.
# ECO_REPAIR=slew repairs slews and loads alone, with scan_en free, and then
# swaps flavours as vt does: a change of tens of nets, not the several
# hundred cells of a whole round.
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "all"}]
if {$repair ni {all hold vt slew}} {
  error "top_eco: ECO_REPAIR must be all, hold, vt or slew, not $repair"
}
if {$repair eq "vt" && $reroute eq "full"} {
  error "top_eco: a flavour-swap round (ECO_REPAIR=vt) keeps its wires; use ECO_REROUTE=none or incremental"
}
if {$repair ne "vt" && $reroute eq "none"} {
  error "top_eco: only a flavour-swap round (ECO_REPAIR=vt) can skip the reroute"
}

# SLVT cells against all logic cells, as the target check counts them
proc slvt_share {} {
  lassign [slvt_count] slvt cells
  return [expr {100.0 * $slvt / $cells}]
}

proc slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]]
        || [regexp {^(TAP|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Takes back every swap of the list named swaps, {instance master} pairs,
# when hold has fallen below hold_floor, and empties the list; returns the
# number taken back.
proc take_back_swaps {swaps hold_floor} {
  upvar 1 $swaps swapped
  if {[worst_hold] >= $hold_floor} {
    return 0
  }
  foreach entry $swapped {
    lassign $entry inst before
    replace_cell $inst $before
  }
  set undone [llength $swapped]
  set swapped {}
  return $undone
}

# The driver of each net over a slew or capacitance limit, if an L or R
# cell other than a register, takes its SL twin, which drives harder. The
# swaps are taken back if hold gets worse than before.
proc swap_flavours_for_slew {share_cap} {
  set hold_floor [expr {min(0.0, [worst_hold])}]
  set block [ord::get_db_block]
  set swapped {}
  lassign [slvt_count] slvt cells
  foreach name [slew_violators] {
    set net [pin_net $name]
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master all base flavour]
          || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} continue
      if {100.0 * ($slvt + 1) / $cells > $share_cap} break
      set sta_inst [sta::find_instance [$inst getName]]
      replace_cell $sta_inst ${base}_ASAP7_75t_SL
      incr slvt
      lappend swapped [list $sta_inst $master]
    }
  }
  set undone [take_back_swaps swapped $hold_floor]
  puts "flavour swap for slew: [llength $swapped] drivers to SL, $undone taken back"
  return [llength $swapped]
}

# Every L or R cell on a path below margin at SS, launching registers
# aside, takes its SL twin; passes repeat while they swap something and the
# SLVT share stays under the cap. A swap that leaves hold below zero at
# either corner, or worse than before the round where it already was, is
# taken back.
proc swap_flavours_for_setup {margin share_cap} {
  set hold_floor [expr {min(0.0, [worst_hold])}]
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$margin * 1e-12}] \
                        -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach pin [[$path_end path] pins] {
        if {[sta::pin_direction $pin] ne "output"} continue
        # A path's pins run back through its launching clock's tree, whose
        # cells keep their flavour.
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set cell [get_property $inst ref_name]
        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $cell all base flavour]
            && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
          dict set candidates [get_full_name $inst] [list $inst ${base}_ASAP7_75t_SL]
        }
      }
    }
    set swapped {}
    lassign [slvt_count] slvt cells
    dict for {name entry} $candidates {
      lassign $entry inst target
      if {100.0 * ($slvt + 1) / $cells > $share_cap} {
        puts "flavour swap: SLVT share at its cap of $share_cap%"
        break
      }
      set before [get_property $inst ref_name]
      replace_cell $inst $target
      incr slvt
      lappend swapped [list $inst $before]
    }
    set undone [take_back_swaps swapped $hold_floor]
    incr total [llength $swapped]
    puts "flavour swap pass $pass: [llength $swapped] cells to SL, $undone taken back, WNS [format %.1f [ps [sta::worst_slack_cmd max]]] ps, SLVT [format %.1f [slvt_share]]%"
    if {![llength $swapped]} break
  }
  return $total
}
source [file dirname [info script]]/top_drivers.tcl

# The planned channel repeater nets are released here. A routed slew over
# the limit on one of them is repaired like any other, and a buffer that
# lands over a partition costs only this net's own path.
if {$repair in {all slew}} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
  puts "planned repeater nets released: $released"
}

# A round on the routed block repairs slews from its own extraction. With an
# incremental reroute a margin of 20% buffered 144 nets and stalled at 41
# violations; the full reroute moves wires to other layers, which added up
# to 19% to a net's slew, so it takes 20% (top.mk, run route-top-repeaters).
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]

if {$repair eq "all"} {
  scan_mode free
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  strengthen_drivers ${round}_slew
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  timing_line $summary "after slew repair"

  scan_mode 0
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  timing_line $summary "after setup repair"
}

if {$repair eq "slew"} {
  scan_mode free
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  strengthen_drivers ${round}_slew
  timing_line $summary "after slew repair"
}

if {$repair in {vt slew}} {
  scan_mode free
  swap_flavours_for_slew 25.0
  timing_line $summary "after swaps for slew"
  scan_mode 0
  swap_flavours_for_setup 0 25.0
  timing_line $summary "after swaps for setup"
}

# One hold pass can stop early (RSZ-0064), so a second follows from the new
# state. The margin is 15 ps: the full reroute took the worst hold at FF
# from the margin of 10 ps to +3.1 ps, and flat timing across both levels
# read a path from a partition register 4 ps worse than the top's view of
# it (-0.9 ps, run route-top-repeaters). Shift hold is repaired in its own state. A flavour-swap round adds
# no buffer, so it leaves hold as it is; a slew round adds buffers only on
# nets over a limit and leaves hold to the report.
if {$repair ni {vt slew}} {
foreach mode {0 1} {
  scan_mode $mode
  for {set pass 0} {$pass < 2 && [worst_hold] < 15} {incr pass} {
    repair_timing -hold -hold_margin 15 -max_buffer_percent 20
  }
}
timing_line $summary "after hold repair"
}

# A round that names a margin (ECO_HOLD_BESIDE, in ps) puts one delay cell
# beside each register whose data pin reads under it (top_hold_beside.tcl).
if {[info exists ::env(ECO_HOLD_BESIDE)] && $::env(ECO_HOLD_BESIDE) > 0} {
  source [file dirname [info script]]/top_hold_beside.tcl
  hold_beside_registers $::env(ECO_HOLD_BESIDE) $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_SETUP_FLOOR) $summary
  timing_line $summary "after hold cells beside registers"
}

if {$repair eq "all"} {
  scan_mode 0
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  timing_line $summary "after setup touch-up"
}

# A flavour-swap round changes no net, so its incremental reroute has only
# the routing stage's markers to settle; without any it routes nothing.
if {$repair eq "vt" && $reroute eq "incremental" && $route_markers == 0} {
  set reroute none
}

# Slews and loads that repair left, for the run record
scan_mode free
report_check_types -max_slew -max_capacitance -violators > $reports/${round}_electrical.rpt

# ----------------------------------------------------------------------------
# Legalisation with unchanged cells locked
# ----------------------------------------------------------------------------

# A swap between threshold flavours keeps the cell's outline and pins, so
# such a cell stays where it is and keeps its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

set new_cells     {}
set resized_cells {}
set swapped_cells 0
set locked_cells  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $held_cells $name]} {
    lappend new_cells $inst
    continue
  }
  lassign [dict get $held_cells $name] master status
  set current [[$inst getMaster] getName]
  if {$current ne $master && [footprint $current] ne [footprint $master]} {
    lappend resized_cells $inst
  } elseif {$status eq "PLACED"} {
    if {$current ne $master} {
      incr swapped_cells
    }
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
set removed_cells 0
dict for {name entry} $held_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}

# In an incremental round the new cells' pins must find access beside kept
# wires and kept neighbours: in the second round of run signoff-release-2.0
# a hold cell legalised against a port strip cell held one M2 short with
# that cell's net through three passes. New cells of such a round keep
# ECO_NEW_CELL_PADDING sites free on each side (default 1).
set new_cell_padding [expr {[info exists ::env(ECO_NEW_CELL_PADDING)] ? $::env(ECO_NEW_CELL_PADDING) : 1}]
if {$reroute eq "incremental" && [llength $new_cells]} {
  set padded {}
  foreach inst $new_cells {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
      error "top_eco: new cell [$inst getName] is not in the timing network"
    }
    lappend padded $sta_inst
  }
  set_placement_padding -instances $padded -left $new_cell_padding -right $new_cell_padding
}
detailed_placement -max_displacement {600 200}
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Full reroute
# ----------------------------------------------------------------------------

# The first round's incremental route did not converge on this block (run
# route-top-eco-rounds): a pass limited to 15 iterations fell from 19,304
# violations to 193, and handing the nets in the markers back, kept nets
# with them, left 289 after a second pass and over 6,788 at the start of a
# third. The router cannot move a kept wire, so a round that changes
# several hundred cells across the block reroutes every signal and clock
# net as the routing stage does: a fresh global route on the partitions'
# routing model and a detailed route without an iteration limit, which
# ended with no violation there (run route-top-eco-rounds, 46 iterations).
if {$reroute eq "full"} {
  set rerouted_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr rerouted_count
  }
  global_connect
  check_supply_pins

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
  source [file dirname [info script]]/top_grt_model.tcl
  load_partition_model $reports/.. {ss ff}
  swap_partitions $::model_master
  pin_access
  # With 50 congestion iterations the global route of the repaired block
  # gave up after two hours with 6 overflowing gcells, 5 of them on M6
  # (GRT-0116, run route-top-eco-full), where the routing stage had reached
  # none after 16. With 20 iterations 11 were left, all on M6, ten at the
  # spine's east edge, each one track over, and the detailed router
  # settled them; so 20 iterations are run and overflow is allowed.
  # The nets with the least slack get the router's preference and a
  # resistance-aware layer assignment, as in the routing stage.
  global_route \
    -congestion_report_file $reports/${round}_congestion.rpt \
    -congestion_iterations 20 \
    -critical_nets_percentage 10 \
    -resistance_aware \
    -allow_congestion \
    -verbose
  swap_partitions $::partition_master

  detailed_route \
    -output_drc $reports/${round}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

  # The kit has no antenna rules; the check is run for the record and a
  # repair round follows only a violation, as in the routing stage.
  if {[check_antennas -report_file $reports/${round}_antennas.rpt]} {
    repair_antennas
    detailed_route -output_drc $reports/${round}_drc.rpt -verbose 1
    check_antennas -report_file $reports/${round}_antennas.rpt
  }
  if {![design_is_routed]} {
    error "top_eco: the design has unrouted nets after the full reroute"
  }
} elseif {$reroute eq "none"} {
  # Flavour swaps keep every wire. The routing stage's own markers, if
  # any, stay in the database and are counted below.
  if {[llength $new_cells] || [llength $resized_cells] || $removed_cells} {
    error "top_eco: a round without reroute changed cells beyond flavour swaps"
  }
  set rerouted_count 0
  if {[file exists $::env(ECO_MARKERS)]} {
    file copy -force $::env(ECO_MARKERS) $reports/${round}_drc.rpt
  }
} else {
# The incremental reroute runs to the end of this branch.

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------

# A net is rerouted when its pins changed or one of its cells is new,
# resized or moved. Every other net keeps its wire.
set moved [dict create]
foreach inst [concat $new_cells $resized_cells] {
  dict set moved [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_cells $name] && [lindex [dict get $held_cells $name] 2] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $net_signature $name] || [dict get $net_signature $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend rerouted $net
  }
}
# Nets in the router's own last markers are rerouted as well.
foreach name [route_marker_nets $::env(ECO_MARKERS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "top_eco: marker net $name is not in the database"
  }
  if {[lsearch -exact $rerouted $net] < 0} {
    lappend rerouted $net
  }
}

foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Incremental detailed route and fill
# ----------------------------------------------------------------------------

# The detailed router routes every net that has guides, so the nets to
# reroute get guides from a full global route on the partitions' routing
# model, as in the routing stage, and every kept net loses its guides and
# keeps its wire. The global router routes only the nets without a wire.
# Two other ways failed on this block: the incremental global route spent
# over 25 minutes in maze routing without ending, and boxes over each net's
# pins as guides gave 59,000 router violations. The global route keeps
# about 30 overflowing gcells at the partitions' east edges, where 50
# congestion iterations ran for 33 minutes and gave up, so it is allowed
# five and the detailed router settles the rest. The kept nets' guides are
# held here in case the router has to reroute one of them.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
source [file dirname [info script]]/top_grt_model.tcl
load_partition_model $reports/.. {ss ff}
# Over a partition the top has M6 only in the withheld bands, which kept
# wires already take, and this global route does not see kept wires. In
# run signoff-release-2.0 a slew buffer's new net took a band over the
# west partition's east edge that two kept channel nets held, and two M6
# shorts stood through every reroute. The new nets' guides keep off M6
# over the partitions; they cross them on M7 and change direction in the
# spine and channels.
set dbu [[$block getTech] getDbUnitsPerMicron]
foreach inst $::partition_insts {
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
    -layer M6 -adjustment 1.0
}
swap_partitions $::model_master
pin_access
global_route -congestion_report_file $reports/${round}_congestion.rpt -congestion_iterations 5 -allow_congestion
swap_partitions $::partition_master

set held_guides [dict create]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "top_eco: net [$net getName] has neither wire nor guides"
    }
    incr routed_nets
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  dict set held_guides [$net getName] $guides
  $net clearGuides
}
puts $summary [format "  %-34s %10d" "nets given to the router" $routed_nets]

# Hands a net back to the router: its wire goes and its guides return
proc release_net {net} {
  upvar #0 held_guides held_guides rerouted rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $held_guides [$net getName]]} {
    foreach guide [dict get $held_guides [$net getName]] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    dict unset held_guides [$net getName]
  }
  if {[lsearch -exact $rerouted $net] < 0} {
    lappend rerouted $net
  }
}

# Routed nets keep their new wires and hold their guides, so that the next
# pass routes only the nets handed back
proc hold_routed_guides {} {
  upvar #0 held_guides held_guides block block
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set held_guides [$net getName] $guides
    $net clearGuides
  }
}

# Markers in a detailed-route report
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

proc find_pin_net {pin} {
  upvar #0 block block
  set slash     [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set term_name [string range $pin [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "top_eco: pin $pin without access is not on a net of the database"
  }
  return [$iterm getNet]
}

# The router can stop on a kept net whose pin finds no access point next to
# the new wires (DRT-1231), or end with violations against kept wires, which
# it cannot move: a first pass without a limit fell from 17,765 violations to
# 118 in 14 iterations and then by a few an iteration. Each pass therefore
# ends after 15 iterations. After a stop on pin access the nets of those
# pins are handed back to a further pass. After violations of the first
# pass the signal nets of its markers, kept ones too, lose their wires and
# are routed again on their held guides in a second pass of 15 iterations;
# a new cell on one of those nets first moves four sites away from its
# marker and is legalised, and its nets are handed back as well.
# Violations after that hand back, with the markers' nets, every signal
# net whose guides come within 1 um of a marker on its layer or the layers
# beside it, in a third pass of 15 iterations. Violations after that take
# every signal net but the clock nets, which
# are routed again on their held guides without an iteration limit. The
# guides keep each net's course, so its length and slew stay near the
# extraction that the round repaired on. A marker left after that stops
# the stage. In the second round of run signoff-release-2.0 two M6 shorts
# between a slew buffer's new net and kept channel nets, in a withheld M6
# band over the west partition, stood through passes that handed back the
# markers' nets and the nets near them, and through the whole reroute;
# the new nets now keep off M6 over the partitions (above). In the second
# round of run signoff-release-2.1 one M2 short in the spine between a new
# slew buffer's net and a kept spine net stood through the first pass, and
# the whole reroute that followed it at once still held 374 violations on
# M6, V6 and M7 at its fifth iteration, falling by about ten an iteration;
# handing back both nets alone left the same short in the same place.
set whole 0
set markers_handed 0
set near_handed 0
set moved_from [dict create]
for {set attempt 1} {1} {incr attempt} {
  set limit [expr {$whole ? {} : {-droute_end_iter 15}}]
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/${round}_drc.rpt \
      {*}$limit \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  set handed_back {}
  if {$failed} {
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "top_eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      lappend handed_back [find_pin_net $pin]
    }
  } elseif {!$whole && !$markers_handed && [marker_count $reports/${round}_drc.rpt]} {
    foreach name [route_marker_nets $reports/${round}_drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "top_eco: marker net $name is not in the database"
      }
      if {![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
        lappend handed_back $net
      }
    }
    # A new cell on a marker's net moves four sites away from the marker,
    # on its row, and is legalised with one free site on each side while
    # every other cell is locked; all its nets go back to the router with
    # the markers' own
    set marker_boxes {}
    set channel [open $reports/${round}_drc.rpt]
    foreach {all x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]] {
      lappend marker_boxes [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    close $channel
    set marker_cells {}
    foreach net $handed_back {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $new_cells $inst] >= 0 && [lsearch -exact $marker_cells $inst] < 0} {
          lappend marker_cells $inst
        }
      }
    }
    if {[llength $marker_cells]} {
      set dbu  [[$block getTech] getDbUnitsPerMicron]
      set site [[lindex [$block getRows] 0] getSite]
      set site_step [expr {4 * [$site getWidth]}]
      set relocked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $marker_cells $inst] < 0} {
          $inst setPlacementStatus LOCKED
          lappend relocked $inst
        }
      }
      set padded {}
      foreach inst $marker_cells {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest {}
        set best 1e9
        foreach marker $marker_boxes {
          lassign $marker mx my
          set distance [expr {hypot($mx - $cx, $my - $cy)}]
          if {$distance < $best} {
            set best $distance
            set nearest $marker
          }
        }
        lassign [$inst getLocation] x y
        if {[llength $nearest] && [lindex $nearest 0] >= $cx} {
          $inst setLocation [expr {$x - $site_step}] $y
        } else {
          $inst setLocation [expr {$x + $site_step}] $y
        }
        lappend padded [sta::find_instance [$inst getName]]
        dict set moved_from [$inst getName] [list $x $y]
      }
      set_placement_padding -instances $padded -left 1 -right 1
      detailed_placement -max_displacement {600 200}
      foreach inst $marker_cells {
        lassign [dict get $moved_from [$inst getName]] x y
        puts $summary [format "  %-34s %s from (%.3f %.3f) to (%.3f %.3f) um" "new cell placed again" [$inst getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $handed_back $net] < 0} {
            lappend handed_back $net
          }
        }
      }
      foreach inst $relocked {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose
    }
    set markers_handed 1
  } elseif {!$whole && !$near_handed && [marker_count $reports/${round}_drc.rpt]} {
    # Markers left after the markers' own nets went back: the signal nets
    # whose guides come within 1 um of a marker, on its layer or the
    # layers beside it, go back to the router with the markers' nets, so
    # that it can move the kept wires round them, before any whole reroute.
    # Clock nets keep their wires.
    hold_routed_guides
    set tech [$block getTech]
    set dbu  [$tech getDbUnitsPerMicron]
    set channel [open $reports/${round}_drc.rpt]
    set text [read $channel]
    close $channel
    set windows {}
    foreach {all x1 y1 x2 y2 layer_name} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "top_eco: marker layer $layer_name is not in the technology"
      }
      # A cut layer's marker counts for the routing layers on both sides
      set level [$layer getRoutingLevel]
      if {$level == 0} {
        set level [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}]
      }
      lappend windows [list $level \
        [expr {round(($x1 - 1.0) * $dbu)}] [expr {round(($y1 - 1.0) * $dbu)}] \
        [expr {round(($x2 + 1.0) * $dbu)}] [expr {round(($y2 + 1.0) * $dbu)}]]
    }
    if {![llength $windows]} {
      error "top_eco: no marker box read from $reports/${round}_drc.rpt"
    }
    foreach name [route_marker_nets $reports/${round}_drc.rpt] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
        lappend handed_back $net
      }
    }
    set near 0
    dict for {name guides} $held_guides {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      if {[lsearch -exact $handed_back $net] >= 0} continue
      set found 0
      foreach guide $guides {
        lassign $guide layer via_layer box congested
        set level [$layer getRoutingLevel]
        foreach window $windows {
          lassign $window marker_level x1 y1 x2 y2
          if {abs($level - $marker_level) > 1} continue
          if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
          set found 1
          break
        }
        if {$found} break
      }
      if {$found} {
        lappend handed_back $net
        incr near
      }
    }
    puts $summary [format "  %-34s %10d" "nets near the markers" $near]
    set near_handed 1
  }
  if {!$failed && !$whole && ![llength $handed_back] && [marker_count $reports/${round}_drc.rpt]} {
    hold_routed_guides
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend handed_back $net
      }
    }
    set whole 1
  }
  if {![llength $handed_back]} break
  if {$attempt == 5} {
    error "top_eco: detailed route failed: $message"
  }
  puts $summary [format "  %-34s %10d" "nets handed back after pass $attempt" [llength $handed_back]]
  if {!$failed && !$whole} {
    hold_routed_guides
  }
  foreach net $handed_back {
    release_net $net
  }
}

set rerouted_count [llength $rerouted]
}
# End of the incremental reroute

set markers 0
if {[file exists $reports/${round}_drc.rpt]} {
  set channel [open $reports/${round}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

filler_placement [lmap cell {FILLERxp5 FILLER FILLERxp5 FILLER FILLERxp5 FILLER} vt {R R L L SL SL} {
  string cat $cell _ASAP7_75t_ $vt
}]
check_placement -verbose
global_connect
check_supply_pins

puts $summary ""
puts $summary [format "  %-34s %10d" "cells added" [llength $new_cells]]
puts $summary [format "  %-34s %10d" "cells resized" [llength $resized_cells]]
puts $summary [format "  %-34s %10d" "cells swapped in flavour" $swapped_cells]
puts $summary [format "  %-34s %10d" "cells removed" $removed_cells]
puts $summary [format "  %-34s %10d" "nets rerouted" $rerouted_count]
puts $summary [format "  %-34s %10d" "router violations" $markers]
if {$markers && $reroute eq "full"} {
  puts $summary "  the violations' nets are rerouted by the next round"
}
if {$markers && $reroute eq "none"} {
  puts $summary "  the routing stage's violations are kept: this round routes nothing"
}
# The full reroute hands violations that its detailed route left to the
# next round, which reroutes their nets. Violations that the incremental
# reroute's last pass leaves stay in the database, which is written, so
# that the flow goes on to the final stage and to sign-off, whose DRC and
# routing checks judge them; the final stage reports the count of the last
# round's markers ("router markers").
if {$markers && $reroute eq "incremental"} {
  puts $summary "  the violations stay in the database: a later round reroutes their nets, and sign-off judges what is left"
  puts "top_eco: detailed route left $markers violations, listed in $reports/${round}_drc.rpt"
}
close $summary

write_db $::env(ECO_OUTPUT)
