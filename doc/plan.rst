Cedaredge-RF plan
=================

Cedaredge-RF is the register window file of one ray-tracing shader core, built in ASAP7 for 800 MHz. It holds
the registers of four 16-lane sub-cores with eight resident warps each, and gives every shader call a fresh
window of registers. When a call overruns a warp's region, the warp's oldest frame is drained to a shared spill
cache and from there to the L1. A return to a frame that is no longer resident refills it.

The design has two levels. The partition is hardened once and placed four times under one constraint set.

==============  ================  ========================================  ======================  ==================
level           module            instances                                 cells (estimate)        SRAMs
==============  ================  ========================================  ======================  ==================
partition       ``rf_partition``  4, one hardened block                     34,300 placed           8 x fakeram7_64x256
top             ``cedaredge_rf``  1                                         22,200 of its own       4 x fakeram_256x128
==============  ================  ========================================  ======================  ==================

The ports, handshakes, registers and resets of both levels are fixed in the Cedaredge-RF interface. This plan
says how the behaviour is built and why. Where the two differ, the interface is the contract.

``BANKS`` is 4. It must be a power of two, because the T stage has no time for a modulo, so only 4 and 8 are
open. The 36 SRAMs of the design (4 x 8 in the partitions and 4 in the spine) fix it at 4, since 8 banks would
need 68. The sizes in the table are those of the first flow runs (see Sizes and margins); the planned
22,000 and 16,000 were estimates and are corrected here.

Partition
---------

Units
~~~~~

=====================================  =====  ==================================================================
unit                                   stage  contents
=====================================  =====  ==================================================================
north ingress                          I      paired two-entry skid buffers of ``dispatch_`` and ``writeback_``
window state and call machine          -      ``base`` and start map of each warp, the call and return machine
translate and arbiter                  T      base select, bank and row subtract, grants, done bits, forcing
banks                                  B, O   ``BANKS`` pairs of fakeram7_64x256 behind ``sram_64x256``
write-data and command registers       T      per bank, loaded in T and applied to the SRAM pins in B
operand mux and operand registers      O      four-bank mux onto two 512-bit ports, tags and valids
drain and refill sequencer             T      pending-beat mask of the open drain, four-entry refill buffer
spill port registers                   O      request register, drain mux and drain output register
ring node                              ring   four ring stages, the crossing into ``core_clk``, the registers
=====================================  =====  ==================================================================

The ``call_`` inputs have no skid buffer. A call is captured from the pins while ``call_valid`` is high, and
``call_ready`` is a one-cycle pulse from a flop gated by the reset, given when the window state is final. A skid
buffer would give ready before the partition knows whether a drain or refill is needed.

Register mapping
~~~~~~~~~~~~~~~~

Each warp owns a circular region of ``8 * BANKS`` = 32 rows. ``base[w]`` marks the top of the current frame,
one row past its highest register. Register ``r`` is held in region row ``(base[w] - 1 - r) mod 32``, and the
physical row is ``w * 32`` plus the region row.

* The bank is the low two bits of the region row, a 2-bit subtract of ``r[1:0]`` from ``base[w][1:0] - 1``.
  The 5-bit row subtract is needed only for the SRAM address.
* Registers ``r`` and ``r + 1`` are always in different banks, and ``r`` and ``r + 4`` share one.
* The bank row is ``w * 8 + (region row >> 2)``, the 6-bit address of both SRAMs of the bank.
* A bank pair holds the low 256 bits of the row in one fakeram7_64x256 and the high 256 bits in the other.

A call of size ``s`` places the callee on the ``s`` rows above ``base[w]`` and moves ``base[w]`` up by ``s``.
The callee's registers count down from its top, so they never land on the caller's. A return lowers ``base[w]``
to the start of the returning frame, which the frame-start map gives. The same map gives the oldest resident
frame, so the partition needs no stack of frame sizes.

Pipeline
~~~~~~~~

=====  ====  ===========================================================================================
stage  edge  work
=====  ====  ===========================================================================================
I      1     skid buffer heads, ``dispatch_ready`` and ``writeback_ready`` from flops gated by the reset
T      2     translate and arbitrate the head group, bank command registers, write data and write select
B      3     write-data mux and command registers drive the SRAM pins, the SRAMs capture
O      4     SRAM read (218 ps, 10% derate), four-bank mux onto two ports, operand registers
=====  ====  ===========================================================================================

Counted from the cycle in which the request is transferred at the north pins (cycle 0), the operand leaves the
south pins in cycle 4. The operand latency is as follows.

==============================================================================  ========
case                                                                            cycle
==============================================================================  ========
no conflict                                                                     4
forced grant on the request, read 1 of a split, read behind a write-back on     5
its bank
a request transferred in the cycle after a split                                5
the same, with a forced grant falling on it                                     6
limit (the specification)                                                       6
==============================================================================  ========

T is one cycle by architecture. Its grant steers the next spill beat, so the sequencer's choice of beat and the
arbitration form a loop of one cycle. The write-data select is registered in T and applied in B, to keep its
fanout out of T.

The interface counts a request that waits behind a held one as in conflict, so the worst conflict-free case is
a forced grant, 5 cycles. The cycle in reserve is spent only where a placed timing report shows the need.

Arbitration
~~~~~~~~~~~

Both skid buffers are pushed in every cycle with a transfer on either port, and popped together. Each entry
pair therefore holds the dispatch and the write-back of one transfer cycle, each marked present or absent, and
``dispatch_ready`` always equals ``writeback_ready``. Heads taken one by one would let a write-back pass an
earlier dispatch (counterexample 4 in Protocol models). T arbitrates straight from the head pair as one group:

* Within the group the order is write-back, read 0, read 1. Each bank is granted to at most one request per
  cycle. Two reads of the same register take one bank grant, and the bank drives both ports.
* A granted request sets its done bit. The group stays in T until every request of it is granted, and only
  then does the next group enter. A held read therefore keeps every later request out of T, also on free banks,
  so requests on one bank go in their order of transfer and no port gets two reads in one cycle.
* The head group is translated again in every cycle it waits. The base of its warps cannot change meanwhile,
  because a call starts only when no entry of its warp is buffered.
