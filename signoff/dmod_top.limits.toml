# dmod_top: feeder, dose buffer and eight dmod_tile partitions
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the corrected 50,000 cells of the top's own logic at the full row rate

[limits]
ir_drop_pct = 2.5                # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0    # assumed power of each SRAM macro

[timing]
max_delay_ns = 0.941             # crossings and asynchronous inputs within one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941                # 1.0625 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                  # scan shift at 200 MHz on both clock pins
uncertainty_ns = [0.008, 0.028]

# EDGE STREAM, DMA ADJACENT
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# BEAM PORT, SERIALIZER ACROSS THE DIE
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT: one 256-beam row every 32 cycles
[[goal]]
figure = "bench_row_cycles"
max = 32.0

# OUTLINE: 54% utilization at the top with the feeder at the full row rate
[[goal]]
figure = "die_area_um2"
max = 92000
