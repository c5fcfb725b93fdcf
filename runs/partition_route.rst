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

Second pass: scan order, orientation and routing settings
----------------------------------------------------------

The stalled route was followed by six runs on the netlist of run adj (commit 689606b, RTL unchanged). Each was
judged at the stage's own global route (10 rounds) before any detailed routing.

Scan order. The chains had been cut along a serpentine by placement alone, so 2,631 of the 5,001 flop-to-flop
links joined flops of different clock-gate branches, each missing hold by the branches' skew and derate.
``flow/scripts/scan_stitch.tcl`` now takes the flops gate by gate (21 links cross), and the same script now serves
the top, whose copy was removed. Runs grp and flip carry the new order.

Orientation (run flip). The east macro of each pair was turned to MX, half an M4 pitch higher so that its pins stay
on track, which puts its read pins at the channel's north end and leaves the two pin columns few shared tracks. The
flipped read data then had to come back down through the lower channels to the mux in the south band, and global
route read 6,257 against 1,634 for the same settings on the MY/R0 floorplan (lower channel vertical 1,564, jogs
over the lower SRAMs 2,083). The floorplan was reverted.

Operand pins under the channels (run pin). Each half of the operand data was held to 32 um of the south edge under
its channel. Global route read 1,757 and setup after the tree fell from +101.9 to +21.6 ps. Reverted.

Diagnosis on run grp. Of its 1,631 reported overflow, 1,107 sit in gcells of zero capacity over the SRAMs (horizontal
jogs, mostly of read data), and 80% of the rest is vertical, at the lower channels' south ends (x 30 to 50 and 120 to
140 um, y 20 to 40 um), where 512 read-data nets leave each channel. The detailed router cannot follow a jog over an
SRAM, whose M4 is blocked, and the route of run adj had 617 shorts against the SRAMs themselves after pass 5 (of 4,186). The
detailed route of run grp repeated run adj's path (26,503, 9,243 and 8,027 violations after passes 0 to 2) and was
stopped.

==========  ==============================================================  ==========  ============  ==========
run         change against run grp                                          overflow    hold buffers  setup ps
==========  ==============================================================  ==========  ============  ==========
adj         scan order by placement (the first pass)                        1,701       7,485         +64.0
grp         scan order by clock gate                                        1,634       4,311         +101.9
flip        east macros in MX                                               6,257       876           +51.3
pin         operand pins under the channels                                 1,757       3,552         +21.6
grpm5       M5 at 0.5 over the lower channels                               2,398       as grp        as grp
grpb        no vertical capacity between the read and write pins            4,207       as grp        as grp
grp0        adjustments 0.05 on M2 and M3, 0 on M4 and M5                   234         as grp        as grp
==========  ==============================================================  ==========  ============  ==========

Hold buffers and setup are those of the clock-tree stage after its repair (SS setup, FF hold met within the 10 ps
margin in each). Runs grpm5 to grp0 share run grp's tree and differ only in global routing. A lower M5 capacity in
the channels, or none between the pin groups, pushed the traffic into jogs over the SRAMs. More capacity on every
layer cleared nearly all of it, but the detailed route of run grp0 did worse than run grp's (26,661 violations
after pass 0 and 11,879 after pass 1, against 26,503 and 9,243), because the global route had left it no margin
beside the pins. It was stopped, and the settings of run grp stand.

The partition therefore goes to GDS in this pass from run grp's global route with its detailed route stopped after
a fixed number of passes (``DETAILED_ROUTE_END_ITERATION``), so that the hand-off views, sign-off and flat timing
can run on a real layout. Its violations are open. A first such route of run grp, set to six passes at 10 threads,
read 26,503, 9,243, 8,027 and 4,236 violations after passes 0 to 3 and 3,887 at 90% of pass 4, and was then ended
together with the top's route, which had been started in the same process group. It left no database. The route
was started again with the end iteration at 3 (iterations 0 to 3, four passes) at 14 threads.

Run grp's placement and clock tree ran at 6 threads and its global route at 4; the Makefile pins 14 for the
partition, the count of this route. That route ran for 53 minutes and ended with 4,236 violations, the same figures pass by pass as before, and no
antenna violation. The flow then added fill and wrote the GDS, the netlist and the SPEF (run grp, commit 3fca445).
Its own final report, with extracted parasitics of the unclean route, reads setup -63.9 ps and TNS -93.6 ps at SS.
The views written from it differ little from those of the clock-tree database that the top was built on: the
clock pin's insertion delay is 417.9 ps at SS and 288.4 ps at FF, against 412.1 and 303.3 ps.

Scan chains
-----------

``scripts/scan_shift_sim.py`` shifted 64 bits through every chain of the placed database (``3_place.odb``)
and of the database after the clock tree and its 7,485 hold buffers (``4_cts.odb``): chains 0 to 7 with 601
flops each and chain 8 with 202, 29 of 29 items passed on each.

