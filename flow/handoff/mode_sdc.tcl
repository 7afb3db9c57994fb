# ============================================================================
# mode_sdc.tcl
# Stand-alone SDC of one mode
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)

set corners {ss tt ff}
set flow [file dirname [file dirname [file normalize [info script]]]]

read_db $::env(HANDOFF_DB)

set design [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Libraries and parasitics of every corner
# ----------------------------------------------------------------------------

if {$design eq "anther_partition"} {
  source $flow/scripts/partition_setup.tcl
  define_corners {*}$corners
  foreach corner $corners group {WC TC BC} {
    foreach lib [concat $::env(${group}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  source $flow/top/top_corners.tcl
  read_top_corners $corners
}

# The port budgets are set from the mean clock arrival when the SDC is
# read, so the extraction is read first.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/${design}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints, resolved
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {$design eq "anther_partition"} {
  read_constraints $::env(HANDOFF_SDC)
} else {
  read_sdc $::env(HANDOFF_SDC)
}
set output $::env(HANDOFF_OUTPUT)
write_sdc -no_timestamp $output

# ----------------------------------------------------------------------------
# Reasons of the timing exceptions
# ----------------------------------------------------------------------------

# write_sdc drops comments, so the comment above each timing exception of
# the source is copied into the header of the written file.
set original $::env(HANDOFF_SDC)
set channel [open $original]
set header [list "# [file tail $output], written by write_sdc from [file tail $original]" \
                 "# (flow/handoff/mode_sdc.tcl); generated, not to be edited"]
set comment {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*#} $line]} {
    lappend comment $line
    continue
  }
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\M} $line]} {
    if {![llength $comment]} {
      error "sdc: timing exception without a written reason in $original: $line"
    }
    lappend header "#" "# Timing exception of the source and its reason:" {*}$comment "#   $line"
  }
  set comment {}
}
close $channel

set channel [open $output]
set body [read $channel]
close $channel
set channel [open $output w]
puts $channel [join $header \n]
puts -nonewline $channel $body
close $channel
