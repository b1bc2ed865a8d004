# ==============================================================================
# views.tcl
# Partition abstract and timing model for one corner
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_part.cfg.tcl
source flow/common/corner_rc.tcl
set_thread_count $threads

set corner    $::env(VIEW_CORNER)
set stage     $::env(VIEW_STAGE)
set view_dir  $build_dir/views
file mkdir $view_dir

# One corner a session: with several loaded, every model takes the slow
# corner's clock to output, which hides hold misses at the top.
read_corners $corner
read_db $build_dir/$stage.odb

# The top counts its own drivers and derates into the block's arcs, so the
# model is written without either.
set ::env(SDC_NO_DRIVERS) 1
set tree_built [expr {$stage ni {2_floorplan 3_pdn 4_place}}]
set ::clock_tree_built $tree_built
read_sdc $flow_sdc
set_timing_derate -early 1.0
set_timing_derate -late  1.0
source $rc_script

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# Extraction at nominal RC, scaled to the corner's RC
if {$stage in {6_route 7_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $view_dir/${design}_nominal_$corner.spef
  scale_spef $view_dir/${design}_nominal_$corner.spef $view_dir/${design}_$corner.spef $corner
  file delete $view_dir/${design}_nominal_$corner.spef
  read_spef  $view_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# The abstract blocks every layer in use over the whole die. Its TopMetal1
# obstruction is taken out again, so that the top's grid can reach the supply
# pins on that layer.
if {$corner eq "slow"} {
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  regexp -indices {\n  OBS\n.*?\n  END\n} $text obs
  lassign $obs first last
  set block [string range $text $first $last]
  regsub -all "\n    LAYER $strap_layer ;\n\[^\n\]*;" $block {} block
  set file [open $lef w]
  puts -nonewline $file [string replace $text $first $last $block]
  close $file
}
