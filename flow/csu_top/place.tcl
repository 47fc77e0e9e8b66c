# =============================================================================
# place.tcl : top global placement, port buffers, repair and legalisation
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [flow_env FLOW_TOP_HOOKS]

top_read_libraries
flow_read_stage 2_floorplan
flow_read_constraints
flow_set_layers

# The spine's long nets are routed on M4 and above (24 ohm/um by length on
# the routed top), not on M2 and M3, whose resistance the platform's mean
# signal wire takes; estimated on M4 and M5, repair puts about 2,100 fewer
# slew buffers on them. With the clock ECO of the routed stage the tree
# still meets the insertion limit (run record "Top level: clock ECO on the
# routed top", section 5).
set_wire_rc -signal -layers {M4 M5}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The spine is mostly SRAM, and the logic is sparse in it, so a low target
# density keeps each register near what it drives instead of spreading it.
# Placement goes by wire length, and timing is repaired once the cells are
# legal: the timing-driven mode buffered the long spine wires while the
# cells were still heaped, 31% more area in its first pass (run record
# "Top level: first floorplan and placement").
global_placement -density $place_density

# -----------------------------------------------------------------------------
# Scan chains by location
# -----------------------------------------------------------------------------
# Chain k runs from scan_in[k] through the top's flops nearest tile k, then
# through the tile's own two segments, to scan_out[k]; the clock stage keeps
# each chain's flops and orders them again by clock arrival.
source [file join [file dirname [info script]] chains.tcl]
top_scan_stitch [flow_report_file scan_chains.txt]

# -----------------------------------------------------------------------------
# Registers beside what they drive
# -----------------------------------------------------------------------------
# Each gain word register of the spine drives the same bit of all 16
# tiles' gain registers, from the west end to the east, and is the top's
# longest register-to-register wire. Placement by wire length leaves it
# between its source at the west end and its loads, as far as 263 um from
# its farthest load; the incremental placement pulls a register moved to
# the centre back there. So the gain registers and their inverters are
# held (FIRM) at the centre of their loads through the incremental
# placement and legalized there with the rest (run record "Release 1.6",
# section 5).
source [file join [file dirname [info script]] copies.tcl]
top_place_reset_sync u_reset_sync_clk.
top_place_near_loads {^g_steer_group.[0-9].\.group_(data|address)}
set gain_registers [top_place_near_loads {^gain_spine_data.[0-9]+.}]
foreach inst $gain_registers {
    $inst setPlacementStatus FIRM
}

global_placement -incremental -density $place_density
foreach inst $gain_registers {
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Port buffers, scan enable tree, repair
# -----------------------------------------------------------------------------
# A buffer at every port, as sign-off asks. The fan-out limit builds the
# scan enable's tree, which reaches every scan flop and clock gate. Setup
# repair follows at once, by sizing and logic alone, in steps of at most 1.2
# times a cell's area. Where sizing left a few ends short, its buffering
# step bought 7,403 buffers for 11 ends that missed by up to 50 ps; the
# stages from the clock tree on repair with buffers on the tree's timing.
# The bound also keeps flops from SDFHx4, whose clock pin draws 2.4 times
# an SDFHx1's power (run record "Release 1.1: area and power recovery",
# section 2). The placement's repair leaves an end that it cannot close by
# sizing to the stages from the clock tree on: it does not go on past it
# (no flow_tool_close_reachable here). The end that once needed that,
# rst_n to cmd_ready, meets at the placement; with it, release 1.3's
# placement closed its last two ends (-10.6 ps, SRAM write data) for 1.6%
# of the cells' area, over the utilisation bound, where release 1.1's
# placement met every end and the setting changed nothing (run record
# "Release 1.3: the trigger rule in the RTL", section 4).
buffer_ports
set_max_fanout 24 [current_design]
repair_design
estimate_parasitics -placement
flow_tool_limit_sizing
repair_timing -setup -skip_buffering
detailed_placement
flow_check_placement

# -----------------------------------------------------------------------------
# Checks, timing and results
# -----------------------------------------------------------------------------
flow_check_constrained
flow_check_macros
flow_check_supplies
estimate_parasitics -placement
flow_report_timing 3_place
report_checks -path_delay max -group_path_count 3 -format end > [flow_report_file 3_place.ends.txt]
lassign [flow_cell_figures] cells area
puts [format "FIGURE 3_place cells %d area_um2 %.1f" $cells $area]
flow_save 3_place

# Functional mode as sign-off times it, scan shift held off
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -format end > [flow_report_file 3_place.func.txt]
report_checks -path_delay max -group_path_count 3 -digits 1 >> [flow_report_file 3_place.func.txt]
puts [format "FIGURE 3_place_func setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Congestion of a first global route, for reading only
global_route -allow_congestion -congestion_report_file [flow_report_file 3_place.congestion.rpt]
