Runs
====

Each row is one flow run that reached the stage named. Timing has 5% OCV derates (10% on the SRAMs)
and 30 ps setup / 8 ps hold uncertainty, with ideal clocks at placement and the built tree after it; SS is
the slow corner (0.63 V, 100 C), FF the fast one. Overflow is the global router's total after its rip-up
rounds, with the SRAM routing view of ``flow/scripts/route_view.tcl`` unless the row says otherwise. DRC is
the detailed router's violation count.

======  ============  =========  ============  ======  =======  ========  ======  =========================  =======
run     level         stage      WNS SS ps     TNS SS  hold FF  overflow  DRC     area                       commit
======  ============  =========  ============  ======  =======  ========  ======  =========================  =======
trial1  rf_partition  placement  +64           0       n/a      77,171    n/a     56% of 170.64 x 176.58 um  29d4d90
trial2  rf_partition  placement  +37.0         0       -0.4     62,404    n/a     56.0% of 170.64 x 177.12   29d4d90
base    rf_partition  placement  +93.5         0       -0.3     47,896    n/a     53.7% of 170.64 x 184.68   200b851
base    cedaredge_rf  placement  -33.1         -62.3   -12.3    32,720    n/a     790.128 x 205.470 um die   e28d585
base    rf_partition  CTS        +64.0         0       met      n/a       n/a     53.7% of 170.64 x 184.68   fac0faf
adj     rf_partition  GRT        n/a           n/a     n/a      1,701     n/a     as base                    153ac2d
base    cedaredge_rf  CTS        +4.0          n/a     -184.6   927       n/a     790.128 x 205.470 um die   153ac2d
bal     cedaredge_rf  GRT        -11.6         -11.6   -172.1   930       n/a     790.128 x 205.470 um die   5abb04c
flip    rf_partition  GRT        +51.3 (CTS)   0       met      6,257     n/a     54.0% of 170.64 x 184.68   bf41fac
tflip   cedaredge_rf  GRT        +6.6 (CTS)    0       met      765       n/a     790.128 x 205.470 um die   bf41fac
grp     rf_partition  GRT        +101.9 (CTS)  0       met      1,634     n/a     54% of 170.64 x 184.68     bf41fac
pin     rf_partition  GRT        +21.6 (CTS)   0       met      1,757     n/a     53% of 170.64 x 184.68     bf41fac
grpm5   rf_partition  GRT        as grp        as grp  as grp   2,398     n/a     as grp                     53c5b56
grpb    rf_partition  GRT        as grp        as grp  as grp   4,207     n/a     as grp                     53c5b56
grp0    rf_partition  GRT        as grp        as grp  as grp   234       n/a     as grp                     53c5b56
grpb0   rf_partition  CTS        as grp        as grp  as grp   n/a       n/a     as grp                     53c5b56
grp     rf_partition  final      -45.4         -0.047  -57.5    1,634     4,236   54% of 170.64 x 184.68     3fca445
tgrp    cedaredge_rf  GRT        +4.3 (CTS)    0       met      753       n/a     790.128 x 205.470 um die   dac1a8f
tgrp    cedaredge_rf  final      +2.6          0       +1.8     753       1,722   790.128 x 205.470 um die   7fe9a5a
rbg     rf_partition  GRT        +2.8 (CTS)    0       met      1,714     n/a     54% of 170.64 x 184.68     4545845
rbg     rf_partition  final      -34.7         -1.98   -20.4    1,714     4,074   55.1% of 170.64 x 184.68   4545845
rbgeco  rf_partition  ECO        -371.0        -2.54   +3.5     1,714     4,271   as rbg                     4fbc743
rbge    rf_partition  final      -7.1          -0.03   +5.3     1,714     4,416   55.4% of 170.64 x 184.68   c7ef7b7
tvss    cedaredge_rf  CTS        +4.9 (CTS)    0       met      n/a       n/a     790.128 x 205.470 um die   c7ef7b7
tfin    cedaredge_rf  final      +9.4          0       -9.4     693       1,722   790.128 x 205.470 um die   c7ef7b7
kitv    rf_partition  GRT        as rbg        as rbg  as rbg   89,337    n/a     as rbg                     dc5bd78
v02     rf_partition  GRT        as rbg        as rbg  as rbg   stopped   n/a     as rbg                     dc5bd78
vobs    rf_partition  GRT        as rbg        as rbg  as rbg   1,817     n/a     as rbg                     f8da9aa
inc     rf_partition  ECO        n/a           n/a     n/a      1,714     3.3M    as rbg                     dc5bd78
inc2    rf_partition  ECO        n/a           n/a     n/a      1,714     n/a     as rbg                     dc5bd78
inc3    rf_partition  ECO        +17.5         0       +5.3     1,714     13,876  as rbg                     f8da9aa
cf      rf_partition  placement  stopped       n/a     n/a      n/a       n/a     54.0% of 170.64 x 184.68   f8da9aa
rcf     rf_partition  GRT        +7.8 (CTS)    0       met      1,663     n/a     54.0% of 170.64 x 184.68   f8da9aa
rcf     rf_partition  route      -50.6         -2.49   -81.5    1,663     3,627   as rcf                     f8da9aa
rcfi    rf_partition  ECO        -485.0        -36.9   -11.6    1,663     9,057   as rcf                     552c708
rcf     rf_partition  ECO        -273.8        -11.8   -5.4     1,663     10,065  as rcf                     8842f2b
ctsm    rf_partition  GRT        -23.9         -0.98   -26.3    1,421     n/a     as rcf                     a3d264a
tir     cedaredge_rf  final      -94.9         -0.24   -33.7    623       2,381   790.128 x 205.470 um die   844a05f
rcg     rf_partition  GRT        +9.8 (CTS)    0       met      1,421     n/a     as rcf                     950fdbc
rcg     rf_partition  route      -49.6         -2.93   -20.7    1,421     3,052   as rcf                     950fdbc
rcg     rf_partition  final      +20.1         0       +6.4     1,421     3,421   55.3% of 170.64 x 184.68   950fdbc
ctsc    cedaredge_rf  GRT        -48.1         -0.19   -7.3     671       n/a     790.128 x 205.470 um die   c970e33
trg     cedaredge_rf  GRT        -2.3          -0.002  -18.9    271       n/a     790.128 x 205.470 um die   a08a479
trg     cedaredge_rf  route      -8.7          -0.009  -22.0    271       1,930   790.128 x 205.470 um die   a08a479
trg     cedaredge_rf  ECO        n/a           n/a     -7.3     271       2,578   790.128 x 205.470 um die   a08a479
fix     cedaredge_rf  GRT        +1.9          0       -27.8    504       n/a     790.128 x 205.470 um die   a2ceb89
rcs     rf_partition  GRT        +3.5 (CTS)    0       met      1,409     n/a     54.0% of 170.64 x 184.68   d9a10c0
rch     rf_partition  GRT        +2.7 (CTS)    0       met      1,350     n/a     54.0% of 170.64 x 184.68   34013e3
rch     rf_partition  route      -51.3         -3.27   -21.4    1,350     2,991   as rcf                     34013e3
rch     rf_partition  final      +6.9          0       +4.4     1,350     3,607   55.35% of 170.64 x 184.68  34013e3
tsc     cedaredge_rf  GRT        -27.8 (CTS)   n/a     n/a      868       n/a     790.128 x 205.470 um die   54f380f
tfa     cedaredge_rf  floorplan  stopped       n/a     n/a      n/a       n/a     790.128 x 205.470 um die   a65e4ce
tfb     cedaredge_rf  placement  stopped       n/a     n/a      n/a       n/a     790.128 x 205.470 um die   5839a17
tfc     cedaredge_rf  placement  n/a           n/a     n/a      n/a       n/a     790.128 x 205.470 um die   366c907
tfc     cedaredge_rf  GRT        +10.5         0       +6.2     777       n/a     790.128 x 205.470 um die   366c907
tfc     cedaredge_rf  route      n/a           n/a     n/a      777       30,087  790.128 x 205.470 um die   366c907
tfc     cedaredge_rf  final      +32.4         0       -10.4    777       17      790.128 x 205.470 um die   366c907
rci     rf_partition  GRT        -28.1         -0.18   -10.3    1,537     n/a     55.1% of 170.64 x 184.68   89ae626
rci     rf_partition  route      -94.3         -10.89  -11.4    1,537     3,364   as GRT                     89ae626
rci     rf_partition  final      +17.2         0       -9.3     1,537     3,762   55.42% of 170.64 x 184.68  89ae626
tfd     cedaredge_rf  GRT        n/a           n/a     n/a      687       n/a     790.128 x 205.470 um die   4e9224c
tfd     cedaredge_rf  route      n/a           n/a     -0.8     687       30,405  790.128 x 205.470 um die   4e9224c
tfd     cedaredge_rf  final      -11.9         -0.012  -6.1     687       169     790.128 x 205.470 um die   4e9224c
rcie    rf_partition  ECO        +21.5         0       +6.4     1,537     3,718   55.46% of 170.64 x 184.68  9705d76
tfdt    cedaredge_rf  ECO        stopped       n/a     n/a      687       36,251  790.128 x 205.470 um die   uncommitted
tfde    cedaredge_rf  ECO        stopped       n/a     n/a      687       1,473   790.128 x 205.470 um die   9705d76
rcier   rf_partition  ECO        +21.5         0       +6.4     1,537     3,718   55.46% of 170.64 x 184.68  a50aa42
nf      rf_partition  GRT        +13.8 (CTS)   0       met      1,347     n/a     53.8% of 170.64 x 184.68   uncommitted
nf      rf_partition  route      -80.9         -8.81   -40.3    1,347     2,981   as GRT                     uncommitted
rcj     rf_partition  GRT        +13.8 (CTS)   0       met      1,352     n/a     53.8% of 170.64 x 184.68   0ebbc15
rcj     rf_partition  route      -70.2         -4.32   -23.8    1,352     2,093   as GRT                     0ebbc15
rcj     rf_partition  final      -434.9        -1.71   -0.5     1,352     2,499   55% of 170.64 x 184.68     0ebbc15
rcje    rf_partition  ECO        -409.5        -0.56   +7.9     1,352     1,788   55% of 170.64 x 184.68     d01b2a2
rcik    rf_partition  ECO        +21.3         0       +3.4     1,537     2,963   55.46% of 170.64 x 184.68  6c6ee36
======  ============  =========  ============  ======  =======  ========  ======  =========================  =======

