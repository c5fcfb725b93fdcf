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

The budget set above is unchanged. The latest flat run is that of the project's own checks on the layout of the
RTL of fb8fab2: top run tfd (after its routed ECO, on run rci's views) with run rci's partition, both from the
extraction of their recorded sign-off runs, with every register behind a clock gate clocked in scan shift too.
The tables give each copy's worst port slacks in ps, setup at SS and hold at FF, written by
``scripts/port_budgets.py copies`` from the run's ``port_slacks.csv``. The port budgets count from the mean
clock arrival over both levels' registers in that run.

Functional mode (``--mode func``):

============  =========  ===========  ==========
copy          group      setup at SS  hold at FF
============  =========  ===========  ==========
u_partition0  north in   +129.4       -27.7
u_partition1  north in   +94.7        +18.9
u_partition2  north in   +79.4        +10.4
u_partition3  north in   +79.1        +10.0
u_partition0  north out  +261.4       +94.8
u_partition1  north out  +300.6       +44.9
u_partition2  north out  +319.0       +43.8
u_partition3  north out  +319.5       +53.6
u_partition0  south out  +322.4       +93.5
u_partition1  south out  +361.5       +46.8
u_partition2  south out  +379.9       +48.8
u_partition3  south out  +381.6       +52.5
u_partition0  spill in   -109.8       +89.6
u_partition1  spill in   +398.5       +60.7
u_partition2  spill in   +443.7       +80.7
u_partition3  spill in   +162.8       +158.5
u_partition0  spill out  -64.1        +22.3
u_partition1  spill out  +587.1       +12.8
u_partition2  spill out  +601.9       +11.2
u_partition3  spill out  +193.4       +20.8
u_partition0  ring in    +5346.4      +42.9
u_partition1  ring in    +5528.4      +52.1
u_partition2  ring in    +5405.1      +54.4
u_partition3  ring in    +5332.4      +97.9
u_partition0  ring out   +9240.4      +66.5
u_partition1  ring out   +9175.3      +33.7
u_partition2  ring out   +9204.9      +97.9
u_partition3  ring out   +5607.2      +125.9
============  =========  ===========  ==========

Scan shift (``--mode shift``):

============  =========  ===========  ==========
copy          group      setup at SS  hold at FF
============  =========  ===========  ==========
u_partition0  north in   +8879.4      -27.7
u_partition1  north in   +8844.7      +18.9
u_partition2  north in   +8829.4      +10.4
u_partition3  north in   +8829.1      +10.0
u_partition0  north out  +9011.4      +94.8
u_partition1  north out  +9050.6      +44.9
u_partition2  north out  +9069.0      +43.8
u_partition3  north out  +9069.5      +53.6
u_partition0  south out  +9072.4      +93.5
u_partition1  south out  +9111.5      +46.8
u_partition2  south out  +9129.9      +48.8
u_partition3  south out  +9131.6      +52.5
u_partition0  spill in   +8640.2      +89.6
u_partition1  spill in   +9148.5      +60.7
u_partition2  spill in   +9193.7      +80.7
u_partition3  spill in   +8912.8      +158.5
u_partition0  spill out  +8685.9      +22.3
u_partition1  spill out  +9339.1      +12.8
u_partition2  spill out  +9356.1      +11.2
u_partition3  spill out  +8943.4      +20.8
u_partition0  ring in    +5346.4      +42.9
u_partition1  ring in    +5528.4      +52.1
u_partition2  ring in    +5405.1      +54.4
u_partition3  ring in    +5332.4      +97.9
u_partition0  ring out   +9240.4      +66.5
u_partition1  ring out   +9175.3      +33.7
u_partition2  ring out   +9204.9      +97.9
u_partition3  ring out   +5607.2      +125.9
============  =========  ===========  ==========

* Setup at SS misses on both spill groups of ``u_partition0``, the far west copy: its spill inputs by 109.8 ps
  and its spill outputs by 64.1 ps. The worst input path is a top buffer that drives the fill bus over the inner
  copy with 535 ps of slew, into the copy's input hold buffer (the flat timing record, section Top run tfd with
  partition run rci). The slew limit binds that net at the top; the budget set does not change for it.
* Hold at FF misses on the north inputs of ``u_partition0`` by 27.7 ps, in both modes; every other group of every
  copy meets hold at FF. The north inputs of the other copies keep 10.0 to 18.9 ps.
* In scan shift, setup keeps over 5.3 ns in every group, and hold at FF is the same as in functional mode.

The run before it (top run tfc on run rch's views, with run rch's partition, on the RTL before fb8fab2, without
the registers behind clock gates in shift mode) met setup in every group at SS and missed hold at FF on the
spill outputs of ``u_partition1`` (-10.2 ps) and ``u_partition2`` (-12.1 ps), and in shift mode on the north
inputs of every copy (-0.9 to -8.5 ps).

Before it, top run trg on run rcg's views, with run rcg's partition (the top before its routed ECO), met
setup in every group and missed hold only on the spill outputs of ``u_partition2`` (-0.4 ps at FF) and, in shift
mode, the north inputs of ``u_partition3`` (-7.4 ps at FF).

Before that, top run tir on run rcf's views, with run rcf's partition, read -54.6 and -54.5 ps of setup at SS
on the far copies' spill inputs and -3.1 ps of hold at FF on the spill outputs of ``u_partition1``; every other
group met.
