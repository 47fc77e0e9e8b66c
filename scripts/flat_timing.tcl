# =============================================================================
# flat_timing.tcl : flat timing of top and tiles, one corner
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Every setting comes from the environment; a missing or empty file stops
# the run, so that no figure is taken from a partial design.
proc flat_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat: $name is not set"
    }
    return [string trim $::env($name)]
}

proc flat_file {name} {
    set files [flat_env $name]
    foreach file $files {
        if {![file isfile $file] || [file size $file] == 0} {
            error "flat: missing input $file ($name)"
        }
    }
    return $files
}

proc flat_number {name} {
    set value [flat_env $name]
    if {![string is double -strict $value]} {
        error "flat: $name is not a number: $value"
    }
    return $value
}

# -----------------------------------------------------------------------------
# Top parasitics from a layout (OpenROAD)
# -----------------------------------------------------------------------------
# Extraction by the platform's rules from a routed DEF, or estimates from a
# placed one; either way the netlist is written from the same database, so
# that names match, without the cells that have no signal pins.
proc flat_prepare {} {
    set mode    [flat_env FLAT_PREPARE]
    set def     [flat_file FLAT_TOP_DEF]
    set netlist [flat_env FLAT_TOP_NETLIST]
    set spef    [flat_env FLAT_TOP_SPEF]
    foreach lef [flat_file FLAT_LEFS] {
        read_lef $lef
    }
    read_def $def
    if {$mode eq "extract"} {
        # Cut resistances as the platform's settings give them (kohm a cut),
        # which sign-off's extraction also takes; left at the LEF's zero,
        # the top's output strips read 32 ps early.
        set settings [open [flat_file FLAT_RC_SCRIPT]]
        set cuts 0
        foreach line [split [read $settings] "\n"] {
            if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
                [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
                incr cuts
            }
        }
        close $settings
        if {!$cuts} {
            error "flat: no cut resistance in [flat_file FLAT_RC_SCRIPT]"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [flat_file FLAT_RC_RULES]
        write_spef $spef
    } elseif {$mode eq "estimate"} {
        foreach lib [flat_file FLAT_LIBS] {
            read_liberty $lib
        }
        read_sdc [flat_file FLAT_SDC]
        source [flat_file FLAT_RC_SCRIPT]
        # clock wires priced as the top's clock stage prices them
        set_wire_rc -clock -layers {M6 M7}
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement -spef_file $spef
    } else {
        error "flat: FLAT_PREPARE is extract or estimate, not $mode"
    }
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $netlist
    puts "flat: top parasitics ($mode) from $def written to $spef"
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
set ::flat_failed {}

# One line per figure: value, limit and verdict
proc flat_figure {name value relation limit {note ""}} {
    if {![string is double -strict $value]} {
        lappend ::flat_failed $name
        puts [format "FLAT %-3s %-28s %10s  limit %s %-6s FAIL  %s" $::flat_corner $name $value $relation $limit \
            "(no value) $note"]
        return
    }
    if {$relation eq "<="} {
        set met [expr {$value <= $limit}]
    } else {
        set met [expr {$value >= $limit}]
    }
    if {!$met} {
        lappend ::flat_failed $name
    }
    puts [format "FLAT %-3s %-28s %10.1f  limit %s %-6s %-4s  %s" $::flat_corner $name $value $relation $limit \
        [expr {$met ? "PASS" : "FAIL"}] $note]
}

# A figure stated for integration, with no limit
proc flat_stated {name value {note ""}} {
    if {![string is double -strict $value]} {
        lappend ::flat_failed $name
        puts [format "FLAT %-3s %-28s %10s  stated       FAIL  %s" $::flat_corner $name $value "(no value) $note"]
        return
    }
    puts [format "FLAT %-3s %-28s %10.1f  stated             %s" $::flat_corner $name $value $note]
}

# Worst path end of a search, or an empty string when none is found
proc flat_worst_path {args} {
    set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

proc flat_path_note {end} {
    if {$end eq ""} {
        return "no constrained path"
    }
    set from [get_full_name [get_property $end startpoint]]
    set to   [get_full_name [get_property $end endpoint]]
    return "$from -> $to"
}

proc flat_slack {name side args} {
    set end [flat_worst_path -path_delay $side {*}$args]
    if {$end eq ""} {
        flat_figure $name "none" ">=" 0 "no constrained path"
        return
    }
    flat_figure $name [get_property $end slack] ">=" 0 [flat_path_note $end]
}

# Late arrival of the clock's rising edge at a clock pin, counted from the
# clock port (ps)
proc flat_clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1.0e6 || $value < -1.0e6} {
        return ""
    }
    return $value
}

# Hierarchy level of a pin: its tile, or the top
proc flat_level {name} {
    if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} {
        return $tile
    }
    return top
}

