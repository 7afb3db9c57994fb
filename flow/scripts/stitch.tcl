# ============================================================================
# stitch.tcl
# Scan chains stitched by location
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)
read_libraries
read_constraints $::env(PARTITION_SDC)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(PARTITION_BUILD)/reports
file mkdir $reports

unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

set chain_count   4
set port_buffer   BUFx4_ASAP7_75t_R
set strip_width   [expr {round(2.16 * $dbu)}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Spare flops keep SI and SE tied low and stay out of the chains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
  error "stitch: only [llength $flops] scan flops found"
}

# The placement stage left every SI on the flop's own output, some through
# repair buffers. Those are taken off, and buffers left without a load go.
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach entry $flops {
  set inst [lindex $entry 0]
  [$inst findITerm SI] disconnect
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    error "stitch: [$inst getName] has no scan enable"
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set out [output_iterm $inst]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops are cut into horizontal bands of equal count, one a chain, ordered
# like the chains' pins. Each chain runs east through the half of its band
# nearer the pins and comes back west through the other half, in strips of
# 2.16 um walked up and down, so it starts and ends at the west edge.
proc pin_y {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pins_y 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pins_y [expr {$pins_y + [pin_y "scan_in\[$chain\]"] + [pin_y "scan_out\[$chain\]"]}]
  lappend chain_order [list $chain [expr {[pin_y "scan_in\[$chain\]"] + [pin_y "scan_out\[$chain\]"]}]]
}
set pins_y [expr {$pins_y / (2 * $chain_count)}]
set chain_order [lmap entry [lsort -integer -index 1 $chain_order] {lindex $entry 0}]

proc strip_walk {entries ascending} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set strip [expr {$x / $::strip_width}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer -increasing -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

set by_y  [lsort -integer -index 2 $flops]
set total [llength $by_y]
set chains [dict create]
set first 0
for {set band 0} {$band < $chain_count} {incr band} {
  set last  [expr {($band + 1) * $total / $chain_count}]
  set members [lrange $by_y $first [expr {$last - 1}]]
  set first $last

  set half   [expr {[llength $members] / 2}]
  set low    [lrange $members 0 [expr {$half - 1}]]
  set high   [lrange $members $half end]
  set band_y [lindex [lindex $members $half] 2]
  if {$band_y < $pins_y} {
    set out_half $high
    set back_half $low
  } else {
    set out_half $low
    set back_half $high
  }
  dict set chains [lindex $chain_order $band] \
    [concat [strip_walk $out_half 1] [strip_walk $back_half 0]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc place_near_pin {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {[$box xMax] + round(1.0 * $::dbu)}] [$box yMin]
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $port_buffer]
set report [open $reports/scan_chains.rpt w]
puts $report "Scan chains, stitched by location"
puts $report ""
puts $report "SDFH drives QN only, so every flop inverts the chain. After the shift"
puts $report "of n bits, scan_out shows scan_in inverted when the chain length is odd."
puts $report ""
puts $report [format "%-6s %6s %-9s %-44s %s" chain flops scan_out "first flop" "last flop"]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $chains $chain]

  # Scan input buffer
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  if {[llength [$in_net getITerms]]} {
    error "stitch: scan_in\[$chain\] already has loads"
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  place_near_pin $in_buffer $in_term
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $previous

  # Flops in order
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }

  # Scan output buffer; the port leaves the tie net that it shared in the RTL
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$out_term getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
      }
    }
    $out_term disconnect
  }
  set out_net [$block findNet "scan_out\[$chain\]"]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  } elseif {[llength [$out_net getITerms]] || [llength [$out_net getBTerms]]} {
    error "stitch: net scan_out\[$chain\] is already in use"
  }
  $out_term connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  place_near_pin $out_buffer $out_term
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  set polarity [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report [format "%-6d %6d %-9s %-44s %s" $chain [llength $members] $polarity \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  dict set lengths $chain [llength $members]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set problems {}
set sizes [dict values $lengths]
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
  lappend problems "chain lengths differ by more than one: $sizes"
}
set unstitched 0
foreach entry $flops {
  if {[[[lindex $entry 0] findITerm SI] getNet] eq "NULL"} { incr unstitched }
}
if {$unstitched} {
  lappend problems "$unstitched scan flops have no scan input"
}

# Hop lengths, for the record
set hop_total 0.0
set hop_worst 0.0
dict for {chain members} $chains {
  for {set i 1} {$i < [llength $members]} {incr i} {
    set a [[lindex $members [expr {$i - 1}]] getBBox]
    set b [[lindex $members $i] getBBox]
    set hop [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
    set hop_total [expr {$hop_total + $hop}]
    set hop_worst [expr {max($hop_worst, $hop)}]
  }
}

puts $report ""
puts $report [format "%-40s %10d" "scan flops in chains" [llength $flops]]
puts $report [format "%-40s %10d" "unloaded repair buffers removed" $removed]
puts $report [format "%-40s %10.1f um" "flop to flop distance, total" $hop_total]
puts $report [format "%-40s %10.1f um" "flop to flop distance, longest" $hop_worst]
foreach problem $problems {
  puts $report "FAIL $problem"
}
close $report
if {[llength $problems]} {
  error "stitch: [lindex $problems 0]"
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "stitch: placement is not legal: $message"
}
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "stitch: [llength $unconnected] supply pins off their nets, first: [lindex $unconnected 0]"
}

write_db $::env(STAGE_OUTPUT)
