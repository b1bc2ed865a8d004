# ==============================================================================
# fbc_top.cfg.tcl
# Top layout settings by stage
# ==============================================================================

set design  fbc_top
set threads 4

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set synth_netlist $build_dir/synth/fbc_top.v
set flow_sdc      constraints/fbc_top.func.sdc

set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set part_master fbc_part
set part_views  [expr {[info exists ::env(PART_VIEW_DIR)] ? $::env(PART_VIEW_DIR) : "build/fbc_part/views"}]
set part_build  [expr {[info exists ::env(PART_BUILD_DIR)] ? $::env(PART_BUILD_DIR) : "build/fbc_part"}]
set macro_lefs  [list $sram_dir/lef/$sram_master.lef $part_views/fbc_part.lef]
set macro_gds   [list $sram_dir/gds/$sram_master.gds $part_build/7_final.gds]

array set macro_libs [list \
  slow [list $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib $part_views/fbc_part_slow.lib] \
  typ  [list $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib   $part_views/fbc_part_typ.lib] \
  fast [list $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib $part_views/fbc_part_fast.lib]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set ocv_derate        0.05
set setup_uncertainty 0.25
set hold_uncertainty  0.05

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The spine's height follows from its cells with their scan twins and the
# SRAM with its halo, over the spine.
set core_utilization      62.0
set utilization_tolerance 4.0
set ring_margin           60.0
set channel_width         40.0

# The SRAM with both halos and two rows above and below
set spine_height_min  175.0

set track_pitch_x     0.48
set track_pitch_y     0.42
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}

# Partitions: instance, corner of the die, orientation. Each faces the spine,
# and the four clock pins meet at the die's centre.
set partitions {
  u_part0 SW R0
  u_part1 SE MY
  u_part2 NW MX
  u_part3 NE R180
}

# The schedule SRAM stands in the northwest corner of the spine, west of the
# pins of u_part0 and u_part2, with its pins south to the logic below it. A
# quarter of the way from the west end it stood over those pins with 22 um of
# rows on either side, and global routing overflowed there.
set macro_orients     [list $sram_master R0]
set sram_corner       NW
set macro_halo        20.0

# Cell density in the spine over the south channel's mouth
set mouth_margin      20.0
set mouth_depth       20.0
set mouth_density     40

# Group clock gates at the die's centre, each by its offset from the centre
# in um, towards the partition pin that it drives. The register clock mux,
# which takes tclk_top in test mode, stands with them.
set group_gates {
  u_tcc.u_gate_top.u_icg    0.0    0.0
  u_reg_clk_mux.u_mux       0.0   -7.56
  u_tcc.u_gate_p0.u_icg   -12.0   -7.56
  u_tcc.u_gate_p1.u_icg    12.0   -7.56
  u_tcc.u_gate_p2.u_icg   -12.0    7.56
  u_tcc.u_gate_p3.u_icg    12.0    7.56
}

# Pins: port pattern and edge. The south ports stand over the mouth of the
# south channel, which carries them up to the spine.
set pin_sides {
  rx_*        west
  tx_*        east
  reg_*       south
  test_*      south
  scan_*      south
  mbist_*     south
  core_rst_n  south
  core_clk    southwest
}
set pin_layer_hor     Metal3
set pin_layer_ver     {Metal2 Metal4}
set south_pin_span    120.0
set corner_pin_reach  60.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The test clock controller and the first stages of the synchronizers stay
# out of the chains.
set scan_skip        {u_tcc.* *sync.stage1* *sync.stages?0?*}

set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_enable      {inst u_tcc.scan_en_q* Q}
set scan_strip_width 40.0
set scan_chain_file  $build_dir/scan_chains.txt

# Stagger group and the clock gate at its root
set scan_groups      {0 u_tcc.u_gate_top.u_icg}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The widths follow from the trial drop analysis of the top's grid.
# The ring sides and the channel pair are the only north-south conductors,
# and each is as wide as its room allows.
set rail_width          0.44

# The ring fills 59 of the 60 um margin, and no side is wider than the 30 um
# that TopMetal1 and TopMetal2 take without slits.
set ring_width          26.0
set ring_spacing        5.0
set ring_offset         2.0

# The channel pair leaves 1.9 um to each partition and 2 um between its
# straps, the least spacing of TopMetal1 with some margin.
set channel_strap_width   17.0
set channel_strap_spacing 2.0
set spine_strap_pitch     70.0

