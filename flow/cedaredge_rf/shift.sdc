# Scan shift: both clocks at 10 ns and scan_en held at 1, with the functional ports and
# exceptions unchanged.
set ::scan_shift 1
source [file join [file dirname [info script]] func.sdc]
