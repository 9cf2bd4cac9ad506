# hold and setup on the extracted wires, each round routed again by the router's own repair
repair_routed_timing -hold_margin $::env(HOLD_MARGIN_PS) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
  -route_args [list -output_drc [report_file route.drc]]
