# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================
#
# openroad -exit -no_init scripts/check_floorplan.tcl with the environment:
#   CHECK_LEVEL   partition or top
#   CHECK_DB      placed database
#   CHECK_CONFIG  flow settings file (make syntax) of the level
#   CHECK_STAGE   place (chains may be unstitched) or scan (chains stitched)

set level  $::env(CHECK_LEVEL)
set db_path $::env(CHECK_DB)
set config $::env(CHECK_CONFIG)
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}
proc pass {message} {
    puts "PASS  $message"
}

foreach path [list $db_path $config] {
    if {![file exists $path]} {
        puts "FAIL  missing input $path"
        exit 1
    }
}
read_db $db_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings [dict create]
set handle [open $config]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

set limits [dict create \
    partition {top_layer M6 utilization 53 util_max 72 chains 4} \
    top       {top_layer M7 utilization 0  util_max 75 chains 20}]
set wanted [dict get $limits $level]

if {![dict exists $settings MAX_ROUTING_LAYER]} {
    fail "routing layers: MAX_ROUTING_LAYER is not set in $config"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $wanted top_layer]} {
    fail "routing layers: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $wanted top_layer]"
} else {
    pass "routing layers: signals up to [dict get $wanted top_layer]"
}

set top_index [[$tech findLayer [dict get $wanted top_layer]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index} {
            incr high_wires
        }
    }
}
if {$high_wires > 0} {
    fail "routing layers: $high_wires signal shapes above [dict get $wanted top_layer]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
    fail "utilization: no free core area"
} else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set util_max [dict get $wanted util_max]
    if {$utilization > $util_max} {
        fail [format "utilization: %.1f%% of the free core area, above %d%%" $utilization $util_max]
    } else {
        pass [format "utilization: %.1f%% of the free core area (cells %.0f um2, free %.0f um2)" \
            $utilization $cell_area $free_area]
    }
}
if {$level eq "partition"} {
    if {![dict exists $settings CORE_UTILIZATION]} {
        fail "utilization: CORE_UTILIZATION is not set in $config"
    } elseif {[dict get $settings CORE_UTILIZATION] != [dict get $wanted utilization]} {
        fail "utilization: starting utilization [dict get $settings CORE_UTILIZATION], not [dict get $wanted utilization]"
    } else {
        pass "utilization: starting utilization [dict get $wanted utilization]%"
    }
}

# ----------------------------------------------------------------------------
# Die edges and pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc edge_of {box} {
    global die
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return $sides
}

proc wanted_side {name} {
    global level
    if {$level eq "partition"} {
        return west
    }
    if {[regexp {^(ing_|pfc_)} $name]} {
        return north
    }
    if {[regexp {^(clk|axi_clk)$} $name]} {
        return ""
    }
    return south
}

proc withheld_bands {} {
    global block
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    return [lsort -integer -index 0 $bands]
}

set bands [withheld_bands]
set pins_checked 0
set pins_wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [wanted_side $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins_checked
            set layer [[$box getTechLayer] getName]
            set sides [edge_of $box]
            if {$side ne "" && $side ni $sides} {
                incr pins_wrong
                if {$pins_wrong <= 10} { fail "pin sides: $name on {$sides}, not $side" }
            }
            if {$level eq "partition" && $layer ni {M4 M6}} {
                incr pins_wrong
                if {$pins_wrong <= 10} { fail "pin sides: $name on $layer, not M4 or M6" }
            }
            if {$layer eq "M6"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach band $bands {
                    if {$centre >= [lindex $band 0] && $centre <= [lindex $band 1]} {
                        incr pins_wrong
                        if {$pins_wrong <= 10} { fail "pin sides: $name lies on a withheld M6 track" }
                    }
                }
            }
        }
    }
}
if {$pins_checked == 0} {
    fail "pin sides: no placed signal pin"
} elseif {$pins_wrong == 0} {
    pass "pin sides: $pins_checked pin shapes on their edges and layers"
}

# ----------------------------------------------------------------------------
# Withheld M6 tracks
# ----------------------------------------------------------------------------

if {$level eq "partition"} {
    # Count the M6 routing tracks whose centre lies in a band.
    set grid [$block findTrackGrid [$tech findLayer M6]]
    set tracks {}
    if {$grid ne "NULL"} {
        set tracks [$grid getGridY]
    }
    set withheld 0
    foreach y $tracks {
        foreach band $bands {
            if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
                incr withheld
                break
            }
        }
    }
    set full_width 1
    set gaps {}
    set previous ""
    foreach band $bands {
        if {[lindex $band 2] > [$die xMin] || [lindex $band 3] < [$die xMax]} {
            set full_width 0
        }
        if {$previous ne ""} {
            lappend gaps [expr {[lindex $band 0] - $previous}]
        }
        set previous [lindex $band 0]
    }
    set share [expr {[llength $tracks] > 0 ? double($withheld) / [llength $tracks] : 0}]
    if {[llength $tracks] == 0} {
        fail "withheld M6: no M6 track grid"
    } elseif {[llength $bands] == 0} {
        fail "withheld M6: no M6 routing blockage"
    } elseif {$share < 0.32 || $share > 0.35} {
        fail [format "withheld M6: %d of %d tracks withheld (%.1f%%), not a third" $withheld [llength $tracks] [expr {100 * $share}]]
    } elseif {!$full_width} {
        fail "withheld M6: a band does not span the partition's width"
    } elseif {[llength $gaps] > 0 && [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] > 2 * $dbu / 1000} {
        fail "withheld M6: bands are not evenly spaced"
    } else {
        pass [format "withheld M6: %d of %d tracks in %d bands (%.1f%%)" $withheld [llength $tracks] [llength $bands] [expr {100 * $share}]]
    }
}

