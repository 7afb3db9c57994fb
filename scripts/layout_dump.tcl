# ============================================================================
# layout_dump.tcl
# Outline, macros, cells and pins of a level as rectangles
# ============================================================================
#
# openroad -exit -no_init scripts/layout_dump.tcl with DUMP_DB and DUMP_OUT

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

proc emit {kind box} {
    global out
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]"
emit die [$block getDieArea]
emit core [$block getCoreArea]

# Instances by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    if {[$master isBlock]} {
        emit macro [$inst getBBox]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        emit tap [$inst getBBox]
    } elseif {[string match "*spare*" [$inst getName]]} {
        emit spare [$inst getBBox]
    } elseif {[string match "*CK*" [$master getName]] || [string match "clkbuf*" [$inst getName]]} {
        emit clock [$inst getBBox]
    } elseif {[$master isFiller]} {
        continue
    } else {
        emit cell [$inst getBBox]
    }
}

# Withheld M6 bands and signal pins
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        emit band $box
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            emit pin $box
        }
    }
}
close $out