# A pin whose net inside its tile is a port net of the tile: a net from such
# a pin leaves the tile, and may come back into it through the top (the
# tile's first scan chain feeds its second through the top).
proc flat_on_port {name} {
    set level [flat_level $name]
    if {$level eq "top"} {
        return 0
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
        return 0
    }
    set port [string range [get_full_name $net] [string length "$level/"] end]
    return [expr {[llength [get_pins -quiet "$level/$port"]] > 0}]
}

# Every driver with loads has parasitics. OpenSTA keeps one network a net,
# so a net that crosses a tile boundary carries only the side of its driver:
# such drivers are counted and listed as partially annotated, and any other
# partial one fails the run.
proc flat_check_annotation {text} {
    set section ""
    set unannotated 0
    set crossing 0
    set driver ""
    set counts 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            incr counts
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            incr counts
            continue
        }
        if {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
            if {[flat_level $load] eq [flat_level $driver] && ![flat_on_port $driver] && ![flat_on_port $load]} {
                error "flat: $driver has no parasitics to $load on its own level"
            }
            continue
        }
        if {![regexp {^ (\S+)$} $line -> pin]} {
            continue
        }
        if {$section eq "unannotated"} {
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr unannotated
                puts "flat: no parasitics on the net of $pin"
            }
        } elseif {$section eq "partial"} {
            set driver $pin
            incr crossing
        }
    }
    if {$counts != 2} {
        error "flat: the parasitic annotation report has no counts of unannotated drivers"
    }
    puts "flat: $crossing drivers on nets across a tile boundary see only their own side's wire"
    if {$unannotated} {
        error "flat: $unannotated drivers with loads have no parasitics"
    }
}

