# Rounds of repair on extracted wires, each routed and extracted again and
# kept only where it gains. Only the ends under the margin get cells, since
# the default padding of ends that pass narrowly costs ten times the buffers.
set_extraction_rules_file $extraction_rules
repair_routed_timing -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
