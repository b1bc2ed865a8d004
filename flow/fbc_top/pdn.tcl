# ==============================================================================
# pdn.tcl
# Ring, straps, macro grids and supply taps of fbc_top
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl
set_thread_count $threads

read_db $build_dir/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set core    [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set part_width [ord::dbu_to_microns [[$db findMaster $part_master] getWidth]]
set channel_lx [expr {$core_lx + $part_width}]
set channel_ux [expr {$core_ux - $part_width}]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 over a partition is the partition's own grid. An obstruction
# there keeps the top's straps to the spine and the channels, whether or not
# the partition's abstract blocks the layer.
set topmetal1 [[$db getTech] findLayer TopMetal1]
foreach {name corner orient} $partitions {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------------------
# Ring, rails and straps
# ------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}

add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -starts_with POWER

# The rails run on to the ring, so that the cells at the spine's ends draw
# from the ring sides and not along the rail from the spine's first pair.
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# The TopMetal1 pitch is counted from the channel, so that one pair stands in
# its middle and runs from ring to ring. Elsewhere the pairs fall in the spine.
set pair_width   [expr {2 * $channel_strap_width + $channel_strap_spacing}]
set pair_centre  [expr {($channel_lx + $channel_ux - $pair_width + $channel_strap_width) / 2 - $core_lx}]
set spine_offset [expr {round(fmod($pair_centre, $spine_strap_pitch) * 100) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap_width \
  -spacing $channel_strap_spacing -pitch $spine_strap_pitch -offset $spine_offset \
  -starts_with POWER -extend_to_core_ring

# TopMetal2 pairs lie symmetric about the die's centre line, as the
# partitions are mirrored about it.
set die_centre [ord::dbu_to_microns [expr {[[$block getDieArea] dy] / 2}]]
set die_offset [expr {$die_centre - $core_ly - ($die_strap_width + $die_strap_spacing) / 2}]
set die_offset [expr {round(fmod($die_offset, $die_strap_pitch) * 100) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $die_strap_width \
  -spacing $die_strap_spacing -pitch $die_strap_pitch -offset $die_offset \
  -starts_with POWER -extend_to_core_ring

# Narrow via stacks from the rails leave Metal2 and Metal4 of the south
# channel to the register, test and reset nets that run up it.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells $part_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Schedule SRAM
# ------------------------------------------------------------------------------

# The grid spans the SRAM with its halo, which keeps the rows' rails and their
# via stacks out of the halo. Without it the SRAM's Metal5 straps, which reach
# out to the next TopMetal1 strap, met the rails' stacks there, and their
# TopVia1 cuts overlapped.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Wider via stacks in the spine
# ------------------------------------------------------------------------------

# Two cuts a level from each rail up to TopMetal1 set most of the spine's own
# drop. Away from the south channel's mouth the spine's stacks take more
# columns; in the channels and at the mouth they keep two, for the port nets
# and the horizontal routing there.
set part_height [ord::dbu_to_microns [[$db findMaster $part_master] getHeight]]
set spine_ly    [expr {$core_ly + $part_height}]
set spine_uy    [expr {$core_uy - $part_height}]
set mouth_lx    [expr {$channel_lx - $mouth_clearance}]
set mouth_ux    [expr {$channel_ux + $mouth_clearance}]

proc wider_via {block via columns} {
  set name [regsub {_1_2_} [$via getName] "_1_${columns}_"]
  set wide [$block findVia $name]
  if {$wide ne "NULL"} {
    return $wide
  }
  set params [$via getViaParams]
  set added [expr {($columns - 2) * ([$params getXCutSize] + [$params getXCutSpacing])}]
  $params setNumCutCols $columns

  # The TopMetal1 enclosure shrinks by what the cuts grow, or the via would
  # reach past its strap towards the other rail's strap 2 um away.
  if {[[$params getTopLayer] getName] eq "TopMetal1"} {
    $params setXTopEnclosure [expr {[$params getXTopEnclosure] - $added / 2}]
  }
  set wide [odb::dbVia_create $block $name]
  $wide setViaGenerateRule [$via getViaGenerateRule]
  $wide setViaParams $params
  return $wide
}

set widened 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" ||
          ![regexp {^via[1-5]_[2-6]_[0-9]+_[0-9]+_1_2_} [[$box getBlockVia] getName]]} {
        continue
      }
      lassign [lmap value [$box getViaXY] {ord::dbu_to_microns $value}] x y
      if {$y < $spine_ly || $y > $spine_uy || ($x > $mouth_lx && $x < $mouth_ux)} {
        continue
      }
      set via [wider_via $block [$box getBlockVia] $spine_via_columns]
      lassign [$box getViaXY] via_x via_y
      odb::dbSBox_create $swire $via $via_x $via_y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr widened
    }
  }
}
if {$widened == 0} {
  error "pdn: no via stack of the rails found in the spine"
}
puts "pdn: $widened vias of the spine's rail stacks widened to $spine_via_columns columns"

# ------------------------------------------------------------------------------
# TopMetal1 kept to the spine for signals
# ------------------------------------------------------------------------------

# Outside the spine, TopMetal1 is all ring and channel straps, and the slots
# between them and the partitions (2 um at the core's edge, 1.9 um in the
# channels) are narrower than a wire and its spacing. The global router counted
# them as tracks, and signals that detoured over the partitions on TopMetal2
# dropped through them into the ring. An obstruction over the margins and the
# channels leaves TopMetal1 to signals only in the spine.
set die         [$block getDieArea]
set die_ux      [ord::dbu_to_microns [$die xMax]]
set die_uy      [ord::dbu_to_microns [$die yMax]]
foreach box [list \
    [list 0 0 $core_lx $die_uy] \
    [list $core_ux 0 $die_ux $die_uy] \
    [list $core_lx 0 $core_ux $core_ly] \
    [list $core_lx $core_uy $core_ux $die_uy] \
    [list $channel_lx $core_ly $channel_ux $spine_ly] \
    [list $channel_lx $spine_uy $channel_ux $core_uy]] {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbObstruction_create $block $topmetal1 $x1 $y1 $x2 $y2
}

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# A rail's ring sides are its shapes of the ring's width. Its taps stand on
# the north and south sides, over the west side, the channel strap and the
# east side.
set taps [open $build_dir/power_taps.txt w]
foreach net {VDD VSS} {
  set side_x {}
  set side_y {}
  set channel_x {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer  [[$box getTechLayer] getName]
      set x      [ord::dbu_to_microns [$box xCenter]]
      set y      [ord::dbu_to_microns [$box yCenter]]
      set width  [ord::dbu_to_microns [$box getDX]]
      set height [ord::dbu_to_microns [$box getDY]]
      if {$layer eq "TopMetal1" && $width == $ring_width} {
        lappend side_x $x
      } elseif {$layer eq "TopMetal2" && $height == $ring_width} {
        lappend side_y $y
      } elseif {$layer eq "TopMetal1" && $x > $channel_lx && $x < $channel_ux} {
        lappend channel_x $x
      }
    }
  }
  if {$side_x eq {} || $side_y eq {} || $channel_x eq {}} {
    error "pdn: ring sides or channel strap of $net not found"
  }
  foreach y [list [tcl::mathfunc::max {*}$side_y] [tcl::mathfunc::min {*}$side_y]] {
    foreach x [list [tcl::mathfunc::min {*}$side_x] [lindex $channel_x 0] [tcl::mathfunc::max {*}$side_x]] {
      puts $taps [format "%s TopMetal2 %.2f %.2f" $net $x $y]
    }
  }
}
close $taps
puts "pdn: supply taps in $build_dir/power_taps.txt"

save_stage 3_pdn