* A spill beat takes the lowest bank that no waiting request of the group wants. A drain beat is eligible
  only while its drain is open, and a refill beat only once it is in the refill buffer.
* When an eligible beat has had no grant for 16 cycles, the 17th cycle is forced. The beat takes its bank
  ahead of everything, write-back included, and the whole group waits that cycle. Forced grants therefore come
  at least 17 cycles apart.
* The forced beat is the one case in which a spill beat takes a bank cycle that operands want, against the
  specification's rule that spill beats use only the bank cycles that operands leave free. Without it, operands
  that keep the bank of a drain's last beats busy hold the drain open without end, and holding them until the
  beat finds a free bank breaks the six-cycle operand limit (Cedaredge-RF design review, first review, finding 7).

Operand outputs have no ready, because the consumer reserves room before it sends the request. The pipeline
after T never stalls, and the SRAM outputs need not be held. The outcomes where requests meet are listed in the
Cedaredge-RF interface, section Operand timing and arbitration.

Calls, returns, drains and refills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-level rules of calls and returns, and of drain and refill beats, are given in the Cedaredge-RF
interface, sections Calls and returns and Spill beats. The design's reasons are these:

* The call machine starts a call or return only when no entry of its warp is in either skid buffer, the head
  group in T included. The dispatcher sends none after it, and the testbench asserts both rules. Write-backs
  owed to the caller are then never translated with the callee's base. Operands already past T finish with
  their old translation, and drain reads follow them on the banks.
* A call drains the oldest resident frame, one frame at a time, until the callee fits. The current frame is
  never drained, since once it is the only frame at least 16 rows are free. A further drain is requested only
  after the last beat of the previous one has left the port.
* The window state is written at the edge at which ``call_ready`` rises, so a refused refill changes nothing.
  Only a drained frame's start bit is cleared earlier, after its last beat.
* A return names the caller's size, because the partition does not keep the sizes of spilled frames. Size 0
  is the outermost return, which asks for no refill. Any other return that needs a refill while the warp's
  spill depth is 0 completes with ``call_error``, since no such frame ever existed.
* A refused drain or refill completes the call with ``call_error``. Without it a call beyond the spill depth
  would never complete and would block the calls of every warp.
* A beat carries its index, because free banks decide the order of a drain. Each bank offers one beat (its
  lowest pending drain index, or its lowest refill buffer entry), and T grants at most one beat per cycle.
  Refill beats go from the pins straight into the lowest free of four buffer entries, and ``spill_fill_ready``
  (a flop gated by the reset) stays high only where a beat taken at the next edge still finds a free entry and
  is still expected.

``call_ready`` comes only after the last drain beat or refill write, so the callee's first write-back cannot
overwrite a frame that is still being drained:

=======================================================  ==============================================================
case                                                     ``call_ready`` high in
=======================================================  ==============================================================
no spill, machine idle, no entry of the warp buffered    cycle 5 after ``call_valid`` rises, 4 after the call starts
after a drain, when the callee then fits                 the 6th cycle after the last drain beat leaves the port
after a refill whose last beat is granted in cycle n     cycle n + 4 (the beat is written at the end of cycle n + 1)
=======================================================  ==============================================================

Calls and returns of one partition are served one at a time, so a long refill from the L1 also delays the other
warps' calls. We accept that, because the issue-rate target excludes spills and a window machine for each warp
would multiply the state. The Cedaredge-RF integration notes state the limitation.

In a saturated workload a beat is granted at least every 17 cycles, so a 32-beat drain or refill takes at most
544 cycles of bank time. A free bank usually takes it far sooner. A refill also takes at least 64 cycles for
32 beats, because the top sends at most one beat every second cycle.

Top
---

=====================================  ==================================================================
unit                                   contents
=====================================  ==================================================================
spill engine                           drains, refills and evictions, round robin, 32 depth counters
spill cache                            4 x fakeram_256x128 behind ``sram_256x128``, two pairs of 256 x 256 bits
slot table                             tags, valid, filling and busy state, allocation order of 16 slots
beat queues                            four entries each, for eviction beats and refill beats
spine-side spill registers             one set for each partition, registered both ways
L1 port                                ``mem_`` request and response registers
top ring node                          hop 2, with ``SPILL_BASE``, ``SPILL_STATUS``, ``SLOT_VALID``, ``DEPTH``
four ``rf_partition`` instances        P0 and P1 mirrored (MY), P2 and P3 in R0
=====================================  ==================================================================

The north and south ports of each partition pass through the top unregistered.

Spill engine and cache
~~~~~~~~~~~~~~~~~~~~~~

The engine opens one drain and serves one refill at a time, each round robin over the partitions that ask. A
request is answered three cycles after the spine register sees it, or later when a drain waits for a slot, and
the partition is then masked for two cycles, until the spine sees its valid fall. The engine keeps the spill
depth of each of the 32 warps, which gives the L1 address of a frame as stated in the Cedaredge-RF interface,
section Spill engine and L1 port. Each warp owns 256 frames of 1 KB, so valid depths are 0 to 255. A drain is
refused when the counter is 256, because a frame at depth 256 would land on the next warp's frame at depth 0.
With no other drain in service, the refusal is given at once, without waiting for a slot.

The cache holds 16 slots of 32 beats. Slot ``s`` lives in pair ``s[0]`` at rows ``(s >> 1) * 32`` to
``(s >> 1) * 32 + 31``, one row per beat, with the low 128 bits of a beat in one SRAM of the pair and the high
128 bits in the other. The slot rules are these:

* A drain takes the lowest slot that is neither valid, nor being filled, nor busy. The tag becomes valid with
  the drain's last beat, so ``SLOT_VALID`` shows completed frames only.
* An eviction starts only when a drain waits and no slot is free. It holds the oldest valid frame's slot busy
  and copies its beats in index order to the L1. Once the L1 has taken the last write, the frame leaves the
  lookup. If a refill still holds that slot, the next-oldest frame is evicted too.
