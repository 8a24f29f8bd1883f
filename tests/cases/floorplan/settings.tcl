set core_utilization 20
set utilization_margin 1
set macro_halo 2.0
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
