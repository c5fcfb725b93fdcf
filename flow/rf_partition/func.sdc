# shift.sdc sets ::scan_shift before it sources this file.
if {![info exists ::scan_shift]} {
  set ::scan_shift 0
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
if {$::scan_shift} {
  set core_period 10000
} else {
  set core_period 1250
}
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Functional mode holds scan_en at 0. The flow sets SCAN_ENABLE_FREE and leaves it free
# instead, so that hold is also repaired on the shift paths.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {$::scan_shift} {
  # Scan shift mode: every scan flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delay is derated 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# views.sdc sets ::sdc_without_drivers for the timing views.
if {!([info exists ::sdc_without_drivers] && $::sdc_without_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. The core_clk budgets were set once
# from the first flat run of both levels, as the top's worst measured delay outside the four copies
# plus 20 ps. The ring budgets stay at 5.5 ns, because a ring hop joins two copies and their two
# insides must fit in one ring_clk period with the wire between them.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# NORTH EDGE, from the dispatcher
set north_inputs [get_ports {dispatch_valid dispatch_warp* dispatch_tag* dispatch_read0_* dispatch_read1_* \
                             writeback_valid writeback_warp* writeback_register* writeback_data* \
                             call_valid call_warp* call_return call_size*}]
set north_outputs [get_ports {dispatch_ready writeback_ready call_ready call_error}]
set_input_delay {*}$core_outside -max 620 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 550 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# SOUTH EDGE, to the operand collectors
set south_outputs [get_ports {operand0_* operand1_*}]
set_output_delay {*}$core_outside -max 610 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# SPILL PORT, to the spine
set spill_inputs [get_ports {spill_request_ready spill_request_error spill_fill_valid spill_fill_index* spill_fill_data*}]
set spill_outputs [get_ports {spill_request_valid spill_request_refill spill_request_warp* spill_request_size* \
                              spill_drain_* spill_fill_ready}]
set_input_delay {*}$core_outside -max 760 $spill_inputs
set_input_delay {*}$core_outside -min 0 $spill_inputs
set_output_delay {*}$core_outside -max 360 $spill_outputs
set_output_delay {*}$core_outside -min 0 $spill_outputs

# RING
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 5500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN
# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 620 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 550 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
# scan_en changes only between shift and capture, with the clocks slowed, so it is timed in no
# mode at speed. Where the flow leaves it free, its setup budget is the whole period.
if {!$::scan_shift} {
  set_input_delay {*}$core_outside -max [expr {$scan_enable_free ? 0 : 620}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# RING CROSSING
# The ring node hands each access to core_clk through a request and acknowledge pair with
# two-flop synchronizers. The held fields launch with the request and are taken two core_clk
# cycles after its first synchronizer stage, and the response launches with the acknowledge
# and is taken two ring_clk cycles after its first stage. One core_clk period bounds both
# directions with a period to spare, far above a local routed path. Hold has no meaning
# between the unrelated clocks.
set crossing_bound 1250
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# CORE RESET
# core_rst_n is asynchronous at the pin and enters only the core reset synchronizer. The zero
# input delay gives it a clock, and its path to the first stage gets the crossing bound and no
# hold check, like the ring crossing.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
