# ============================================================================
# gap_timing.tcl
# Setup endpoints of a routed level, one corner
# ============================================================================
#
# sta -no_splash -exit grade_1100/flow/gap_timing.tcl with the environment:
#   GAP_OUT        output table (TSV: endpoint, startpoint, slack in ps)
#   GAP_CORNER     SS or FF
#   GAP_SDC        constraints
#   GAP_LEVEL      partition (GAP_NETLIST, GAP_SPEF), top as sign-off times
#                  it (GAP_TOP_NETLIST, GAP_TOP_SPEF, GAP_VIEW, the partition's
#                  Liberty view) or flat (GAP_TOP_NETLIST, GAP_PARTITION_NETLIST,
#                  GAP_TOP_SPEF, GAP_PARTITION_SPEF)
#   GAP_SLACK_PS   endpoints at or below this slack are written (default 0)
# gap_classes.py sorts the table into classes. The clock gate condition is
# taken out of a copy of the SEQ libraries, as in scripts/flat_timing.tcl.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(GAP_CORNER)
set out      $::env(GAP_OUT)
set work     [file rootname $out]_libs
file mkdir $work

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
  }
  set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_2*.lib]] 0]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
    error "gap: no clock gate condition found in $lib"
  }
  set copy $work/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

switch $::env(GAP_LEVEL) {
  partition {
    read_verilog $::env(GAP_NETLIST)
    link_design anther_partition
    read_spef $::env(GAP_SPEF)
  }
  top {
    read_liberty $::env(GAP_VIEW)
    read_verilog $::env(GAP_TOP_NETLIST)
    link_design anther_mmu
    read_spef $::env(GAP_TOP_SPEF)
  }
  flat {
    read_verilog $::env(GAP_PARTITION_NETLIST)
    read_verilog $::env(GAP_TOP_NETLIST)
    link_design anther_mmu
    read_spef $::env(GAP_TOP_SPEF)
    foreach instance {u_part_nw u_part_ne u_part_sw u_part_se} {
      read_spef -path $instance $::env(GAP_PARTITION_SPEF)
    }
  }
  default {
    error "gap: GAP_LEVEL must be partition, top or flat"
  }
}

set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)

set limit [expr {[info exists ::env(GAP_SLACK_PS)] ? $::env(GAP_SLACK_PS) : 0}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file rootname $out].setup.rpt
report_tns -digits 1
report_wns -digits 1

set handle [open $out w]
puts $handle "endpoint\tstartpoint\tslack_ps"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $limit] {
  set slack [get_property $path_end slack]
  set end   [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  puts $handle [format "%s\t%s\t%.1f" $end $start $slack]
  incr count
}
close $handle
puts "GAP ENDPOINTS $count at or below $limit ps"
