# ============================================================================
# top_cts.tcl
# Spine trunk, register trees balanced to the partitions
# ============================================================================

set_thread_count $::env(TOP_THREADS)

set reports $::env(TOP_REPORTS)
set corners {ss ff}

read_db $::env(TOP_SCAN_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]

source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_scan_enable.tcl
read_top_corners $corners
read_sdc $::env(TOP_SDC)
set_top_parasitics
set_dont_use $top_dont_use

# The platform estimates clock wires at 51 ohm/um. The trees run on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Cells and placement helpers
# ----------------------------------------------------------------------------

set trunk_cell    BUFx16f_ASAP7_75t_L
set tap_cell      BUFx24_ASAP7_75t_L
set head_cell     BUFx12f_ASAP7_75t_L
set delay_cell    [expr {[info exists ::env(TOP_CTS_DELAY_CELL)] ? $::env(TOP_CTS_DELAY_CELL) : "BUFx4_ASAP7_75t_L"}]
set tree_cells    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc microns { value } {
  return [ord::microns_to_dbu $value]
}

proc add_clock_buffer { name cell x y input_net output_name } {
  upvar #0 block block db db
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A delay stage goes between a buffer and the net that feeds it, beside it.
set delay_count 0
proc add_delay_stage { inst { pin A } } {
  upvar #0 block block db db delay_cell delay_cell delay_count delay_count
  set input_pin [$inst findITerm $pin]
  set input_net [$input_pin getNet]
  lassign [$inst getLocation] x y
  $input_pin disconnect
  incr delay_count
  set stage_net [add_clock_buffer clk_delay_$delay_count $delay_cell \
    [expr {$x - [microns 1.0]}] $y $input_net clk_delay_net_$delay_count]
  $input_pin connect $stage_net
}

# ----------------------------------------------------------------------------
# Spine trunk to the partitions
# ----------------------------------------------------------------------------

set clk_net   [[$block findBTerm clk] getNet]
set partitions {}
set top_sinks  {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partitions $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $partitions] != 4} {
  error "clk reaches [llength $partitions] partitions, not 4"
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_ys {}
foreach iterm $partitions {
  set box [$iterm getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pin_ys  [lsort -integer $pin_ys]
set split_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2}]

# The root sits at the foot of the spine. The trunk climbs to a split
# buffer in the channel, halfway between the two pin rows, which feeds one
# tap for each partition, halfway between the split and the partition's clk
# pin. With the taps beside the pins, the split drove about 400 um of wire
# and the routed branches took 100 ps more at FF than the placed estimate
# (flat timing on run route-top-eco).
foreach iterm [concat $partitions $top_sinks] {
  $iterm disconnect
}
$clk_net setSigType CLOCK
set trunk_net [add_clock_buffer clk_root $trunk_cell $spine_x [microns 2.0] $clk_net clk_trunk]
set split_net [add_clock_buffer clk_split $trunk_cell $spine_x $split_y $trunk_net clk_split_out]
set taps {}
foreach iterm $partitions {
  set inst_name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set tap_name [string map {u_part clk_tap} $inst_name]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set tap_x [expr {$pin_x < $spine_x ? $pin_x + [microns 1.5] : $pin_x - [microns 3.0]}]
  set tap_net [add_clock_buffer $tap_name $tap_cell \
    $tap_x [expr {(([$box yMin] + [$box yMax]) / 2 + $split_y) / 2}] $split_net ${tap_name}_out]
  $iterm connect $tap_net
  lappend taps [$block findInst $tap_name]
}

# The top's own clk registers hang below a head buffer beside the root.
set register_net [add_clock_buffer clk_register_head $head_cell $spine_x [microns 4.0] $trunk_net clk_registers]
foreach iterm $top_sinks {
  $iterm connect $register_net
}

# axi_clk gets a head buffer of its own at its pin.
set axi_net   [[$block findBTerm axi_clk] getNet]
set axi_sinks [$axi_net getITerms]
foreach iterm $axi_sinks {
  $iterm disconnect
}
$axi_net setSigType CLOCK
set axi_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set axi_register_net [add_clock_buffer axi_clk_register_head $head_cell \
  [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}] [microns 4.0] $axi_net axi_clk_registers]
