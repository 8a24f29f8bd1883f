source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final.def

# Fill and the supply straps would hide the cells and the signal wires.
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $build_dir/final.png