The trial rows ran on the RTL of commit 29d4d90 with the flow scripts as they stood before commit
200b851; trial1 without the routing view read 215,140 of overflow. The rows from fac0faf on use the
half-column floorplan. Their partition rows share one placement, and run adj is its global route with the
settings the repository holds. The top's CTS row is timed on the placed partition's views, which carry no
partition clock tree, with hold repair left out; its overflow is that of its global route. Run bal is the same
top placement with its tree balanced on views from the partition's clock-tree database, timed after global
route with placement parasitics.

The rows from flip on carry the scan order by clock gate. Setup marked CTS is the clock-tree stage's figure after
its repair; their global routes skip repair. Run flip turned the east SRAM of each pair to MX, run pin held the
operand pins under the channels, and runs grpm5 to grp0 share run grp's tree with other global-route settings
(``partition_route.rst``). Run tflip is a top on views of run flip's tree, and run tgrp the top on views of run
grp's tree, with hold repaired at a 10 ps margin (2,611 buffers). The final row of run grp is its detailed route,
stopped after four passes, with the figures of the partition's first whole sign-off run (func mode; TNS in ns):
setup at SS, hold at FF. Run grpb0 (the barrier of grpb with the adjustments of grp0) was stopped in its global
route once grpb had failed. Three detailed routes were stopped without a database: run grp0's after its second
pass, run tflip's in its first pass (at 3 threads) and run tgrp's in its first pass, the last to give the
partition's route the machine. Readings of three rip-up rounds on the placed databases, outside the table, gave
4,655 of overflow for run adj and 8,725 for run flip.

