# =============================================================================
# csu_tile_shift.sdc : channel tile, scan shift mode (ps, fF)
# =============================================================================
# Shift runs every clock at 100 MHz. A chain segment of the tile is fed by a
# top register or by another tile's segment, and feeds the same. Each side of
# such a hop takes 2,000 ps of the 10,000 ps period, as the block's own scan
# ports do, which leaves the top 6,000 ps for the wire between segments. Hold
# is the functional mode's case, with the same 30 ps skew, so the -min
# budgets are those of the functional constraints.

# -----------------------------------------------------------------------------
# Shift clock
# -----------------------------------------------------------------------------
set clock_period 10000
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
# Shift mode: every scan flop takes its scan input, every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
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

# scan chain inputs
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0    $scan_inputs

# functional inputs, held by the top while shifting
set other_inputs [get_ports {rst_n x_data[*] a_data[*] mac_valid mac_first mac_last gain_we gain_data[*]}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0    $other_inputs

# scan chain outputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min -40  $scan_outputs

# channel sample, captured by the top's output register
set sample_outputs [get_ports {ch_data[*] ch_valid}]
set_output_delay {*}$outside -max 2000 $sample_outputs
set_output_delay {*}$outside -min -40  $sample_outputs