foreach iterm $axi_sinks {
  $iterm connect $axi_register_net
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Only the listed nets get a tree, so gated branches are named too. The
# trunk above the heads stays as built. The tree builder does not find
# escaped bus names, so the gated nets are renamed first.
set tree_nets [list clk_registers axi_clk_registers]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    $gated rename clk_gated_$gate_count
    lappend tree_nets clk_gated_$gate_count
    incr gate_count
  }
}

clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $tree_cells \
  -root_buf $head_cell \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# axi_clk leaf buffers
# ----------------------------------------------------------------------------

# The builder makes no leaf clusters for the 88 axi_clk registers, so its
# branch buffers in the spine drive registers up to 50 um away along the
# south strip, on M2 and M3, and 17 clock pins came out at 65 ps at TT
# against 60 (run route-top-eco). Each branch with a far register gets a
# leaf buffer at the centre of its registers.
set leaf_count 0
foreach net [$block getNets] {
  if {![string match clknet_*_axi_clk_registers [$net getName]]} {
    continue
  }
  set sinks {}
  set driver_box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_box [$iterm getBBox]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0 || $driver_box eq ""} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set far   0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sum_x $x
    incr sum_y $y
    set far [expr {max($far, abs($x - [$driver_box xMin]) + abs($y - [$driver_box yMin]))}]
  }
  if {$far < [microns 20]} {
    continue
  }
  incr leaf_count
  set pins {}
  foreach iterm $sinks {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      error "[$net getName]: no timing pin for [[$iterm getInst] getName]"
    }
    lappend pins $pin
  }
  set leaf [insert_buffer -buffer_cell $head_cell -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
                    [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]] \
    -buffer_name axi_clk_leaf -net_name axi_clk_leaf_net]
  [[[sta::sta_to_db_inst $leaf] findITerm Y] getNet] setSigType CLOCK
}
puts "axi_clk leaf buffers: $leaf_count"
detailed_placement -max_displacement {600 200}

# ----------------------------------------------------------------------------
# Insertion targets
# ----------------------------------------------------------------------------

# The partition's insertion at each corner is the mean of the early and
# late clock tree paths of its own timing view. A view written with ideal
# clocks (a placed partition) has an early path of 0 and carries no
# insertion in its arcs, so the registers are then balanced to the pin.
proc view_insertion { corner } {
  set file [open $::env(PARTITION_VIEWS)/anther_partition_$corner.lib]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text all value]} {
      error "the $corner view of the partition has no $side clock tree path"
    }
    set path($side) $value
  }
  if {$path(min) == 0.0} {
    puts "partition view $corner: ideal clocks, insertion taken as 0 (late path $path(max) ps)"
    return 0.0
  }
  return [expr {($path(min) + $path(max)) / 2 * 1e-12}]
}
foreach corner $corners {
  set partition_insertion($corner) [view_insertion $corner]
}

