# =============================================================================
# handoff_timing.tcl : standalone hand-off SDC, timing reports and cross-check
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Every setting comes from the environment. A missing or empty file stops the
# session with a failure, so that no figure comes from a partial design.
proc handoff_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc handoff_optional {name} {
    if {![info exists ::env($name)]} {
        return ""
    }
    return [string trim $::env($name)]
}

proc handoff_files {name {what "input"}} {
    set files [handoff_env $name]
    foreach file $files {
        if {![file isfile $file] || [file size $file] == 0} {
            error "missing $what $file ($name)"
        }
    }
    return $files
}

proc handoff_read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc handoff_write_text {file text} {
    file mkdir [file dirname $file]
    set channel [open $file.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $file.new $file
}

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
# The same groups in every session, so that each can be compared. The timer
# lists a path end in every group whose -from and -to it meets, so the
# groups overlap: a gating check launched by a register is also a
# register-to-register path, and rst_n to cmd_ready is both a port-to-port
# path and a crossing from clk to fclk.
set ::handoff_groups {clock_gating port_to_port port_to_register register_to_port
                      clk_to_fclk fclk_to_clk register_to_register}

proc handoff_gate_enables {} {
    set enables {}
    foreach gate [get_cells -quiet -hierarchical -filter is_clock_gate *] {
        foreach pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend enables $pin
            }
        }
    }
    return $enables
}

set ::handoff_defined {}

proc handoff_define_groups {} {
    set enables [handoff_gate_enables]
    if {[llength $enables]} {
        group_path -name clock_gating -to $enables
        group_path -name clock_gating -from [all_inputs] -to $enables
        lappend ::handoff_defined clock_gating
    }
    group_path -name port_to_port -from [all_inputs] -to [all_outputs]
    group_path -name port_to_register -from [all_inputs]
    group_path -name register_to_port -to [all_outputs]
    lappend ::handoff_defined port_to_port port_to_register register_to_port
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {"clk" in $clocks && "fclk" in $clocks} {
        group_path -name clk_to_fclk -from [get_clocks clk] -to [get_clocks fclk]
        group_path -name fclk_to_clk -from [get_clocks fclk] -to [get_clocks clk]
        lappend ::handoff_defined clk_to_fclk fclk_to_clk
    }
    group_path -name register_to_register -from [all_clocks]
    lappend ::handoff_defined register_to_register
    return [llength $enables]
}

# Why a group has no paths
proc handoff_empty_reason {group} {
    if {$group in $::handoff_defined} {
        return "no paths in this mode"
    }
    if {$group eq "clock_gating"} {
        return "no clock gates at this level"
    }
    return "one clock at this level, so no crossings"
}

# Worst slack, TNS and endpoint count of a group, or "none" without paths
set ::handoff_group_cache [dict create]

proc handoff_group_figures {group side} {
    if {[dict exists $::handoff_group_cache $group $side]} {
        return [dict get $::handoff_group_cache $group $side]
    }
    if {$group ni $::handoff_defined} {
        return [list none none 0]
    }
    set ends [find_timing_paths -path_delay $side -path_group $group \
        -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        set figures [list none none 0]
    } else {
        set worst ""
        set total 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        set figures [list [format %.3f $worst] [format %.3f $total] [llength $ends]]
    }
    dict set ::handoff_group_cache $group $side $figures
    return $figures
}

# -----------------------------------------------------------------------------
# Figures that both sessions write and the check compares
# -----------------------------------------------------------------------------
proc handoff_slack_text {value} {
    if {[string is double -strict $value] && abs($value) < 1.0e6} {
        return [format %.3f $value]
    }
    return none
}

proc handoff_figures {file} {
    set lines {}
    foreach {side check} {max setup min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        lappend lines [join [list worst $check [handoff_slack_text $worst]] \t]
    }
    foreach group $::handoff_groups {
        foreach {side check} {max setup min hold} {
            lappend lines [join [concat group $group $check [handoff_group_figures $group $side]] \t]
        }
    }
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        if {[get_property $object direction] ni {input output}} {
            continue
        }
        lappend lines [join [list port $port \
            [handoff_slack_text [get_property $object slack_max]] \
            [handoff_slack_text [get_property $object slack_min]]] \t]
    }
    handoff_write_text $file "[join $lines \n]\n"
    return [llength $lines]
}