The final row of run tgrp is the top's detailed route on the same global route, two passes at 12 threads, with
the figures of its first whole sign-off run, which times each partition copy by the final views of run grp.
Run rbg is the partition rebuilt under the port budgets of the rebudget (``doc/port_budgets.rst``); its
detailed route was killed by the kernel for memory in its first pass while the top's sign-off and a flat timing
run shared the machine, and was started again from its global route.
Run rbgeco is the routed ECO on a copy of run rbg's detailed route (``flow/run_flow.sh rf_partition eco``),
with the figures of the ECO's own extraction after its new detailed route (``partition_route.rst``). It is not
adopted. Run rbge is run rbg's detailed route with the routed ECO of commit c7ef7b7, now part of the partition's
final stage (variant ``base``), with the figures of its whole sign-off run. Sign-off's count of routing rule
violations on it is 29,300 against the router's 4,416, because the ECO's detailed route wrote no patch shapes
(``partition_signoff.rst``).
Run tvss is a trial of the top through its clock tree on run rbg's final views at 2 threads, which checked the
new halos' rails and vias and the design-rule repair after the tree before run tfin; its figures are its
clock-tree stage's. Run tfin is the top rebuilt from synthesis by ``make top-final`` on the final views of run rbge, with
the figures of its whole sign-off run (``top_route.rst``).
A trial of the routed ECO with its detailed route in a session of its own (on a copy of run rbg's route, with
scripts outside the repository) wrote a repaired database with all 43,147 signal nets guided and none wired,
and its route read 26,601 violations after pass 0, as run rbge's did; it was stopped in pass 1, so it has no
row and no result on the patch shapes.

