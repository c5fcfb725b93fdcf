Partition placement
===================

Three runs took ``rf_partition`` through synthesis, floorplan, global and detailed placement at
1.25 ns (``flow/run_flow.sh rf_partition place``, 8 threads, about 15 minutes each). Timing met at
placement from the first run. Global routing did not: every run overflows, and the plan's bank
channels and bands are not yet routable.

Synthesis
---------

The first synthesis gave 30,770 cells and the current RTL 31,025 (8 SRAMs, 5,010 flops, SLVT
13.6%). After placement there are 34,315 standard cells and 3,074 taps (SLVT 8.5%). This is 41%
over the planned 22,000, which was an estimate; ``BANKS`` stays 4, since the 36 SRAMs of the
design fix it. Flops are about 43% of the cell area.

Timing
------

The worst paths at SS in run base are port paths and the skid buffers, all with margin::

   slack_ps  paths stages  start -> end
      177.1    520     18  u_north_ingress.u_dispatch_buffer.out_data[*] -> u_north_ingress.u_writeback_buffer.out_data[*]
      188.2    519     16  u_north_ingress.u_dispatch_buffer.out_data[*] -> u_north_ingress.u_writeback_buffer.spare_data[*]
      253.2     17     13  u_spill_port.drain_bank_o[*] -> u_spill_port.spill_drain_data[*]
      272.2     98     18  u_spill_sequencer.top[*] -> u_bank_command.fill_data_b[*]

The overall worst is the ``spill_drain_data`` register to its pin, +93.5 ps against the 750 ps
outside budget. Hold at FF misses by 0.3 ps on 3 endpoints before any clock tree exists.

Congestion
----------

==========  ===========  =======  ========  ========================================================
run         core height  util     overflow  change
==========  ===========  =======  ========  ========================================================
trial1      176.58 um    56%      77,171    first floorplan (215,140 without the routing view)
trial2      177.12 um    56.0%    62,404    band heights rebalanced (north 0.31, street 0.38, south 0.31)
base        184.68 um    53.7%    47,896    core sized for the placed area at 54%
==========  ===========  =======  ========  ========================================================

The overflow is horizontal: M4 carries 37k of it and M2 10k. By region, base reads::

   region             direction   gcells  overflow
   lower over SRAM    horizontal    3521      6259
   upper over SRAM    horizontal    2570      4167
   south              horizontal    1799      3393
   street             horizontal    1754      3061

* The global router treats M5 over each SRAM as blocked when M5 is the top routing layer, though the
  SRAM obstructs only M1 to M4. M5 capacity reads 538,770 with the SRAMs and 998,298 without them.
  The congestion report therefore swaps in a view with obstructions on M1 to M3 and M4 taken out by
  a region adjustment; the real global-route stage does not use it yet.
* The SRAM read data are about 86 mm of horizontal wire: 2,048 nets run both to the operand mux in
  the south band and to the spill drain mux in the street.

Open
----

* Design review finding 10 is not met: the cover run (this congestion report) overflows.
* Next steps: the routing view in the global-route stage with a Liberty copy under its name; a drain
  mux near the south band or per bank channel, which is an RTL change and needs its reason from
  this report.
* No clock tree, routing, GDS or sign-off run exists for the partition yet.
