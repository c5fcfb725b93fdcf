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
