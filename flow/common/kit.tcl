# ==============================================================================
# kit.tcl
# IHP SG13G2 views and the stage loader
# ==============================================================================

# Cell views as sign-off reads them, from the flow's copy of the kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set rc_script    $platform_dir/setRC.tcl
set rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set place_site   CoreSite

array set cell_lib [list \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

set level     $::env(FLOW_LEVEL)
set build_dir build/$level
# A change of the released design keeps its layout in a folder of its own.
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
file mkdir $build_dir/reports

# ------------------------------------------------------------------------------
# Stage loader and writer
# ------------------------------------------------------------------------------

# Liberty of the cells and macros for one corner or several
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $::cell_lib($corner)
      foreach lib $::macro_libs($corner) { read_liberty -corner $corner $lib }
    }
  } else {
    read_liberty $::cell_lib($corners)
    foreach lib $::macro_libs($corners) { read_liberty $lib }
  }
}

# Timing margins of the specification on top of the flow's SDC
proc read_constraints {sdc} {
  read_sdc $sdc
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $::ocv_derate}]
  set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold  $::hold_uncertainty  [all_clocks]
  source $::rc_script
}

# Behind the tree the SDC's port budgets count from the propagated clock.
proc open_stage {stage corners {tree_built 0}} {
  read_corners $corners
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built $tree_built
  read_constraints $::flow_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_thread_count $::threads
}

proc save_stage {stage} {
  write_db      $::build_dir/$stage.odb
  write_def     $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}
