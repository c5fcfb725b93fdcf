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
partition       ``rf_partition``  4, one hardened block                     22,000                  8 x fakeram7_64x256
top             ``cedaredge_rf``  1                                         16,000 of its own       4 x fakeram_256x128
==============  ================  ========================================  ======================  ==================

The ports, handshakes, registers and resets of both levels are fixed in the Cedaredge-RF interface. This plan
says how the behaviour is built and why. Where the two differ, the interface is the contract.

``BANKS`` is 4. It must be a power of two, because the T stage has no time for a modulo, so only 4 and 8 are
open. The 36 SRAMs of the design (4 x 8 in the partitions and 4 in the spine) fix it at 4, since 8 banks would
need 68. The first synthesis gives the partition's cell count at ``BANKS`` = 4. Measured at the first
synthesis, see the runs table.

Partition
---------

Units
~~~~~

=====================================  =====  ==================================================================
unit                                   stage  contents
=====================================  =====  ==================================================================
north ingress                          I      two-entry skid buffers on ``dispatch_`` and ``writeback_``
window state and call machine          -      ``base`` and start map of each warp, the call and return machine
translate and arbiter                  T      base select, bank and row subtract, bank and port grants, held reads
banks                                  B, O   ``BANKS`` pairs of fakeram7_64x256 behind ``sram_64x256``
write-data and command registers       T      per macro row, loaded in T and applied to the SRAM pins in B
operand mux and operand registers      O      four-bank mux onto two 512-bit ports, tags and valids
drain and refill sequencer             T, O   beat mask of the open drain, drain mux, two-entry refill buffer
ring node                              ring   four ring stages, the crossing into ``core_clk``, the registers
=====================================  =====  ==================================================================

The ``call_`` inputs have no skid buffer. A call is read on the pins while ``call_valid`` is high, and
``call_ready`` is a registered one-cycle pulse given when the window state is final. A skid buffer would give
ready before the partition knows whether a drain or refill is needed.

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
I      1     north port registers, with ``dispatch_ready`` and ``writeback_ready`` from flops
T      2     translate and arbitrate, bank command registers, write data and write select registers
B      3     write-data mux and command registers drive the SRAM pins, the SRAMs capture
O      4     SRAM read (218 ps, 10% derate), four-bank mux onto two ports, operand registers
=====  ====  ===========================================================================================

Counted from the cycle in which the request is transferred at the north pins (cycle 0), the operand leaves the
south pins in cycle 4. The operand latency is as follows.

===========================================================  ========
case                                                         cycle
===========================================================  ========
no conflict                                                  4
forced spill grant on the request, or read 1 of a split      5
read behind a split read on the same operand port            5
the same, with a forced spill grant falling on it            6
limit (the specification)                                    6
===========================================================  ========

T is one cycle by architecture. Its grant steers the next spill beat, so the sequencer's choice of beat and the
arbitration form a loop of one cycle. The write-data select is registered in T and applied in B, to keep its
fanout out of T.

The last two rows of the table leave no cycle in reserve for a request that follows a split. The interface
counts such a request as free of conflict, although it waits for its port. We therefore add no register to the
straight path, and the reserve cycle stays unspent unless the definition of a conflict is widened to cover a
read waiting on its port.

Arbitration
~~~~~~~~~~~

T considers, oldest first, the held reads, then the write-back and the dispatch at the heads of I, then the
eligible spill beat. Within one cycle of acceptance the order is write-back, read 0, read 1. These rules apply:

* Each bank is granted to at most one request per cycle. A request is never granted a bank while an older
  request waits for it, so requests on one bank go in the order of their acceptance at I.
* Each operand port gets at most one read grant per cycle, the oldest read of that port first. Without this
  rule a held read 1 and the next request's read 1 on another bank would reach port 1 in the same cycle.
* T has one held-read register per port. A dispatch leaves I when each of its reads is either granted or can
  take its port's held register. A write-back leaves I only when it is granted.
* Two reads of the same register in one dispatch take one bank grant, and the bank drives both ports.
* A spill beat takes a bank that no operand or write-back uses in that cycle. A drain beat is eligible only
  while its drain is open, and a refill beat only once it is in the refill buffer.
