# Context engine partition: memories, scan and port windows, for both speed grades

[files]
synth = "build/ctx_engine/synth/ctx_engine.v"
def = "build/ctx_engine/final.def"
gds = "build/ctx_engine/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Memories of the top, which the top-level bench around the partition needs
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Partition port budgets, from the routed top, one set for both speed grades (specification, Partition port budgets)
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [-0.040, 0.680]
output_ns = [-0.030, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["req_valid", "req_data*"]
modes = ["func"]
output_ns = [-0.030, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rsp_ready"]
modes = ["func"]
output_ns = [-0.030, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cmd_ready"]
modes = ["func"]
output_ns = [-0.030, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rsp_valid", "rsp_data*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cmd_valid", "cmd_data*"]
modes = ["func"]
input_ns = [0.0, 0.780]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 76]
output_pct = [0, 76]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
