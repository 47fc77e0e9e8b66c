# Top level: spine logic, 24 SRAMs and the 16 channel tiles as hardened blocks.
kind = "block"
kit = "asap7"
cells = 56000                      # twice the top's planned 28,000 cells of its own at three lanes (first synthesis 27,358)

[limits]
ir_drop_pct = 2.5                  # static drop per rail in the top; a tile takes 0.5 of the 3

[routing]
top_layer = "M7"                   # top signals on M1-M7
top_supply_layer = "M9"            # M8-M9 carry power

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram_256x128 = 9.0 }   # SRAM power taken for IR drop

[timing]
max_delay_ns = 2.0                 # rst_n to cmd_ready: one fabric period; crossings keep one compute period

# Compute clock: 1.0625 GHz, setup uncertainty 28 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Fabric clock: 500 MHz, asynchronous to clk.
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Trigger: 425 ps input delay on clk.
[[timing.port]]
name = "trig"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Command stream: 1.0 ns on the fabric clock, both directions.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Channel buses to the adjacent upconverters: 375 ps output delay.
[[timing.port]]
name = "ch_*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: 2 ns of the 10 ns period at the tester side, every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port in functional mode (clocks, reset, scan): the same driver and load; no budget.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput at three lanes: one sample per channel every ceil(32/3) = 11 cycles (96.6 MS/s).
[[goal]]
figure = "bench_sample_interval_cycles"
max = 11

# Trigger to first channel sample: at most 48 cycles.
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 48

# Outline at RTL freeze: the frozen RTL's top cells (5,651.8 um2) and SRAMs (25,280.6 um2) at 52%,
# beside sixteen tile footprints at 58%, give 115,884 um2; rounded up to the next 100 um2.
[[goal]]
figure = "die_area_um2"
max = 115900
