source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

set image_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build_dir/2_place.def"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build_dir/2_place.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 5000}]
read_def $image_def

# The supply nets and the fill hide the cells, and the picture shows cells,
# pins and signal wires only.
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $image_file
