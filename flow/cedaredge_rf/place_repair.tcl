# Setup is repaired once before detailed placement. repair_design strings the scan enable, which
# reaches every flop of the top, into one long buffer chain, and only timing repair builds it again.
estimate_parasitics -placement
repair_timing_helper -setup
