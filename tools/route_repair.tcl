# =============================================================================
# route_repair.tcl    Setup and hold repair on the routed block
# =============================================================================

# The flow's last repair works on global routes; this one works on the
# extracted detailed routes at both corners and routes its changes again
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
