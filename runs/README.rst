Runs
====

Each row is one flow run that reached the stage named. Timing is at placement with ideal clocks,
5% OCV derates (10% on the SRAMs) and 30 ps setup / 8 ps hold uncertainty; SS is the slow corner
(0.63 V, 100 C), FF the fast one. Overflow is the global router's total after its rip-up rounds,
with the SRAM routing view of ``flow/scripts/route_view.tcl`` unless the row says otherwise.
No run has been routed, so there is no DRC count yet.

==========  ============  =========  ==========  ========  =========  ========  ====  ==========================  =======
run         level         stage      WNS SS ps   TNS SS    hold FF    overflow  DRC   area                        commit
==========  ============  =========  ==========  ========  =========  ========  ====  ==========================  =======
trial1      rf_partition  placement  +64         0         n/a        77,171    n/a   56% of 170.64 x 176.58 um   29d4d90
trial2      rf_partition  placement  +37.0       0         -0.4       62,404    n/a   56.0% of 170.64 x 177.12    29d4d90
base        rf_partition  placement  +93.5       0         -0.3       47,896    n/a   53.7% of 170.64 x 184.68    200b851
base        cedaredge_rf  placement  -33.1       -62.3     -12.3      32,720    n/a   790.128 x 205.470 um die     e28d585
==========  ============  =========  ==========  ========  =========  ========  ====  ==========================  =======

The trial rows ran on the RTL of commit 29d4d90 with the flow scripts as they stood before commit
200b851; trial1 without the routing view read 215,140 of overflow.

Records
-------

* ``partition_placement.rst``: the partition's three placement runs, the congestion diagnosis and what
  is still open.
* ``partition_congestion.rst``: the congestion study on the placed partition, with the half-column
  floorplan that cuts the overflow by 80% and is not yet adopted.
* ``top_placement.rst``: the top's placement on the placed partition's abstract.
* ``function.rst``: the testbench, coverage and mutant runs of both levels.

Pictures
--------

* ``rf_partition_placed.png``: the placed partition of run base.
* ``cedaredge_rf_placed.png``: the placed top of run base (partitions in red as abstracts, cache SRAMs in green).
