Top to GDS
==========

The top was placed, given its clock tree and routed on the abstract and timing views of the placed partition
(``flow/rf_partition/write_views.sh 3_place``), whose pins are those of the routed partition. The views of the
placed partition carry no clock tree, so the partitions' clock-pin latency came from the partition's own tree
(421 ps at SS, 296 ps at FF, ``PARTITION_CLOCK_LATENCY``).

Routing layers and power
------------------------

* Signals use M6 and M7 over the spine as well (second review, case h). Over the cache column the SRAMs block
  M1 to M4, and the placed top overflowed there by 32,720 without it.
* The M8 straps first dropped a stack of 20 cut rows onto every partition M5 strap, 5.4 um apart. Each stack's
  M6 landing was 1.57 um tall and cut every M6 track under the straps, and M6 is the only horizontal layer over
  the partitions. With two cut rows the landing is 0.134 um, and the overflow after five rounds fell from 14,012
  to 7,788 (M6 from 13,487 to 4,467) on the placed database.

Clock tree
----------

The tree builder puts the top's 21 clock gates on its macro tree and builds each gated branch below its gate.
With the adopted SLVT buffers the gated registers still arrive up to 265 ps after the free ones (663 ps against
401 ps at SS on ``core_clk``, 141 ps of skew on ``ring_clk``). Hold repair then stopped at the buffer limit
after 8,188 buffers, with 8,812 endpoints failing and -107 ps on scan inputs, so this pass routes the top with
hold repair left out (``HOLD_SLACK_MARGIN = -300``). After the tree, setup met by +4.0 ps and hold missed by
-184.6 ps at FF with the placed partition's views.

The hook ``flow/cedaredge_rf/partition_clocks.tcl`` moves each partition clock pin up the top's tree while the
pin arrives late against the top's registers, and adds delay while it is early. With 421 ps inside the
partition, even the tree's trunk arrives too late: the partitions' registers stayed 390 to 453 ps behind the
top's at SS. The views of the placed partition time the partition without its tree, so the top's own slack does
not show this. The top must instead be delayed to match the partitions, which the tree builder does from the
final views' insertion delay (``CTS_ARGS`` without ``-no_insertion_delay`` once ``PARTITION_CLOCK_LATENCY`` is
empty).

Tree balanced on the partition's own tree
-----------------------------------------

Run bal took the same placement and built the tree on views written from the partition's database after its
clock tree (``write_views.sh 4_cts``), whose ``max_clock_tree_path`` on ``core_clk`` is 490.1 ps at SS and
391.5 ps at FF. Without ``-no_insertion_delay`` the tree builder delayed the top's registers to a mean of
867.1 ps at SS (553.1 ps at FF), and the hook then trimmed each partition pin:

============================  =============  =============
partition registers against   SS, ps         FF, ps
the top's mean arrival
============================  =============  =============
run base, placed views        +390 to +453   +293 to +353
run bal, core_clk             -9.9 to +2.2   +72.7 to +86.0
run bal, ring_clk             -0.2 to +9.4   -10.4 to +15.9
============================  =============  =============

The balance holds at SS. At FF the partitions' registers still arrive about 80 ps after the top's, because
the partition's latency shrinks less from SS to FF (0.80) than the top's deeper tree (0.64). The hook balances
at SS only, so this is its next step. The top's own gated branches are as unbalanced as in run base.

After the tree and its setup repair, run bal read -45.0 ps of setup at SS and -115.0 ps of hold at FF on these
views, with hold repair left out as in run base. Its global route left 930 of overflow (513 s), and the
database after it, timed with placement parasitics, read -11.6 ps of setup (TNS -11.6 ps) and -172.1 ps of
hold. Its detailed route was started at the end of the session and has no result in this record.

Detailed route on the partition's clock-tree views
--------------------------------------------------

