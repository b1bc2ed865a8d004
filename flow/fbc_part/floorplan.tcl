# ==============================================================================
# floorplan.tcl
# Partition outline, SRAM placement, pins and scan swap
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_part.cfg.tcl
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

# ------------------------------------------------------------------------------
# Outline from the netlist's area, scan twins counted
# ------------------------------------------------------------------------------

# Every flop counts at its twin's area, also the few synchronizer stages that
# stay plain.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[info exists twin($name)]} {
    set master [$db findMaster $twin($name)]
    if {$master eq "NULL"} {
      error "floorplan: the library has no scan twin $twin($name)"
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site        [[$db findLib sg13g2_stdcell] findSite $place_site]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

set core_area   [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}]
lassign $core_margin margin_x margin_y
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# ------------------------------------------------------------------------------
# SRAMs in rows along the core edges
# ------------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_lx  [ord::dbu_to_microns [$core xMin]]
set core_ly  [ord::dbu_to_microns [$core yMin]]
set core_ux  [ord::dbu_to_microns [$core xMax]]
set core_uy  [ord::dbu_to_microns [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach row $macro_rows {
  lassign $row edge orient patterns
  set x $core_lx
  foreach pattern $patterns {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      error "floorplan: $pattern matches [llength $found] macros"
    }
    set inst   [lindex $found 0]
    set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {$edge eq "south" ? $core_ly : $core_uy - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $width + $macro_gap}]
  }
}

# Keep-outs: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Narrow channels between macros, or between a macro and the core edge, get a
# hard blockage, because cells placed there crowd the routes at the mouth.
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach a $boxes {
  lassign $a ax1 ay1 ax2 ay2
  set east_limit $core_ux
  foreach b $boxes {
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && $by1 < $ay2 && $by2 > $ay1 && $bx1 < $east_limit} {
      set east_limit $bx1
    }
  }
  if {$east_limit - $ax2 > 0 && $east_limit - $ax2 < $channel_min} {
    create_blockage -region [list $ax2 $ay1 $east_limit $ay2]
  }
  if {$ax1 - $core_lx > 0 && $ax1 - $core_lx < $channel_min} {
    create_blockage -region [list $core_lx $ay1 $ax1 $ay2]
  }
  foreach {gap_y1 gap_y2} [list $core_ly $ay1 $ay2 $core_uy] {
    if {$gap_y2 - $gap_y1 > 0 && $gap_y2 - $gap_y1 < $channel_min} {
      create_blockage -region [list $ax1 $gap_y1 $ax2 $gap_y2]
    }
  }
}

# ------------------------------------------------------------------------------
# Pins on the north edge, the clock at its east end
# ------------------------------------------------------------------------------

# Scan ports stand where the chains begin and end: chain c runs over the c-th
# share of the die from west to east, as the stitch orders it.
set scan_ports [concat {*}$scan_chains]
set signal_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ne $clock_port && $name ni $scan_ports} {
    lappend signal_pins $name
  }
}

# No pins over a macro that touches the north edge
set pin_lx 0.0
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  if {$y2 >= $core_uy && $x2 + $pin_macro_gap > $pin_lx} {
    set pin_lx [expr {$x2 + $pin_macro_gap}]
  }
}
lassign $clock_pin_span clock_near clock_far
set clock_lx [expr {$die_width - $clock_far}]
set clock_ux [expr {$die_width - $clock_near}]
set pin_ux   [expr {$clock_lx - 2.0}]

set_io_pin_constraint -pin_names $clock_port -region $pin_edge:$clock_lx-$clock_ux
set_io_pin_constraint -pin_names $signal_pins -region $pin_edge:$pin_lx-$pin_ux

set chain_count [llength $scan_chains]
for {set c 0} {$c < $chain_count} {incr c} {
  lassign [lindex $scan_chains $c] in_port out_port
  foreach port [list $in_port $out_port] share [list $c [expr {$c + 1}]] {
    set x [expr {min(max($die_width * $share / $chain_count, $pin_lx + $scan_pin_span),
                     $pin_ux - $scan_pin_span)}]
    set_io_pin_constraint -pin_names $port \
      -region $pin_edge:[expr {$x - $scan_pin_span}]-[expr {$x + $scan_pin_span}]
  }
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# ------------------------------------------------------------------------------
# Scan flops, then utilization as measured
# ------------------------------------------------------------------------------

source flow/common/scan_swap.tcl

report_design_area
save_stage 2_floorplan
