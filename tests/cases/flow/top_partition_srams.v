// Stand-in of the partition netlist for the floorplan check: eight bank SRAMs
module rf_partition;
  fakeram7_64x256 \u_banks.g_bank[0].u_low.u_macro  ();
  fakeram7_64x256 \u_banks.g_bank[0].u_high.u_macro  ();
  fakeram7_64x256 \u_banks.g_bank[1].u_low.u_macro  ();
  fakeram7_64x256 \u_banks.g_bank[1].u_high.u_macro  ();
  fakeram7_64x256 \u_banks.g_bank[2].u_low.u_macro  ();
  fakeram7_64x256 \u_banks.g_bank[2].u_high.u_macro  ();
  fakeram7_64x256 \u_banks.g_bank[3].u_low.u_macro  ();
  fakeram7_64x256 \u_banks.g_bank[3].u_high.u_macro  ();
endmodule
