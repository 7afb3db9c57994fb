# ============================================================================
# top_pins.tcl
# Block pin edges for the pin placer
# ============================================================================

set pin_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# North and south groups
# ----------------------------------------------------------------------------

set clock_ports {clk axi_clk}
set north_ports {}
set south_ports {}
foreach bterm [$pin_block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  if {[regexp {^(ing_valid|ing_desc|ing_ready|pfc_xoff)\[} $name]} {
    lappend north_ports $name
  } else {
    lappend south_ports $name
  }
}

set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The clock pins are fixed at the foot of the spine, and 2 um either side of
# them stays free so that the trunk leaves the edge without a detour.
set clock_xs {}
foreach name $clock_ports {
  set bterm [$pin_block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend clock_xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
}
set clock_xs [lsort -real $clock_xs]
set pin_excludes [list \
  -exclude left:* -exclude right:* \
  -exclude bottom:[format %.3f [expr {[lindex $clock_xs 0] - 2.0}]]-[format %.3f [expr {[lindex $clock_xs end] + 2.0}]]]

set north_count [llength $north_ports]
set south_count [expr {[llength $south_ports] + [llength $clock_ports]}]
