# ============================================================================
# check_targets.tcl
# Specification targets that sign-off does not measure
# ============================================================================
#
# openroad -exit -no_init scripts/check_targets.tcl with the environment:
#   TARGETS_LEVEL       partition or top
#   TARGETS_DB          placed or later database of the level
#   TARGETS_START_DB    partition only: database before placement, for the
#                       starting utilization
#   TARGETS_CTS_DB      database of the level with a built clock tree
#   TARGETS_VIEWS       top only: folder of the partition's timing views
# Clock figures come from one session for each corner, which the script
# starts itself with TARGETS_CORNER set.

set level    $::env(TARGETS_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set root     [file normalize [file dirname [info script]]/..]

# Specification limits
set slvt_limit        28.0
set start_utilization 53.0
set start_tolerance   1.0
set channel_limit     12.0
set insertion_budget  300.0
# The specification gives no tolerance for the balance of the top's trees
# against their target; one setup uncertainty is used.
set balance_tolerance 30.0

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}
proc pass {message} {
  puts "PASS  $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Taps, end caps, fill and decap are physical only and are not counted as
# cells.
proc physical_only {master} {
  return [expr {[$master getType] ni {CORE} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc read_level_libraries {corner} {
  global platform level
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
      read_liberty [lindex $lib 0]
    }
  }
  if {$level eq "partition"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  } else {
    read_liberty $::env(TARGETS_VIEWS)/anther_partition_[string tolower $corner].lib
  }
}

# ============================================================================
# Clock tree at one corner
# ============================================================================

if {[info exists ::env(TARGETS_CORNER)]} {
  set corner $::env(TARGETS_CORNER)
  read_db $::env(TARGETS_CTS_DB)
  read_level_libraries $corner
  set ::clock_tree_built 1
  read_sdc $root/flow/sdc/anther_[expr {$level eq "top" ? "mmu" : "partition"}].sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  report_worst_slack -max

  # Rising arrival at a clock pin, in ps
  proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  # Own registers only: the partitions' and SRAMs' clock pins are left out.
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[regexp {^(anther_partition|fakeram|fakeregfile)} [[[$pin instance] cell] name]]} continue
      set min [arrival $pin min]
      set max [arrival $pin max]
      if {$min eq "" || $max eq ""} continue
      lappend early $min
      lappend late $max
    }
    if {[llength $late] == 0} {
      puts "CLOCK RESULT $corner $name registers 0"
      continue
    }
    set total 0.0
    foreach min $early max $late {
      set total [expr {$total + ($min + $max) / 2.0}]
    }
    set mean [expr {$total / [llength $late]}]
    puts [format "CLOCK RESULT %s %s registers %d min %.1f max %.1f mean %.1f skew %.1f" $corner $name \
      [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
  }

  foreach port {clk axi_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      puts "CLOCK FANOUT $corner $port [llength [[$bterm getNet] getITerms]]"
    }
  }

  # Latency at the partitions' clock pins
  if {$level eq "top"} {
    foreach instance {u_part_nw u_part_ne u_part_sw u_part_se} {
      set pin [get_pins $instance/clk]
      puts [format "CLOCK PIN %s %s min %.1f max %.1f" $corner $instance [arrival $pin min] [arrival $pin max]]
    }
  }
  exit 0
}

# ============================================================================
# Cells, threshold mix and utilization
# ============================================================================

foreach variable {TARGETS_DB TARGETS_CTS_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "missing input $variable '[expr {[info exists ::env($variable)] ? $::env($variable) : ""}]'"
  }
}
if {![file exists $::env(TARGETS_DB)]} {
  puts "TARGETS FAIL $level: [join $failures {; }]"
  exit 1
}

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]

set cells 0
set slvt 0
set physical 0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[physical_only $master]} {
    incr physical
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  fail "cells: no standard cell in $::env(TARGETS_DB)"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set figure [format "SLVT %.1f%% (%d of %d cells, %d taps, end caps and fill not counted)" $share $slvt $cells $physical]
  if {$share > $slvt_limit} {
    fail "$figure, above $slvt_limit%"
  } else {
    pass $figure
  }
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "partition"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "NOTE  utilization %.1f%% (cells and macros over the core) in %s" $utilization [file tail $::env(TARGETS_DB)]]
} else {
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  puts [format "NOTE  utilization %.1f%% (cells over the core outside the partitions) in %s" $utilization [file tail $::env(TARGETS_DB)]]
}

