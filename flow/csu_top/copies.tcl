# =============================================================================
# copies.tcl : registers moved beside what they drive, after the first placement
# =============================================================================
# Placement by wire length puts a register anywhere inside the box of its
# loads, and so at the edge nearest its source. Two kinds of register of the
# top lose by it: the reset synchronizer of the compute clock, whose input
# is the asynchronous pin at the west edge, and the steering groups' write
# copies, which the RTL keeps one for each group of six SRAMs so that it
# stands beside them. Both are moved here after the scan stitch, and the
# incremental placement settles them around their new places. On the
# placement of the frozen RTL with the routed tile, the synchronized reset
# reached the pole table 270 um away through 18 buffers in a row, and the
# write copies stood up to 150 um from the middle of their SRAMs (run record
# "Release 1.1: area and power recovery", section 2).

# -----------------------------------------------------------------------------
# The compute clock's reset synchronizer at the centre of its loads
# -----------------------------------------------------------------------------
# The synchronizer's input is the asynchronous pin at the west edge, bounded
# to one period, so placement by wire length keeps both stages beside the
# pin, some 270 um from the pole table that the synchronized reset clears in
# one cycle. Both stages move to the centre of the cells that the
# synchronized reset reaches through its buffers and inverters; the
# incremental placement then settles them there.
proc top_place_reset_sync {prefix} {
    set block [ord::get_db_block]
    set stages {}
    set output ""
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend stages $inst
            if {[string match *rst_sync_n* [$inst getName]]} {
                set output $inst
            }
        }
    }
    if {$output eq "" || [llength $stages] != 2} {
        error "fanout: no two-stage synchronizer $prefix"
    }
    set nets [list [[$output findITerm QN] getNet]]
    set seen [dict create]
    set sx 0
    set sy 0
    set count 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [scan_input_pin $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[regexp {^(INV|BUF)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
                continue
            }
            lassign [$inst getLocation] x y
            incr sx $x
            incr sy $y
            incr count
        }
    }
    set x [expr {$sx / $count}]
    set y [expr {$sy / $count}]
    foreach inst $stages {
        $inst setLocation $x $y
    }
    puts [format "fanout: %s at (%.1f, %.1f), the centre of %d cells that its reset reaches" $prefix \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] $count]
}

# -----------------------------------------------------------------------------
# Register copies at the centre of the pins that they drive
# -----------------------------------------------------------------------------
# Placement by wire length leaves a copy anywhere inside the box of its
# loads, and so at the edge nearest its source. Each register whose name
# matches moves, with the inverter that turns its QN into Q, to the centre
# of the pins that it drives (scan links aside).
proc top_place_near_loads {pattern} {
    set block [ord::get_db_block]
    set moved 0
    set all_movers {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set qn [$inst findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
            continue
        }
        set net [$qn getNet]
        set movers [list $inst]
        set readers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![scan_input_pin $iterm]} {
                lappend readers $iterm
            }
        }
        set inverter ""
        if {[llength $readers] == 1} {
            set inverter [[lindex $readers 0] getInst]
        }
        if {$inverter ne "" && [string match INV* [[$inverter getMaster] getName]]} {
            lappend movers $inverter
            set net [[$inverter findITerm Y] getNet]
        }
        set sx 0
        set sy 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [scan_input_pin $iterm]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} {
                    lassign [$load getLocation] x y
                }
            } else {
                lassign [$load getLocation] x y
            }
            incr sx $x
            incr sy $y
            incr count
        }
        if {$count == 0} {
            continue
        }
        foreach mover $movers {
            $mover setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        }
        lappend all_movers {*}$movers
        incr moved
    }
    if {$moved == 0} {
        error "fanout: no register matches $pattern"
    }
    puts "fanout: $moved registers of $pattern at the centre of their loads"
    return $all_movers
}
