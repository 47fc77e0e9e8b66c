# =============================================================================
# eco_trigger_edge.tcl : release 1.2's metal-only ECO of the trigger rule
# =============================================================================
# Release 1.1's final top takes a trigger at every edge at which trig is
# sampled high; release 1.2 takes one only on a rising edge. A history
# register takes trig_capture at every edge and the retime register takes
# trig_capture & ~trig_history (block specification, "Release 1.2: trigger-
# edge ECO"). The change uses one spare group's flop, NAND2 and inverter,
# which stay where they are: no cell is added, removed, moved or resized,
# and the fillers stay. Only the nets whose pins change are routed again;
# every other wire of release 1.1 is kept as it is, byte for byte in the DEF.
#
# Three sessions, chosen by ECO_STEP:
#   edit   - from release 1.1's final database (ECO_FROM): paths before the
#            change, the new connections, the flop renamed to the RTL's
#            register name (ECO_FLOP_NAME); writes edit.def with the changed
#            nets' old wires taken off and changed_nets.txt.
#   route  - a scratch session from edit.def: every unchanged net becomes a
#            special net with its own shapes as special wires, so that the
#            routers treat it as fixed metal; only the changed nets are
#            routed. Writes route.def; its changed nets' wiring is then
#            spliced into edit.def by scripts/def_splice.py (the make rule).
#   finish - from the spliced DEF: router's check, wiring and placement
#            checks, the ECO's database, DEF and netlist, and the paths
#            after the change on extracted wires.
# Environment: ECO_STEP, ECO_DIR (output folder), ECO_FROM (release 1.1's
# final .odb), ECO_GROUP (spare group number), ECO_FLOP_NAME; the top's LEF
# and Liberty variables as in the other stages.
source [file join [file dirname [info script]] stages.tcl]

set eco_dir   [flow_env ECO_DIR]
set eco_step  [flow_env ECO_STEP]
set eco_group [format %03d [flow_env ECO_GROUP]]
file mkdir $eco_dir
set build_dir $eco_dir

