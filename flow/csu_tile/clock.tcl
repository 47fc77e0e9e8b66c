# =============================================================================
# clock.tcl : clock tree, port budgets behind it, setup and hold repair
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

flow_read_libraries
flow_read_stage 3_place
flow_read_constraints
flow_set_layers

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The clock is routed on M5 and M6, whose resistance is a third of the
# platform's mean clock wire, so the estimate takes M5. Every register sits
# one clock gate below the clock pin; the tree balances the five gated
# branches against each other.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Port budgets now count from the tree's mean arrival
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_main
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin 4
detailed_placement
flow_check_placement

# -----------------------------------------------------------------------------
# Checks, timing and results
# -----------------------------------------------------------------------------
flow_check_constrained
flow_check_supplies
report_clock_skew > [flow_report_file 4_cts.skew.txt]
report_clock_latency > [flow_report_file 4_cts.latency.txt]
flow_report_timing 4_cts
lassign [flow_cell_figures] cells area
puts [format "FIGURE 4_cts cells %d area_um2 %.1f" $cells $area]
flow_save 4_cts
