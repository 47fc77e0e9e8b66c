# =============================================================================
# csu_tile_func.sdc : channel tile, functional mode (ps, fF)
# =============================================================================
# Port budget derivation (block specification, section 3, and architecture
# section 2). Every tile input is launched by a top register beside the tile
# (edge 10) and every tile output is captured by the top's output register
# (edge 35), so each budget is a short wire plus the clock skew between that
# top register and the tile's registers. Figures are slow-corner, with the 5%
# late derate.
#
#   item                                      input   output
#   skew, top register to tile mean arrival      30       30
#   top register clock-to-Q (DFFHQNx1, SS)      100        -
#   top register setup (SS)                       -       30
#   wire, at most 20 um on M4/M5                 20       20
#   -max                                        150       80
#
# For -min the same skew counts against the path. A top register launches no
# earlier than 33 ps (clock-to-Q at FF, early derate) after its edge, less the
# 30 ps skew, so inputs take 0 ps. The top's output register needs 10 ps of
# hold and may be clocked 30 ps late, so outputs take -40 ps.
# The port driver (BUFx4) is modelled by set_driving_cell, not in the budget.

# -----------------------------------------------------------------------------
# Compute clock
# -----------------------------------------------------------------------------
set clock_period 941
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds scan shift off. The layout flow sets
# flow_scan_en_free so that the stitched shift paths get hold repair in the
# same run; the shift mode's own constraints time them at sign-off.
if {![info exists ::flow_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views for the top are written without the driving cell, so that
# their arcs do not count the clock port's driver twice.
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the tile's registers
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and patch stream
set patch_inputs [get_ports {rst_n x_data[*] a_data[*] mac_valid mac_first mac_last}]
set_input_delay {*}$outside -max 150 $patch_inputs
set_input_delay {*}$outside -min 0   $patch_inputs

# gain configuration
set gain_inputs [get_ports {gain_we gain_data[*]}]
set_input_delay {*}$outside -max 150 $gain_inputs
set_input_delay {*}$outside -min 0   $gain_inputs

# scan, held off in this mode but still timed in the flow
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 150 $scan_inputs
set_input_delay {*}$outside -min 0   $scan_inputs

# channel sample to the top's output register
set sample_outputs [get_ports {ch_data[*] ch_valid}]
set_output_delay {*}$outside -max 80  $sample_outputs
set_output_delay {*}$outside -min -40 $sample_outputs

# scan outputs to the next chain segment
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 80  $scan_outputs
set_output_delay {*}$outside -min -40 $scan_outputs
