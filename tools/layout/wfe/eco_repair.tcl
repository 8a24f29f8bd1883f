# Setup repair moves no cell that it did not change, so that only new and
# resized cells are legalized. Left to itself, hold repair also pads every
# end that meets the margin narrowly (RSZ-9495), which took 3,836 buffers on
# the R10 top, so it is held to the ends under the margin.
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