Runs kitv and vobs are global routes on run rbg's clock-tree database with other SRAM routing views: the kit's
view, and the view without the M4 obstruction with routing obstructions of the block on M4 over each SRAM (the
flow's since commit f8da9aa). Runs inc, inc2 and inc3 are the routed ECO with the other wires kept, on copies of
run rbg's detailed route, each with one detailed pass: inc with the guides of every net, inc2 with the guides of
the touched nets alone, and inc3 also with the extraction in a session of its own (the flow's ECO from commit
552c708 on); run inc crashed at the end of its pass and run inc2 was stopped a third of the way through it
(``partition_route.rst``). Run v02 cut the M4 obstruction of the SRAM view back by 0.2 um at the pin edge and was stopped once its
resource report showed M5 over the banks still blocked (671,555). Run cf was a first variant of run rcf's
settings at 6 threads; it stopped in pin placement on the pin groups' slot count once the pins were frozen,
was started again with the frozen pins alone, and was stopped in global placement in favour of run rcf.
Run rcf is the partition without rows in the bank channels, built by ``make
partition-final``; its detailed route was first started without an end iteration and stopped in its third pass,
then run again from its global route with the end iteration at 3; its route row is timed at the ECO's
extraction. Run rcfi is the ECO with the other wires kept on that route, not adopted, and the ECO row of run rcf is the
flow's final stage with every wire routed again. Its figures are the ECO's own extraction.

Run rch is the partition built again by ``make partition-final`` at 12 threads from commit 34013e3, with the clock
nets that spread over 30 um split after the tree and each SRAM clock pin on a driver of its own; its routed ECO ran
with the script of commit f35b378 (design rules repaired with a 20% margin). Its route row is timed at the ECO's
extraction before repair. Trial tsc is the top taken to global route on views of run rch's placement at 3 threads,
with its clock-tree stage's setup; its partition timing rests on views without a tree, so only its own clock
figures were read (``top_route.rst``).
Run rcs was the first start of run rch, with the clock-net split alone (commit d9a10c0); it was stopped in its
detailed route once a probe of its global route showed two SRAM clock pins on an upper-level copy and on a leaf
36.9 um away. Runs tfa, tfb and tfc are the three starts of ``make top-final`` on run rch's views: tfa stopped at
the floorplan generator (no placed views), tfb in detailed placement (DPL-0036), and tfc, from synthesis at
366c907, ran to GDS (``top_route.rst``, section Top on run rch's views: three starts). Its build was finished by
``make signoff`` at a6cace0, which judged runs rch and tfc with ``--record`` (``top_route.rst``, section Run tfc
and the recorded sign-off). Run tfc's GRT row is a probe script's reading of the global route with scan enable held
at 0, as in sign-off's functional mode; its route row is the first detailed route, one pass (the stage's cap), and
its final row is sign-off's, after the routed ECO's eight-pass route.

Run rci is the partition on the RTL of fb8fab2, built by ``make signoff`` at 12 threads from the flow of 89ae626
(the ECO of run rch), after a first build with a shifted outline was thrown away (``partition_placement.rst``,
section Outline after the RTL of fb8fab2). Its GRT row is the flow's metric at global route, its route row the
routed ECO's reading of its own extraction before repair, and its final row that reading after the ECO's
four-pass route (hold is the least over the corners; the flow's final report reads +25.4 ps and -10.9 ps with
scan enable free). Its sign-off with ``--record`` ended SIGNOFF FAIL on hold (-9.3 ps at FF on 7 endpoints),
with setup +25.4 ps and 3,846 route violations by sign-off (runs/signoff.csv). Run tfd is the top on run rci's
views, from the same ``make signoff``, with the hold margin of 25 ps. Its route row is the stage's one-pass route
and the ECO's reading of its extraction before repair; that session's setup figure (-367.8 ps) is timed with scan
enable free and is not given. Its build was stopped in the routed ECO when one session ended and was finished in
the next by the stage's own command (the flow of 89ae626 unchanged), without make, so that the partition's chain
did not run again; its final row is the figures of its sign-off with ``--record`` (``top_route.rst``, section Run
tfd and the recorded sign-off).

Between the two, commit bccd007 changed the partition's ``write_views.sh``. The settings hash of
``flow/run_flow.sh`` covers every file under ``flow/rf_partition`` and ``flow/scripts`` (but not ``*.py`` or
``route_eco.tcl``), so the next ``make`` cleaned run rci's ORFS results before it was stopped in synthesis. They
were restored from the files that run rci's sign-off had read: ``6_final.odb`` and ``6_final.def`` from sign-off's
export (the same SHA-256 as the input that its report names), ``6_final.gds`` from the views folder, and
``6_final.spef`` extracted again from that database with the platform's rules, which differs from the first only in
its date line. ``6_final.v`` was written again later from that database as the flow's final report writes it,
without the physical-only cells, and is byte-identical to sign-off's netlist export. Views written again from those
files were byte-identical to run rci's LEF and Liberty, so their dates were set back and the top stayed up to date.
The GDS was not the one that run rci's sign-off had judged: each merge stamps its date into the GDS, and the views
folder held the merge of a later run of the finish. That left the top's levels check without a run of the
partition's own on the merged GDS, and the top's power and IR without the copies' power, so run rci's sign-off was
run again on the restored files (``partition_signoff.rst``) and then the top's. The other logs and reports of run
rci's flow are lost, except those quoted in these records.

Run rcie is the final ECO of ``flow/eco`` (commit 9705d76, 7 threads) on run rci's finished database: design
rules, setup and hold repaired on the extraction of its final report, 99 new, resized or moved cells (21 buffers for
slew, 77 hold buffers), 852 touched nets routed again (754 of them had wires) with every other wire kept, and the route's search and repair run on
for nine passes (11,361, 4,384, 4,136, 3,880, 3,777, 3,744, 3,722, 3,721 and 3,718 violations), 54 minutes. The
ECO's session read setup +25.4 ps, hold -9.3 ps and 50 slew violations over both corners before it, as run rci's
sign-off did, and setup +25.4 ps, hold +10.0 ps and 39 slew violations after its repair. It ran by the stage's own command
(``flow/eco/run_eco.sh rf_partition`` at 7 threads) before make had the target, so it left no stage stamp. Its row gives the figures of its sign-off with ``--record``
(``partition_signoff.rst``, section Run rcie). Built again from an empty build folder at a50aa42 (row rcier) by ``make
partition-final`` and ``make partition-eco-views`` (66 and 29 minutes), it repeated every route count and its
sign-off's figures; the whole-die rule check ran on that build (``partition_signoff.rst``, section Whole-die
rule check).