* A refill that hits the frame under eviction takes it from the cache, and the eviction loads no further write.
  Its remaining reads are discarded, and it ends once a write already at the port has been taken. The refill's
  last beat waits for that end, so a return that shows nothing spilled leaves no write to the spill area behind
  it, and the ring master can then move ``SPILL_BASE``.
* A refill looks up partition, warp and depth. On a hit the slot leaves the lookup at once and stays busy until
  its last cache read is issued. It sends the ``2c`` beats of the size asked for, and only evictions use the
  stored size.
* A refill that misses reads its beats from the L1 in index order. An evicted frame leaves the lookup only
  after its last write, so these reads never pass a write of the same frame.

Freeing a slot at the end of a refill or an eviction alone would let a waiting drain overwrite it while the other
reader still reads it. The busy count is there to avoid that.

Each pair serves one access per cycle. A drain write always wins its pair, because the drain has no
back-pressure, and eviction and refill reads take turns on a tie, each limited by its four-entry beat queue.
Refill beats go out at most one every second cycle. The spine sees ``spill_fill_ready`` a cycle late and the
payload must stay stable, so each beat is offered for one cycle and withdrawn for one.

L1 port
~~~~~~~

The port carries eviction writes and the reads of refills that miss, which take turns when both wait.
``mem_response_ready`` is high only when the refill queue has room for a response taken now and one taken in the
next cycle. ``SPILL_BASE`` is sampled when an eviction or a refill starts. The L1 is taken to answer in order and
to return the written data for a read after a write to the same address, and its side of ``mem_`` is reset by
``core_rst_n``. The Cedaredge-RF integration notes state both rules.

Ring
----

The ring runs on ``ring_clk``, from ``ring_in`` at the die's west edge through P0, P1, the top's node, P2 and P3
to ``ring_out`` at the east edge. One ``ring_node`` serves each level.

* Each node delays every field by exactly four ring cycles (20 through the die) and acts on its own packet
  within them, so a read is answered in the packet that asked.
* A node lowers the hop count of each valid packet by one and acts on a packet that arrives with hop 0. The
  four partitions then need no strap pins. P0, P1, the top, P2 and P3 answer to hops 0 to 4.
* The done bit is set only by the node that acted. A packet that finds the node's crossing busy, or its core
  side in reset, leaves with data and done as they came, and the ring master resends it. A repeated write gives
  the same result in every ring register except ``CALL_ERRORS``, ``FORCED_GRANTS`` and ``SPILL_STATUS``, as
  stated in the Cedaredge-RF interface, section Ring.
* A write clears ``CALL_ERRORS`` or ``FORCED_GRANTS``, and an event in the same cycle is still counted.
  ``FORCED_GRANTS`` counts forced cycles. A refusal in the cycle of a clearing write of ``SPILL_STATUS`` stays
  set. ``STATUS`` bit 0 is set from the start of service through the ``call_ready`` cycle.

The crossing into ``core_clk`` is a four-phase request and acknowledge with two-flop synchronizers behind
``synchronizer``. Counted from the ring edge that takes the packet, the access is answered in time:

===============================================================  =======  ========
step                                                             adds     total
===============================================================  =======  ========
request and packet fields registered on ``ring_clk``             0        0
crossing bound to the core side                                  1.25 ns  1.25 ns
two-flop synchronizer on ``core_clk``                            2.5 ns   3.75 ns
access register (``register_valid`` and the fields)              1.25 ns  5 ns
register access and acknowledge register                         1.25 ns  6.25 ns
crossing bound back to the ring side                             1.25 ns  7.5 ns
===============================================================  =======  ========

The acknowledge is stable 2.5 ns before the next ring edge. It is synchronized by the second ring edge after the
packet is taken, and the read data and done bit are loaded into the fourth stage at the edge after that. The
request then falls, and the ring side sees the acknowledge low two ring edges later. Counted from the ring cycle
in which a packet reaches its node (cycle 0), the node takes a packet again from cycle 6.

The table fixes the relation between the clocks. The acknowledge must reach the ring side by the ring edge one
period after the packet was taken, and it takes two crossing bounds (2.5 ns) and four ``core_clk`` periods (two
for the request synchronizer, one each for the access and acknowledge registers). The ``ring_clk`` period must
therefore be at least four ``core_clk`` periods plus 2.5 ns. With ``ring_clk`` at 10 ns, ``core_clk`` may be at
most (10 - 2.5) / 4 = 1.875 ns. With ``core_clk`` at 1.25 ns the node itself would work down to a ``ring_clk`` of
7.5 ns, but the ring ports are timed at 10 ns, so ``ring_clk`` may be slower than that and never faster. A slower
``core_clk`` still performs each access, but its acknowledge misses the packet, which leaves without done. A
resend meets the same, so no ring access completes and each resend of a write performs it again.

Clocks and resets
-----------------

Clocking
~~~~~~~~

* ``core_clk`` has a period of 1.25 ns and ``ring_clk`` of 10 ns. They are asynchronous to each other and
  enter each partition on pins and the top on ports. The ring node needs only the relation of their periods
  derived in Ring.
* The SDC declares no clock groups, because groups would remove the bound on the crossing paths.
* Every path between the two clocks gets ``set_max_delay -ignore_clock_latency`` of 1.25 ns, one ``core_clk``
  period, and ``set_false_path -hold``. The derivations in Ring and in Minimum reset lengths use that bound. The
  data paths of the crossing (held fields, read data) are qualified by the synchronized request or acknowledge.
* The path from ``core_rst_n`` to the first stage of each reset synchronizer has the same bound. At the top the
  port's input delay of 0 counts from the clock's source, so that the whole bound is the wire's to the far
  partitions; the partition's own constraint counts it from its registers' mean arrival, which leaves the part
  inside a partition the smaller share.
* Scan shift (mode ``shift``) runs both clocks at 10 ns with ``scan_en`` at 1. Functional mode holds ``scan_en``
  at 0. It changes only between shift and capture with the clocks slowed, so no mode times it at speed. The flow
  leaves it free, so that hold is also repaired on the shift paths.
