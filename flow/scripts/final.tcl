# ============================================================================
# final.tcl
# Final database, netlist, parasitics, GDS and reports
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set design  [$block getName]
set final   [file dirname $::env(STAGE_OUTPUT)]
set reports $::env(PARTITION_BUILD)/reports
file mkdir $final $reports
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "final: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}
# A net that kept a port's name after the port left it would be written as
# that port's bit and join it. The lossy PFC tie net is one such net, once
# each constant output has its own tie cell.
foreach net [$block getNets] {
  set name  [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [string map {[ _ ] {}} $name]_shared
  }
}

write_db  $::env(STAGE_OUTPUT)
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The .lyt names its LEFs relative to the DEF's folder, so it is written
# there. The SRAMs have no layout in the kit and are left as empty cells.
set flow_home $::env(FLOW_HOME)
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $final/klayout.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $final >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$final/$design.def \
  -rd "in_files=[string trim $::env(GDS_FILES)]" \
  -rd seal_file= \
  -rd out_file=$final/$design.gds \
  -rd tech_file=$final/klayout.lyt \
  -rd layer_map= \
  -r $flow_home/util/def2stream.py > $final/gds.log 2>@ stderr
if {![file exists $final/$design.gds] || [file size $final/$design.gds] == 0} {
  error "final: no GDS written, see $final/gds.log"
}
set channel [open $final/gds.log]
set gds_log [read $channel]
close $channel
if {[regexp -line {^.*(ERROR|no vias|not found).*$} $gds_log line]} {
  error "final: GDS merge reported: $line"
}

# ----------------------------------------------------------------------------
# Parasitics and timing at each corner
# ----------------------------------------------------------------------------

define_corners ss tt ff
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner tt $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_constraints $::env(PARTITION_SDC)
source $::env(SET_RC_TCL)

# The kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$design.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $final/$design.spef
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set summary [open $reports/final.rpt w]
puts $summary "Final partition, extracted parasitics, functional mode (ps)"
puts $summary [format "  %-34s %10.1f" "setup WNS at SS" [ps [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $summary [format "  %-34s %10.1f" "setup TNS at SS" [ps [sta::total_negative_slack_cmd max]]]
puts $summary [format "  %-34s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
foreach corner {ss ff} {
  puts $summary [format "  %-34s %10.1f" "hold WNS at [string toupper $corner]" [ps [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $summary [format "  %-34s %10d" "failing hold endpoints" [sta::endpoint_violation_count min]]
puts $summary [format "  %-34s %10d" "slew violations" [sta::max_slew_violation_count]]
puts $summary [format "  %-34s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]

report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_ss.rpt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.rpt

# Shift paths, hold only, since shift runs at a tenth of the clock
set_case_analysis 1 [get_ports scan_en]
foreach corner {ss ff} {
  puts $summary [format "  %-34s %10.1f" "shift hold WNS at [string toupper $corner]" [ps [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
set_case_analysis 0 [get_ports scan_en]

# Register clock latency at each corner, SRAMs left out
lassign [::clock_arrival::measure clk] name pins means
puts $summary ""
puts $summary [format "  %-12s %8s %8s %8s %8s" "clock, ps" "least" "mean" "most" "skew"]
foreach corner {ss tt ff} {
  set times {}
  dict for {pin corners} $pins {
    lappend times [ps [dict get $corners $corner]]
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $summary [format "  %-12s %8.1f %8.1f %8.1f %8.1f" [string toupper $corner] $low [ps [dict get $means $corner]] $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Area and cell mix
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
set fill  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core      [$block getCoreArea]
set die       [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary ""
puts $summary [format "  %-34s %10.3f x %.3f um" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "  %-34s %10d" "cells without taps and fill" $cells]
puts $summary [format "  %-34s %10d" "fill and decap cells" $fill]
puts $summary [format "  %-34s %10.1f um2" "standard cell area" $cell_area]
puts $summary [format "  %-34s %10.1f %%" "utilization (cells, taps, macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "  %-34s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "  %-34s %10d s" "stage time" [expr {[clock seconds] - $stage_start}]]
close $summary
