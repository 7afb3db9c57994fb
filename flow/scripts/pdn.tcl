# ============================================================================
# pdn.tcl
# Partition power grid on M1, M2, M5 and M6
# ============================================================================

source $::env(PARTITION_SCRIPTS)/partition_setup.tcl

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(PARTITION_BUILD)/reports
set report [open $::env(PARTITION_BUILD)/reports/pdn.rpt w]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M6 straps sit midway between two withheld bands, VDD in every seventh
# band period and VSS in the period after it. The offset is to the strap's
# centre line.
set period_height [expr {$band_period * $m6_pitch}]
set strap_pitch   [expr {$strap_periods * $period_height}]
set strap_spacing [expr {$period_height - $strap_width}]
set core_low      [expr {[[$block getCoreArea] yMin] / double($dbu)}]
proc strap_centre {period} {
  return [m6_track_y [expr {$period * $::band_period + ($::band_first - 1) / 2.0}]]
}
set period 0
while {[strap_centre $period] - $strap_width / 2 < $core_low} {
  incr period $strap_periods
}
set strap_offset [expr {[strap_centre $period] - $core_low}]

# M5 pairs stand 2.7 um apart. Rows stop at the SRAM halos, so a rail end
# can lie one strap pitch past its last via, and at 5.4 um the clock buffers
# there dropped 1.0% on VSS. Every record SRAM is also crossed by three pairs.
set m5_pitch 2.7

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# SRAM supply pins are M4 bars across the macro, met by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# pdngen trims straps at routing obstructions, so the bands are lifted while
# the grid is built and laid again after it.
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach band $bands {
  odb::dbObstruction_create $block $m6 {*}$band
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set problems {}

# No strap or via on M6 enters a withheld band
if {![llength $bands]} {
  lappend problems "no withheld M6 band in the floorplan"
}
set m6_straps 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
      incr m6_straps
      foreach band $bands {
        if {[$shape yMin] < [lindex $band 3] && [lindex $band 1] < [$shape yMax]} {
          lappend problems "[$net getName] strap at y [expr {[$shape yMin] / double($dbu)}] enters a withheld band"
          break
        }
      }
    }
  }
}

# Every supply pin is on its net
set unconnected [unconnected_supply_pins]
foreach pin [lrange $unconnected 0 9] {
  lappend problems "$pin is not on its supply net"
}

# Every supply pin reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net grid check: $message"
  }
}

puts $report "Power grid"
puts $report [format "  %-32s %8.3f um" "M5 strap pitch" $m5_pitch]
puts $report [format "  %-32s %8.3f um" "M6 strap pitch" $strap_pitch]
puts $report [format "  %-32s %8.3f um" "M6 strap offset from core" $strap_offset]
puts $report [format "  %-32s %8d" "M6 strap shapes" $m6_straps]
puts $report [format "  %-32s %8d" "withheld M6 bands" [llength $bands]]
puts $report [format "  %-32s %8d" "unconnected supply pins" [llength $unconnected]]
foreach problem $problems {
  puts $report "  FAIL $problem"
}
close $report

if {[llength $problems]} {
  error "pdn: [llength $problems] problems, first: [lindex $problems 0]"
}

write_db $::env(STAGE_OUTPUT)
