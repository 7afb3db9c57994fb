# ============================================================================
# top_checks.tcl
# Supply pin check shared by the stages
# ============================================================================

# Fails when any supply pin of any instance sits on no net.
proc check_supply_pins { } {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
}
