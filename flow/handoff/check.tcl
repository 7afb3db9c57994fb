#!/usr/bin/env tclsh
# ============================================================================
# check.tcl
# Completeness of one hand-off folder
# ============================================================================

if {[llength $argv] != 1} {
  puts stderr "usage: check.tcl STAGE_FOLDER"
  exit 2
}
set stage [lindex $argv 0]

# Nominal voltage and temperature of the kit's corners
set corners {
  ss {0.63 100}
  tt {0.70 25}
  ff {0.77 0}
}

set failures 0
set checked  0
proc fail {file reason} {
  puts [format "  FAIL  %-36s %s" [file tail $file] $reason]
  incr ::failures
}
proc pass {file} {
  puts [format "  ok    %-36s %12d bytes" [file tail $file] [file size $file]]
}

proc head {file bytes} {
  set channel [open $file]
  set text [read $channel $bytes]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Files of each design
# ----------------------------------------------------------------------------

foreach design {anther_partition anther_mmu} {
  set folder $stage/$design
  puts "$folder"

  set expected [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_shift.sdc]
  foreach corner [dict keys $corners] {
    lappend expected ${design}_$corner.lib ${design}_$corner.spef
  }

  foreach name $expected {
    set file $folder/$name
    incr checked
    if {![file exists $file]} {
      fail $file "missing"
      continue
    }
    if {[file size $file] == 0} {
      fail $file "empty"
      continue
    }

    switch -glob $name {
      *.lib {
        regexp {_([a-z]+)\.lib$} $name all corner
        set text [head $file 4000]
        lassign [dict get $corners $corner] voltage temperature
        if {![regexp "^library \\(${design}_$corner\\)" $text]} {
          fail $file "library is not ${design}_$corner"
          continue
        }
        if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text all found_voltage]
            || $found_voltage != $voltage} {
          fail $file "nominal voltage is not $voltage V"
          continue
        }
        if {![regexp {nom_temperature\s*:\s*(-?[0-9.]+)\s*;} $text all found_temperature]
            || $found_temperature != $temperature} {
          fail $file "nominal temperature is not $temperature C"
          continue
        }
        set channel [open $file]
        set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} [read $channel]]
        close $channel
        if {[llength $cells] != 2 || [lindex $cells 1] ne $design} {
          fail $file "cells are [lmap {all cell} $cells {set cell}], not $design alone"
          continue
        }
      }
      *.lef {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp -line "^MACRO $design\\s*$" $text]} {
          fail $file "no MACRO $design"
          continue
        }
      }
      *.v {
        if {![regexp -line "^module $design\\s*\\(" [head $file 20000]]} {
          fail $file "no module $design"
          continue
        }
      }
      *.spef {
        if {![regexp "\\*DESIGN \"$design\"" [head $file 2000]]} {
          fail $file "*DESIGN is not $design"
          continue
        }
      }
      *.sdc {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp -line {^create_clock } $text]} {
          fail $file "no clock"
          continue
        }
        # Object names are braced and may hold a dollar sign ($_SDFF_)
        regsub -all {\{[^{}]*\}} $text {} bare
        regsub -all -line {^\s*#.*$} $bare {} bare
        if {[regexp -line {^\s*(source|if|set|proc) .*$|^.*\$.*$} $bare line]} {
          fail $file "not resolved: $line"
          continue
        }
      }
    }
    pass $file
  }
}

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

set manifest $stage/manifest.rst
puts "$stage"
incr checked
if {![file exists $manifest]} {
  fail $manifest "missing"
} elseif {[file size $manifest] == 0} {
  fail $manifest "empty"
} else {
  pass $manifest
}

if {$failures} {
  puts "hand-off check: FAIL, $failures of $checked files in $stage"
  exit 1
}
puts "hand-off check: pass, $checked files in $stage"
