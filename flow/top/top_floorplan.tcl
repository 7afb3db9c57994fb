# ============================================================================
# top_floorplan.tcl
# Block outline, partitions, pins and taps
# ============================================================================

set_thread_count $::env(TOP_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)

read_verilog $::env(TOP_NETLIST)
link_design anther_mmu

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ----------------------------------------------------------------------------
# Outline from the partition
# ----------------------------------------------------------------------------

set partition_master [$db findMaster anther_partition]
if {$partition_master == "NULL"} {
  error "anther_partition is not in the libraries"
}
set part_w [ord::dbu_to_microns [$partition_master getWidth]]
set part_h [ord::dbu_to_microns [$partition_master getHeight]]

set site_w   0.054
set row_h    0.270

# The spine is a whole number of sites, at most 12 um.
set spine_w  [expr {floor(12.0 / $site_w) * $site_w}]

# North and south partitions sit a multiple of 0.192 um apart, the common
# pitch of the M4 and M6 tracks that carry their pins. The channel takes the
# widest gap up to 12 um that keeps this.
set pin_track_lcm 0.192
set row_pitch     [expr {floor(($part_h + 12.0) / $pin_track_lcm) * $pin_track_lcm}]
set channel_h     [expr {$row_pitch - $part_h}]

# Port strips hold the north and south port registers and their repeaters.
set strip_h  [expr {45 * $pin_track_lcm}]

set die_w [expr {2 * $part_w + $spine_w}]
set die_h [expr {$strip_h + $row_pitch + $part_h + $strip_h}]
set die_w [expr {ceil($die_w / $site_w - 1e-6) * $site_w}]
set die_h [expr {ceil($die_h / $row_h - 1e-6) * $row_h}]

if {$spine_w > 12.0 || $channel_h > 12.0 || $channel_h <= 0} {
  error "spine $spine_w um or channel $channel_h um is outside 0 to 12 um"
}

# Rows stop two rows short of the north and south edges, so that the edge
# rails keep their vias inside the die.
set core_margin [expr {2 * $row_h}]
initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list 0 $core_margin $die_w [expr {$die_h - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "Partition outline  %8.3f x %8.3f um" $part_w $part_h]
puts [format "Spine width        %8.3f um" $spine_w]
puts [format "Channel height     %8.3f um" $channel_h]
puts [format "Port strip height  %8.3f um" $strip_h]
puts [format "Block outline      %8.3f x %8.3f um" $die_w $die_h]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The master has its pins on its west edge, so the east pair is placed R0
# and the west pair mirrored about the y axis. Every pin edge faces the spine.
set east_x  [expr {$part_w + $spine_w}]
set south_y $strip_h
set north_y [expr {$strip_h + $row_pitch}]
set placements [dict create \
  u_part_nw [list 0       $north_y MY] \
  u_part_ne [list $east_x $north_y R0] \
  u_part_sw [list 0       $south_y MY] \
  u_part_se [list $east_x $south_y R0]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "anther_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}

foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $placements $name]} {
    error "partition $name has no place in the floorplan"
  }
  lassign [dict get $placements $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macro checks
# ----------------------------------------------------------------------------

set die_box [$block getDieArea]
set grid    [expr {round([$tech getManufacturingGrid])}]
set boxes   {}
foreach inst $partitions {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [lindex [dict get $placements $name] 2]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  if {$x1 < [$die_box xMin] || $y1 < [$die_box yMin] || $x2 > [$die_box xMax] || $y2 > [$die_box yMax]} {
    error "partition $name lies outside the die"
  }
  if {$x1 % $grid != 0 || $y1 % $grid != 0} {
    error "partition $name is off the manufacturing grid"
  }
  if {[$inst getOrient] != $orient} {
    error "partition $name is [$inst getOrient], not $orient"
  }
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      error "partitions $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x1 $y1 $x2 $y2]

  # Signal pins must all lie within 1 um of the spine-facing edge.
  set spine_edge [expr {$x1 + $x2 < [$die_box xMin] + [$die_box xMax] ? $x2 : $x1}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {abs($pin_x - $spine_edge) > [ord::microns_to_dbu 1.0]} {
      error "pin [$iterm getName] of $name is not on the spine edge"
    }
  }
  puts [format "%-10s %-3s at (%8.3f %8.3f) to (%8.3f %8.3f)" $name $orient \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}

# ----------------------------------------------------------------------------
# Placement blockages and taps
# ----------------------------------------------------------------------------

# Rows end 1.08 um short of a partition's side and 0.54 um short of its top
# and bottom, which leaves the pin-access grid on the spine edge free.
set halo_x 1.08
set halo_y 0.54
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] \
    [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] \
    [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------

set clock_pitch 0.768
set clock_x     [expr {$part_w + $spine_w / 2 - $clock_pitch / 2}]
foreach clock_port {clk axi_clk} {
  place_pin -pin_name $clock_port -layer M5 -location [list $clock_x 0] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  set clock_x [expr {$clock_x + $clock_pitch}]
}

source [file dirname [info script]]/top_pins.tcl
set placed [place_block_pins]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] block pins have no place: [lrange $unplaced 0 9]"
}
puts "block pins placed in the edge bands: $placed"

write_db $::env(TOP_FLOORPLAN_ODB)