* If an eligible beat has had no grant for 16 cycles, T holds both north inputs for one cycle and grants the
  beat its bank ahead of everything, write-back included. Held reads may use the other banks in that cycle.
  Forced grants therefore come at least 17 cycles apart.

Operand outputs have no ready, because the consumer reserves room before it sends the request. The pipeline
after T never stalls, and the SRAM outputs need not be held. The outcomes where requests meet are listed in the
Cedaredge-RF interface, section Operand timing and arbitration.

Calls, returns, drains and refills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-level rules of calls and returns, and of drain and refill beats, are given in the Cedaredge-RF
interface, sections Calls and returns and Spill beats. The design's reasons are these:

* The call machine starts a call or return only when no entry of its warp is left in I or held in T. The
  dispatcher sends none after it, and the testbench asserts both rules. Write-backs owed to the caller are then
  never translated with the callee's base.
* A call drains the oldest resident frame, one frame at a time, until the callee fits. The current frame is
  never drained, since once it is the only frame at least 16 rows are free.
* ``call_ready`` follows the last drain beat, and a return's ``call_ready`` follows the last refill write. The
  callee's first write-back can then not overwrite a frame that is still being drained.
* A return names the caller's size, because the partition does not keep the sizes of spilled frames. Size 0
  is the outermost return, which lowers the base and asks for no refill. Any other return that needs a refill
  while the warp's spill depth is 0 completes with ``call_error``, since no such frame ever existed.
* A refused drain or refill completes the call with ``call_error``. Without it a call beyond the spill depth
  would never complete and would block the calls of every warp.
* A beat carries its index, because free banks decide the order in which a drain is read.
* The partition has at most one drain or one refill open, because its calls and returns are served one at a
  time. One spill beat at most is eligible in a cycle.

Calls and returns of one partition are served one at a time, so a long refill from the L1 also delays the other
warps' calls. We accept that, because the issue-rate target excludes spills and a window machine for each warp
would multiply the state. The limitation is stated in the Cedaredge-RF integration notes.

In a saturated workload a beat is granted at least every 17 cycles, so a 32-beat drain or refill takes at most
544 cycles of bank time. A free bank usually takes it far sooner.

Top
---

=====================================  ==================================================================
unit                                   contents
=====================================  ==================================================================
spill engine                           drains, refills and evictions, round robin, 32 depth counters
spill cache                            4 x fakeram_256x128 behind ``sram_256x128``, two pairs of 256 x 256 bits
slot table                             tag (partition, warp, depth, size), valid bit and busy count of 16 slots
spine-side spill registers             one set for each partition, registered both ways
L1 port                                ``mem_`` request and response registers
top ring node                          hop 2, with ``SPILL_BASE``, ``SPILL_STATUS``, ``SLOT_VALID``, ``DEPTH``
four ``rf_partition`` instances        P0 and P1 mirrored (MY), P2 and P3 in R0
=====================================  ==================================================================

The north and south ports of each partition pass through the top unregistered.

Spill engine and cache
~~~~~~~~~~~~~~~~~~~~~~

The engine opens one drain and serves one refill at a time, each round robin over the partitions that ask. It
keeps the spill depth of each of the 32 warps, which gives the L1 address of a frame as stated in the
Cedaredge-RF interface, section Spill engine and L1 port. Each warp owns 256 frames of 1 KB, so valid depths are
0 to 255. A drain is refused when the counter is 256, because a frame at depth 256 would land on the next warp's
frame at depth 0.

The cache holds 16 slots of 32 beats. Slot ``s`` uses rows ``(s mod 8) * 32`` to ``(s mod 8) * 32 + 31`` of
pair ``s / 8``, one row per beat, with the low 128 bits of a beat in one SRAM and the high 128 bits in the other.
The slot rules are these:

* A drain takes a slot that is neither valid nor busy. With none free, the engine first evicts the oldest
  valid frame to the L1, in index order.
