# Pilcomayo-TMU, 90 MHz grade: the specification's limits for the block.
# The grade carries the function of the metal revision in the base's outline
# and pins; only the pixel clock and the SRAM power at full rate differ from
# the 75 MHz block's limits.

kind = "block"
kit = "sky130hd"
cells = 104000                     # ceiling: twice the grade's estimate of 52,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met4 straps and met5 carry power

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0   # each SRAM at full rate: 5 mW at 75 MHz, scaled to 90 MHz

# functional mode: pixel clock 90 MHz, fabric clock 50 MHz

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift mode: both clocks at 25 MHz

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# port budgets, functional mode: the board and receiver delays of the
# 75 MHz block, unchanged in nanoseconds

[[timing.port]]
name = "s_axis_pix_*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "m_axis_def_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_pairs_per_64_clocks"
min = 32.0

[[goal]]
figure = "bench_record_latency_clocks"
max = 77

# the 75 MHz block's outline (die 2,921.28 x 1,460.64 um)
[[goal]]
figure = "die_area_um2"
max = 4266939
