# =============================================================================
# clock.tcl : designed clock trunk, column trees and two-corner repair
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [flow_env FLOW_TOP_HOOKS]

# -----------------------------------------------------------------------------
# Slow and fast corners, the macros' views in both
# -----------------------------------------------------------------------------
# The SRAMs have one typical view for both corners (the constraints derate
# it); the tile has a view of its own for each.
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
flow_read_stage 3_place
flow_read_constraints
top_power_settings
flow_set_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# The trunk runs on M6 and M7 (the platform's mean clock wire is M2's, 51
# ohm/um; M6 and M7 have 12); the short leaf wires differ by a few ps.
set_wire_rc -clock -layers {M6 M7}

# -----------------------------------------------------------------------------
# Budget (ps, SS)
# -----------------------------------------------------------------------------
# The tile's own tree is taken from setup.tcl. Registers of the top should
# meet the tile's registers; the SRAM clock pins come about 40 ps ahead of
# the registers that drive them, for their hold.
set sram_ahead        40.0
# The SRAMs are the earliest sinks, and the skew limit counts from them: an
# SRAM whose source clusters come early stays within sram_lead of the aim,
# about where the tiles' earliest registers come (47 ps before it). With
# every SRAM 40 ps ahead of its sources and those sources up to a delay
# step early, the earliest SRAM came 109 ps before the latest register in
# flat timing at SS, over the limit of 100 ps (run record "Release 1.3: the
# trigger rule in the RTL", section 4.7).
set sram_lead         50.0
set balance_step      15.0
# A BUFx4 delay buffer ahead of a root adds 33.7 to 35.0 ps at SS on
# placement estimates (roots with two and three of them, release 1.3's
# balance rounds); the rounds count in that step.
set delay_step        34.5
set subtree_skew      30
set setup_margin      0
set hold_margin       5

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Early and late arrival of clk's rising edge at a pin, in one corner
proc arrival_of {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts $text
        error "clock: no arrival of clk at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc span_of {pins corner {offset 0} {edge early}} {
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $pins {
        lassign [arrival_of $pin $corner] early late
        if {$edge eq "late"} {
            set early $late
        }
        set low  [expr {min($low, $early + $offset)}]
        set high [expr {max($high, $late + $offset)}]
        set sum  [expr {$sum + $late + $offset}]
    }
    return [list $low $high [expr {$sum / max(1, [llength $pins])}]]
}

# Clock pins of the registers below a net, through the tree's buffers
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc clock_pins_of {masters} {
    set pins {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ni $masters} {
            continue
        }
        lappend pins [get_pins [get_full_name $cell]/clk]
    }
    return $pins
}

# Insertion at every kind of sink, and the spread over all of them, where a
# tile's registers sit its own latency behind its pin
proc report_insertion {stage corner tile_offset} {
    set tiles [clock_pins_of [list $::tile_master]]
    set srams [clock_pins_of [list $::state_master $::steer_master]]
    set macros [list $::tile_master $::state_master $::steer_master]
    set registers {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
            lappend registers $pin
        }
    }
    set kinds [list tile_pins $tiles 0 tile_registers $tiles $tile_offset registers $registers 0 srams $srams 0]
    set low 1e9
    set high -1e9
    set late_low 1e9
    foreach {kind pins offset} $kinds {
        lassign [span_of $pins $corner $offset] early late mean
        set first [lindex [span_of $pins $corner $offset late] 0]
        puts [format "FIGURE %s %s latency_%s_ps %.1f to %.1f mean %.1f earliest_late %.1f" $stage $corner $kind $early $late $mean $first]
        if {$kind ne "tile_pins"} {
            set low  [expr {min($low, $early)}]
            set high [expr {max($high, $late)}]
            set late_low [expr {min($late_low, $first)}]
        }
    }
    puts [format "FIGURE %s %s skew_late_ps %.1f spread_early_to_late_ps %.1f insertion_ps %.1f" $stage $corner \
        [expr {$high - $late_low}] [expr {$high - $low}] $high]
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "FIGURE %s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# -----------------------------------------------------------------------------
# Before: placed, ideal clocks
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack 3_place_ideal
set cells_before [lindex [flow_cell_figures] 0]

# -----------------------------------------------------------------------------
# Trunk, taps and gate copies
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] trunk.tcl]