Run tgrp (the top on views of run grp's clock-tree database, hold repaired at a 10 ps margin) was routed again
from its global route at 12 threads, with the detailed route set to two passes (``DETAILED_ROUTE_END_ITERATION
= 1``). The first pass took 31 minutes and left 24,754 violations, the second 42 minutes and left 1,722
(73 minutes in all, 12.6 CPU hours). The flow then filled the design, extracted it and merged the partition's
final GDS.

The global route points at the spill buses as the top's routing stress. Of the 481 congested gcells that its
report lists, 408 carry spill nets, nearly all horizontal, over P1 and P2 (x 180 to 350 and 420 to 590 um) where
the far copies' buses cross the inner ones on M6. Each copy has 537 spill pins on M4, one on every 48 nm track of
its street (y 77.6 to 111.8 um in the partition). The bus of P0 (and of P3) must leave its pins within the
4.75 um channel to the inner copy, climb to M6 and spread over the 34 um of height in which it arrived, where M6
offers about 530 tracks for 537 nets. This is the top's counterpart of the partition's SRAM pin edges: a full
column of M4 pins whose nets must all turn within a few microns.

Rebuilt on the partition's final views (run tfin)
-------------------------------------------------

Run tfin rebuilt the top from synthesis through ``make top-final`` (commit c7ef7b7, 12 threads) on the final
views of run rbge, after three changes that run tgrp called for:

* Sign-off's macro check had found the clock-tree LEF that run tgrp was built on different from the final LEF
  in 11 items, so the top now waits for the final views.
* Partition halos reach half a row further north and south (1.215 um against 1.08). In run tgrp the rows just
  outside the halos had their VSS rails (y 7.56 and 196.56 um) on the halo's edge, where the spine's M5 straps
  end, so no via stack reached them and they dropped 427 mV. Those rows are now cut, and the outermost rail on
  each side (VDD at y 7.29 and 196.83 um) lies inside the straps' reach; the floorplan database shows an M2 to
  M5 stack on each of them at every strap (checked at the floorplan of trial variant tvss).
* The design rules are repaired after the tree's timing repair (``partition_clocks.tcl``). Timing repair had
  built the scan enable's branches for setup alone: BUFx24 and BUFx16f drivers of up to 154 loads, fed by
  BUFx2, gave 1,286 pins over the slew limit after routing. The repair found 722 slew and 4 capacitance
  violations with a 20% margin and inserted 478 buffers; hold repair after it held the 10 ps margin.

=====================================  ==============  ==============
figure                                 run tgrp        run tfin
=====================================  ==============  ==============
setup at SS after the tree             +4.3 ps         +5.6 ps
hold at FF after the tree              met             met (+10.0 ps)
hold buffers after the tree            2,611           1,402
global-route overflow                  753             693
violations after passes 0 and 1        24,754, 1,722   25,219, 1,722
=====================================  ==============  ==============

The two routes end on the same count after their second pass by coincidence; their first passes and their
breakdowns differ (run tfin: 411 M2 end-of-line keep-outs, 230 M3 spacing, 135 V4 cut spacing among them).
The detailed route took 82 minutes (4,945 s) at 12 threads, and the whole flow 2 hours 13 minutes.

Its whole sign-off run (``signoff run signoff/cedaredge_rf.toml -j 8 --record``, commit c7ef7b7) read:

.. code-block:: text

   SIGNOFF FAIL cedaredge_rf (not signed off): 20 passed; failed: macros, slack; open: routing, ir, drc, lvs,
   clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Macros failed only because its pending row had nothing left to cover, and slack because it had no row; with the
rows of commit ae467c2, ``signoff run --only macros,slack`` passes macros (11 of 11) and leaves slack open.

=====================================  ==================================  ==================================
item                                   run tgrp                            run tfin
=====================================  ==================================  ==================================
setup at SS                            +2.6 ps                             +9.4 ps
hold at FF                             +1.8 ps                             -9.4 ps, 5 endpoints (12 ps)
port skew at SS                        35.8 ps                             25.4 ps
clock slew at TT                       140.9 ps on 27 pins                 91.1 ps on 27 pins
slew over 0.32 ns at SS                1,286 pins                          625 pins
static IR drop, VDD and VSS            0.78% and 60.95%                    4.22% and 4.27%
router violations (sign-off's count)   1,432                               1,461
DRC                                    12 rule items, 472 markers          18 rule items, 19,903 markers
LVS shorts                             63                                  62
placed cells of the top                36,848                              35,807
=====================================  ==================================  ==================================

* The hold misses are the spill cache's write data into SRAM pair 0 (``u_spill_cache.write_data[152]`` to
  ``g_pair[0].u_high`` ``wd_in[24]``, -9.4 ps); the top had no routed ECO.
* The slew misses now sit on the spill drain bus from the partitions (worst 0.764 ns at
  ``g_spill_port[3].u_registers.drain_data[182]``), where the far copies' buses cross the inner ones.
* In run tgrp every partition's supply node stayed at the full supply, so the partitions drew no current in the
  top's IR analysis. On the final views they do: the drop at each partition is 29.5 mV on VDD and 29.9 mV on
  VSS, the same for all four, against the top's 2% share. The channel rails that dropped 427 mV no longer
  appear among the worst nodes.
* Of the 19,903 DRC markers, the 17,143 of V1 enclosure by M2 and the 2,026 of M3 corner spacing lie nearly all
  inside the partitions' outlines, in the merged GDS of run rbge, whose ECO route has no patch shapes.

Supply drop at the partitions and the spill bus of run tfin
-----------------------------------------------------------

The drop map of run tfin's sign-off (``ir/VDD.current.csv``) was read for u_partition0. The analysis attaches
each partition's power at the centre of each of its M5 supply straps (y 102.06 um), so every strap's current
runs from the M8 stacks along the strap to that point. Of the 72.6 mA that enter u_partition0 through its 608
V5 cuts on VDD, the stacks at y 103.64 um carry the most, 1.2 mA each. The stacks have two cuts at each of V5,
V6 and V7 (``ROWCOL 2 1`` in the DEF), 14.1 ohm with sign-off's cut resistances (11.8, 8.2 and 8.2 ohm).

============================================================  ==============
part of the path to the node of u_partition0 (VDD)            drop
============================================================  ==============
V5 to V7 stack at y 103.64 um, 1.25 mA through 14.1 ohm       about 17.6 mV
M5 strap from the stack to its centre, 1.58 um at 3.9 ohm/um  about 10.4 mV
and 1.7 mA
M8 and M9 straps with the V8 arrays, by difference            about 1.5 mV
total, as reported                                            29.5 mV
============================================================  ==============

The drop therefore lies in the stacks' two cut rows and in the partition's own strap, not in M8 or M9. Eight cut
rows would bring a stack to about 3.5 ohm (about 4 mV), at the cost of about 0.6 um of M6 under each M8 strap at
every partition strap that it crosses. That change needs a rebuilt top and was not made in this pass.

The worst slew misses sit on the far copies' spill drain bus. For bit 182 of u_partition0, the top buffers the
partition's output at once (BUFx3, then BUFx16f at x 181.44 um in the channel beside u_partition1) and the
BUFx16f drives the spine's drain register at x 360.56 um over a net of 40.8 fF and 4.74 kohm (SPEF). The route
climbs from y 113 to 176 um on M7 and back on M6 around the other spill nets over u_partition1 before it
reaches the spine, about twice the straight length, so the wire's delay is about four times that of a
straight route. The slew misses follow that congestion of M6 over the inner copies.

Supply stacks at the partitions' strap middle (run tir)
-------------------------------------------------------

Sign-off feeds each partition strap's current in at the strap's middle, so the M8 mesh was moved to put one VSS and
one VDD strap 0.7 um either side of that line (y 101.36 and 102.76 um, 1.2 um wide, 0.2 um apart, still one pair
every 10.8 um), and every V5 to V7 stack got eight cut rows (``VIA56_8_1_80_340``) in place of two. Two cut columns
do not fit on the partition's 0.12 um straps at the V6 pitch. The top was built again from synthesis on run rcf's
views, whose abstract equals run rbge's (commit 844a05f, 12 threads), so its timing carries run rcf's partition.

==============================================  ==============  ==============
figure                                          run tfin        run tir
==============================================  ==============  ==============
VDD drop at the partitions' supply node         4.22%, 29.5 mV  2.01%, 14.1 mV
VSS drop at the partitions' supply node         4.27%, 29.9 mV  2.34%, 16.4 mV
global-route overflow                           693             623
detailed route, passes 0 and 1                  25,219, 1,722   27,831, 2,381
setup at SS (sign-off)                          +9.4 ps         -94.9 ps on 8 endpoints
hold at FF (sign-off)                           -9.4 ps         -33.7 ps on 33 endpoints
slew over 0.32 ns at SS                         625 pins        635 pins
==============================================  ==============  ==============

The drop fell to about half, as estimated from the stacks and the strap, but each rail still misses the top's
share of 2% (VDD by 0.01%, VSS by 0.34%). Both levels together are within 3% on each rail with run rcf's
partition (levels check below). The setup and hold misses sit on the L1 port's response inputs
(``mem_response_data[243]`` and ``[189]`` into ``u_l1_port.response_data``); the top's registers now average
817 ps of clock latency at SS, against 710 ps in run tfin, because the tree delays them to match run rcf's
partition views (496.5 ps of insertion at SS).

The routed ECO ran with the other wires kept. Before it, its extraction read -392.4 ps of setup, -39.4 ps of hold
and 656 slew violations (that session times all corners together). Its repair added 177 slew buffers and 331 hold
buffers (525 new cells, 2,465 cells beside them, 4,830 touched nets), and its detailed route then read 733
violations at 10% of its first pass and 8,572 at 30%, so it was stopped, as run rcfi had been on the partition.
The top went to GDS from its detailed route (ORFS finish on ``5_2_route.odb``). The flow's ECO at the top now
routes every net again. The sign-off checks of run tir were run without drc, the function checks and mutants
(``--only``), so it is not a whole sign-off run, and the kernel ended that process for memory (32.6 GB) beside
the partition's detailed route before clocks, lvs, sdc, constrained, exceptions and levels had reported. Of the
checks that reported, placement, grid, macros, structure, equiv, crossings, parasitics, corners and power pass,
and sign-off's rule check counts 2,026 routing violations (29 of 33 items fail). Flat timing across both levels
with run rcf's partition reads -54.6 ps of setup at SS (``spill_fill_data`` into the far copies' spill sequencer
entries) and -77.4 ps of hold at FF (the L1 response inputs), ``runs/flat_timing.rst``.

