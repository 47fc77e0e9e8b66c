# =============================================================================
# views.tcl : tile abstract and timing view for the top
# =============================================================================
# Environment: VIEW_STAGE (stage database), VIEW_CORNER (name of the corner
# whose libraries LIB_FILES holds). One corner a session: with several loaded,
# every view would take the slow corner's clock-to-output. The constraints are
# read without the driving cell, which the top's own driver replaces.
source [file join [file dirname [info script]] setup.tcl]

flow_read_libraries
flow_read_stage [flow_env VIEW_STAGE]
set ::views_without_driver 1
flow_read_constraints
flow_set_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_main
estimate_parasitics -placement

set corner [flow_env VIEW_CORNER]
write_timing_model -library_name ${design}_$corner [file join $build_dir ${design}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
