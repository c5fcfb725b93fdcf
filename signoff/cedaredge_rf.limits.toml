kind = "block"
kit = "asap7"
cells = 32000                       # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                   # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5

# CORE CLOCK
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# RING CLOCK
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NORTH EDGE
[[timing.port]]
name = ["subcore*_dispatch_*", "subcore*_writeback_*", "subcore*_call_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# SOUTH EDGE
[[timing.port]]
name = ["subcore*_operand*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# L1 PORT
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# RING
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
load_ff = 10.0

# ISSUE RATE
[[goal]]
figure = "bench_warp_instructions_per_kcycle"
min = 1000

# OUTLINE
# Four partitions at their 54% outline, the spine and channels of at most 10 um, about four to one.
[[goal]]
figure = "die_area_um2"
max = 166500
