# =============================================================================
# trunk.tcl : clock trunk, column taps and gate copies of clk
# =============================================================================
# Sourced by clock.tcl with the placed top loaded. Distances in um.

set trunk_cell  BUFx24_ASAP7_75t_L
set root_cell   BUFx8_ASAP7_75t_R
set delay_cell  BUFx4_ASAP7_75t_R
set macro_clear 2.5

proc um {dbu} {
    return [expr {double($dbu) / $::unit}]
}

proc dbu {value} {
    return [expr {round($value * $::unit)}]
}

# -----------------------------------------------------------------------------
# Cells of the trunk
# -----------------------------------------------------------------------------
# Macro outlines with their halo, for keeping new cells off them
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_clear}] [expr {[um [$box yMin]] - $macro_clear}] \
                                  [expr {[um [$box xMax]] + $macro_clear}] [expr {[um [$box yMax]] + $macro_clear}]]
    }
}

# The point moved sideways off any macro it falls on
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 0.5 : $x1 + 0.5}]
        }
    }
    return [list $x $y]
}

set serial 0
proc new_cell {master_name input_net x y prefix} {
    global serial block db
    incr serial
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$serial"]
    set output [odb::dbNet_create $block "${prefix}_net_$serial"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_nets $output
    return $output
}

proc new_buffer {input_net x y} {
    return [new_cell $::trunk_cell $input_net $x $y clock_trunk]
}

# Buffers spaced evenly along an L from (x0 y0) to (x1 y1), vertical first
proc run_trunk {net x0 y0 x1 y1 stages} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    for {set step 1} {$step <= $stages} {incr step} {
        set way [expr {$length * $step / $stages}]
        if {$way <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $way}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($way - abs($y1 - $y0))}]
            set y $y1
        }
        set net [new_buffer $net $x $y]
    }
    return $net
}

# -----------------------------------------------------------------------------
# Sinks by kind
# -----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
set tile_pins {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
        lappend tile_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}
set tile_count 0
set sram_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $tile_master} {
        incr tile_count
    } elseif {$name in [list $state_master $steer_master]} {
        incr sram_count
    }
}
if {[llength $tile_pins] != $tile_count || [llength $sram_pins] != $sram_count} {
    error "trunk: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins on clk, not $tile_count and $sram_count"
}

# A gate behind a gate would need a level of its own
foreach gate $gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]] && ![$load isOutputSignal]} {
            error "trunk: gate [[$load getInst] getName] lies behind gate [$gate getName]"
        }
    }
}

# Columns: the tile clock pins' x, west to east; the spine's middle between
# the two rows of pins
set columns {}
set pin_ys {}
foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    lappend columns [um $x]
    lappend pin_ys [um $y]
}
set columns [lsort -real -unique $columns]
set pin_ys [lsort -real -unique $pin_ys]
if {[llength $columns] != 8 || [llength $pin_ys] != 2} {
    error "trunk: tile clock pins in [llength $columns] columns and [llength $pin_ys] rows, not 8 and 2"
}
set middle_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2}]

proc column_of {x} {
    set best 0
    for {set column 1} {$column < 8} {incr column} {
        if {abs($x - [lindex $::columns $column]) < abs($x - [lindex $::columns $best])} {
            set best $column
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Trunk: corner to the spine's centre, then a balanced tree to eight taps
# -----------------------------------------------------------------------------
# The SRAM clock pins and every other sink leave clk; the port drives one
# buffer beside it. The run down the east end and west along the spine's
# middle to its centre has three stages; from the centre each node drives two
# children at equal distance (quarter, eighth, tap), so that every tap sits
# behind the same seven stages and the same length of wire.
set trunk_nets {}
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set core [$block getCoreArea]
set east_x [expr {[um [$core xMax]] - 2.5}]
set first_y [expr {[um [$core yMax]] - 2.0}]
set centre_x [expr {([lindex $columns 3] + [lindex $columns 4]) / 2}]

set net [new_buffer $clock_net $east_x $first_y]
set net [run_trunk $net $east_x $first_y $centre_x $middle_y 3]

# Each leaf node gets the column's tile tap and two logic taps, one for the
# sub-taps of the north half and one for the south half.
proc branch {net x group} {
    if {[llength $group] == 1} {
        set column_x [lindex $group 0]
        lappend ::tile_taps [new_cell $::trunk_cell $net $column_x [expr {$::middle_y + 2.0}] clock_tile_tap]
        set south [new_cell $::trunk_cell $net $column_x [expr {$::middle_y - 2.0}] clock_tap]
        set north [new_cell $::trunk_cell $net $column_x $::middle_y clock_tap]
        return [list [list $south $north]]
    }
    set half [expr {[llength $group] / 2}]
    set taps {}
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        set middle [expr {([lindex $part 0] + [lindex $part end]) / 2}]
        if {[llength $part] > 1} {
            set child [new_buffer $net $middle $::middle_y]
        } else {
            set child $net
        }
        lappend taps {*}[branch $child $middle $part]
    }
    return $taps
}
set tile_taps {}
set taps [branch $net $centre_x $columns]

# -----------------------------------------------------------------------------
# Loads of each tap
# -----------------------------------------------------------------------------
# Each column has three taps side by side on the same trunk node: a tile
# tap for its two tile clock pins, and a logic tap for the sub-taps of each
# half of the column. The tile pins thus sit one stage from the trunk: the
# tile's own tree, about 181 ps at SS, takes the place of the top's sub-tap,
# gate and leaf levels, and the logic taps' load does not reach them. With
# one logic tap for both halves, the centre columns' taps carried up to
# 60 fF at 103 ps of slew, and the clusters behind them set the flat
# insertion (run record "Closure", section 4). A sub-tap drives one root for each cluster
# of its half's registers: a copy of their clock gate, or a buffer for the
# free ones. Gates and free roots thus stand at one depth, each cluster is
# small and near its root, and the tree builder builds below each root alone.
set max_sinks 80
set max_span  60.0

proc span_of_sinks {sinks} {
    set xs [lsort -real [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Halves along the longer side until each cluster is small and near
proc split_sinks {sinks} {
    lassign [span_of_sinks $sinks] dx dy
    if {[llength $sinks] <= $::max_sinks && $dx + $dy <= $::max_span} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc centre_of {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc sink_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y] $iterm]
}

foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [lindex $tile_taps [column_of [um $x]]]
}

# A trunk trial on a floorplan stops here, since the registers have no
# places yet.
if {[info exists ::trunk_only] && $::trunk_only} {
    return
}

# The spine lies between the two rows of tile clock pins, the output strips
# beyond the tiles. A cluster or a sub-tap that takes sinks on both sides of
# a tile row sits in one of them and reaches the other across the tile: one
# sub-tap in the north output strip drove roots in the spine 60 um away and
# its clusters came 50 ps late (run record "Closure on the frozen RTL",
# section 4). Sinks are therefore grouped by region as well.
proc region_of {y} {
    if {$y > [lindex $::pin_ys 0] && $y < [lindex $::pin_ys 1]} {
        return spine
    }
    return strip
}

# Groups of sinks by column and region: the free registers, then each
# gate's loads
set groups [dict create]
foreach iterm $registers {
    set sink [sink_of $iterm]
    dict lappend groups [list [column_of [lindex $sink 0]] [region_of [lindex $sink 1]] free] $sink
}
foreach gate $gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
            set sink [sink_of $load]
            dict lappend groups [list [column_of [lindex $sink 0]] [region_of [lindex $sink 1]] [$gate getName]] $sink
        }
    }
}

