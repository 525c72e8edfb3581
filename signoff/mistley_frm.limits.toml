# Mistley-FRM specification limits, rev A (13.2 ns)
kind = "block"
kit = "sky130hd"
cells = 72000                      # ceiling: twice the planned 36,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0 }

# Clocks. The first entry that matches binds, so the divided clock comes first.
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 26.4                   # core clock divided by two
uncertainty_ns = [0.05, 0.792]     # hold 50 ps, setup 3%

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.2
uncertainty_ns = [0.05, 0.396]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 1.5]

# Port budgets in the functional mode, as shares of the clock that times each port.
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["s_axis_*", "tdm_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["rad_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["acm_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_egress_words_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 48% utilization of a 4:3 core, unchanged for rev B
[[goal]]
figure = "die_area_um2"
min = 6196000
max = 6197500
