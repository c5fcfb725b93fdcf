Partition sign-off
==================

First whole run
---------------

The partition's first whole sign-off run (``signoff run signoff/rf_partition.toml -j 8 --record``) judged the
layout of run grp at commit 3fca445: the detailed route stopped after four passes with 4,236 violations, fill, and
the flow's GDS. Its figures are in ``signoff.csv``. Verdict:

.. code-block:: text

   SIGNOFF FAIL rf_partition (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, placement,
   macros, grid, antenna, power, ir, corners, parasitics, record; open: crossings, routing, drc, lvs, ...

Every failed check above failed only because its pending row no longer had anything to cover, and those rows
are removed. What is left open:

* Slack on the unclean route: setup -45.4 ps at SS on 2 of 12,153 endpoints, output setup -13.2 ps, hold
  -60.8 ps at SS and -57.5 ps at FF (706 endpoints at FF, 4.32 ns in all).
* Clocks: port skew 63.5 ps at SS against 62.5 ps (87 of 3,465 port registers), clock slew 110.7 ps at TT on
  2 of 5,010 pins against 60 ps.
* Electrical: slew over 0.32 ns at 144 pins at SS, 41 at FF.
* Crossings: 46 crossings of the final netlist have no entry in the configuration yet.
* Routing, DRC and LVS follow from the stopped route. In this run the GDS lacked 1,153,501 of the database's wires,
  vias and pins, so 42,156 of 42,167 nets were open in it. The run's folder had been renamed after the flow wrote
  its KLayout technology file, whose LEF paths still named the old folder, and the merge loaded no via definition
  (``Invalid via name: VIA12`` in its log). The file was rebuilt and the GDS merged again without that warning.
  ``signoff run --only lvs,drc`` on the new GDS: LVS passes 6 of 7 items and finds 106 shorts, one of them
  between VDD and VSS. DRC fails 5 rules in the 69 of 342 windows that it drew (M4 and M5 spacing, V4 spacing,
  M4 bends; 12 to 26 markers each), beside the SRAM pins at the channels' south ends.

Worst paths (func mode):

.. code-block:: text

   SS setup   spill_fill_valid (input) -> u_spill_sequencer.spill_fill_ready       -45.4 ps
   SS setup   u_spill_port.spill_drain_valid -> spill_drain_valid (output)         -13.2 ps
   FF hold    scan_in[0] (input) -> u_operand_select.operand1_data[56] (SI)        -57.5 ps
   FF hold    scan_in[2] (input) -> u_spill_port.spill_drain_data[153] (SI)        -34.3 ps
   FF hold    u_north_ingress.u_writeback_buffer.out_data[402] -> u_bank_command.writeback_data_b[402]
                                                                                   -19.2 ps

Static IR drop, power (50.1 mW with the workload's activity; the SRAMs by their Liberty only), parasitics, the
equivalence of the final netlist with the RTL and the gate-level simulation pass. The top was not run.

Second whole run, after the rebudget
------------------------------------

The second whole run judged run rbg at commit 4545845 (the partition rebuilt under the new port budgets, its
detailed route stopped after four passes with 4,074 violations, no routed ECO). Verdict:

.. code-block:: text

   SIGNOFF OPEN rf_partition (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==================================  ==================================
item                                   run grp                             run rbg
=====================================  ==================================  ==================================
setup at SS                            -45.4 ps, 2 endpoints               -34.7 ps, 122 endpoints (1.98 ns)
hold at FF                             -57.5 ps, 706 endpoints (4.32 ns)   -20.4 ps, 82 endpoints (0.27 ns)
port skew at SS                        63.5 ps, 87 registers over          38.7 ps, passes
clock slew at TT                       110.7 ps on 2 pins                  128.9 ps on 1 pin
slew over 0.32 ns at SS                144 pins                            110 pins
crossings                              46 unlisted                         passes
router violations (sign-off's count)   4,236                               4,206
DRC                                    5 rules in 69 of 342 windows        5 rules, 58 markers
LVS shorts                             106                                 80
static IR drop                         0.64%                               0.52%
=====================================  ==================================  ==================================

The setup misses now run from the north inputs (``dispatch_valid``) into the write-back skid buffer, whose
budget the rebudget raised from 550 to 620 ps. The worst hold path is a scan link in the spill port
(``spill_drain_data[68]`` to ``[71]``). The clock slew miss sits on the same operand register as before, beside
the lower row's channel, and the DRC markers lie beside the lower row's SRAM pins (y 28 to 30 um).


Third whole run, after the routed ECO (run rbge)
------------------------------------------------

The third run judged run rbge: run rbg's detailed route with the routed ECO of commit c7ef7b7 (repair, every signal
wire laid again, four passes, 4,416 violations), then fill and the flow's GDS. Verdict:

.. code-block:: text

   SIGNOFF OPEN rf_partition (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==================================  ==================================
item                                   run rbg                             run rbge
=====================================  ==================================  ==================================
setup at SS                            -34.7 ps, 122 endpoints (1.98 ns)   -7.1 ps, 16 endpoints (0.03 ns)
hold at FF                             -20.4 ps, 82 endpoints (0.27 ns)    +5.3 ps, passes
port skew at SS                        38.7 ps, passes                     37.6 ps, passes
clock slew at TT                       128.9 ps on 1 pin                   130.1 ps on 1 pin
slew over 0.32 ns at SS                110 pins                            47 pins
router violations (sign-off's count)   4,206                               29,300
DRC                                    5 rules, 58 markers                 10 rules, 14,337 markers
LVS shorts                             80                                  70, and 3 M2 shapes missing
static IR drop                         0.52%                               0.90%
placed cells                           39,467                              40,663
=====================================  ==================================  ==================================

Timing gained what the ECO was for: the remaining setup misses are the same north input (``dispatch_valid``) into
the write-back skid buffer, and hold passes at every corner. The layout lost: sign-off's rule check counts 14,986
M2 minimum-area markers, 4,893 M3 corner-spacing markers and 12,310 DRC markers of V1 enclosure by M2, which the
detailed router's own count (4,416) does not contain. A DEF written from each database shows why: the stage's
detailed route (``5_2_route_routed.odb``) holds 68,770 patch rectangles in its routing, the ECO's 4. Run inside
the ECO's session, after its repair, the detailed route wrote no patch shapes. The ECO's detailed route therefore
has to run in a session of its own, as the stage's does; that change has not yet run on the committed flow, so
run rbge stands as routed.

Worst paths (func mode):

.. code-block:: text

   SS setup   dispatch_valid (input) -> u_north_ingress.u_writeback_buffer.spare_data[138]   -7.1 ps
   SS setup   dispatch_valid (input) -> u_north_ingress.u_writeback_buffer.spare_data[67]    -6.2 ps
   FF hold    u_bank_command.writeback_data_b[205] -> g_bank[1].u_low SRAM                   +5.3 ps

Run rcf
-------

The whole sign-off run of run rcf (``signoff run signoff/rf_partition.toml -j 12 --record``, on the flow of
commit 8842f2b) read SIGNOFF OPEN with 22 checks passing. The routed ECO now writes its database
before its last extraction, and sign-off's routing count (10,137) matches the router's (10,065), where run
rbge's 29,300 stood against 4,416. DRC fell from 10 rules with 14,337 markers to 8 rules with 506. The layout
itself is worse than run rbge's:

==============================  ==============================  ==============================
item                            run rbge                        run rcf
==============================  ==============================  ==============================
setup at SS                     -7.1 ps, 16 endpoints           -291.7 ps, 301 endpoints
hold at FF                      +5.3 ps                         -5.4 ps, 3 endpoints
port skew at SS                 37.6 ps                         120.7 ps (783 registers over)
clock slew at TT                130.1 ps on 1 pin               121.4 ps on 8 pins
slew over 0.32 ns at SS         47 pins                         75 pins
router violations (sign-off)    29,300                          10,137
DRC                             10 rules, 14,337 markers        8 rules, 506 markers
LVS shorts                      70                              230
placed cells, utilization       40,663, 55.4%                   44,535, 56.1%
==============================  ==============================  ==============================

The port registers' clock arrivals spread from the tree's stage to the routed layout (120.7 ps of port skew
against 37.6 ps), which fits the -81.5 ps of hold that the ECO met before its repair. The worst setup paths run
from ``spill_fill_data`` into the spill sequencer's entries, at the street's west end, where most routing
shorts lie. The LEF written from run rcf is byte for byte that of run rbge, so the top's route stays valid.


Run rcg
-------

The whole sign-off run of run rcg (``signoff run signoff/rf_partition.toml -j 8``, without ``--record``, on the
flow of commit 950fdbc) read SIGNOFF FAIL with 22 checks passing. ``slack`` failed only because its pending row
no longer covered anything (the row is removed), and ``record`` because the figures differ from run rcf's
recorded ones; routing, drc, lvs, clocks and electrical are open.

==============================  ==============================  ==============================
item                            run rcf                         run rcg
==============================  ==============================  ==============================
setup at SS                     -291.7 ps, 301 endpoints        +20.1 ps
hold at FF                      -5.4 ps, 3 endpoints            +6.4 ps
port skew at SS                 120.7 ps (783 registers over)   65.3 ps (33 registers over)
clock slew at TT                121.4 ps on 8 pins              113.2 ps on 1 pin
slew over 0.32 ns at SS         75 pins                         19 pins
router violations (sign-off)    10,137                          3,463
DRC                             8 rules, 506 markers            6 rules, 88 markers
LVS shorts                      230                             118
utilization                     56.1%                           55.33%
static IR drop VDD, VSS         0.25%, 0.28%                    0.26%, 0.29%
==============================  ==============================  ==============================

Worst paths (sign-off's slack items):

::

   SS setup   dispatch_valid -> u_north_ingress.u_writeback_buffer.spare_data[297]        +20.1 ps
   FF hold    u_north_ingress.u_writeback_buffer.out_data[350] -> writeback_data_b[350]   +6.4 ps
   SS hold    spill_fill_data[120] -> u_spill_sequencer.g_entry[1].data_e[120]            +23.1 ps
   SS port    u_spill_sequencer.g_entry[1].data_e[53] at 431.6 ps, mean 366.3 ps          65.3 ps skew
   TT clock   u_spill_port.drain_half_o/CLK                                               113.2 ps slew

Run rci (the RTL of fb8fab2)
----------------------------

``make signoff`` from the flow of 89ae626 judged run rci with ``--record`` (committed in 4e9224c): SIGNOFF FAIL
with 23 checks passing, on hold only; routing, DRC, LVS and electrical were open under their pending rows. The
hold miss has its pending row since aa42bd2.

==============================  ==============================  ==============================
item                            run rch                         run rci
==============================  ==============================  ==============================
setup at SS                     +6.9 ps                         +25.4 ps
hold at FF                      +4.4 ps                         -9.3 ps, 7 of 12,151 endpoints
port skew at SS                 44.3 ps (none of 3,466 over)    48.3 ps (none of 3,466 over)
clock slew at TT                22.3 ps                         25.2 ps
slew over 0.32 ns at SS         42 pins                         15 pins (17 at TT, 38 at FF)
router violations (sign-off)    3,663                           3,846 (1,438 shorts)
DRC                             5 rules, 152 markers            5 rules, 48 markers
LVS shorts                      139                             106
static IR drop VDD, VSS         0.27%, 0.26%                    0.19%, 0.19%
power at TT                     50.3 mW                         50.5 mW
placed cells, utilization       41,133, 55.35%                  41,432, 55.42%
mutants, control                90%, 95%                        90%, 95%
==============================  ==============================  ==============================

Worst paths (func mode):

.. code-block:: text

   SS setup   u_translate_arbiter.forced -> u_bank_command.fill_data_b[23]                      +25.4 ps
   FF hold    u_bank_command.fill_data_b[187] -> g_bank[2].u_low wd_in[187]                     -9.3 ps
   SS port    u_spill_port.spill_request_size[0] at 412.9 ps, mean 364.6 ps                     48.3 ps skew

The hold misses are fill data registers into the SRAMs' write data, where the SRAM's hold time is 50 ps and its
clock arrives 80 ps after the register's (0.311 against 0.231 ns at FF, through its own clock driver); the worst
path already has three hold buffers. The routed ECO read the same -9.3 ps at its own extraction.

The top's sign-off on run rci's views found no run of the partition's own on the GDS that it merged: each merge
stamps its date into the GDS, and the views folder held the merge of a later run of the partition's finish, not
the file that this run had judged. Sign-off was therefore run again with ``--record`` on the same database (the
SHA-256 of ``6_final.odb`` that the first run's report names) and that GDS. Every one of its 94 figures equals
the first run's, except the RTL simulation's time, and it reads SIGNOFF OPEN with 23 checks passing, since the
hold miss now has its pending row; routing, DRC, LVS, slack and electrical are open.

Run rcie (the final ECO of run rci)
-----------------------------------

Run rcie is run rci's finished database after the final ECO of ``flow/eco`` at 9705d76 (runs/README.rst). Its
sign-off with ``--record`` first ended SIGNOFF FAIL on one item only: hold now passes, and the pending row that
had listed run rci's hold miss had nothing left to cover. The row was removed and the run repeated with
``--record`` on the same database: SIGNOFF OPEN with 24 checks passing (routing, DRC, LVS and electrical open), and
every figure equal to the first run's except the RTL simulation's time.

==============================  ==============================  ==============================
item                            run rci                         run rcie
==============================  ==============================  ==============================
setup at SS                     +25.4 ps                        +21.5 ps
hold at FF                      -9.3 ps, 7 of 12,151 endpoints  +6.4 ps
port skew at SS                 48.3 ps (none of 3,466 over)    49.3 ps (none of 3,466 over)
clock slew at TT                25.2 ps                         25.2 ps
slew over 0.32 ns               15, 17, 38 pins at SS, TT, FF   5, 14, 45 pins at SS, TT, FF
router violations (sign-off)    3,762 (3,846)                   3,718 (3,836, 1,461 shorts)
DRC                             5 rules, 48 markers             5 rules, 62 markers
LVS shorts                      106                             118
static IR drop                  0.19%                           0.19%
power at TT                     50.5 mW                         50.6 mW
placed cells, utilization       41,432, 55.42%                  41,530, 55.46%
mutants, control                90%, 95%                        90%, 95%
==============================  ==============================  ==============================

Worst paths (func mode):

.. code-block:: text

   SS setup   u_translate_arbiter.forced -> u_bank_command.fill_data_b[15]                      +21.5 ps
   FF hold    u_bank_command.writeback_data_b[351] -> g_bank[3].u_high                          +6.4 ps

The ECO's 77 hold buffers mend the fill data paths into the SRAMs' write data, and its 21 slew buffers take the
slew misses at SS from 15 to 5 pins. The route's search and repair went on for nine passes from the flow's
violations and ended at 3,718, so the route stays open; the shorts that LVS finds (118) and the DRC markers (62)
come from those violations and are more than run rci's. At FF the slew misses rose from 38 to 45 pins, all but
``place9778/A`` (0.452 ns) at 0.345 ns or less; the ECO's own session still counted 39 slew violations over both
corners after its repair, and these were not traced further.

Whole-die rule check (run rcie)
-------------------------------

Run rcie was built again from the committed files at a50aa42 (``make partition-final`` at 12 threads, then
``make partition-eco-views`` at 7), on an empty build folder. The route repeated every count: 3,762 violations
after the routed ECO and 3,718 after the final ECO's nine passes. ``signoff run --record`` on it ended SIGNOFF
OPEN with 24 checks passing and the figures of the table above (3,836 routing violations, 5 DRC rules with 62
markers on 69 of 342 windows, 118 LVS shorts, 5, 14 and 45 slew pins). ``signoff run --only drc --seed 1`` drew
other windows and found 6 rules with 106 markers there (M4 bends 26, M4 spacing 30 and 28, M5 bends 4, M5 spacing
4, V4 spacing 22).

``make full-drc-partition`` (``scripts/full_drc.py``) then ran the flow's deck from M1 to V9 on the whole die,
flat in tiles of 20 um (10.9 minutes on 12 threads), and the gap rules of ``scripts/drc_gaps.drc`` (0.9
minutes). It fails with 621 markers in 10 of the 111 judged rules:

==============================  =======  =====================================================
rule                            markers  first places (um)
==============================  =======  =====================================================
M4.S.2 (horizontal spacing)     152      (122.429, 116.364), (122.051, 117.708)
M4.AUX.3 (M4 bend)              130      (87.704, 100.176), (87.616, 100.992)
M4.S.1 (vertical spacing)       106      (76.956, 98.520), (76.764, 95.028)
M3.GAP (gap under 18 nm)        104      (104.002, 183.330), (137.817, 112.923)
V4.S.1-2-3 (V4 spacing)         62       (33.180, 33.732), (34.308, 123.900)
M2.GAP (gap under 18 nm)        33       (37.107, 29.511), (48.807, 29.160)
M5.S.2 (vertical spacing)       26       (33.180, 33.731), (34.572, 32.533)
M5.AUX.3 (M5 bend)              4        (49.824, 30.037), (50.016, 30.229)
M4.W.5 (horizontal width)       2        (122.062, 112.668), (122.105, 112.668)
V3.S.2 (V3 corner spacing)      2        (103.749, 105.312), (103.775, 105.312)
==============================  =======  =====================================================

Every one of the 621 markers lies within 0.1 um of a violation box in the final ECO's route report
(``5_4_final_eco_drc.rpt``, 3,718 violations: 2,111 shorts, 959 end-of-line keep-outs, 253 metal spacings,
220 cut spacings, 134 end-of-line spacings, 41 cut shorts; 2,119 of them within 2 um of an SRAM pin edge, 948
in the south band, 408 in the street). So the markers are the route's unresolved violations seen by the deck,
and they stand and fall with the route's miss. The 95 markers in SRAM footprints are signal wires that the
router left on M4 over an SRAM's obstruction and supply pins (for example ``g_bank[0].u_high.read_data[209]``
from x 119.436 to 122.193 um at y 122.364 um, a short with the macro and with VSS in the route report); the SRAMs'
cells are empty in the GDS, so the deck sees those wires with the via pads beside them as bends and spacing.

The M2 and M3 gaps are those that the deck's spacing rules leave out: its rules S.1 to S.6 on M1 to M3 drop a
marker that an edge of 36 nm or less touches, and the bad input ``drc_short_edge_gap`` shows that an 8 nm gap
between two 2 um M2 wires, and a 10 nm gap between a 30 nm M3 piece and a long wire, reach no rule of the deck.
Counted and not judged: 6,328 markers of M1.S.2, M1.S.6 and V1.S.4 (the kit's cells and the vias onto their
pins), 4,335 of M4.S.3 to S.5 and M5.S.5 (wire rules that the technology LEF does not give the router) and
41,774 of V2.M3.AUX.2 and V4.M5.AUX.2 (the supply grid's via arrays). The front-end rules (WELL to V0) were not
run on the whole die: hierarchically, one front-end rule had not ended after 30 minutes, and one V1
enclosure rule after 15, on one thread; sign-off's windows judge them (their markers there are all in rules
that stock blocks break too).

Run rcik (the final ECO with every net routed again)
----------------------------------------------------

Run rcik is run rci, built again from synthesis at 83bfc29, after the final ECO of 6c6ee36, which destroys every
signal net's wires before its repair and routes every net again on the flow's guides (runs/README.rst). Its repair
is run rcie's; only the route differs. ``signoff run --record`` on it (``-j 3``, beside the top's build): SIGNOFF
OPEN, 24 checks passing, with routing, DRC, LVS and electrical open.

==============================  ================================  ================================
item                            run rcie                          run rcik
==============================  ================================  ================================
setup at SS                     +21.5 ps                          +21.3 ps
hold at FF                      +6.4 ps                           +3.4 ps
port skew at SS                 49.3 ps (none of 3,466 over)      46.3 ps (none of 3,466 over)
clock slew at TT                25.2 ps                           24.6 ps
slew over 0.32 ns               5, 14, 45 pins at SS, TT, FF      11, 11, 11 pins at SS, TT, FF
router violations (sign-off)    3,718 (3,836, 1,461 shorts)       2,963 (3,055, 1,906 shorts)
DRC on the windows              5 rules, 62 markers               3 rules, 40 markers
LVS shorts                      118                               37
static IR drop                  0.19%                             0.19%
power at TT                     50.6 mW                           50.5 mW
mutants, control                90%, 95%                          90%, 95%
==============================  ================================  ================================

Worst paths (func mode):

.. code-block:: text

   SS setup   u_translate_arbiter.forced -> u_bank_command.fill_data_b[23]                      +21.3 ps
   FF hold    u_bank_command.writeback_data_b[99] -> g_bank[2].u_low wd_in[99]                 +3.4 ps

The route with every net laid again ends 755 violations below run rcie's and clears 81 of its LVS shorts, but
more of its violations are shorts (1,906 against 1,461; 1,322 of them on M4). Three figures are worse than run
rcie's: hold at FF, still met, has 3.4 ps left instead of 6.4; setup, still met, is 0.2 ps lower; and the slew
misses at SS rose from 5 to 11 pins (worst ``_41518_/B`` 0.382 ns), while those at TT and FF fell from 14 and 45
to 11. DRC windows:
M4 spacing 11, M5 spacing 12 and V4 spacing 17 markers. The LVS short that joins VDD and VSS also takes in
``clknet_0_u_spill_port.drain_clock``.

``make full-drc-partition`` on run rcik (29.7 minutes for the deck and 2.2 for the gap rules, on 12 threads
beside the top's route) fails with 404 markers in 8 of the 111 judged rules, against run rcie's 621 in 10:

==============================  =======  =====================================================
rule                            markers  first places (um)
==============================  =======  =====================================================
M4.S.2 (horizontal spacing)     116      (122.062, 116.988), (138.275, 124.236)
M4.S.1 (vertical spacing)       74       (33.564, 37.176), (33.564, 28.056)
M4.AUX.3 (M4 bend)              64       (33.704, 56.784), (33.704, 60.624)
V4.S.1-2-3 (V4 spacing)         63       (50.484, 69.420), (50.364, 69.348)
M3.GAP (gap under 18 nm)        43       (51.129, 29.529), (35.649, 31.383)
M5.S.2 (vertical spacing)       26       (33.900, 30.085), (34.476, 29.653)
M2.GAP (gap under 18 nm)        14       (49.995, 112.005), (49.815, 28.773)
M5.AUX.3 (M5 bend)              4        (50.016, 29.509), (49.896, 29.605)
==============================  =======  =====================================================

Every one lies within 0.1 um of a violation box in the final ECO's route report (2,963 violations), so they
stand and fall with the route's miss, as run rcie's did. Counted and not judged: 6,321 markers of M1.S.2, M1.S.6
and V1.S.4, 4,315 of M4.S.3 to S.5 and M5.S.5, and 41,924 of V2.M3.AUX.2 and V4.M5.AUX.2.

