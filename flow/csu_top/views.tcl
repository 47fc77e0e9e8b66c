# =============================================================================
# views.tcl : top abstract and timing view for chip integration
# =============================================================================
# Environment: VIEW_CORNER (name of the corner whose libraries LIB_FILES and
# TILE_LIB hold), VIEW_LIB and VIEW_LEF (files to write; no LEF when empty).
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The constraints are read without the driving
# cell, which the chip's own driver replaces.
source [file join [file dirname [info script]] setup.tcl]

top_read_libraries
flow_read_stage 6_final
set ::views_without_driver 1
flow_read_constraints
flow_set_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_main
flow_extract

set corner [flow_env VIEW_CORNER]
write_timing_model -library_name ${design}_$corner [flow_env VIEW_LIB]
set lef_file [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : ""}]
if {$lef_file ne ""} {
    write_abstract_lef -bloat_occupied_layers $lef_file
}
