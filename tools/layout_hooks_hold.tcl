# =============================================================================
# layout_hooks_hold.tcl : laypnr's hold repair of missed ends only
# =============================================================================
# Without -hold_missed_only laypnr also pads ends that meet hold narrowly: at
# the top's global route that was about 1,200 buffers for 58 ends that
# missed.
proc flow_tool_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# The same on extracted wires of the routed top, in laypnr's rounds of
# repair, routing and extraction.
proc flow_tool_repair_routed_missed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args [list -hold_missed_only]
}
