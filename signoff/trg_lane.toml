include = "signoff/trg_lane.limits.toml"
design = "designs/trg_lane.json"

[files]
synth = "build/trg_lane/results/asap7/trg_lane/base/1_2_yosys.v"
odb = "build/trg_lane/results/asap7/trg_lane/base/6_final.odb"
gds = "build/trg_lane/results/asap7/trg_lane/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/trg_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trg_lane/shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# Partition port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [-0.05, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.05, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Hand-off views: the committed copies under views/ (make views) equal this build's
[[rebuilt]]
committed = "views/trg_lane/trg_lane.lef"
built = "build/trg_lane/views/trg_lane.lef"

[[rebuilt]]
committed = "views/trg_lane/trg_lane_slow.lib"
built = "build/trg_lane/views/trg_lane_slow.lib"

[[rebuilt]]
committed = "views/trg_lane/trg_lane_typical.lib"
built = "build/trg_lane/views/trg_lane_typical.lib"

[[rebuilt]]
committed = "views/trg_lane/trg_lane_fast.lib"
built = "build/trg_lane/views/trg_lane_fast.lib"

[[rebuilt]]
committed = "views/trg_lane/trg_lane_func.sdc"
built = "build/trg_lane/views/trg_lane_func.sdc"

[[rebuilt]]
committed = "views/trg_lane/trg_lane_shift.sdc"
built = "build/trg_lane/views/trg_lane_shift.sdc"

[[rebuilt]]
committed = "views/trg_lane/trg_lane.v"
built = "build/trg_lane/views/trg_lane.v"

