# =============================================================================
# route_eco.tcl : timing change round on the routed tile
# =============================================================================
# Environment: ECO_FROM (routed stage, such as 5_2_route), ECO_TO (stage name
# to write), FLOW_TOOL_HOOKS (the tool's own steps). The repair works on
# extracted wires at both corners, routes the nets that it changed again and
# keeps a round only if timing gains.
source [file join [file dirname [info script]] stages.tcl]
source [flow_env FLOW_TOOL_HOOKS]

flow_read_corners
flow_read_stage [flow_env ECO_FROM]
flow_read_constraints_after_tree
flow_tool_price_power
flow_set_layers
set stage [flow_env ECO_TO]

flow_extract
flow_report_corners ${stage}_before

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
set rules [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]
flow_tool_repair_routed $setup_margin $hold_margin $rules
flow_check_placement
detailed_route -check_only -output_drc [flow_report_file $stage.drc_check.rpt]
puts "FIGURE $stage router_markers [flow_count_markers [flow_report_file $stage.drc_check.rpt]]"
puts "FIGURE $stage wiring_faults [check_wiring]"

# -----------------------------------------------------------------------------
# Checks, results, then timing on extracted wires
# -----------------------------------------------------------------------------
flow_check_supplies
flow_save $stage
flow_extract
flow_check_constrained
flow_report_clock $stage
flow_report_timing $stage
flow_report_corners $stage
lassign [flow_cell_figures] cells area
puts [format "FIGURE %s cells %d area_um2 %.1f" $stage $cells $area]
