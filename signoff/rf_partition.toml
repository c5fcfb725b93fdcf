include = "signoff/rf_partition.limits.toml"
design = "designs/rf_partition.json"
patience = 3

[files]
synth = "build/flow/results/asap7/rf_partition/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rf_partition/base/6_final.odb"
gds = "build/flow/results/asap7/rf_partition/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/rf_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rf_partition/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The spill cache's SRAM, for the top-level bench that tests the partition where it stands.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# PORT BUDGETS
# Start budgets of the plan's Budgets table, one set for all four instances.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["dispatch_*", "writeback_*", "call_*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["operand*"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["spill_*"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Scan chains 0 to 7 shift on core_clk and chain 8 on ring_clk; they take the budgets of their clock's ports.
[[timing.port]]
name = ["scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["scan_in[8]"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out[8]"]
output_ns = [0.0, 5.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
