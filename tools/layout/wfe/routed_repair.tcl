# Rounds of repair on extracted wires, each routed and extracted again and
# kept only where it gains. Only the ends under the margin get cells. The
# response inputs need several hold buffers each, so the cap on new buffers
# is the top's own.
set_extraction_rules_file $extraction_rules
repair_routed_timing -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only -max_buffer_percent $hold_buffer_percent] \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
