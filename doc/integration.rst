Cedaredge-RF integration notes
==============================

Cedaredge-RF (``cedaredge_rf``) is the register window file of one ray-tracing shader core. It serves four
16-lane sub-cores, each through its own dispatch ports on the north edge and operand ports on the south edge, and
it spills register frames to the L1 through one 256-bit memory port at the south edge of its spine. Its
configuration and status registers are reached over a register ring on its own clock, which enters at the west
edge and leaves at the east edge. The ports and registers are specified in the Cedaredge-RF interface, and the
design in the Cedaredge-RF plan.

The block is not signed off yet. These notes give what the chip must provide and what it can rely on.

Clocks
------

=============  ========  ==========================================================================
clock          period    notes
=============  ========  ==========================================================================
``core_clk``   1.25 ns   every port except the ring is synchronous to it
``ring_clk``   10 ns     the ring ports and ``ring_rst_n``, asynchronous to ``core_clk``
=============  ========  ==========================================================================

The two clocks need no phase or frequency relation. Both must run whenever either reset is asserted, because
every flop has a synchronous reset and each reset is passed to the other clock's side of the ring crossing. In
scan shift both clocks run at 10 ns.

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
* While a core reset is in effect, and for two or three ``core_clk`` cycles after ``core_rst_n`` rises, every
  ``core_clk`` valid and ready output of the block is low. A ready output goes low in the third or fourth
  ``core_clk`` cycle after ``core_rst_n`` falls.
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
when it starts, so it must not be changed while any frame is spilled.

Eviction writes and the reads of refills that miss the cache take turns on the port. The block lowers
``mem_response_ready`` when its refill beat queue is nearly full.

Dispatcher
----------

Each sub-core's dispatcher must keep these rules. The first three are those of the Cedaredge-RF interface,
section Calls and returns, which the testbench asserts.

1. Present a call or return of warp ``w`` only after every dispatch and write-back of ``w`` that it depends on
   has been transferred.
2. From presenting a call or return of ``w`` until its ``call_ready``, transfer no dispatch or write-back of
   ``w``. Other warps are free.
3. Use only registers below the current frame's size.
4. Hold the fields of a call or return stable while ``call_valid`` is high, until ``call_ready``.
5. Name the caller's own frame size in a return, and 0 in the outermost return of a warp. A caller that was
   spilled is rebuilt from that size.

The operand outputs have no ready. The consumer must reserve room for both operands of a request before it sends
it. Each operand carries the request's tag, and the two operands of one request can come in different cycles.
``call_error`` with ``call_ready`` means that the call or return completed without any change.

Calls and returns
~~~~~~~~~~~~~~~~~

Each partition serves its calls and returns one at a time, over all of its warps. A call that needs a drain, or a
return whose caller must be refilled from the L1, therefore delays the calls and returns of the other warps of
that sub-core until it completes. Dispatches and write-backs of the other warps are served as usual. The
issue-rate target excludes spills, and this limitation is intended.

Refill beats reach a partition at most one every second cycle, so a return whose 16-register caller is refilled
from the spill cache takes at least 64 cycles, and one refilled from the L1 longer.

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
  writes.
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
  partition chains ``2c`` and ``2c + 1`` of sub-core 0, then of sub-cores 1, 2 and 3, and then through the top's
  own ``core_clk`` flops of that chain to ``scan_out[c]``. Chain 4 runs through the ``ring_clk`` chain of sub-cores
  0 to 3 and then through the top's ``ring_clk`` flops.
* In scan shift both clocks run at 10 ns with ``scan_en`` at 1, and every clock gate passes the clock.
* The scan flops have only an inverted output, so a chain inverts at some cells. The pattern generator must take
  the polarity of each chain from the scan netlist.
* Chain lengths are measured after scan insertion and are not available yet.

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

Hand-off views
--------------

==================  ==============================================================  =============
view                content                                                         status
==================  ==============================================================  =============
GDS                 the assembled top with its four partitions                      not built yet
LEF                 abstract of the top, signal pins to M7, supply on M8 and M9     not built yet
Liberty             timing views at SS, TT and FF, one corner per file              not built yet
netlist             the top and the partition, with scan inserted                   not built yet
SPEF                extracted parasitics of both levels                             not built yet
SDC                 constraints of the functional and scan shift modes              not built yet
==================  ==============================================================  =============

A target of the repository's Makefile builds every view from a clean checkout. Each Liberty view is written in
a session of its own corner, so that the fast view carries the fast clock to output.
