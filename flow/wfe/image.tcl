source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/2_place.def

# The supply nets hide the cells, and the picture shows cells and pins only.
save_image -width 5000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/2_place.png