# The registers that the change joins, by their names in release 1.1
set capture_name {trig_capture$_SDFF_PP0_}
set retime_name  {trig_retime$_SDFF_PP0_}
# The new nets
set net_capture_q  trig_capture_q
set net_history_n  trig_history_n
set net_edge_n     trig_edge_n

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "eco: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# The pins of inst that lie on net
proc eco_pins_on {inst net} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Worst paths of the trigger's registers: setup at the slow corner and hold
# at the fast one, in functional mode.
proc eco_report_paths {file pairs} {
    set out [open $file w]
    close $out
    set_case_analysis 0 [get_ports scan_en]
    foreach pair $pairs {
        lassign $pair label from to through
        foreach {corner delay} {slow max fast min} {
            set args [list -from [get_pins $from] -to [get_pins $to] -path_delay $delay -corner $corner \
                          -format full_clock_expanded -digits 1]
            if {$through ne ""} {
                lappend args -through [get_pins $through]
            }
            set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $delay \
                           -corner $corner {*}[expr {$through ne "" ? [list -through [get_pins $through]] : {}}]]
            if {[llength $paths] == 0} {
                error "eco: no path $label ($from to $to) at $corner"
            }
            set slack [get_property [lindex $paths 0] slack]
            puts [format "FIGURE eco_path %s %s %s_slack_ps %.1f" $label $corner \
                      [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
            set out [open $file a]
            puts $out "## $label, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
            close $out
            report_checks {*}$args >> $file
        }
    }
    unset_case_analysis [get_ports scan_en]
}

# =============================================================================
# Step edit
# =============================================================================
proc eco_edit {} {
    global eco_dir eco_group capture_name retime_name net_capture_q net_history_n net_edge_n

    top_read_corners
    read_db [flow_env ECO_FROM]
    flow_read_constraints_after_tree
    set block [ord::get_db_block]

    # -------------------------------------------------------------------------
    # Paths before the change
    # -------------------------------------------------------------------------
    flow_extract
    read_sdc $::sdc_main
    eco_report_paths [file join $eco_dir paths_before.txt] [list \
        [list capture_to_retime "$capture_name/CLK" "$retime_name/D" ""]]

    # -------------------------------------------------------------------------
    # The cells: the registers and the spares, whose inputs must all lie on
    # their group's tie net and whose outputs must drive nothing
    # -------------------------------------------------------------------------
    set capture [eco_inst $capture_name]
    set retime  [eco_inst $retime_name]
    set flop    [eco_inst spare_${eco_group}_flop]
    set nand    [eco_inst spare_${eco_group}_nand2]
    set inv     [eco_inst spare_${eco_group}_inv_a]
    set tie     [$block findNet spare_${eco_group}_tie_lo]
    if {$tie eq "NULL"} {
        error "eco: no tie net spare_${eco_group}_tie_lo"
    }
    foreach inst [list $flop $nand $inv] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
                error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not on the tie net"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                error "eco: [$inst getName]/[[$iterm getMTerm] getName] already drives [[$iterm getNet] getName]"
            }
        }
        # FIRM (the flop, which the tree builder must be free to pass) is
        # written as FIXED in the DEF, like the others
        if {[lsearch -exact {FIXED FIRM} [$inst getPlacementStatus]] < 0} {
            error "eco: [$inst getName] is not fixed"
        }
    }

    # trig_capture's output net, which feeds the retime register's D gate
    # and, as the next scan hop, the retime register's SI
    set capture_qn [[$capture findITerm QN] getNet]
    set d_gate [[eco_driver [[$retime findITerm D] getNet]] getInst]
    set d_pins [eco_pins_on $d_gate $capture_qn]
    if {[llength $d_pins] != 1} {
        error "eco: [$d_gate getName] has [llength $d_pins] pins on [$capture_qn getName]"
    }
    set d_pin [[[lindex $d_pins 0] getMTerm] getName]
    if {[[$retime findITerm SI] getNet] ne $capture_qn} {
        error "eco: $retime_name/SI is not the scan hop from $capture_name"
    }
    set clock_net [[$capture findITerm CLK] getNet]
    set se_net    [[$retime findITerm SE] getNet]
    puts "eco: D gate [$d_gate getName] ([[$d_gate getMaster] getName]) pin $d_pin on [$capture_qn getName];\
          clock [$clock_net getName]; scan enable [$se_net getName]"

    # -------------------------------------------------------------------------
    # Connections
    # -------------------------------------------------------------------------
    # The flop has only QN: the inverter restores trig_capture for the
    # history register and the NAND2, whose output ~(capture & ~history)
    # takes the place of capture's QN at the D gate.
    # The tie net and the nets that gain a pin may be marked do-not-touch:
    # free them for the edit and mark them again after it.
    set marked {}
    foreach net [list $tie $capture_qn $clock_net $se_net [[$retime findITerm D] getNet]] {
        if {[$net isDoNotTouch]} {
            lappend marked $net
            $net setDoNotTouch 0
        }
    }
    foreach inst [list $flop $nand $inv] {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $tie} {
                $iterm disconnect
            }
        }
    }
    set capture_q [odb::dbNet_create $block $net_capture_q]
    set history_n [odb::dbNet_create $block $net_history_n]
    set edge_n    [odb::dbNet_create $block $net_edge_n]
    foreach net [list $capture_q $history_n $edge_n] {
        $net setSigType SIGNAL
    }
    eco_connect $inv     A   $capture_qn
    eco_connect $inv     Y   $capture_q
    eco_connect $flop    D   $capture_q
    eco_connect $flop    CLK $clock_net
    eco_connect $flop    SE  $se_net
    eco_connect $flop    SI  $capture_qn
    eco_connect $flop    QN  $history_n
    eco_connect $nand    A   $capture_q
    eco_connect $nand    B   $history_n
    eco_connect $nand    Y   $edge_n
    eco_connect $d_gate  $d_pin $edge_n
    eco_connect $retime  SI  $history_n

    foreach net $marked {
        $net setDoNotTouch 1
    }
    puts "eco: [llength $marked] nets marked do-not-touch were freed for the edit and marked again"

    # The flop takes the RTL register's name: equivalence matches it, and
    # the spare pattern no longer covers it.
    set flop_name [flow_env ECO_FLOP_NAME]
    if {![$flop rename $flop_name]} {
        error "eco: can't rename spare_${eco_group}_flop to $flop_name"
    }

    # -------------------------------------------------------------------------
    # The changed nets: pins taken off lose their old wires; nets that only
    # gain a pin keep theirs, which the router extends
    # -------------------------------------------------------------------------
    set changed [list $capture_qn $tie $clock_net $se_net $capture_q $history_n $edge_n]
    foreach net [list $capture_qn $tie] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set out [open [file join $eco_dir changed_nets.txt] w]
    foreach net $changed {
        puts $out [$net getName]
    }
    close $out
    puts "FIGURE eco_edit changed_nets [llength $changed]"
    write_def [file join $eco_dir edit.def]
}

