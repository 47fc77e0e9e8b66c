# =============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# =============================================================================
# Read from the environment, set by the Makefile:
#   SYNTH_TOP         top module
#   SYNTH_FILES       RTL files, package first
#   SYNTH_SDC         constraints of the main mode
#   SYNTH_SDC_DIR     folder that the constraints may source from
#   SYNTH_BLACKBOXES  modules left as instances (hardened tiles, SRAM wrappers)
#   SYNTH_RESETS      synchronous reset ports of the top, if any
#   SYNTH_SETUP_UNCERTAINTY  setup uncertainty for synthesis alone, if any
#   SYNTH_LIBS        Liberty files, slow corner; macros last
#   SYNTH_LEFS        technology and cell LEF, for the wire estimate
#   SYNTH_DONT_USE    cell patterns that synthesis must not pick
#   SYNTH_THREADS     threads
#   SYNTH_OUT         netlist
#   SYNTH_REPORTS     report folder

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top     [need SYNTH_TOP]
set reports [need SYNTH_REPORTS]
file mkdir $reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set_thread_count [need SYNTH_THREADS]
foreach lib [need SYNTH_LIBS] {
    read_liberty $lib
}
read_lef [need SYNTH_LEFS]
set_dont_use [need SYNTH_DONT_USE]

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set boxes $::env(SYNTH_BLACKBOXES)
}
set box_words {}
foreach box $boxes {
    lappend box_words -blackbox $box
}
read_rtl -top $top {*}$box_words {*}[need SYNTH_FILES]

# Registers pair by name with the RTL, constant and equal ones included, so
# that the sign-off register check can follow them; no register holds its
# complement, which the scan flops' QN output would otherwise hide.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------
read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

# Synthesis maps to plain flops, which layout swaps for scan flops with a
# longer setup; the Makefile gives the uncertainty that covers the difference.
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)] && $::env(SYNTH_SETUP_UNCERTAINTY) ne ""} {
    set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [all_clocks]
}
synthesize -effort high

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results              > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage           > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist [need SYNTH_OUT]
