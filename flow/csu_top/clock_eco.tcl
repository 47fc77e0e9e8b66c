# =============================================================================
# clock_eco.tcl : delay buffers taken out ahead of late clusters, routed top
# =============================================================================
# Sourced by route_eco.tcl with the routed top loaded, its constraints read
# after the tree, and its wires extracted. Times at SS, late edge, in ps.
#
# The balance rounds of the clock stage put delay buffers (clock_delay_*)
# ahead of the clusters that the placement estimate read early. On extracted
# wires some of those clusters are the latest sinks of the block, and set
# the flat insertion delay (run record "Top level: clock gates and scan
# order", section 8). Here a cluster whose latest register comes more than
# one balance step after the tiles' latest register loses delay buffers
# ahead of it, one at a time, while it stays that late and has one left.
# The round's hold repair then mends the paths that leave those clusters.
# SRAM clock pins later than the tiles' latest register lose their delay
# buffers in the same way, within the setup and hold that their paths keep.

# The clock stage's budget: the tile's own tree at SS, and the step by which
# a root counts as late or early
set eco_tile_latency $tile_latency
set eco_balance_step 15.0

# Early and late arrival of clk's rising edge at a pin, at SS
proc eco_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_eco: no arrival of clk at [get_full_name $pin]"
    }
    return [list $early $late]
}

# The cell that drives a net, or NULL
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Clock pins of the registers below a net, through gates and buffers
proc eco_registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# -----------------------------------------------------------------------------
# Bound: the tiles' latest register and one step
# -----------------------------------------------------------------------------
set eco_block [ord::get_db_block]
set tile_latest -1e9
foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lassign [eco_arrival [get_pins [$inst getName]/clk]] early late
        set tile_latest [expr {max($tile_latest, $late + $eco_tile_latency)}]
    }
}
set eco_bound [expr {$tile_latest + $eco_balance_step}]

proc eco_root_input {root} {
    set input [$root findITerm CLK]
    if {$input eq "NULL"} {
        set input [$root findITerm A]
    }
    return $input
}

# A root in an output strip stays: its sub-tap stands beside it, and moved
# up to the tap in the spine such a root came 19 ps later (run record
# "Closure on the frozen RTL", section 4). The spine lies between the two
# rows of tiles.
set eco_spine_low -1e9
set eco_spine_high 1e9
set eco_die_middle [expr {([[$eco_block getDieArea] yMin] + [[$eco_block getDieArea] yMax]) / 2}]
foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $eco_die_middle} {
        set eco_spine_low [expr {max($eco_spine_low, [$box yMax])}]
    } else {
        set eco_spine_high [expr {min($eco_spine_high, [$box yMin])}]
    }
}



# -----------------------------------------------------------------------------
# Chains of delay buffers ahead of each cluster root
# -----------------------------------------------------------------------------
# A root is a clock gate or a free root buffer whose clock input a delay
# buffer drives; SRAM and tile clocks keep theirs. Each chain is listed
# nearest the root first.
proc eco_chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_delay* [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match ICG* [[$load getMaster] getName]] || [string match clock_free* [$load getName]]} {
                set chain [list $inst]
                set driver [eco_driver [[$inst findITerm A] getNet]]
                while {$driver ne "NULL" && [string match clock_delay* [$driver getName]]} {
                    lappend chain $driver
                    set driver [eco_driver [[$driver findITerm A] getNet]]
                }
                lappend chains [list $load $chain]
            }
        }
    }
    return $chains
}

# Latest late arrival of the registers below a root
proc eco_cluster_latest {root} {
    set output [$root findITerm Y]
    if {$output eq "NULL"} {
        set output [$root findITerm GCLK]
    }
    set latest -1e9
    foreach pin [eco_registers_below [$output getNet]] {
        lassign [eco_arrival $pin] early late
        set latest [expr {max($latest, $late)}]
    }
    return $latest
}

