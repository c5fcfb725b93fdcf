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
# The SRAMs have a typical view only, so their delay is derated 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# views.sdc sets ::sdc_without_drivers for the timing views.
if {!([info exists ::sdc_without_drivers] && $::sdc_without_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# NORTH EDGE, the four partitions' dispatch, write-back and call ports
set north_inputs [get_ports {subcore*_dispatch_valid subcore*_dispatch_warp* subcore*_dispatch_tag* \
                             subcore*_dispatch_read0_* subcore*_dispatch_read1_* \
                             subcore*_writeback_valid subcore*_writeback_warp* subcore*_writeback_register* \
                             subcore*_writeback_data* subcore*_call_valid subcore*_call_warp* \
                             subcore*_call_return subcore*_call_size*}]
set north_outputs [get_ports {subcore*_dispatch_ready subcore*_writeback_ready subcore*_call_ready \
                              subcore*_call_error}]
set_input_delay {*}$core_outside -max 500 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 500 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# SOUTH EDGE, the four partitions' operand ports
set south_outputs [get_ports {subcore*_operand0_* subcore*_operand1_*}]
set_output_delay {*}$core_outside -max 560 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# L1 PORT
set memory_inputs [get_ports {mem_request_ready mem_response_valid mem_response_data*}]
set memory_outputs [get_ports {mem_request_valid mem_request_write mem_request_address* mem_request_data* \
                               mem_response_ready}]
set_input_delay {*}$core_outside -max 625 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 625 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# RING
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN
# Chains 0 to 3 shift on core_clk and chain 4 on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[4]}]
# scan_en changes only between shift and capture, with the clocks slowed, so it is timed in no
# mode at speed. Where the flow leaves it free, its setup budget is the whole period.
if {!$::scan_shift} {
  set_input_delay {*}$core_outside -max [expr {$scan_enable_free ? 0 : 500}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# RING CROSSING
# Every ring node, the top's and the partitions', hands each access to core_clk through a
# request and acknowledge pair with two-flop synchronizers. The held fields launch with the
# request and are taken two core_clk cycles after its first synchronizer stage, and the
# response launches with the acknowledge and is taken two ring_clk cycles after its first
# stage. One core_clk period bounds both directions with a period to spare, far above a
# local routed path. Hold has no meaning between the unrelated clocks.
set crossing_bound 1250
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# CORE RESET
# core_rst_n is asynchronous at the pin and enters only the reset synchronizers of the top
# and the partitions. The zero input delay gives it a clock, and its paths to the first
# stages get the crossing bound and no hold check, like the ring crossing. The delay counts
# from the clock's source and not from the registers' mean arrival: the bound ignores clock
# latency, so a reference pin would put the mean arrival (733 ps at SS in run tgrp) in front
# of the wire, which then had less than half the bound to reach the far partitions.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