* The top's clock tree balances the partitions' registers against its own, using the clock-pin latency that the
  partition's routed abstract gives. The SRAM clock pins are balanced with the registers that feed them: they
  leave the clock nets before the tree is built, and after it each gets a copy of the driver of the nearest
  leaf that drives registers, fed from that driver's input and placed at the pin. The SRAM then clocks at the
  registers' level of the tree, on a wire of its own, at both levels.
* After the tree, a clock net that a buffer drives and whose loads spread over more than 30 um (half
  perimeter) is split at the median of its longer side, each half with a driver copy at the same level of the
  tree, so that no clock pin hangs at the end of a long leaf (the limit is 60 ps of clock slew at TT).
* In the partition the clock may use only M4 and M5, and M4 is closed over the SRAMs, so a clock net that
  crosses a macro row goes round it through the street or a band. The clock gates are therefore clustered in
  twos within 20 um, so that each gate's leaf net stays local and the gated branches keep the balance that the
  tree builder gave them.

Resets
~~~~~~

Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. Each level
synchronizes ``core_rst_n`` into ``core_clk`` with ``reset_synchronizer``. ``ring_rst_n`` acts directly on the
ring pipeline, so a packet in the first cycle after it ends is taken, and it is synchronized only into
``core_clk``. Each reset also reaches the other domain's side of the crossing. Each ready output is its flop
gated by the level's synchronized reset, so no port takes a transfer at an edge at which the logic behind it is
in reset. A valid output can still be high at the first such edge, and its transfer then carries a result made
before the reset. From the next edge until the release, valid and ready outputs are low.

What each reset does alone is stated in the Cedaredge-RF interface, section Resets. The reasons are these:

* A core reset is the only way to clear the window state. It leaves the SRAM contents as they are, since no
  frame is resident afterwards and no row is read before it is written.
* Control flops and small payload registers are reset to 0. Wide data registers (write data, operands, refill
  buffer, beat queues) are not, because a reset valid flop qualifies each of them.
* The L1 side of ``mem_`` is reset with the core, because responses still owed to a refill would otherwise be
  taken as new data.
* A ring packet that reaches its node after ``core_rst_n`` falls is never performed and leaves without done.
  Until the ring side sees the reset (about two ring cycles) it is taken and then withdrawn before a reset of
  minimum length ends, and after that it is refused, until the ring side sees the release.
* A ring reset clears the ring side's request, its acknowledge synchronizer and the done bits, and the core
  side starts no access while it sees it. The ring side's copy of the core reset is kept, so the first packet
  after it sees the true core state. The registers keep their values, ``SPILL_BASE`` included.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset of minimum length must leave both sides of every crossing in their reset state before either side leaves
reset. Synchronizer latencies are taken as two periods of the receiving clock, since a sample lost to
metastability can only be the first one. The tables take ``core_clk`` at 1.25 ns and ``ring_clk`` at 10 ns.

For ``core_rst_n`` the ring side has to withdraw its request, and the core side must find that request low when
it leaves reset. Time is counted from the fall of ``core_rst_n`` at the synchronizer.

===============================================================  =======  ========
step                                                             adds     total
===============================================================  =======  ========
the level's reset synchronizer asserts the core reset            2.5 ns   2.5 ns
crossing bound to the ring side's synchronizer                   1.25 ns  3.75 ns
two-flop synchronizer on ``ring_clk``                            20 ns    23.75 ns
the ring side clears its request at the next ring edge           10 ns    33.75 ns
crossing bound to the core side's request synchronizer           1.25 ns  35 ns
===============================================================  =======  ========

The core side's request synchronizer is held in reset, and the first core edge after the release comes at least
one ``core_clk`` period after ``core_rst_n`` rises. The reset must then last at least 35 - 1.25 = 33.75 ns. We
take four ``ring_clk`` periods, 40 ns, which leaves 6.25 ns. The core pipelines themselves need only one cycle of
the synchronized reset. The synchronized core reset stays high for more than two ring periods, so the ring side
cannot miss it.

For ``ring_rst_n`` the core side has to clear its acknowledge and any access in progress. Time is counted from
the first ring edge at which ``ring_rst_n`` is sampled low, which clears the ring pipeline, the request and the
acknowledge synchronizer, and sets the registered copy of the reset that feeds the core side.

===============================================================  =======  ========
step                                                             adds     total
===============================================================  =======  ========
crossing bound to the core side's synchronizer                   1.25 ns  1.25 ns
two-flop synchronizer on ``core_clk``                            2.5 ns   3.75 ns
the core side clears its acknowledge at its next edge            1.25 ns  5 ns
crossing bound back to the ring side                             1.25 ns  6.25 ns
===============================================================  =======  ========

The core side is clear only after the first reset edge, and 3.75 ns before the second. The reset therefore
holds for two ``ring_clk`` cycles, and at its last edge both sides are in their reset state. When it ends, the
core side leaves its ring reset within 3.75 ns of the first free ring edge. The first request after the reset is
a level that waits for it, and is still answered within the node's four cycles.

Counted in ``ring_clk`` periods, both lengths also hold at other clock periods that meet the relation derived in
Ring. The core reset needs a ``ring_clk`` period of at least one ``core_clk`` period plus 2.5 ns, and the ring
reset one of at least three ``core_clk`` periods plus 2.5 ns. At a slower ``ring_clk`` the core reset therefore
lasts longer in time.

Each ready output (``dispatch_ready``, ``writeback_ready``, ``call_ready``, ``spill_fill_ready``, the top's
``spill_request_ready`` and ``mem_response_ready``) is its flop ANDed with the level's synchronized reset, the
second stage of ``reset_synchronizer``. It is therefore low at every edge at which the logic behind it is in
reset, and goes low in the second or the third ``core_clk`` cycle after ``core_rst_n`` falls, the third when the
synchronizer's first sample misses the edge. A valid output, which is a flop, goes low one cycle later.

Scan and clock gating
---------------------

* Full scan with muxed-D scan flops (SDFH), whose only output is QN. Every flop of a level is on a chain of its
  own clock.
* The partition has eight chains of ``core_clk`` flops (``scan_in[7:0]``) and one of ``ring_clk`` flops
  (``scan_in[8]``).
