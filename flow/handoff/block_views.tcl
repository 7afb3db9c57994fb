# ============================================================================
# block_views.tcl
# Block abstract and one corner's timing model
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)

set corner $::env(VIEW_CORNER)
set output $::env(HANDOFF_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow [file dirname [file dirname [file normalize [info script]]]]

read_db $::env(HANDOFF_DB)

set design [[ord::get_db_block] getName]
file mkdir $output

# ----------------------------------------------------------------------------
# One corner in this session
# ----------------------------------------------------------------------------

# With several corners loaded the fast view takes the slow clock-to-output
# and hides hold misses, so each corner has its own session.
if {$corner ni {ss tt ff}} {
  error "block views: VIEW_CORNER must be ss, tt or ff, not $corner"
}
source $flow/top/top_corners.tcl
read_top_corners [list $corner]

# write_timing_model folds an input's driving cell into every arc, which
# the chip would count again at its own driver, so the constraints are read
# with set_driving_cell made a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------

set view $output/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
source $flow/scripts/view_limits.tcl
add_view_transition_limit $view \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_?VT_[string toupper $corner]_nldm_2*.lib*]

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# The chip routes around the block, so every occupied layer is obstructed
# whole.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
