# =============================================================================
# layout_hooks_top.tcl : laypnr's own repair settings for the top
# =============================================================================

# Setup repair goes on past an end that it cannot close. The top's rst_n to
# cmd_ready path misses by design (plan review P-2); with it as the worst
# end, repair took the clock to be out of reach and left a lane path and
# three scan outputs short in sign-off (run csu_top_signoff_4).
proc flow_tool_close_reachable {} {
    set_opt_config -close_reachable 1
}

# Hold repair of the ends that miss the margin only. Without
# -hold_missed_only laypnr also pads ends that meet it narrowly: at the top's
# global route that was about 1,200 buffers for 58 ends that missed.
proc flow_tool_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# The same on extracted wires of the routed top, in laypnr's rounds of
# repair, routing and extraction.
proc flow_tool_repair_routed_missed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args [list -hold_missed_only]
}
