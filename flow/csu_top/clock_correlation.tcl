# =============================================================================
# clock_correlation.tcl : top clock nets on the flow's and sign-off's parasitics
# =============================================================================
# Run once with PARASITICS=flow (the flow's own extraction) and once with
# PARASITICS=FILE.spef (sign-off's extraction of the same routed top). Each
# run writes, for the nets of the clk tree from the port to the latest and
# earliest register clusters, the net's capacitance, the driver's output
# slew, and the wire delay, slew and late arrival at each load, at SS.
source [file join [file dirname [info script]] stages.tcl]
source [flow_env FLOW_TOP_HOOKS]

top_read_corners
flow_read_stage [flow_env STAGE]
flow_read_constraints_after_tree
flow_set_layers

set source [flow_env PARASITICS]
if {$source eq "flow"} {
    flow_extract
} else {
    read_spef -corner slow $source
}

# -----------------------------------------------------------------------------
# Figures of a pin and a net at SS
# -----------------------------------------------------------------------------
proc late_rise {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(f?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "correlation: no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc rise_slew {pin} {
    set value [get_property $pin slew_max_rise]
    return [expr {$value * 1.0}]
}

proc net_cap {net} {
    with_output_to_variable text [list report_net -corner slow -digits 4 $net]
    if {![regexp {Total capacitance:\s+([0-9.]+)\s*-?\s*([0-9.]*)} $text -> low high]} {
        error "correlation: no capacitance for net [get_full_name $net]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc driver_pin {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# The nets to compare
# -----------------------------------------------------------------------------
# Every trunk, tap and sub-tap net, then the cluster roots and leaf nets
# behind the five latest and the five earliest top registers. NETS_FROM
# names a table written before, whose nets are taken instead, so that both
# runs compare the same nets.
proc chosen_nets {} {
    set nets {}
    foreach net [get_nets -hierarchical {clock_trunk_net_* clock_tap_net_* clock_sub_tap_net_* clock_tile_tap_net_*}] {
        lappend nets [get_full_name $net]
    }
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {$ref in {fakeram_256x64 fakeram_256x128 csu_tile}} {
            continue
        }
        lappend sinks [list [late_rise $pin] [get_full_name $pin]]
    }
    set sinks [lsort -real -decreasing -index 0 $sinks]
    foreach sink [concat [lrange $sinks 0 4] [lrange $sinks end-4 end]] {
        set pin [get_pins [lindex $sink 1]]
        # back to the sub-tap through buffers and clock gates
        for {set depth 0} {$depth < 8} {incr depth} {
            set net [get_nets -of_objects $pin]
            set name [get_full_name $net]
            if {[lsearch -exact $nets $name] < 0} {
                lappend nets $name
            }
            set driver [driver_pin $net]
            if {$driver eq "" || [regexp {clock_(sub_)?tap} $name]} {
                break
            }
            set cell [get_full_name [get_cells -of_objects $driver]]
            set input [get_pins -quiet $cell/A]
            if {$input eq ""} {
                set input [get_pins -quiet $cell/CLK]
            }
            if {$input eq ""} {
                break
            }
            set pin $input
        }
    }
    return $nets
}

if {[info exists ::env(NETS_FROM)] && $::env(NETS_FROM) ne ""} {
    set table [open $::env(NETS_FROM)]
    set nets {}
    foreach line [lrange [split [read $table] "\n"] 2 end] {
        if {$line ne ""} {
            lappend nets [lindex [split $line ,] 0]
        }
    }
    close $table
} else {
    set nets [chosen_nets]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set out [open [flow_env OUT] w]
puts $out "# clock nets at SS on parasitics: $source"
puts $out "net,driver,loads,cap_ff,driver_slew_ps,load,wire_ps,load_slew_ps,load_arrival_ps"
foreach name $nets {
    set net [get_nets $name]
    set driver [driver_pin $net]
    if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net]
    }
    set driver_arrival [late_rise $driver]
    set cap [net_cap $net]
    set loads [lmap pin [get_pins -of_objects $net] {
        expr {[get_property $pin direction] eq "input" ? $pin : [continue]}
    }]
    # the latest load stands for the net; the tiles' and SRAMs' pins all count
    set rows {}
    foreach pin $loads {
        lappend rows [list [late_rise $pin] $pin]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    lassign [lindex $rows 0] arrival pin
    puts $out [format "%s,%s,%d,%.3f,%.2f,%s,%.2f,%.2f,%.2f" $name [get_full_name $driver] [llength $loads] \
        $cap [rise_slew $driver] [get_full_name $pin] [expr {$arrival - $driver_arrival}] [rise_slew $pin] $arrival]
}
close $out
puts "correlation: [llength $nets] nets written to [flow_env OUT]"
