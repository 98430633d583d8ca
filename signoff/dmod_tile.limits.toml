# dmod_tile: one 32-beam strip, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 46000                    # ceiling: twice the planned 23,000

[limits]
ir_drop_pct = 0.5                # the tile's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941                # 1.0625 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                  # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

# OUTLINE: 58% utilization in the tile
[[goal]]
figure = "die_area_um2"
max = 6850
