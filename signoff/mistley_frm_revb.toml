# Rev B: rev A's routed layout after the timing ECO rounds (eco/), at 12.7 ns.
# The functional mode reads flow/func.sdc at 12.7 ns, which keeps the locked
# setup uncertainties of 0.396 ns and 0.792 ns; shift mode is unchanged.
name = "mistley_frm_revb"
include = "signoff/mistley_frm.limits.toml"
design = "design.json"

related_clocks = [["clk", "axil_clk"]]

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]
vars = { CLK_PERIOD_NS = "12.7" }

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]


[files]
synth = "build/flow/results/sky130hd/mistley_frm/base/1_2_yosys.v"
odb = "build/mistley_frm_revb/final.odb"
gds = "build/mistley_frm_revb/final.gds"

# After rev A sign-off the logic, the ports and pins, the outline and the
# clock tree are frozen; macros and the grid are compared by
# scripts/check_frozen_layout.py, and cells may be resized, added or moved
[frozen]
start = "build/mistley_frm/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "rev B is a timing ECO on rev A's signed-off layout: only sizes, buffers and places of cells may change"

# Rev B's own goals: the faster clock, and the instances that all rounds
# touched within 3% of rev A's instances without fill, tap, decap and diode
# cells: 50,793 (50,783 cells and 10 macros) in run r23's rev A final
# database, after the rev A ECO stage and its clean-up rounds (its
# final_instances.tsv by kind)
[[goal]]
figure = "period_ns"
max = 12.7

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / 50793"
max = 3

# The run-time LEFs add the antenna gate area that the kit's LEFs leave out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so only the layout connects scan_in and scan_out; functional mode holds scan_en and test_mode low"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register has a bit above 23 (CLASS_MAP holds bits 23:0), so bits 31:24 of write data are never stored; unused bits read as 0"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers only OKAY (2'b00) or SLVERR (2'b10), as the interface specification gives, so bit 0 of each response is always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes a two-flop synchronizer in its own clock, for assertion and release"

# Power from the steady window of the sustained workload
[power]
workload = "test=workload +period_ns=12.7"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# SRAM address and mask pins carry a 0.04 ns transition limit that no kit
# cell meets at ss; the SDC bounds them at 0.5 ns, the macro's own default
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's Liberty gives these pins a 0.04 ns transition limit that even buf_16 misses at ss with no wire; the flow reads a run-time copy without it and the SDC holds every transition to 0.5 ns"