# -----------------------------------------------------------------------------
# Timing reports by group
# -----------------------------------------------------------------------------
proc handoff_report {file check side title} {
    set text "$title\n\n"
    append text [format "%-22s %12s %12s %10s\n" group "worst (ps)" "TNS (ps)" endpoints]
    foreach group $::handoff_groups {
        lassign [handoff_group_figures $group $side] worst total count
        if {$worst eq "none"} {
            append text [format "%-22s %s\n" $group [handoff_empty_reason $group]]
        } else {
            append text [format "%-22s %12s %12s %10d\n" $group $worst $total $count]
        }
    }
    foreach group $::handoff_groups {
        append text "\n[string repeat = 79]\n$check, group $group: worst paths\n[string repeat = 79]\n"
        if {[lindex [handoff_group_figures $group $side] 0] eq "none"} {
            append text "[string toupper [handoff_empty_reason $group] 0 0].\n"
            continue
        }
        sta::redirect_string_begin
        report_checks -path_delay $side -path_group $group -group_path_count 3 \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
        append text [sta::redirect_string_end]
    }
    handoff_write_text $file $text
}

# -----------------------------------------------------------------------------
# Standalone SDC from a mode SDC
# -----------------------------------------------------------------------------
# The mode SDC measures the registers' mean clock arrival on the layout and
# counts the port budgets from the register nearest to it. Here that
# register's arrival, early and late, is written as numbers: a budget of
# -max D becomes D plus the late arrival and -min D becomes D plus the early
# one, which is how the timer uses a reference pin on both inputs and
# outputs. Branches on settings of the layout flow keep the side that
# sign-off takes, which sets none of them.
set ::handoff_references [dict create]
set ::handoff_variables  [dict create]

# The helper keeps the register that it chose for each clock.
proc handoff_record_references {} {
    if {![array exists ::clock_arrival::chosen]} {
        error "the mode SDC chose no reference register: the layout has no clock tree"
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        set pin $::clock_arrival::chosen($key)
        if {[dict exists $::handoff_references $clock] && [dict get $::handoff_references $clock] ne $pin} {
            error "the mode SDC chose two reference registers for $clock"
        }
        dict set ::handoff_references $clock $pin
    }
}

# {early late} arrival of the clock's rising edge at its reference register
proc handoff_reference_arrival {clock} {
    if {![dict exists $::handoff_references $clock]} {
        error "no reference register was chosen for $clock"
    }
    set pin [dict get $::handoff_references $clock]
    set clocks [lmap object [get_property $pin clocks] { get_name $object }]
    if {$clocks ne [list $clock]} {
        error "[get_full_name $pin] is clocked by {$clocks}, not by $clock alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1.0e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
    }
    return [list [get_full_name $pin] [format %.3f $early] [format %.3f $late]]
}

# Split a text into complete Tcl commands, each with its leading lines
proc handoff_commands {text} {
    set commands {}
    set current ""
    foreach line [split $text \n] {
        if {$current eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend commands $line
            continue
        }
        append current $line
        if {[info complete "$current\n"]} {
            lappend commands $current
            set current ""
        } else {
            append current \n
        }
    }
    if {$current ne ""} {
        error "the mode SDC ends inside a command"
    }
    return $commands
}

proc handoff_dedent {text} {
    set lines [split [string trim $text \n] \n]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^( *)} $line -> spaces
            set indent [expr {min($indent, [string length $spaces])}]
        }
    }
    return [join [lmap line $lines { string range $line $indent end }] \n]
}

# The port delays converted so far: object text -> {variable direction}
set ::handoff_converted [dict create]

proc handoff_convert_delay {command variable rest indent} {
    set clock [dict get $::handoff_variables $variable]
    if {[regexp {^(-max|-min)\s+(\S+)\s+(.+)$} $rest -> side value objects]} {
        set sides [list $side]
    } elseif {[regexp {^([^-\s]\S*)\s+(.+)$} $rest -> value objects]} {
        set sides {-max -min}
    } else {
        error "cannot convert: $command {*}\$$variable $rest"
    }
    if {[regexp {(^|\s)-} $objects]} {
        error "cannot convert, options after the delay: $command {*}\$$variable $rest"
    }
    dict set ::handoff_converted [string trim $objects] [list $variable $command]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set lines {}
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? "${variable}_late" : "${variable}_early"}]
        lappend lines "$indent$command -clock $clock $side \[expr {$value $sign \$$arrival}\] $objects"
    }
    return [join $lines \n]
}

