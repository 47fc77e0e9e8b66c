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

# Hold alone on the routed top, for the shift mode's ends that miss: no
# design repair (under the shift mode's open clock gates it rebuilt 559
# nets that the functional rounds had passed) and no move to faster layers.
proc flow_tool_repair_routed_hold {hold_margin rules} {
    repair_routed_timing -hold_margin $hold_margin -skip_design -skip_layers \
        -extract_args [list -ext_model_file $rules] -hold_args [list -hold_missed_only]
}

# Sizing steps of at most 1.2 times a cell's area. laypnr's setup repair
# sizes every cell together before detailed routing, for slack and area,
# mostly on paths that meet (RSZ-9969): at the top's placement it took
# 13,804 cells up, 453 um2, for 840 ends that missed by up to 345 ps. With
# the flow's other changes, bounds of 1.3 and 1.25 left the cells at 6,806
# and 6,808 um2 (in trials that also kept the spine buses to M6 and M7), and
# 1.2 at 6,627 um2 with setup met (+1.6 ps at placement); SDFHx4, 1.24 times
# an SDFHx1, is then out of a step's reach.
proc flow_tool_limit_sizing {} {
    set_opt_config -limit_sizing_area 1.2
}

# Repairs that price power, as the tile's (layout_hooks.tcl): 1% of power
# worth 3% of area, each register's clock pin priced by its clock, and a
# vectorless power test. It ends with the session, so each stage from the
# clock tree on sets it. With the flop bound of stages.tcl the top's own
# cells drew 42.79 mW on the workload against 43.99 without either (run
# record "Release 1.1: area and power recovery", section 3).
proc flow_tool_price_power {} {
    set_opt_config -area_per_power 3
    set_power_test -vectorless
}
