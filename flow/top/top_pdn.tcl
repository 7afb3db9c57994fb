# ============================================================================
# top_pdn.tcl
# Block supply grid and partition connections
# ============================================================================

set_thread_count $::env(TOP_THREADS)

read_db $::env(TOP_FLOORPLAN_ODB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine, channel and strip grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 straps are cut at the partitions, which own those
# layers. M7 runs over the whole block and feeds the partitions' M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.800 -offset 2.000

# M8 and M9 carry no signals, so their straps stand at the M5 pitch. At the
# M7 pitch of 10.8 um the partitions' static drop read 1.8%, too close to
# the top's 2.0%, and 1.4% at 5.4 um (own analysis with 75 mW a partition).
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 0.400 -pitch 5.400 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 0.400 -pitch 5.400 -offset 4.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at the default cut pitch break the deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partition connections
# ----------------------------------------------------------------------------

# Over the partitions M7 stands at half the block's pitch, 5.4 um, in line
# with the block's straps. Sign-off's drop analysis draws each partition's
# current (75 mW) from its M6 pins, and nearly all of the drop lay along
# those pins between two M7 straps: with M6 taken as ideal it fell from
# 2.12% to 0.08%, with M7 ideal only to 1.95%. At 5.4 um the drop read 1.00%
# on VDD and 0.77% on VSS (partition power alone, the routed top's grid
# otherwise), against 2.12% and 2.18% at 10.8 um (run route-top-repeaters).
# The spine and channel keep 10.8 um, since their M7 carries the long
# buses between the rows.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells anther_partition \
  -orient {R0 MY} -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.096 -pitch 5.400 -offset 2.000
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/top_checks.tcl
check_supply_pins

# Every partition must take M6-M7 vias from the M7 straps on both nets.
foreach net_name {VDD VSS} {
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via == "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] == "M6"} {
        lappend cuts [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "anther_partition"} {
      continue
    }
    set box [$inst getBBox]
    set reached 0
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
        incr reached
      }
    }
    if {$reached == 0} {
      error "[$inst getName] has no M6-M7 via on $net_name"
    }
    puts [format "%-10s %-3s %6d M6-M7 vias" [$inst getName] $net_name $reached]
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $::env(TOP_PDN_ODB)
