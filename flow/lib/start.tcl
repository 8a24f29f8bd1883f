set project_root $::env(PROJECT_ROOT)
set block_name $::env(BLOCK)
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
} else {
    set build_dir $project_root/build/$block_name
}
set macro_lefs {}
set macro_libs {}

source $project_root/flow/lib/settings.tcl
source $project_root/flow/lib/procs.tcl
source $project_root/flow/lib/checks.tcl
source $project_root/flow/lib/scan.tcl
source $project_root/flow/lib/clock.tcl
source $project_root/flow/$block_name/setup.tcl

file mkdir $build_dir/reports