# Clusters and their roots, by column, half and region
set clusters [dict create]
dict for {key sinks} $groups {
    lassign $key column region owner
    foreach cluster [split_sinks $sinks] {
        lassign [centre_of $cluster] x y
        dict lappend clusters [list $column [expr {$y >= $middle_y ? "north" : "south"}] $region] [list $owner $x $y $cluster]
    }
}

set root_nets {}
set sub_taps {}
set copies 0
set used_gates {}
# A sub-tap drives at most max_roots roots. With one sub-tap for each half
# column, the centre columns' reached 46 roots, whose clusters came 30 ps
# after the aim at SS and set the flat insertion and skew (run
# csu_top_signoff_6); the roots are shared out by y among more sub-taps.
set max_roots 16

proc split_roots {members} {
    if {[llength $members] <= $::max_roots} {
        return [list $members]
    }
    set sorted [lsort -real -index 2 $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_roots [lrange $sorted 0 [expr {$half - 1}]]] [split_roots [lrange $sorted $half end]]]
}

dict for {key all_members} $clusters {
    lassign $key column half region
    foreach members [split_roots $all_members] {
        lassign [centre_of [lmap member $members {lrange $member 1 2}]] x y
        set tap [lindex $taps $column [expr {$half eq "north" ? 1 : 0}]]
        set sub_tap [new_cell $trunk_cell $tap [lindex $columns $column] $y clock_sub_tap]
        lappend sub_taps $sub_tap
        foreach member $members {
            lassign $member owner x y cluster
            if {$owner eq "free"} {
                set root [new_cell $root_cell $sub_tap $x $y clock_free]
                set trunk_nets [lrange $trunk_nets 0 end-1]
            } else {
                set gate [$block findInst $owner]
                set gated [[$gate findITerm GCLK] getNet]
                if {$owner ni $used_gates} {
                    lappend used_gates $owner
                    set inst $gate
                    set root $gated
                } else {
                    incr copies
                    set inst [odb::dbInst_create $block [$gate getMaster] "${owner}_part_$copies"]
                    foreach pin {ENA SE} {
                        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                    }
                    set root [odb::dbNet_create $block "[$gated getName]_part_$copies"]
                    $root setSigType CLOCK
                    [$inst findITerm GCLK] connect $root
                }
                [$inst findITerm CLK] connect $sub_tap
                lassign [clear_of_macros $x $y] x y
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus PLACED
            }
            foreach sink $cluster {
                set iterm [lindex $sink 2]
                if {[$iterm getNet] ne $root} {
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                    $iterm connect $root
                }
            }
            lappend root_nets $root
        }
    }
}
# Each SRAM clock pin gets a buffer of its own beside it, on the sub-tap of
# its half; delay buffers ahead of it set its arrival later.
set sram_drivers {}
foreach iterm $sram_pins {
    lassign [sink_of $iterm] x y
    set column [column_of $x]
    set tap [lindex $taps $column [expr {$y >= $middle_y ? 1 : 0}]]
    set source $tap
    foreach net $sub_taps {
        set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
        if {$tap eq [[$driver findITerm A] getNet] && [region_of [um [lindex [$driver getLocation] 1]]] eq "spine"} {
            set source $net
        }
    }
    set net [new_cell $root_cell $source $x $y clock_sram]
    set trunk_nets [lrange $trunk_nets 0 end-1]
    $iterm connect $net
    lappend sram_drivers [list "clock_sram_$serial" [[$iterm getInst] getName]]
}

global_connect
puts "trunk: [llength $trunk_nets] trunk, tap and sub-tap nets, [llength $gates] gates, $copies gate copies, [llength $root_nets] cluster roots"
foreach net [concat $tile_taps {*}$taps $sub_taps] {
    puts "trunk: [$net getName] drives [llength [$net getITerms]] pins"
}
