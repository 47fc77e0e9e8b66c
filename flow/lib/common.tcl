# =============================================================================
# common.tcl : libraries, stage databases, constraints and reports
# =============================================================================

proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------
proc flow_read_libraries {} {
    foreach lef [flow_env LEF_FILES] {
        read_lef $lef
    }
    foreach lib [flow_env LIB_FILES] {
        read_liberty $lib
    }
}

proc flow_read_netlist {netlist top} {
    read_verilog $netlist
    link_design $top
}

proc flow_read_stage {stage} {
    read_db [file join $::build_dir $stage.odb]
}

# Layout timing: the main mode's constraints with scan_en left free, so that
# the shift paths are timed and repaired too; wire values of the platform.
proc flow_read_constraints {} {
    set ::flow_scan_en_free 1
    read_sdc $::sdc_main
    source [file join [flow_env PLATFORM_DIR] setRC.tcl]
    set_dont_use $::layout_dont_use
}

# Needs the tracks of the floorplan.
proc flow_set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# -----------------------------------------------------------------------------
# Results of a stage
# -----------------------------------------------------------------------------
proc flow_save {stage} {
    file mkdir $::build_dir
    write_db      [file join $::build_dir $stage.odb]
    write_def     [file join $::build_dir $stage.def]
    write_verilog [file join $::build_dir $stage.v]
}

proc flow_report_file {name} {
    set folder [file join $::build_dir reports]
    file mkdir $folder
    return [file join $folder $name]
}

proc flow_report_timing {stage} {
    set file [flow_report_file $stage.timing.txt]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    set wns  [worst_slack -max]
    set tns  [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "FIGURE %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $stage $wns $tns $hold]
    return [list $wns $tns $hold]
}

# Cell count and area without taps and fill, as the project counts them.
proc flow_cell_figures {} {
    set count 0
    set area 0.0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set unit [[$block getTech] getDbUnitsPerMicron]
    return [list $count [expr {$area / $unit / $unit}]]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# One tap in every row at this site of the row, fixed.
proc flow_tap_column {master_name site} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set x [expr {$x + $site * [$row getSpacing]}]
        set inst [odb::dbInst_create $block $master "TAP_CENTRE_[$row getName]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr count
    }
    puts "flow: $count taps at site $site"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Port names, bits included, of the buses and single ports named.
proc flow_ports_named {bases} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} base
        if {$base in $bases && [$bterm getSigType] eq "SIGNAL"} {
            lappend names $name
        }
    }
    return $names
}

# Ports on the south and north edges; a clock placed before stays.
proc flow_place_pins {south north} {
    set south [lsearch -all -inline -not $south clk]
    set_io_pin_constraint -pin_names [flow_ports_named $south] -region bottom:*
    set_io_pin_constraint -pin_names [flow_ports_named $north] -region top:*
    place_pins -hor_layers $::pin_hor_layer -ver_layers $::pin_ver_layer -min_distance 0.192
}

# -----------------------------------------------------------------------------
# Corners, parasitics and figures after the tree
# -----------------------------------------------------------------------------
# Slow and fast corners in one session: LIB_FILES holds the slow libraries,
# FAST_LIB_FILES the fast ones. Setup and hold are repaired at both.
proc flow_read_corners {} {
    define_corners slow fast
    foreach lef [flow_env LEF_FILES] {
        read_lef $lef
    }
    foreach lib [flow_env LIB_FILES] {
        read_liberty -corner slow $lib
    }
    foreach lib [flow_env FAST_LIB_FILES] {
        read_liberty -corner fast $lib
    }
}

# Constraints behind a built tree: port budgets count from the registers'
# mean clock arrival, so the SDC is read again once the clock is propagated.
proc flow_read_constraints_after_tree {} {
    flow_read_constraints
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::sdc_main
}

# Extracted parasitics of a routed stage, by the platform's rules, handed to
# the timer. The layout's own extraction splits a long wire into short
# pieces with its coupling spread along it, while sign-off's keeps one
# resistor a wire segment with the segment's coupling at one end, which reads
# the top's trunk later: clock arrivals came out up to 20 ps earlier in the
# flow (run record "Closure", section 2). The stage is therefore written as
# DEF, extracted as sign-off extracts it, with the same rules and the cut
# resistances that the platform's settings gave the database, and read back.
proc flow_extract {} {
    # a folder a session, since the views of three corners run side by side
    set folder [file join $::build_dir extract [pid]]
    file mkdir $folder
    set def  [file join $folder stage.def]
    set spef [file join $folder stage.spef]
    write_def $def
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    set lefs [flow_env LEF_FILES]
    foreach name {SRAM_LEFS TILE_LEF} {
        if {[info exists ::env($name)]} {
            lappend lefs {*}$::env($name)
        }
    }
    set script [file join $::flow_dir lib extract_spef.tcl]
    set start [clock milliseconds]
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_CUTS=$cuts \
        EXTRACT_RULES=[file join [flow_env PLATFORM_DIR] rcx_patterns.rules] \
        openroad -no_splash -no_init -threads 1 -exit $script > [file join $folder extract.log] 2>@1
    if {![file exists $spef]} {
        error "flow_extract: no SPEF from the extraction, see [file join $folder extract.log]"
    }
    read_spef $spef
    file delete $def $spef
    puts [format "flow_extract: extracted in %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Worst setup and hold slack and setup TNS at every corner of the session.
proc flow_report_corners {stage} {
    set file [flow_report_file $stage.corners.txt]
    set out [open $file w]
    set figures {}
    foreach corner [sta::corners] {
        set name [$corner name]
        set wns  [worst_slack -max -corner $name]
        set tns  [total_negative_slack -max -corner $name]
        set hold [worst_slack -min -corner $name]
        set line [format "FIGURE %s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $stage $name $wns $tns $hold]
        puts $line
        puts $out $line
        lappend figures $name [list $wns $tns $hold]
    }
    close $out
    foreach corner [sta::corners] {
        set name [$corner name]
        report_checks -path_delay max -corner $name -group_path_count 10 -digits 1 >> $file
        report_checks -path_delay min -corner $name -group_path_count 10 -digits 1 >> $file
    }
    return $figures
}

# Clock insertion and skew at the registers, at every corner.
proc flow_report_clock {stage} {
    set file [flow_report_file $stage.clock.txt]
    set out [open $file w]
    foreach corner [sta::corners] {
        set name [$corner name]
        with_output_to_variable skew {report_clock_skew -corner $name -digits 1}
        with_output_to_variable latency {report_clock_latency -corner $name -digits 1}
        puts $out "corner $name\n$skew\n$latency"
    }
    close $out
}

# Markers in a report of the router's checker.
proc flow_count_markers {file} {
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}
