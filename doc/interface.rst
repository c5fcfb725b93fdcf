Cedaredge-RF interface
======================

This note gives everything that is seen at the ports of the two levels, ``cedaredge_rf`` and ``rf_partition``, and at the registers reachable over the ring. It is written so that the testbench and the reference model can be built from it alone. The plan explains how the behaviour is built; where the two differ, this note is the contract.

Conventions
-----------

* Every port is synchronous to ``core_clk`` unless its table says ``ring_clk``. ``core_rst_n`` is asynchronous at the ports and is synchronized inside each level.
* A cycle is one period of its clock. A transfer on a valid/ready pair happens at the rising edge at which both are high. Cycle numbers count from the cycle in which a request is transferred, which is cycle 0.
* An input is sampled only at rising edges. Payload inputs must be stable while their valid is high and not yet taken. ``dispatch_valid`` and ``writeback_valid`` may fall before their transfer, which withdraws the offer.
* An output valid that has a ready (``mem_request_valid``, and ``spill_request_valid`` of the partition) stays high with its payload unchanged until it is taken, unless a core reset clears it.
* Payload outputs hold their last value while their valid is low. Before the first transfer after a reset their value is undefined. The ring is the exception, because it passes its fields through.
* ``BANKS`` is 4, so a warp's region has ``R = 8 * BANKS = 32`` rows. Numbers below are for ``BANKS = 4``.

Partition ports
---------------

North edge, from the dispatcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =====  =====  ===========================================================
port                            dir    width  meaning
==============================  =====  =====  ===========================================================
``dispatch_valid``              in     1      an instruction's operand request
``dispatch_ready``              out    1      request taken at this edge; a flop gated by the reset
``dispatch_warp``               in     3      warp 0 to 7
``dispatch_tag``                in     6      returned with each operand of the request
``dispatch_read0_enable``       in     1      operand 0 is wanted
``dispatch_read0_register``     in     4      register of operand 0, r0 to r15
``dispatch_read1_enable``       in     1      operand 1 is wanted
``dispatch_read1_register``     in     4      register of operand 1
``writeback_valid``             in     1      a result to write
``writeback_ready``             out    1      write-back taken at this edge; a flop gated by the reset
``writeback_warp``              in     3      warp
``writeback_register``          in     4      register
``writeback_data``              in     512    the 16 lanes of 32 bits, lane 0 in bits 31:0
``call_valid``                  in     1      a call or return is presented and held
``call_ready``                  out    1      one-cycle pulse: the call or return is complete
``call_error``                  out    1      high only with ``call_ready``: completed without effect
``call_warp``                   in     3      warp
``call_return``                 in     1      0 for a call, 1 for a return
``call_size``                   in     5      call: callee frame size, 1 to 16; return: caller frame size, 0 to 16
==============================  =====  =====  ===========================================================

South edge, to the operand collectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =====  =====  ===========================================================
port                            dir    width  meaning
==============================  =====  =====  ===========================================================
``operand0_valid``              out    1      one-cycle pulse for each read 0 that is served
``operand0_tag``                out    6      ``dispatch_tag`` of the request
``operand0_data``               out    512    the register's value
``operand1_valid``              out    1      the same for read 1
``operand1_tag``                out    6
``operand1_data``               out    512
==============================  =====  =====  ===========================================================

Operand outputs have no ready. The consumer reserves room for both operands before it sends the request.

Spill port, to the spine
~~~~~~~~~~~~~~~~~~~~~~~~

Names are as seen from the partition. At the top each partition's spill port is joined to the spill engine and has no top port.