* The top has four ``core_clk`` chains and one ``ring_clk`` chain, wired in the top's RTL. Top chain ``c``
  (0 to 3) runs from ``scan_in[c]`` through chains ``2c`` and ``2c + 1`` of P0, then of P1, P2 and P3, and the
  flow inserts the top's own ``core_clk`` flops of that chain before ``scan_out[c]``. Chain 4 runs through
  chain 8 of P0 to P3 and then through the top's own ``ring_clk`` flops.
* Each chain stays in one clock domain, so no lock-up latch is needed between clocks. No chain ends on the first
  stage of a synchronizer.
* Within a domain the flow takes the flops clock gate by clock gate, and by placement inside each gate's group.
  A shift between two branches of the tree sees the branches' skew and their derate, and the first chains, in
  placement order alone, crossed branches at 2,631 of the partition's 5,001 links (3,612 of 6,315 at the top)
  and took most of the hold buffers. Ordered by gate, 21 links cross at the partition and 20 at the top.
* The scan ports are declared in the RTL with outputs tied low, and the chains are inserted by the flow.
* Clock gating uses ICG cells behind ``clock_gate``, with the test enable tied to ``scan_en`` and the reset
  ORed into the enable, so that gated state takes its reset. It gates the operand, bank command and write-data
  registers, each warp's window state and the spill data (drain output, refill buffer, spine registers, beat
  queues, cache write data, L1 port).

Chain lengths are measured after scan insertion, see the runs table.

Floorplan
---------

Utilization here is standard cells, taps and macros over the core area, as ORFS and the sign-off figures count
it. The project's own script measures it.

Partition
~~~~~~~~~

At 54%, 8 x 1,556 um2 of SRAM (12,448 um2) and about 2,700 um2 of cells need a core of about 28,000 um2. We
start at 170.64 x 164.16 um (28,012 um2, 54.1%) and derive the exact size from the first synthesis. The width
is a multiple of 0.432 um (site 0.054 um, M5 pitch 0.048 um) and the height a multiple of 0.54 um, so a mirrored
copy keeps its pins on track and its rows in step. Each 100 um2 of cells above the estimate adds about 185 um2
of core, which is about 1.1 um of height.

The SRAMs block M1 to M4 and the partition stops at M5, so a net in a bank channel can leave only at the
channel's ends. Each fakeram7_64x256 (33.25 x 46.8 um) has its pins on M4 along its west edge, the read data
from 0 to 12.3 um, the write data from 19.5 to 31.8 um, and the address and controls near the top. The floorplan
follows the pins:

* Two macro rows, banks 0 and 1 above and banks 2 and 3 below, every macro in R0 or MY. Macro origins are
  placed at y multiples of 2.16 um, the common step of the rows and the M4 pitch, so every pin sits on a track.
* Each row holds two facing pairs. The west pair holds the low halves of the row's two banks and the east pair
  their high halves, the even bank's macro in MY and the odd bank's in R0, with their pins in a shared vertical
  channel of about 16 um. Two pairs take 2 x (2 x 33.25 + 16) = 165 um of the 170.64 um width.
* Every operand bit then finds its four banks in one column, and the four-bank mux sits under that column. The
  first layout had each bank as one facing pair (low half MY, high half R0). Its global route overflowed by 47,896,
  because every operand bit had to gather its banks from both columns and about 1,024 read-data nets crossed
  every vertical cut of the bands. The half-column arrangement read 9,628 on the same netlist.
