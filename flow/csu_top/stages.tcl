# =============================================================================
# stages.tcl : block top level settings from global route on
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

# -----------------------------------------------------------------------------
# Repair margins (ps)
# -----------------------------------------------------------------------------
# Setup to the limit, hold with 5 ps in hand at both corners. Only ends
# that miss the hold margin are repaired: padding the rest took 1,286
# buffers at global route for 58 ends that missed. With no margin, sign-off
# found 27 SRAM and scan ends 3.5 ps short at FF that the flow had met
# (run csu_top_signoff_4).
set setup_margin 0
set hold_margin  5

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only, of every threshold flavour: decap cells added after
# routing can break spacing to the wires.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# -----------------------------------------------------------------------------
# Slow and fast corners, the macros' views in both
# -----------------------------------------------------------------------------
# The SRAMs have one typical view for both corners (the constraints derate
# it); the tile has a view of its own for each.
proc top_read_corners {} {
    define_corners slow fast
    foreach lef [concat [flow_env LEF_FILES] [flow_env SRAM_LEFS] [flow_env TILE_LEF]] {
        read_lef $lef
    }
    foreach lib [concat [flow_env LIB_FILES] [flow_env SRAM_LIBS] [flow_env TILE_LIB]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [flow_env FAST_LIB_FILES] [flow_env SRAM_LIBS] [flow_env TILE_FAST_LIB]] {
        read_liberty -corner fast $lib
    }
}

# Worst slack at both corners in functional mode, scan shift held off as
# sign-off times it; the case analysis is taken back afterwards.
proc top_report_func {stage} {
    set_case_analysis 0 [get_ports scan_en]
    foreach corner {slow fast} {
        puts [format "FIGURE %s_func %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    report_checks -path_delay max -group_path_count 5 -format end > [flow_report_file $stage.func.txt]
    report_checks -path_delay min -group_path_count 5 -format end >> [flow_report_file $stage.func.txt]
    unset_case_analysis [get_ports scan_en]
}