# A path delay to a port whose output delay now carries the latency: the
# bound counts the output delay as its margin, so the bound gives up the
# same latency, and the limit at the pin is unchanged.
proc handoff_convert_path_delay {command} {
    if {![regexp {^(\s*)set_max_delay\s+(.*)\s+-to\s+(\[get_ports [^]]+\])\s*$} $command -> indent head objects]} {
        return ""
    }
    if {![dict exists $::handoff_converted $objects]} {
        return ""
    }
    lassign [dict get $::handoff_converted $objects] variable kind
    if {$kind ne "set_output_delay"} {
        return ""
    }
    if {![regexp {^((?:-\S+\s+)*?)(\$\w+|[0-9.]+)(\s+.*)$} $head -> options value tail]} {
        error "cannot convert the bound of: [string trim $command]"
    }
    set line "${indent}set_max_delay $options\[expr {$value - \$${variable}_late}\]$tail -to $objects"
    return "${indent}# The output delay above gives up the late arrival, and so does the bound.\n$line"
}

proc handoff_transform {text} {
    set out {}
    foreach command [handoff_commands $text] {
        set trimmed [string trim $command]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend out $command
            continue
        }
        regexp {^(\s*)} $command -> indent
        if {[regexp {^source\s+(\S+)$} $trimmed -> file]} {
            if {[file normalize $file] ne [file normalize $::handoff_helper]} {
                error "the mode SDC sources $file, which the hand-off does not carry"
            }
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock]} {
            dict set ::handoff_variables $variable $clock
            lassign [handoff_reference_arrival $clock] pin early late
            lappend out "${indent}# $clock at the register nearest its mean arrival ($pin),"
            lappend out "${indent}# measured on the layout at $::handoff_corner (ps)"
            lappend out "${indent}set ${variable}_early $early"
            lappend out "${indent}set ${variable}_late  $late"
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.+)$} $trimmed -> kind variable rest]} {
            if {![dict exists $::handoff_variables $variable]} {
                error "\$$variable is not a measured arrival: $trimmed"
            }
            lappend out [handoff_convert_delay $kind $variable $rest $indent]
            continue
        }
        if {[regexp {^if\s} $trimmed]} {
            lappend out [handoff_branch $trimmed $indent]
            continue
        }
        set bound [handoff_convert_path_delay $command]
        if {$bound ne ""} {
            lappend out $bound
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|info exists|::|\{\*\}} $trimmed]} {
            error "cannot make standalone: $trimmed"
        }
        lappend out $command
    }
    return [join $out \n]
}

# An if on flow settings: the branch for none of them set
proc handoff_branch {command indent} {
    set words $command
    if {[catch {llength $words}]} {
        error "cannot read: $command"
    }
    set condition [lindex $words 1]
    if {![regexp {^(!?)\[info exists (::\w+)\]$} $condition -> negated variable]} {
        error "cannot resolve the condition {$condition}"
    }
    set taken [expr {$negated eq "!"}]
    if {[llength $words] == 3} {
        set body [expr {$taken ? [lindex $words 2] : ""}]
    } elseif {[llength $words] == 5 && [lindex $words 3] eq "else"} {
        set body [lindex $words [expr {$taken ? 2 : 4}]]
    } else {
        error "cannot resolve: $command"
    }
    if {[string trim $body] eq ""} {
        return ""
    }
    set body [handoff_transform [handoff_dedent $body]]
    return [join [lmap line [split $body \n] { expr {$line eq "" ? "" : "$indent$line"} }] \n]
}

proc handoff_header {level mode corner sdc def digest commit spef} {
    set name "${level}_${mode}_${corner}.sdc"
    set rule [string repeat = 77]
    set mode_text [dict get {func "functional mode" shift "scan shift mode"} $mode]
    set level_text [dict get {csu_tile "channel tile" csu_top "block top level"} $level]
    return [join [list \
        "# $rule" \
        "# $name : $level_text, $mode_text, $corner, standalone (ps, fF)" \
        "# $rule" \
        "# Generated by scripts/handoff_timing.tcl (make handoff) from $sdc" \
        "# on the final layout $def" \
        "# (SHA-256 $digest), with the parasitics $spef," \
        "# at commit $commit. It is written again on every hand-off." \
        "#" \
        "# The mode SDC counts every port budget from the mean clock arrival at" \
        "# the registers, which it measures on the layout. Here the arrival at" \
        "# the register nearest that mean is written as numbers, early for -min" \
        "# and late for -max. An input delay adds it and an output delay gives" \
        "# it up, since the neighbour's register is clocked that much later" \
        "# than the clock pin. The arrival differs from corner to corner, so" \
        "# there is one file for each corner. Where" \
        "# the mode SDC tests a setting of the layout flow, the branch that" \
        "# sign-off takes is kept. Clocks are propagated and the analysis is" \
        "# on-chip variation, as at sign-off." \
        "" ""] \n]
}

