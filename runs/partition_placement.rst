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

Outline after the RTL of fb8fab2
--------------------------------

The floorplan generator derived the core height from the synthesized area, snapped to 0.54 um. The RTL of fb8fab2
synthesized to 3,363.8 um2 of cells, the height came out one step lower (183.6 um against 184.68), and the die
185.76 um high against the 186.84 um of the partition abstract to which the top is routed. The macro rows moved
down with it (upper row at 108.0 um against 112.32), so the frozen spill pins at y 108.06 to 111.66 um fell above
the street. A CI trial at fc8d476 failed on it::

    FAIL pin spill_drain_index[0] at y 110.22 lies outside the street
    check_floorplan: FAIL (70 problems) on build/flow/results/asap7/rf_partition/base/3_place.odb

The generator now takes the frozen core height and fails when the placed area estimate lies more than two points
from 54% of it (3112144). On the netlist of fb8fab2 it gives 53.76%, the die of 172.368 x 186.84 um and the
macro rows at 30.24 and 112.32 um, as in run rch. The partition's first build of fb8fab2, which had the shifted
outline, was thrown away at its routed ECO.