The clock slew misses of run tfin sit on the L1 port's request branch. On the tree's estimate at TT, one leaf
(``clknet_1_1_0_u_l1_port.request_clock``, BUFx12f) drives 16 of the ``mem_request_address`` registers spread
over 40 um, up to 96 ps of slew. The top's tree now clusters registers within 20 um and, as in the partition,
its clock gates in twos within 20 um. That setting has not run yet.

Spill buses: where their slew comes from (run tir)
--------------------------------------------------

Read from run tir's SS extraction (sign-off's ``parasitics/SS.spef``), for the nets that end on each copy's
spill pins. The far copies' long wires are the top's own nets at both ends: on the drain side the top has a
buffer in the channel at the far copy's pin (0.8 to 10 fF on the pin's net), and on the fill side the spine's
inverter after the fill register drives the wire into the far copy's pin.

==========================  ====  ==================  ==================
nets at the copy's pins     bits  C median, max fF    R median, max ohm
==========================  ====  ==================  ==================
u_partition0 spill_fill     256   43.5, 74.1          4,601, 8,046
u_partition3 spill_fill     256   42.6, 67.9          4,641, 8,595
u_partition1 spill_fill     256   3.1, 9.8            406, 1,068
u_partition2 spill_fill     256   2.6, 10.7           376, 1,840
drain, every copy           256   1.0 to 1.1, <= 10   232 to 246, <= 1,100
==========================  ====  ==================  ==================