==============================  =====  =====  ===========================================================
port                            dir    width  meaning
==============================  =====  =====  ===========================================================
``spill_request_valid``         out    1      a drain or refill request, held until taken
``spill_request_ready``         in     1      request taken at this edge
``spill_request_error``         in     1      valid with ``spill_request_ready``: the request is refused
``spill_request_refill``        out    1      0 for a drain, 1 for a refill
``spill_request_warp``          out    3      warp
``spill_request_size``          out    5      frame size in registers, 1 to 16
``spill_drain_valid``           out    1      a drain beat; never back-pressured
``spill_drain_index``           out    5      beat index: register ``index >> 1``, half ``index & 1``
``spill_drain_data``            out    256    half 0 is bits 255:0 of the register, half 1 bits 511:256
``spill_fill_valid``            in     1      a refill beat
``spill_fill_ready``            out    1      beat taken at this edge; a flop gated by the reset
``spill_fill_index``            in     5      beat index, as for a drain
``spill_fill_data``             in     256    beat data
==============================  =====  =====  ===========================================================

Every ``spill_`` output is driven by a flop at both levels, except that the ready outputs (``spill_fill_ready`` of the partition, ``spill_request_ready`` of the top) pass one gate with the level's synchronized reset. At the top every ``spill_`` input goes straight into a flop. In the partition, ``spill_request_ready`` and ``spill_fill_valid`` pass one gate and a mux before their flops.

Ring, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =====  =====  ===========================================================
port                            dir    width  meaning
==============================  =====  =====  ===========================================================
``core_clk``                    in     1      1.25 ns
``ring_clk``                    in     1      10 ns, asynchronous to ``core_clk``
``core_rst_n``                  in     1      active low, asynchronous at the pin
``ring_rst_n``                  in     1      active low, synchronous to ``ring_clk``
``ring_in_valid``               in     1      ``ring_clk``: a packet
``ring_in_write``               in     1      1 for a register write, 0 for a read
``ring_in_hop``                 in     3      node count to the target; the target sees 0
``ring_in_address``             in     8      register address in the target
``ring_in_data``                in     32     write data, or the slot for read data
``ring_in_done``                in     1      set by the node that acted
``ring_out_*``                  out           the same six fields, to the next node
``scan_en``                     in     1      shift enable, 1 in scan shift
``scan_in``                     in     9      chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
``scan_out``                    out    9      chain outputs
==============================  =====  =====  ===========================================================

The scan ports are declared in the RTL with ``scan_out`` tied low. Scan flops and chains are inserted by the flow.

Top ports
---------

==================================  ======  =====  =======================================================
port                                dir     width  meaning
==================================  ======  =====  =======================================================
``subcoreN_<north name>``           in/out         partition N's north ports, N = 0 to 3
``subcoreN_<south name>``           out            partition N's south ports
``mem_request_valid``               out     1      an L1 request
``mem_request_ready``               in      1      request taken at this edge
``mem_request_write``               out     1      1 for a write, 0 for a read
``mem_request_address``             out     32     byte address, 32-byte aligned
``mem_request_data``                out     256    write data
``mem_response_valid``              in      1      read data, one response for each read, in order
``mem_response_ready``              out     1      response taken at this edge
``mem_response_data``               in      256    read data
``core_clk``, ``ring_clk``          in      1      as at the partition
``core_rst_n``, ``ring_rst_n``      in      1      as at the partition
``ring_in_*``, ``ring_out_*``       in/out         as at the partition, at the die's west and east edges
``scan_en``                         in      1      shift enable
``scan_in``, ``scan_out``           in/out  5      chains 0 to 3 on ``core_clk``, chain 4 on ``ring_clk``
==================================  ======  =====  =======================================================

For example, partition 2's read port is ``subcore2_dispatch_valid`` and its first operand is ``subcore2_operand0_data``. The north and south ports of a partition pass through the top unregistered. Top scan chain ``c`` (0 to 3) runs from ``scan_in[c]`` through chains ``2c`` and ``2c + 1`` of partitions 0 to 3 in turn, then through the top's own ``core_clk`` flops to ``scan_out[c]``. Chain 4 runs through chain 8 of each partition, then through the top's ``ring_clk`` flops.

Register windows
----------------

Each warp ``w`` has a base ``base[w]`` (5 bits) and a frame-start map ``start[w]`` (32 bits, one per region row). After a core reset both are 0 for every warp: no frame is resident.