Run tfde is the top's final ECO (``make top-eco`` through its stage command, 12 threads) on run tfd's finished
database and run rcie's views. Its session read setup -11.90 ps, hold -6.67 ps, 632 slew and 18 capacitance
violations over both corners before it. It inserted 352 buffers and resized 329 cells for slew, fixed the one
setup endpoint by a VT swap, and inserted 421 hold buffers at the 10 ps margin and 559 more for the 12 ps that the
inputs into the partitions get beyond it; then it read setup +27.3 ps, hold +15.0 ps, 21 slew and no capacitance
violations. It routed 4,874 touched nets with every other
wire kept: 36,052 violations after the first pass and 1,473 after the second. In the third pass the router stopped
with DRT-1231 (``u_ring_node.stage_data[91]$_DFF_P_/D`` has no access point), so the run has no database and no
sign-off. The cause was not traced. Trial tfdt, a first start of the same ECO with 25 ps beyond the margin on those inputs
(1,540 hold buffers, 5,656 touched nets, on run rci's views, from the scripts of 9705d76 before that figure was
set to 12), read 36,251 violations after its first pass and was stopped in its second. Its DRC column is the router's count after the second pass.

Runs nf and rcj are the partition on a new floorplan, every SRAM in R0 with a 9.4 um pin channel of its own on its
west side, built from synthesis by ``flow/run_flow.sh rf_partition eco-finish`` at 12 threads (``partition_route.rst``,
section Pin channels of their own). Run nf ran in a worktree of 1a7e71c with the floorplan change uncommitted and
was stopped in its routed ECO's first pass; its route row gives that ECO's extraction before its repair. Run rcj
adds the global route's M5 strips along the pin edges and ran with the files of commit 0ebbc15; its results were copied into the build folder, where ``make partition-final`` found every stage up to date and merged the GDS again. Its route row gives the routed ECO's
extraction before its repair, and its final row the figures after that ECO, whose repair timed a new BUFx2 on a
net without a wire (``wire15604``, 96.6 fF, 2,057 ps of slew). Run rcje is its final ECO at d01b2a2 with every signal net
routed again (``ECO_KEEP_WIRES=0``), since the route with the other wires kept stopped on DRT-1231; its row gives
the final report's setup at SS, sign-off's hold at FF and the router's count after nine passes.
It is not adopted: setup misses by 409.5 ps on the same net, whose wire the repair did not buffer
(``partition_route.rst``, section Pin channels of their own), and main's flow stays that of run rcie.

