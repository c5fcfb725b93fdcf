Cedaredge-RF integration notes
==============================

Cedaredge-RF (``cedaredge_rf``) is the register window file of one ray-tracing shader core. It serves four
16-lane sub-cores, each through its own dispatch ports on the north edge and operand ports on the south edge, and
it spills register frames to the L1 through one 256-bit memory port at the south edge of its spine. Its
configuration and status registers are reached over a register ring on its own clock, which enters at the west
edge and leaves at the east edge. The ports and registers are specified in the Cedaredge-RF interface, and the
design in the Cedaredge-RF plan.

The block is not signed off: its layout of the RTL of fb8fab2 (partition run rcik, which is run rci after the
final ECO; top run tfd on run rci's views) fails sign-off at both levels (section What is open). The partition's
final database and views are run rcik's (``build/eco_views``). The top's final ECO has no result: with the other
wires kept it stopped in its route (DRT-1231), and it has not yet run with every net routed again, which the flow
now sets. The top's figures in these notes are those of run tfd. These notes give what the chip must provide and what it can rely on.

Clocks
------

=============  ========  ==========================================================================
clock          period    notes
=============  ========  ==========================================================================
``core_clk``   1.25 ns   every port except the ring is synchronous to it
``ring_clk``   10 ns     the ring ports and ``ring_rst_n``, asynchronous to ``core_clk``
=============  ========  ==========================================================================

The two clocks need no phase relation, but a ring node answers an access in the packet that asked only when the
``ring_clk`` period is at least four ``core_clk`` periods plus 2.5 ns. With ``ring_clk`` at 10 ns, ``core_clk``
may therefore be at most 1.875 ns. With ``core_clk`` at 1.25 ns the node would allow a ``ring_clk`` of 7.5 ns,
but the ring ports are timed at 10 ns, so ``ring_clk`` may run at 10 ns or slower and never faster. With a slower
``core_clk`` each access is still performed on the core side, but its packet returns without done, and so does
every resend. No ring access then completes, and each resend of a write performs it again.

Both clocks must run whenever either reset is asserted, because every flop has a synchronous reset and each reset
is passed to the other clock's side of the ring crossing. ``ring_clk`` may stop while no packet is on the ring and
neither reset is asserted. In scan shift both clocks run at 10 ns.

Clock entry and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks enter on M5 at the north edge of the spine (x 392.076 and 392.460 um in R0). The clock tree of the top
drives the clock pins of each partition, on M4 on its spine side near its north edge, and is balanced against the
insertion delay in the Liberty views of the partition (run tfd on those of run rci). The table gives that delay in
run rci, from the Liberty views on the extraction of the flow (the rising edge's least and greatest) and as the
mean that sign-off takes on its extraction for the port budgets (its clocks check), and the mean arrival at the
top's port registers in run tfd. The timing views of the top carry it without source latency, which the chip
adds.

======  ==================  ==================  ==================  ==================  ==============  ==============
corner  ``core_clk``, view  ``core_clk``, mean  ``ring_clk``, view  ``ring_clk``, mean  top, core_clk    top, ring_clk
======  ==================  ==================  ==================  ==================  ==============  ==============
SS      303.2 to 405.3 ps   364.6 ps            69.4 to 74.2 ps     81.0 ps             710.4 ps        310.7 ps
TT      240.4 to 328.3 ps   283.1 ps            53.6 to 57.4 ps     61.0 ps             542.8 ps        218.6 ps
FF      207.1 to 287.9 ps   240.8 ps            45.0 to 48.2 ps     50.5 ps             454.3 ps        172.0 ps
======  ==================  ==================  ==================  ==================  ==============  ==============

Resets
------

=================  =========================================  =================================
reset              timing at the port                         minimum length
=================  =========================================  =================================
``core_rst_n``     active low, asynchronous                   4 ``ring_clk`` periods (40 ns)
``ring_rst_n``     active low, synchronous to ``ring_clk``    2 ``ring_clk`` cycles
=================  =========================================  =================================

* ``ring_rst_n`` is timed like the other ring inputs, 4 ns outside the block.
* The two resets may be asserted alone or together, in any order. What each does alone is stated in the
  Cedaredge-RF interface, section Resets, and the derivation of both lengths in the Cedaredge-RF plan, section
  Minimum reset lengths.
* The lengths are derived for ``core_clk`` at 1.25 ns and ``ring_clk`` at 10 ns. Counted in ``ring_clk`` periods
  they hold for any clocks that meet the relation in section Clocks, so a slower ``ring_clk`` needs a longer core
  reset.
* While a core reset is in effect, and for two or three ``core_clk`` cycles after ``core_rst_n`` rises, every
  ``core_clk`` valid and ready output of the block is low. Each ready output is a flop gated by the synchronized
  reset, so it goes low in the second or third ``core_clk`` cycle after ``core_rst_n`` falls, and a valid output
  one cycle later.
* A core reset clears ``SPILL_BASE``. The ring master must write it after every core reset, before the first call
  that can overrun a warp's region.
* A ring packet that reaches a node from the fall of ``core_rst_n`` until up to three ``ring_clk`` cycles after
  its rise is never performed and returns without done, so the ring master must resend it.
* A ring reset loses the packets in the ring and leaves every register as it was, except that a write taken by
  a node in the last ring cycles before the reset can still be performed although its packet is lost.

L1 port
-------

The L1 side of ``mem_`` must follow these rules:

* Read responses come in the order of the reads, one for each read.
* A read after a write to the same address returns the written data.
* The L1 side is reset by ``core_rst_n`` with the block, so that no response is outstanding after a core reset.
  A response still owed to a refill would otherwise be taken as new data.
* ``mem_request_ready`` and ``mem_response_valid`` may be held low for any time.

Requests are 32-byte beats at 32-byte aligned byte addresses. The spill area starts at ``SPILL_BASE`` (1 KB
aligned) and takes 8 MB, 1 KB for each of 256 frames of each of the 32 warps. It must not wrap past the top of
the 32-bit address space, and no other agent may write it. Each eviction and each refill reads ``SPILL_BASE``
when it starts. Before the ring master moves ``SPILL_BASE``, it must wait, while no call or return is presented,
until every ``DEPTH``, ``SLOT_VALID`` and the ``STATUS`` of every partition read 0. No write to the spill area is
then outstanding. This also holds after a refill that took its frame from the cache during the frame's eviction,
because the eviction then loads no further write, and the return completes only after a write already at the
port has been taken.

Eviction writes and the reads of refills that miss the cache take turns on the port. The block lowers
``mem_response_ready`` when its refill beat queue is nearly full.

Dispatcher
----------

Each sub-core's dispatcher must keep these rules. The first three are those of the Cedaredge-RF interface,
section Calls and returns, which the testbench asserts.

1. Present a call or return of warp ``w`` only after every dispatch and write-back of ``w`` has been transferred.
   A request of ``w`` transferred after the call is translated with the callee's window.
2. From presenting a call or return of ``w`` until its ``call_ready``, transfer no dispatch or write-back of
   ``w``. Other warps are free.
3. Use only registers below the current frame's size.
4. Hold the fields of a call or return stable while ``call_valid`` is high, until ``call_ready``.
5. Name the caller's own frame size in a return, and 0 in the outermost return of a warp. A caller that was
   spilled is rebuilt from that size.

The operand outputs have no ready. The consumer must reserve room for both operands of a request before it sends
it. Each operand carries the request's tag, and the two operands of one request can come in different cycles.
``call_error`` with ``call_ready`` means that no callee frame was made and no base changed. Frames that a call
drained before its refusal stay in the spill area.

Calls and returns
~~~~~~~~~~~~~~~~~

Each partition serves its calls and returns one at a time, over all of its warps. A call that needs a drain, or a
return whose caller must be refilled from the L1, therefore delays the calls and returns of the other warps of
that sub-core until it completes. Dispatches and write-backs of the other warps are served as usual. The
issue-rate target excludes spills, and this limitation is intended.

Refill beats reach a partition at most one every second cycle, so a return whose 16-register caller is refilled
from the spill cache takes at least 64 cycles, and one refilled from the L1 longer. A return whose caller is
taken from the cache during the frame's eviction also waits until the L1 has taken the eviction's writes already
at the port, however long the L1 holds ``mem_request_ready`` low.

Ring master
-----------

The ring master drives ``ring_in`` at the west edge and receives ``ring_out`` at the east edge, 20 ``ring_clk``
cycles later.

* A node is addressed by its hop count, 0 and 1 for sub-cores 0 and 1, 2 for the top, 3 and 4 for sub-cores 2
  and 3.
  Hops 5 to 7 reach no node, and such a packet returns without done.
* A packet that returns without done was refused, because the node's crossing was busy or its core side was in
  reset. Resend it. A node that took a packet refuses the packets that reach it in the next five ring cycles and
  takes one again six cycles after it, so back-to-back packets to one node leave the second one refused.
* A refused write may still have taken effect. Every register gives the same result when a write is repeated,
  but a repeated clear of ``CALL_ERRORS`` or ``FORCED_GRANTS`` also clears what was counted between the two
  writes, and a repeated write of 1 to ``SPILL_STATUS`` also clears a refusal that set its bit between them.
* A read returns its data in the same packet, with done set.

The registers are listed in the Cedaredge-RF interface, section Registers.

Scan
----

====================  =====  =====================================================================
port                  width  use
====================  =====  =====================================================================
``scan_en``           1      0 in functional mode, 1 in scan shift
``scan_in``           5      chains 0 to 3 on ``core_clk``, chain 4 on ``ring_clk``
``scan_out``          5      chain outputs
====================  =====  =====================================================================

* The block has full scan with muxed-D scan flops. Chain ``c`` (0 to 3) runs from ``scan_in[c]`` through
  partition chains ``2c`` and ``2c + 1`` (601 flops each) of sub-core 0, then of sub-cores 1, 2 and 3, and then
  through the top's own ``core_clk`` flops of that chain to ``scan_out[c]``. Chain 4 runs through the ``ring_clk``
  chain (202 flops) of sub-cores 0 to 3 and then through the top's ``ring_clk`` flops.
* In scan shift both clocks run at 10 ns with ``scan_en`` at 1, and every clock gate passes the clock. Capture
  runs in functional mode. ``scan_en`` may change only while the clocks run at 10 ns, since no mode times it at
  speed.
* The scan flops have only an inverted output, so a chain inverts at some cells. The pattern generator must take
  the polarity of each chain from the scan netlist.

==============================  ===============================================  =====  =============
chain                           path                                             flops  polarity
==============================  ===============================================  =====  =============
``scan_in[0]``, ``scan_in[2]``  8 partition chains, then 1,523 flops of the top  6,331  inverting
``scan_in[1]``, ``scan_in[3]``  8 partition chains, then 1,524 flops of the top  6,332  non-inverting
``scan_in[4]``                  4 partition chains, then 226 flops of the top    1,034  non-inverting
==============================  ===============================================  =====  =============

In the scan shift simulation of the final netlists of runs rbge and tfin, 64 bits left each chain after as many
cycles as it has flops, so a full load takes 6,332 shift cycles; on run rcg's partition all 9 chains passed the
same way (29 of 29 items, ``scripts/scan_shift_sim.py``), and so did the top built on it (run trg, 22 of 22). On
the layout of fb8fab2 run rci's partition passed 29 of 29 again, and the top of run tfd 22 of 22. The simulation
held both resets high, and a shift with a reset asserted was not simulated.

Port timing
-----------

The block's constraints give these delays outside its ports, counted from the mean clock arrival at its
registers. Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Every port has a load of 10 fF.

===============================================  ========================
ports                                            delay outside, each way
===============================================  ========================
``subcoreN_`` north ports                        500 ps
``subcoreN_operand*``                            560 ps
``mem_``                                         625 ps
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``    4 ns
===============================================  ========================

Placement
---------

The block is a hard macro of 790.128 x 205.470 um. West to east it holds ``u_partition0`` and ``u_partition1``
in MY, the spine with the top logic and the spill cache, and ``u_partition2`` and ``u_partition3`` in R0, each
copy 172.368 x 186.84 um at y 8.64 um. The west SRAM of each cache pair is in MY as well. The chip may place the
block in R0 or MY, and in MY the ring enters at the east edge. With its origin at a multiple of 0.432 um in x
(0.216 um past one in MY) and of 0.048 um in y, the pins of the block lie on the tracks of the kit.

=====  =====  ====================================================  ===================
edge   layer  ports                                                 position in R0
=====  =====  ====================================================  ===================
north  M5     ``subcoreN_dispatch_``, ``writeback_`` and ``call_``  above copy N
north  M5     clocks, resets and scan                               x 392.1 to 397.5 um
south  M5     ``subcoreN_operand0_`` and ``operand1_``              below copy N
south  M5     ``mem_``                                              x 380.7 to 409.1 um
west   M4     ``ring_in_``                                          y 172.6 to 193.7 um
east   M4     ``ring_out_``                                         y 173.8 to 193.9 um
=====  =====  ====================================================  ===================

Signals use M2 to M7 and the clock nets of the top M4 to M7. Over the copies, whose abstract closes M1 to M5, the
top routes on M6 and M7. Supply uses M1 and M2 rails, M5 straps and a mesh on M8 and M9, so the chip must route
nothing across the block.

Supply
------

The supply pins are 37 M9 straps of ``VDD`` and 37 of ``VSS``, 1.6 um wide over the full height of the core, one
of each net in every 21.6 um. Below them, V5 to V7 stacks join the M8 straps to the M5 straps of the spine and
of each partition, where a partition has its supply pins.

Currents are taken at 0.7 V from the power of sign-off at TT with the activity of the workload test (50.5 mW for a
copy in run rci, 230.0 mW for the block in run tfd). They are estimates, because each SRAM counts with its
Liberty power plus the figure of the specification for IR analysis. The levels share the static IR limit of 3% per rail, since their drops add.

================  =======  =====  ===============  ===============  =============  ======
level             current  share  VDD drop         VSS drop         run            state
================  =======  =====  ===============  ===============  =============  ======
partition copy    72.2 mA  1%     0.19% (1.35 mV)  0.19% (1.33 mV)  rci            met
top, whole block  326 mA   2%     4.22% (29.5 mV)  4.27% (29.9 mV)  tfin           missed
top, new grid     329 mA   2%     2.02% (14.1 mV)  2.35% (16.4 mV)  tfd            missed
both levels                3%     2.21%            2.54%            rci and tfd    met
================  =======  =====  ===============  ===============  =============  ======

Each analysis feeds its pin straps ideally along their length, and the chip grid must do the same on M9. In run
tfin 72.6 mA of ``VDD`` enter ``u_partition0`` from the top, and the drop of the top lies in the two cut rows of
the V5 to V7 stacks (about 17.6 mV) and along the partition strap (about 10.4 mV). The sum takes run rbge (0.24%
and 0.90%), on which the top is built. The flow now puts one M8 pair 0.2 um apart either side of the partitions'
strap middle and eight cut rows in every stack. On that grid (run tir, on run rcf's partition) the top's drop
halved, and both levels together are within 3%, summed by hand because that run's sign-off stopped before its
levels check.

Constraints
-----------

The top has ``func.sdc`` and ``shift.sdc`` in ``flow/cedaredge_rf``, and the partition the same in
``flow/rf_partition``. The shift file selects the shift mode and reads the functional file, which then sets both
clocks to 10 ns and ``scan_en`` to 1 and keeps the rest. The functional file sets:

* ``core_clk`` at 1.25 ns and ``ring_clk`` at 10 ns on their ports, with 30 ps of setup and 8 ps of hold
  uncertainty and no clock groups, propagated once the session sets ``::clock_tree_built``.
* ``scan_en`` at 0 by case analysis. In implementation the flow leaves it free (``SCAN_ENABLE_FREE``), so that
  hold is also repaired on the shift paths.
* the delays of Port timing above at the top, and the budgets of the Cedaredge-RF plan, section Budgets, in the
  partition, with a minimum of 0. The scan ports take the delays of the other ports of their clock.
* 1.25 ns of maximum delay ignoring clock latency, and no hold check, between ``ring_clk`` and ``core_clk``. The
  fields that cross beside a synchronized request or acknowledge are taken two cycles of the receiving clock
  after its first synchronizer stage, which one ``core_clk`` period bounds with a period to spare. Hold has no
  meaning between the unrelated clocks.
* the same bound from ``core_rst_n``, which is asynchronous and reaches only the reset synchronizers. At the top
  its input delay of 0 counts from the clock source, so that the whole bound is left to the wire.

The other port delays count from the mean clock arrival at the registers, which both levels take from
``/opt/signoff/sdc.tcl`` of the sign-off command. The hand-off does not contain that file.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, with a MANIFEST that names the commit,
run and source of each file. It takes the final databases of ``make signoff``, which are not signed off, and
writes the LEF and Liberty views of the top from its database, each corner in a separate session.

=======  ===============================================  ===============================================
view     content                                          rests on
=======  ===============================================  ===============================================
GDS      both levels, the partitions merged into the top  final layouts, with the SRAMs as empty cells
LEF      abstract of each level                           final databases
Liberty  SS, TT and FF of each level, functional mode     typical-only SRAM views
netlist  final netlist of each level, with scan           final databases
SPEF     extraction of each level by the flow             one extraction for all corners
SDC      both modes of each level, with what they source  ``sdc.tcl`` of the sign-off command, not copied
=======  ===============================================  ===============================================

The kit has no layout of the SRAMs and only typical views, so the SS and FF views of both levels are estimates on
paths through an SRAM. The views of the top time each copy by the partition view of the same corner.
``scripts/check_abstract.py`` holds the partition abstract to its routed database and passes on run rci (2,246
of 2,246 pins within 1 nm, every routed shape on M1 to M5 under the obstructions, none above M5), as it did on
runs rch and rcg. The pins are those of run rbge, frozen.

``scripts/view_accuracy.py`` timed the top of run tfd (after its routed ECO) with the copies as run rci's Liberty
views and again flat across both levels, in functional mode, from the extraction of both levels' recorded
sign-off runs. The differences below are the view's slack less the flat slack, in ps, so a positive figure is the
view's optimism. The port budgets count from the mean clock arrival over the registers that each session sees:
the top's alone with the views, both levels' flat (at FF 454.3 against 420.2 ps), so the differences include that
shift. They rest on the typical-only SRAM views, so they are estimates.

=============  ========================  ========================  ========================
group          setup at SS               hold at SS                hold at FF
=============  ========================  ========================  ========================
north inputs   -2.7 to -1.8              +61.0 to +63.1            +21.2 to +23.1
north outputs  +43.3 to +43.6            +185.8 to +190.1          +129.4 to +130.9
south outputs  +45.1 to +45.5            -28.2 to -27.4            +0.1 to +1.0
spill in       +45.8, +51.1 (inner),     -20.8 to +10.8            -12.8 to +13.0
               +157.3, +301.9 (far)
spill out      +1.6 to +72.0             +13.4 to +30.5            +7.7 to +15.0
ring           +47.0 to +65.0            -118.6 to +5.5            -40.3 to +1.3
=============  ========================  ========================  ========================

The views do not stand in for flat timing, and the block is judged by flat timing across both levels
(``scripts/flat_timing.py``). The largest errors that bear on a miss are the far copies' spill inputs at setup
(301.9 ps optimistic for ``u_partition0`` at SS, where flat timing misses by 109.8 ps and the top's sign-off sees
no miss there) and the north inputs at hold (up to 23.1 ps at FF, where flat timing misses by 27.7 ps on
``u_partition0`` and the top's sign-off by 6.1 ps). The spill inputs' error has its cause in the views:
``write_timing_model`` writes each input's setup and hold check as one scalar value, characterized with no driving
cell, so the check does not grow with the input's transition. On run tfd's worst path (``spill_fill_data[164]`` of
``u_partition0``, SS) a BUFx3 of the top drives 106.5 fF over the inner copy, the edge reaches the copy's first
buffer with 535 ps of transition, and that buffer takes 923.5 ps; the view keeps its scalar check. The views
therefore hold only while every input meets the slew limit, which the far copies' spill buses do not. The causes
of the north inputs' and the north outputs' hold differences were not read; the north outputs keep over 40 ps of
flat hold slack at FF.

On the pair before it (top run tfc with run rch, the RTL before fb8fab2) the same comparison read up to 201.4 ps
of setup optimism on the far copies' spill inputs at SS and up to 36.7 ps of hold optimism on the inner copies'
spill outputs at FF.

What is open
------------

The block misses these targets, each of which stands with its figure in ``signoff/pending``. The figures are those
of the layout of fb8fab2 (partition run rcik, top run tfd) and their recorded sign-off runs, except the flat timing and IR
figures over both levels, which are those of runs rci and tfd.

==================  ========================================================================  ========
item                figure                                                                    run
==================  ========================================================================  ========
partition route     2,963 violations after the final ECO's nine passes (3,055 by sign-off,    rcik
                    1,906 of them shorts)
partition DRC, LVS  3 rules, 40 markers on the windows judged; 404 markers in 8 rules on      rcik
                    the whole die (own check full-drc), all at the route's violations;
                    37 shorts, one VDD to VSS
partition slew      11 pins over 0.32 ns at SS, TT and FF                                     rcik
top route           169 violations after the routed ECO's eight passes (169 by sign-off),     tfd
                    in one 5 um spot of the south channel under ``u_partition2``
top DRC, LVS        8 rules, 326 markers on the 336 of 1,680 windows judged (its whole die    tfd
                    not measured); 21 shorts, one VDD to VSS
top timing          setup -11.9 ps at SS on 1 endpoint (an L1 response input); hold -6.1 ps   tfd
                    at FF on 78 endpoints; slew over 0.32 ns on 621 pins and capacitance
                    over its limit on 18 pins at SS
static IR drop      top 2.02% and 2.35% against its 2% share; both levels 2.21%, 2.54%        tfd, rci
flat timing         setup -109.8 ps at SS (spill fill bus into ``u_partition0``); hold -27.7  tfd, rci
                    ps at FF (its north inputs) and -12.3 ps at SS; the same hold in scan
                    shift, whose setup meets with every register behind a clock gate clocked
==================  ========================================================================  ========

Both levels read SIGNOFF OPEN: every check that fails is on the pending list. The partition meets setup
(+21.3 ps at SS), hold (+3.4 ps at FF) and its clocks check at every corner; the top meets its clocks check at every corner (port skew
30.5 ps at SS, clock slew 46.5 ps at TT).
