kind = "block"
kit = "asap7"
cells = 44000                       # twice the planned 22,000

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_64x256 = 2.0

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

# OUTLINE
# 54% utilization of the measured cells (4,910 um2) and eight SRAMs (12,449 um2) gives a core of
# about 32,150 um2 and a die of about 32,850 um2; 1% more is allowed for closure's cells.
[[goal]]
figure = "die_area_um2"
max = 33200
