Top placement
=============

The top ``cedaredge_rf`` was synthesized with the partition as a black box and placed at 1.25 ns on
the abstract of the placed partition (run base): LEF from ``3_place.odb`` and slow and fast Liberty
views written one corner per session from an SDC without a driving cell
(``make -C flow/cedaredge_rf views``). The partition views carry no clock tree yet, so the partitions'
clock-pin latency is not in these figures.

Floorplan
---------

* Die 790.128 x 205.470 um (3.85:1), from the partition's 172.368 x 186.84 um abstract: P0 and P1 in
  MY, the spine with the two cache pairs stacked north to south, P2 and P3 in R0.
* ``scripts/check_top_floorplan.py`` passes on the placed DEF: every channel between neighbours and to
  the die edge is at most 9.99 um (north 9.99, south 8.64, P2 to P3 6.91, spine to P1 9.50 and to P2
  9.58 um), the four partitions and four cache SRAMs are in their orientations, and the design holds
  36 SRAMs. This covers design review finding 11.

Synthesis and timing
--------------------

The top's own logic is 22,151 cells at synthesis, against a planned 16,000 (an estimate); about
6,300 are flops. After placement, at SS:

====================================  ==========  ============
path group                            setup ps    hold FF ps
====================================  ==========  ============
top's own registers and cache         +2.4        -12.3
into partition pins                   -33.1       n/a
top outputs                           +221.0      n/a
whole top                             -33.1       -12.3
====================================  ==========  ============

The worst paths run from ``scan_en`` into the partitions' ring-clock scan flops, which the crossing
bound of 1.25 ns covers, against the partition's own input setup in its Liberty view. TNS at SS is
-62.3 ps. Hold at FF misses by 12.3 ps before any clock tree, which the tree and hold repair address.

Congestion
----------

Global route of the placed top (10 rip-up rounds) overflows by 32,720: M4 15,764, M2 8,743, M6 7,939,
all over the cache SRAM column, where signals may not use M6 and M7 and the SRAMs block M1 to M4.
Three runs read it before each change:

=====  =======================================================================  ==============  ========
run    change                                                                   own logic WNS   overflow
=====  =======================================================================  ==============  ========
5      15 um cache pin channel                                                  -15.8 ps        55,442
7      25 um channel; spine channel rows closed beyond 20 um of the street      -16.3 ps        25,005
8      rows closed beyond 8 um; L1 pins under the cache channel                 +2.4 ps         32,720
=====  =======================================================================  ==============  ========

Run 5 used an earlier abstract built from the partition's synthesized database. A trial route of run 8
with M6 allowed over the cache column fell to 5,680, mostly M6 under the M8 straps over the partitions.
Whether M6 may carry signals over the spine, or the cache SRAMs' pins should face the partitions, is a
floorplan decision still open.

Open
----

* No clock tree, routing or GDS. The top's tree must be balanced against the partitions' clock-pin
  latency once the partition has its own tree.
* The partitions' power is not yet given to the top's IR analysis (second review, case c).
