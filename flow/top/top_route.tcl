# ============================================================================
# top_route.tcl
# Global and detailed routing, antennas and fill
# ============================================================================

set_thread_count $::env(TOP_THREADS)

set reports $::env(TOP_REPORTS)
set corners {ss ff}

# ROUTE_STEP=global routes the tree database globally, repairs it and
# writes 5_1_grt.odb with the guides; ROUTE_STEP=detailed routes that in
# detail and fills it, so that a detailed route can start again without a
# new global route.
set step $::env(ROUTE_STEP)
if {$step ni {global detailed}} {
  error "top_route: ROUTE_STEP must be global or detailed, not $step"
}

if {$step eq "global"} {
read_db $::env(TOP_CTS_ODB)

set block [ord::get_db_block]

source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_scan_enable.tcl
read_top_corners $corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_top_parasitics
set_dont_use $top_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7, M1 for pin access only. Over the partitions only
# the tracks that their abstract leaves open are used.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route runs on a copy of the partition abstract without its M6
# strips, and the real abstract is put back for repair and detailed
# routing (top_grt_model.tcl).
source [file dirname [info script]]/top_grt_model.tcl
load_partition_model $reports/.. $corners

set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# The long port nets came out of the detailed route two to three times
# their estimated capacitance in the crowded spine (run route-top-eco-full),
# so the tenth of the nets with the least slack get the router's preference
# in its congestion iterations and a layer assignment that weighs each
# layer's resistance.
swap_partitions $::model_master
pin_access
global_route \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -congestion_iterations 50 \
  -critical_nets_percentage 10 \
  -resistance_aware \
  -verbose
swap_partitions $::partition_master

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The planned channel repeater nets stay held. Released here, repair
# buffered about 30 of them at Steiner points over the partitions, and
# legalization moved those buffers up to 52 um, which cost 134 ps of setup
# on the pool totals (run route-top-repeaters).
set held 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    incr held
  }
}
puts "planned repeater nets held from repair: $held"

# The routed nets come out longer than their global routes, so the slew and
# capacitance limits are met here with a margin.
repair_scan_enable -slew_margin 20 -cap_margin 20
source [file dirname [info script]]/top_drivers.tcl
strengthen_drivers grt_slew
size_long_net_drivers 60

global_route -start_incremental
detailed_placement -max_displacement {600 200}
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Setup is repaired with 20 ps of margin: once the long nets' drivers are
# strong, most of what routing added to the global route's estimate on the
# port paths is gone, but the routed capacitance of those nets still rose
# by about 40% (run route-top-long).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100

# Paths between axi_clk and clk lost about 30 ps of hold at FF from the
# global route to the routed block (+12 to -18.5 ps, AXI4-Lite slave to
# bridge, run route-top-channel): axi_clk's delay is buffer stages and clk's
# partly wire, and the two trees part at FF once routed. Their hold is
# repaired here against 36 ps of uncertainty in place of the SDC's 8, and
# the SDC's value is restored afterwards.
foreach {from to} {axi_clk clk clk axi_clk} {
  set_clock_uncertainty -hold 36 -from [get_clocks $from] -to [get_clocks $to]
}
if {[catch {repair_timing -hold -hold_margin 12 -max_buffer_percent 50} message]} {
  puts "hold repair stopped: $message"
}
foreach {from to} {axi_clk clk clk axi_clk} {
  unset_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to]
}

global_route -start_incremental
detailed_placement -max_displacement {600 200}
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# Timing repair leaves new slew misses behind (90 in run
# route-top-channel). Up to two rounds strengthen their drivers again.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  set left [llength [slew_violators]]
  puts "slew and capacitance violators before final round $round: $left"
  if {$left == 0} {
    break
  }
  strengthen_drivers grt_final$round
  global_route -start_incremental
  detailed_placement -max_displacement {600 200}
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final$round.rpt
}

check_placement -verbose
global_connect
source [file dirname [info script]]/top_checks.tcl
check_supply_pins

