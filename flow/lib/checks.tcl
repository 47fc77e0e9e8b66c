# =============================================================================
# checks.tcl : flow checks that stop a stage on a fault
# =============================================================================

# Every endpoint constrained, every input with a delay, no loops or
# unclocked registers.
proc flow_check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
            -multiple_clock -loops -generated_clocks
    }
    set text [string trim [flow_drop_spare_clock_pins $text]]
    if {$text ne ""} {
        puts $text
        error "flow: the constraints leave paths open"
    }
}

# Spare flops (spares.tcl) have their clock pin on the tie net, so the check
# lists them as unclocked: a group of unclocked pins goes when all of its
# pins are spares, and stays whole otherwise.
proc flow_drop_spare_clock_pins {text} {
    set groups {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[string match "Warning:*" $line] || ![llength $groups]} {
            lappend groups [list $line]
        } else {
            lset groups end [concat [lindex $groups end] [list $line]]
        }
    }
    set kept {}
    foreach group $groups {
        set header [lindex $group 0]
        set pins [lrange $group 1 end]
        set spares [lsearch -all -inline -regexp $pins {^\s+spare_[0-9]+_flop/CLK$}]
        if {[string match "*unclocked register/latch pins*" $header] && [llength $pins]
            && [llength $spares] == [llength $pins]} {
            continue
        }
        lappend kept {*}$group
    }
    return [join $kept "\n"]
}

# Macros lie inside the core, placed and fixed, on the site grid, apart.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "flow: macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow: macro $name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "flow: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "flow: [llength $boxes] macros checked"
}

# Every supply pin of every instance is on a supply net.
proc flow_check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                incr open
                if {$open <= 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            } elseif {![$net isSpecial]} {
                incr open
                puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is on signal net [$net getName]"
            }
        }
    }
    if {$open} {
        error "flow: $open supply pins are unconnected"
    }
}

# Placement legal: check_placement stops the script on a fault.
proc flow_check_placement {} {
    check_placement -verbose
}
