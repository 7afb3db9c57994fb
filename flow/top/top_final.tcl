# ============================================================================
# top_final.tcl
# Final database, netlist, GDS and reports
# ============================================================================

set_thread_count $::env(TOP_THREADS)

set reports  $::env(TOP_REPORTS)
set final    $::env(TOP_FINAL)
set design   anther_mmu
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {ss ff}

file mkdir $final $reports

read_db $::env(TOP_ECO_ODB)

set block [ord::get_db_block]

# A Verilog name cannot start with a digit, and the netlist writer does not
# escape one: the ECO rounds named the driver buffers and nets that they
# add after the round (5_3_eco_slew_*), which stopped the gate-level
# simulation of sign-off at the netlist's parse (run route-top-eco-full).
# Such cells and nets get a letter in front here.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^[0-9]} $name]} {
    $object rename eco_$name
    incr renamed
  }
}
puts "cells and nets renamed to legal Verilog names: $renamed"

source [file dirname [info script]]/top_corners.tcl
read_top_corners $corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_top_parasitics

global_connect
source [file dirname [info script]]/top_checks.tcl
check_supply_pins

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db $::env(TOP_FINAL_ODB)
write_def $final/$design.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[lsearch -exact {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} [$master getType]] >= 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The .lyt names its LEFs relative to the DEF's folder, so it is written
# there. The SRAMs inside the partition have no layout in the kit and stay
# empty cells.
if {![file exists $::env(PARTITION_GDS)]} {
  error "the partition GDS $::env(PARTITION_GDS) does not exist"
}
set cell_lefs [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set cell_gds  [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $final/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef {*}$cell_lefs \
              [file normalize $::env(PARTITION_VIEWS)/anther_partition.lef] \
  --reference-dir $final >@ stdout 2>@ stderr
# The merge adds shapes to same-named cells, so the partition's copy has its
# kit cells emptied and its via cells renamed (partition_gds.py).
set partition_gds $final/anther_partition_merge.gds
exec $::env(PYTHON_EXE) [file dirname [info script]]/partition_gds.py \
  [file normalize $::env(PARTITION_GDS)] $partition_gds anther_partition_ {*}$cell_gds >@ stdout 2>@ stderr

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$final/$design.def \
  -rd "in_files=[join [concat $cell_gds [file normalize $partition_gds]] { }]" \
  -rd seal_file= \
  -rd out_file=$::env(TOP_FINAL_GDS) \
  -rd tech_file=$final/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $final/gds.log 2>@ stderr
if {![file exists $::env(TOP_FINAL_GDS)] || [file size $::env(TOP_FINAL_GDS)] == 0} {
  error "no GDS written, see $final/gds.log"
}
set channel [open $final/gds.log]
set gds_log [read $channel]
close $channel
if {[regexp -line {^.*(ERROR|no vias|not found).*$} $gds_log line]} {
  error "GDS merge reported: $line"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one extraction rule set, read into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $final/$design.spef
}

# ----------------------------------------------------------------------------
# Timing, clocks and layout figures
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

proc corner_tns { corner side } {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-[0-9.]+)\s*\(VIOLATED\)} $line all slack]} {
      set total [expr {$total + $slack}]
    }
  }
  return $total
}

proc clock_latencies { clock corner } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set values {}
  dict for {pin corners} [dict get $all $clock] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set summary [open $reports/6_final.rpt w]
puts $summary "Timing, extracted parasitics, func mode"
puts $summary [format "%-4s %12s %12s %12s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
foreach corner $corners {
  puts $summary [format "%-4s %12.1f %12.1f %12.1f %12.1f" $corner \
    [corner_slack $corner max] [corner_tns $corner max] \
    [corner_slack $corner min] [corner_tns $corner min]]
}
puts $summary ""
puts $summary "Register clock arrival (ps)"
puts $summary [format "%-8s %-4s %8s %8s %8s %8s" clock corner min mean max spread]
foreach clock {clk axi_clk} {
  foreach corner $corners {
    lassign [clock_latencies $clock $corner] low mean high
    puts $summary [format "%-8s %-4s %8.1f %8.1f %8.1f %8.1f" $clock $corner $low $mean $high [expr {$high - $low}]]
  }
}

# Layout figures
set cell_area 0.0
set cells 0
set vt [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] all flavor
  dict incr vt $flavor
}
set die [$block getDieArea]
puts $summary ""
puts $summary [format "%-24s %12.1f um2" "die area" [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
puts $summary [format "%-24s %12.1f um2" "standard-cell area" $cell_area]
puts $summary [format "%-24s %12d" "standard cells" $cells]
dict for {flavor count} $vt {
  puts $summary [format "%-24s %12d %5.1f%%" "Vt $flavor" $count [expr {100.0 * $count / $cells}]]
}
close $summary

# Router markers left by the last ECO round
set drc_count 0
if {[file exists $::env(TOP_ECO_DRC)]} {
  set channel [open $::env(TOP_ECO_DRC)]
  set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set channel [open $reports/6_final.rpt a]
puts $channel [format "%-24s %12d" "router markers" $drc_count]
close $channel
puts [exec cat $reports/6_final.rpt]

report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
check_setup -verbose > $reports/6_final_check_setup.rpt