Where the stopped route's violations sit
----------------------------------------

Of the 4,236 violations that run grp's route left, 1,614 lie inside the SRAM outlines, 1,295 of them M4 shorts,
and 851 more within 2 um outside a pin edge (``5_route_drc.rpt`` against the slots of the floorplan). Of the M4
shorts inside a macro, 1,051 are within 2 um of its pin edge and 885 are in the lower row. Their nets are mostly
the upper banks' read data (for example ``g_bank[0].u_low.read_data[129]`` against the obstruction of
``g_bank[2].u_low``) and the SRAM's own M4 supply bars (563 of 1,295). The detailed router thus carries M4 from
the channel into the lower macros beside their pins, where the kit's view obstructs it. The global route ran on
the routing view, whose M4 over each SRAM is closed only by a region adjustment over the macro's outline.

The next candidates are therefore the routing view at the pin edges (keep the M4 obstruction, or close M4 and
M5 for a few gcells beside each pin column to through traffic) rather than the arrangement of the macros, and
the detailed router's pin access on a column with a pin on every M4 track.

Rebuild under the new port budgets (run rbg)
--------------------------------------------

The partition was built again from synthesis with the port budgets of the rebudget (commit 4545845, settings
otherwise those of run grp, 14 threads). The tighter north inputs (620 ps against 550) cost most of the margin
that run grp had after its tree.

=====================================  ==============  ==============
figure                                 run grp         run rbg
=====================================  ==============  ==============
setup at SS after the tree's repair    +101.9 ps       +2.8 ps
hold buffers after the tree            4,311           4,065
global-route overflow                  1,634           1,714
violations after passes 0 to 3         26,503, 9,243,  25,677, 8,162,
                                       8,027, 4,236    7,163, 4,074
final report, setup at SS              -63.9 ps        -50.4 ps
final report, setup TNS at SS          -0.09 ns        -4.99 ns
final report, hold                     n/a             -21.2 ps
utilization                            55.1%           55.1%
=====================================  ==============  ==============

The first detailed route of run rbg was killed by the kernel for memory 11 minutes in (15.7 GB, while the top's
sign-off and a flat timing run with four sessions shared the machine), and ran again from its global route.

A routed ECO (``flow/scripts/route_eco.tcl``) then ran on the detailed route: extraction, read for each corner,
found setup -17.9 ps (TNS -0.47 ns), hold -20.4 ps and 110 slew violations. Repair added 103 buffers for slew and
778 hold buffers (881 cells with legalization), and 1,761 nets lost their wires. The global route took them
incrementally, but the detailed route that followed reported 1,289,552 violations at 30% of its first pass and
2,057,647 at 60%, as if it laid every net again over the wires already in place. It was stopped, the ECO was
taken out of the finish stage, and the partition went to GDS from its detailed route.

A second ECO run (variant rbgeco, on a copy of run rbg's routed database) made the same repair and then
destroyed every signal wire, keeping the guides of the incremental global route. Its detailed route behaved as
the stage's did (26,237, 8,389, 7,596 and 4,271 violations after passes 0 to 3, against 25,677, 8,162, 7,163
and 4,074). With its extraction it read:

=====================  ==============  ==============
figure                 before the ECO  after the ECO
=====================  ==============  ==============
setup at SS            -17.9 ps        -371.0 ps
setup TNS              -0.47 ns        -2.54 ns
hold at FF             -20.4 ps        +3.5 ps
slew violations        110             76
=====================  ==============  ==============

Hold was repaired, but setup fell by 353 ps. The worst path after it (a spill input into the spill sequencer)
runs through hold buffers of the barred ``HB4xp67`` (360 ps and a 529 ps slew at SS for one of them): the ECO's
session, unlike the flow's stages, never set the barred cells (``DONT_USE_CELLS``) before its repair. The script
now sets them, but has not run again, so the ECO is not adopted. The session also ended on an error after its database was written, because the script was
edited while it ran; the ECO's figures above come from its log before that point.

Routed ECO adopted (run rbge)
-----------------------------

The routed ECO ran again on run rbg's detailed route in the partition's own variant, with the barred cells set
and setup repaired with 20 ps beyond the flow's margin, since sign-off had read run rbg's worst setup 16.8 ps
below the flow's own extraction (commit c7ef7b7, 14 threads). Its repair added 104 buffers for slew, resized
10 cells for setup and added 1,092 hold buffers (1,196 new cells). The resizer timed the nets that it touched
with wire-load estimates (EST-0027), so its own setup figure after repair (+27.0 ps) is not a reading; the
extraction after the new detailed route is. The detailed route again followed the stage's path:

