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

"Before" is the partition of run grp under the start set, with the top of run tgrp in the flat run. "After" is
the partition of run rbg, rebuilt under the new set, in the same top (the top was not rebuilt). Every figure
comes from sign-off's extraction of each level. ``scripts/port_budgets.py table`` wrote the table from the four
port-slack tables of ``scripts/flat_timing.py``.

============  =========  =============  =======  =======  ============  =======  =======
copy          group      budget before  alone    flat     budget after  alone    flat   
============  =========  =============  =======  =======  ============  =======  =======
u_partition0  north in   550            +43.0    +14.4    620           -35.0    +7.4   
u_partition1  north in   550            +43.0    +24.6    620           -35.0    +17.8  
u_partition2  north in   550            +43.0    +28.4    620           -35.0    +21.5  
u_partition3  north in   550            +43.0    +4.6     620           -35.0    -2.4   
u_partition0  north out  620            +437.9   +553.4   550           +461.0   +505.9 
u_partition1  north out  620            +437.9   +536.8   550           +461.0   +489.3 
u_partition2  north out  620            +437.9   +532.0   550           +461.0   +484.4 
u_partition3  north out  620            +437.9   +560.0   550           +461.0   +512.5 
u_partition0  south out  680            +281.9   +393.7   610           +323.8   +361.8 
u_partition1  south out  680            +281.9   +379.6   610           +323.8   +343.9 
u_partition2  south out  680            +281.9   +374.5   610           +323.8   +339.5 
u_partition3  south out  680            +281.9   +402.3   610           +323.8   +369.1 
u_partition0  spill in   750            -45.4    -31.4    760           +17.3    +73.6  
u_partition1  spill in   750            -45.4    +290.7   760           +17.3    +387.8 
u_partition2  spill in   750            -45.4    +302.2   760           +17.3    +399.4 
u_partition3  spill in   750            -45.4    +13.4    760           +17.3    +116.6 
u_partition0  spill out  750            -13.2    +421.2   360           +402.1   +427.3 
u_partition1  spill out  750            -13.2    +651.0   360           +402.1   +686.1 
u_partition2  spill out  750            -13.2    +624.3   360           +402.1   +676.3 
u_partition3  spill out  750            -13.2    +440.0   360           +402.1   +414.6 
u_partition0  ring in    5500           +4071.2  +5321.2  5500          +4066.7  +5319.0
u_partition1  ring in    5500           +4071.2  +5543.7  5500          +4066.7  +5541.6
u_partition2  ring in    5500           +4071.2  +5429.9  5500          +4066.7  +5427.2
u_partition3  ring in    5500           +4071.2  +5461.7  5500          +4066.7  +5458.9
u_partition0  ring out   5500           +4317.0  +9271.7  5500          +4323.2  +9267.9
u_partition1  ring out   5500           +4317.0  +9272.3  5500          +4323.2  +9274.2
u_partition2  ring out   5500           +4317.0  +9256.6  5500          +4323.2  +9254.3
u_partition3  ring out   5500           +4317.0  +5531.4  5500          +4323.2  +5531.1
============  =========  =============  =======  =======  ============  =======  =======

* Spill inputs. The far copies' worst flat slack went from -31.4 to +73.6 ps (``u_partition0``) and from +13.4
  to +116.6 ps (``u_partition3``). The rebuilt partition closed its own spill input path, which had missed by
  45.4 ps, and now meets the tighter budget by 17.3 ps.
* North inputs. Alone, the rebuilt partition misses the tighter budget by 35.0 ps, and in the flat run the
  north inputs of ``u_partition3`` miss by 2.4 ps, against +4.6 ps before. This is the group that the
  partition must still close: its inside path from the dispatch ports into the skid buffers is 35 ps too long.
* Outputs. North, south and spill outputs keep 340 to 690 ps of flat slack in every copy before and after.
* Ring. Budgets unchanged, flat slack above 5.3 ns in every copy.

Latest flat run
---------------

The budget set above is unchanged. The latest flat run is that of ``make signoff`` at commit a6cace0: top run tfc
(after its routed ECO, on run rch's views) with run rch's partition, both from sign-off's extraction. It gives
each copy's worst port slacks in functional mode, in ps, written by ``scripts/port_budgets.py copies`` from the
run's ``port_slacks.csv``.

============  =========  ===========  ==========
copy          group      setup at SS  hold at FF
============  =========  ===========  ==========
u_partition0  north in   +44.3        +1.2
u_partition1  north in   +49.8        +2.0
u_partition2  north in   +54.1        +8.8
u_partition3  north in   +43.8        +6.6
u_partition0  north out  +543.2       +45.2
u_partition1  north out  +544.7       +37.7
u_partition2  north out  +536.0       +26.5
u_partition3  north out  +548.0       +25.6
u_partition0  south out  +382.9       +65.7
u_partition1  south out  +385.5       +58.2
u_partition2  south out  +375.7       +47.5
u_partition3  south out  +389.2       +47.1
u_partition0  spill in   +182.9       +108.8
u_partition1  spill in   +567.2       +30.3
u_partition2  spill in   +566.3       +54.8
u_partition3  spill in   +270.8       +125.4
u_partition0  spill out  +173.5       +29.7
u_partition1  spill out  +508.1       -10.2
u_partition2  spill out  +502.6       -12.1
u_partition3  spill out  +142.2       +42.6
u_partition0  ring in    +5329.4      +40.5
u_partition1  ring in    +5540.2      +53.1
u_partition2  ring in    +5376.1      +43.3
u_partition3  ring in    +5292.6      +45.2
u_partition0  ring out   +9226.7      +81.9
u_partition1  ring out   +9116.9      +27.8
u_partition2  ring out   +9262.4      +45.2
u_partition3  ring out   +5547.3      +150.7
============  =========  ===========  ==========

* Every group of every copy meets setup at SS; the far copies' spill outputs have the least margin (+173.5 and
  +142.2 ps), and their spill inputs +182.9 and +270.8 ps.
* The spill outputs of the inner copies miss hold at FF, ``u_partition1`` by 10.2 ps and ``u_partition2`` by 12.1
  ps (and ``u_partition1`` by 11.5 ps at SS), on ``spill_request_warp[1]`` into the spine's port registers. In
  shift mode at FF the north inputs of every copy miss too, by 0.9 to 8.5 ps. The partition's Liberty view reads
  both groups more optimistic than flat timing at FF hold (by 24.6 and 36.7 ps on those spill outputs, and 13.1
  to 16.9 ps on the north inputs), so the top's routed ECO, which repairs hold on the views, left them. They lie on
  the top's side of the port; the budget set does not change for them.

The run before it (top run trg on run rcg's views, with run rcg's partition, the top before its routed ECO) met
setup in every group and missed hold only on the spill outputs of ``u_partition2`` (-0.4 ps at FF) and, in shift
mode, the north inputs of ``u_partition3`` (-7.4 ps at FF).

Before that, top run tir on run rcf's views, with run rcf's partition, read -54.6 and -54.5 ps of setup at SS
on the far copies' spill inputs and -3.1 ps of hold at FF on the spill outputs of ``u_partition1``; every other
group met.