* The current frame runs from its start ``f`` up to ``base[w] - 1``, where ``f`` is the first set bit of ``start[w]`` found going down from ``base[w] - 1``, with wrap-around.
* Register ``r`` of the current frame is held in region row ``(base[w] - 1 - r) mod 32``. Registers at or above the frame's size must not be used.
* The free rows are those from ``base[w]`` up to, but not including, the oldest frame's start ``o``, the first set bit found going up from ``base[w]``, with wrap-around. With an empty map all 32 rows are free.
* The oldest frame's size is the distance from ``o`` up to the next set bit, or up to ``base[w]`` when no set bit lies between. A drain is only needed when at least two frames are resident.

Calls and returns
~~~~~~~~~~~~~~~~~

A call or return is presented by raising ``call_valid`` with its fields and holding them until the cycle in which ``call_ready`` is high. It is complete at that edge, and the next one can be presented in the following cycle. Calls and returns of all warps of one partition are served one at a time. The partition starts one only when no dispatch or write-back of that warp is waiting in its input buffers or held in arbitration, so it can take several cycles to start even when no spill is needed.

Rules for the dispatcher, which the testbench asserts:

1. Present a call or return of warp ``w`` only after every dispatch and write-back of ``w`` has been transferred.
2. From presenting a call or return of ``w`` until its ``call_ready``, transfer no dispatch or write-back of ``w``. Other warps are free.
3. Use only registers below the current frame's size.
4. Name in a return the size with which the caller's frame was called (0 for the outermost return).

A call of size ``s`` (1 to 16) for warp ``w``:

* If ``s`` rows are free, ``start[w]`` gets a bit at ``base[w]``, and ``base[w]`` moves up by ``s``. When no entry of ``w`` waits in the partition and no other call or return is in service, ``call_ready`` comes within 8 cycles of ``call_valid``.
* Otherwise the partition drains the oldest frame and tests again, until ``s`` rows are free. It requests each drain on the spill port and sends every beat of it, then clears the frame's start bit. ``call_ready`` comes after the last beat of the last drain.
* If the top refuses a drain, the call completes with ``call_error``. ``base[w]`` is unchanged and no callee frame is made. Frames drained before the refusal stay in the spill area.
* A call with size 0 or over 16 completes with ``call_error`` and changes nothing.

A return for warp ``w`` names the caller's size ``c``:

* With an empty map the return completes with ``call_error`` and changes nothing.
* ``c = 0`` is the outermost return. The current frame's start bit is cleared, ``base[w]`` goes to its start, and no refill is made.
* Otherwise the current frame's start bit is cleared and ``base[w]`` goes to its start ``f``. If another frame is still resident, it is the caller, and the return is complete.
* If no frame is left, the caller is refilled: the partition requests a refill of ``c`` registers, takes its ``2c`` beats into the rows below ``f`` (register ``r`` at row ``(f - 1 - r) mod 32``), and sets a start bit at ``f - c``. ``call_ready`` comes after the last refill write.
* If the top refuses the refill (the warp's spill depth is 0), the return completes with ``call_error`` and changes nothing. A refill with ``c`` over 16 does the same without asking the top. With the caller still resident, ``c`` is not used.

Spill beats
~~~~~~~~~~~

A frame of ``s`` registers moves as ``2s`` beats of 256 bits. Beat ``i`` carries half ``i & 1`` of register ``i >> 1`` of that frame, numbered as the frame's own registers. Beats go in any order, each index exactly once.

A drain request carries the warp and size. When the top takes it without error the drain is open, and the partition sends its ``2s`` beats on ``spill_drain_*``, with gaps where the banks are busy. The top takes every beat. The drain closes with its last beat, and the partition makes no other spill request before that.

A refill request carries the warp and the caller's size. When the top takes it without error, it sends ``2c`` beats on ``spill_fill_*`` under valid/ready.

Operand timing and arbitration
------------------------------

A dispatch in cycle 0 with no conflict gives each wanted operand in cycle 4. Each operand port gives its operands in the order of their requests. The order of requests on a bank is their order of transfer. Requests transferred in the same cycle go in the order write-back, read 0, read 1. The partition serves transfer cycles one at a time: a request of a later cycle waits until every request of the earlier cycles has been served, even where its bank is free. Each bank serves one request in a cycle, and each operand port gives at most one operand in a cycle. A request is in conflict when another request of the same cycle wants the same bank, or when it waits behind an older request that is still held. A stream is free of conflicts when none of its requests is in conflict.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  ================================================================================
case                                                       outcome
=========================================================  ================================================================================
read and write-back of one register, same cycle            The write goes first. The read returns the new value, one cycle later (cycle 5).
two reads of different registers on one bank               Operand 0 in cycle 4, operand 1 in cycle 5, each with the request's tag.
two reads of one register                                  One bank read. Both operands in cycle 4, with equal data.
write-back on the bank of a read of the same cycle         The write goes first, and the read comes one cycle later. A request of the
                                                           same cycle on a bank that no earlier request of that cycle wants is not
                                                           delayed (read 1 on a free bank comes in cycle 4 while read 0 waits).
held read against a later write-back of its register       The read returns the old value. Nothing transferred later overtakes it.
later requests behind a held one                           Held until the older requests are served, so their operands come later too.
spill beat against operands                                Operands first. A beat that waits 16 cycles is forced: north inputs are
                                                           held for one cycle and the beat takes its bank ahead of everything, so an
                                                           operand comes at most one cycle later.
dispatch with neither read enabled                         Taken, and gives no operand.
call or return while another warp's traffic runs           Other warps are served as usual, also during drains and refills.
call or return while a drain or refill of the partition    Waits. One call or return of the partition is served at a time, and the spill
is open                                                    engine serves one drain and one refill at a time over all partitions.
=========================================================  ================================================================================

Without bank conflicts an operand comes at most 6 cycles after its dispatch, also while spills run, and a partition takes a dispatch in every cycle in which it is offered, except in the cycle after a forced beat. ``dispatch_ready`` and ``writeback_ready`` are equal and fall only in reset or when a request waits behind a held one. A request transferred in cycle n is arbitrated in cycle n + 1 at the earliest, so a conflict among the requests of cycle n can hold both low from cycle n + 2, and only while a later request waits behind them. After a forced beat they can be low in the following cycle.

Spill engine and L1 port
------------------------

The spill engine keeps a spill depth ``depth[p][w]`` for each warp of each partition, 0 after a core reset. A frame spilled at depth ``d`` has the L1 address ``SPILL_BASE + ((p * 8 + w) * 256 + d) * 1024``, and beat ``i`` is at ``+ 32 * i``, all modulo 2^32.

* A drain of warp ``w`` is refused when ``depth[p][w]`` is 256, which sets ``SPILL_STATUS.overflow``. With no other drain in service, the refusal does not wait for a free slot. Otherwise it is written at depth ``d = depth[p][w]``, and the depth becomes ``d + 1``. Valid depths are 0 to 255.
* A refill is refused when the depth is 0, which sets ``SPILL_STATUS.underflow``. Otherwise the frame at depth ``d - 1`` is sent, and the depth becomes ``d - 1``.
* One drain and one refill are served at a time over all partitions, each round robin over the partitions that ask. A drain request, refused or not, waits while another partition's drain is in service, also while that drain waits for a slot. A refill request waits behind a refill in service in the same way.

The spill cache holds 16 frames, tagged with partition, warp, depth and size. A drain is opened only when a slot is free, and takes the lowest slot that holds no frame and is not being read. With no slot free, the engine first evicts the oldest frame in the cache: it writes the frame's ``2s`` beats to the L1 in index order, and the slot is free once that is done and no refill still reads it. Evictions are made one at a time, the frame drained first going first. A refill whose frame is in the cache is sent from the cache, and that slot leaves the lookup at once. A refill whose frame is not in the cache reads its ``2c`` beats from the L1 in index order and forwards them.

The L1 answers reads in order, and a read after a write to the same address returns the written data. The L1's side of ``mem_`` is reset by ``core_rst_n`` together with the design, so no response is outstanding after a core reset. The L1 may hold ``mem_request_ready`` and ``mem_response_valid`` low for any time.

Outcomes in the spill engine:

=========================================================  ================================================================================
case                                                       outcome
=========================================================  ================================================================================
drains from several partitions at once                     One is open at a time. The others wait without ``spill_request_ready``.
refill hits a slot under eviction                          The refill takes the frame from the cache. The eviction loads no further
                                                           write into the L1 port and ends once a write already at the port has been
                                                           taken. The refill's last beat waits until the eviction has ended, so the
                                                           return completes after the frame's last write to the spill area. The slot
                                                           is reused only when both are done.
refill that meets the last eviction write of its frame     Sent from the cache or read from the L1, with the same data. The choice
                                                           is free.
drain with the cache full and a slow L1                    Waits until an eviction has freed a slot.
refill while an eviction of another frame writes the L1    Both go on. The refill reads the L1 only for frames that are not in the cache,
                                                           so its reads never pass a write of the same frame.
=========================================================  ================================================================================

Ring
----

The ring runs on ``ring_clk``. Its nodes are, in order from ``ring_in`` at the top's west edge: partition 0, partition 1, the top, partition 2, partition 3, then ``ring_out`` at the east edge. Each node delays every field by exactly 4 ``ring_clk`` cycles, so a packet at the top's ``ring_in`` in cycle 0 is at ``ring_out`` in cycle 20.

A node answers in its own packet only when the ``ring_clk`` period is at least four ``core_clk`` periods plus 2.5 ns. With ``ring_clk`` at 10 ns, ``core_clk`` must therefore be 1.875 ns or faster. At a ``core_clk`` of 1.25 ns the node would allow a ``ring_clk`` of 7.5 ns, but the ring ports are timed at 10 ns, so ``ring_clk`` may run at 10 ns or slower. With a slower ``core_clk`` every access is still performed, but its packet can leave without ``done``, and so can each resend of it.

* In each valid packet a node lowers ``hop`` by one (modulo 8).
* A node acts on a valid packet that arrives with ``hop`` equal to 0. A write stores ``data`` in the register, and a read replaces ``data`` with the register's value. In both cases the node sets ``done``.
* A node refuses a packet that arrives while its crossing is still busy with an earlier one, or from the fall of ``core_rst_n`` until up to 3 ``ring_clk`` cycles after its rise. A write refused so is never performed. The packet then leaves with ``data`` and ``done`` as they came. The ring master resends it. A write whose packet left without ``done`` may still have taken effect. A repeated write gives the same result in every ring register except ``CALL_ERRORS`` and ``FORCED_GRANTS``, where it also clears what was counted between the two writes, and ``SPILL_STATUS``, where a repeated write of 1 also clears a refusal that set its bit between them.
* A node that acts on a packet arriving in ring cycle ``n`` refuses those arriving in cycles ``n + 1`` to ``n + 5`` and takes one arriving in cycle ``n + 6`` or later, so back-to-back packets to one node leave the second one refused.
* A packet sent with ``hop`` 5 to 7 reaches no node and leaves ``ring_out`` without ``done``. The ring master sends none.
* Fields of a packet with ``valid`` low pass through unchanged.

Registers
~~~~~~~~~

Reads of an unmapped address return 0, and writes to it or to a read-only register are ignored, with ``done`` set in both cases. Bits above a register's field read 0.

Top (hop 2):

=========  ================  ====  =======  =================================================================
address    name              bits  access   meaning
=========  ================  ====  =======  =================================================================
0x00       ``SPILL_BASE``    31:0  rw       L1 base of the spill area; bits 9:0 read 0; 0 after core reset
0x01       ``SPILL_STATUS``  1:0   rw1c     bit 0 ``overflow``: a drain was refused; bit 1 ``underflow``: a refill was refused; a refusal in the cycle of a clearing write leaves its bit set
0x02       ``SLOT_VALID``    15:0  ro       bit ``s`` for cache slot ``s``, set by a drain's last beat, cleared when a refill takes the frame or its eviction ends
0x20-0x3F  ``DEPTH``         8:0   ro       ``depth[p][w]`` at address ``0x20 + p * 8 + w``
=========  ================  ====  =======  =================================================================

Partition (hop 0, 1, 3, 4 for partitions 0 to 3):

=========  =================  ====  =======  ===============================================================
address    name               bits  access   meaning
=========  =================  ====  =======  ===============================================================
0x00       ``STATUS``         2:0   ro       bit 0 a call or return is in service, bit 1 a drain is open, bit 2 a refill is open
0x01       ``CALL_ERRORS``    7:0   ro, wc   calls and returns completed with ``call_error``, saturating; a write clears it, and an event in that cycle is counted
0x02       ``FORCED_GRANTS``  15:0  ro, wc   forced spill grants, saturating; a write clears it, and an event in that cycle is counted
0x10-0x17  ``BASE``           4:0   ro       ``base[w]`` at address ``0x10 + w``
0x18-0x1F  ``START_MAP``      31:0  ro       ``start[w]`` at address ``0x18 + w``
=========  =================  ====  =======  ===============================================================

Every register is in the ``core_clk`` domain and is reset by ``core_rst_n`` alone.

Resets
------

=====================  =================================  ==========================================================================
reset                  minimum length                     what it does
=====================  =================================  ==========================================================================
``core_rst_n``         4 ``ring_clk`` periods (40 ns)     Clears the window state, pipelines, spill engine, cache tags and depths,
                                                          L1 port and every ring register. Outstanding operands are lost. The ring
                                                          keeps moving, and packets meeting a node in core reset are refused.
``ring_rst_n``         2 ``ring_clk`` cycles              Clears the ring pipelines and aborts any crossing transfer, so packets in
                                                          the ring are lost. A write taken in the ring cycle before the reset can
                                                          still be performed. The ``core_clk`` side and every register keep running.
=====================  =================================  ==========================================================================

* The lengths let the far side of each crossing see the reset through its two-flop synchronizer: 40 ns covers the ``ring_clk`` side's sampling of a core reset (at most 34 ns) with margin, so a ring transfer in flight is withdrawn before the core side leaves reset and no old write is done after it. The figures take ``core_clk`` at 1.25 ns and ``ring_clk`` at 10 ns. Counted in ``ring_clk`` periods, both lengths hold for any periods that meet the relation in section Ring, so a slower ``ring_clk`` needs a longer core reset.
* While a level is in core reset, and until its reset synchronizer releases it 2 to 3 ``core_clk`` cycles after ``core_rst_n`` rises, ``dispatch_ready``, ``writeback_ready``, ``call_ready``, ``operand*_valid``, ``spill_request_valid``, ``spill_drain_valid``, ``spill_fill_ready``, ``mem_request_valid`` and ``mem_response_ready`` are low. Each ready output is its flop gated by the level's synchronized reset, so no port takes a transfer at an edge at which the logic behind it is in reset. The ready outputs go low no later than 3 ``core_clk`` cycles after ``core_rst_n`` falls, and the valid outputs no later than 4.
* The first request offered after a reset waits until the port's ready rises, and is then served normally.
* ``ring_out_valid`` is low from the first ``ring_clk`` edge that samples ``ring_rst_n`` low until the reset ends. A packet at ``ring_in`` in the first cycle after ``ring_rst_n`` rises is passed on, and acted on when its node's crossing is idle, which it is after a reset of minimum length.
* Both resets may be asserted together in any order.

Scan and test
-------------

``scan_en`` is 0 in functional mode. In scan shift (``scan_en`` = 1, both clocks at 10 ns) every flop of the level is on a chain of its own clock, and each chain shifts one bit per clock cycle from ``scan_in`` to ``scan_out``. Clock gates pass the clock while ``scan_en`` is 1.
