# ============================================================================
# extract.tcl
# Hand-off parasitics of one final database
# ============================================================================

read_db $::env(HANDOFF_DB)

set design [[ord::get_db_block] getName]
set output $::env(HANDOFF_OUTPUT)
file mkdir $output

# The kit has one rule set and no corner scaling, so one extraction is
# written once and copied to every corner's name.
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set first [lindex $::env(HANDOFF_CORNERS) 0]
write_spef $output/${design}_$first.spef
foreach corner [lrange $::env(HANDOFF_CORNERS) 1 end] {
  file copy -force $output/${design}_$first.spef $output/${design}_$corner.spef
}