# -----------------------------------------------------------------------------
# Flat session (OpenSTA)
# -----------------------------------------------------------------------------
proc flat_time {} {
    set ::flat_corner [flat_env FLAT_CORNER]
    set libs         [flat_file FLAT_LIBS]
    set top_netlist  [flat_file FLAT_TOP_NETLIST]
    set tile_netlist [flat_file FLAT_TILE_NETLIST]
    set top_spef     [flat_file FLAT_TOP_SPEF]
    set tile_spef    [flat_file FLAT_TILE_SPEF]
    set sdc          [flat_file FLAT_SDC]
    set kind         [flat_env FLAT_TOP_PARASITICS]
    set tiles_wanted [flat_number FLAT_TILES]
    set srams_wanted [flat_number FLAT_SRAMS]
    set insertion_limit [flat_number FLAT_INSERTION_LIMIT]
    set skew_limit      [flat_number FLAT_SKEW_LIMIT]

    puts "flat: corner $::flat_corner"
    puts "flat: top netlist $top_netlist"
    puts "flat: tile netlist $tile_netlist"
    puts "flat: top parasitics $top_spef ($kind)"
    puts "flat: tile parasitics $tile_spef"
    puts "flat: constraints $sdc"

    # cell libraries first: the first one read sets the time unit (ps)
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design csu_top

    # Each tile must be linked to its netlist, not left a black box.
    set tiles [get_cells -filter "ref_name == csu_tile" *]
    if {[llength $tiles] != $tiles_wanted} {
        error "flat: [llength $tiles] tile instances found, $tiles_wanted expected"
    }
    foreach tile $tiles {
        if {![get_property $tile is_hierarchical]} {
            error "flat: [get_full_name $tile] is not linked to the tile's netlist"
        }
    }

    # -------------------------------------------------------------------------
    # Parasitics
    # -------------------------------------------------------------------------
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
    read_spef $top_spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    flat_check_annotation $annotation

    # -------------------------------------------------------------------------
    # Constraints, functional mode, clocks propagated
    # -------------------------------------------------------------------------
    # Port budgets count from the registers' mean clock arrival, which the
    # constraints measure once the tree is marked as built.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # -------------------------------------------------------------------------
    # Slack over the whole and across tile boundaries
    # -------------------------------------------------------------------------
    flat_slack setup_slack_ps max
    flat_slack hold_slack_ps  min
    set boundary {}
    foreach tile $tiles {
        foreach pin [get_pins [get_full_name $tile]/*] {
            if {[get_property $pin lib_pin_name] ne "clk"} {
                lappend boundary $pin
            }
        }
    }
    puts "flat: [llength $boundary] tile boundary pins"
    flat_slack tile_crossing_setup_ps max -through $boundary
    flat_slack tile_crossing_hold_ps  min -through $boundary

    # -------------------------------------------------------------------------
    # Clock insertion and skew at every flop and SRAM clock pin
    # -------------------------------------------------------------------------
    set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
    set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
    if {[llength $srams] != $srams_wanted} {
        error "flat: [llength $srams] SRAMs found, $srams_wanted expected"
    }
    set sram_pins {}
    foreach sram $srams {
        lappend sram_pins [get_pins [get_full_name $sram]/clk]
    }
    set flops 0
    foreach pin $sinks {
        if {[lsearch -exact $sram_pins $pin] < 0} {
            incr flops
        }
    }
    foreach pin $sram_pins {
        if {[lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
    set latencies {}
    set missing {}
    foreach pin $sinks {
        set arrival [flat_clock_arrival $pin]
        if {$arrival eq ""} {
            lappend missing [get_full_name $pin]
        } else {
            lappend latencies [list $arrival [get_full_name $pin]]
        }
    }
    puts "flat: [llength $sinks] clock sinks of clk ($flops flops, [llength $sram_pins] SRAMs)"
    if {[llength $missing]} {
        puts "flat: [llength $missing] sinks have no clock arrival, such as [lrange $missing 0 4]"
        flat_figure clock_sinks_without_arrival [llength $missing] "<=" 0
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    flat_figure insertion_min_ps $earliest ">=" 0 $earliest_pin
    flat_figure insertion_max_ps $latest "<=" $insertion_limit $latest_pin
    flat_figure skew_ps [expr {$latest - $earliest}] "<=" $skew_limit "over [llength $latencies] sinks"
    set sram_times {}
    foreach pin $sram_pins {
        lappend sram_times [flat_clock_arrival $pin]
    }
    puts [format "flat: SRAM clock pins from %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]

    # -------------------------------------------------------------------------
    # Port registers: the clock latency that the neighbours must match
    # -------------------------------------------------------------------------
    # Port budgets count from the mean clock arrival at the block's own port
    # registers, as sign-off counts them. Those arrivals are stated for the
    # integration notes: the output registers of ch_*, and the trigger's
    # capture register.
    set ports [get_ports {ch_data[*] ch_valid[*]}]
    set worst ""
    set register_times {}
    foreach port_object $ports {
        set end [flat_worst_path -path_delay max -to $port_object]
        if {$end eq ""} {
            error "flat: no timed path to [get_full_name $port_object]"
        }
        set port  [get_property $end endpoint]
        set start [get_property $end startpoint]
        set arrival ""
        foreach edge {arrival_max_rise arrival_max_fall} {
            set value [get_property $port $edge]
            if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
                set arrival $value
            }
        }
        set clock_pin ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
            if {[get_property $pin is_register_clock]} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            error "flat: [get_full_name $start] is not on a register"
        }
        set latency [flat_clock_arrival $clock_pin]
        if {$arrival eq "" || $latency eq ""} {
            error "flat: no arrival at [get_full_name $port] or at its register [get_full_name $start]"
        }
        lappend register_times $latency
        if {$worst eq "" || $arrival > [lindex $worst 0]} {
            set worst [list $arrival $latency [get_full_name $start] [get_full_name $port]]
        }
    }
    if {[llength $register_times] != [llength $ports]} {
        error "flat: [llength $register_times] of [llength $ports] channel ports have a timed path"
    }
    lassign $worst arrival latency start port
    set output_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    puts [format "flat: output registers' insertion from %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
    flat_stated output_registers_mean_ps $output_mean \
        [format "%d port paths, %.1f to %.1f ps" [llength $register_times] \
            [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
    flat_stated output_port_arrival_ps $arrival \
        [format "%s: insertion %.1f + clock to port %.1f (%s)" $port $latency [expr {$arrival - $latency}] $start]

    set end [flat_worst_path -path_delay max -from [get_ports trig]]
    if {$end eq ""} {
        error "flat: no timed path from trig"
    }
    set trigger_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $end endpoint]]] {
        if {[get_property $pin is_register_clock]} {
            set trigger_pin $pin
        }
    }
    if {$trigger_pin eq ""} {
        error "flat: trig reaches no register"
    }
    flat_stated trigger_register_ps [flat_clock_arrival $trigger_pin] [get_full_name $trigger_pin]

    report_checks -path_delay max -group_path_count 3 -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_checks -path_delay max -to $port -digits 1

    if {[llength $::flat_failed]} {
        puts "FLAT $::flat_corner FAIL: [join $::flat_failed {, }]"
        return 1
    }
    puts "FLAT $::flat_corner PASS"
    return 0
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# Any error, a missing input included, ends the session with a failure.
if {[catch {
    if {[flat_env FLAT_STEP] eq "prepare"} {
        flat_prepare
        set status 0
    } else {
        set status [flat_time]
    }
} message]} {
    puts "FLAT ERROR: $message"
    exit 1
}
exit $status
