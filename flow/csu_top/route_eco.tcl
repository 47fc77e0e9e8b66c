# =============================================================================
# route_eco.tcl : timing change round on the routed top
# =============================================================================
# Environment: ECO_FROM (routed stage, such as 5_2_route), ECO_TO (stage name
# to write), FLOW_TOP_HOOKS (the tool's own steps). The repair works on
# extracted wires at both corners, routes the nets that it changed again and
# keeps a round only if timing gains.
source [file join [file dirname [info script]] stages.tcl]
source [flow_env FLOW_TOP_HOOKS]

top_read_corners
flow_read_stage [flow_env ECO_FROM]
flow_read_constraints_after_tree
top_power_settings
flow_set_layers
set stage [flow_env ECO_TO]

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: read again on extracted
# wires, so that the pick is sign-off's. Picked before extraction, it left
# a scan input's hold 10 ps short in sign-off that the flow read as met.
flow_extract
read_sdc $sdc_main
flow_report_corners ${stage}_before

# -----------------------------------------------------------------------------
# Clock: delay buffers out from ahead of late clusters
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_eco.tcl]
# the clock change moved the mean arrival, so the budgets are picked again
read_sdc $sdc_main
flow_report_corners ${stage}_clock

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# The scan outputs' paths run from the tiles to the west edge and meet their
# one-period bound once routed. In one trial the round's design repair
# rebuilt one with small buffers and left it 83 ps over, so their nets and
# buffers are held as routed.
proc scan_out_path {net} {
    set held [list $net]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $held
        }
        lappend held $driver
        set net [[$driver findITerm A] getNet]
        lappend held $net
    }
}
set held_nets {}
set held_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        foreach object [scan_out_path [$bterm getNet]] {
            if {[string match *dbNet* $object]} {
                lappend held_nets [get_nets [$object getName]]
            } else {
                lappend held_cells [get_cells [$object getName]]
            }
        }
    }
}
set_dont_touch $held_nets
set_dont_touch $held_cells
puts "route_eco: [llength $held_nets] scan output nets and [llength $held_cells] buffers held"

# Hold on extracted wires aims 10 ps past the limit: three lane ends that
# the flow read at +5.1 ps at FF read -1.6 ps in sign-off (run
# csu_top_signoff_5).
set rules [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]
set eco_hold_margin 10
flow_tool_close_reachable
flow_tool_repair_routed_missed $setup_margin $eco_hold_margin $rules
flow_check_placement
detailed_route -check_only -output_drc [flow_report_file $stage.drc_check.rpt]
puts "FIGURE $stage router_markers [flow_count_markers [flow_report_file $stage.drc_check.rpt]]"
puts "FIGURE $stage wiring_faults [check_wiring]"

# -----------------------------------------------------------------------------
# Checks, results, then timing on extracted wires
# -----------------------------------------------------------------------------
flow_check_supplies
flow_save $stage
flow_extract
flow_check_constrained
flow_report_clock $stage
flow_report_timing $stage
flow_report_corners $stage
top_report_func $stage
lassign [flow_cell_figures] cells area
puts [format "FIGURE %s cells %d area_um2 %.1f" $stage $cells $area]
