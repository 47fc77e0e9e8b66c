# =============================================================================
# slice_check.tcl : every bit-slice register fixed inside its slice
# =============================================================================
# Environment: LEF_FILES, SLICE_DEF (layout), SLICE_PLAN (plan of the slice
# script), SLICE_PATTERN (names of the registers that the plan must cover).
# Exits 1 on a register outside its slice, not fixed, missing or unplanned.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "slice check: $name is not set"
        exit 2
    }
    return $::env($name)
}

foreach lef [need LEF_FILES] {
    read_lef $lef
}
read_def [need SLICE_DEF]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    dict set registers $name $inst
}

# -----------------------------------------------------------------------------
# Plan against layout
# -----------------------------------------------------------------------------
set faults 0
set checked 0
set planned [dict create]
set plan [open [need SLICE_PLAN]]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] name bit band x0 y0 x1 y1
    dict set planned $name 1
    incr checked
    if {![dict exists $registers $name]} {
        puts "FAIL $name: not in the layout"
        incr faults
        continue
    }
    set inst [dict get $registers $name]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= round($x0 * $unit) && [$box xMax] <= round($x1 * $unit) &&
                      [$box yMin] >= round($y0 * $unit) && [$box yMax] <= round($y1 * $unit)}]
    if {$status ni {FIRM LOCKED}} {
        puts "FAIL $name: $status, not fixed"
        incr faults
    }
    if {!$inside} {
        puts [format "FAIL %s: at (%.3f %.3f)-(%.3f %.3f), slice %s bit %s is (%.3f %.3f)-(%.3f %.3f)" $name \
            [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
            [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}] \
            $band $bit $x0 $y0 $x1 $y1]
        incr faults
    }
}
close $plan

# -----------------------------------------------------------------------------
# Every register of the pipeline has a slice
# -----------------------------------------------------------------------------
set pattern [need SLICE_PATTERN]
foreach name [dict keys $registers] {
    if {[regexp $pattern $name] && ![dict exists $planned $name]} {
        puts "FAIL $name: no slice in the plan"
        incr faults
    }
}

if {$checked == 0} {
    puts "FAIL the plan lists no register"
    incr faults
}
puts "slice check: $checked registers, $faults faults"
exit [expr {$faults ? 1 : 0}]
