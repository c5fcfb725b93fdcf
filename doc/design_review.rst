Cedaredge-RF design review
==========================

The plan was reviewed against the requirements before design work began. Each case below was worked step by step
through the plan, and each budget was recomputed. The plan now carries every fix. Every serious finding has a test
or run of its own, named with the bench run (``test=...``), the Murphi model or the flow report that covers it.

A status of "passes" means that the named run has passed. The bench runs pass under
``signoff run --only lock,design,bench`` at both levels, and ``make model`` passes with every counterexample of an
old rule reproduced. "Open" marks a run that has not passed yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 1
     - With register ``r`` at row ``base + r``, a warp with a 16-register frame at base 0 that calls a 4-register
       callee moves base to 4. Callee r0 to r3 then land on caller r4 to r7, and no drain is asked for.
     - serious
     - ``base[w]`` marks the top of the current frame and register ``r`` is at ``(base[w] - 1 - r) mod 32``. A
       return lowers the base to the frame start given by the frame-start map.
     - ``test=calls``, nested calls of sizes 16, 4, 16 and the reverse, every caller register checked after each
       return
     - passes
   * - 2
     - A skid buffer on ``call_`` gives ready before the partition knows that a drain is needed. The callee's
       first write-backs overwrite the oldest frame before it is drained, and a return's first reads see stale rows.
     - serious
     - No skid buffer on ``call_``. The call is held on the pins, and ``call_ready`` is a one-cycle pulse after
       the last drain beat or refill write.
     - ``test=spill``, calls that overrun and returns to drained frames, each followed at once by traffic of that
       warp
     - passes
   * - 3
     - A long-latency load of the caller writes back after the call is taken, and is translated with the
       callee's base.
     - serious
     - The dispatcher presents a call or return only after every dispatch and write-back of that warp has been
       transferred. The partition starts it only when no entry of the warp is left in I or held in T.
     - testbench assertions of both rules in every run, and ``test=calls`` with write-backs of the calling warp
       pending when the call is presented
     - passes
   * - 4
     - Reads of r0 and r4 of one warp meet on one bank in cycle n and r4 is held. A write-back of r4 taken in
       cycle n + 1 wins the bank in cycle n + 2, and the held read returns the new value.
     - serious
     - Requests on one bank go in the order of acceptance, and a held read goes ahead of anything accepted after
       it.
     - ``test=conflicts``, the directed sequence and random traffic checked against the reference model, and
       ``window_pipeline`` (``make model``) with the counterexample of the old hold rule
     - passes
   * - 5
     - With the cache full, a refill hits a slot under eviction. Freeing the slot when either reader ends lets a
       waiting drain overwrite it while the other still reads, and can leave two slots with one tag.
     - serious
     - Each slot has a valid bit and a busy count held by every reader. A refill that hits removes the slot from
       the lookup when it starts, and a drain takes only a slot that is neither valid nor busy.
     - ``spill_protocol`` (``make model``) with counterexamples of both old slot rules, and ``test=cache`` with a
       full cache, an L1 held during an eviction and a refill of the frame under eviction
     - passes
   * - 6
     - While the top serves another partition's drain, a partition's 16-cycle counter forces drain beats that
       have nowhere to go, and a beat is lost. A refill beat whose data has not arrived can be forced as well.
     - serious
     - The top opens one drain at a time, only with a free slot, and then takes every beat. T grants drain beats
       only for an open drain and refill beats only from the refill buffer. The counter runs only while a beat is
       eligible.
     - ``test=drains``, all four partitions draining at once
     - passes
   * - 7
     - Seven warps keep banks 0 and 1 busy with reads and bank 2 with write-backs, while warp 0 drains a frame
       whose last beats are in bank 2. Holding dispatch for a cycle leaves the write-back free, so the drain never
       ends, and holding until the beat wins breaks the six-cycle latency.
     - serious
     - In the forced cycle the beat outranks the write-back too, and the requests in T wait for exactly one
       cycle.
     - ``test=forced``, that pattern, checking that the drain completes and every operand comes within 6 cycles
     - passes
   * - 8
     - A read answered over a crossing of several cycles has no slot to return in, a second packet for a busy node
       is lost, a node in core reset cannot refuse, and a packet just after ``ring_rst_n`` ends is erased by a
       synchronized reset.
     - serious
     - Each node delays the ring by exactly four ring cycles and answers within them. The done bit is set only by
       the node that acted, and the ring master resends. ``ring_rst_n`` is synchronous and acts directly on the
       ring pipeline.
     - ``test=ring`` with back-to-back packets to one node and packets during a core reset, and
       ``test=reset_ring`` with a packet in the first ring cycle after the reset
     - passes
   * - 9
     - A refill has 32 L1 reads accepted and 20 answered when ``core_rst_n`` falls. An L1 that is not reset later
       delivers the other 12, which the in-order port takes as new data.
     - serious
     - The L1 side of ``mem_`` is in the ``core_rst_n`` domain. The plan and the integration notes state it, and
       the testbench's L1 model follows it.
     - ``test=reset_core``, core resets in mid-refill and mid-eviction
     - passes
   * - 10
     - Each facing pair brings about 1,035 nets into a 14 um channel. The macros block M1 to M4, so the nets
       leave only at the channel's ends, and one end has 679 M3 and M5 tracks.
     - serious
     - Read data leave at one end, write data and commands at the other. Banks 0 and 1 are fed from the north
       band, banks 2 and 3 from the middle street, and the operand mux sits in the south band. Channels are about
       16 um.
     - the partition's global-route congestion report after placement, with no overflow
     - fails: 47,896 of overflow at placement, 1,701 after the half-column floorplan (case g) at the stage's
       global route; detailed routing then started from 28,367 violations
   * - 11
     - A die of 190 um around partitions of 164 um leaves more than 10 um at the north or south edge.
     - serious
     - The die is at most 20 um taller than a partition, about 182 um, with the spill cache pairs stacked north
       to south in the spine.
     - the top's channel-width check on the top floorplan
     - passes on the placed top: every channel at most 9.99 um, die 205.47 um around 186.84 um partitions
   * - 12
     - 750 ps outside and 500 ps inside the partition fill the whole 1,250 ps period on the spill port and leave
       nothing for the 30 ps setup uncertainty.
     - minor
     - 750 ps outside leave 470 ps inside.
     - the partition's timing against its spill budget, and the flat timing run
     - passes after the rebudget: flat spill inputs +73.6 ps and outputs +414.6 ps in the worst copy at SS
       (``doc/port_budgets.rst``), and +167.8 and +364.2 ps on the top of run tfin with the partition of run
       rbge (``runs/flat_timing.rst``)
   * - 13
     - With 4.5 ns outside each way, each partition may use 5.5 ns inside, so a hop from P0 to P1 takes 11 ns of a
       10 ns period.
     - minor
     - 5.5 ns outside each way, 4.5 ns inside.
     - the flat timing run
     - passes: flat ring slack above 5.2 ns in every copy (runs tgrp and tfin), and the budgets stayed at
       5.5 ns in the rebudget
   * - 14
     - A partition that just meets 600 ps on its south outputs leaves 40 ps for the top's wire and its clock
       insertion to the partition pin.
     - minor
     - 680 ps on the south outputs and 620 ps on the north outputs. The inputs keep 550 ps.
     - the flat timing run
     - passes: flat south outputs +339.5 ps and north outputs +484.4 ps in the worst copy at SS after the
       rebudget, which set 610 and 550 ps, and +338.7 and +478.1 ps on the top of run tfin
   * - 15
     - At FF the spine register's clock to output and a short wire are shorter than the partition's clock
       insertion, so refill inputs miss hold by about 45 to 75 ps while the budget hides it.
     - minor
     - Every partition input has a minimum delay of 0, so hold is repaired inside the partition for every
       instance.
     - the flat timing run, with hold at FF
     - passes for the spill inputs: +21.4 ps before and +31.7 ps after the rebudget in the worst copy at FF,
       +58.7 ps on the top of run tfin. Other flat hold misses remain there: the top's own (-9.4 ps) and the
       north inputs of ``u_partition3`` (-6.3 ps, ``runs/flat_timing.rst``)
   * - 16
     - A forced spill grant delays a request by one cycle, so spending both spare cycles of the six-cycle limit on
       registers gives 7.
     - minor
     - One cycle is kept in reserve, to be spent only where a placed timing report shows the need. The plan
       keeps it unspent, since a request transferred just after a split, with a forced grant on it, already
       takes 6 cycles.
     - ``test=forced`` and ``test=conflicts``, which check every operand against 6 cycles
     - passes
   * - 17
     - Clock enables are low during reset, so registers behind a clock gate keep their power-up values.
     - minor
     - ``clock_gate`` ORs the level's synchronized reset into the enable.
     - the four-state Icarus run, with no unknown control output after reset
     - passes at both levels on the RTL (61 checks, in CI)
   * - 18
     - With only valid and ready on ``call_``, a call that needs a drain beyond the spill depth never completes
       and blocks the calls of every warp.
     - minor
     - ``call_error`` completes the call without any change.
     - ``test=spill``
     - passes
   * - 19
     - ``fmul r2, r3, r3`` takes two cycles, because its two reads meet on one bank and are split.
     - minor
     - One bank read drives both operand ports.
     - ``test=conflicts``
     - passes
   * - 20
     - A refill from the L1 holds the partition's only call machine, so calls and returns of the other warps
       wait behind it.
     - minor
     - No change. The issue-rate target excludes spills, and a window machine for each warp would multiply the
       state. The limitation is stated in the plan and the integration notes.
     - none, since the behaviour is intended
     - accepted