* The read data leave at the south end of the channel and the write data and commands at the north end. Each
  end carries about 520 nets (512 read, or 512 write data with the bank's address and controls).
* A 16 um channel end has 444 M3 and 333 M5 tracks, 777 in all, so each end is filled to about 67%. With every
  net at one end of a 14 um channel, that end had to take about 1,035 nets on 679 tracks.
* The first routes found the lower row's read pins to be the limit. Run rbg's detailed route stopped at 4,074
  violations after four passes. Of these, 1,134 lay within 2 um of the lower row's read pins and 1,068 within
  2 um below the lower row, where the read data turn from the channel into the south band, and most of them
  were on the lower banks' own read data. Turning one macro of each pair to MX, so that its read data leave at
  the north end, cost 6,257 of overflow (run flip), and is not taken.
* Each of a macro's 256 read pins needs a vertical track of its own between its pin and the channel's end, since
  the via of a lower pin would cut the wire of a higher one. The half of a channel beside one macro has about 225
  M3 and 169 M5 tracks, so the escape fills about 65% of them before any other net. The channels therefore hold
  no rows. The row halo reaches 8.64 um from each macro's sides, across the whole 16.2 um channel, so no cell,
  tap, rail or rail via takes a track between the pin columns. Above and below each macro row the halo is 2.16
  um, four row pairs, so that the read data turn into the bands over rows without cells. On run rcf this
  cleared the channels and cut the markers below the lower row by 30%, and the route still stopped at 3,627
  violations after four passes, most of them M4 beside the read pins, where the kit's view allows planar
  access only. The partition's route stays open on this point.
* The SRAMs' input and hold buffers stand in the bands at the channel ends. At five buffers for each of the
  2,112 data and control inputs they need about 530 um2, against about 10,500 um2 of rows in the bands.

The synthesized netlist set the core at 170.64 x 184.68 um, and the 91.08 um of height that the macro rows leave
form three bands. Over the macros there are no horizontal tracks, so every horizontal net of the partition runs
in a band, on M2 (six tracks a row) and M4, about 43 tracks per um.

==========  ========  ========================================================  ===========  ========
band        height    holds                                                     peak nets    tracks
==========  ========  ========================================================  ===========  ========
north       26.64 um  I registers, window state, T, the registers of banks      about 610    about 1,150
                      0 and 1
street      35.28 um  the registers of banks 2 and 3, refill buffer, spill      about 770    about 1,520
                      port registers, ring node
south       29.16 um  read data of all banks, four-bank mux, drain mux,         about 1,300  about 1,250
                      operand registers
==========  ========  ========================================================  ===========  ========

* North band. Each write-back bit feeds the column of its own half, so the number of nets that cross the band's
  middle follows the order of the ``writeback_`` pins. The write bus for banks 2 and 3 runs down over the upper
  row on M5.
* Street. The read data of banks 0 and 1 leave their channels and run down over the lower row on M5 to the mux
  under their column. The write nets of banks 2 and 3 gather into their channels.
* South band. The four-bank mux of each half sits under its column. The muxed operand bits reach the port
  registers, which the pin placer puts near their pins along the south edge, so the number of nets that cross
  between the columns after the mux follows the order of the operand pins.
* The drain beat is selected from the bank read data beside the operand mux and taken up the west side on M5
  to the spill output register at the street, the only register on that path.

The peak net counts of the table were estimated for the first arrangement, where they came to about 90% of the
horizontal tracks of the start outline and the route overflowed. They were not counted again for the half-column
arrangement. The bands are the partition's main routing risk, and the partition's
global-route congestion report is the check.

Pins and layers:

* The north edge carries ``dispatch_``, ``writeback_`` and ``call_`` on M5.
* The south edge carries ``operand0_`` and ``operand1_`` on M5.
* The west edge (the spine side in R0) carries ``spill_`` on M4 at the street, with ``ring_``, ``scan_`` and
  the clock and reset pins near it.
* Signals on M2 to M5. Supply on M1 and M2 rails and M5 straps over the whole block, SRAMs included. The M5
  straps are the supply pins. M6 and above stay free for the top.
* The pins are frozen at the positions of run rbge, to which the top is routed, so the outline and the pins of
  the partition's abstract stay as they are while its inside changes.

Top
~~~

The outline is about 4.2:1. We start at 771.12 x 181.98 um. West to east it holds P0 (MY), P1 (MY), the spine,
P2 (R0) and P3 (R0). Channels between neighbours and to the die edge are at most 10 um, so the die is at most
20 um taller than a partition.

==================================  ==========================================
item                                start value
==================================  ==========================================
east-west channels (6)              4.536 to 4.968 um (about 11 x 0.432)
spine                               60.048 um (139 x 0.432)
south and north channels            8.64 um and 9.18 um
partition x (lower left)            4.97, 180.36, 420.34, 595.73 um
spine x                             355.54 to 415.58 um
==================================  ==========================================

* R0 copies sit at x multiples of 0.432 um. An MY copy sits 0.216 um past such a multiple, which puts its
  mirrored M5 pins back on the tracks. The floorplan script computes the final positions from the partition's
  size and checks the pin tracks.
* The spine holds the spill cache as two facing pairs of fakeram_256x128 (16.72 x 84 um, pins along the whole west
  edge), stacked north to south over 168 um. The pair channel is kept under 10 um, since its nets leave on M5
  to M7 over the macros. Beside the pairs are the spill engine, the spine-side spill registers (P0 and P1 on the
  west, P2 and P3 on the east), the slot table, the L1 port registers at the south end and the top's ring node.
* Dispatch pins on the north edge above each partition and operand pins on the south edge below it, each on M5
  in line with the partition's own pin. ``mem_`` pins on the south edge at the spine, ``ring_in`` on the west
  edge and ``ring_out`` on the east edge. Clock, reset and scan ports on the north edge at the spine.
* The spill buses of P0 and P3 cross the inner partition on M6, about 190 to 210 um from pin to spine
  register, against 10 to 35 um for P1 and P2. Both are registered at both ends and meet one budget. P0's bus
  uses about 21% of the M6 tracks over P1.
* Signals on M2 to M7, with only M6 and M7 over the partitions. Over the spine, signals use M6 and M7 as well,
  since the cache SRAMs block M1 to M4 and leave no other horizontal layer across their column. Supply straps on M8 and M9, with via stacks
  through M6 and M7 onto the partitions' M5 straps.

Budgets
-------

Port budgets are delays outside the level, counted from the mean clock arrival at the registers. What is left
inside is the period less the outside delay and the 30 ps setup uncertainty. The partition's core_clk budgets
below are those of the rebudget after the first flat run (Partition port budgets), and the bullets give the
reasoning of the start set, which was 550, 620, 680 and 750 ps each way on the spill port.

===================================  ====================  ===================  =================
item                                 top (specification)   partition            inside partition
===================================  ====================  ===================  =================
north inputs                         500 ps                620 ps               600 ps
north outputs (ready)                500 ps                550 ps               670 ps
south outputs                        560 ps                610 ps               610 ps
spill port, inputs                   inside the top        760 ps               460 ps
spill port, outputs                  inside the top        360 ps               860 ps
L1 port, each way                    625 ps                -                    -
ring, each way                       4 ns                  5.5 ns               4.47 ns
minimum delay, partition inputs      -                     0                    -
uncertainty                          setup 30, hold 8 ps   same                 -
OCV                                  5%                    same                 -
static IR drop                       3% per rail, top 2%   1%                   -
===================================  ====================  ===================  =================

* Spill port. 1,250 - 750 - 30 leaves 470 ps inside. The 750 ps outside cover the spine register's clock to
  output, the outer bus over the inner partition and the offset between the top's clock and the partition's.
  About 210 um of M6 is some 2.5 kohm and 37 fF at the platform's RC, about 50 ps of wire delay, with a buffer
  at each end. An inside share of 500 ps would leave nothing for the uncertainty.
* Ring. 10 - 5.5 - 0.03 leaves 4.47 ns inside each partition. A hop from P0 to P1 then has two insides of
  4.47 ns and about 1 ns for the top's wire, within 10 ns. The die's 4 ns outside leave the top 1.5 ns for the
  wire between the die edge and P0 or P3.
* North and south outputs. The top allows 1,250 - 560 - 30 = 660 ps from the register to the south die pin.
  The partition takes 540 ps of it and leaves 120 ps for the top's wire and the top's clock insertion to the
  partition pin. The ready outputs leave the same 120 ps (720 against 600 ps).
* North inputs. A later clock at the partition's registers helps its inputs, so they need only the short wire
  from the die pin above, and 550 ps leave it 50 ps.
* Minimum 0 on every partition input. At FF the spine register's clock to output and a short wire are shorter
  than the partition's insertion, and refill inputs would miss hold by about 45 to 75 ps if the budget hid it.
  With 0 the partition repairs hold once inside, for every instance and both orientations.
* IR drop. The drops of the two levels add at the partition's M5 pins. The partition's own grid is short and
  takes 1%, and the top's M8 and M9 mesh carries the whole die's current and takes 2%. Each partition strap's
  current enters at the strap's middle, so the top puts one M8 pair 0.2 um apart either side of that line and
  eight cut rows in every V5 to V7 stack, which costs about 0.6 um of M6 at each stack.

The partition budgets are rebudgeted once after the first flat run with extracted parasitics, and each
instance's port slacks are recorded before and after. There is no per-instance exception. Rebudget and port
slacks, see the runs table.

Sizes and margins
-----------------

The cell counts below were planned from the register count of each unit.

=====================================================================  ===============
partition group                                                        cells
=====================================================================  ===============
registers (skid buffers, write data, operands, window, spill, ring)    about 5,000
datapath muxes (operand, drain, write data, skid buffers)              about 6,000
translate, arbitration, call machine, sequencer, ring control          about 3,500
buffers (SRAM input hold, bus fanout, clock tree)                      about 7,500
total                                                                  about 22,000
=====================================================================  ===============

* The 2,700 um2 of cell area rests on about 5,000 scan flops at 0.365 um2 (SDFHx1, about 1,800 um2) and the
  rest at about 0.05 um2 each.
* The buffer line is the most uncertain. The SRAMs of a partition have about 2,100 data and control inputs,
  and five hold buffers for each would alone be more than 10,000 cells.
* The top was planned at about 16,000 cells of its own, with some 4,800 registers (spill registers, cache data,
  L1 port, slot table, depth counters, ring), about 2,800 hold buffers for its 556 SRAM inputs and the rest in
  logic, repeaters and the clock tree.
* Unique cells are about 38,000, and about 104,000 are placed with the four partitions.

The first figures from the RTL were estimates from Yosys and ABC mappings, without placement, scan, hold
buffers or clock tree. The flow then gave the figures in the second table (runs base of both levels, see the
runs table). We correct the planned sizes to them: about 34,300 placed cells per partition and 22,200 of the
top's own at synthesis, so about 168,000 placed cells in all (4 x 34,315 and the top's 30,400 at global placement), against the first estimate
of 104,000. Nothing was added to reach a size, and ``BANKS`` stays 4.

