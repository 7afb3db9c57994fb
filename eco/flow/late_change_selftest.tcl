# ============================================================================
# late_change_selftest.tcl
# One late change ECO check on a bad input
# ============================================================================

source [file dirname [info script]]/late_change_checks.tcl

read_db $::env(SELFTEST_DATABASE)

set block      [ord::get_db_block]
set held_cells [held_cell_table $block]
set input      $::env(SELFTEST_INPUT)

# Only a session that routed can give the router's own count, so the
# block's DRC markers stand in for it. The route_markers case first
# replaces those markers with the ones of the report.
switch $::env(SELFTEST_CHECK) {
  plan {
    source $input
    check_new_nets $block
  }
  metal_plan {
    set net_signature [net_signature_table $block]
    refuse_new_cells
    source $input
    check_new_nets $block
    check_frozen_nets $block $net_signature
    check_base_cells $block $held_cells
  }
  frozen_cells {
    source $input
    check_frozen_cells $block $held_cells
  }
  route {
    check_route_violations $block $input [[$block findMarkerCategory DRC] getMarkerCount]
  }
  route_markers {
    odb::dbMarkerCategory_destroy [$block findMarkerCategory DRC]
    odb::dbMarkerCategory_fromTR [$block getChip] DRC $input
    check_route_violations $block $input [[$block findMarkerCategory DRC] getMarkerCount]
  }
  default {
    error "selftest: no check $::env(SELFTEST_CHECK)"
  }
}

puts "selftest: $::env(SELFTEST_CHECK) passed $input"
