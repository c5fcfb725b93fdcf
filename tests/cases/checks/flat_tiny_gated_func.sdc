# flat_tiny_gated_shift.sdc sets ::scan_shift before it sources this file.
if {![info exists ::scan_shift]} {
  set ::scan_shift 0
}

# CLOCK
# stray_clock gets no clock on purpose, which leaves stray_flop unclocked.
create_clock -name clock -period [expr {$::scan_shift ? 10000 : 1250}] [get_ports clock]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
set_case_analysis $::scan_shift [get_ports scan_en]

# PORTS
set_input_delay -clock clock -max 500 [get_ports data_in]
set_input_delay -clock clock -min 50 [get_ports data_in]
set_output_delay -clock clock -max 560 [get_ports {data_out stray_out}]
set_output_delay -clock clock -min 0 [get_ports {data_out stray_out}]
