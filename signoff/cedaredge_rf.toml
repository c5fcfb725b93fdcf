include = "signoff/cedaredge_rf.limits.toml"
design = "designs/cedaredge_rf.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cedaredge_rf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cedaredge_rf/base/6_final.odb"
gds = "build/flow/results/asap7/cedaredge_rf/base/6_final.gds"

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
lef = "build/views/rf_partition.lef"
gds = "build/views/rf_partition.gds"
lib = { slow = "build/views/rf_partition_slow.lib", typical = "build/views/rf_partition_typical.lib", fast = "build/views/rf_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
