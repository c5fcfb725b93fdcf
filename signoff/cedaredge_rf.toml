include = "signoff/cedaredge_rf.limits.toml"
design = "designs/cedaredge_rf.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cedaredge_rf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cedaredge_rf/eco/6_final.odb"
gds = "build/flow/results/asap7/cedaredge_rf/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/cedaredge_rf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cedaredge_rf/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "rf_partition"
lef = "build/eco_views/rf_partition.lef"
gds = "build/eco_views/rf_partition.gds"
lib = { slow = "build/eco_views/rf_partition_slow.lib", typical = "build/eco_views/rf_partition_typical.lib", fast = "build/eco_views/rf_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORTS IN EVERY MODE
# The locked budgets bind in func; scan shift keeps the same port delays, and the scan ports take
# the budgets of their clock's ports.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["subcore*_dispatch_*", "subcore*_writeback_*", "subcore*_call_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["subcore*_operand*"]
modes = ["shift"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["mem_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in[4]"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[4]"]
output_ns = [0.0, 4.0]

# CLOCK-DOMAIN CROSSINGS
# The spine's ring node has the partitions' request and acknowledge crossing (Cedaredge-RF interface,
# Ring). ring_clk and core_clk are unrelated, and every crossing is bounded to one core_clk
# period in the SDC. The partitions' own crossings are signed off at their level.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.request", "u_ring_node.u_crossing.acknowledge"]
reason = "request (ring_clk) and acknowledge (core_clk) of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "the asynchronous core reset pin into the core_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_partition*.core_rst_n"]
reason = "each partition brings the core reset into core_clk through its own reset synchronizer, signed off at the partition's level"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_out", "u_ring_node.u_crossing.ring_reset_registered"]
reason = "each domain's registered reset into a two-stage synchronizer of the other domain, so that a reset of one side withdraws the handshake on the other"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.held_write", "u_ring_node.u_crossing.held_address", "u_ring_node.u_crossing.held_data"]
reason = "held on ring_clk while the request is high, taken on core_clk under access_start, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.response_data"]
to = ["u_ring_node.ring_out_data"]
reason = "written on core_clk before the acknowledge rises and held while it is high, selected on ring_clk by read_answered, which follows the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["mem_request_address[0]", "mem_request_address[1]", "mem_request_address[2]", "mem_request_address[3]", "mem_request_address[4]"]
reason = "the L1 request carries the byte address of a 32-byte beat, so its five low bits are always 0 (Cedaredge-RF interface, Top ports)"