* Each eviction or refill that reads a slot holds its busy count while it reads.
* A refill that hits reads the slot and removes it from the lookup when it starts. An eviction in progress
  goes on, and the slot is reused only when it is invalid and no longer busy.
* A refill that misses reads its beats from the L1 in index order. It reads only frames that are not in the
  cache, so its reads never pass a write of the same frame.
* Each pair serves one access per cycle, with drain writes first, then refill reads, then eviction reads.
  Drain writes come first because the drain has no back-pressure.

Freeing a slot at the end of a refill or an eviction alone would let a waiting drain overwrite it while the other
reader still reads it. The busy count is there to avoid that.

L1 port
~~~~~~~

The port carries eviction writes and the reads of refills that miss. The L1 is taken to answer in order and to
return the written data for a read after a write to the same address. Its side of ``mem_`` is reset by
``core_rst_n``, so no response is outstanding after a core reset. The Cedaredge-RF integration notes state both
rules.

Ring
----

The ring runs on ``ring_clk``, from ``ring_in`` at the die's west edge through P0, P1, the top's node, P2 and P3
to ``ring_out`` at the east edge. One ``ring_node`` serves each level.

* Each node delays every field by exactly four ring cycles, so a packet needs 20 cycles through the die.
* A node lowers the hop count of each valid packet by one and acts on a packet that arrives with hop 0. The
  four partitions then need no strap pins. P0, P1, the top, P2 and P3 answer to hops 0 to 4.
* A node acts on its own packet within its four cycles, so a read is answered in the packet that asked.
* The done bit is set only by the node that acted. A packet that finds the node's crossing busy, or its core
  side in reset, leaves with done as it came, and the ring master resends it. Every ring register gives the same
  result when a write is repeated.

The crossing into ``core_clk`` is a four-phase request and acknowledge with two-flop synchronizers behind
``synchronizer``. Counted from the ring edge that takes the packet, the access is answered in time:

===============================================================  =======  ========
step                                                             adds     total
===============================================================  =======  ========
request and packet fields registered on ``ring_clk``             0        0
crossing bound to the core side                                  1.25 ns  1.25 ns
two-flop synchronizer on ``core_clk``                            2.5 ns   3.75 ns
register access and acknowledge register                         1.25 ns  5 ns
crossing bound back to the ring side                             1.25 ns  6.25 ns
===============================================================  =======  ========

The acknowledge is stable 3.75 ns before the next ring edge. It is synchronized by the second ring edge after the
packet is taken, and the read data and done bit are loaded into the fourth stage at the edge after that. The
handshake then returns to idle across the same synchronizers. A node stays busy for at most seven ring cycles
after it takes a packet, so back-to-back packets to one node leave the second one refused.

Clocks and resets
-----------------

Clocking
~~~~~~~~

* ``core_clk`` has a period of 1.25 ns and ``ring_clk`` of 10 ns. They are asynchronous to each other and
  enter each partition on pins and the top on ports.
* The SDC declares no clock groups, because groups would remove the bound on the crossing paths.
* Every path between the two clocks gets ``set_max_delay -ignore_clock_latency`` of 1.25 ns, one ``core_clk``
  period, and ``set_false_path -hold``. The derivations in Ring and in Minimum reset lengths use that bound.
* The path from ``core_rst_n`` to the first stage of each reset synchronizer has the same bound.
* Scan shift (mode ``shift``) runs both clocks at 10 ns with ``scan_en`` at 1.
* The top's clock tree balances the partitions' registers against its own, using the clock-pin latency that the
  partition's routed abstract gives. The SRAM clock pins are balanced with the registers that feed them.

Resets
~~~~~~

Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. Each level
synchronizes ``core_rst_n`` into ``core_clk`` with ``reset_synchronizer``. ``ring_rst_n`` acts directly on the
ring pipeline, so a packet in the first cycle after it ends is taken, and it is synchronized only into
``core_clk``. Each reset also reaches the other domain's side of the crossing. Ports keep their valid and ready
low while the logic behind them is in reset.

What each reset does alone is stated in the Cedaredge-RF interface, section Resets. The reasons are these:

