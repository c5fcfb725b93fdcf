Partition to GDS
================

The partition was taken from placement to GDS on the half-column floorplan (second review, case g). The
placement, clock tree and first global routes ran as variant ``base``; the global route and everything after
it ran as variant ``adj`` on the same placement and tree, with the settings that the repository now holds.
The netlist is that of commit 689606b (RTL unchanged since the first placement).

Clock tree
----------

The SRAM clock pins leave the clock nets before the tree is built and join the nearest leaf of the register
tree after it (``flow/scripts/pre_cts.tcl``, ``post_cts.tcl``). The first tree, on the platform's BUFx24,
spread the register latencies widely. Trial trees on the placed database (``estimate_parasitics
-placement``, SS):

======================================  =========  ==========  ===========  ==========
buffers                                 mean ps    5th pct     95th pct     max ps
======================================  =========  ==========  ===========  ==========
BUFx24 (LVT), the platform's choice     434        397         498          517
BUFx8 and BUFx12f (SLVT), adopted       376        351         400          428
BUFx12f (LVT), clusters of 24 / 60 um   409        376         456          481
======================================  =========  ==========  ===========  ==========

The flow's own run with the adopted buffers, after its repair, met setup by +64.0 ps and hold within its
10 ps margin (4_1_cts.log). Hold repair found 4,914 endpoints and inserted 7,485 buffers, mostly on the
paths from the north ports into the skid buffers (-63 ps before repair), on scan inputs between flops of
different gated branches, and on the SRAM data inputs.

Registers on port paths still spread widely. On ``4_cts.odb`` at SS, 182 of the 3,463 ``core_clk``
registers on port paths lie more than 62.5 ps (5% of the period) from the mean of 421.5 ps, from the
operand tags at 354.7 ps to operand data at 514.5 ps. Sign-off's clock check reads the routed figure.

Global route
------------

With the platform's layer adjustment of 0.25 on every layer, the stage's global route overflowed by 15,453
after five rounds, 8,257 after ten, and then stayed between 1,300 and 2,100 up to round 30 while each round
took over a minute. After round 30 the router took the clock tree's double-spacing rule off one net at a
time and started the rounds again.

The run now sets 0.15 on M2 and M3 and 0.10 on M4 and M5, takes the clock rule off before routing, stops
after ten rounds with the overflow allowed, and skips the repairs at global route, since each of them
rerouted incrementally through the same rounds for over 20 minutes.

==============================  ==========  ==========  ===========
settings                        round 5     round 10    final
==============================  ==========  ==========  ===========
0.25 on every layer             15,453      8,257       not reached
0.15 / 0.15 / 0.10 / 0.10       5,868       2,376       1,701
==============================  ==========  ==========  ===========

The rest is almost all beside the SRAM pins of the lower row (the 1.2 um strips along the pin edges and
the channels), where every M4 track at the edge carries a pin.

Detailed route
--------------

Detailed routing (8 threads) started from the global route of run adj and converged slowly:

=========  ==========  ============
pass       violations  minutes
=========  ==========  ============
0          28,367      23.3
1          9,493       23.9
2          8,862       16.5
3          4,850       12.7
4          4,314       8.7
5          4,186       9.5
6          4,042       9.0
7          3,914       8.1
8          3,851       14.2
9          3,828       12.9
=========  ==========  ============

After pass 4, 2,409 of the violations are on M4 (1,736 shorts, 542 end-of-line keep-outs), where every
track along an SRAM's pin edge carries a pin, and most of the rest are shorts and keep-outs on M3 and M2
beside them. After pass 9, 2,283 of 3,828 are on M4 (1,688 shorts, 490 end-of-line keep-outs). This matches
the global route, whose overflow sits in the strips along the pin edges of the lower row. The route was stopped
after pass 9 because it had stalled, so the partition has no GDS, no final netlist and no sign-off run yet.

The next step is to relieve the pin edges rather than to run more passes: keep through traffic off the channel
M5 tracks that the pins need for their escape (a region adjustment on M5 over the channels), and widen the
lower row's channels where the band height allows.

Scan chains
-----------

``scripts/scan_shift_sim.py`` shifted 64 bits through every chain of the placed database (``3_place.odb``)
and of the database after the clock tree and its 7,485 hold buffers (``4_cts.odb``): chains 0 to 7 with 601
flops each and chain 8 with 202, 29 of 29 items passed on each.
