Testbench, coverage and mutants
===============================

The top-level testbench runs twelve times (``designs/*.json``), on the RTL of both levels. Each
level's figures come from ``signoff run --only``; the commits are those of the RTL and bench.

========================  =====================================================  ============
check                     result                                                 commit
========================  =====================================================  ============
bench, rf_partition       16 of 16 items, all twelve runs pass, 57 s             72a49ec
bench, cedaredge_rf       16 of 16 items, all twelve runs pass, 62 s             abcc094
issue rate                ``bench_warp_instructions_per_kcycle`` = 1000          72a49ec
coverage, rf_partition    lines 512 of 512, branches 189 of 190 (99.5%)          72a49ec
mutants, rf_partition     27 of 30 (90%), control 19 of 20                       7fcbc59
mutants, cedaredge_rf     26 of 30 (86.7%), control 20 of 20                     7fcbc59
========================  =====================================================  ============

The branch not covered is the saturation of the forced-grant wait counter
(``translate_arbiter.sv``, line 165), which the 16-cycle force always pre-empts.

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
