include = "signoff/rf_partition.limits.toml"
design = "designs/rf_partition.json"
patience = 3

[files]
synth = "build/flow/results/asap7/rf_partition/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rf_partition/eco/6_final.odb"
gds = "build/flow/results/asap7/rf_partition/eco/6_final.gds"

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
# One set for all four instances, rebudgeted once from the first flat run of both levels (Plan,
# Budgets).
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["dispatch_*", "writeback_*", "call_*"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["operand*"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["spill_*"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Scan chains 0 to 7 shift on core_clk and chain 8 on ring_clk; they take the budgets of their clock's ports.
[[timing.port]]
name = ["scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
input_ns = [0.0, 0.620]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
output_ns = [0.0, 0.550]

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

# CLOCK-DOMAIN CROSSINGS
# The ring node's request and acknowledge crossing (Cedaredge-RF interface, Ring; Cedaredge-RF plan,
# Clocks and resets). ring_clk and core_clk are unrelated, and every crossing is bounded to one
# core_clk period in the SDC.
[[crossing]]
scheme = "synchroniser"
from = ["u_partition_registers.u_ring_node.u_crossing.request", "u_partition_registers.u_ring_node.u_crossing.acknowledge"]
reason = "request (ring_clk) and acknowledge (core_clk) of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
reason = "the asynchronous core reset pin into the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_out", "u_partition_registers.u_ring_node.u_crossing.ring_reset_registered"]
reason = "each domain's registered reset into a two-stage synchronizer of the other domain, so that a reset of one side withdraws the handshake on the other"

[[crossing]]
scheme = "qualified"
from = ["u_partition_registers.u_ring_node.u_crossing.held_write", "u_partition_registers.u_ring_node.u_crossing.held_address"]
to = ["u_partition_registers.u_ring_node.u_crossing.register_write", "u_partition_registers.u_ring_node.u_crossing.register_address"]
reason = "held on ring_clk while the request is high, taken on core_clk under access_start, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_partition_registers.u_ring_node.u_crossing.response_data"]
to = ["u_partition_registers.u_ring_node.ring_out_data"]
reason = "written on core_clk before the acknowledge rises and held while it is high, selected on ring_clk by read_answered, which follows the synchronized acknowledge"