=====================  ==============  ==============
figure                 before the ECO  after the ECO
=====================  ==============  ==============
setup at SS            -17.9 ps        +13.1 ps
setup TNS              -0.47 ns        0
hold at FF             -20.4 ps        +4.0 ps
slew violations        110             47
violations, passes     25,677, 8,162,  26,601, 8,699,
0 to 3                 7,163, 4,074    7,848, 4,416
=====================  ==============  ==============

The ECO is now part of the partition's final stage (``flow/run_flow.sh rf_partition eco-finish``, run by
``make partition-final``); its marker keeps it from running twice on one detailed route. The database, the
views and the sign-off run of this run are those of variant ``base``, named rbge in the runs table.

Where the violations sit, by the router's report
------------------------------------------------

``flow/scripts/route_violations.py`` sums the detailed router's markers by type, layer and floorplan region.
On run rbg's route (4,074 markers after four passes) it read:

==========================================  ========
region                                      markers
==========================================  ========
within 2 um of the lower row's read pins    1,134
within 2 um below the lower row (south)     1,068
street                                      460
within 2 um of the upper row's read pins    623
within 2 um of the write pins, both rows    279
over the SRAMs, away from the pins          208
elsewhere                                   302
==========================================  ========

The markers below the lower row lie at y 28 to 30.24 um, within the 1.08 um halo and the first rows, beside the
lower channels' ends (x 30 to 55 and 120 to 140 um), and 1,484 of the 1,663 read-data net names there are the lower banks' own
read data. The upper banks' read data take only 179. So the lower read pins and the turn of their nets into the
south band hold over half of the violations, and the upper banks' read data that cross the lower row are not the
main load. M4 shorts (1,558) and M4 end-of-line keep-outs (546) lead the types.

Two points of the global route were settled on run rbg's clock-tree database:

* The kit's SRAM view (run kitv, no region adjustment) takes M5 over the banks out of the global router's
  resources (669,739 against 1,106,641), since the router blocks the layer above a macro's top obstruction, and
  read 89,337 of overflow. An M4 obstruction cut back by 0.2 um at the pin edge (run v02) did the same (671,555).
  A routing obstruction of the block on M4 over each macro's outline (run vobs) keeps M5 open and closes M4
  exactly where the detailed router sees it; it read 1,817 against 1,714 with the region adjustment, so the
  adjustment over the pin gcells was not what held the overflow. The flow now uses the block obstructions.
* Of run vobs's overflow, 889 is horizontal within 8 um of the lower pin edges. A pin-edge gcell holds about 12
  M4 tracks, every one of them a pin, and the 10% M4 adjustment leaves it 10.8 tracks, so those gcells overflow
  by construction. The global route's overflow there does not predict the detailed route.

Channels without rows (run rcf)
-------------------------------

Since the pin columns and the mouths below them hold most markers, the bank channels lost their rows (row halo
8.64 um beside each macro, across the whole 16.2 um channel) and the halo above and below each macro row grew
to 2.16 um, so that no cell, tap, rail or rail via takes a track beside the pins. The hold and input buffers of
the SRAM pins then stand in the bands.

Routed ECO with the other wires kept
------------------------------------

The routed ECO of run rbge destroyed every signal wire and laid every net again, and its detailed route ran in
the same session after the extraction. Both were traced to their cause on copies of run rbg's detailed route
(variant ``inc``, one detailed pass each, 6 or 4 threads):

