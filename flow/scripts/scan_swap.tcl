# ============================================================================
# scan_swap.tcl
# Swap every flop for its mux-scan twin
# ============================================================================

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $::env(PARTITION_BUILD)/reports
set report [open $::env(PARTITION_BUILD)/reports/scan_swap.rpt w]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: port scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# DFFHQNxN and SDFHxN share the QN polarity, so the data path is unchanged.
# SE joins scan_en. Until the chains are stitched by location, SI joins the
# flop's own QN, so that every scan input is timed and loaded as in a chain.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan_swap: no scan twin $twin for [$inst getName]"
  }

  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  dict incr swapped "$name -> $twin"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A sequential cell without a scan twin would leave a hole in the chains
set problems {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match ICG* $name]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_en} {
      lappend problems "clock gate [$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    lappend problems "[$inst getName] ($name) has no scan twin"
  }
}

puts $report "Swapped flops"
set total 0
dict for {pair count} $swapped {
  puts $report [format "  %-48s %6d" $pair $count]
  incr total $count
}
puts $report [format "  %-48s %6d" total $total]
puts $report [format "Clock gates on scan_en %6d" $gates]
foreach problem $problems {
  puts $report "  FAIL $problem"
}
close $report

if {$total == 0} {
  error "scan_swap: no flop was swapped"
}
if {[llength $problems]} {
  error "scan_swap: [llength $problems] problems, first: [lindex $problems 0]"
}

write_db $::env(STAGE_OUTPUT)