Second review
-------------

A second review of the plan found cases a to e. Case f was found by the Murphi model of the window pipeline, and
cases g and h by the global routes of the first layouts. The plan and the Cedaredge-RF interface carry the fixes of
a to e, the RTL and the plan carry the fix of f, and the plan's Floorplan section carries the fixes of g and h.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - a
     - The outermost return of a warp finds no resident frame below it and asks the top to refill a caller frame
       that never existed.
     - serious
     - The outermost return names caller size 0, which lowers the base and asks for no refill. Any other return
       that finds the spill depth at 0 completes with ``call_error``.
     - ``test=calls``
     - passes
   * - b
     - With arbitration by bank alone, a held read 1 and the next request's read 1 on another bank are both
       granted, and two operands reach port 1 in the same cycle.
     - serious
     - The requests of one transfer cycle stay in T until every one of them is granted, and only then do the
       requests of the next cycle enter, so a port never gets two read grants in one cycle.
     - ``test=conflicts``, and the port check of ``window_pipeline`` (``make model``)
     - passes
   * - c
     - The top's IR analysis drew no current for the four partitions, so the drop at their supply pins was
       understated.
     - serious
     - Each ``rf_partition`` instance is given its full power, SRAMs and the workload's logic, at its M5 supply
       pins in the top's IR analysis.
     - the top's IR analysis
     - run in the top's first whole sign-off run (run tgrp): VDD 0.78% passes, VSS 61% fails on the M1 rails
       of the channel rows above and below the partitions. In that run every partition's node stayed at the
       full supply, so the partitions drew no current there. On the top of run tfin, built on the final views,
       they do, the channel rails pass, and the drop at the partitions is 4.22% on VDD and 4.27% on VSS
       (at most 2%), so open
   * - d
     - With the depth limit as first worded, a warp could drain a frame at depth 256, which lands on the next
       warp's frame at depth 0.
     - serious
     - Valid depths are 0 to 255, and a drain is refused when the counter is 256.
     - ``test=spill``, with the neighbouring warp's frame at depth 0 evicted to the L1 and checked afterwards
     - passes
   * - e
     - Without a minimum reset length, a short core reset ended before the ring side had seen it, and the ring
       crossing was left half reset with an old request pending.
     - serious
     - ``core_rst_n`` lasts at least 4 ``ring_clk`` periods (40 ns) and ``ring_rst_n`` at least 2 ``ring_clk``
       cycles, as derived in the plan.
     - ``test=reset_core`` and ``test=reset_ring`` at those lengths, in every cycle of a crossing transfer, and
       ``test=reset_both``
     - passes
   * - f
     - With one skid buffer per north port and T taking the two heads one by one, T holds a split read of another
       warp, a dispatch of warp w reading ``rX`` waits in I, and in the next cycle a write-back of ``rX`` comes
       without a dispatch. T then takes both heads, grants the write-back first, and the read returns the new
       value.
     - serious
     - Both skid buffers are pushed and popped together in the RTL, so T takes the requests of one transfer
       cycle at a time and a write-back never passes a dispatch transferred before it.
     - ``window_pipeline`` (``make model``) with the counterexample of the old rule, and ``test=conflicts``, a
       lone write-back behind a read held in I by a split
     - passes
   * - g
     - With each bank as one facing pair, every operand bit gathers its four banks from both channel columns, so
       about 1,024 read-data nets cross every vertical cut of the partition's bands, where the SRAMs leave no
       horizontal track. The placed partition's global route overflowed by 47,896.
     - serious
     - Each facing pair holds the same half of the row's two banks: low halves in the west pair, high halves in the
       east pair. Every operand bit then finds its four banks in one column (9,628 on the same netlist).
     - the partition's global-route congestion report, with no overflow
     - open: 1,701 at the stage's global route, beside the pins of the lower SRAM row
   * - h
     - With signals barred from M6 and M7 over the spine, no horizontal layer crosses the cache SRAM column, which
       blocks M1 to M4. The placed top's global route overflowed by 32,720 there.
     - serious
     - Signals may use M6 and M7 over the spine as well as over the partitions. The M8 and M9 straps reach the
       spine's grid through M6 and M7 via stacks as before.
     - the top's global-route congestion report, with no overflow
     - open: 927 at the stage's global route, against 32,720 at placement

