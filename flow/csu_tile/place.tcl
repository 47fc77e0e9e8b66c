# =============================================================================
# place.tcl : global placement, scan stitching, repair and legalisation
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

flow_read_libraries
flow_read_stage 3_1_slices
flow_read_constraints
flow_set_layers

# -----------------------------------------------------------------------------
# First global placement, with the slice registers fixed
# -----------------------------------------------------------------------------
set place_density 0.70
global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Pins follow the placed cells, on their edges
# -----------------------------------------------------------------------------
flow_place_pins $south_ports $north_ports

# -----------------------------------------------------------------------------
# Scan chains by location
# -----------------------------------------------------------------------------
scan_stitch $scan_chains $scan_strips scan_in scan_out [flow_report_file scan_chains.txt]
global_placement -timing_driven -incremental -density $place_density

# -----------------------------------------------------------------------------
# Port buffers, scan enable tree, electrical repair
# -----------------------------------------------------------------------------
# A buffer at every port, as sign-off asks. The fan-out limit builds the
# scan enable's tree, which reaches every scan flop and clock gate.
buffer_ports
set_max_fanout 24 [current_design]
repair_design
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
lassign [flow_cell_figures] cells area
set core [[ord::get_db_block] getCoreArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "FIGURE 3_place cells %d area_um2 %.1f utilisation %.3f" $cells $area \
    [expr {$area * $unit * $unit / double([$core dx]) / [$core dy]}]]
flow_save 3_place