# A delay buffer out: its loads move to its input net, whose wire no longer
# reaches them and is routed again
proc eco_remove_buffer {buffer} {
    set in_net  [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    set wire [$in_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# -----------------------------------------------------------------------------
# Passes: take out delay buffers ahead of late clusters, route, extract
# -----------------------------------------------------------------------------
# Routing a sub-tap's net again moves the other clusters on it, so the
# clusters are measured again after each pass, up to three.
set eco_removed 0
set eco_latest_first -1e9
proc eco_delay_passes {first last} {
    global eco_bound eco_removed eco_latest_first stage
for {set eco_pass $first} {$eco_pass <= $last} {incr eco_pass} {
    set pass_removed 0
    set pass_latest -1e9
    global_route -start_incremental
    foreach pair [eco_chains] {
        lassign $pair root chain
        set latest [eco_cluster_latest $root]
        set pass_latest [expr {max($pass_latest, $latest)}]
        set left $latest
        set taken 0
        foreach buffer $chain {
            if {$left <= $eco_bound} {
                break
            }
            lassign [eco_arrival [get_pins [$buffer getName]/A]] early_in late_in
            lassign [eco_arrival [get_pins [$buffer getName]/Y]] early_out late_out
            set left [expr {$left - ($late_out - $late_in)}]
            eco_remove_buffer $buffer
            incr taken
        }
        if {$taken} {
            incr pass_removed $taken
            puts [format "clock_eco: pass %d, %s at %.1f ps, %d delay buffers out, about %.1f ps now" \
                $eco_pass [$root getName] $latest $taken $left]
        }
    }
    global_route -end_incremental -congestion_report_file [flow_report_file $stage.clock_eco_$eco_pass.congestion.rpt]
    if {$eco_pass == 1} {
        set eco_latest_first $pass_latest
    }
    puts [format "FIGURE %s clock_eco_pass %d latest_with_delays_ps %.1f delay_buffers_out %d" \
        $stage $eco_pass $pass_latest $pass_removed]
    if {$pass_removed == 0} {
        break
    }
    incr eco_removed $pass_removed
    detailed_route -output_drc [flow_report_file $stage.clock_eco_$eco_pass.drc.rpt] -verbose 1
    flow_extract
}
}
eco_delay_passes 1 3

puts [format "FIGURE %s clock_eco tile_latest_ps %.1f bound_ps %.1f delay_buffers_out %d" \
    $stage $tile_latest $eco_bound $eco_removed]

# -----------------------------------------------------------------------------
# SRAM clock pins: delay buffers out ahead of the late ones
# -----------------------------------------------------------------------------
# The balance rounds also put delay buffers ahead of each SRAM's clock driver,
# to bring its clock pin a margin ahead of its source registers on placement
# estimates. On extracted wires some SRAM clock pins then came after the
# tiles' latest register and set the flat insertion: 588.5 ps at SS against
# the 595 ps limit on release 1.0 (run record "Closure on the frozen RTL",
# section 4). An SRAM whose clock pin comes after the tiles' latest register
# loses delay buffers, nearest its driver first, while it stays that late,
# while it stays no more than eco_sram_floor ps ahead of that register (so
# that no SRAM becomes the earliest sink and widens the skew), and while the
# paths into it keep eco_sram_setup ps of setup at SS and the paths that it
# launches keep eco_sram_hold ps of hold at FF: an earlier SRAM clock takes
# from both.
set eco_sram_floor 40.0
set eco_sram_setup 20.0
set eco_sram_hold  20.0

proc eco_worst {args} {
    set worst 1e9
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc eco_late {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_eco: no arrival of clk at [get_full_name $pin]"
    }
    return $late
}

set eco_sram_out 0
set eco_sram_latest -1e9
set eco_srams {}
foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] getName] in [list $state_master $steer_master]} {
        lappend eco_srams $inst
    }
}
global_route -start_incremental
foreach sram $eco_srams {
    set name [$sram getName]
    set clock_pin [get_pins $name/clk]
    set late [eco_late $clock_pin slow]
    set driver [eco_driver [[$sram findITerm clk] getNet]]
    set chain {}
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
        set up [eco_driver [[$driver findITerm A] getNet]]
        while {$up ne "NULL" && [string match clock_delay* [$up getName]]} {
            lappend chain $up
            set up [eco_driver [[$up findITerm A] getNet]]
        }
    }
    set setup [eco_worst -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -path_delay max -scene slow]
    set hold  [eco_worst -from $clock_pin -path_delay min -scene fast]
    set taken 0
    foreach buffer $chain {
        if {$late <= $tile_latest} {
            break
        }
        set step_slow [expr {[eco_late [get_pins [$buffer getName]/Y] slow] - [eco_late [get_pins [$buffer getName]/A] slow]}]
        set step_fast [expr {[eco_late [get_pins [$buffer getName]/Y] fast] - [eco_late [get_pins [$buffer getName]/A] fast]}]
        if {$late - $step_slow < $tile_latest - $eco_sram_floor ||
            $setup - $step_slow < $eco_sram_setup || $hold - $step_fast < $eco_sram_hold} {
            break
        }
        eco_remove_buffer $buffer
        set late  [expr {$late - $step_slow}]
        set setup [expr {$setup - $step_slow}]
        set hold  [expr {$hold - $step_fast}]
        incr taken
    }
    if {$taken} {
        incr eco_sram_out $taken
        puts [format "clock_eco: %s, %d delay buffers out, about %.1f ps now (setup %.1f, hold at FF %.1f)" \
            $name $taken $late $setup $hold]
    }
    set eco_sram_latest [expr {max($eco_sram_latest, $late)}]
}
global_route -end_incremental -congestion_report_file [flow_report_file $stage.clock_eco_sram.congestion.rpt]
if {$eco_sram_out} {
    detailed_route -output_drc [flow_report_file $stage.clock_eco_sram.drc.rpt] -verbose 1
    flow_extract
}
puts [format "FIGURE %s clock_eco sram_delay_buffers_out %d sram_latest_estimate_ps %.1f" \
    $stage $eco_sram_out $eco_sram_latest]

