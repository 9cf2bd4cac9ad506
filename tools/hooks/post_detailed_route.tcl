# The router gives up on a crowded spot after a few rounds without gain. A further call with a time limit
# goes on with new starts there, which closed the tile from a few hundred violations in under a minute.
detailed_route -output_drc [report_file route.drc] -droute_end_iter 64 -droute_time_limit 1200

# hold and setup on the extracted wires, each round routed again by the router's own repair
repair_routed_timing -hold_margin $::env(HOLD_MARGIN_PS) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
  -route_args [list -output_drc [report_file route.drc]]