* Sign-off reads the database as written, and ``extract_parasitics`` drops the router's patch shapes from the
  wires in memory. Run rbge extracted after its route and then wrote the database, so it kept 4 of the patch
  shapes (the stage's database had 68,770). The ECO now writes its database before the final extraction.
* With only the touched nets' wires destroyed, the first pass read 1,282,974 violations a third of the way in
  and 3,264,907 at its end, then reported 837 broken nets, zero-length wire segments and crashed (run inc). The
  track assignment had laid 358,778 wires, one set for every guided net, so every kept net got a second route
  over its own wires. Guides kept on the touched nets alone (52,460 guides against 501,871, 30,942 track
  wires) still read 1,283,915 a third of the way in (run inc2). The cause of that was the extraction at the
  start of the ECO's session, which altered the kept wires' patch shapes before the route. With the extraction
  in a session of its own and the SPEF read back, the first pass ran through (run inc3):

=============================================  ============  ============  ============
figure                                         run inc       run inc2      run inc3
=============================================  ============  ============  ============
guides read by the detailed router             501,871       52,460        24,571
violations a third of the way through pass 0   1,282,974     1,283,915     4,516
violations after pass 0                        3,264,907,    stopped       13,876
                                               then a crash
setup at SS after the ECO                      none          none          +17.5 ps
hold at FF after the ECO                       none          none          +5.3 ps
slew violations after the ECO                  none          none          28
patch shapes in the written database           none          none          72,125
=============================================  ============  ============  ============

Before the ECO, run rbg's route read -17.9 ps of setup, -20.4 ps of hold and 110 slew violations at the
extraction. Run inc3 added the same 1,196 cells as run rbge (2,347 touched nets, 40,800 nets kept their wires).
The ECO of the flow now runs so: an extraction session, then the repair, the incremental global route, the
removal of the touched nets' wires and of the kept nets' guides, and the detailed route, which ends by writing
the database before its own extraction.

The partition was built again from synthesis under these settings (run rcf, ``make partition-final``, 14
threads). Its global route read 1,663 of overflow, and the detailed route followed run rbg's path for three
passes and then ended lower:

=====================================  ==============  ==============
figure                                 run rbg         run rcf
=====================================  ==============  ==============
setup at SS after the tree's repair    +2.8 ps         +7.8 ps
hold buffers after the tree            4,065           5,844
global-route overflow                  1,714           1,663
violations after passes 0 to 3         25,677, 8,162,  25,271, 8,184,
                                       7,163, 4,074    7,145, 3,627
markers within 2 um below lower row    1,068           742
markers at the lower read pins         1,134           1,015
markers at the upper read pins         623             541
markers in the street                  460             609
markers in the channels                106             3
=====================================  ==============  ==============

The channels themselves are now clean and the mouths below the lower row hold 30% fewer markers, but the pin
columns hold about as many as before. Most of what remains is M4 beside the pins: 1,491 M4 shorts (many of them
a read-data wire run into its own macro's obstruction within 1 um of the pin edge) and 448 M4 end-of-line
keep-outs. The kit's view gives the SRAM pins planar access only (3,647 access points, none by via), so every
pin leaves on its own M4 track, and each M4 track along the read pins carries a pin. Each pin's wire must then
step to M3 or M5 at an x of its own, with the end-of-line keep-out (0.025 um, extension 0.048 um) and the cut
spacing of its neighbours' vias, and the router does not find that staircase for 256 pins in a row. The route
still stops after four passes.

Routed ECO on run rcf
---------------------

Run rcf's detailed route read -50.6 ps of setup at SS (TNS -2.49 ns), -81.5 ps of hold at FF and 121 slew
violations at the ECO's extraction, worse than run rbg's route (-17.9 and -20.4 ps). Its first ECO kept the
other wires (run rcfi). The repair added 3,197 hold buffers and 92 other cells. Its first detailed route stopped
on DRT-1231 at two kept scan flops, whose scan-enable pins had lost their access points to new hold buffers
beside them, so the nets of the cells beside every changed cell were routed again too (8,113 cells, 12,175
touched nets, 34,814 nets kept). That route read 61,561, 12,205, 10,457 and 9,057 violations after passes 0
to 3, and the extraction after it read -485.0 ps of setup (TNS -36.9 ns), -11.6 ps of hold and 180 slew
violations. Of the 9,057 violations 4,604 lie in the street, where the new hold buffers of the lower banks'
write data stand, against 609 after the stage's route. Keeping the wires left the router no room to move them
out of the way. The ECO is therefore back to destroying every signal wire after the incremental global route,
with its extraction in a session of its own and its database written before the last extraction, and keeping
the wires stays an option (``ROUTE_ECO_KEEP_WIRES = 1``) for small changes.

The ECO ran again so on run rcf's route (the flow's final stage, commit 8842f2b). The repair was the same (3,289
new cells), and the new route of every net read 35,297, 16,198, 14,468 and 10,065 violations after passes 0 to
3 (run rbge: 26,601, 8,699, 7,848 and 4,416). Its extraction read -273.8 ps of setup (TNS -11.8 ns), -5.4 ps
of hold and 75 slew violations. Run rcf is therefore worse than run rbge on every figure after its ECO. The
worst hold path before the ECO was already -81.5 ps (TNS -32.8 ns, ``u_spill_sequencer.g_entry[3].data_e[7]``),
where the tree's stage had met hold, and the ECO's 3,197 hold buffers on top of the tree's 5,844 crowd the
street, where most of the new violations lie. Why hold fell so far between the tree and the route was not found
in this pass. The partition's best layout stays run rbge, on which the top is built.

================================  ==============  ==============
figure after the routed ECO       run rbge        run rcf
================================  ==============  ==============
setup at SS (ECO's extraction)    +13.1 ps        -273.8 ps
hold at FF (ECO's extraction)     +4.0 ps         -5.4 ps
hold buffers, tree and ECO        4,065 + 1,092   5,844 + 3,197
violations after four passes      4,416           10,065
patch shapes kept                 4               written before extraction
================================  ==============  ==============


Why run rcf's clock arrivals spread after the tree
--------------------------------------------------

The worst hold path of run rcf's route was read on three databases of the run at FF, each in a session of its
own with only the fast corner loaded: the tree's database with the flow's placement estimate, the global route
with its own parasitics, and the detailed route with the ECO's extraction. The path is an input of the spill
port (``spill_fill_index[3]``, minimum delay 0) into ``u_spill_sequencer.g_entry[2].index_e[3]``, behind the
entry's clock gate.

==============================================  ==========  ============  ==============
figure                                          tree        global route  detailed route
==============================================  ==========  ============  ==============
worst hold at FF                                +3.2 ps     -109.2 ps     -125.2 ps
hold TNS at FF                                  0           -50.6 ns      -46.4 ns
latest clock at the entry register              244.1 ps    391.9 ps      372.7 ps
latest clock at the inputs' reference register  257.4 ps    267.2 ps      276.1 ps
load of ``clknet_1_0_0_core_clk``               26.5 fF     48.1 fF       47.4 fF
stage ``clkbuf_leaf_5_core_clk``                33.1 ps     140.2 ps      125.0 ps
==============================================  ==========  ============  ==============

The gate tree's upper nets span the partition. ``clknet_1_0_0_core_clk`` (four pins, 136.7 um half perimeter)
was routed over 235 um, 72 um on M4 and 163 um on M5, with 5.39 kohm and 44.4 fF in the extraction, against about
137 um in the tree's estimate. The clock may use only M4 and M5, M4 is closed over every SRAM, and M5 runs
north to south, so a clock net that crosses a macro row must go round it through the street or the bands. The
tree builder times its wires as straight M5, so it balanced the gated branches on delays that the route then
added 90 to 130 ps to. The spread is already in the global route, so a change to the tree can be judged there.
This is the cause of the route's hold misses (3,197 hold buffers in the ECO) and of its port skew (120.7 ps). The
flow was not changed in this pass: the next tree must be built from the floorplan's crossings (trunks along the
street and the bands, or a latency target taken from the global route) and judged at global route.

Pin-escape trials
-----------------

Three ways of giving each SRAM pin a fixed way out were tried with the detailed router on a layout of one
facing SRAM pair with the lower row's logic below it, outside the repository (three or four threads, passes 0
to 2). Each turns the pins of one column in two zones, the even pins near the edge and the odd pins beyond
them, one M3 or M5 track a pin, because the M4 end-of-line keep-out (0.02425 um to the side) reaches the next
track.

===================================================  ===================================================
escape                                               detailed route
===================================================  ===================================================
none (the flow as it stands)                         2,148 and 538 violations after passes 0 and 1
special wires of each pin's net                      the same counts up to 80% of pass 0, then
                                                     stopped: the router ignores special wires of
                                                     signal nets
regular wires of each pin's net                      1,777, 171 and 67, but the nets were never routed
                                                     beyond their escape: the router takes a net with
                                                     wires as routed
routing obstructions that leave each pin one path    29,733 after pass 0, most between nets at the
                                                     obstructions
pins extended on a copy of the macro for each SRAM   42,092 at 80% of pass 0, then stopped
===================================================  ===================================================

None of them is usable as it stands, and the flow carries none. The one that lowered the count (regular wires)
would need the router to complete a partly wired net, which this version does not do.


Clock gates clustered in twos (run rcg)
---------------------------------------

Run rcg is the partition built again by ``make partition-final`` (14 threads) at commit 950fdbc, with the clock
gates clustered in twos within 20 um on the tree builder's macro tree (trial ctsm). Its detailed route was
killed by the kernel for memory once, beside the top's sign-off, and ran again from its global route. Sign-off
is its whole run, without ``--record``.

=====================================  ==============  ==============
figure                                 run rcf         run rcg
=====================================  ==============  ==============
global-route overflow                  1,663           1,421
detailed route, passes 0 to 3          25,271, 8,184,  23,228, 7,224,
                                       7,145, 3,627    6,310, 3,052
ECO's extraction before repair         -50.6 ps,       -49.6 ps,
                                       hold -81.5 ps   hold -20.7 ps
hold buffers (tree, ECO)               5,844, 3,197    4,317, 1,418
ECO's detailed route, after pass 3     10,065          3,421
sign-off routing count                 10,137          3,463
setup at SS (sign-off)                 -291.7 ps       +20.1 ps
hold at FF (sign-off)                  -5.4 ps         +6.4 ps
port skew at SS                        120.7 ps, 783   65.3 ps, 33 of
                                       registers over  3,466 over 62.5
clock slew at TT                       121.4 ps, 8     113.2 ps, 1 pin
                                       pins
slew over 0.32 ns at SS                75 pins         19 pins (worst
                                                       0.468 ns)
DRC (windows judged)                   8 rules, 506    6 rules, 88
                                       markers         markers (69 of
                                                       342 windows)
LVS shorts                             230             118
utilization (floorplan check)          56.10%, FAIL    55.33%, PASS
static IR drop VDD, VSS                0.25%, 0.28%    0.26%, 0.29%
=====================================  ==============  ==============

The clock-gate clustering removed the cause found in run rcf: the gated branches no longer arrive late after
the route, so the ECO needed 1,418 hold buffers instead of 3,197, and setup and hold both pass at sign-off. The
one clock pin over 60 ps is ``u_spill_port.drain_half_o``, as in run rcf. Of the ECO's 3,421 violations
(``route_violations.py``), 686 lie in the south band, 648 in the street and 1,890 at the SRAM pin columns
(read pins 1,462, write pins 282); by layer M4 shorts (1,344) and M4 end-of-line keep-outs (418) lead, then M3
and M2 shorts (294, 187). Sign-off's count (3,463) is within 42 of the router's on the ECO's database.


.. image:: rf_partition_final.png
   :width: 60%


Clock nets split and SRAM clock drivers (run rch)
-------------------------------------------------

Run rch is the partition built again by ``make partition-final`` at 12 threads from commit 34013e3. After the tree,
``flow/rf_partition/clocks.tcl`` splits every clock net that a buffer drives and whose loads spread over 30 um
(45 nets, 54 driver copies), and each SRAM clock pin gets a copy of the driver of the nearest leaf that drives
registers, placed at the pin (``flow/scripts/sram_clocks.tcl``). A first start with the split alone was stopped in
its detailed route: at its global route, by a probe script, the nearest-leaf rule had hung g_bank[2].u_low on an
upper-level copy of the split (154 ps against a register mean of 366 ps at SS) and g_bank[3].u_high on a leaf 36.9
um away (141 ps of clock slew at SS). With the drivers of their own the eight SRAM pins clocked at 347 to 409 ps
with 34 to 39 ps of slew at SS at global route. The routed ECO repaired the design rules with a 20% margin (commit
f35b378). Sign-off is its whole run, without ``--record``.

=====================================  ==============  ==============
figure                                 run rcg         run rch
=====================================  ==============  ==============
global-route overflow                  1,421           1,350
detailed route, passes 0 to 3          23,228, 7,224,  22,978, 6,882,
                                       6,310, 3,052    6,009, 2,991
ECO's extraction before repair         -49.6 ps,       -51.3 ps,
                                       hold -20.7 ps   hold -21.4 ps
hold buffers (tree, ECO)               4,317, 1,418    4,044, 1,365
ECO's detailed route, after pass 3     3,421           3,607
sign-off routing count                 3,463           3,663
setup at SS (sign-off)                 +20.1 ps        +6.9 ps
hold at FF (sign-off)                  +6.4 ps         +4.4 ps
port skew at SS                        65.3 ps, 33 of  44.3 ps, none of
                                       3,466 over      3,466 over
clock slew at TT                       113.2 ps, 1     22.3 ps, none
                                       pin             over 60 ps
slew over 0.32 ns at SS                19 pins         42 pins (worst
                                                       output2077/A
                                                       0.992 ns)
DRC (69 of 342 windows judged)         6 rules, 88     5 rules, 152
                                       markers         markers
LVS shorts                             118             139
utilization (floorplan check)          55.33%, PASS    55.35%, PASS
static IR drop VDD, VSS                0.26%, 0.29%    0.27%, 0.26%
=====================================  ==============  ==============

The partition's clocks check passes at every corner in both modes (its pending row is removed), so class 3 is
met at this level. Setup and hold still pass, with less margin than run rcg. The slew misses rose from 19 to 42 pins
although the ECO's repair had a margin: its own count fell from 105 before the repair to 42 after its route, so
the repair left those pins (the worst an output buffer's input at 0.992 ns); their cause is read in section
Slew misses after the routed ECO (run rch) below. Of the
ECO's 3,607 violations (``route_violations.py``), 888 lie in the street (run rcg 648), 749 in the south band
(686) and about 1,900 at the SRAM pin columns (1,890); the street's rise has not been traced to a cause. Scan shift
passes 29 of 29 chains on the final database.

.. image:: rf_partition_rch.png
   :width: 60%

Slew misses after the routed ECO (run rch)
------------------------------------------

``make signoff`` at commit a6cace0 judged run rch again, with ``--record``, beside the top's build. Its figures
are those of the whole run above (setup +6.9 ps at SS, hold +4.4 ps at FF, clock slew 22.3 ps at TT, port skew
44.3 ps at SS, IR 0.27% and 0.26%, 3,663 routing violations, 5 DRC rules with 152 markers, 139 LVS shorts, 42
slew pins at SS), and it ends SIGNOFF OPEN: every check that fails (routing, drc, lvs, electrical) is in the
pending list.

The 42 pins over the slew limit at SS were read with a probe script on sign-off's database and SS extraction:
for each pin, its net, driver, fanout, capacitance and the driver-to-pin distance, and whether the driver stands
in the database before the routed ECO (``5_2_route_routed.odb``).

=================================================  =====  ==========================================
driver of the net                                  pins   net
=================================================  =====  ==========================================
buffers that the ECO's design-rule repair          32     32.5 to 63.0 fF over 56 to 104 um,
inserted (``wire146xx`` to ``wire148xx``,                 BUFx2 or BUFx3 driving 1 to 4 loads
``load_slew146xx`` and ``load_slew147xx``)
a cell that stood before the ECO, whose load is    2      ``_41599_`` (INVx1, 26.8 fF over 57 um
an ECO buffer                                             to ``wire14798``)
cells that stood before the ECO                    5      ``_41815_`` (INVx2, 41.0 fF over 74 um),
                                                          ``place8151`` (BUFx5, 55.2 fF over 104 um)
                                                          and ``place8262`` (BUFx3, 45.9 fF)
partition input ports                              3      ``spill_fill_index[0]``,
(the top's drive)                                         ``spill_fill_data[120]`` and ``[252]``
=================================================  =====  ==========================================

The cause lies in the ECO's parasitics. It reads the extraction of the routed database (``5_2_route_eco.spef``),
and a net that the repair creates has no extracted parasitics: the log reads ``EST-0027 no estimated parasitics.
Using wire load models.`` before each repair, and the kit has no wire load model, so each new net counts as a
wire of no length. The repair then inserts a BUFx2 at one end of a 60 to 100 um span and sees no slew on the
new net, so its 20% margin never applies; after the route the same nets carry 33 to 63 fF. The repair found 252
slew violations and inserted 264 buffers; 105 pins were over before it and 42 after its route,
34 of them on nets that it created. The same warning stands in the top's routed ECO (run tfc: 1,062 slew violations before
it, 556 buffers in 811 nets).

A probe script then ran the repair alone on run rch's database as routed before the ECO (``5_2_route_routed.odb``,
2 threads, in a build folder of its own), with a new extraction and then global-route parasitics after
``global_route -start_incremental``:

===========================================================  ==============
parasitics the count is taken on                             pins over the
                                                             slew limit
===========================================================  ==============
extraction of the routed database, before any repair         105
global-route estimate, same netlist                          64
global-route estimate, after ``repair_design`` on it         0
(212 new buffers, BUFx6f to BUFx16f, whose nets carry
their incremental route's wire: 9.8 to 29.4 fF)
extraction read again on the repaired netlist                20
===========================================================  ==============

On the global-route estimate the repair sees each new net's wire and sizes its buffers for it, where on the
extraction alone it chose BUFx2 for 60 to 100 um. The estimate reads fewer misses than the extraction (64 against
105), so neither source alone serves. The fix, not yet run: repair the design rules first on the extraction, as
now, then take global-route parasitics (``estimate_parasitics -global_routing`` within the incremental route) and
repair them again, so that the nets that the first repair created are sized on their wires. It changes the
partition's final stage, which then needs its routed ECO, its views, the top and both sign-offs again (about seven
hours), so it is left to the next build.

A second design repair in the routed ECO (trial on fb8fab2)
------------------------------------------------------------

The fix above was put into ``route_eco.tcl`` (04f0764) and ran in the partition's first build of the RTL of
fb8fab2, whose outline had shifted (3112144 mends that, so the build was thrown away). After the first repair, its
legalization and ``global_route -end_incremental``, the global-route estimate read setup 305 ps worse than the
extraction had, and the repair on it stopped::

    ECO on the global route
    worst slack max -345.93
    worst slack min -50.99
    slew violations 46, capacitance violations 0
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7116/Y' and net 'net7106' at grid
    (30495, 94335): found route to 1 pins, expected 5

The incremental route had left a net whose pins the legalization moved with a route to one of its five pins. A
copy of the script that took the placement's estimate instead (``estimate_parasitics -placement``) ran on the same
database, in a build folder of its own, up to the end of the second repair:

============================================  =========  ==========  =======================
parasitics                                    setup      hold        slew violations
============================================  =========  ==========  =======================
extraction, before the ECO                    -40.7 ps   -49.6 ps    120
placement estimate, after the first repair    +57.9 ps   -46.8 ps    0 (4 with the margin)
============================================  =========  ==========  =======================

The placement's estimate sees none of the misses that the extraction shows, and the second repair added 7 buffers
on 4 nets, so it cannot size the nets that the first repair makes. The second repair was taken out again
(89ae626), and the partition's build of fb8fab2 runs the ECO of run rch. What is left is a repair on the routed
database after the ECO's own route, with its extraction, which then gives every net its wire.

Run rci: the partition on the RTL of fb8fab2
--------------------------------------------

Run rci is the partition built by ``make signoff`` from the flow of 89ae626, with the ECO of run rch. The routed
ECO's own figures, on its extraction, before its repair and after its route:

==============================  ============  ============  ============
figure                          run rch       rci before    rci after
==============================  ============  ============  ============
setup, worst                    +6.9 (s/o)    -94.3 ps      +17.2 ps
hold, worst over the corners    +4.4 (s/o)    -11.4 ps      -9.3 ps
slew violations                 42 (s/o)      81            50
detailed-route violations       3,607         3,364         3,762
global-route overflow           1,350         1,537         1,537
==============================  ============  ============  ============

Run rch's column gives its sign-off figures (s/o) where the ECO's own are not at hand. The repair added 1,141
cells (235 slew violations found, 725 hold endpoints) and the route ran four passes (26,331, 8,205, 7,141 and
3,762 violations). The hold figure after the ECO is its least over the three corners, with scan enable free.
Sign-off read the same -9.3 ps at FF in both modes, with setup +25.4 ps and 3,846 route violations (the partition
sign-off record, section Run rci).

Pin channels of their own
-------------------------

The 3,364 violations of run rci's detailed route (passes 0 to 3, as rebuilt in run rcier) were read by region
against the two causes that the route guides show:

* Every macro's 256 read pins stand on consecutive M4 tracks with planar access only, and in the facing pairs
  two such columns share one 16.2 um channel, each M4 track of the channel holding two pins' stubs.
* The global router sees M5 open over an SRAM, which obstructs M1 to M4 only, so it took 368 of the 2,048 read
  nets up to M5 over a macro within 1.14 um of its pin edge (61 of the 256 of ``g_bank[3].u_low``), where no
  via can reach the obstructed M4. The detailed router then laid M4 into the macro to reach M5: 1,220 of the
  final ECO's violations in the channels were M4 inside a macro within 2 um of its pin edge.

Two changes answer them. Run nf put every macro in R0 with a 9.4 um channel of its own on its west side (the
east macro on the core's east edge, the west channel on the core's west edge), so that no M4 track carries two
pins and a channel end carries 256 read nets on 457 vertical tracks instead of 512 on 777. Run rcj added, for the
global route alone, an M5 obstruction over a 1.14 um strip of each macro along its pin edge, which the routing
view's restore removes with the other obstructions (``flow/rf_partition/global_route.tcl``); it took the read nets
with M5 guides over that strip from 368 to 129. Both ran from synthesis by ``flow/run_flow.sh rf_partition
eco-finish`` at 12 threads, run nf in a worktree of 1a7e71c with the floorplan change uncommitted (its route
ECO was stopped) and run rcj with the files of commit 0ebbc15.

=====================================  ==============  ==============  ==============
figure                                 run rcier       run nf          run rcj
=====================================  ==============  ==============  ==============
global-route overflow                  1,537           1,347           1,352
global-route wire length               834,990 um      867,023 um      870,774 um
detailed route, passes 0 to 3          24,404, 7,483,  27,470, 7,412,  24,963, 6,598,
                                       6,427, 3,364    6,546, 2,981    5,592, 2,093
at the read pins, inside the macros    857             702             333
at the read pins, outside              742             434             283
at the write and other pins            434             550             268
over the SRAMs, away from the pins     161             322             353
south band                             808             575             440
street                                 338             362             352
channels and north band                24              36              64
=====================================  ==============  ==============  ==============

The regions are those of ``flow/scripts/route_violations.py`` on each run's ``5_route_drc.rpt``. Most of the
south band's 440 markers in run rcj (265) lie at x 5 to 15 um, y 28 to 30.24 um, where the west channel's read
data, which can only turn east, turn under their macro into the band; the street's largest group (171) lies
at x 10 to 20 um below the upper row's west macro for the same reason. The markers over the SRAMs away from the
pins doubled: the global route still crosses some macros on M4, where the block obstruction leaves no track.
Run rcj's clock-tree stage met setup by 13.8 ps with 5,140 hold buffers (run rci: 17.6 ps, 5,358).

Run rcj's routed ECO (``flow/scripts/route_eco.tcl``) read setup -70.2 ps (TNS -4.32 ns), hold -23.8 ps and
292 slew violations on its extraction before its repair, and, after its repair and route (2,499 violations
after four passes), setup -434.9 ps. The worst path runs through ``wire15604``, a BUFx2 that the repair put on
a net it timed without a wire (EST-0027, the weakness read in section Slew misses after the routed ECO (run
rch)), which then drove 96.6 fF with 2,057 ps of slew. The final ECO, which repairs on the extraction of the
routed database, takes that up (the partition sign-off record, section Run rcje).
