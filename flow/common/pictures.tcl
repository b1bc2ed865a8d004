# ==============================================================================
# pictures.tcl
# Layout pictures of one stage's DEF
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

set stage $::env(FLOW_STAGE)
set picture_dir $build_dir/pictures
file mkdir $picture_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/$stage.def

save_image -width 1600 $picture_dir/$stage.png

# Cells and macros without the straps
save_image -width 1600 -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} $picture_dir/${stage}_cells.png
