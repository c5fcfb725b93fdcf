Testbench, coverage and mutants
===============================

The top-level testbench runs twelve times (``designs/*.json``), on the RTL of both levels. Each
level's figures come from ``signoff run --only``; the commits are those of the RTL and bench.

==========================  ======================================================  ============
check                       result                                                  commit
==========================  ======================================================  ============
bench, rf_partition         16 of 16 items, all twelve runs pass, 87 s              689606b
bench, cedaredge_rf         16 of 16 items, all twelve runs pass, 71 s              689606b
issue rate                  ``bench_warp_instructions_per_kcycle`` = 1000           689606b
skid buffer pairing         ``test=conflicts`` reads the value from before a lone   689606b
                            write-back, in every partition
coverage, rf_partition      lines 514 of 514, branches 189 of 190 (99.5%)           689606b
coverage, cedaredge_rf      lines 882 of 882, branches 347 of 348 (99.7%)           689606b
mutants, rf_partition       27 of 30 (90%), control 19 of 20                        7fcbc59
mutants, cedaredge_rf       26 of 30 (86.7%), control 20 of 20                      7fcbc59
==========================  ======================================================  ============

The bench and coverage rows come from ``signoff run signoff/LEVEL.toml --only lock,design,bench -j 4`` and
``--only coverage -j 4`` at each level. The bench time is that of the whole check with its two Verilator builds, and
the twelve runs themselves took 10.9 s (rf_partition) and 12.0 s (cedaredge_rf) together on a loaded machine.

The branch not covered at either level is the saturation of the forced-grant wait counter
(``translate_arbiter.sv``, line 165). It cannot be reached from the ports. The counter equals 16 exactly when
``forced`` is set, and in a forced cycle every candidate beat is granted, so no beat is left waiting.

Skid buffer pairing
-------------------

Case f of the second design review now has a directed step in ``test=conflicts``, run on all four partitions at
once. Warp 1 sends two reads on bank 3, which split and hold T. In the next cycle warp 0 sends a read of its
register on bank 1, and in the cycle after that a lone write-back of the same register is presented. The step
checks that the split and the read were transferred in consecutive cycles and the write-back one or two cycles
after the read (two on the RTL, where ready is low behind the split), that the split gives its operands in cycles
4 and 5, and that the read arrives in cycle 5 with the value from before the write-back.

The old rule was rebuilt in an edited copy of ``north_ingress.sv`` outside the tree, with a skid buffer of its own
per port and T taking whichever heads are valid when it is free. There the write-back was transferred in the cycle
after the read, entered T beside it and won the bank, and the step failed in every partition::

    BENCH FAIL cycle 426: partition 0 operand0 tag 12 warp 0 r2 lane 0 is e51da30b, expected a5b2dfed
    BENCH FAIL cycle 434: read behind the split, ahead of a lone write-back: partition 0 operand0 tag 12 came in cycle 6, expected 5
    BENCH FAIL cycle 434: partition 0 read of warp 0 r2 returned the value of the write-back transferred after it

The earlier directed steps of the run passed on that copy, and its random traffic failed later as well. On the
RTL the run passes.

Mutants
-------

The first partition draw caught 25 of 30. The bench then gained checks that ring writes to other
registers leave ``CALL_ERRORS`` and ``FORCED_GRANTS`` alone, that spill beats are never forced
while a partition has no operand traffic, that back-to-back ring packets are refused strictly, that
every register holds its reset value after a core reset, and that a full cache takes one drain per
free slot and then one eviction per drain. Each new check was seen to fail on the mutant or an
edited RTL copy that it answers.

These survivors remain. Each was studied at the ports and none changes anything the interface
specifies, so they are listed and not answered:

* ``ring_crossing.sv``: a node that would accept a second packet while busy. At 1.25 ns the core side
  takes the held fields before a second packet can arrive, so the behaviour is the same.
* ``synchronizer.sv``: the core-side request synchronizer reset to 1. The spurious access only
  clears a counter that the reset has just cleared.
* ``spill_port.sv`` line 68: ``spill_request_size`` reloaded while its valid is low. The partition's
  spill port has no top-level pin, and the top ignores the field then.
* ``spill_port.sv`` line 120: the drain closes one to three cycles early inside the partition;
  ``call_ready`` and the next request still follow the last beat.
* At the top: the forced-grant counter's bit 3 inverted (still forces after 16 cycles), a write-back
  head bit stuck, partition 3's ring-reset synchronizer stuck at 0, and bit 5 of the refill beat
  count, which never passes 32.

Ready outputs in reset and the eviction of a taken frame
--------------------------------------------------------

Two port defects were mended in the RTL: each ready output is now its flop gated by the level's synchronized
reset, and an eviction whose frame a refill takes loads no further write, with the refill's last beat held until
the eviction ends. Two tests were added, and a bench run now takes a list of tests, each started from its own
reset, so that both levels keep twelve runs (the design check allows no more):

* ``reset_ready`` runs in the ``reset_core`` run of both levels. ``core_rst_n`` falls at six phases of the
  ``core_clk`` period, a dispatch is offered in the cycle that ends at the third edge, and every
  ``dispatch_ready``, ``writeback_ready``, ``call_ready`` and ``mem_response_ready`` must be low from that edge
  until the release. Two more trials place a ``call_ready`` on the second and third edge.
* ``evict_rebase`` runs in the top's ``cache`` run. With the L1 holding a waiting eviction write, a refill takes
  the frame under eviction, every warp returns, and the ring master moves ``SPILL_BASE`` once ``DEPTH``,
  ``SLOT_VALID`` and every ``STATUS`` read 0. No L1 request may then address the old area, and
  ``mem_request_valid`` must be low when the registers first read 0.

On the RTL before the mend (b079003) the bench check fails on exactly the two runs that hold the new tests::

    BENCH FAIL: 46 errors in test reset_ready   (first: partition 0 ready high at edge 3 of a core reset)
    return refilling partition 1 warp 0 depth 0 completed while its beat 0 waited at the L1 port
    the spill registers read 0 with an L1 write request to 10200000 waiting

The ``cache`` test's step for a refill that hits a slot under eviction now releases the L1 after 300 cycles
before it waits for the return, since the return waits for the write at the port, so ``cache`` fails on the old RTL
too. Each new test also failed with one mended file reverted at a time. Results on the mended RTL, from
``signoff run --only lock,design,bench,coverage,mutants -j 4`` on a copy of the working tree:

==========================  ================================================  ================================================
check                       rf_partition                                      cedaredge_rf
==========================  ================================================  ================================================
bench                       16 of 16 items, twelve runs, 11.8 s of runs       16 of 16 items, twelve runs, 11.8 s of runs
coverage                    lines 514 of 514, branches 189 of 190 (99.5%)     lines 889 of 889, branches 352 of 353 (99.7%)
mutants                     27 of 30 (90%), control 19 of 20                  26 of 30 (86.7%), control 20 of 20
==========================  ================================================  ================================================

The draw follows the RTL, so the survivors changed. At the top they are the forced-grant counter's bit 3, a
write-back head bit, a ring synchronizer's second stage stuck at 0 and bit 5 of the refill beat count, as listed
above. In the partition they are ``spill_port.sv`` lines 68 and 120, ``synchronizer.sv`` line 15 and
``ring_crossing.sv`` line 75, as above. A new survivor, bit 29 of warp 7's row map stuck at 0
(``window_state.sv`` line 320), is now caught by a step at the end of ``test=calls``: every warp of every partition
makes 33 nested calls of size 1, so that a start bit stands on every row of its region and the last call drains,
``START_MAP`` of every warp is read over the ring, and 33 returns each read back r0. On an RTL copy with that bit
stuck at 0 the run fails with 124 errors, and a sweep of every map bit of every warp of partition 0, stuck at 0 or
1, fails all 512 cases (205 of the 256 stuck-at-0 cases passed the bench before the step). The step adds 4,888
cycles to the run. The figures in the table are from after the step. The masks on the spill port between the levels (``spill_fill_ready`` of the partition, and
``spill_request_ready`` and ``spill_request_error`` of the top) lie inside the block, out of the top-level bench's
sight, so neither test fails with only those two files reverted.
