# =============================================================================
# reset_hold_eco.tcl : rst_n hold in shift mode on the routed top
# =============================================================================
# Environment: ECO_FROM (routed stage, 5_4_scan), ECO_TO (stage name to
# write).
#
# The layout times the functional constraints, where rst_n, an asynchronous
# pin, has no hold check. Shift mode times it as a port of the shift clock,
# 0 ps after the port registers' mean clock arrival, against the removal
# checks of the command port's synchronizers and the hold check of the clk
# domain's synchronizer. Those flops can take the clock later than that
# mean, and a short path from the pin then misses by the difference. This
# stage reads the shift constraints alone on the routed top with extracted
# wires and repairs the hold ends that miss, with the routed change round's
# margin. It changes nothing where every end meets.
source [file join [file dirname [info script]] stages.tcl]
source [flow_env FLOW_TOP_HOOKS]
top_read_corners
flow_read_stage [flow_env ECO_FROM]
set ::clock_tree_built 1
read_sdc $sdc_shift
source [file join [flow_env PLATFORM_DIR] setRC.tcl]
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
flow_set_layers

set stage [flow_env ECO_TO]
flow_extract
read_sdc $sdc_shift
flow_report_corners ${stage}_before

# -----------------------------------------------------------------------------
# Hold repair in shift mode
# -----------------------------------------------------------------------------
set rules [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]
set eco_hold_margin 10
flow_tool_repair_routed_hold $eco_hold_margin $rules

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
flow_extract
read_sdc $sdc_shift
flow_report_corners $stage
report_checks -path_delay min -from [get_ports rst_n] -group_path_count 6 -corner fast \
    > [flow_report_file $stage.rst_n.txt]
flow_save $stage
