# =============================================================================
# eco.tcl : change round on a saved tile database
# =============================================================================
# Environment: ECO_FROM (stage database, such as 4_cts), ECO_TO (stage name
# to write), ECO_EDITS (optional script of netlist edits, from eco/).
# Unchanged cells are locked while the new and resized ones are legalised,
# so that the round moves nothing that it did not touch.
source [file join [file dirname [info script]] setup.tcl]

flow_read_libraries
flow_read_stage [flow_env ECO_FROM]
flow_read_constraints
flow_set_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_main
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
repair_timing -setup
repair_timing -hold -hold_margin 4

# -----------------------------------------------------------------------------
# Legalise what changed
# -----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] status master
    if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
flow_check_placement

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------
flow_check_constrained
flow_check_supplies
flow_report_timing [flow_env ECO_TO]
flow_save [flow_env ECO_TO]
