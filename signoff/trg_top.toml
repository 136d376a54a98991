include = "signoff/trg_top.limits.toml"
design = "designs/trg_top.json"
patience = 4

[files]
synth = "build/trg_top/results/asap7/trg_top/base/1_2_yosys.v"
odb = "build/trg_top/results/asap7/trg_top/base/6_final.odb"
gds = "build/trg_top/results/asap7/trg_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/trg_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trg_top/shift.sdc"]

# Memories and the hardened lane
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "trg_lane"
lef = "build/trg_lane/views/trg_lane.lef"
gds = "build/trg_lane/results/asap7/trg_lane/base/6_final.gds"
lib = { slow = "build/trg_lane/views/trg_lane_slow.lib", fast = "build/trg_lane/views/trg_lane_fast.lib", typical = "build/trg_lane/views/trg_lane_typical.lib" }

# AXI4-Lite slave
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every access is a 32-bit word, so the byte offset within the word is not decoded"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-flop synchronizer on core_clk"

# Second testbench: TRIG_TS against the bench's own edge count, which the
# cases of the main bench cannot hold since the model does not count its edges
[[extra_bench]]
top = "trg_trigger_time_tb"
files = ["tb/trg_bench_pkg.sv", "tb/trg_trigger_time_tb.sv"]
plusargs = ["+test=trigger_time"]
timescale = "1ns/1ps"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# Hand-off views: the committed copies under views/ (make views) equal this build's
[[rebuilt]]
committed = "views/trg_top/trg_top.lef"
built = "build/trg_top/views/trg_top.lef"

[[rebuilt]]
committed = "views/trg_top/trg_top_slow.lib"
built = "build/trg_top/views/trg_top_slow.lib"

[[rebuilt]]
committed = "views/trg_top/trg_top_typical.lib"
built = "build/trg_top/views/trg_top_typical.lib"

[[rebuilt]]
committed = "views/trg_top/trg_top_fast.lib"
built = "build/trg_top/views/trg_top_fast.lib"

[[rebuilt]]
committed = "views/trg_top/trg_top_func.sdc"
built = "build/trg_top/views/trg_top_func.sdc"

[[rebuilt]]
committed = "views/trg_top/trg_top_shift.sdc"
built = "build/trg_top/views/trg_top_shift.sdc"

[[rebuilt]]
committed = "views/trg_top/trg_top.v"
built = "build/trg_top/views/trg_top.v"