# -----------------------------------------------------------------------------
# Late roots without delay buffers move up to their tap
# -----------------------------------------------------------------------------
# A cluster that is still over the bound with no delay buffer left ahead of
# it hangs on a sub-tap; its root moves up to the tap ahead of the sub-tap,
# one BUFx24 stage earlier, as the clock stage moves its late roots. At
# three lanes the steering write stages and the broadcast's quarter-point
# clusters stayed 10 to 22 ps over the bound on extraction with none left
# (run record "Three lanes: first pass", section 3). A tap takes at most
# the clock stage's twelve pins, the latest roots first. Moving every root
# later than the tiles' latest register, without the balance step, moved 15
# of 31 and filled four taps, and the clusters behind them came later, so
# the bound stays one step after the tiles.
set eco_tap_loads 12
set eco_up_bound $eco_bound


set eco_moves {}
foreach root [$eco_block getInsts] {
    set master [[$root getMaster] getName]
    if {![string match ICG* $master] && ![string match clock_free* [$root getName]]} {
        continue
    }
    set input [eco_root_input $root]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set sub_tap [eco_driver [$input getNet]]
    if {$sub_tap eq "NULL" || ![string match clock_sub_tap* [$sub_tap getName]]} {
        continue
    }
    set sub_tap_y [lindex [$sub_tap getLocation] 1]
    if {$sub_tap_y < $eco_spine_low || $sub_tap_y > $eco_spine_high} {
        continue
    }
    set latest [eco_cluster_latest $root]
    if {$latest > $eco_up_bound} {
        lappend eco_moves [list $latest $root $sub_tap]
    }
}

set eco_moved 0
global_route -start_incremental
foreach move [lsort -real -decreasing -index 0 $eco_moves] {
    lassign $move latest root sub_tap
    set tap [[$sub_tap findITerm A] getNet]
    if {![string match clock_tap_net_* [$tap getName]] || [llength [$tap getITerms]] - 1 >= $eco_tap_loads} {
        puts [format "clock_eco: %s at %.1f ps stays, its tap is full" [$root getName] $latest]
        continue
    }
    set input [eco_root_input $root]
    set old [$input getNet]
    $input disconnect
    $input connect $tap
    foreach net [list $old $tap] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr eco_moved
    puts [format "clock_eco: %s at %.1f ps moves up from %s to %s" \
        [$root getName] $latest [$sub_tap getName] [$tap getName]]
}
global_route -end_incremental -congestion_report_file [flow_report_file $stage.clock_eco_up.congestion.rpt]
if {$eco_moved} {
    detailed_route -output_drc [flow_report_file $stage.clock_eco_up.drc.rpt] -verbose 1
    flow_extract
}
set eco_after -1e9
foreach move $eco_moves {
    set eco_after [expr {max($eco_after, [eco_cluster_latest [lindex $move 1]])}]
}
puts [format "FIGURE %s clock_eco roots_over_bound %d moved_up %d latest_of_them_ps %.1f" \
    $stage [llength $eco_moves] $eco_moved $eco_after]

