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
#   FLAT_PARTITION_CONFIG  partition sign-off configuration, for port budgets
# Without FLAT_CORNER the script runs itself for each corner and mode, each
# in sessions of its own, and judges the results. The first session picks the
# reference registers, and the second times with them (FLAT_REFERENCES).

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
    foreach group {AO INVBUF OA SIMPLE} {
      set lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
      read_liberty [lindex $lib 0]
    }
  }

  # The kit's clock gates carry a when condition on ENA and SE on their CLK to
  # GCLK arcs, and with scan_en held at 1 the timer disables those arcs, so
  # every gated clock would stop in shift mode. The condition is removed from
  # a copy of the SEQ libraries, as sign-off does.
  foreach vt {R L SL} {
    set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_2*.lib]] 0]
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
      error "no clock gate condition found in $lib"
    }
    set copy $out_dir/[file tail $lib]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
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

  # The constraints measure clock arrivals when they are read, so the
  # parasitics must come first, as in sign-off.
  read_spef [corner_file $::env(FLAT_TOP_SPEF) $corner]
  foreach instance $partitions {
    read_spef -path $instance [corner_file $::env(FLAT_PARTITION_SPEF) $corner]
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------

  if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
  }
  if {[info exists ::env(FLAT_REFERENCES)]} {
    array set ::port_reference $::env(FLAT_REFERENCES)
  }
  read_sdc [dict get $sdc_files $mode]

  # --------------------------------------------------------------------------
  # Reference registers
  # --------------------------------------------------------------------------

  # Sign-off times the top with the partitions as timing models, so its port
  # budgets count from the top's own registers alone. The register nearest
  # their mean arrival is picked here as at_mean_arrival picks it, with the
  # partitions' registers and SRAMs left out.
  set top [sta::top_instance]
  if {![info exists ::env(FLAT_REFERENCES)]} {
    set latencies [::clock_arrival::latencies]
    foreach clock [all_clocks] {
      set name [sta::get_name $clock]
      if {[$clock is_virtual]} {
        continue
      }
      if {![$clock is_propagated]} {
        puts "FLAT REFERENCE $name ideal"
        continue
      }

      set own {}
      if {[dict exists $latencies $name]} {
        dict for {pin corners} [dict get $latencies $name] {
          if {[[$pin instance] parent] eq $top} {
            dict set own $pin $corners
          }
        }
      }
      set times {}
      dict for {pin corners} $own {
        dict for {analysis time} $corners {
          dict lappend times $analysis $time
        }
      }
      set means [dict map {analysis values} $times {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
      }]

      set ranked {}
      dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
          continue
        }
        set off 0
        dict for {analysis time} [dict get $rising $name] {
          set off [expr {max($off, abs($time - [dict get $means $analysis]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] [dict get $rising $name]]
      }
      if {[llength $ranked] == 0} {
        puts "FLAT REFERENCE $name none"
        continue
      }

      # One corner is loaded in each session.
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin arrivals
      puts [format "FLAT REFERENCE %s %s arrival %.1f mean %.1f registers %d" $name $pin \
        [sta::time_sta_ui [lindex $arrivals 1]] [sta::time_sta_ui [lindex $means 1]] [dict size $own]]
    }
    exit 0
  }

  # The constraints must have taken every reference given to them.
  foreach key [array names ::clock_arrival::chosen] {
    puts "FLAT REFERENCE IGNORED $key"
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

  # Partition boundaries and top
  set top_starts {}
  set top_ends {}
  foreach pin [all_registers -clock_pins] {
    if {[[$pin instance] parent] eq $top} {
      lappend top_starts $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[[$pin instance] parent] eq $top} {
      lappend top_ends $pin
    }
  }
  sta::redirect_file_begin $prefix.boundary.rpt
  foreach delay {max min} {
    foreach instance $partitions {
      foreach direction {input output} {
        sta::report_line "$instance ${direction}s, $delay"
        report_checks -path_delay $delay -format summary \
          -through [get_pins $instance/* -filter "direction == $direction"]
      }
    }
    sta::report_line "top registers and ports, $delay"
    report_checks -path_delay $delay -format summary \
      -from [concat [all_inputs -no_clocks] $top_starts] -to [concat [all_outputs] $top_ends]
  }
  sta::redirect_file_end

  # A hierarchical pin has no timing vertex, so whether it carries a clock is
  # read from the leaf pins on its net.
  proc on_clock_network {pin} {
    set clock 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      if {[sta::is_clock [$pins next]]} {
        set clock 1
      }
    }
    $pins finish
    return $clock
  }

  # Partition port groups
  # Each port joins the first budget entry of the mode whose name matches, as
  # in the sign-off configuration. Clock ports take no budget and are left out.
  set groups  $::env(FLAT_PORT_GROUPS)
  set members {}
  set ports   {}
  foreach instance $partitions {
    foreach direction {input output} {
      foreach pin [get_pins $instance/* -filter "direction == $direction"] {
        if {[on_clock_network $pin]} {
          continue
        }
        set port [$pin port_name]
        foreach group $groups {
          if {[string match [string map {[ {\[} ] {\]}} $group] $port]} {
            dict lappend members [list $group $direction] $pin
            dict set ports [list $group $direction] $port 1
            break
          }
        }
      }
    }
  }

  sta::redirect_file_begin $prefix.ports.rpt
  foreach group $groups {
    foreach direction {input output} {
      set key [list $group $direction]
      set count [expr {[dict exists $ports $key] ? [dict size [dict get $ports $key]] : 0}]
      foreach delay {max min} {
        sta::report_line "GROUP $group $direction $delay ports $count"
        if {$count > 0} {
          report_checks -path_delay $delay -format summary -through [dict get $members $key]
        }
      }
    }
  }
  sta::redirect_file_end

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

  set setup       [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold        [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_total  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "FLAT RESULT %s %s setup %.1f %.1f %s hold %.1f %.1f %s endpoints %d unannotated %d" \
    $mode $corner $setup $setup_total [worst_endpoint max] $hold $hold_total [worst_endpoint min] \
    [sta::endpoint_count] [expr {$unannotated + $partial}]]
  exit 0
}

# ============================================================================
# All corners and modes
# ============================================================================

set inputs [dict create \
  top_netlist       $::env(FLAT_TOP_NETLIST) \
  partition_netlist $::env(FLAT_PARTITION_NETLIST) \
  partition_config  $::env(FLAT_PARTITION_CONFIG)]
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# python3 reads the TOML and only lists the entries, and every value is
# checked here. Port entries in an included file would bind in an order
# this check can't know, so they stop it.
set reader {
import json
import os
import sys
import tomllib

def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)

config = load(sys.argv[1])
includes = config.get("include", [])
for include in [includes] if isinstance(includes, str) else includes:
    if "port" in load(os.path.join(sys.argv[2], include)).get("timing", {}):
        sys.exit(include + " holds port budgets too")
modes = [mode["name"] for mode in config.get("mode", [])]
for entry in config.get("timing", {}).get("port", []):
    for mode in entry.get("modes", modes):
        print(*map(json.dumps, [mode, entry["name"], *entry["input_ns"], *entry["output_ns"]]))
}

set config $::env(FLAT_PARTITION_CONFIG)
if {[catch {exec python3 -c $reader [file normalize $config] $root} text]} {
  puts "FLAT TIMING FAIL: port budgets of $config not read: $text ($label)"
  exit 1
}
set budgets {}
set number {-?[0-9]+(?:\.[0-9]+)?}
foreach line [split $text "\n"] {
  if {![regexp "^\"(\\S+)\" \"(\\S+)\" ($number) ($number) ($number) ($number)\$" $line -> mode group \
          input_min input_max output_min output_max]} {
    puts "FLAT TIMING FAIL: unparsed port budget in $config: '$line' ($label)"
    exit 1
  }
  if {[dict exists $budgets $mode $group]} {
    puts "FLAT TIMING FAIL: port budget $group listed twice for $mode in $config ($label)"
    exit 1
  }
  dict set budgets $mode $group [dict create \
    input  [list $input_min $input_max] \
    output [list $output_min $output_max]]
}

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set failures {}
set figures {}

# Runs one session and returns its log, with every error line and a stopped
# session counted as failures.
proc run_session {label log} {
  global failures threads
  if {[catch {exec [info nameofexecutable] -no_splash -threads $threads -exit [info script] > $log 2>@1}]} {
    lappend failures "$label: sta stopped, see $log"
  }
  if {![file exists $log]} {
    return {}
  }
  set handle [open $log]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^(Error|\[ERROR)} $line]} {
      lappend failures "$label: $line"
    }
  }
  return $lines
}

# Reads a session's port group report into a dict keyed by group, direction
# and delay, with the port count and the worst path of each section.
proc read_port_report {label file} {
  global failures
  if {![file exists $file]} {
    lappend failures "$label: no port report $file"
    return {}
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set sections {}
  set key ""
  foreach line $lines {
    if {[regexp {^GROUP (\S+) (input|output) (max|min) ports (\d+)$} $line -> group direction delay count]} {
      set key [list $group $direction $delay]
      dict set sections $key [dict create ports $count slack "" start "" end ""]
    } elseif {[regexp {^(|Startpoint\s+Endpoint\s+Slack|-+|No paths found\.)$} $line]} {
      continue
    } elseif {$key ne "" && [regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9]+\.[0-9]+)$} $line -> start end slack]} {
      set worst [dict get $sections $key slack]
      if {$worst eq "" || $slack < $worst} {
        dict set sections $key slack $slack
        dict set sections $key start $start
        dict set sections $key end $end
      }
    } else {
      lappend failures "$label: unparsed line in $file: $line"
    }
  }
  return $sections
}

foreach corner {SS FF} {
  foreach mode {func shift} {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode

    # Reference registers
    unset -nocomplain ::env(FLAT_REFERENCES)
    set references {}
    set log $out_dir/${mode}_${corner}_reference.log
    set count [llength $failures]
    foreach line [run_session "$mode $corner" $log] {
      if {[regexp {^FLAT REFERENCE (\S+) (\S+) arrival (\S+) mean (\S+) registers (\d+)$} $line -> clock pin arrival mean registers]} {
        dict set references $clock $pin
        puts [format "FLAT %-5s %s  %-7s reference %s at %.1f ps, mean of %d top registers %.1f ps" \
          $mode $corner $clock $pin $arrival $registers $mean]
      } elseif {[regexp {^FLAT REFERENCE (\S+) none$} $line -> clock]} {
        lappend failures "$mode $corner: no register of the top is clocked by $clock"
      } elseif {[regexp {^FLAT REFERENCE (\S+) ideal$} $line -> clock]} {
        puts [format "FLAT %-5s %s  %-7s ideal, no reference register" $mode $corner $clock]
        dict set references $clock ""
      }
    }
    if {[dict size $references] == 0} {
      lappend failures "$mode $corner: no reference register in $log"
    }
    if {[llength $failures] > $count} {
      continue
    }

    # Timing with those references
    set ::env(FLAT_REFERENCES) [dict filter $references value ?*]
    set prefix $out_dir/${mode}_$corner
    set mode_budgets [expr {[dict exists $budgets $mode] ? [dict get $budgets $mode] : {}}]
    if {[dict size $mode_budgets] == 0} {
      lappend failures "$mode $corner: no port budget for $mode in $config"
    }
    set ::env(FLAT_PORT_GROUPS) [dict keys $mode_budgets]
    file delete $prefix.ports.rpt
    set log $out_dir/${mode}_$corner.log
    set result ""
    foreach line [run_session "$mode $corner" $log] {
      if {[string match "FLAT RESULT *" $line]} {
        set result $line
      } elseif {[regexp {^FLAT REFERENCE IGNORED (\S+?),(\S+)$} $line -> clock pin]} {
        lappend failures "$mode $corner: the constraints measured $clock from $pin, not from the reference given"
      }
    }
    if {![regexp {^FLAT RESULT (\S+) (\S+) setup (\S+) (\S+) (\S+) hold (\S+) (\S+) (\S+) endpoints (\d+) unannotated (\d+)$} \
            $result -> - - setup setup_total setup_end hold hold_total hold_end endpoints unannotated]} {
      lappend failures "$mode $corner: no result in $log"
      continue
    }
    puts [format "FLAT %-5s %s  setup %8.1f ps  TNS %9.1f ps  %s" $mode $corner $setup $setup_total $setup_end]
    puts [format "FLAT %-5s %s  hold  %8.1f ps  TNS %9.1f ps  %s" $mode $corner $hold $hold_total $hold_end]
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

    # Port budgets against flat timing
    set sections [read_port_report "$mode $corner" $prefix.ports.rpt]
    set table [list \
      "Port budgets of $config, $mode $corner, against flat slack through the pins of [join $partitions {, }]" "" \
      [format "%-10s %-9s %5s  %-5s %9s %9s  %s" group direction ports check "budget ps" "slack ps" "startpoint  endpoint"]]
    dict for {group budget} $mode_budgets {
      set matched 0
      set complete 1
      foreach direction {input output} {
        set slacks {}
        foreach delay {max min} check {setup hold} side {1 0} {
          set key [list $group $direction $delay]
          if {![dict exists $sections $key]} {
            lappend failures "$mode $corner: no section '$key' in $prefix.ports.rpt"
            set complete 0
            continue
          }
          set ports [dict get $sections $key ports]
          set limit [expr {1000.0 * [lindex [dict get $budget $direction] $side]}]
          if {$ports == 0} {
            lappend table [format "%-10s %-9s %5d  %-5s %9.0f %9s" $group $direction 0 $check $limit -]
            continue
          }
          set matched 1

          # A constant or an exception can leave ports with no timed path,
          # which is reported and is no failure.
          set slack [dict get $sections $key slack]
          if {$slack eq ""} {
            dict set slacks $check "no path"
            lappend table [format "%-10s %-9s %5d  %-5s %9.0f %9s" $group $direction $ports $check $limit "no path"]
            continue
          }
          dict set slacks $check [format "%.1f ps" $slack]
          lappend table [format "%-10s %-9s %5d  %-5s %9.0f %9.1f  %s  %s" $group $direction $ports $check $limit \
            $slack [dict get $sections $key start] [dict get $sections $key end]]
        }
        if {[dict size $slacks] == 2} {
          puts [format "FLAT %-5s %s  %-7s %-6s %4d ports  budget %4.0f ps  setup %10s  hold %10s" \
            $mode $corner $group $direction $ports [expr {1000.0 * [lindex [dict get $budget $direction] 1]}] \
            [dict get $slacks setup] [dict get $slacks hold]]
        }
      }
      if {$complete && !$matched} {
        lappend failures "$mode $corner: port budget $group matches no port of the partition"
      }
    }
    set handle [open $prefix.budgets.rpt w]
    puts $handle [join $table "\n"]
    close $handle
  }
}

if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL: [join $failures {; }] ($label)"
  exit 1
}
puts "FLAT TIMING PASS: worst slack in ps [join $figures {, }] ($label)"
exit 0