On a distributed RC line the far end rises in about 0.9 RC even behind an ideal driver: 180 ps for the median
far-copy net, but about 530 ps for the worst one (8.0 kohm, 74 fF), which no driver brings under the 320 ps
limit. Run tir's worst path (``flat_timing.rst``) has the spine's INVx2 on 74.5 fF with 611 ps at its output and
955 ps at the pin. Two causes therefore stand: drivers sized on the placement estimate (the straight wire), which
the routed ECO's repair on the extraction can resize, and detours of up to twice the straight length, which
only a shorter route or a lower resistance per um (a wider wire on M6) can cure.

The detours are already in the global route. On trial ctsc's global route (run tir's settings with the tree
clustered, on run rcf's views), the far copies' fill nets span 192.5 um (median half perimeter) and their guides
367 um (median 1.9 times, worst 3.6 times: ``spill_fill_data[141]`` of u_partition0, 290 um of M6 and 378 um of
M7). M6 carries 21.8% of its resource there, but 581 of the 671 of overflow, and 276 of its 528 horizontally
congested gcells (52%) lie in the bands of the M8 supply pairs (2.6 um of every 10.8 um, 24% of the height),
where each of the V5 to V7 stacks onto the partitions' straps puts an M6 pad across the bus's tracks. Neither
cause has been fixed in the flow yet; the next top build must keep the far copies' buses off the stacks' bands
or thin the stacks there (against the supply share), or route them on a wider rule, and be judged at global
route by the guides' length and the far-end slew of the longest bits.

Top on run rcg's views (run trg)
--------------------------------

Run trg is the top built again by ``make top-final`` (commit a08a479, 12 threads) on run rcg's views, with the
clock nets of the tree that spread over 30 um split after the tree (``flow/cedaredge_rf/clock_leaves.tcl``: 148
driver copies on 80 nets). The clock-tree stage ended at +7.4 ps of setup and met hold at its margin with 392 hold
buffers, and the top's registers average 744.6 ps of clock latency at SS (run tir 817 ps), against run rcg's
insertion of 415.6 ps. Its global route and the same route of trial ctsc, each timed with the global router's
parasitics and the functional SDC, one corner a session:

==========================================  ==================  ==================
figure                                      trial ctsc          run trg
==========================================  ==================  ==================
views                                       run rcf             run rcg
overflow                                    671                 271
setup at SS                                 -48.1 ps            -2.3 ps
hold at SS, TT, FF                          -11.7, -7.9, -7.3   -53.3, -10.4, -18.9
clock pins over 60 ps at TT (worst)         57 (134.8 ps)       8 (148.3 ps)
pins over the slew limit at SS, TT, FF      714, 290, 262       710, 224, 194
==========================================  ==================  ==================