# ----------------------------------------------------------------------------
# Macros, orientation and keep-outs
# ----------------------------------------------------------------------------

set macro_orient [dict create]
if {$level eq "partition"} {
    foreach inst $macros {
        dict set macro_orient [$inst getName] {R0 MX}
    }
    if {[llength $macros] != 10} {
        fail "macros: [llength $macros] macros, not 10"
    }
} else {
    dict set macro_orient u_part_nw MY
    dict set macro_orient u_part_sw MY
    dict set macro_orient u_part_ne R0
    dict set macro_orient u_part_se R0
    if {[llength $macros] != 4} {
        fail "macros: [llength $macros] partitions, not 4"
    }
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {![dict exists $macro_orient $name]} {
        fail "macro orientation: unexpected macro $name"
    } elseif {$orient ni [dict get $macro_orient $name]} {
        fail "macro orientation: $name is $orient, not [dict get $macro_orient $name]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macros: $name lies outside the core"
    }
}

# Every macro keeps a channel of 10 um on its pin side (west in its own frame).
set channel [expr {round(10.0 * $dbu)}]
if {$level eq "partition"} {
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $channel}]
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$obox xMax] > $x0 && [$obox xMin] < [$box xMin] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
                fail "keep-outs: [$other getName] lies in the pin channel of [$inst getName]"
            }
        }
        if {$x0 < [$core xMin]} {
            fail "keep-outs: [$inst getName] has no 10 um channel inside the core"
        }
    }
    pass "keep-outs: checked the pin channels of [llength $macros] macros"
} else {
    # spine and channel widths between the partitions
    set boxes [dict create]
    foreach inst $macros {
        dict set boxes [$inst getName] [$inst getBBox]
    }
    if {[dict size $boxes] == 4} {
        set spine_north [um [expr {[[dict get $boxes u_part_ne] xMin] - [[dict get $boxes u_part_nw] xMax]}]]
        set spine_south [um [expr {[[dict get $boxes u_part_se] xMin] - [[dict get $boxes u_part_sw] xMax]}]]
        set channel_west [um [expr {[[dict get $boxes u_part_nw] yMin] - [[dict get $boxes u_part_sw] yMax]}]]
        set channel_east [um [expr {[[dict get $boxes u_part_ne] yMin] - [[dict get $boxes u_part_se] yMax]}]]
        foreach {what width} [list "spine north" $spine_north "spine south" $spine_south \
                                   "channel west" $channel_west "channel east" $channel_east] {
            if {$width < 0 || $width > 12.0} {
                fail [format "keep-outs: %s is %.2f um, not 0 to 12 um" $what $width]
            } else {
                pass [format "keep-outs: %s %.2f um" $what $width]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------

set plain_flops 0
set scan_flops 0
set loose_enable 0
set chain_inputs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain_flops
        if {$plain_flops <= 5} { fail "chains: [$inst getName] is a plain $master" }
    } elseif {[regexp {^SDF} $master]} {
        incr scan_flops
        set se_net [[$inst findITerm SE] getNet]
        if {$se_net eq "NULL"} {
            incr loose_enable
        }
        set si_net [[$inst findITerm SI] getNet]
        if {$si_net ne "NULL" && [$si_net getSigType] eq "SIGNAL"} {
            incr chain_inputs
        }
    }
}
if {$scan_flops == 0} {
    fail "chains: no scan flop"
} elseif {$plain_flops > 0} {
    fail "chains: $plain_flops flops are not scan flops"
} elseif {$loose_enable > 0} {
    fail "chains: $loose_enable scan flops have no scan enable"
} else {
    pass "chains: $scan_flops scan flops, each with its scan enable"
}
set chains [dict get $wanted chains]
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[} [$bterm getName]]} {
        incr scan_ports
    }
}
if {$scan_ports != $chains} {
    fail "chains: $scan_ports scan inputs, not $chains"
}
if {$stage eq "scan"} {
    if {$chain_inputs != $scan_flops} {
        fail "chains: [expr {$scan_flops - $chain_inputs}] scan flops are not stitched"
    } else {
        pass "chains: every scan flop is stitched"
    }
} else {
    puts "NOTE  chains: stitching is not judged at stage $stage"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
