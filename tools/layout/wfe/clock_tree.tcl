# The tree builder spends skew on data paths unless -max_skew bounds it. Only
# the listed nets get a tree, so each channel clock runs from its scan mux
# through one driver into its partition.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -clk_nets $clock_tree_nets
