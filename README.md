# Cedaredge-RF

Cedaredge-RF is the register window file of one ray-tracing shader core, in ASAP7 at 800 MHz. It holds the
registers of four 16-lane sub-cores with eight resident warps each, and gives every shader call a fresh
register window. A call that overruns a warp's region drains the warp's oldest frame through a spill engine
into a 16 KB spill cache and on to the L1; a return to a missing frame refills it. Each sub-core has one
hardened partition, `rf_partition` (four banks of two 64x256 SRAMs, two 512-bit operand reads and one
write-back per cycle), placed four times around the spine of the top level, `cedaredge_rf`, which holds the
spill engine, the spill cache of four 256x128 SRAMs and the L1 port. A register ring on its own 100 MHz
clock threads the top and each partition.

![Routed partition](runs/rf_partition_rch.png)

*The partition of run rch after its routed ECO (M5 in red): two rows of facing SRAM pairs with their pin
channels, the north band, the street and the south band, with no rows in the bank channels. The west pair of each
row holds the low halves of its two banks and the east pair the high halves.*

**Status: not signed off.** The partition's latest build (run rch, commit 34013e3, `make partition-final`) splits
the clock nets that spread wide after the tree and gives each SRAM clock pin a driver of its own. Its sign-off run
(whole, without `--record`) passes its clocks check at every corner (clock slew 22.3 ps at TT, port skew 44.3 ps at
SS, none over), setup (+6.9 ps at SS) and hold (+4.4 ps at FF), IR (0.27% at most), and its utilization is 55.35%.
It is FAIL only on its clocks row in `signoff/pending`, which that run says to remove and which is removed, and on
record (figures not recorded); open are routing (the routed ECO's detailed route ends at 3,607 violations after
four passes, sign-off counts 3,663), DRC (5 rules, 152 markers on the windows judged), LVS (139 shorts) and 42
pins over the slew limit at SS. The partition's route is the target that three attempts have missed (settings, a
floorplan without channel rows, pin-escape patterns); its best figure is run rcg's 3,421. The latest judged top is
run trg (commit a08a479, on run rcg's views): it went to GDS from its detailed route (1,930 violations after two
passes) before its routed ECO, and sign-off's checks without drc read setup -8.7 ps at SS on one endpoint, hold
-44.3 ps at SS, 3 clock pins over 60 ps at TT, 600 slew pins at SS (the far copies' spill buses) and 2.00% and
2.33% of supply drop against the top's 2% share. The top is being built again on run rch's views with its SRAM
clock pins on drivers of their own, its wide clock nets split twice, no clock-gate cloning and an eight-pass
routed ECO (commit 366c907); that build has not finished, so no figure of it stands. Flat timing across both
levels was last run on runs trg and rcg: setup met in every mode at both corners, hold missed by up to 44.3 ps
on the top's own paths. `make signoff` has not yet run as one command. The RTL is frozen at abcc094.

## Targets and results

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| core clock | 800 MHz at SS, 5% OCV, 30 ps setup uncertainty | partition +6.9 ps at SS (run rch); top -8.7 ps at SS on 1 endpoint (mem_request_ready into the L1 port's data clock gate), before its routed ECO; flat across both levels +50.4 ps at SS in functional mode | partition rch at 34013e3, top trg at a08a479 (on rcg's views), flat on trg and rcg | open on the top |
| hold | 8 ps uncertainty, checked at FF | partition +4.4 ps at FF (run rch); top -22.0 ps at FF and -44.3 ps at SS (the spill cache SRAM clocked early), before its routed ECO; flat -22.0 ps at FF and -44.3 ps at SS | partition rch at 34013e3, top trg at a08a479 (on rcg's views), flat on trg and rcg | open on the top |
| clock skew | registers on port paths near the mean arrival; clock slew at most 60 ps at TT | partition (run rch): port skew 44.3 ps at SS (none of 3,466 over 62.5), clock slew 22.3 ps at TT (none over 60; run rcg 113.2 ps on 1 pin); top: port skew 82.3 ps at SS (16 of 564 over), clock slew 184 ps at TT on 3 pins | partition rch at 34013e3, top trg at a08a479 | met on the partition, open on the top |
| issue rate | one warp instruction per cycle per partition | 1000 per 1000 cycles in every partition | bench workload, 689606b | met |
| operand latency | at most 6 cycles, conflict-free | 4 cycles, 5 with a forced spill grant; checked by the bench | bench, 689606b | met in RTL |
| partition utilization | 54% | 55.35% after routing (floorplan check, 54 +- 2) | rch, 34013e3 | met |
| top channels | at most 10 um | at most 9.99 um on the routed top (die 790.128 x 205.470 um) | top tfin at c7ef7b7 | met |
| SLVT | at most 25% of cells | partition 9.2% and top 4.1% of their final netlists (levels check) | partition rcg at 950fdbc, top trg at a08a479 | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition VDD 0.27%, VSS 0.26% (run rch); top 2.00% and 2.33% at the partitions' supply node; 2.26% and 2.62% over both levels (levels check) | partition rch at 34013e3, top trg at a08a479; levels on rcg and trg | open on the top's 2% share |
| cells | about 104,000 and 36 SRAMs as placed | partition 41,209 in its final netlist (run rcg), top 36,286 of its own (run trg), 201,122 with the four copies; 36 SRAMs (levels check) | partition rcg at 950fdbc, top trg at a08a479 | estimate corrected in the plan |
| routing | partition M2-M5, top M2-M7 | partition: routed ECO's detailed route ends at 3,607 violations after four passes in run rch (sign-off counts 3,663; 139 LVS shorts, 5 DRC rules with 152 markers on the windows judged); best run rcg, 3,421; top: detailed route stopped at 1,930 after two passes (sign-off counts 1,646; 85 LVS shorts; DRC not run) | partition rch at 34013e3 (best rcg at 950fdbc), top trg at a08a479 | open; the partition's route is missed by three attempts |
| flat timing across both levels | every mode, both corners | trg with rcg: setup met in both modes at SS and FF (+50.4 ps at SS), hold -44.3 ps at SS and -22.0 ps at FF in functional mode, -32.6 ps at FF in shift, on the top's own paths; port groups -0.4 ps at worst in functional mode (runs/flat_timing.rst) | top trg at a08a479 (before its routed ECO) with partition rcg at 950fdbc | open on hold |
| coverage | 90% lines and branches | rf_partition 100% lines, 99.5% branches; cedaredge_rf 100% and 99.7% | 689606b | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%, top 86.7% and 100% | 7fcbc59 | met |

Every miss stands in `signoff/pending` with its figure. The run records are in `runs/`.

## Test command

    make ci

It installs nothing itself; `.ci/run` installs pytest and then runs it. It runs the reference model's
tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through
detailed placement with its constraint, macro, supply, floorplan and scan checks, the self-tests of the
project's own checks, and `signoff run --early` on the placed partition and on the top's netlist synthesized
on the placed partition's views. It takes about 30 minutes on 15 cores.

Other targets:

- `make signoff` builds both levels to GDS (the partition, its abstract and SS, TT and FF views, then the top
  on them), runs `signoff` on each level with `--record`, and then the project's own checks: flat timing
  across both levels in both modes at SS and FF (`scripts/flat_timing.py`), scan shift through every chain of
  both levels, the four-state run, the floorplan checks of both levels, and the levels check of IR share,
  macro count and SLVT share. Each stage runs again only when the content of its inputs changes, and a
  changed configuration or hook cleans that level's ORFS stages first. It has not yet been run as one command.
- `make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  the SDC of each mode) from the final databases into `build/handoff/`, with a MANIFEST of the commit and run
  behind each file (`HANDOFF_PARTITION_RUN`, `HANDOFF_TOP_RUN`). `scripts/check_abstract.py` holds the
  partition's LEF to its routed database (it passes on run rcg's views), and `scripts/view_accuracy.py`
  compares the top timed on the partition's Liberty with flat timing (on runs trg and rcg the views were up to
  157.0 ps optimistic on the far copies' spill inputs' setup and 73.9 ps on the north inputs' hold at SS, see the
  integration notes, section Hand-off views). `make
  handoff` wrote all 18 files and its MANIFEST from runs rcg and trg (the top before its routed ECO) in 2.5 minutes;
  it has not yet run after a `make signoff`.
- `make model` runs the Murphi models of the spill protocol and the window pipeline (outside CI, about 6
  minutes, needs the Debian package rumur).
- `make partition-place`, `make top-final` run the flow of one level or of both.
- `flow/run_flow.sh LEVEL eco` runs the routed ECO on a level's detailed route (`flow/scripts/route_eco.tcl`):
  an extraction in a session of its own, then slew, setup and hold repair, an incremental global route, and a
  new detailed route of every net on the guides, written before the last extraction so that it keeps the
  router's patch shapes. With `ROUTE_ECO_KEEP_WIRES=1` it routes only the touched nets and the nets of the
  cells beside them and keeps every other wire (runs/partition_route.rst). Both levels' final stages run it
  (`eco-finish`). At the top (run tir) the kept-wire mode grew the route's violations and was stopped, so
  both levels route every net again.
- `python3 flow/scripts/route_violations.py` sums a detailed route's violations by floorplan region, and
  `congestion_summary.py` and `congestion_map.py` (same folder) do so for a global route's overflow.

The clock-pin slew of each tree is judged by `signoff` (clocks); the SDC sets no clock slew limit of its own,
so the project has no separate check of it.

## Tools

- `signoff` (the installed sign-off command) judges both levels; only SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, OpenSTA, KLayout,
  and Python 3 with pytest for the reference model's tests.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (wrappers, synchronizers, ring node), `partition/`, `top/` |
| `tb/` | the self-checking top-level testbench, and behavioural models of the SRAMs and the clock gate |
| `model/` | the Python reference model with its trace checker, and the Murphi models in `model/murphi/` |
| `flow/` | constraints by level and mode, ORFS configurations, floorplan generators and hook scripts |
| `scripts/` | the project's own checks and the content-based stage runner |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan (specification), the interface, the design review table and the integration notes |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/cases/` | the project's own test inputs |