# -----------------------------------------------------------------------------
# Fabric clock gates
# -----------------------------------------------------------------------------
# Each command FIFO word gate drives its word's 64 flops, which lie by bit
# along the FIFO, some 50 um. One gate reached 92.8 ps of slew at TT as
# ICGx1 and 96.7 ps as ICGx5 (runs csu_top_signoff_1 and 4), so the wire
# decides. A tree below the gates was not balanced against the free fclk
# flops and put the words 150 ps late, over the port skew of cmd_* (run
# csu_top_signoff_3). Each gate is split instead: one copy for each quarter
# of its flops by x, amid them, on the gate's enable.
set fabric_gate_master [$db findMaster ICGx2_ASAP7_75t_R]
set fabric_gate_parts  4
set fabric_gates 0
set fabric_copies 0
foreach iterm [[[$block findBTerm fclk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    $gate swapMaster $fabric_gate_master
    incr fabric_gates
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks [sink_of $load]
        }
    }
    set sinks [lsort -real -index 0 $sinks]
    set size [expr {int(ceil(double([llength $sinks]) / $fabric_gate_parts))}]
    for {set part 0} {$part < $fabric_gate_parts} {incr part} {
        set members [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $members]} {
            continue
        }
        if {$part == 0} {
            set inst $gate
        } else {
            incr fabric_copies
            set inst [odb::dbInst_create $block $fabric_gate_master "[$gate getName]_part_$part"]
            foreach pin {ENA SE CLK} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_part_$part"]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach member $members {
                set load [lindex $member 2]
                $load disconnect
                $load connect $net
            }
        }
        set xs [lmap member $members {lindex $member 0}]
        set ys [lmap member $members {lindex $member 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
    }
}
global_connect
puts "clock: $fabric_gates fabric clock gates as [$fabric_gate_master getName], $fabric_copies copies"
detailed_placement
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# The trunk and taps keep double width and spacing when routed
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# -----------------------------------------------------------------------------
# Trees below the cluster roots, and the fabric clock
# -----------------------------------------------------------------------------
set tree_nets [lmap net $root_nets {$net getName}]
lappend tree_nets [[[$block findBTerm fclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $subtree_skew -apply_ndr none -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion 4_cts_tree slow $tile_latency

# -----------------------------------------------------------------------------
# Balance by hand
# -----------------------------------------------------------------------------
# Each cluster tree, each tile and each SRAM is measured at SS against one
# aim: the tiles' registers, or the clusters' median if that is later; an
# SRAM aims that much ahead of its own source registers. In the first round
# the roots a step or more late move one stage up; in up to four more, delay
# buffers go ahead of the early roots, as many whole buffers as fit in the
# time they are early, and a root that the delay buffers made a step or more
# late loses the one nearest it. The insertion limit binds and the skew has
# room, so a root is never pushed past the aim. An SRAM, which comes well
# before the latest registers, takes the number nearest its aim, so that it
# does not come early enough to widen the skew (whole buffers alone put the
# SRAM clock pins up to 70 ps ahead of their source registers, against an
# aim of 40), and loses one only where that leaves it less than a step
# early (else the next round puts it back). Counted at 30 ps a buffer and
# rounded, the buffers overshot: roots 77 ps early got three and came 25 ps
# late (rounded at 34.5 ps, up to 17 ps late), the routed clock round could
# not bring every such cluster back, and one set the flat insertion at SS
# (run record "Release 1.3: the trigger rule in the RTL", section 4.7).
proc subtree_roots {} {
    set roots {}
    foreach net $::root_nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        lappend roots [list [$driver getName]/$input cluster [registers_below $net]]
    }
    foreach iterm $::tile_pins {
        lappend roots [list [[$iterm getInst] getName]/clk tile {}]
    }
    foreach pair $::sram_drivers {
        lassign $pair driver sram
        lappend roots [list $driver/A sram [list [get_pins $sram/clk] [dict get $::sram_sources $sram]]]
    }
    return $roots
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Clock pins of the registers that drive each SRAM's inputs
set sram_sources [dict create]
foreach pair $sram_drivers {
    set sram [lindex $pair 1]
    set inputs [get_pins $sram/* -filter "direction == input"]
    set sources {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ni [list $tile_master $state_master $steer_master]} {
            lappend sources $pin
        }
    }
    dict set sram_sources $sram $sources
    puts "clock: $sram driven by [llength $sources] registers"
}

# Roots that come a step or more late in the first round move from their
# sub-tap to the tap ahead of it, one stage earlier.
# A tap takes at most max_tap_loads pins, the latest roots first: each root
# moved up loads the tap, and on a narrower spine a tap with 20 pins (80 fF)
# made every sub-tap behind it about 25 ps late (run record "Top level:
# third floorplan (not kept)"). On the kept floorplan no tap reaches the cap.
set max_tap_loads 12
# A root in an output strip stays: its sub-tap stands beside it and drives
# it over a short wire, while the tap would drive it over the whole way from
# the spine, and such a root moved up came 19 ps later (run record "Closure
# on the frozen RTL", section 4).
proc advance_root {input} {
    set iterm [[ord::get_db_block] findITerm $input]
    set sub_tap [$iterm getNet]
    foreach other [$sub_tap getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            set tap [[$driver findITerm A] getNet]
        }
    }
    if {[region_of [um [lindex [$driver getLocation] 1]]] ne "spine"} {
        return 0
    }
    if {[string match clock_tap_net_* [$tap getName]] && [llength [$tap getITerms]] - 1 < $::max_tap_loads} {
        $iterm disconnect
        $iterm connect $tap
        return 1
    }
    return 0
}

# The delay buffer that drives a root's input, if any, taken out: the
# root goes back on the buffer's input net
proc remove_delay_ahead {input} {
    set iterm [[ord::get_db_block] findITerm $input]
    set net [$iterm getNet]
    set buffer NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set buffer [$other getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match clock_delay* [$buffer getName]]} {
        return 0
    }
    set in_net [[$buffer findITerm A] getNet]
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            $other disconnect
            $other connect $in_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return 1
}

set delays 0
set removed 0
set advanced 0
for {set round 1} {$round <= 5} {incr round} {
    set means {}
    set tile_means {}
    set cluster_means {}
    set sram_arrivals {}
    foreach root [subtree_roots] {
        lassign $root input kind pins
        if {$kind eq "tile"} {
            lassign [arrival_of [get_pins $input] slow] early late
            set mean [expr {$late + $tile_latency}]
            lappend tile_means $mean
        } elseif {$kind eq "sram"} {
            lassign $pins clock_pin sources
            lassign [arrival_of $clock_pin slow] early late
            set sources_mean {}
            if {[llength $sources]} {
                lassign [span_of $sources slow] early late_sources sources_mean
            }
            lappend sram_arrivals $input $late $sources_mean
            continue
        } elseif {[llength $pins]} {
            lassign [span_of $pins slow] early late mean
            lappend cluster_means $mean
        } else {
            continue
        }
        lappend means $input $mean
    }
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means]}]
    # the aim is set once, so that it does not creep up with the delays
    if {$round == 1} {
        set aim [expr {max($tile_mean, [median $cluster_means])}]
    }
    # An SRAM aims its margin ahead of its own source registers, or of the aim
    # where it has none, but no more than sram_lead ahead of the aim; its
    # figure is shifted onto the common aim.
    foreach {input late sources_mean} $sram_arrivals {
        set own [expr {$sources_mean eq "" ? $aim : $sources_mean}]
        set target [expr {max($own - $sram_ahead, $aim - $sram_lead)}]
        lappend means $input [expr {$late + $aim - $target}]
    }
    set out [open [flow_report_file 4_cts.roots_round_$round.txt] w]
    foreach {input mean} $means {
        puts $out [format "%-64s %7.1f" $input $mean]
    }
    close $out
    set inserted 0
    set taken 0
    if {$round == 1} {
        set late_roots {}
        foreach {input mean} $means {
            if {$mean - $aim >= $balance_step && ![string match u_tile_* $input]} {
                lappend late_roots [list $input $mean]
            }
        }
        foreach root [lsort -real -decreasing -index 1 $late_roots] {
            incr advanced [advance_root [lindex $root 0]]
        }
        puts "clock: $advanced late roots moved to their taps"
        estimate_parasitics -placement
        continue
    }
    set sram_inputs [lmap {input late sources_mean} $sram_arrivals {set input}]
    foreach {input mean} $means {
        set early [expr {$aim - $mean}]
        if {$input in $sram_inputs} {
            set count [expr {$early >= $balance_step ? int($early / $delay_step + 0.5) : 0}]
        } else {
            set count [expr {int($early / $delay_step)}]
        }
        if {$count > 0} {
            for {set step 0} {$step < $count} {incr step} {
                insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $input] -buffer_name clock_delay -net_name clock_delay_net
                incr inserted
            }
        } elseif {-$early >= $balance_step && ($input ni $sram_inputs || $delay_step + $early < $balance_step)} {
            incr taken [remove_delay_ahead $input]
        }
    }
    puts [format "clock: balance round %d, aim %.1f ps (tiles %.1f, cluster median %.1f, clusters %.1f to %.1f), %d delay buffers in, %d out" \
        $round $aim $tile_mean [median $cluster_means] [lindex [lsort -real $cluster_means] 0] [lindex [lsort -real $cluster_means] end] $inserted $taken]
    incr delays [expr {$inserted - $taken}]
    incr removed $taken
    if {$inserted == 0 && $taken == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

estimate_parasitics -placement
report_insertion 4_cts_balanced slow $tile_latency
report_insertion 4_cts_balanced fast $tile_latency_fast
report_clock_skew > [flow_report_file 4_cts.skew.txt]

# How far each SRAM's clock pin comes ahead of its source registers' mean
proc report_sram_ahead {stage corner} {
    set low 1e9
    set high -1e9
    foreach pair $::sram_drivers {
        lassign $pair driver sram
        lassign [arrival_of [get_pins $sram/clk] $corner] early late
        lassign [span_of [dict get $::sram_sources $sram] $corner] first last mean
        set ahead [expr {$mean - $late}]
        set low  [expr {min($low, $ahead)}]
        set high [expr {max($high, $ahead)}]
    }
    puts [format "FIGURE %s %s sram_ahead_ps %.1f to %.1f" $stage $corner $low $high]
}
report_sram_ahead 4_cts_balanced slow
report_sram_ahead 4_cts_balanced fast

# -----------------------------------------------------------------------------
# Scan chains by clock arrival
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] chains.tcl]
top_scan_order [flow_report_file 4_cts.scan_order.txt]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair behind the tree, both corners
# -----------------------------------------------------------------------------
# Port budgets follow the tree: the constraints are read again with the tree
# built, so that they count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $sdc_main
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack 4_cts_tree
report_checks -path_delay max -group_path_count 5 -format end > [flow_report_file 4_cts_tree.ends.txt]
report_checks -path_delay min -group_path_count 5 -format end >> [flow_report_file 4_cts_tree.ends.txt]
set cells_tree [lindex [flow_cell_figures] 0]
repair_design
estimate_parasitics -placement
report_slack 4_cts_design
set cells_design [lindex [flow_cell_figures] 0]
flow_tool_close_reachable
repair_timing -setup -setup_margin $setup_margin
set cells_setup [lindex [flow_cell_figures] 0]
top_repair_hold $hold_margin
set cells_hold [lindex [flow_cell_figures] 0]
detailed_placement
flow_check_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_slack 4_cts
flow_report_timing 4_cts
flow_report_corners 4_cts
flow_report_clock 4_cts
report_insertion 4_cts slow $tile_latency
report_insertion 4_cts fast $tile_latency_fast
report_sram_ahead 4_cts slow
report_sram_ahead 4_cts fast
puts [format "FIGURE 4_cts cells_placed %d tree %d design_repair %d setup_repair %d hold_repair %d delay_buffers %d" \
    $cells_before $cells_tree [expr {$cells_design - $cells_tree}] [expr {$cells_setup - $cells_design}] \
    [expr {$cells_hold - $cells_setup}] $delays]
lassign [flow_cell_figures] cells area
puts [format "FIGURE 4_cts cells %d area_um2 %.1f" $cells $area]
flow_save 4_cts

# Functional mode as sign-off times it, scan shift held off
set_case_analysis 0 [get_ports scan_en]
report_slack 4_cts_func
report_checks -path_delay max -group_path_count 5 -format end > [flow_report_file 4_cts.func.txt]
report_checks -path_delay min -group_path_count 5 -format end >> [flow_report_file 4_cts.func.txt]