# =============================================================================
# Step route
# =============================================================================
# Only the changed nets are left as signal nets; each other routed net
# becomes special, its wire's rectangles and vias copied one for one as
# special wiring. A net with pins but no wire stops the step.
proc eco_special_wires {block changed} {
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "eco: net [$net getName] has pins and no wire"
            }
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $walk begin $wire
        while {[$walk next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                # the via's origin from its placed box and its own box
                set own [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$box xMin] - [$own xMin]}] \
                    [expr {[$box yMin] - [$own yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr nets
    }
    return $nets
}

proc eco_route {} {
    global eco_dir
    foreach lef [concat [flow_env LEF_FILES] [flow_env SRAM_LEFS] [flow_env TILE_LEF]] {
        read_lef $lef
    }
    read_def [file join $eco_dir edit.def]
    set block [ord::get_db_block]
    set changed {}
    set in [open [file join $eco_dir changed_nets.txt]]
    foreach name [split [string trim [read $in]] "\n"] {
        if {[$block findNet $name] eq "NULL"} {
            error "eco: no changed net $name"
        }
        lappend changed $name
    }
    close $in
    set held [eco_special_wires $block $changed]
    puts "FIGURE eco_route held_nets $held"
    flow_set_layers
    global_route -guide_file [file join $eco_dir route.guide] -verbose
    detailed_route -output_drc [file join $eco_dir route.drc.rpt] -verbose 1 -no_timing
    detailed_route -check_only -output_drc [file join $eco_dir route.drc_check.rpt]
    puts "FIGURE eco_route router_markers [flow_count_markers [file join $eco_dir route.drc_check.rpt]]"
    write_def [file join $eco_dir route.def]
}

# =============================================================================
# Step finish
# =============================================================================
proc eco_finish {} {
    global eco_dir capture_name retime_name net_edge_n
    top_read_corners
    read_def [file join $eco_dir spliced.def]
    set design [[ord::get_db_block] getName]
    flow_read_constraints_after_tree
    flow_set_layers

    # -------------------------------------------------------------------------
    # Checks of the layout
    # -------------------------------------------------------------------------
    flow_check_placement
    flow_check_supplies
    detailed_route -check_only -output_drc [file join $eco_dir final.drc.rpt]
    puts "FIGURE eco_final router_markers [flow_count_markers [file join $eco_dir final.drc.rpt]]"
    puts "FIGURE eco_final wiring_faults [check_wiring]"

    # -------------------------------------------------------------------------
    # Results, written before extraction
    # -------------------------------------------------------------------------
    write_db      [file join $eco_dir $design.odb]
    write_def     [file join $eco_dir $design.def]
    write_verilog [file join $eco_dir $design.v]

    # -------------------------------------------------------------------------
    # Timing on extracted wires, the new paths first
    # -------------------------------------------------------------------------
    flow_extract
    read_sdc $::sdc_main
    set history [flow_env ECO_FLOP_NAME]
    eco_report_paths [file join $eco_dir paths_after.txt] [list \
        [list capture_to_history "$capture_name/CLK" "$history/D" ""] \
        [list capture_to_retime "$capture_name/CLK" "$retime_name/D" ""] \
        [list history_to_retime "$history/CLK" "$retime_name/D" ""]]
    flow_check_constrained
    flow_report_clock eco
    flow_report_timing eco
    flow_report_corners eco
    top_report_func eco
    lassign [flow_cell_figures] cells area
    puts [format "FIGURE eco_final cells %d area_um2 %.1f" $cells $area]
}

switch -- $eco_step {
    edit    { eco_edit }
    route   { eco_route }
    finish  { eco_finish }
    default { error "eco: ECO_STEP is edit, route or finish, not $eco_step" }
}