The split took most clock-slew misses away; two causes are left. Three ``u_spill_cache.write_data`` registers hang
on ``wire16894``, a buffer on the write gate's clock net that drives them over 149 x 55 um (up to 148.3 ps). It is
not the hook's design-rule repair's: it stayed when trial fix held every clock net out of that repair (runs table,
run fix), so it comes before the hook, most likely from the tree builder's own clock-net repair
(``-repair_clock_nets``), and the split, which takes only the tree's ``clkbuf_*`` drivers, leaves it. Five registers share a leaf
with an SRAM clock pin (``clknet_leaf_7_core_clk_regs``, 60.1 to 61.2 ps). The hold miss at SS runs from the
spill cache's SRAM ``g_pair[1].u_high`` into the evict queue: the hook hangs each SRAM clock pin on the nearest
leaf of its former clock net, and that was a leaf of the macro tree (``clknet_leaf_10_core_clk``) clocked at
601.4 ps against 909.4 ps at the capturing register (``g_pair[1].u_low`` went on ``delaynet_33_core_clk`` the same
way). Both are for the next top build: the split taken to every buffer on a clock net, and the SRAM pins hung
only on leaves of the register tree.

The detailed route read 26,985 violations after pass 0 and 1,930 after pass 1 (run tir 27,831 and 2,381), in 52
minutes. The routed ECO was started by the stage and stopped in its first session, so that the top could go to
GDS from its detailed route (ORFS ``finish`` on ``5_2_route.odb``, as for run tir) and be judged by sign-off this
pass; ``make top-final`` runs the ECO again from that route. Sign-off ran with ``--only`` and without drc, the
function checks and mutants (``goals`` then errs, since the bench's figure is not measured). Its figures, with
run tir's:

==========================================  ==================  ==================
figure                                      run tir             run trg
==========================================  ==================  ==================
setup at SS                                 -94.9 ps, 8         -8.7 ps, 1 endpoint
hold at SS, TT, FF                          n/a, n/a, -33.7     -44.3 (166), -13.5,
                                                                -22.0 ps
clock slew at TT (pins over 60 ps)          not reached         184 ps (3 pins)
port skew at SS, TT                         not reached         82.3 ps (16 of 564
                                                                over), 63.4 ps
slew over 0.32 ns at SS, TT, FF             635, 344, 345       600, 262, 296
routing violations (sign-off's count)       2,026               1,646
LVS shorts                                  not reached         85
IR drop VDD, VSS at the partitions          2.01%, 2.34%        2.00%, 2.33%
power at TT                                 n/a                 227.8 mW
==========================================  ==================  ==================

The setup miss is ``mem_request_ready`` into the L1 port's data clock gate. The hold misses at SS are the SRAM
clock pins above, and at TT and FF scan links in the evict queue (``stored[233]`` to ``stored[239]``/SI). The three
clock pins over 60 ps are the ``u_spill_cache.write_data`` registers behind ``wire16894``, and the port skew sits
on the L1 port's request registers (``mem_request_address[16]`` at 813 ps against 730.8 ps mean). The project's
own checks on this pair: scan shift 22 of 22, the top's floorplan check passes, and the levels check passes
(IR 0.258% + 2% = 2.26% on VDD and 0.291% + 2.33% = 2.62% on VSS, 36 SRAMs, SLVT 9.2% and 4.1%).

.. image:: cedaredge_rf_trg.png
   :width: 90%

Trial tsc: SRAM clock drivers and the clock nets split again (top on placed views)
----------------------------------------------------------------------------------

Trial tsc is the top taken to global route (``FLOW_VARIANT=trial``, 3 threads) on views written from the
placement of partition run rch (``write_views.sh 3_place``), with the flow of commit 54f380f: each spill cache
SRAM clock pin gets a copy of the driver of the nearest leaf that drives registers, placed at the pin
(``flow/scripts/sram_clocks.tcl``), and the split takes every buffer on the timer's clock nets. Its partition
timing is that of a view without a tree, so only the top's own clock figures are read from it. Figures from a
probe script on the global-routed database (global-route parasitics, slow corner), not from sign-off.

* The four SRAM clock pins hang on drivers of their own, 7.2 to 22.6 um from the leaf drivers that they copy, with
  32 to 38 ps of slew at SS; they clock at 474 to 533 ps against a register mean of 627 ps (run trg: 601 ps against
  909 ps at sign-off).
* 114 clock pins were over 60 ps at SS, on six nets. 28 are the ring node's registers on ``clknet_leaf_3_ring_clk``
  (up to 192 ps), which spans 185 x 10 um: at the first split it also drove a partition's ``ring_clk`` pin, and
  the split takes no net with a block on it. The top's hook now splits again once the partition pins have their
  own drivers (767cae1). Rerun from the tree (``clean_cts cts``), the second split took 2 nets with 14 copies,
  and at the placement estimate one clock pin was left over 60 ps at SS. The other 83 pins over 60 ps at global
  route sit on three leaves of 31 registers each within 16 x 5 um; the placement estimate puts them under 60 ps,
  and the rerun was not taken to global route, so whether they stay over at SS there was not read.
* That pin is ``clone_1_g_spill_port[3].u_registers.u_drain_gate.u_icg/CLK`` (139.7 ps at SS): timing repair after
  the tree cloned three clock gates, and this clone hangs on its original's leaf 171 um away behind two wire
  buffers. Gate cloning is now off at the top (a65e4ce); not yet run.
* The far copies' spill fill nets have guides 1.65 (u_partition0) and 1.62 (u_partition3) times their half
  perimeter (run trg: 1.9): 194.7 um of half perimeter and 321.3 um of guide on the mean, of which M6 208 um, M7
  45, M5 37, M3 and M4 27. M6 over the inner copy u_partition1 is not crowded: its guides fill about 3 tracks of
  the 15.6 per um of height, evenly from y 30 to 170 um. The extra length is vertical, at the ends: each copy's
  263 fill pins sit on 28.7 um of its edge (y 91.7 to 120.4 um) in the 6.9 um channel, beside its drain pins,
  and their drivers lie from x 179.6 to 402.5 um.
* A wider wire for those nets is not free on M6: its width table allows 0.032 um and then 0.16 um, so 526 wide
  nets would take about 2,100 of the 2,920 M6 tracks over the inner copy; a rule of double spacing would take
  about 1,050 and cut the coupling part of the capacitance. Neither is in the flow yet.

Extra M8 straps at the partitions' supply node (not adopted)
------------------------------------------------------------

A second M8 strap of each rail beside the middle pair (1.4 um outside it) was meant to give each rail a second
stack near the node where sign-off attaches each partition's power. ``pdngen`` placed none of them: with
``-nets``, with ``-number_of_straps``, as a pair with ``-starts_with GROUND``, at spacings of 3.0, 4.6 and 5.0 um
and with ``-skip_trim``, the M8 straps near the middle stayed those of the mesh (19 of each rail). The cause was
not found, and the supply row stays open at run trg's figure.

Top on run rch's views: three starts
------------------------------------

``make top-final`` on run rch's final views stopped twice before its clock tree:

* At the floorplan generator, which reads ``PARTITION_VIEWS`` from its environment while the Makefile passes it on
  make's command line, so it looked for the placed views, which a clean build of the final top does not write.
  ``flow/run_flow.sh`` now passes the run's variables to the generator (494bfa8). Earlier builds had the placed
  views in their build folder.
* In detailed placement (DPL-0036): the global placer put ``u_spill_engine.u_slots.older[0][29]`` beside the cache
  column at y 166.8 um, where the spine channel's rows are closed, 40 um above the nearest row and beyond the
  detailed placer's default reach of 27 um. Placement blockages over the closed rows (5839a17) left it at the same
  place, so they were reverted; the top's detailed placement may now move a cell 60 um (366c907).

The third start, from synthesis at 366c907, is run tfc (next section).

Run tfc and the recorded sign-off
---------------------------------

Run tfc is the third start of ``make top-final`` at 366c907 on run rch's final views (12 threads). It had
passed its clock-tree stage when one session ended; ``make signoff`` at a6cace0 then resumed it from that
database (global route, detailed route, the routed ECO, finish), judged the partition beside it and the top
after it, both with ``--record``, and ran the project's own checks. It is the first run of ``make signoff`` as
one command.

* Clock tree: the first split took 101 clock nets with 173 driver copies, and the second, after the partition
  pins got their drivers, none. The tree stage inserted 98 hold buffers (run trg: over 2,600).
* Global route: 777 of overflow, 676 of it on M6 (the far copies' spill buses over the inner copies) and 84 on
  M4. A probe script on the global route, with ``scan_en`` held at 0 as in sign-off's functional mode, read setup
  +10.5 ps at SS (``mem_request_ready`` into the L1 port's data clock gate) and hold +6.2 ps at FF (``ring_in``
  into ``u_partition0``). One of 6,348 clock pins was over 60 ps at SS (a clone of the spill cache's write
  clock gate, 79.2 ps), and the four spill cache SRAMs clocked at 770 to 816 ps with 34 to 38 ps of slew, against
  a register mean of 787 ps (run trg: 601 ps against 909).
* First detailed route: one pass, the stage's cap, 30,087 violations.
* Routed ECO, on its extraction with the flow's SDC (scan enable free): 1,062 slew violations before it; the
  design-rule repair resized 449 cells and inserted 556 buffers in 811 nets, the setup repair resized 15 and
  cloned 13, and the hold repair inserted 631 buffers (1,200 new cells, 9,248 touched nets). Every net was
  routed again in eight passes: 36,021, 2,709, 1,991, 151, 25, 19, 17 and 17 violations.

Sign-off on the final GDS (run tfc) against run trg, which went to GDS from a two-pass route without its ECO:

==========================================  ======================  ======================
figure                                      run trg                 run tfc
==========================================  ======================  ======================
verdict                                     not recorded            SIGNOFF OPEN
setup at SS                                 -8.7 ps, 1 endpoint     +32.4 ps
hold at SS, TT, FF                          -44.3, -13.5, -22.0 ps  +9.0, +0.3, -10.4 ps
                                                                    (3 of 16,694 at FF)
clock slew at TT                            184 ps, 3 pins over     39.1 ps, none over
port skew at SS, TT, FF                     82.3, 63.4 ps           94.7, 75.3, 65.5 ps
                                                                    (1 of 564 over)
slew over 0.32 ns at SS, TT, FF             600, 262, 296           536, 300, 296
routing violations (router, sign-off)       1,930, 1,646            17, 17
DRC                                         not run                 6 rules, 349 markers
                                                                    on 336 of 1,680
                                                                    windows
LVS shorts                                  85                      3
IR drop VDD, VSS at the partitions          2.00%, 2.33%            2.01%, 2.34%
power at TT                                 227.8 mW                229.2 mW
placed cells of the top                     36,286                  38,060
==========================================  ======================  ======================

* Route. The router's count and sign-off's agree (17 and 17), so the routed ECO's database keeps the router's
  patches. The 17 lie at three places in the spine's south and north strips: x 351.7 um and x 438.2 um at y 3.8
  to 6.0 um (M3 spacing and M4 shorts to VSS, an M2 short, an M6 spacing), and x 454.3 to 454.6 um at y 200.9 to
  201.9 um (M2 end-of-line keep-outs and spacing, an M2 short). They give the 3 LVS shorts, one of them joining
  VDD and VSS with spill fill nets of ``g_spill_port[0]`` and ``[1]``. The DRC markers lie at those places and in
  the merged partitions' GDS of run rch.
* Hold at FF misses on 3 endpoints in both modes by 17.4 ps in all: the spill cache write register
  ``write_data[252]`` into ``g_pair[1].u_high`` (``wd_in[124]``, -10.4 ps, against the SRAM's 50 ps hold time),
  the depth counter (-5.9 ps) and the evict queue (-1.1 ps). The routed ECO's hold repair had ended at +10.0 ps
  on its own extraction, before it routed every net again.
* The port skew is one register, ``u_l1_port.response_data[198]``, at 654.5 ps against a mean of 749.1 ps at SS.
* The slew misses are the far copies' spill buses (worst ``g_spill_port[3].u_registers.drain_data[0]``, 1.287 ns
  at SS) and nets that the routed ECO's repair created and timed as wires of no length (the partition route
  record, section Slew misses after the routed ECO). One pin is over its capacitance limit (``wire23095``, 92.6 fF
  against 92.16 fF).

The project's own checks in the same ``make signoff``: flat timing fails on hold (16 of 24 items pass; the flat
timing record, section Top run tfc with partition run rch), scan shift passes 29 of 29 on the partition and 22 of
22 on the top, the four-state run 61 of 61, both floorplan checks pass, and the levels check passes 5 of 5 (IR
0.271% + 2.01% = 2.28% on VDD and 0.255% + 2.34% = 2.59% on VSS, 36 SRAMs, SLVT 9.5% and 4.4%). ``make signoff``
therefore exits with an error, on flat timing. ``make handoff`` then wrote the 18 hand-off files from runs rch
and tfc in 3.2 minutes.

.. image:: cedaredge_rf_tfc.png
   :width: 90%

Run tfd and the recorded sign-off
---------------------------------

Run tfd is the top on the RTL of fb8fab2, built by ``make signoff`` from the flow of 89ae626 on run rci's final
views (12 threads), with the hold margin of 25 ps. Its build was stopped in the routed ECO when one session ended
and was finished in the next by the stage's own command with the same flow, without make (runs table). It was then
judged with ``--record``.

* Clock tree: the first split took 84 clock nets with 152 driver copies, and the second 2 with 2. The tree stage's
  hold repair inserted 693 buffers (run tfc: 98), at the margin of 25 ps.
* Global route: 687 of overflow (run tfc: 777).
* First detailed route: one pass, the stage's cap, 30,405 violations.
* Routed ECO, on its extraction with the flow's SDC (scan enable free): 880 slew violations before it (1,046 by the
  repair's own count); the design-rule repair resized 462 cells and inserted 533 buffers in 811 nets, the setup
  repair took -141.0 ps to +21.7 ps (46 resized, 3 cloned), and the hold repair inserted 538 buffers and took
  -18.3 ps to +25.0 ps (1,074 new cells, 10,198 touched nets). Every net was routed again in eight passes: 41,241,
  3,024, 2,582, 354, 251, 222, 196 and 169 violations. Its extraction after the route read 632 slew and 18
  capacitance violations.

Sign-off on the final GDS (run tfd) against run tfc:

==========================================  ======================  ======================
figure                                      run tfc                 run tfd
==========================================  ======================  ======================
verdict                                     SIGNOFF OPEN            SIGNOFF OPEN
setup at SS                                 +32.4 ps                -11.9 ps, 1 endpoint
hold at SS, TT, FF                          +9.0, +0.3, -10.4 ps    +31.5, +17.6, -6.1 ps
                                            (3 of 16,694 at FF)     (78 of 16,696 at FF)
clock slew at TT                            39.1 ps, none over      46.5 ps, none over
port skew at SS, TT, FF                     94.7, 75.3, 65.5 ps     30.5, 29.7, 29.5 ps
                                            (1 of 564 over)         (none of 566 over)
slew over 0.32 ns at SS, TT, FF             536, 300, 296           621, 323, 272
pins over the capacitance limit             1                       18
routing violations (router, sign-off)       17, 17                  169, 169
DRC                                         6 rules, 349 markers    8 rules, 326 markers
                                            on 336 of 1,680         on 336 of 1,680
                                            windows                 windows
LVS shorts                                  3                       21
IR drop VDD, VSS                            2.01%, 2.34%            2.02%, 2.35%
power at TT                                 229.2 mW                230.0 mW
placed cells of the top                     38,060                  45,091
==========================================  ======================  ======================

* Route. The router and sign-off both count 169, and every one lies within 4.8 x 5.0 um of the spine's south
  edge (x 434.6 to 439.4 um, y 0.7 to 5.7 um): in the south channel under the west corner of ``u_partition2``
  (which starts at x 433.7 um), between the memory port's pins (x 380.7 to 409.1 um) and the copy's operand pins
  (from x 447.9 um). The nets in them include memory port nets (``mem_request_data[172]``), read data of the cache
  SRAM ``g_pair[1].u_high``, evict queue data and clock nets, and repair nets. Why the router could not clear that
  spot was not traced. The passes after the
  fifth each removed fewer than 30. The 21 LVS shorts lie there, one of them joining VDD and VSS with read data
  of ``g_pair[1].u_high``. The DRC markers lie there and, at (290, 105) and (537, 114) um and elsewhere, in the
  merged partitions' GDS of run rci.
* Setup at SS misses on one endpoint, the L1 response input ``mem_response_data[186]`` into
  ``u_l1_port.response_data[186]``, which reaches its register through an input buffer and eight hold buffers
  (arrival 1.880 ns against a required 1.868 ns). How much of that delay the hold margin of 25 ps (10 ps in run
  tfc) added was not read.
* Hold at FF misses on 78 endpoints in both modes by 0.161 ns in all, worst the north inputs of ``u_partition0``
  (``subcore0_writeback_data[318]``, -6.1 ps), which the top times by the partition's Liberty view. The routed
  ECO's hold repair had ended at +25.0 ps on its own extraction, before it routed every net again.
* Port skew now passes at every corner (30.5 ps at SS, none of 566 port registers over) and the clock slew at TT
  is 46.5 ps (``g_spill_port[2].u_registers.drain_data[249]``).
* The slew misses are the far copies' spill buses (worst ``g_spill_port[0].u_registers.drain_data[218]``, 1.99 ns
  at SS) and nets that the routed ECO's repair created and timed as wires of no length. 18 pins are over their
  capacitance limit (worst ``wire29943``, 121.6 fF against 92.16 fF). The top places 45,091 cells against run
  tfc's 38,060; that difference was not broken down.
