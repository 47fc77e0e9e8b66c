# =============================================================================
# scan_out_eco.tcl : scan output paths sized on the routed top
# =============================================================================
# Environment: ECO_FROM (routed stage, 5_3_eco), ECO_TO (stage name to
# write), SCAN_OUT_AIM_PS (setup slack that each scan output path must reach
# on extracted wires at the slow corner).
#
# The scan outputs' paths run from the tiles' last scan flops to the west
# edge, up to 520 um, through a chain of buffers that repair_design built
# at placement. The routed change round holds them as routed
# (route_eco.tcl), since its design repair once rebuilt one with small
# buffers; a chain that placement sized only just to its bound can then end
# a few ps over it once routed, where no later step may touch it. This
# stage sizes the buffers of each such chain, one cell at a time, keeping a
# size only where the path's slack gains, until the path meets the aim. No
# cell is added or removed; the resized cells are placed again and their
# nets routed again (follow_edits), and every other cell and wire stays.
# A path that is already at the aim is left alone, so on a layout where all
# meet the stage changes nothing.
source [file join [file dirname [info script]] stages.tcl]

top_read_corners
flow_read_stage [flow_env ECO_FROM]
flow_read_constraints_after_tree
flow_set_layers
set stage [flow_env ECO_TO]
set aim   [flow_env SCAN_OUT_AIM_PS]

flow_extract
read_sdc $sdc_main
flow_report_corners ${stage}_before

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
# The buffers from a scan output port back to the first cell that is not a
# buffer (a tile's scan_out pin), port side first.
proc scan_chain_buffers {port} {
    set buffers {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $buffers
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Setup slack (ps) of the worst path to a port at the slow corner
proc port_slack {port} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay max -corner slow]
    if {[llength $paths] == 0} {
        error "scan_out_eco: no timed path to $port"
    }
    return [get_property [lindex $paths 0] slack]
}

# Buffers of the same threshold flavour that the layout may use, weakest
# first; a flavour barred by LAYOUT_DONT_USE gives none.
set ladder {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
proc sizes_of {master_name} {
    global ladder
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        return {}
    }
    set sizes {}
    foreach size $ladder {
        set name ${size}_ASAP7_75t_$flavour
        set barred 0
        foreach pattern [flow_env LAYOUT_DONT_USE] {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && [llength [get_lib_cells -quiet */$name]]} {
            lappend sizes $name
        }
    }
    return $sizes
}

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort -dictionary $ports]

follow_edits
set resized {}
set held_cells {}
set held_nets {}
foreach port $ports {
    set before [port_slack $port]
    if {$before >= $aim} {
        continue
    }
    set buffers [scan_chain_buffers $port]
    # The routed change round held these cells and their nets; the hold is
    # taken off while they are sized and routed, and put back after.
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held_nets $net
            }
        }
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held_cells $inst
        }
    }
    set slack $before
    # Up to three sweeps over the chain; each cell takes the size that
    # gives the path the most slack, its old size if none gains.
    for {set sweep 1} {$sweep <= 3 && $slack < $aim} {incr sweep} {
        foreach inst $buffers {
            set name  [$inst getName]
            set best  [[$inst getMaster] getName]
            set first $best
            foreach size [sizes_of $best] {
                if {$size eq $first} {
                    continue
                }
                replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
                set trial [port_slack $port]
                if {$trial > $slack + 0.05} {
                    set slack $trial
                    set best $size
                }
            }
            if {[[$inst getMaster] getName] ne $best} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
            }
            if {$best ne $first && [lsearch -exact $resized $name] < 0} {
                lappend resized $name
            }
        }
    }
    puts [format "FIGURE %s port %s buffers %d slack_before_ps %.1f slack_sized_ps %.1f" \
        $stage $port [llength $buffers] $before $slack]
}
puts "FIGURE $stage resized [llength $resized]"

# -----------------------------------------------------------------------------
# Place and route what changed
# -----------------------------------------------------------------------------
if {[llength $resized] > 0} {
    set result [follow_edits -detailed -route_args [list -output_drc [flow_report_file $stage.drc.rpt]]]
    puts "scan_out_eco: follow_edits $result"
}
global_route -end_incremental
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}
foreach inst [lsort -unique $held_cells] {
    $inst setDoNotTouch 1
}
puts "scan_out_eco: hold put back on [llength [lsort -unique $held_cells]] cells and [llength [lsort -unique $held_nets]] nets"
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
read_sdc $sdc_main
flow_check_constrained
flow_report_clock $stage
flow_report_timing $stage
flow_report_corners $stage
top_report_func $stage
foreach port $ports {
    set slack [port_slack $port]
    if {$slack < $aim} {
        puts [format "FIGURE %s port %s slack_ps %.1f under the aim %s" $stage $port $slack $aim]
    }
}
lassign [flow_cell_figures] cells area
puts [format "FIGURE %s cells %d area_um2 %.1f" $stage $cells $area]
