# Timing views are written from this file, without the ports' driving cells, because
# write_timing_model counts a driving cell into every arc of the view.
set ::sdc_without_drivers 1
source [file join [file dirname [info script]] func.sdc]
