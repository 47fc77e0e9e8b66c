# Channel tile: the specification's limits for one hardened tile (16 placements of one layout).
kind = "block"
kit = "asap7"
cells = 24000                      # twice the tile's planned 12,000 cells at three lanes (first synthesis 11,920)

[limits]
ir_drop_pct = 0.5                  # static drop per rail inside a tile; the top takes 2.5 of the 3

[routing]
top_layer = "M6"                   # tile signals on M1-M6
top_supply_layer = "M6"            # tile power pins on M6; the top's M7-M9 join them

# Compute clock: 1.0625 GHz, setup uncertainty 28 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: the frozen RTL's cell area (1,839.0 um2) at 58% in forty slice columns
# gives a 60.696 x 56.430 um die (3,425.1 um2); rounded up to the next 1 um2.
[[goal]]
figure = "die_area_um2"
max = 3426
