# =============================================================================
# place.tcl : top global placement, port buffers, repair and legalisation
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

top_read_libraries
flow_read_stage 2_floorplan
flow_read_constraints
flow_set_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The spine is mostly SRAM, and the logic is sparse in it, so a low target
# density keeps each register near what it drives instead of spreading it.
# Placement goes by wire length, and timing is repaired once the cells are
# legal: the timing-driven mode buffered the long spine wires while the
# cells were still heaped, 31% more area in its first pass (run record
# "Top level: first floorplan and placement").
global_placement -density $place_density

# -----------------------------------------------------------------------------
# Scan chains by location
# -----------------------------------------------------------------------------
# Chain k runs from scan_in[k] through the top's flops nearest tile k, then
# through the tile's own two segments, to scan_out[k]. The flops are shared
# out by x into eight bands and by the spine's middle into north and south,
# and each chain snakes up and down strips of 5 um.
# The fclk flops of the command FIFO lead chain 0, and a lockup latch on
# fclk passes their last bit to the clk flops.

# The clock port behind a register's clock pin, through clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    error "place: no clock port behind [[$iterm getInst] getName]"
}

proc link_chain {block flops first_net} {
    set previous $first_net
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $qn connect $previous
        }
    }
    return $previous
}

# Up one strip of the given width and down the next, west to east
# A chain segment must not end on a synchronizer's first stage, whose output
# would then feed the lockup latch or a tile's scan input as well as its
# second stage: move the nearest other flop to the end instead.
proc end_off_first_stage {flops} {
    set count [llength $flops]
    if {$count < 2 || ![first_stage [lindex $flops end]]} {
        return $flops
    }
    for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} {
            set moved [lindex $flops $index]
            return [concat [lreplace $flops $index $index] [list $moved]]
        }
    }
    return $flops
}

proc first_stage {inst} {
    return [regexp {(sync_meta|rst_meta_n)} [$inst getName]]
}

proc snake_order {members strip_width} {
    set strips [dict create]
    foreach member $members {
        dict lappend strips [expr {int([lindex $member 0] / $strip_width)}] $member
    }
    set ordered {}
    set turn 0
    foreach strip [lsort -integer [dict keys $strips]] {
        set sorted [lsort -integer -index 1 [dict get $strips $strip]]
        if {$turn % 2} {
            set sorted [lreverse $sorted]
        }
        lappend ordered {*}[lmap member $sorted {lindex $member 2}]
        incr turn
    }
    return $ordered
}

proc top_scan_stitch {report} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set strip_width [expr {5 * [$block getDbUnitsPerMicron]}]
    set band   [expr {double([$core dx]) / 8}]
    set chains [dict create]
    set fabric {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[clock_root [$inst findITerm CLK]] eq "fclk"} {
            lappend fabric [list $x $y $inst]
            continue
        }
        set column [expr {min(7, int(($x - [$core xMin]) / $band))}]
        set chain [expr {$y >= $middle ? $column : $column + 8}]
        dict lappend chains $chain [list $x $y $inst]
    }

    set out [open $report w]
    puts $out [format "%-6s %8s %8s %-10s" chain top fclk polarity]
    for {set chain 0} {$chain < 16} {incr chain} {
        set members [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
        set flops [end_off_first_stage [snake_order $members $strip_width]]
        set tile [$block findInst "u_tile_$chain"]
        set tile_in [$tile findITerm "scan_in\[0\]"]
        set port_net [$tile_in getNet]
        $tile_in disconnect
        set lead {}
        if {$chain == 0} {
            set lead [end_off_first_stage [snake_order $fabric $strip_width]]
        }
        set last [link_chain $block $lead $port_net]
        if {[llength $lead]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_fclk]
            [$latch findITerm D] connect $last
            [$latch findITerm CLK] connect [[$block findBTerm fclk] getNet]
            set last [odb::dbNet_create $block scan_lockup_q]
            [$latch findITerm Q] connect $last
            lassign [[lindex $lead end] getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        }
        set last [link_chain $block $flops $last]
        $tile_in connect $last
        set stages [expr {[llength $flops] + [llength $lead]}]
        puts $out [format "%-6d %8d %8d %-10s" $chain [llength $flops] [llength $lead] \
            [expr {$stages % 2 ? "inverting" : "true"}]]
    }
    close $out
    global_connect
}

top_scan_stitch [flow_report_file scan_chains.txt]
global_placement -incremental -density $place_density

# -----------------------------------------------------------------------------
# Port buffers, scan enable tree, repair
# -----------------------------------------------------------------------------
# A buffer at every port, as sign-off asks. The fan-out limit builds the
# scan enable's tree, which reaches every scan flop and clock gate. Setup
# repair follows at once: the synchronized reset alone, from the west end to
# the output strips, took 1.8 ns behind the slew buffers.
buffer_ports
set_max_fanout 24 [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup
detailed_placement
flow_check_placement

# -----------------------------------------------------------------------------
# Checks, timing and results
# -----------------------------------------------------------------------------
flow_check_constrained
flow_check_macros
flow_check_supplies
estimate_parasitics -placement
flow_report_timing 3_place
report_checks -path_delay max -group_path_count 3 -format end > [flow_report_file 3_place.ends.txt]
lassign [flow_cell_figures] cells area
puts [format "FIGURE 3_place cells %d area_um2 %.1f" $cells $area]
flow_save 3_place

# Functional mode as sign-off times it, scan shift held off
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -format end > [flow_report_file 3_place.func.txt]
report_checks -path_delay max -group_path_count 3 -digits 1 >> [flow_report_file 3_place.func.txt]
puts [format "FIGURE 3_place_func setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Congestion of a first global route, for reading only
global_route -allow_congestion -congestion_report_file [flow_report_file 3_place.congestion.rpt]
