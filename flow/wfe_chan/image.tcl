source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set image_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build_dir/final.def"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build_dir/final.png"}]
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}
read_def $image_def

# Fill and the supply straps would hide the cells and the signal wires.
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $image_file
