# ==============================================================================
# floorplan.tcl
# Die, partitions, spine, schedule SRAM, pins and scan swap
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners slow
read_verilog $synth_netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
array set twin $scan_twins

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no view of $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

set site       [[$db findLib sg13g2_stdcell] findSite $place_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

lassign [master_size $part_master] part_width part_height
lassign [master_size $sram_master] sram_width sram_height

# Every flop counts at its twin's area, as the swap follows below.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[info exists twin([$master getName])]} {
    set master [$db findMaster $twin([$master getName])]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set channel      [snap_down $channel_width $site_width]
set spine_width  [expr {2 * $part_width + $channel}]
set sram_keepout [expr {($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set spine_area   [expr {$cell_area * 100.0 / $core_utilization + $sram_keepout}]
set spine_height [snap_up [expr {max($spine_area / $spine_width, $spine_height_min)}] $row_height]

set margin_x   [snap_up $ring_margin $site_width]
set margin_y   [snap_up $ring_margin $row_height]
set die_width  [expr {2 * $margin_x + $spine_width}]
set die_height [expr {2 * $margin_y + 2 * $part_height + $spine_height}]

puts [format "floorplan: cells %.0f um2 with scan, spine %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
  $cell_area $spine_width $spine_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

make_tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

set core    [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------------------
# Schedule SRAM in the spine
# ------------------------------------------------------------------------------

set spine_ly [expr {$core_ly + $part_height}]
set spine_uy [expr {$core_uy - $part_height}]
set channel_lx [expr {$core_lx + $part_width}]
set channel_ux [expr {$core_ux - $part_width}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
if {[llength $srams] != 1} {
  error "floorplan: [llength $srams] instances of $sram_master"
}
set sram [lindex $srams 0]
set sram_x $core_lx
if {[string index $sram_corner 1] eq "E"} {
  set sram_x [expr {$core_lx + [snap_down [expr {$spine_width - $sram_width}] $site_width]}]
}
set sram_y $spine_ly
if {[string index $sram_corner 0] eq "N"} {
  set sram_y [expr {$spine_ly + [snap_down [expr {$spine_height - $sram_height}] $row_height]}]
}
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] \
  -orientation [dict get $macro_orients $sram_master] -exact

# Rows clear the SRAM by its halo, so that the power grid can keep their rails
# out of it. The partitions are placed after this cut, so their rows stop at
# their edges and the channels keep theirs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

create_blockage -region [list \
  [expr {$sram_x - $macro_halo}] [expr {$sram_y - $macro_halo}] \
  [expr {$sram_x + $sram_width + $macro_halo}] [expr {$sram_y + $sram_height + $macro_halo}]]

# ------------------------------------------------------------------------------
# Partitions in the corners of the core
# ------------------------------------------------------------------------------

foreach {name corner orient} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $part_master} {
    error "floorplan: no partition $name"
  }
  set x [expr {[string index $corner 1] eq "W" ? $core_lx : $core_ux - $part_width}]
  set y [expr {[string index $corner 0] eq "S" ? $core_ly : $core_uy - $part_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

cut_rows

# The port nets of the south channel fan out into the spine at its mouth,
# beside the clock trunk's end, and global routing overflowed there with the
# spine's cells packed up to the edge. A partial blockage thins them out.
create_blockage -region [list [expr {$channel_lx - $mouth_margin}] $spine_ly \
  [expr {$channel_ux + $mouth_margin}] [expr {$spine_ly + $mouth_depth}]] -max_density $mouth_density

# The thinned cells would otherwise spill into the channel's last rows below
# the mouth, where only buffers may stand. Those rows are kept free.
create_blockage -region [list $channel_lx [expr {$spine_ly - $mouth_depth}] $channel_ux $spine_ly]

# ------------------------------------------------------------------------------
# Group clock gates
# ------------------------------------------------------------------------------

# The gates stand fixed at the die's centre, where the clock trunk ends and the
# four partition clock pins meet. Each row's orientation follows from its
# index above the core's edge.
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($spine_ly + $spine_uy) / 2}]
foreach {name offset_x offset_y} $group_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no clock gate $name"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$core_lx + [snap_down [expr {$centre_x + $offset_x - $width / 2 - $core_lx}] $site_width]}]
  set row [expr {int(floor(($centre_y + $offset_y - $core_ly) / $row_height + 1e-6))}]
  set y [expr {$core_ly + $row * $row_height}]
  place_inst -name $name -location [list $x $y] -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set channel_centre [expr {($channel_lx + $channel_ux) / 2}]
set south_lx [expr {$channel_centre - $south_pin_span / 2}]
set south_ux [expr {$channel_centre + $south_pin_span / 2}]

foreach {pattern side} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {$names eq {}} {
    error "floorplan: no port matches $pattern"
  }
  switch $side {
    west      { set_io_pin_constraint -pin_names $names -region left:$spine_ly-$spine_uy }
    east      { set_io_pin_constraint -pin_names $names -region right:$spine_ly-$spine_uy }
    south     { set_io_pin_constraint -pin_names $names -region bottom:$south_lx-$south_ux }
    southwest {
      foreach name $names {
        place_pin -pin_name $name -layer [lindex $pin_layer_ver 0] \
          -location [list [expr {$margin_x / 2}] 0] -force_to_die_boundary
      }
    }
  }
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# ------------------------------------------------------------------------------
# Spine fence
# ------------------------------------------------------------------------------

# Every cell of the netlist is fenced into the spine for global placement,
# because the placer pulls the logic of the south ports down the channel
# towards their pins. Placement drops the fence before it adds buffers.
set fence [odb::dbRegion_create $block spine]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [ord::microns_to_dbu $core_lx] [ord::microns_to_dbu $spine_ly] \
  [ord::microns_to_dbu $core_ux] [ord::microns_to_dbu $spine_uy]
set spine_group [odb::dbGroup_create $fence spine]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $spine_group addInst $inst
  }
}

report_design_area
save_stage 2_floorplan
