# ==============================================================================
# fbc_part.cfg.tcl
# Partition layout settings by stage
# ==============================================================================

set design  fbc_part
set threads 6

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set synth_netlist      $build_dir/synth/fbc_part.v
set flow_sdc           constraints/fbc_part.func.sdc

set sram_master        RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_lefs         [list $sram_dir/lef/$sram_master.lef]
set macro_gds          [list $sram_dir/gds/$sram_master.gds]

array set macro_libs [list \
  slow [list $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ  [list $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set ocv_derate         0.05
set setup_uncertainty  0.25
set hold_uncertainty   0.05

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cells with their scan twins and the SRAMs, over the core
set core_utilization   62.0
set utilization_tolerance 4.0
set aspect_ratio       [expr {1110.0 / 1120.0}]

# Margins of 7 sites in x and one row in y keep the tracks on the cells' grid.
set core_margin        {3.36 3.78}

set track_pitch_x      0.48
set track_pitch_y      0.42
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macro rows along the core edges, west to east: edge, orientation, instances.
# Every SRAM's pins are on its lower edge, so MX turns them north to the logic.
set macro_rows         {
  {south MX {u_dl_ram?u_macro u_ul_ram?u_macro}}
  {north R0 {u_delay_ram?u_macro}}
}
set macro_gap          20.0
set macro_halo         20.0
set channel_min        60.0

# Pins
set pin_edge           top
set pin_layer_hor      Metal3
set pin_layer_ver      Metal4
set clock_port         clk
set pin_macro_gap      10.0

# Clock pin window, measured from the northeast corner
set clock_pin_span     {30.0 50.0}

# Half width of the window of each scan port
set scan_pin_span      15.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_twins         {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# First stages of the synchronizers stay out of the chains.
set scan_skip          {*stage1* *stages?0?*}

set scan_chains        {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_enable        {port scan_en}
set scan_strip_width   40.0
set scan_chain_file    $build_dir/scan_chains.txt

# Stagger group and its clock: the partition is one group on its own clock port
set scan_groups        {0 clk}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width         0.44
set strap_layer        TopMetal1
set strap_width        2.2
set strap_pitch        75.6
set strap_offset       13.6

set sram_strap_layer   Metal5
set sram_strap_width   2.0
set sram_strap_pitch   10.0
set sram_strap_offset  2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.68

# The coefficient banks' multiplexers reached 0.41 pins a square micron above
# the uplink SRAM, against 0.12 to 0.33 elsewhere, and overflowed global
# routing there. Two sites each side spread them.
set place_padding      {u_coef_banks.* 2}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The fanout limit of 8 in the cell library binds the tree too. Buffers 400 um
# apart and no drive under 8 gave 9 levels and 1.2 ns, against 18 levels and
# 2.1 ns at 150 um with buf_4 in the list. The tree also needs a skew bound of
# 0.15 ns, which the tool setup passes.
set cts_cluster_size   8
set cts_buf_distance   400
set cts_buffers        {sg13g2_buf_8 sg13g2_buf_16}

# Release 2.0 leaves every leaf one sink short of the fanout limit, so that a
# spare flop can join the leaf beside it.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) eq "cg"} {
  set cts_cluster_size 7
}

# SRAM clock pins hang on a branch about this much ahead of the registers.
set sram_clock_pins    {A_CLK A_BIST_CLK}
set sram_clock_lead    0.7
set sram_clock_window  0.1
set hold_margin        0.1

# Each SRAM's clock pins hang on a tap buffer of their own. The first guess
# of its delay sorts the branches, and the best of the first few branches and
# tap sizes tried wins.
set sram_tap_cells     {sg13g2_buf_8 sg13g2_buf_16}
set sram_tap_delay     0.12
set sram_tap_trials    8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers      Metal1-Metal5
set clock_layers       Metal2-Metal5
# Global routing counts 40% of Metal2. With the coefficient banks spread, the
# last overflowing edges lay beside the via stacks under the TopMetal1 straps,
# where upright capacity falls from 17 to 11 tracks, and 35% left one over.
set route_adjustment   {Metal1 0.8 Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Diodes keep this share below the antenna ratios of the technology LEF,
# because the kit's own antenna deck counts the same ratios on the drawn GDS.
set antenna_cell       sg13g2_antennanp
set antenna_margin     10

# Hold slack that the ECO stage restores on the routed database at the fast
# corner, beyond the specification's hold uncertainty
set eco_hold_margin  0.05

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# The released layouts are filled with plain filler here. A decoupling cell
# in every run of that fill gives M1.b markers, but each one faces a routed
# Metal1 wire or Via1 landing of a signal net beside the cell's own Metal1;
# none lies inside a decoupling cell or between two abutting cells (run
# record on ECO 2, section 1). ECO 2 therefore puts decoupling cells on the
# routed layouts only where no such shape is within Metal1 spacing
# (flow/common/eco_sites.py).
set fill_cells         {sg13g2_fill_1 sg13g2_fill_2}