* A core reset is the only way to clear the window state. It leaves the SRAM contents as they are, since no
  frame is resident afterwards and no row is read before it is written.
* The L1 side of ``mem_`` is reset with the core, because responses still owed to a refill would otherwise be
  taken as new data.
* A ring reset lets the ring master restart the ring without disturbing shader traffic, and the registers keep
  their values, ``SPILL_BASE`` included.

The ``clock_gate`` wrapper ORs the level's synchronized reset into the enable, so that gated state takes its
reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset of minimum length must leave both sides of every crossing in their reset state before either side leaves
reset. Synchronizer latencies are taken as two periods of the receiving clock, since a sample lost to
metastability can only be the first one.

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
ring side's synchronizers, and sets the registered copy of the reset that feeds the core side.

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

A flop-driven output such as ``dispatch_ready`` goes low in the third or the fourth ``core_clk`` cycle after
``core_rst_n`` falls, the fourth when the synchronizer's first sample misses the edge.

Scan and clock gating
---------------------

* Full scan with muxed-D scan flops (SDFH), whose only output is QN. Every flop of a level is on a chain of its
  own clock.
* The partition has eight chains of ``core_clk`` flops (``scan_in[7:0]``) and one of ``ring_clk`` flops
  (``scan_in[8]``).
* The top has four ``core_clk`` chains and one ``ring_clk`` chain. Top chain N (0 to 3) runs through chains 0 to 7
  of partition N in order and then through the top's own ``core_clk`` flops of chain N. Chain 4 runs through
  chain 8 of partitions 0 to 3 and then through the top's own ``ring_clk`` flops.
* Each chain stays in one clock domain, so no lock-up latch is needed between clocks. No chain ends on the first
  stage of a synchronizer.
* The scan ports are declared in the RTL with outputs tied low, and the chains are inserted by the flow.
* Clock gating uses ICG cells behind ``clock_gate``, with the test enable tied to ``scan_en`` and the reset
  ORed into the enable. The gated groups are the operand registers, the bank command and write-data registers,
  the spill data registers and the window state.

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
* Each bank is a facing pair, the low half in MY and the high half in R0, with their pins in a shared vertical
  channel of about 16 um. Two pairs take 2 x (2 x 33.25 + 16) = 165 um of the 170.64 um width.
