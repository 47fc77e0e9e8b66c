# =============================================================================
# clock.tcl : clock tree, port budgets, two-corner repair
# =============================================================================
source [file join [file dirname [info script]] stages.tcl]

flow_read_corners
flow_read_stage 3_place
flow_read_constraints
flow_tool_price_power
flow_set_layers

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The clock is routed on M5 and M6, whose resistance is a third of the
# platform's mean clock wire, so the estimate takes M5. Every register sits
# one clock gate below the clock pin; the tree balances the gated branches
# against each other. The skew bound keeps the tree from spending skew on
# data paths: port registers must stay within 30 ps of the mean arrival.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Port budgets now count from the tree's mean arrival
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_main
estimate_parasitics -placement
flow_report_corners 4_cts_tree

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
flow_check_placement

# -----------------------------------------------------------------------------
# Checks, timing and results
# -----------------------------------------------------------------------------
flow_check_constrained
flow_check_supplies
estimate_parasitics -placement
flow_report_clock 4_cts
flow_report_timing 4_cts
flow_report_corners 4_cts
lassign [flow_cell_figures] cells area
puts [format "FIGURE 4_cts cells %d area_um2 %.1f" $cells $area]
flow_save 4_cts
