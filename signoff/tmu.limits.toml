# Pilcomayo-TMU: the specification's limits for the block

kind = "block"
kit = "sky130hd"
cells = 78000                      # ceiling: twice the planned 39,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met4 straps and met5 carry power

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # each SRAM at full rate

# functional mode: pixel clock 75 MHz, fabric clock 50 MHz

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 13.333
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

# port budgets, functional mode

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

# outline at RTL freeze: 2:1, 46% starting utilization of the synthesized
# cells (die 2,921.28 x 1,460.64 um)
[[goal]]
figure = "die_area_um2"
max = 4266939