* Supply. The drop at ``u_partition0``'s supply node is 2.02% on VDD and 2.35% on VSS, against the top's share
  of 2%, as in run tfc: the grid is unchanged.
* The first sign-off of run tfd found no run of the partition's own on the GDS that the top had merged (runs
  table), so it counted the copies with no power (27.8 mW for the block, IR 1.04% and 1.37%), and its ir and
  clocks checks failed only on pending rows with nothing left to cover. Once the partition was judged again on
  that GDS, the top's sign-off counted each copy with the 50.55 mW of the partition's own run and read SIGNOFF
  OPEN with 22 checks passing; every other figure in the table is the same in both runs. The clocks row is now
  removed from the pending list.

The project's own checks on runs tfd and rci: flat timing fails (28 of 38 items pass; the flat timing record,
section Top run tfd with partition run rci), scan shift passes 29 of 29 on the partition and 22 of 22 on the top,
the four-state run 61 of 61, both floorplan checks pass, and the levels check passes 5 of 5 (IR 0.193% + 2.02% =
2.21% on VDD and 0.191% + 2.35% = 2.54% on VSS, 36 SRAMs, SLVT 10.9% and 3.4%). ``make signoff`` would
therefore end with an error, on flat timing.

.. image:: cedaredge_rf_tfd.png
   :width: 90%
