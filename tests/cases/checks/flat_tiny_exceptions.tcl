# Names a pin inside each copy, so that the copy's prefix is seen to resolve.
set_max_delay 1000 -from [get_pins ${::partition_prefix}first/CLK] -to [get_pins ${::partition_prefix}second/D]