Third review
------------

The partition floorplan was revised after the first routes: the bank channels hold no rows, the row halo above
and below each macro row is 2.16 um, the SRAMs' input and hold buffers stand in the bands, and the pins are frozen
at run rbge's positions. The revised plan was reviewed as before, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - i
     - Below the lower row each channel's 512 read-data nets fan out to the four-bank mux of their column, about
       256 across each channel edge. A 2.16 um halo holds about 93 horizontal tracks, so most of them still turn
       over placed rows, where run rbg had 1,068 of its 4,074 violations.
     - serious
     - A cell-free strip of about 6.5 um under each macro row, or a placement blockage of that height under each
       column. Not taken in this pass: the detailed route without channel rows read 25,271 and 8,184 violations
       after its first two passes, against 25,677 and 8,162 for run rbg, and the pin columns hold as many
       violations as the mouths.
     - the detailed route's violations within 7 um below each channel end (``flow/scripts/route_violations.py``)
     - open
   * - j
     - Five hold and input buffers on each of the 2,112 SRAM inputs add about 530 um2 to a frozen outline, so the
       routed utilization rises above 54%.
     - serious
     - The routed utilization is measured by sign-off's placement figures and the project's floorplan check. The
       outline stays frozen with the pins, since the top is routed to it.
     - the partition's routed utilization
     - open
   * - k
     - The band table used the start height of 164.16 um, while the synthesized netlist set 184.68 um.
     - minor
     - The table now gives the bands of the derived outline (26.64, 35.28 and 29.16 um).
     - the plan
     - fixed
   * - l
     - The halo above and below a macro row (2.16 um) was called two row pairs. It is four.
     - minor
     - The plan says four row pairs.
     - the plan
     - fixed
   * - m
     - The buffer area was one bank's share (150 um2) and the band row area did not match the outline.
     - minor
     - The plan gives about 530 um2 of buffers against about 10,500 um2 of band rows.
     - the plan
     - fixed
   * - n
     - The band crossings (512 write-back nets across the north band, 1,024 operand nets across the south band)
       were those of the first arrangement. In the half-column arrangement they follow the order of the pins.
     - minor
     - The plan says so. The crossings were not counted again.
     - the plan
     - fixed in text, not counted
   * - o
     - The spill port's 537 pins would not fit on the M4 tracks of a 20.16 um street.
     - minor
     - No fault at the derived outline. The street is 35.28 um and its pin region holds 714 M4 tracks, and
       ``floorplan.py`` sizes the street from the spill pin count.
     - the floorplan check's pin sides
     - passes
   * - p
     - The IR budget is derived at 0.7 V, while the timing targets hold at SS, 0.63 V. At 0.63 V the 1% and 2%
       shares are 6.3 and 12.6 mV.
     - minor
     - Static IR is analysed at the typical corner, sign-off's default, and the plan's shares are percentages of
       that supply. Not analysed at SS.
     - sign-off's IR check
     - open
   * - q
     - The top's table gave six east-west channels of 4.752 um. Two are 4.536 and 4.968 um.
     - minor
     - The table gives the range.
     - the top's floorplan check
     - fixed

