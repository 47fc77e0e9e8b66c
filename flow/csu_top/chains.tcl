# =============================================================================
# chains.tcl : top scan chains, by location and by clock arrival
# =============================================================================

# -----------------------------------------------------------------------------
# Stitch after the first global placement
# -----------------------------------------------------------------------------
# Each chain snakes up and down strips of 5 um through its flops. A lockup
# latch on fclk passes the last bit of an fclk segment to the clk flops. A
# flop with a scan multiplexer in front (scan.tcl) is an element like a scan
# flop: the chain enters at the multiplexer (scan_input) and leaves at QN.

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
        set si [scan_input $inst]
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

# Chains of equal length: each takes an equal share of the top's flops, so
# that with its tile's 1,598 every chain is within a flop of the mean. The
# fclk flops of the command FIFO make as few lead segments as fit in a share,
# split north and south, each on the chain of the column that holds them and
# ending in its own lockup latch. The clk flops are then cut by x into eight
# columns, each as many flops as its two chains still take, and each column
# by y into its south and north chain.
proc top_scan_stitch {report} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set strip_width [expr {5 * [$block getDbUnitsPerMicron]}]
    set chains 16
    set fabric {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_input $inst] eq "NULL" || [spare_is [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[clock_root [$inst findITerm CLK]] eq "fclk"} {
            lappend fabric [list $x $y $inst]
        } else {
            lappend flops [list $x $y $inst]
        }
    }
    set total [expr {[llength $flops] + [llength $fabric]}]

    # shares that add up to the total, the larger ones first
    set share [expr {$total / $chains}]
    set larger [expr {$total % $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        dict set target $chain [expr {$share + ($chain < $larger ? 1 : 0)}]
        dict set leads $chain {}
    }

    # fclk lead segments on the column of their centre
    set segments [expr {int(ceil(double([llength $fabric]) / $share))}]
    if {$segments > 2} {
        error "chains: $segments fclk segments; the plan has room for a north and a south one"
    }
    if {$segments} {
        set xs [lmap member $fabric {lindex $member 0}]
        set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set column [expr {min(7, int(8.0 * ($centre - [$core xMin]) / [$core dx]))}]
        set by_y [lsort -integer -index 1 $fabric]
        if {$segments == 1} {
            dict set leads $column $by_y
        } else {
            set half [expr {[llength $by_y] / 2}]
            dict set leads [expr {$column + 8}] [lrange $by_y 0 [expr {$half - 1}]]
            dict set leads $column [lrange $by_y $half end]
        }
    }
    foreach chain [dict keys $leads] {
        set room [expr {[dict get $target $chain] - [llength [dict get $leads $chain]]}]
        if {$room < 0} {
            error "chains: chain $chain has [llength [dict get $leads $chain]] fclk flops, over its share"
        }
        dict set room_of $chain $room
    }

    # clk flops by column west to east, then south and north
    set by_x [lsort -integer -index 0 $flops]
    set next 0
    set members [dict create]
    for {set column 0} {$column < 8} {incr column} {
        set south [dict get $room_of [expr {$column + 8}]]
        set north [dict get $room_of $column]
        set last [expr {$next + $south + $north - 1}]
        set by_y [lsort -integer -index 1 [lrange $by_x $next $last]]
        dict set members [expr {$column + 8}] [lrange $by_y 0 [expr {$south - 1}]]
        dict set members $column [lrange $by_y $south end]
        set next [expr {$last + 1}]
    }

    set out [open $report w]
    puts $out [format "%-6s %8s %8s %-10s" chain top fclk polarity]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set chain_flops [end_off_first_stage [snake_order [dict get $members $chain] $strip_width]]
        set tile [$block findInst "u_tile_$chain"]
        set tile_in [$tile findITerm "scan_in\[0\]"]
        set port_net [$tile_in getNet]
        $tile_in disconnect
        set lead [end_off_first_stage [snake_order [dict get $leads $chain] $strip_width]]
        set last [link_chain $block $lead $port_net]
        if {[llength $lead]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_fclk_$chain]
            [$latch findITerm D] connect $last
            [$latch findITerm CLK] connect [[$block findBTerm fclk] getNet]
            set last [odb::dbNet_create $block scan_lockup_q_$chain]
            [$latch findITerm Q] connect $last
            lassign [[lindex $lead end] getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        }
        set last [link_chain $block $chain_flops $last]
        $tile_in connect $last
        set stages [expr {[llength $chain_flops] + [llength $lead]}]
        puts $out [format "%-6d %8d %8d %-10s" $chain [llength $chain_flops] [llength $lead] \
            [expr {$stages % 2 ? "inverting" : "true"}]]
    }
    close $out
    global_connect
}


