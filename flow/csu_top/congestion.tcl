# =============================================================================
# congestion.tcl : global route of the placed top, for reading only
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

top_read_libraries
flow_read_stage 3_place
flow_read_constraints
flow_set_layers

global_route -allow_congestion -verbose \
    -congestion_report_file [flow_report_file 3_place.congestion.rpt]

# Timing on the routed wires, functional mode with scan shift held off
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -format end > [flow_report_file 3_place.groute.txt]
puts [format "FIGURE 3_place_groute_func setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
