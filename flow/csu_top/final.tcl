# =============================================================================
# final.tcl : top fill, final database, DEF and extracted timing
# =============================================================================
# Environment: FINAL_FROM (routed stage). Writes build/csu_top/6_final.* and
# the sign-off copies in final/.
source [file join [file dirname [info script]] stages.tcl]

top_read_corners
flow_read_stage [flow_env FINAL_FROM]
flow_read_constraints_after_tree
flow_set_layers

# -----------------------------------------------------------------------------
# Fill every row
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
flow_check_placement
flow_check_supplies

# -----------------------------------------------------------------------------
# Router's checker and wiring
# -----------------------------------------------------------------------------
detailed_route -check_only -output_drc [flow_report_file 6_final.drc.rpt]
puts "FIGURE 6_final router_markers [flow_count_markers [flow_report_file 6_final.drc.rpt]]"
puts "FIGURE 6_final wiring_faults [check_wiring]"

# -----------------------------------------------------------------------------
# Results, written before extraction
# -----------------------------------------------------------------------------
flow_save 6_final
set final_dir [file join $build_dir final]
file mkdir $final_dir
write_db      [file join $final_dir $design.odb]
write_def     [file join $final_dir $design.def]
write_verilog [file join $final_dir $design.v]

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
flow_extract
# budgets picked on the extracted wires, as sign-off picks them
read_sdc $sdc_main
flow_check_constrained
flow_report_clock 6_final
flow_report_timing 6_final
flow_report_corners 6_final
top_report_func 6_final
lassign [flow_cell_figures] cells area
puts [format "FIGURE 6_final cells %d area_um2 %.1f" $cells $area]