* The read data leave at the south end of the channel and the write data and commands at the north end. Each
  end carries about 520 nets (512 read, or 512 write data with the bank's address and controls).
* A 16 um channel end has 444 M3 and 333 M5 tracks, 777 in all, so each end is filled to about 67%. With every
  net at one end of a 14 um channel, that end had to take about 1,035 nets on 679 tracks.
* The channels get a soft placement blockage, so that only the hold and input buffers of the SRAM pins are
  placed there. At five buffers for each of a bank's 528 data and control inputs they need about 150 um2.

The 70.56 um of height that the macro rows leave form three bands. Over the macros there are no horizontal tracks, so
every horizontal net of the partition runs in a band, on M2 (six tracks a row) and M4, about 43 tracks per um.

==========  ========  ========================================================  ===========  ========
band        height    holds                                                     peak nets    tracks
==========  ========  ========================================================  ===========  ========
north       16 um     I registers, window state, T, the registers of banks      about 610    about 690
                      0 and 1
street      20 um     the registers of banks 2 and 3, refill buffer, spill      about 770    about 860
                      port registers, ring node
south       34.5 um   read data of all banks, four-bank mux, drain mux,         about 1,300  about 1,480
                      operand registers
==========  ========  ========================================================  ===========  ========

* North band. Every write-back bit must reach both bank columns, so about 512 nets cross its middle. The
  write bus for banks 2 and 3 runs down over the upper row on M5.
* Street. The read data of banks 0 and 1 leave their channels and spread over the lower row on M5, about 40%
  of its tracks there. The write nets of banks 2 and 3 gather into their channels, and the refill beats cross to
  the east column.
* South band. Each operand port needs the data of all four banks, which sit in two columns. With the port 0
  registers under the west column and the port 1 registers under the east column, about 1,024 nets still cross
  between the columns.
* The drain beat is selected beside the operand mux, registered there, and taken up the west side on M5 to the
  spill output register at the street.

These estimates put the bands at about 90% of their horizontal tracks. They are the partition's main routing
risk, and the partition's global-route congestion report after placement is the check. If a band overflows, the
band heights are moved first. Pairing the same half of two banks in each facing pair would remove the crossings of
the north and south bands, but it changes the reviewed floorplan and would need its own review.

Pins and layers:

* The north edge carries ``dispatch_``, ``writeback_`` and ``call_`` on M5.
* The south edge carries ``operand0_`` under the west bank column and ``operand1_`` under the east one, on M5.
* The west edge (the spine side in R0) carries ``spill_`` on M4 at the street, with ``ring_``, ``scan_`` and
  the clock and reset pins near it.
* Signals on M2 to M5. Supply on M1 and M2 rails and M5 straps over the whole block, SRAMs included. The M5
  straps are the supply pins. M6 and above stay free for the top.

Top
~~~

The outline is about 4.2:1. We start at 771.12 x 181.98 um. West to east it holds P0 (MY), P1 (MY), the spine,
P2 (R0) and P3 (R0). Channels between neighbours and to the die edge are at most 10 um, so the die is at most
20 um taller than a partition.

==================================  ==========================================
item                                start value
==================================  ==========================================
east-west channels (6)              4.752 um (11 x 0.432)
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
* Signals on M2 to M7, with only M6 and M7 over the partitions. Supply straps on M8 and M9, with via stacks
  through M6 and M7 onto the partitions' M5 straps.

Budgets
-------

Port budgets are delays outside the level, counted from the mean clock arrival at the registers. What is left
inside is the period less the outside delay and the 30 ps setup uncertainty.

===================================  ====================  ===================  =================
item                                 top (specification)   partition            inside partition
===================================  ====================  ===================  =================
north inputs                         500 ps                550 ps               670 ps
north outputs (ready)                500 ps                620 ps               600 ps
south outputs                        560 ps                680 ps               540 ps
spill port, each way                 inside the top        750 ps               470 ps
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
  takes 1%, and the top's M8 and M9 mesh carries the whole die's current and takes 2%.

The partition budgets are rebudgeted once after the first flat run with extracted parasitics, and each
instance's port slacks are recorded before and after. There is no per-instance exception. Rebudget and port
slacks, see the runs table.

Sizes and margins
-----------------

The cell counts below are estimates from the register count of each unit. Cells at first synthesis, measured at
the first synthesis, see the runs table.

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
* The top has about 16,000 cells of its own, with some 4,800 registers (spill registers, cache data, L1 port, slot
  table, depth counters, ring), about 2,800 hold buffers for its 556 SRAM inputs and the rest in logic, repeaters
  and the clock tree.
* Unique cells are about 38,000, and about 104,000 are placed with the four partitions.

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
covers every partition instance and is written from this plan and the Cedaredge-RF interface. Its workload
run measures ``FIGURE warp_instructions_per_kcycle``, the least over the four partitions in a window free of
conflicts and spills, and gives the activity for power. Each finding of the design review and the test or run
that covers it is listed in the Cedaredge-RF design review.

Two Murphi models are run by ``make model`` outside CI:

* ``spill_protocol`` models the drain, eviction, refill from the cache or the L1 and slot reuse, as messages
  between partitions, the engine and the L1, at the smallest size at which requests collide. A message that a
  state does not expect is an error.
* ``window_pipeline`` models the partition cycle by cycle, with T reading the window state and calls and
  returns writing it later, including only the stalls and bypasses stated here.
* Both check ownership, data, order and deadlock. Every counterexample becomes a bench test.

Model-checking results, and the decisions their writer had to make, are entered here after ``make model`` has
run. Not run yet.

The project's own scripts cover the scan shift through every chain, a four-state Icarus run in which no control
output is unknown after reset, flat timing across both levels, utilization, channel widths, the SLVT share, macro
count and orientation, pin sides and layers.

RTL freeze is not reached yet. The runs table records it.
