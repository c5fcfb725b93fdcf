Partition port budgets
======================

The four copies of ``rf_partition`` share one set of port budgets. A budget is the delay outside the
partition, counted from the mean clock arrival at its registers, as in the plan's Budgets section. The start set
came from the plan. It was rebudgeted once, after the first flat run of both levels, and the partition was
rebuilt under the new set.

Method
------

For each port group, the delay that the top actually takes outside a copy follows from three figures: the
budget in force, the partition's slack alone against that budget, and the copy's slack in the flat run.

    outside = budget + slack alone - slack flat

The new budget is the worst outside delay of the four copies at SS in functional mode, plus 20 ps for the
top, rounded up to 10 ps. Hold budgets stay at 0 on every input (Plan, Budgets). ``scripts/port_budgets.py
propose`` computes the set from the two port-slack tables that ``scripts/flat_timing.py`` writes, one of the
flat design and one of the partition alone (``--instances`` with no copies).

The ring budgets were left at 5.5 ns. A ring hop runs from one copy's ``ring_out`` to the next copy's
``ring_in``, so two insides and the wire between them share one ``ring_clk`` period. The measured outside delay
of 4.27 ns reflects today's short insides only, and a budget cut to it would let each inside grow to 5.68 ns.

The first flat run
------------------

* Partition: the netlist and the SS and FF parasitics that sign-off extracted from run grp (its whole sign-off
  run, commit 206f416). Timed alone, it read -45.4 ps setup at SS.
* Top: run tgrp after global route, with its netlist and parasitics estimated from the global route
  (``flow/scripts/grt_parasitics.tcl``, run by the flow's ``run`` target on the top's configuration with the
  partition's final views). The top's detailed route was still running, so its extracted parasitics were
  not yet available. The budgets therefore rest on extracted parasitics inside the partition and on global-route
  estimates at the top.
* Flat result (functional mode): setup -41.3 ps at SS and +254.3 ps at FF, hold -11.4 ps at SS and -19.2 ps at
  FF.

The partition was rebuilt under the new set from this run. The top's detailed route then finished (run tgrp,
two passes, 1,722 violations), and the same flat timing with the parasitics that sign-off extracted from it
gave almost the same outside delays. Its proposal differs from the set in force by at most 20 ps, in each case
on the safe side for the top, so the set was kept.

=============  ======================  ======================
group          proposal, estimates     proposal, extracted
=============  ======================  ======================
north in       620 ps                  610 ps
north out      550 ps                  550 ps
south out      610 ps                  610 ps
spill in       760 ps                  760 ps
spill out      360 ps                  340 ps
=============  ======================  ======================

With extracted parasitics on both levels the flat run read setup -31.4 ps at SS (a far copy's spill input,
``spill_fill_valid`` into the spill sequencer of ``u_partition0``) and hold -19.3 ps at FF (inside the
partitions, from the write-back skid buffer into the bank command registers) in functional mode, and hold
-10.7 ps at FF in shift mode. The paths from ``core_rst_n`` into the partitions' reset synchronizers read
-16.5 ps against their one-period bound, because the input delay counts from the registers' mean clock
arrival although the bound ignores clock latency.

=============  ========  ==============  ====================  ==========
group          before    outside (SS)    worst copy            after
=============  ========  ==============  ====================  ==========
north in       550 ps    590 ps          u_partition0          620 ps
north out      620 ps    528 ps          u_partition2          550 ps
south out      680 ps    586 ps          u_partition2          610 ps
spill in       750 ps    736 ps          u_partition0          760 ps
spill out      750 ps    336 ps          u_partition0          360 ps
ring in        5.5 ns    4.27 ns         u_partition0          5.5 ns
ring out       5.5 ns    4.26 ns         u_partition3          5.5 ns
=============  ========  ==============  ====================  ==========

The scan ports follow their clock's ports (chains 0 to 7 as the north ports, chain 8 as the ring).

* North inputs are tightened by 70 ps. The top's wire from the die pin above each copy plus the die's 500 ps
  took 590 ps, more than the 550 ps budget, and the flat slack was only +2.6 ps at ``u_partition0``.
* Spill outputs gain 390 ps. They end at the spine's registers, and even the far copies (P0 and P3, whose buses
  cross the inner copy) used only 336 ps.
* Spill inputs stay near 750 ps. The far copies' buses take all of it, so the partition's own miss on
  ``spill_fill_valid`` (-45.4 ps) must be closed inside.

Port slacks of each copy
------------------------

Worst setup slack through each group at SS in functional mode, in ps. "Alone" is the partition timed by itself
against the budget in force, and "flat" is the copy in the flat run.
