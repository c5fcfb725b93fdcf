# CLOCK WIRES
# The platform estimates clock wires at the M2 to M4 average. The tree runs on M4 and M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well ahead of the flops, so
# the SRAM clock pins leave the clock nets here and join the register tree after it is built.
set ::detached_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "fakeram*" [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} continue
    lappend ::detached_sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "Detached [llength $::detached_sram_clocks] macro clock pins for the tree."
