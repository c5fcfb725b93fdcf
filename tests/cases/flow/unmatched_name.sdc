# Bad input for scripts/check_flow.py: an exception that names a port the partition lacks.
source [file join [file dirname [info script]] ../../../flow/rf_partition/func.sdc]

# A third operand port does not exist, so this matches nothing.
set_false_path -to [get_ports operand2_valid]