# -----------------------------------------------------------------------------
# Late roots in an output strip far from their sub-tap get one of their own
# -----------------------------------------------------------------------------
# A root in an output strip stays on its sub-tap, which the clock stage puts
# beside its roots. Where one sub-tap serves roots along a whole tile, a
# root at the far end hangs on the strip's long wire: in release 1.3 the
# output registers of channel 12 came 38 ps after release 1.1's at FF,
# clock_free_80 standing 66 um from its sub-tap (clock_sub_tap_77), which
# also drove five delay buffers, and the flat insertion at SS reached 622 ps
# (run record "Release 1.3: the trigger rule in the RTL", section 4.6). Such
# a root, over the bound and more than eco_strip_reach from its sub-tap,
# gets a new BUFx24 sub-tap beside it on the sub-tap's own tap net; the old
# sub-tap keeps its other loads. The layout tool's follow_edits places the new cells
# and routes the changed nets. It runs last, since every step above routes
# clock nets again and moves the roots on them (clock_free_80 read under the
# bound after the passes and 616 ps after the roots moved up), and the
# passes run once more after it, since the new sub-tap's wire loads its tap
# and delays the tap's other clusters (a delay buffer ahead of
# bc_tile_x[12]'s gate on the same tap stayed, and that cluster came at 612
# ps, when no pass followed).
set eco_strip_reach 20.0
set eco_strip_moves {}
foreach root [$eco_block getInsts] {
    if {![string match clock_free* [$root getName]]} {
        continue
    }
    set input [eco_root_input $root]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set sub_tap [eco_driver [$input getNet]]
    if {$sub_tap eq "NULL" || ![string match clock_sub_tap* [$sub_tap getName]]} {
        continue
    }
    set sub_tap_y [lindex [$sub_tap getLocation] 1]
    if {$sub_tap_y >= $eco_spine_low && $sub_tap_y <= $eco_spine_high} {
        continue
    }
    lassign [$root getLocation] root_x root_y
    lassign [$sub_tap getLocation] sub_x sub_y
    set reach [expr {(abs($root_x - $sub_x) + abs($root_y - $sub_y)) / double([$eco_block getDbUnitsPerMicron])}]
    set latest [eco_cluster_latest $root]
    if {$latest > $eco_bound && $reach > $eco_strip_reach} {
        lappend eco_strip_moves [list $latest $root $sub_tap $reach]
    }
}

set eco_strip_taps 0
if {[llength $eco_strip_moves]} {
    follow_edits
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    foreach move [lsort -real -decreasing -index 0 $eco_strip_moves] {
        lassign $move latest root sub_tap reach
        set tap_net [[$sub_tap findITerm A] getNet]
        set input [eco_root_input $root]
        set old [$input getNet]
        set name "clock_sub_tap_strip_[incr eco_strip_taps]"
        set new [odb::dbInst_create $eco_block $master $name]
        lassign [$root getLocation] root_x root_y
        $new setLocation $root_x $root_y
        $new setOrient [$root getOrient]
        $new setPlacementStatus PLACED
        set net [odb::dbNet_create $eco_block "${name}_net"]
        $net setSigType CLOCK
        if {[$old getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule [$old getNonDefaultRule]
        }
        [$new findITerm A] connect $tap_net
        [$new findITerm Y] connect $net
        $input disconnect
        $input connect $net
        foreach changed [list $old $tap_net] {
            set wire [$changed getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts [format "clock_eco: %s at %.1f ps, %.1f um from %s, takes its own sub-tap %s" \
            [$root getName] $latest $reach [$sub_tap getName] $name]
    }
    global_connect
    set result [follow_edits -detailed -route_args [list -output_drc [flow_report_file $stage.clock_eco_strip.drc.rpt]]]
    puts "clock_eco: follow_edits $result"
    global_route -end_incremental
    flow_extract
}
set eco_strip_after -1e9
foreach move $eco_strip_moves {
    set eco_strip_after [expr {max($eco_strip_after, [eco_cluster_latest [lindex $move 1]])}]
}
puts [format "FIGURE %s clock_eco strip_roots_far %d own_sub_taps %d latest_of_them_ps %.1f" \
    $stage [llength $eco_strip_moves] $eco_strip_taps $eco_strip_after]

if {$eco_strip_taps} {
    eco_delay_passes 4 5
}