Run rcik is run rci, built again from synthesis by ``make partition-views`` at 83bfc29 (12 threads; its route
repeated run rci's counts, 24,404 and 7,483 after the first two passes and 3,762 after the routed ECO), with the
final ECO of 6c6ee36 (``make partition-eco-views``, 7 threads), which routes every signal net again. Its repair
is run rcie's (21 slew buffers, one resize, 77 hold buffers); its route's nine passes read 26,451, 8,293, 7,523,
3,817, 3,428, 3,265, 3,143, 3,026 and 2,963 violations (2 hours 9 minutes beside the top's build). Its row gives
sign-off's setup at SS and hold at FF (``partition_signoff.rst``, section Run rcik). It is the adopted partition.
A run of the final ECO with the other wires kept (run rcie's setting) beside it repeated run rcie's counts for
eight passes (11,361, 4,384, 4,136 and on to 3,721) and was then killed by the kernel for memory. Run tfd was
built again on run rci's views by ``make top-final`` at 83bfc29 (12 threads, from 09:15); its routed ECO repeated
run tfd's eight pass counts (41,241, 3,024, 2,582, 354, 251, 222, 196 and 169 violations). Neither its final ECO
nor the whole-die rule check ran on it.

Records
-------

* ``partition_placement.rst``: the partition's three placement runs, the congestion diagnosis and what
  is still open.
* ``partition_congestion.rst``: the congestion study on the placed partition, with the half-column
  floorplan that cuts the overflow by 80%, since adopted.
* ``top_placement.rst``: the top's placement on the placed partition's abstract.
* ``partition_route.rst``: the partition's clock tree, the routing study of the second pass and its route to GDS.
* ``partition_signoff.rst``: the partition's three whole sign-off runs (runs grp, rbg and rbge), with the
  worst paths.
* ``top_route.rst``: the top's routing layers, power stacks, clock tree, detailed route, and its rebuild on
  the partition's final views (run tfin) with its whole sign-off run.
* ``flat_timing.rst``: flat timing across both levels with each level's extracted parasitics.
* ``function.rst``: the testbench, coverage and mutant runs of both levels.

Run ctsm is run rcf's placement with the clock gates clustered in twos within 20 um on the tree builder's macro
tree, timed at its global route with the global router's parasitics, each corner in a session of its own (run
rcf's global route read -39.0 ps, -1.65 ns and -109.2 ps there). Run rcg is the partition built again by ``make
partition-final`` with that setting; its route row is timed at the ECO's extraction before repair, and its final
row gives the figures of its whole sign-off run (``partition_route.rst``, section Clock gates clustered in twos).
Run ctsc is a trial of the top through global route (variant ``ctsc``, 4 threads) on run rcf's views, with the
tree's registers and gates clustered within 20 um; it is timed by the global router's parasitics with the
functional SDC (scan enable held at 0), one corner a session. Its worst setup is on the north inputs of
u_partition3 into the view, its clock pins over 60 ps at TT were 57 (worst 134.8 ps on the L1 port's
response_valid), and the clock nets that caused them led to the split of wide clock nets of commit a08a479. Run trg is the top
built again by ``make top-final`` on run rcg's views with that split (12 threads), timed at its global route as
trial ctsc was; its hold at SS reads -53.3 ps (TNS -4.33 ns), on the spill cache's read data into the evict
queue (``top_route.rst``, section Top on run rcg's views). Its route row gives the figures of sign-off's checks
(without drc) on its GDS from the detailed route, before its routed ECO. Its ECO row is the stage's routed ECO, run afterwards by
``make top-final`` (691 new cells, every net routed again): the hold figure is the ECO's own extraction after
its route, with the flow's SDC (scan enable free, both corners in one session), whose setup figure is that of the
scan enable's paths and is left out; the final database of ``make top-final`` is this ECO's, and it has not been
judged by sign-off. Run fix is a trial of the top through global route (variant ``fix``, 3 threads, in a work tree
of branch trial-fix at a2ceb89, not on main): the SRAM clock pins moved to the register tree's nearest leaf, and
the clock nets held out of the hook's design-rule repair. Its hold at SS went from -53.3 to -5.9 ps, but at FF
from -18.9 to -27.8 ps (TNS -1.66 ns), and its clock pins over 60 ps at TT from 8 to 12: ``wire16894`` comes from
the tree builder's own clock-net repair, before the hook, and the SRAM of ``g_pair[1].u_low`` on a leaf 48.2 um
away put four more registers over 60 ps. It is not adopted. Run tir is
the top built again on run rcf's views with the supply stacks of ``top_route.rst`` (section Supply stacks at the
partitions' strap middle); its routed ECO was stopped and it went to GDS from its detailed route, and its
figures are those of sign-off's checks without drc.

Pictures
--------

* ``rf_partition_placed.png``: the placed partition of run base on the half-column floorplan (commit fac0faf).
* ``rf_partition_congestion.png``: the global-route overflow of run rcf over its floorplan (SRAMs grey, bank
  channels light blue, horizontal overflow red, vertical blue), drawn by ``flow/scripts/congestion_map.py``
  from the stage's congestion report: horizontal at the read pin edges, vertical at the lower channels' ends.
* ``rf_partition_rcg.png``: the partition of run rcg after its routed ECO (commit 950fdbc), the adopted layout
  from this run on.
* ``rf_partition_rci.png``: the partition of run rci after its routed ECO, on the RTL of fb8fab2.
* ``rf_partition_rcie.png``: the partition of run rcie, run rci after the final ECO (commit 9705d76).
* ``rf_partition_rcik.png``: the partition of run rcik, run rci after the final ECO with every net routed again
  (commit 6c6ee36), the adopted layout from this run on.
* ``rf_partition_rcf.png``: the partition of run rcf after its routed ECO (commit 8842f2b), with no rows in the
  bank channels; it is not the adopted layout.
* ``rf_partition_final.png``: the partition of run rbge after its routed ECO (commit c7ef7b7).
* ``cedaredge_rf_tfd.png``: the top of run tfd after its routed ECO, on run rci's partition (the RTL of fb8fab2,
  the flow of 89ae626).
* ``cedaredge_rf_tfc.png``: the top of run tfc after its routed ECO, on run rch's partition (built at 366c907,
  finished by ``make signoff`` at a6cace0).
* ``cedaredge_rf_trg.png``: the top of run trg after its detailed route, on run rcg's partition (commit a08a479).
* ``cedaredge_rf_tir.png``: the top of run tir after its detailed route, on run rcf's partition.
* ``cedaredge_rf_final.png``: the top of run tfin after its detailed route (two passes), partitions in red as
  abstracts. M6 (blue) carries the far copies' spill buses over the inner copies, and M7 the spine's nets over
  the cache column.
