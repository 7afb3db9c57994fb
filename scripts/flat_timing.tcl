# ============================================================================
# flat_timing.tcl
# Flat timing of the block and its four partitions
# ============================================================================
#
# sta -no_splash -exit scripts/flat_timing.tcl with the environment:
#   FLAT_OUT               report folder
#   FLAT_INPUTS            what the inputs are, printed with the verdict
#   FLAT_TOP_NETLIST       top netlist
#   FLAT_PARTITION_NETLIST partition netlist
#   FLAT_TOP_SPEF          top parasitics, CORNER replaced by SS or FF
#   FLAT_PARTITION_SPEF    partition parasitics, CORNER replaced likewise
#   FLAT_PROPAGATED        1 when both levels have a built clock tree
# Without FLAT_CORNER the script runs itself once for each corner and mode,
# each in a session of its own, and judges the results.

set platform   $::env(FLOW_HOME)/platforms/asap7
set root       [file normalize [file dirname [info script]]/..]
set out_dir    $::env(FLAT_OUT)
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
set sdc_files  [dict create func $root/flow/sdc/anther_mmu.sdc shift $root/flow/sdc/anther_mmu_shift.sdc]

proc corner_file {pattern corner} {
  return [string map [list CORNER $corner] $pattern]
}

# ============================================================================
# One corner and mode
# ============================================================================

if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  set mode   $::env(FLAT_MODE)

  # --------------------------------------------------------------------------
  # Libraries
  # --------------------------------------------------------------------------

  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
      read_liberty [lindex $lib 0]
    }
  }
  # The SRAMs have one timing view, read at both corners.
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  # --------------------------------------------------------------------------
  # Netlists and parasitics
  # --------------------------------------------------------------------------

  read_verilog $::env(FLAT_PARTITION_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design anther_mmu

  if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
  }
  read_sdc [dict get $sdc_files $mode]

  read_spef [corner_file $::env(FLAT_TOP_SPEF) $corner]
  foreach instance $partitions {
    read_spef -path $instance [corner_file $::env(FLAT_PARTITION_SPEF) $corner]
  }

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------

  set prefix $out_dir/${mode}_$corner
  report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $prefix.hold.rpt
  report_check_types -violators > $prefix.violators.rpt

  # Worst endpoint over all path groups, from the end form of the report
  proc worst_endpoint {delay} {
    sta::with_output_to_variable text "report_checks -path_delay $delay -format end -group_path_count 1"
    set worst ""
    set endpoint none
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin - - slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint $pin
        }
      }
    }
    return $endpoint
  }

  # Drivers without parasitics count only where the net has a load: spare
  # cells and unused ports drive nothing.
  proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      return 1
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      return 0
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
    return [expr {$loads > 0}]
  }

  set unannotated 0
  set partial 0
  set section ""
  set handle [open $prefix.annotation.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "none" && [has_load $name]} {
        incr unannotated
        puts "UNANNOTATED $name"
      } elseif {$section eq "partial"} {
        incr partial
        puts "PARTIAL $name"
      }
    }
  }
  close $handle

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "FLAT RESULT %s %s setup %.1f %s hold %.1f %s endpoints %d unannotated %d" \
    $mode $corner $setup [worst_endpoint max] $hold [worst_endpoint min] \
    [sta::endpoint_count] [expr {$unannotated + $partial}]]
  exit 0
}

# ============================================================================
# All corners and modes
# ============================================================================

set inputs [dict create \
  top_netlist       $::env(FLAT_TOP_NETLIST) \
  partition_netlist $::env(FLAT_PARTITION_NETLIST)]
foreach corner {SS FF} {
  dict set inputs top_spef_$corner       [corner_file $::env(FLAT_TOP_SPEF) $corner]
  dict set inputs partition_spef_$corner [corner_file $::env(FLAT_PARTITION_SPEF) $corner]
}
set missing {}
dict for {name path} $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
set label "inputs $::env(FLAT_INPUTS)"
if {[llength $missing] > 0} {
  puts "FLAT TIMING FAIL: missing [join $missing {, }] ($label)"
  exit 1
}
file mkdir $out_dir

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set failures {}
set figures {}
foreach corner {SS FF} {
  foreach mode {func shift} {
    set log $out_dir/${mode}_$corner.log
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    if {[catch {exec [info nameofexecutable] -no_splash -threads $threads -exit [info script] > $log 2>@1} message]} {
      lappend failures "$mode $corner: sta stopped, see $log"
      continue
    }
    set result ""
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[string match "FLAT RESULT *" $line]} {
        set result $line
      } elseif {[regexp {^(Error|\[ERROR)} $line]} {
        lappend failures "$mode $corner: $line"
      }
    }
    close $handle
    if {![regexp {^FLAT RESULT (\S+) (\S+) setup (\S+) (\S+) hold (\S+) (\S+) endpoints (\d+) unannotated (\d+)$} \
            $result -> - - setup setup_end hold hold_end endpoints unannotated]} {
      lappend failures "$mode $corner: no result in $log"
      continue
    }
    puts [format "FLAT %-5s %s  setup %8.1f ps  %-50s  hold %8.1f ps  %s" $mode $corner $setup $setup_end $hold $hold_end]
    if {$endpoints == 0} {
      lappend failures "$mode $corner: no timed endpoint"
    }
    if {$unannotated > 0} {
      lappend failures "$mode $corner: $unannotated nets without parasitics"
    }

    # Setup is judged at SS and hold at SS and FF.
    if {$corner eq "SS" && $setup < 0} {
      lappend failures [format "%s SS setup %.1f ps at %s" $mode $setup $setup_end]
    }
    if {$hold < 0} {
      lappend failures [format "%s %s hold %.1f ps at %s" $mode $corner $hold $hold_end]
    }
    if {$corner eq "SS"} {
      lappend figures [format "%s setup %.1f" $mode $setup]
    }
    lappend figures [format "%s %s hold %.1f" $mode $corner $hold]
  }
}

if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL: [join $failures {; }] ($label)"
  exit 1
}
puts "FLAT TIMING PASS: worst slack in ps [join $figures {, }] ($label)"
exit 0
