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
# flops stay off scan: they are left as they are.
#
# The kit has no scan flop with an asynchronous clear or set. Each flop that
# a level's scan_async_pattern names keeps its master and takes a scan
# multiplexer in front of D instead: an AO22 whose A1 takes the chain while
# scan_en (A2) is high and whose B1 takes the function while scan_en's
# inverse (B2) is, one inverter for all of them. The flop and its
# multiplexer are one chain element: the chain enters at the multiplexer's
# A1 and leaves at the flop's QN, which inverts as a scan flop's does.
set scan_mux_master      AO22x1_ASAP7_75t_R
set scan_inverter_master INVx1_ASAP7_75t_R
set scan_mux_suffix      _scan_mux

proc scan_async_is {name} {
    return [expr {[info exists ::scan_async_pattern] && [regexp $::scan_async_pattern $name]}]
}

# The scan multiplexer in front of a flop, or NULL
proc scan_mux_of {inst} {
    return [[ord::get_db_block] findInst "[$inst getName]$::scan_mux_suffix"]
}

# Whether a net carries scan_en, straight from the port or through buffers
proc scan_net_is_enable {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The chain's pin of a scan multiplexer: A1 as inserted, or A2 once timing
# repair has swapped the pair's pins, which are alike
proc scan_mux_input {mux} {
    set a1 [$mux findITerm A1]
    set a2 [$mux findITerm A2]
    if {[$a1 getNet] ne "NULL" && [scan_net_is_enable [$a1 getNet]]} {
        return $a2
    }
    return $a1
}

# Where a chain enters an element: a scan flop's SI or the chain's pin of
# the multiplexer in front of a flop; NULL for any other instance
proc scan_input {inst} {
    set si [$inst findITerm SI]
    if {$si ne "NULL"} {
        return $si
    }
    set mux [scan_mux_of $inst]
    if {$mux ne "NULL"} {
        return [scan_mux_input $mux]
    }
    return NULL
}

# Whether a pin is a chain's way in to an element
proc scan_input_pin {iterm} {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![string match "*$::scan_mux_suffix" [$inst getName]]} {
        return 0
    }
    return [expr {$pin eq [[[scan_mux_input $inst] getMTerm] getName]}]
}

# A multiplexer in front of D; A1, the chain's pin, is left for the stitch
proc scan_mux_insert {block inst enable enable_n} {
    set db [ord::get_db]
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        error "scan: [$inst getName] has no connected D"
    }
    set function [$d getNet]
    set mux [odb::dbInst_create $block [$db findMaster $::scan_mux_master] "[$inst getName]$::scan_mux_suffix"]
    set muxed [odb::dbNet_create $block "[$inst getName]_scan_d"]
    $d disconnect
    $d connect $muxed
    [$mux findITerm Y] connect $muxed
    [$mux findITerm B1] connect $function
    [$mux findITerm B2] connect $enable_n
    [$mux findITerm A2] connect $enable
}

proc scan_swap {rule_from rule_to enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_net_of_port $block $enable_port]
    set enable_n NULL
    set swapped 0
    set muxed 0
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [spare_is [$inst getName]]} {
            continue
        }
        if {[scan_async_is [$inst getName]]} {
            if {![$master isSequential] || [$inst findITerm SI] ne "NULL"} {
                error "scan: scan_async_pattern names [$inst getName] ($name), not a flop without scan"
            }
            if {$enable_n eq "NULL"} {
                set inverter [odb::dbInst_create $block [$db findMaster $::scan_inverter_master] scan_en_inverter]
                set enable_n [odb::dbNet_create $block scan_en_n]
                [$inverter findITerm A] connect $enable
                [$inverter findITerm Y] connect $enable_n
            }
            scan_mux_insert $block $inst $enable $enable_n
            incr muxed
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
    if {[info exists ::scan_async_pattern] && $muxed == 0} {
        error "scan: scan_async_pattern names no flop"
    }
    global_connect
    puts "scan: $swapped flops swapped to scan flops, $muxed flops given a scan multiplexer"
    return [expr {$swapped + $muxed}]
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
        if {[scan_input $inst] eq "NULL" || [spare_is [$inst getName]]} {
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