# The rails' via stacks take this many columns of cuts in the spine, and two
# in the channels and within the clearance of the channels' sides.
set spine_via_columns     4
set mouth_clearance       100.0

set die_strap_width     15.0
set die_strap_spacing   5.0
set die_strap_pitch     60.0

set sram_strap_width    3.0
set sram_strap_pitch    20.0

# Supply taps on TopMetal2, three on each of the north and south edges, over
# the west ring side, the channel and the east ring side. They are the
# sign-off's power sources. pdn.tcl writes them to build/fbc_top/power_taps.txt
# from the grid as built, and they move with the partition's size. With the
# partition of 1,022.40 x 1,016.82 um (die 2,204.64 x 2,358.72 um) they are:
#
#   net  layer      x (um)   y south  y north
#   VDD  TopMetal2    45.00    45.48  2313.24
#   VDD  TopMetal2  1092.82    45.48  2313.24
#   VDD  TopMetal2  2159.64    45.48  2313.24
#   VSS  TopMetal2    14.00    14.48  2344.24
#   VSS  TopMetal2  1111.82    14.48  2344.24
#   VSS  TopMetal2  2190.64    14.48  2344.24
set tap_size            10.0

# ------------------------------------------------------------------------------
# Trial drop analysis
# ------------------------------------------------------------------------------

# Each partition draws this power unless its own sign-off run reports one.
set part_power_w        0.030
set top_activity        0.2
set ir_share_pct        1.3
set supply_volts        1.2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.70

# Free sites beside each port buffer, against overflow at the south channel's
# end, where the south ports' buffers fill the first rows
set port_buffer_padding 2

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_cluster_size 8
set cts_buf_distance 400
set cts_buffers      {sg13g2_buf_8 sg13g2_buf_16}

# Release 2.0 leaves every leaf one sink short of the fanout limit, so that a
# spare flop can join the leaf beside it.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) eq "cg"} {
  set cts_cluster_size 7
}

# Every switching port meets a buffer; the clock ports have their trees.
set port_buffer_cell    sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*
set port_buffer_skip    {core_clk reg_clk}

# The trunk from the clock pin up the south channel ends this far south of
# the die's centre, clear of the group gates.
set clock_port       core_clk
set trunk_cell       sg13g2_buf_16
set trunk_end_gap    15.0
set trunk_start_gap  30.0

# SRAM clock pins lead the registers of core_clk
set sram_clock       core_clk
set sram_clock_pins  {A_CLK A_BIST_CLK}
set sram_clock_lead  0.7
set sram_clock_window 0.1

# Repeaters on the SRAM clock below the top group's gate
set sram_repeater_cell    sg13g2_buf_16
set sram_repeater_head_cell sg13g2_buf_4
set sram_repeater_spacing 300.0

# Clock delay of port registers on the ungated clock: pattern, buffers. The
# test clock controller's port register must lie within 0.5 ns both of the
# mean of every core_clk register (2.9 ns, functional modes) and of the
# controller's own registers (2.2 ns, the only core_clk registers in shift).
set port_delay_cell       sg13g2_buf_1
set port_register_delays  {u_tcc.test_phase0* 5}

set hold_margin      0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stop at TopMetal1. The kit's rule TM2.bR wants 5 um beside wide
# TopMetal2 lines over a parallel run of 50 um, which the technology LEF does
# not give the router, so a signal there broke it next to the grid.
set signal_layers    Metal2-TopMetal1
set clock_layers     Metal2-Metal5
# The south channel carries 113 port nets up Metal2 and Metal4, and the
# stock adjustment of 0.65 on Metal2 left it 4,600 tracks short. The spine's
# cells stand at 63%, and its rows' via stacks under the TopMetal1 pairs take
# horizontal tracks, so Metal3 and Metal5 give less away too.
set route_adjustment {Metal1 0.8 Metal2 0.1 Metal3 0.2 Metal4 0.05 Metal5 0.1}

# Diodes keep this share below the antenna ratios of the technology LEF.
set antenna_cell     sg13g2_antennanp
set antenna_margin   10

# Hold slack that the ECO stage restores on the routed database at the fast
# corner, beyond the specification's hold uncertainty. The top keeps the tree
# stage's margin, because the flat run reads its port budgets from a
# reference up to 0.06 ns away from the top's own.
set eco_hold_margin  0.1

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set fill_cells       {sg13g2_fill_1 sg13g2_fill_2}
