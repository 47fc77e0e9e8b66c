# =============================================================================
# scan.tcl : scan flop swap and stitching by location
# =============================================================================

proc scan_net_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Swap after the floorplan
# -----------------------------------------------------------------------------
# Each flop whose master matches rule_from becomes the master that regsub
# gives with rule_to, in place and under its own name, with its scan enable on
# the scan_en port. The kit's scan flops have only QN, as the plain flops that
# synthesis uses, so the function is unchanged and each chain stage inverts.
# SRAMs and hardened blocks have sequential views but are not flops, and spare
# flops stay off scan: they are left as they are. So are the flops that a
# level's scan_async_pattern names: flops with an asynchronous clear or set,
# which the kit has no scan flop for.
proc scan_async_is {name} {
    return [expr {[info exists ::scan_async_pattern] && [regexp $::scan_async_pattern $name]}]
}

proc scan_swap {rule_from rule_to enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_net_of_port $block $enable_port]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [spare_is [$inst getName]] || [scan_async_is [$inst getName]]} {
            continue
        }
        if {![regexp $rule_from $name]} {
            if {[$master isSequential] && ![string match ICG* $name] && [$inst findITerm SI] eq "NULL"} {
                lappend left [$inst getName]
            }
            continue
        }
        set twin [$db findMaster [regsub $rule_from $name $rule_to]]
        if {$twin eq "NULL"} {
            error "scan: no scan twin of $name"
        }
        set inst_name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend links [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $links {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    if {[llength $left]} {
        error "scan: [llength $left] flops have no scan twin, such as [lindex $left 0]"
    }
    global_connect
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# -----------------------------------------------------------------------------
# Stitch after the first global placement
# -----------------------------------------------------------------------------
# Spare flops (spares.tcl) stay off the chains. The scan flops are shared
# out by x into one region per chain, of equal
# counts, west to east. Each region is cut into an even number of strips, and
# its chain runs up the first strip, down the next and so on, so that it
# starts and ends on the south edge, where the scan ports are.
proc scan_stitch {chains strips in_port out_port report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [spare_is [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set out [open $report w]
    puts $out [format "%-6s %7s %-10s %-40s %-40s" chain length polarity first last]
    set begin 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set part [lrange $flops $begin [expr {$end - 1}]]
        set begin $end
        set x0 [lindex $part 0 0]
        set x1 [expr {[lindex $part end 0] + 1}]
        set width [expr {double($x1 - $x0) / $strips}]
        set ordered {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set members {}
            foreach flop $part {
                set index [expr {int(([lindex $flop 0] - $x0) / $width)}]
                if {$index >= $strips} {
                    set index [expr {$strips - 1}]
                }
                if {$index == $strip} {
                    lappend members $flop
                }
            }
            if {$strip % 2 == 0} {
                set members [lsort -integer -index 1 $members]
            } else {
                set members [lsort -integer -decreasing -index 1 $members]
            }
            lappend ordered {*}$members
        }
        set previous [scan_net_of_port $block "${in_port}\[$chain\]"]
        foreach flop $ordered {
            set inst [lindex $flop 2]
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
        scan_connect_output $block "${out_port}\[$chain\]" $previous
        set length [llength $ordered]
        set polarity [expr {$length % 2 ? "inverting" : "true"}]
        puts $out [format "%-6d %7d %-10s %-40s %-40s" $chain $length $polarity \
            [[lindex $ordered 0 2] getName] [[lindex $ordered end 2] getName]]
        puts "scan: chain $chain of $length flops, $polarity"
    }
    close $out
}

# The scan output port leaves its constant driver and takes the chain's end.
proc scan_connect_output {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        scan_remove_unread $old
    }
    $bterm connect $net
}

# A net that nothing reads goes, with the tie cells and buffers that drive it.
proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            scan_remove_unread $input
        }
    }
    odb::dbNet_destroy $net
}