estimate_parasitics -global_routing
puts "global route, slow corner setup and both corners hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "slew and capacitance violators: [llength [slew_violators]]"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.rpt

write_guides $reports/../5_1_route.guide
write_db $::env(TOP_GRT_ODB)
exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

read_db $::env(TOP_GRT_ODB)
set block [ord::get_db_block]
source [file dirname [info script]]/top_checks.tcl

# ----------------------------------------------------------------------------
# M3 tracks beside the partitions' sides
# ----------------------------------------------------------------------------

# A partition's abstract obstructs M1 to M5 over its whole outline. A V2 on
# an M3 track whose centre lies closer to a partition's west or east side
# than the M2 spacing plus the via's M2 reach along the track (18 + 14 nm)
# ends its M2 wire inside the spacing of the partition's M2 obstruction,
# and the router does not clear such a marker by itself: the spine's
# easternmost M3 track lies 27 nm from the east partitions' west side.
# Each such track gets an M3 routing obstruction along the partition's
# side, from the track's far wire edge to the side, so that no V2 lands on
# it; the next track keeps the M3 spacing to the obstruction. The
# obstructions stay in the database for the ECO rounds.
proc block_partition_side_tracks {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m2    [$tech findLayer M2]
  set m3    [$tech findLayer M3]
  set via   [$tech findVia VIA23]
  if {$via eq "NULL"} {
    error "top_route: no VIA23 in the technology"
  }
  set reach 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m2} {
      set reach [expr {max($reach, -[$box xMin], [$box xMax])}]
    }
  }
  if {$reach == 0} {
    error "top_route: VIA23 has no M2 shape"
  }
  set limit [expr {[$m2 getSpacing] + $reach}]
  set half  [expr {[$m3 getWidth] / 2}]
  set grid  [$block findTrackGrid $m3]
  if {$grid eq "NULL"} {
    error "top_route: no M3 track grid"
  }
  set tracks [$grid getGridX]
  set dbu    [$tech getDbUnitsPerMicron]
  set count  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach x $tracks {
      set low  ""
      if {$x < [$box xMin] && [$box xMin] - $x < $limit} {
        set low  [expr {$x - $half}]
        set high [$box xMin]
      } elseif {$x > [$box xMax] && $x - [$box xMax] < $limit} {
        set low  [$box xMax]
        set high [expr {$x + $half}]
      }
      if {$low eq ""} continue
      odb::dbObstruction_create $block $m3 $low [$box yMin] $high [$box yMax]
      incr count
      puts [format "M3 track at x %.3f um beside %s blocked from %.3f to %.3f um" \
        [expr {double($x) / $dbu}] [$inst getName] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
  }
  if {$count == 0} {
    error "top_route: no partition found beside the M3 tracks"
  }
  puts "M3 tracks blocked beside the partitions' sides: $count"
}
block_partition_side_tracks

# The router ends after 40 iterations. On this block it fell to 3 shorts on
# M6 at a partition's edge by its 29th iteration and kept them to its 59th;
# its 60th iteration, on stubborn tiles, had run for over 20 minutes at 90%
# when it was stopped (run route-top-channel). The post-route ECO reroutes
# the nets of the markers that are left.
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -output_maze $reports/5_2_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 40 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no antenna rules, so the check is run for the record and a
# repair round only follows a violation.
if {[check_antennas -report_file $reports/5_2_antennas.rpt]} {
  repair_antennas
  detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -verbose 1
  check_antennas -report_file $reports/5_2_antennas.rpt
}

if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The routed database is kept before fill, so that a failed fill does not
# cost the detailed route.
write_db [file rootname $::env(TOP_ROUTE_ODB)]_unfilled.odb

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires already there. Each threshold voltage needs its own, since a
# gap takes the implant of the cells beside it.
filler_placement [lmap cell {FILLERxp5 FILLER FILLERxp5 FILLER FILLERxp5 FILLER} vt {R R L L SL SL} {
  string cat $cell _ASAP7_75t_ $vt
}]
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(TOP_ROUTE_ODB)
