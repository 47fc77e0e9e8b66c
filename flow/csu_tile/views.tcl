# =============================================================================
# views.tcl : tile abstract and timing view for the top
# =============================================================================
# Environment: VIEW_STAGE (stage database), VIEW_CORNER (name of the corner
# whose libraries LIB_FILES holds); optional VIEW_LIB and VIEW_LEF (files to
# write; by default in the build folder under the corner's name, the LEF with
# the slow corner alone). One corner a session: with several loaded, every
# view would take the slow corner's clock-to-output. The constraints are read
# without the driving cell, which the top's own driver replaces. A routed
# stage is timed on extracted wires, others on placement estimates.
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

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    flow_extract
} else {
    estimate_parasitics -placement
}
puts "views: [expr {$routed ? {extracted} : {estimated}}] parasitics"

set corner [flow_env VIEW_CORNER]
set lib_file [file join $build_dir ${design}_$corner.lib]
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""} {
    set lib_file $::env(VIEW_LIB)
}
write_timing_model -library_name ${design}_$corner $lib_file

set lef_file ""
if {$corner eq "slow"} {
    set lef_file [file join $build_dir $design.lef]
}
if {[info exists ::env(VIEW_LEF)]} {
    set lef_file $::env(VIEW_LEF)
}
if {$lef_file ne ""} {
    write_abstract_lef -bloat_occupied_layers $lef_file
}
