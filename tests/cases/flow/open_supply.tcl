# Bad input for scripts/check_flow.py: the VDD pin of one SRAM is taken off its net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *bank*1*u_high* [$inst getName]]} {
    [$inst findITerm VDD] disconnect
  }
}
