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

Open
----

* No clock tree, routing or GDS. The top's tree must be balanced against the partitions' clock-pin
  latency once the partition has its own tree.
* The partitions' power is not yet given to the top's IR analysis (second review, case c).
