set ::scan_shift 1
source [file join [file dirname [info script]] flat_tiny_gated_func.sdc]