# -----------------------------------------------------------------------------
# Order again once the tree is built
# -----------------------------------------------------------------------------
# A scan hop is a wire from QN to SI, so a hop into a flop whose clock comes
# later than its own needs hold buffers: stitched by location across the
# leaf clusters, 772 SI pins took them (run record "Top level: clock gates
# and scan order"). Each chain keeps its flops, which fall into groups by
# the net on their clock pins; the groups run latest clock first, each
# snaking through its own cluster, so that a hop between groups goes to an
# earlier clock, or to one at most the window (ps) later.
set scan_order_window 10.0

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A chain's flops, read back from its tile's scan input: the fclk lead and
# the clk flops, and the net that feeds the first of them
proc chain_read {block chain} {
    set net [[[$block findInst "u_tile_$chain"] findITerm "scan_in\[0\]"] getNet]
    set flops {}
    set lead {}
    set in_lead 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "chains: chain $chain has an undriven link [$net getName]"
        }
        set inst [$driver getInst]
        if {[scan_input $inst] ne "NULL"} {
            if {$in_lead} {
                set lead [linsert $lead 0 $inst]
            } else {
                set flops [linsert $flops 0 $inst]
            }
            set next [[scan_input $inst] getNet]
        } elseif {[string match "scan_lockup_fclk_*" [$inst getName]]} {
            set in_lead 1
            set next [[$inst findITerm D] getNet]
        } elseif {[is_buffer $inst]} {
            set next [[$inst findITerm A] getNet]
            if {[llength [$next getBTerms]]} {
                break
            }
        } else {
            error "chains: chain $chain passes [$inst getName]"
        }
        set net $next
    }
    return [list $flops $lead $net]
}

# Late arrival at SS of the clock at a pin
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\((f?clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "chains: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc clock_order {flops strip_width} {
    set groups [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
    }
    set left {}
    dict for {net members} $groups {
        set inst [lindex $members 0 2]
        set xs [lmap member $members {lindex $member 0}]
        set ys [lmap member $members {lindex $member 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend left [list [clock_arrival [get_pins [$inst getName]/CLK]] $net $x $y]
    }
    # Among the groups within the window of the latest one left, the nearest
    # comes next, so that hops stay short where arrivals are close.
    set left [lsort -real -decreasing -index 0 $left]
    set ordered {}
    set here {}
    while {[llength $left]} {
        set limit [expr {[lindex $left 0 0] - $::scan_order_window}]
        set best 0
        if {[llength $here]} {
            set nearest 1e18
            for {set index 0} {$index < [llength $left] && [lindex $left $index 0] >= $limit} {incr index} {
                lassign [lindex $left $index] arrival net x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
            }
        }
        set net [lindex $left $best 1]
        set left [lreplace $left $best $best]
        set members [snake_order [dict get $groups $net] $strip_width]
        lappend ordered {*}$members
        set here [lrange [[lindex $members end] getLocation] 0 1]
    }
    return $ordered
}

# A net left without loads goes, with the buffers that fed only it.
proc remove_unread_buffers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unread_buffers $input
}

proc top_scan_order {report} {
    set block [ord::get_db_block]
    set strip_width [expr {5 * [$block getDbUnitsPerMicron]}]
    set out [open $report w]
    puts $out [format "%-6s %8s %8s %-10s %8s %8s" chain top fclk polarity groups buffers]
    set removed 0
    for {set chain 0} {$chain < 16} {incr chain} {
        lassign [chain_read $block $chain] flops lead first
        set old {}
        foreach inst [concat $lead $flops] {
            lappend old [[[scan_input $inst] getNet] getName]
        }
        set tile_in [[$block findInst "u_tile_$chain"] findITerm "scan_in\[0\]"]
        lappend old [[$tile_in getNet] getName]
        $tile_in disconnect

        set last [link_chain $block [end_off_first_stage [clock_order $lead $strip_width]] $first]
        if {[llength $lead]} {
            set latch [$block findInst scan_lockup_fclk_$chain]
            set latch_d [$latch findITerm D]
            lappend old [[$latch_d getNet] getName]
            $latch_d disconnect
            $latch_d connect $last
            set last [[$latch findITerm Q] getNet]
        }
        set ordered [end_off_first_stage [clock_order $flops $strip_width]]
        set last [link_chain $block $ordered $last]
        $tile_in connect $last

        set before [llength [$block getInsts]]
        foreach name [lsort -unique $old] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                remove_unread_buffers $net
            }
        }
        set buffers [expr {$before - [llength [$block getInsts]]}]
        incr removed $buffers
        set groups [llength [lsort -unique [lmap inst $ordered {[[$inst findITerm CLK] getNet] getName}]]]
        set stages [expr {[llength $flops] + [llength $lead]}]
        puts $out [format "%-6d %8d %8d %-10s %8d %8d" $chain [llength $flops] [llength $lead] \
            [expr {$stages % 2 ? "inverting" : "true"}] $groups $buffers]
    }
    close $out
    puts "chains: ordered by clock arrival, $removed buffers left without loads removed"
}