# Starting utilization, counted on the database before placement
if {$level eq "partition"} {
  set start_db [expr {[info exists ::env(TARGETS_START_DB)] ? $::env(TARGETS_START_DB) : ""}]
  if {![file exists $start_db]} {
    fail "utilization: missing database before placement '$start_db'"
  } else {
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_db
    set start_block [[$start getChip] getBlock]
    set start_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![physical_only $master]} {
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set start_core [$start_block getCoreArea]
    set start_util [expr {100.0 * $start_area / ([um [$start_core dx]] * [um [$start_core dy]])}]
    set figure [format "starting utilization %.1f%% in %s" $start_util [file tail $start_db]]
    if {abs($start_util - $start_utilization) > $start_tolerance} {
      fail "$figure, not $start_utilization +/- $start_tolerance%"
    } else {
      pass $figure
    }
  }
}

# ============================================================================
# Pin sides and channels
# ============================================================================

set die [$block getDieArea]
proc wanted_side {name} {
  global level
  if {$level eq "partition"} {
    return west
  }
  if {$name in {clk axi_clk}} {
    return south
  }
  if {[regexp {^(ing_|pfc_)} $name]} {
    return north
  }
  return south
}

set pins 0
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [wanted_side [$bterm getName]]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr wrong
    if {$wrong <= 5} { fail "pin sides: [$bterm getName] is not placed" }
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      incr pins
      set on [dict create \
        west  [expr {[$box xMin] <= [$die xMin]}] \
        east  [expr {[$box xMax] >= [$die xMax]}] \
        south [expr {[$box yMin] <= [$die yMin]}] \
        north [expr {[$box yMax] >= [$die yMax]}]]
      if {![dict get $on $side]} {
        incr wrong
        if {$wrong <= 5} { fail "pin sides: [$bterm getName] is not on the $side edge" }
      }
    }
  }
}
if {$pins == 0} {
  fail "pin sides: no pin shape"
} elseif {$wrong > 0} {
  fail "pin sides: $wrong of $pins pin shapes off their edge"
} else {
  pass "pin sides: $pins pin shapes on their edges"
}

if {$level eq "top"} {
  set boxes [dict create]
  foreach inst $macros {
    dict set boxes [$inst getName] [$inst getBBox]
  }
  if {[llength [dict keys $boxes u_part_*]] != 4} {
    fail "channels: [llength [dict keys $boxes u_part_*]] partitions placed, not 4"
  } else {
    set widths [dict create \
      "spine north"  [um [expr {[[dict get $boxes u_part_ne] xMin] - [[dict get $boxes u_part_nw] xMax]}]] \
      "spine south"  [um [expr {[[dict get $boxes u_part_se] xMin] - [[dict get $boxes u_part_sw] xMax]}]] \
      "channel west" [um [expr {[[dict get $boxes u_part_nw] yMin] - [[dict get $boxes u_part_sw] yMax]}]] \
      "channel east" [um [expr {[[dict get $boxes u_part_ne] yMin] - [[dict get $boxes u_part_se] yMax]}]]]
    set figures {}
    dict for {name width} $widths {
      lappend figures [format "%s %.2f um" $name $width]
      if {$width < 0 || $width > $channel_limit} {
        fail [format "channels: %s is %.2f um, above %.0f um" $name $width $channel_limit]
      }
    }
    pass "channels: [join $figures {, }]"
  }
}

# ============================================================================
# Clock trees at SS and FF
# ============================================================================

set cts_db [expr {[info exists ::env(TARGETS_CTS_DB)] ? $::env(TARGETS_CTS_DB) : ""}]
set clock_results [dict create]
if {[file exists $cts_db]} {
  set ::env(TARGETS_CTS_DB) [file normalize $cts_db]
  foreach corner {SS FF} {
    set log [file rootname $cts_db]_targets_$corner.log
    if {[info exists ::env(TARGETS_OUT)]} {
      file mkdir $::env(TARGETS_OUT)
      set log $::env(TARGETS_OUT)/${level}_clock_$corner.log
    }
    set ::env(TARGETS_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -no_splash -threads $threads [info script] > $log 2>@1}]} {
      fail "clock tree $corner: openroad stopped, see $log"
      continue
    }
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^CLOCK RESULT (\S+) (\S+) registers (\d+) min (\S+) max (\S+) mean (\S+) skew (\S+)$} $line \
             -> - clock count min max mean skew]} {
        dict set clock_results $corner $clock [dict create count $count min $min max $max mean $mean skew $skew]
      } elseif {[regexp {^CLOCK RESULT (\S+) (\S+) registers 0$} $line -> - clock]} {
        fail "clock tree $corner: no register on $clock"
      } elseif {[regexp {^CLOCK FANOUT (\S+) (\S+) (\d+)$} $line -> - port fanout]} {
        dict set clock_results $corner fanout $port $fanout
      } elseif {[regexp {^CLOCK PIN (\S+) (\S+) min (\S+) max (\S+)$} $line -> - instance min max]} {
        dict set clock_results $corner pins $instance [dict create min $min max $max]
      }
    }
    close $handle
    unset ::env(TARGETS_CORNER)
    if {![dict exists $clock_results $corner clk]} {
      fail "clock tree $corner: no result for clk in $log"
    }
  }

  # A tree is built when each clock port drives a few buffers, not the sinks.
  if {[dict exists $clock_results SS fanout]} {
    dict for {port fanout} [dict get $clock_results SS fanout] {
      if {$fanout > 16} {
        fail "clock tree: $port drives $fanout pins directly in [file tail $cts_db], no tree is built"
      }
    }
  }
}

