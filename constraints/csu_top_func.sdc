# =============================================================================
# csu_top_func.sdc : block top level, functional mode (ps, fF)
# =============================================================================
# Port budgets count from the mean clock arrival at the port registers (the
# trigger capture and the block output registers on clk, the command FIFO's
# write side on fclk), as the interface datasheet states for every port.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set clock_period  941
set fabric_period 2000

# compute clock, northeast corner
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# fabric clock, command stream only
create_clock -name fclk -period $fabric_period [get_ports fclk]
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
# Functional mode holds scan shift off. The layout flow sets
# flow_scan_en_free so that the stitched shift paths get hold repair in the
# same run; the shift mode's constraints time them at sign-off.
if {![info exists ::flow_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# trigger, captured at the west edge
set_input_delay {*}$outside -max 425 [get_ports trig]
set_input_delay {*}$outside -min 0   [get_ports trig]

# channel buses, from the block output registers
set channel_outputs [get_ports {ch_data[*] ch_valid[*]}]
set_output_delay {*}$outside -max 375 $channel_outputs
set_output_delay {*}$outside -min 0   $channel_outputs

# Scan ports carry no function in this mode, and the shift mode holds their
# budget. With scan_en held low, scan_in reaches only SI pins that it
# deselects and scan_out only the tiles' last scan flops: both are bounded to
# one period at the pin, as static ports, with no hold. The layout flow,
# which leaves scan_en free, also gives them a zero delay outside the block,
# so that the shift paths get hold repair with the rest. There the scan
# inputs keep a period from that delay, as a register would: their bound of
# one period from the pin, counted from the mean arrival, left the paths to
# the east columns 326 ps, a miss that sign-off, which counts it from the
# pin's edge, does not see.
if {[info exists ::flow_scan_en_free]} {
    set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
    set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]
    set_max_delay -ignore_clock_latency $clock_period -to [get_ports {scan_out[*]}]
} else {
    set_input_delay -clock clk 0 [get_ports {scan_in[*]}]
    set_max_delay -ignore_clock_latency $clock_period -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay -ignore_clock_latency $clock_period -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# scan_en is static, but the layout flow, which leaves it free, counts it
# from the mean register arrival like the other ports: from the clock's edge
# at the pin it came about 520 ps ahead of its registers and took close to
# 1,000 hold buffers that a static pin does not need.
set_input_delay {*}$outside 0 [get_ports scan_en]

# Sign-off holds scan_en constant in both modes (0 here, 1 in shift), so no
# check times its tree. The layout flow, which leaves it free, bounds it to
# one shift period (10,000 ps) less the 2,000 ps that the shift mode gives
# every port outside the block, as the tester changes it between shifts.
# Timed at the compute clock's period, its tree took 363 buffers of setup
# repair at the placement of release 1.0.
if {[info exists ::flow_scan_en_free]} {
    set_max_delay -ignore_clock_latency 8000 -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port budgets, fabric clock
# -----------------------------------------------------------------------------
set fabric [at_mean_arrival fclk]

# command stream, both directions
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$fabric -max 1000 $command_inputs
set_input_delay {*}$fabric -min 0    $command_inputs
set_output_delay {*}$fabric -max 1000 [get_ports cmd_ready]
set_output_delay {*}$fabric -min 0    [get_ports cmd_ready]

# -----------------------------------------------------------------------------
# Crossings between clk and fclk
# -----------------------------------------------------------------------------
# The only paths between the two clocks are the command FIFO's: the Gray
# pointers and flush handshake bits into their two-flop synchronizers, and the
# stored words into the read side, which are read only after the synchronized
# write pointer shows them. Each is bounded to one compute period from the
# launching clock pin, so that a Gray code changes one bit per sample and a
# word settles before its pointer arrives; hold has no meaning between
# asynchronous clocks.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks fclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]

# -----------------------------------------------------------------------------
# Reset pin
# -----------------------------------------------------------------------------
# rst_n is asynchronous. Its release reaches the reset synchronizers,
# bounded to one compute period from the pin so that each synchronizer sees
# the release within the cycle that its first stage samples. The command
# port's two synchronizers also clear from the pin at once, and their outputs
# set the FIFO's two flush requests and clear its two acknowledges at once,
# through an OR with scan_en that this mode holds low; the same bound holds
# these clears and the paths from them into the FIFO's handshake, the FIFO,
# the parser and the sequencer's grant, which act on the reset while a clock
# is stopped. The bound is the recovery check of the clears as well. rst_n also gates
# cmd_ready combinationally, so that no word is taken while the logic behind
# the port is in reset. That path is bounded to one fabric period, of which
# the port's 1,000 ps output delay lies outside the block: cmd_ready is then
# low at the sender's register within one fclk period of the pin falling.
# The zero input delay on the clock's edge at the pin sets the start; hold has
# no meaning for an asynchronous pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports rst_n] -to [get_ports cmd_ready]
set_false_path -hold -from [get_ports rst_n]