=============================================================  ======  ============  ==========
mapping                                                        cells   flops         cell area
=============================================================  ======  ============  ==========
partition, Yosys generic synthesis                             18,977  -             -
partition, ASAP7 RVT at SS, ``dfflibmap`` and ``abc -D 1250``  25,588  5,010         3,393 um2
partition, the same with the ORFS ``abc_speed`` script         29,066  -             3,554 um2
top's own logic, Yosys generic synthesis                       17,040  about 6,300   -
=============================================================  ======  ============  ==========

=================================  ======================  ======  ==========================
flow figure                        cells                   flops   note
=================================  ======================  ======  ==========================
partition, first synthesis         30,770                  -       SLVT 14.1%
partition, synthesis of run base   31,025 with 8 SRAMs     5,010   SLVT 13.6%
partition, placed (run base)       34,315 and 3,074 taps   5,010   SLVT 8.5%, 53.7% utilization
top, synthesis of run base         22,151 with 8 macros    6,300   partitions as black boxes
=================================  ======================  ======  ==========================

* The ASAP7 mapping holds 21 clock gates and the 8 SRAMs, and its flop count matches the plan. Its cell area,
  SRAMs excluded, is already 700 to 850 um2 above the floorplan's start value, about 7 to 9 um of height by the
  floorplan's rule before scan flops and hold buffers. The exact size follows the flow's first synthesis.
* The top has more flops than the planned 4,800, and the depth table with its three 32-way read ports takes
  about 3,300 of its generic cells. A placement-only timing trial of the top's own logic (RVT, SS, ideal clocks)
  gave a worst setup slack of +32 to +67 ps.

The critical stage is O. At SS the SRAM read is 218 ps plus the 10% derate (240 ps), and the upper banks' data
travel about 100 um of M5 to the south band. With two mux levels, setup and the 30 ps uncertainty, we expect
about 500 ps of the 1,250 ps. In T the grant logic sets the depth, since the bank needs only a 2-bit subtract.

=================================================  ==============  ==============
SRAM power for IR (specification)                  power           at 0.7 V
=================================================  ==============  ==============
partition, 8 x 2.0 mW                              16 mW           22.9 mA
spill cache, 4 x 2.5 mW                            10 mW           14.3 mA
die, SRAMs only                                    74 mW           106 mA
=================================================  ==============  ==============

At 0.7 V the partition's 1% is 7 mV, or 0.31 ohm for its SRAM current alone. The top's 2% is 14 mV, or about
0.13 ohm for the SRAM current of the whole die, and less once the logic is added. In the top's IR analysis
each ``rf_partition`` instance draws its full power, SRAMs and the workload's logic, at its M5 supply pins. The
logic share comes from the workload run. SLVT stays at most 25% of the cells at each level.

Verification
------------

The specification and a Python reference model come before the RTL. The top-level testbench is self-checking,
covers every partition instance and is written from this plan and the Cedaredge-RF interface. Its twelve runs
(``test=`` workload, conflicts, calls, spill, cache, backpressure, drains, forced, ring, reset_core, reset_ring,
reset_both) pass under ``signoff run --only lock,design,bench`` at both levels. A run can hold a list of tests,
each started from its own reset, so that the reset_core run also holds reset_ready (no ready output high at an
edge at which the logic behind it is in reset) and the top's cache run also holds evict_rebase (no L1 write into
a spill area that ``SPILL_BASE`` no longer names). The workload run measures
``FIGURE warp_instructions_per_kcycle``, the least over the four partitions in a window free of conflicts and
spills, and gives the activity for power. The Cedaredge-RF design review lists the run that covers each finding.