# Mean register arrival of each clock and the partitions' target, by
# corner, in seconds, from one pass over the clock pins.
proc measure_latencies { { parasitics placement } } {
  upvar #0 corners corners partitions partitions partition_insertion partition_insertion
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  foreach clock {clk axi_clk} {
    foreach corner $corners {
      set total 0.0
      set count 0
      dict for {pin pin_corners} [dict get $all $clock] {
        set total [expr {$total + [dict get $pin_corners $corner]}]
        incr count
      }
      dict set means $clock $corner [expr {$total / $count}]
    }
  }

  foreach corner $corners {
    set total 0.0
    foreach iterm $partitions {
      set pin [sta::find_pin [[$iterm getInst] getName]/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set total [expr {$total + [dict get $arrival clk $corner]}]
    }
    dict set means partitions $corner [expr {$total / [llength $partitions] + $partition_insertion($corner)}]
  }
  return $means
}

# ----------------------------------------------------------------------------
# Clock wires from a global route
# ----------------------------------------------------------------------------

# Balanced on placement estimates alone, the routed clk registers came out
# 58 ps (SS) and 42 ps (FF) later than estimated and axi_clk 8 and 6 ps,
# so the axi_clk tree missed its target at FF by 66 ps (run
# route-top-eco-full): the clk tree's wires run longer and on other layers
# than a Steiner tree on M5. A global route of the whole block, with the
# routing stage's layers, adjustments and partition model, gives each mean
# arrival an offset over its placement estimate, and the balancing below
# reads placement estimates plus these offsets. Balancing on the global
# route itself, with each delay stage rerouted incrementally, read the
# trunk up to 100 ps late once congestion had detoured the rerouted nets,
# against a fresh global route of the same database (run route-top-channel).
# Five congestion iterations serve the clock nets, so overflow is allowed;
# the routing stage routes the block again.
source [file dirname [info script]]/top_grt_model.tcl
load_partition_model $reports/.. $corners
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Mean arrivals on a fresh global route of the database as it stands
proc routed_latencies { } {
  swap_partitions $::model_master
  global_route -congestion_iterations 5 -allow_congestion -verbose
  swap_partitions $::partition_master
  estimate_parasitics -global_routing
  set means [measure_latencies global_routing]
  estimate_parasitics -placement
  return $means
}

proc add_offsets { means } {
  upvar #0 corners corners clock_offsets clock_offsets
  foreach key {partitions clk axi_clk} {
    foreach corner $corners {
      dict set means $key $corner [expr {[dict get $means $key $corner] + [dict get $clock_offsets $key $corner]}]
    }
  }
  return $means
}

set placed_means [measure_latencies]
set routed_means [routed_latencies]
set clock_offsets {}
foreach key {partitions clk axi_clk} {
  foreach corner $corners {
    dict set clock_offsets $key $corner [expr {[dict get $routed_means $key $corner] - [dict get $placed_means $key $corner]}]
    puts [format "global route offset %-10s %-3s %+6.1f ps" $key $corner [expr {[dict get $clock_offsets $key $corner] * 1e12}]]
  }
}

# How much later the target (the partitions' registers) is than the clock,
# by corner. Both register trees are sized against the target itself.
proc lateness { means clock } {
  upvar #0 corners corners
  set errors {}
  foreach corner $corners {
    dict set errors $corner [expr {[dict get $means partitions $corner] - [dict get $means $clock $corner]}]
  }
  return $errors
}

proc report_latencies { label means } {
  upvar #0 corners corners
  foreach corner $corners {
    puts [format "%-8s %-3s  partitions %6.1f  clk registers %6.1f  axi_clk registers %6.1f ps" $label $corner \
      [expr {[dict get $means partitions $corner] * 1e12}] \
      [expr {[dict get $means clk $corner] * 1e12}] \
      [expr {[dict get $means axi_clk $corner] * 1e12}]]
  }
}

proc remove_delay_stage { inst { pin A } } {
  upvar #0 block block delay_count delay_count
  set stage_inst [$block findInst clk_delay_$delay_count]
  if {$stage_inst == "NULL" || [[$stage_inst findITerm Y] getNet] != [[$inst findITerm $pin] getNet]} {
    error "no delay stage in front of [$inst getName] to remove"
  }
  set stage_in   [[$stage_inst findITerm A] getNet]
  set stage_out  [[$stage_inst findITerm Y] getNet]
  [$inst findITerm $pin] disconnect
  odb::dbInst_destroy $stage_inst
  odb::dbNet_destroy $stage_out
  [$inst findITerm $pin] connect $stage_in
  incr delay_count -1
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

set means [add_offsets [measure_latencies]]
report_latencies built $means

# The tree builder hangs each clock gate high in the tree, so the gated
# registers arrive early. Each gate is delayed until its registers meet the
# mean of the free ones at the slow corner.
proc gate_lateness { gate } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gated [gated_registers $gate]
  set free_total  0.0
  set free_count  0
  set gated_total 0.0
  set gated_count 0
  dict for {pin pin_corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set time [dict get $pin_corners ss]
    if {[lsearch -exact $gated $name] >= 0} {
      set gated_total [expr {$gated_total + $time}]
      incr gated_count
    } elseif {[lsearch -exact $::gated_names $name] < 0} {
      set free_total [expr {$free_total + $time}]
      incr free_count
    }
  }
  return [expr {$free_total / $free_count - $gated_total / $gated_count}]
}

# Registers below a gate, through its gated tree
proc gated_registers { gate } {
  set names {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend names [$inst getName]
        } elseif {[$inst findITerm Y] != "NULL" && [[$inst findITerm Y] getNet] != "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $names
}

set ::gated_names {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $top_sinks [$inst findITerm CLK]] >= 0} {
    lappend gates $inst
    lappend ::gated_names {*}[gated_registers $inst]
  }
}
foreach gate $gates {
  set error [gate_lateness $gate]
  set stages 0
  while {$error > 0 && $stages < 20} {
    add_delay_stage $gate CLK
    incr stages
    set previous $error
    set error [gate_lateness $gate]
    if {abs($error) >= abs($previous)} {
      remove_delay_stage $gate CLK
      incr stages -1
      break
    }
  }
  puts [format "clock gate %s: %d stages, gated registers %+.1f ps from the free ones" \
    [$gate getName] $stages [expr {-[gate_lateness $gate] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Sizing the delay chains against the target
# ----------------------------------------------------------------------------

# Specification 4.5: a tree is balanced when the mean arrival of its
# registers lies within 30 ps of the target at SS and at FF. Integration
# Notes 1.3 measure that on this database with placement estimates and the
# platform's wire RC, which gives clock wires 51 ohm/um: the trunk to the
# partitions and the clk tree read 20 to 30 ps later there than with the
# M5 clock wires and global-route offsets above, while the compact axi_clk
# tree reads about the same. A chain sized on the global-route estimate
# alone, and for axi_clk against the clk registers rather than the target,
# left the axi_clk registers 29 ps under the clk registers and 48 ps under
# the target at FF on that measure (run signoff-release-2.1).
set balance_window 30e-12
set platform_rc    $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Mean arrivals as the target check measures them
proc planned_latencies { } {
  source $::platform_rc
  set means [measure_latencies]
  set_top_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return $means
}

# Offsets of a clock's registers from the target, by measure and corner:
# planned (the target check's) and routed (placement plus the global-route
# offsets), in seconds.
proc target_offsets { clock } {
  upvar #0 corners corners
  set offsets {}
  set measures [list planned [planned_latencies] routed [add_offsets [measure_latencies]]]
  foreach {measure means} $measures {
    foreach corner $corners {
      dict set offsets $measure $corner [expr {[dict get $means $clock $corner] - [dict get $means partitions $corner]}]
    }
  }
  return $offsets
}

# A chain is better the less its planned offsets exceed the window, and
# then the nearer both measures lie to the target at both corners: the
# planned measure is the specification's, the routed one the nearer to the
# extracted layout. Returned in ps.
proc balance_cost { offsets } {
  set excess 0.0
  dict for {corner offset} [dict get $offsets planned] {
    set excess [expr {max($excess, abs($offset) - $::balance_window)}]
  }
  set worst 0.0
  foreach measure {planned routed} {
    dict for {corner offset} [dict get $offsets $measure] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return [expr {($excess * 1000.0 + $worst) * 1e12}]
}

proc report_offsets { label clock offsets } {
  upvar #0 corners corners
  set words {}
  foreach measure {planned routed} {
    foreach corner $corners {
      lappend words [format "%s %s %+6.1f" $measure $corner [expr {[dict get $offsets $measure $corner] * 1e12}]]
    }
  }
  puts [format "%-8s %-7s from the target: %s ps" $label $clock [join $words {, }]]
}

proc newest_stage { } {
  upvar #0 block block delay_count delay_count
  return [$block findInst clk_delay_$delay_count]
}

# The clk registers are delayed to the target, or the partitions (and with
# them the target) to the registers when these are the later. The axi_clk
# registers are delayed to the target. One stage gives the delay of a
# stage and the rest follow at once; whole stages are then added or taken
# away while the cost above falls. An SL stage of the axi_clk chain moves
# its mean about 20 ps at SS and 13 ps at FF on the planned measure, which
# can leave one corner at the edge of the window, so the newest stage may
# then take another buffer of the chain's flavour, or one more stage be
# added in one, for a part step. Timing repair and legalisation after the
# sizing moved the axi_clk registers a further 8 to 12 ps later at both
# corners (run signoff-release-2.2).
set register_head [$block findInst clk_register_head]
set split_buffer  [$block findInst clk_split]
set axi_head      [$block findInst axi_clk_register_head]
# The axi_clk registers are reached almost only through delay stages, while
# the partitions' latency is a third wire, which is as slow at FF as at SS.
# With BUFx4 stages in L the axi_clk registers read 19 ps late at SS and
# 35 ps early at FF against their target (run route-top-rc). An SL stage
# keeps 56% of its SS delay at FF against 51% for L, so axi_clk takes SL
# stages, which move FF about 18 ps later for the same delay at SS.
set clk_delay_cell $delay_cell
set axi_delay_cell [regsub {_ASAP7_75t_[A-Z]+$} $delay_cell _ASAP7_75t_SL]
set trim_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8}
foreach clock {clk axi_clk} {
  set delay_cell [expr {$clock eq "axi_clk" ? $axi_delay_cell : $clk_delay_cell}]
  set flavour    [regsub {^.*(_ASAP7_75t_[A-Z]+)$} $delay_cell {\1}]
  set errors [lateness $means $clock]
  set late   [expr {[dict get $errors ss] > 0}]
  if {$clock == "clk"} {
    set target [expr {$late ? $register_head : $split_buffer}]
  } elseif {$late} {
    set target $axi_head
  } else {
    puts "axi_clk registers are later than the target by [format %.1f [expr {-[dict get $errors ss] * 1e12}]] ps"
    report_offsets unsized $clock [target_offsets $clock]
    continue
  }

  add_delay_stage $target
  set means [add_offsets [measure_latencies]]
  set after [lateness $means $clock]
  set step  [expr {abs([dict get $errors ss] - [dict get $after ss])}]
  set more  [expr {$step > 0 ? int(round(abs([dict get $after ss]) / $step)) - 1 : 0}]
  for {set stage 0} {$stage < $more} {incr stage} {
    add_delay_stage $target
  }
  set stages [expr {$more + 1}]
  set offsets [target_offsets $clock]
  set cost [balance_cost $offsets]
  report_offsets "$stages st" $clock $offsets

  # Whole stages: more while the cost falls, else fewer while it falls.
  set moved 0
  while {$stages < 60} {
    add_delay_stage $target
    set trial [target_offsets $clock]
    report_offsets "[expr {$stages + 1}] st" $clock $trial
    if {[balance_cost $trial] >= $cost} {
      remove_delay_stage $target
      break
    }
    incr stages
    set offsets $trial
    set cost [balance_cost $trial]
    set moved 1
  }
  while {!$moved && $stages > 1} {
    remove_delay_stage $target
    set trial [target_offsets $clock]
    report_offsets "[expr {$stages - 1}] st" $clock $trial
    if {[balance_cost $trial] >= $cost} {
      add_delay_stage $target
      break
    }
    incr stages -1
    set offsets $trial
    set cost [balance_cost $trial]
  }

  # Part step: the newest stage in another size, or one more stage in one.
  set best_cell [[[newest_stage] getMaster] getName]
  set best_extra 0
  foreach extra {0 1} {
    if {$extra} {
      add_delay_stage $target
    }
    set stage_inst [newest_stage]
    set own_cell [[$stage_inst getMaster] getName]
    foreach size $trim_sizes {
      set cell $size$flavour
      if {!$extra && $cell eq $own_cell} {
        continue
      }
      $stage_inst swapMaster [$db findMaster $cell]
      set trial [target_offsets $clock]
      report_offsets "$cell[expr {$extra ? " +1" : ""}]" $clock $trial
      if {[balance_cost $trial] < $cost} {
        set cost [balance_cost $trial]
        set offsets $trial
        set best_cell $cell
        set best_extra $extra
      }
    }
    if {$extra} {
      if {$best_extra} {
        [newest_stage] swapMaster [$db findMaster $best_cell]
      } else {
        remove_delay_stage $target
      }
    }
    if {!$best_extra} {
      [newest_stage] swapMaster [$db findMaster $best_cell]
    }
  }
  set stages [expr {$stages + $best_extra}]
  report_offsets sized $clock $offsets
  puts [format "%s chain: %d stages, the newest in %s, cost %.1f" $clock $stages $best_cell $cost]
  set means [add_offsets [measure_latencies]]
}

report_latencies balanced $means
puts "delay stages: $delay_count"

detailed_placement -max_displacement {600 200}
global_connect

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean register arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

repair_scan_enable
repair_timing -setup -setup_margin 10 -repair_tns 100
# A hold repair that runs out of buffers leaves its misses in the reports
# below rather than stopping the stage.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 50} message]} {
  puts "hold repair stopped: $message"
}

detailed_placement -max_displacement {600 200}
optimize_mirroring
check_placement -verbose

global_connect
source [file dirname [info script]]/top_checks.tcl
check_supply_pins

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc corner_slack { corner side } {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $corner -format slack_only
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line all group slack]} {
      set worst [expr {$worst == "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# Slack and the timing reports on placement parasitics, as the repair saw
# them; clock arrivals on the global route, as the balancing saw them.
foreach corner $corners {
  set slack($corner,max) [corner_slack $corner max]
  set slack($corner,min) [corner_slack $corner min]
}
report_tns -digits 1
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt

set means [add_offsets [measure_latencies]]
report_latencies final $means
set routed_means [routed_latencies]
report_latencies routed $routed_means
set planned_means [planned_latencies]
report_latencies planned $planned_means

set summary [open $reports/4_cts_summary.rpt w]
puts $summary "slack on placement parasitics, mean clock arrivals on a fresh global route"
foreach corner $corners {
  puts $summary [format "%-3s  setup %8.1f ps  hold %8.1f ps  partitions %6.1f  clk registers %6.1f  axi_clk registers %6.1f ps" \
    $corner $slack($corner,max) $slack($corner,min) \
    [expr {[dict get $routed_means partitions $corner] * 1e12}] \
    [expr {[dict get $routed_means clk $corner] * 1e12}] \
    [expr {[dict get $routed_means axi_clk $corner] * 1e12}]]
}
puts $summary "mean clock arrivals as the target check measures them, placement estimate with the platform's wire RC"
foreach corner $corners {
  set target [dict get $planned_means partitions $corner]
  set words {}
  foreach clock {clk axi_clk} {
    set offset [expr {([dict get $planned_means $clock $corner] - $target) * 1e12}]
    lappend words [format "%s registers %6.1f (%+5.1f%s)" $clock [expr {[dict get $planned_means $clock $corner] * 1e12}] \
      $offset [expr {abs($offset) > $balance_window * 1e12 ? ", outside the window" : ""}]]
  }
  puts $summary [format "%-3s  target %6.1f  %s ps" $corner [expr {$target * 1e12}] [join $words {  }]]
}
puts $summary "delay stages $delay_count"
close $summary
puts [exec cat $reports/4_cts_summary.rpt]

write_db $::env(TOP_CTS_ODB)
