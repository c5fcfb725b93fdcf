# CLOCK TREE HOOK of the partition: wide clock nets are split (clock_leaves.tcl), then the shared
# hook joins the SRAM clock pins to the tree, each with a driver of its own (sram_clocks.tcl), and
# repairs timing.
# In run rcg, u_spill_port.drain_half_o hung on a level of the tree that drives buffers and
# registers both and spans 57 x 84 um, and reached 113.2 ps of clock slew at TT at sign-off
# (at most 60 ps). The split gives such cells a driver copy of their own at the same level.
set scripts [file join [file dirname [file dirname [info script]]] scripts]
source [file join $scripts clock_leaves.tcl]
set clock_split_span 30.0
split_clock_nets $clock_split_span
detailed_placement
source [file join $scripts sram_clocks.tcl]
source [file join $scripts post_cts.tcl]