The project's own scripts cover the scan shift through every chain, a four-state Icarus run in which no control
output is unknown after reset, flat timing across both levels, utilization, channel widths, the SLVT share, macro
count and orientation, pin sides and layers.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models in ``model/murphi`` are run by ``make model`` outside CI. Each rumur verifier is compiled with
``-O2 -mcx16`` and limited to five minutes, with its output under ``build/model``. The target fails unless both
models pass and each old rule below stops on its own property. Cover statements fail a model that misses one of
its collisions, such as a refill that hits a slot under eviction or a forced beat ahead of operand traffic. Data
is checked with one marked value, since no control decision depends on it.

* ``spill_protocol`` holds the messages between the partitions, the engine, the cache slots and the L1, and a
  message that the receiver's state does not expect is an error. It checks slot ownership and busy counts, one
  live copy of each frame, refill data, L1 reads only after the eviction's writes, refusals only at the depth
  limits, no eviction write once nothing is spilled, deadlock and a return to idle. The choices made by policy and the L1 delays are left free, and one
  core reset can occur in any state.
* ``window_pipeline`` is the partition cycle by cycle, from the skid entries and T to the refill buffer and the
  call machine. It checks that every read returns the last write-back of its register transferred at or before
  it, that no port gives two operands in a cycle, the drained beats and the windows at every ``call_ready``, the
  forcing bound, deadlock and a return to idle.

============================  =====================  ==================================  ====================
item                          ``spill_protocol``     ``window_pipeline``                 design
============================  =====================  ==================================  ====================
partitions, warps             2, 1 each              1, 2 (warp 0 calls, warp 1 reads)   4, 8 each
cache slots, spill depth      2, 2                   -, 1 frame                          16, 256
frame                         2 beats                1 or 2 registers, 3 deep            1 to 16 registers
region and banks              -                      4 rows, 1 or 2 banks                32 rows, 4 banks
forcing bound                 -                      1 cycle                             16 cycles
refill buffer                 -                      1 entry, index order                4 entries, any order
============================  =====================  ==================================  ====================

Beyond these sizes, ``spill_protocol`` leaves out a return that names another size than the drained one, the
cache pair arbitration (every order of slot accesses is taken instead), the address arithmetic, the ring
registers and levels that leave reset in different cycles. ``window_pipeline`` leaves out a second calling warp,
write-backs of warp 1, calls of size 0 or over 16, a dispatch without reads, reset, and the bounds on operand
latency and ``call_ready``. In a forced cycle it lets requests held in T use other banks after the beat, while
the RTL holds the whole group, and it has not been run with the RTL's rule.

Results of one run of ``make model`` (passing runs on two threads, old rules on one), about five minutes with
one of them for compiling:

=============================  ===========  ===========  ========  ==================================
run                            states       rules fired  time      result
=============================  ===========  ===========  ========  ==================================
spill protocol                 38,990       131,059      1 s       pass
window pipeline, 1 bank        1,232,595    3,205,764    165 s     pass
window pipeline, 2 banks       380,162      1,569,130    60 s      pass
old slot rule, refill frees    2,800        7,250        < 1 s     counterexample 1, 16 steps
old slot rule, eviction frees  2,260        5,647        < 1 s     counterexample 2, 14 steps
old eviction rule              29,117       88,207       1 s       counterexample 5, 31 steps
old hold rule                  50,662       106,455      2 s       counterexample 3, 6 cycles
skid heads taken one by one    54,552       108,361      2 s       counterexample 4, 6 cycles
=============================  ===========  ===========  ========  ==================================

Every check was seen to fail once on a seeded fault, except the port check of the window pipeline, which holds
by construction under the strict hold. Each old rule is a constant in its model (``SLOT_RULE``, ``HOLD_RULE``,
``SKID_RULE``, ``EVICTION_RULE``). The eviction rule applies with the current slot rule only, because the old
slot rules keep no busy count. The model has no cycles, so the discarded cache reads of a dropped eviction and a
lookup in the cycle in which an eviction starts are left to the bench. A copy of the current rule without the
held last refill beat also stops on the new property.

===  ======================================================  =====================================================
no.  trace of the old rule                                   bench test
===  ======================================================  =====================================================
1    A refill frees a slot under eviction while the L1       ``test=cache``: full cache, L1 held from the start of
     takes nothing, and a waiting drain of another           an eviction, refill of that frame while another
     partition is opened into it.                            partition's drain waits
2    Only the eviction frees a slot. A refill from the       ``test=cache``: churn of drains and refills at reused
     cache leaves it valid, and a new drain at the same      depths, with ``SLOT_VALID`` counted against the cached
     depth gives two valid slots with one tag.               frames
3    A later write-back of r0 enters T beside held reads     ``test=conflicts``: the review's sequence, a held read
     of r0 and wins the bank, so both reads return it.       1 against a write-back of its register one cycle later
4    With T held by a split of warp 1, warp 0 dispatches a   ``test=conflicts``: a split of warp 1 holds T, a read
     read of r0 and then writes back r0 alone. T takes       of warp 0 follows, then a lone write-back of its
     both heads and the read returns the new value.          register; the read must return the old value
5    A refill takes a frame under eviction before the L1     ``test=evict_rebase``: L1 held from the eviction's first
     has taken a write. The eviction goes on after the       write, refill of that frame, all returns, then
     return, and writes the spill area while every depth     ``SPILL_BASE`` moved once every register reads 0; no
     is 0 and no slot is valid.                              L1 request may address the old area
===  ======================================================  =====================================================

The test of counterexample 4 failed in every partition on a copy of the RTL with one skid buffer per port and T
taking whichever heads were valid, and passes on the RTL.

The models also fixed points that the documents left open, and the RTL takes them as stated above: the strict
hold and the grouping by transfer cycle, nothing taken from I in a forced cycle, a refilling return that writes
the window only at completion, and the slot rules, with an immediate refusal at the depth limit.

The RTL was frozen at commit abcc094 and changed once since, at fb8fab2, for two defects at the ports that
failing tests show (``reset_ready`` and ``evict_rebase``): the ready outputs in the first cycle of a core reset,
and an eviction whose frame a refill takes. The misses of the layouts lie in the floorplan, the clock trees and the
routing. A later RTL change needs a reason from a report, a review or a failing test. Coverage (``signoff run
--only coverage``, 90% of lines and branches at each level) runs in CI from the freeze.