proc handoff_footer {} {
    return [join [list \
        "" \
        "# -----------------------------------------------------------------------------" \
        "# Analysis" \
        "# -----------------------------------------------------------------------------" \
        "set_propagated_clock \[all_clocks\]" \
        "set_operating_conditions -analysis_type on_chip_variation" \
        ""] \n]
}

# -----------------------------------------------------------------------------
# Session on the final layout, mode SDC as sign-off reads it (OpenROAD)
# -----------------------------------------------------------------------------
proc handoff_layout {} {
    set level   [handoff_env HANDOFF_LEVEL]
    set mode    [handoff_env HANDOFF_MODE]
    set ::handoff_corner [handoff_env HANDOFF_CORNER]
    set libs    [handoff_files HANDOFF_LIBS]
    set lefs    [handoff_files HANDOFF_LEFS]
    set def     [handoff_files HANDOFF_DEF]
    set spef    [handoff_files HANDOFF_SPEF]
    set sdc     [handoff_files HANDOFF_MODE_SDC]
    set ::handoff_helper [handoff_files HANDOFF_HELPER]
    set out_sdc [handoff_env HANDOFF_SDC_OUT]
    set figures [handoff_env HANDOFF_FIGURES]
    set reports [handoff_optional HANDOFF_REPORTS]
    set root    [pwd]

    puts "handoff: $level $mode $::handoff_corner on $def"
    foreach lib $libs {
        read_liberty $lib
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def
    read_spef $spef

    # mode SDC with the sign-off helper, as sign-off sources it
    source $::handoff_helper
    set ::clock_tree_built 1
    source $sdc
    handoff_record_references
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    # A load set after an arrival was asked for is timed only once the
    # parasitics are read again.
    read_spef $spef

    set text [handoff_header $level $mode $::handoff_corner $sdc $def \
        [handoff_env HANDOFF_DEF_SHA] [handoff_env HANDOFF_COMMIT] [file tail $spef]]
    set body [handoff_transform [handoff_read_text $sdc]]
    regsub {^# =+\n# [^\n]*\n# =+\n} $body {} body
    append text $body [handoff_footer]
    handoff_write_text $out_sdc $text
    puts "handoff: wrote $out_sdc"
    dict for {clock pin} $::handoff_references {
        lassign [handoff_reference_arrival $clock] name early late
        puts "handoff: $clock reference $name early $early late $late"
    }

    set gates [handoff_define_groups]
    puts "handoff: $gates clock gate enables"
    puts "handoff: [handoff_figures $figures] figures written to $figures"

    if {$reports ne ""} {
        set what "$level, [dict get {func functional shift {scan shift}} $mode] mode, $::handoff_corner"
        set source "Layout $def, parasitics $spef, constraints $sdc, commit [handoff_env HANDOFF_COMMIT]."
        handoff_report $reports/${level}_${mode}_$::handoff_corner.setup.rpt Setup max "Setup, $what.\n$source"
        handoff_report $reports/${level}_${mode}_$::handoff_corner.hold.rpt  Hold  min "Hold, $what.\n$source"
        puts "handoff: reports written to $reports"
    }
    return 0
}

# -----------------------------------------------------------------------------
# Session from the hand-off folder alone (OpenSTA), compared with the layout's
# -----------------------------------------------------------------------------
# Views from the folder: netlist, parasitics, standalone SDC and, for the top,
# the tile's Liberty. Only the kit's cells and the SRAMs come from outside.
proc handoff_check {} {
    set level   [handoff_env HANDOFF_LEVEL]
    set mode    [handoff_env HANDOFF_MODE]
    set corner  [handoff_env HANDOFF_CORNER]
    set folder  [handoff_env HANDOFF_FOLDER]
    set libs    [handoff_files HANDOFF_LIBS "library"]
    set figures [handoff_env HANDOFF_FIGURES]
    set reference [handoff_env HANDOFF_REFERENCE]
    set tolerance [handoff_env HANDOFF_TOLERANCE]

    set views [list netlist $folder/$level/$level.v \
                    parasitics $folder/$level/${level}_$corner.spef \
                    constraints $folder/$level/${level}_${mode}_$corner.sdc]
    if {$level eq "csu_top"} {
        lappend views tile $folder/csu_tile/csu_tile_$corner.lib
    }
    foreach {kind file} $views {
        if {![file isfile $file] || [file size $file] == 0} {
            error "missing view in the hand-off folder: $file ($kind)"
        }
    }
    if {![file isfile $reference]} {
        error "no figures of the layout session: $reference"
    }

    puts "handoff: $level $mode $corner from $folder"
    foreach lib $libs {
        read_liberty $lib
    }
    if {$level eq "csu_top"} {
        read_liberty [dict get $views tile]
    }
    read_verilog [dict get $views netlist]
    link_design $level
    read_sdc [dict get $views constraints]
    read_spef [dict get $views parasitics]
    report_parasitic_annotation
    handoff_define_groups
    puts "handoff: [handoff_figures $figures] figures written to $figures"

    return [handoff_compare $reference $figures $tolerance "$level $mode $corner"]
}

# Figures of one session: {kind name...} -> values
proc handoff_read_figures {file} {
    set found [dict create]
    foreach line [split [string trim [handoff_read_text $file]] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            worst   { dict set found [lrange $fields 0 1] [lrange $fields 2 end] }
            group   { dict set found [lrange $fields 0 2] [lrange $fields 3 end] }
            port    { dict set found [lrange $fields 0 1] [lrange $fields 2 end] }
            default { error "unparsed figure line in $file: $line" }
        }
    }
    if {![dict exists $found {worst setup}] || ![dict exists $found {worst hold}]} {
        error "no worst slacks in $file"
    }
    return $found
}

# Slacks agree within the tolerance, or are both absent; counts are equal.
proc handoff_agree {a b tolerance count} {
    if {$count} {
        return [expr {$a eq $b}]
    }
    if {[string is double -strict $a] && [string is double -strict $b]} {
        return [expr {abs($a - $b) <= $tolerance}]
    }
    return [expr {$a eq $b}]
}

# Every figure of the layout session against the hand-off session's
proc handoff_compare {layout_file handoff_file tolerance label} {
    set layout  [handoff_read_figures $layout_file]
    set handoff [handoff_read_figures $handoff_file]
    set failed 0
    set compared 0
    foreach key [lsort -unique [concat [dict keys $layout] [dict keys $handoff]]] {
        if {![dict exists $layout $key] || ![dict exists $handoff $key]} {
            puts "HANDOFF $label: $key is in one session only"
            incr failed
            continue
        }
        set a [dict get $layout $key]
        set b [dict get $handoff $key]
        set position 0
        set agreed 1
        foreach x $a y $b {
            incr compared
            set count [expr {[lindex $key 0] eq "group" && $position == 2}]
            if {![handoff_agree $x $y $tolerance $count]} {
                set agreed 0
            }
            incr position
        }
        if {!$agreed} {
            incr failed
            if {$failed <= 20} {
                puts "HANDOFF $label: $key layout {$a} hand-off {$b}"
            }
        }
    }
    foreach check {setup hold} {
        set a [lindex [dict get $layout [list worst $check]] 0]
        set b [lindex [dict get $handoff [list worst $check]] 0]
        set difference none
        if {[string is double -strict $a] && [string is double -strict $b]} {
            set difference [format %.3f [expr {$b - $a}]]
        }
        puts "HANDOFF TABLE $label $check layout $a hand-off $b difference $difference"
    }
    if {$failed} {
        puts "HANDOFF $label FAIL: $failed of [dict size $layout] items differ by more than $tolerance ps"
        return 1
    }
    puts "HANDOFF $label PASS: $compared figures of [dict size $layout] items agree within $tolerance ps"
    return 0
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# Any error, a missing view included, ends the session with a failure.
if {[catch {
    set step [handoff_env HANDOFF_STEP]
    if {$step eq "layout"} {
        set status [handoff_layout]
    } elseif {$step eq "check"} {
        set status [handoff_check]
    } else {
        error "HANDOFF_STEP is layout or check, not $step"
    }
} message]} {
    puts "HANDOFF ERROR: $message"
    exit 1
}
exit $status
