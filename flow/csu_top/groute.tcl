# =============================================================================
# groute.tcl : top global route, congestion and repair on its wires
# =============================================================================
source [file join [file dirname [info script]] stages.tcl]
source [flow_env FLOW_TOP_HOOKS]

top_read_corners
flow_read_stage 4_cts
flow_read_constraints_after_tree
top_power_settings
flow_set_layers

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# A route that ends with overflow stops the stage: the congestion report
# then shows where.
global_route -congestion_report_file [flow_report_file 5_1_grt.congestion.rpt] \
    -guide_file [file join $build_dir 5_1_grt.guide] -verbose
estimate_parasitics -global_routing
flow_report_corners 5_1_grt_before_repair

# -----------------------------------------------------------------------------
# Repair on the routes, at both corners
# -----------------------------------------------------------------------------
global_route -start_incremental
flow_tool_close_reachable
repair_timing -setup -setup_margin $setup_margin
top_repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report_file 5_1_grt.congestion_incremental.rpt]
flow_check_placement

# -----------------------------------------------------------------------------
# Checks, timing and results
# -----------------------------------------------------------------------------
flow_check_constrained
flow_check_supplies
estimate_parasitics -global_routing
flow_report_clock 5_1_grt
flow_report_timing 5_1_grt
flow_report_corners 5_1_grt
lassign [flow_cell_figures] cells area
puts [format "FIGURE 5_1_grt cells %d area_um2 %.1f" $cells $area]
flow_save 5_1_grt
top_report_func 5_1_grt