proc clock_figure {corner clock} {
  global clock_results
  set result [dict get $clock_results $corner $clock]
  return [format "%s %s insertion %.0f to %.0f ps, skew %.0f ps" $clock $corner \
    [dict get $result min] [dict get $result max] [dict get $result skew]]
}

# Partition: its own insertion from the clk pin
if {$level eq "partition" && [dict exists $clock_results SS clk]} {
  foreach corner {SS FF} {
    if {[dict exists $clock_results $corner clk]} {
      puts "NOTE  [clock_figure $corner clk]"
    }
  }
  set insertion [dict get $clock_results SS clk max]
  if {$insertion > $insertion_budget} {
    fail [format "insertion at SS %.0f ps, above the budget of %.0f ps" $insertion $insertion_budget]
  } else {
    pass [format "insertion at SS %.0f ps, within %.0f ps" $insertion $insertion_budget]
  }
}

# Top: clk and axi_clk registers against the partition pin latency plus the
# insertion that the partition's view gives at that corner
#
# The view's early and late clock tree paths bound the partition's register
# arrivals, so its insertion is taken as their mean. The top's trees are
# balanced when the mean of their registers' arrivals lies within the
# tolerance of that target. Their spread is reported beside it.
if {$level eq "top"} {
  foreach corner {SS FF} {
    if {![dict exists $clock_results $corner clk] || ![dict exists $clock_results $corner pins]} continue
    set view $::env(TARGETS_VIEWS)/anther_partition_[string tolower $corner].lib
    set handle [open $view]
    set text [read $handle]
    close $handle
    set view_paths {}
    foreach side {min max} {
      set pattern [format {pin\("?clk"?\)\s*\{.*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
      if {[regexp $pattern $text -> value]} {
        dict set view_paths $side $value
      }
    }
    if {[dict size $view_paths] != 2} {
      fail "clock tree $corner: no min and max clock tree paths on clk in $view"
      continue
    }
    set view_insertion [expr {([dict get $view_paths min] + [dict get $view_paths max]) / 2.0}]
    set pin_latency {}
    dict for {instance figures} [dict get $clock_results $corner pins] {
      lappend pin_latency [expr {([dict get $figures min] + [dict get $figures max]) / 2.0}]
    }
    set pin_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$pin_latency]] / [llength $pin_latency]}]
    set target [expr {$pin_mean + $view_insertion}]
    puts [format "NOTE  %s target %.0f ps: partition pins %s ps (mean %.0f) plus the view's insertion %.0f ps (%.0f to %.0f)" \
      $corner $target [join [lmap value $pin_latency {format %.0f $value}] /] $pin_mean $view_insertion \
      [dict get $view_paths min] [dict get $view_paths max]]
    foreach clock {clk axi_clk} {
      if {![dict exists $clock_results $corner $clock]} {
        fail "clock tree $corner: no $clock registers"
        continue
      }
      set result [dict get $clock_results $corner $clock]
      set offset [expr {[dict get $result mean] - $target}]
      set figure "[clock_figure $corner $clock], [format {mean %.0f ps, %+.0f ps from the target} [dict get $result mean] $offset]"
      if {abs($offset) > $balance_tolerance} {
        fail "$figure, beyond $balance_tolerance ps"
      } else {
        pass $figure
      }
    }
    if {[dict exists $clock_results $corner axi_clk]} {
      puts [format "NOTE  %s skew between the trees: axi_clk mean minus clk mean %+.0f ps" $corner \
        [expr {[dict get $clock_results $corner axi_clk mean] - [dict get $clock_results $corner clk mean]}]]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  puts "TARGETS FAIL $level: [join $failures {; }]"
  exit 1
}
puts [format "TARGETS PASS %s: SLVT %.1f%%, pin sides, clock trees at SS and FF" $level $share]
exit 0
