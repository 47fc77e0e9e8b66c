# =============================================================================
# csu_top_shift.sdc : block top level, scan shift mode (ps, fF)
# =============================================================================
# Shift runs every clock at 100 MHz from the tester, both clocks in phase, so
# that they are timed as one. Every port takes 2,000 ps of the period outside
# the block, counted from the mean clock arrival at its registers. With the
# scan flops on their scan inputs, the command FIFO's crossings carry no
# paths; a chain passes from fclk to clk only through a lockup latch.

# -----------------------------------------------------------------------------
# Shift clocks
# -----------------------------------------------------------------------------
set clock_period 10000

# compute clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# fabric clock
create_clock -name fclk -period $clock_period [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks fclk]
set_clock_uncertainty -hold  8  [get_clocks fclk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have one typical view for every corner, so their arcs take 10%.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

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
# Port budgets, compute clock
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# functional ports on clk, held by the tester while shifting
set_input_delay {*}$outside -max 2000 [get_ports trig]
set_input_delay {*}$outside -min 0    [get_ports trig]
set channel_outputs [get_ports {ch_data[*] ch_valid[*]}]
set_output_delay {*}$outside -max 2000 $channel_outputs
set_output_delay {*}$outside -min 0    $channel_outputs

# -----------------------------------------------------------------------------
# Port budgets, fabric clock
# -----------------------------------------------------------------------------
set fabric [at_mean_arrival fclk]

# command stream, held by the tester while shifting
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$fabric -max 2000 $command_inputs
set_input_delay {*}$fabric -min 0    $command_inputs
set_output_delay {*}$fabric -max 2000 [get_ports cmd_ready]
set_output_delay {*}$fabric -min 0    [get_ports cmd_ready]

# -----------------------------------------------------------------------------
# Command FIFO crossings
# -----------------------------------------------------------------------------
# While shifting, every scan flop takes SI, so the D pins of the clk flops
# that the FIFO's words, Gray pointers and flush handshake feed from fclk
# capture nothing. fclk's tree is about 170 ps and clk's 515 ps, so hold from
# fclk to those D pins would ask for some 300 ps of buffers on each crossing
# (run csu_top_signoff_2), which the functional mode bounds as asynchronous.
# Hold is not checked from fclk to the D pins of clk flops; setup keeps its
# 10 ns. The chain's own step from fclk to clk, through the lockup latch to an
# SI pin, stays timed in both checks. The scan target check holds the SE pin
# of every scan flop on scan_en. The flops with an asynchronous clear or set
# (DFFASRHQN) take the chain at D, through their scan multiplexer, so their D
# pins keep the hold check: a chain step from the lockup latch into one of
# them is timed like one into an SI pin.
set clk_data_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"] {
    if {![string match DFFASRHQN* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend clk_data_pins $pin
    }
}
set_false_path -hold -from [get_clocks fclk] -to $clk_data_pins

# -----------------------------------------------------------------------------
# Reset pin
# -----------------------------------------------------------------------------
# The tester holds rst_n high while shifting, as a port of the shift clock.
set_input_delay {*}$outside -max 2000 [get_ports rst_n]
set_input_delay {*}$outside -min 0    [get_ports rst_n]
