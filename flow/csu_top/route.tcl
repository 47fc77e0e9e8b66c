# =============================================================================
# route.tcl : detailed route of the top
# =============================================================================
source [file join [file dirname [info script]] stages.tcl]

top_read_corners
flow_read_stage 5_1_grt
flow_read_constraints_after_tree
flow_set_layers

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# The guides are made again from the saved stage; its cells have not moved
# since. ASAP7's technology LEF has no antenna rules, so there is no
# antenna repair.
global_route -guide_file [file join $build_dir 5_2_route.guide]
detailed_route -output_drc [flow_report_file 5_2_route.drc.rpt] -verbose 1
detailed_route -check_only -output_drc [flow_report_file 5_2_route.drc_check.rpt]
puts "FIGURE 5_2_route router_markers [flow_count_markers [flow_report_file 5_2_route.drc_check.rpt]]"
set faults [check_wiring]
puts "FIGURE 5_2_route wiring_faults $faults"

# -----------------------------------------------------------------------------
# Results, then timing on extracted wires
# -----------------------------------------------------------------------------
# The database and DEF are written before extraction.
flow_save 5_2_route
flow_extract
flow_check_constrained
flow_report_clock 5_2_route
flow_report_timing 5_2_route
flow_report_corners 5_2_route
top_report_func 5_2_route
lassign [flow_cell_figures] cells area
puts [format "FIGURE 5_2_route cells %d area_um2 %.1f" $cells $area]
