# Hold repair pads every end that meets the margin narrowly unless told not
# to (RSZ-9495). On the top that put two delay cells on the result stream's
# ready input, shared by all of its registers, and left its setup 2.9 ps
# (R11 trial), so only the ends under the margin get cells.
repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
