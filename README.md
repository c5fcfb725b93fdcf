# Cedaredge-RF

Cedaredge-RF is the register window file of one ray-tracing shader core, in ASAP7 at 800 MHz. It holds the
registers of four 16-lane sub-cores with eight resident warps each, and gives every shader call a fresh
register window. A call that overruns a warp's region drains the warp's oldest frame through a spill engine
into a 16 KB spill cache and on to the L1; a return to a missing frame refills it. Each sub-core has one
hardened partition, `rf_partition` (four banks of two 64x256 SRAMs, two 512-bit operand reads and one
write-back per cycle), placed four times around the spine of the top level, `cedaredge_rf`, which holds the
spill engine, the spill cache of four 256x128 SRAMs and the L1 port. A register ring on its own 100 MHz
clock threads the top and each partition.

![Routed top](runs/cedaredge_rf_tfc.png)

*The top of run tfc after its routed ECO: the four copies as abstracts (red), the spine with the spill engine and
the cache column in the middle, M6 (blue) over the inner copies with the far copies' spill buses.*

![Routed partition](runs/rf_partition_rch.png)

*The partition of run rch after its routed ECO (M5 in red): two rows of facing SRAM pairs with their pin
channels, the north band, the street and the south band, with no rows in the bank channels. The west pair of each
row holds the low halves of its two banks and the east pair the high halves.*

**Release 1.0, not signed off.** Release 1.0 is the layout that `make signoff` built and judged as one command at
commit a6cace0: partition run rch (built at 34013e3) and top run tfc on its views (built at 366c907), both judged
with `--record` (runs/signoff.csv). Both levels end **SIGNOFF OPEN**: every check that fails is in
`signoff/pending`, so `signoff run --release` was not run.

**The RTL has changed since release 1.0.** Commit fb8fab2 gates every ready output with the synchronized reset,
so that no port takes a transfer at an edge at which the logic behind it is in reset, and stops an eviction whose
frame a refill takes, so that no write reaches a spill area that `SPILL_BASE` no longer names (tests
`reset_ready` and `evict_rebase`, runs/function.rst). Commit d64320c makes flat timing clock every register behind
a clock gate in scan shift, 30f21e2 raises the top's hold margin to 25 ps, and 3112144 holds the partition to its
frozen outline. The layout and figures of release 1.0 below are of the RTL before fb8fab2. `make signoff` on the current
RTL has built the partition (run rci: 3,762 route violations after its routed ECO, +17.2 ps setup and -9.3 ps hold
at the ECO's own extraction; runs/partition_route.rst) and its views, and judged the partition with `--record`
(runs/signoff.csv now holds run rci's partition figures): **SIGNOFF FAIL** on hold, -9.3 ps at FF on 7 of 12,151
endpoints (fill data registers into the SRAMs' write data), with setup +25.4 ps, IR 0.19%, 15 slew pins at SS
(42 in run rch), routing 3,846 violations by sign-off, DRC and 106 LVS shorts open, and every function, crossing,
equivalence and clock check passing. The top on its views and the own checks had not finished.

- Partition (run rch): 24 checks pass, among them setup (+6.9 ps at SS), hold (+4.4 ps at FF), clocks at every
  corner (clock slew 22.3 ps at TT, port skew 44.3 ps at SS, none of 3,466 over), IR (0.27%), equivalence and
  the bench; open are routing (3,607 violations after the routed ECO's four passes, 3,663 by sign-off), DRC (5
  rules, 152 markers on the windows judged), LVS (139 shorts) and 42 pins over the slew limit at SS. The
  partition's route is the target that three attempts have missed; its best figure is run rcg's 3,421.
- Top (run tfc): 21 checks pass, among them setup (+32.4 ps at SS) and clock slew (39.1 ps at TT); open are hold
  at FF (-10.4 ps on 3 of 16,694 endpoints), routing (17 violations, the same count by the router and sign-off),
  DRC (6 rules, 349 markers), LVS (3 shorts), port skew (94.7 ps at SS on 1 of 564 port registers), 536 slew pins
  at SS (the far copies' spill buses and nets of the routed ECO), IR (2.01% and 2.34% against its 2% share) and
  levels (the partition is open).
- Own checks of that run: flat timing across both levels meets setup in every mode at both corners and misses
  hold by up to 12.1 ps (the inner copies' spill outputs, the spill cache, north inputs in shift), where the
  shift-mode figures leave every register behind a clock gate untimed (the flat check before d64320c); scan shift passes
  29 of 29 and 22 of 22, the four-state run 61 of 61, the floorplan checks of both levels and the levels check
  (IR 2.28% and 2.59% over both levels, 36 SRAMs, SLVT 9.5% and 4.4%). `make signoff` therefore exits with an
  error, on flat timing.

The RTL was last changed at fb8fab2.

## Targets and results

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| core clock | 800 MHz at SS, 5% OCV, 30 ps setup uncertainty | partition +6.9 ps at SS; top +32.4 ps at SS; flat across both levels +33.7 ps at SS in functional mode, met in both modes at both corners (in shift without the registers behind clock gates, which the flat check before d64320c left untimed) | partition rch, top tfc, flat on both; `make signoff` at a6cace0 | met |
| hold | 8 ps uncertainty, checked at FF | partition +4.4 ps at FF; top -10.4 ps at FF on 3 of 16,694 endpoints (the spill cache write data into an SRAM, the depth counter, the evict queue), met at SS and TT; flat -12.1 ps at FF and -11.5 ps at SS (the inner copies' spill outputs, the spill cache; north inputs in shift) | partition rch, top tfc, flat on both; a6cace0 | open on the top and flat |
| clock skew | registers on port paths near the mean arrival; clock slew at most 60 ps at TT | partition: port skew 44.3 ps at SS (none of 3,466 over 62.5), clock slew 22.3 ps at TT; top: clock slew 39.1 ps at TT (none over 60), port skew 94.7 ps at SS on 1 of 564 port registers (`u_l1_port.response_data[198]`) | partition rch, top tfc; a6cace0 | met on the partition and on the top's clock slew; open on the top's port skew |
| issue rate | one warp instruction per cycle per partition | 1000 per 1000 cycles in every partition | bench workload, 689606b; sign-off bench of a6cace0 | met |
| operand latency | at most 6 cycles, conflict-free | 4 cycles, 5 with a forced spill grant; checked by the bench | bench, 689606b | met in RTL |
| partition utilization | 54% | 55.35% after routing (floorplan check, 54 +- 2) | rch; a6cace0 | met |
| top channels | at most 10 um | at most 9.99 um on the routed top (die 790.128 x 205.470 um); die 162,350 um2 against a goal of 166,500 | top tfc; a6cace0 | met |
| SLVT | at most 25% of cells | partition 9.5% and top 4.4% of their final netlists (levels check) | partition rch, top tfc; a6cace0 | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition VDD 0.27%, VSS 0.26%; top 2.01% and 2.34% at the partitions' supply node; 2.28% and 2.59% (levels check) | partition rch, top tfc; a6cace0 | open on the top's 2% share |
| cells | about 104,000 and 36 SRAMs as placed | partition 41,133 placed, top 38,060 of its own, 202,592 with the four copies; 36 SRAMs (levels check) | partition rch, top tfc; a6cace0 | estimate corrected in the plan |
| routing | partition M2-M5, top M2-M7 | partition: the routed ECO's detailed route ends at 3,607 violations after four passes (sign-off counts 3,663; 139 LVS shorts; 5 DRC rules with 152 markers on the windows judged), best run rcg 3,421; top: 17 after the routed ECO's eight passes (sign-off counts 17; 3 LVS shorts; 6 DRC rules with 349 markers on the windows judged) | partition rch (best rcg at 950fdbc), top tfc; a6cace0 | open; the partition's route is missed by three attempts |
| slew | at most 320 ps on every pin | partition 42 pins over at SS; top 536 at SS, 1 pin over its capacitance limit | partition rch, top tfc; a6cace0 | open |
| flat timing across both levels | every mode, both corners | setup met in both modes at SS and FF; hold -12.1 ps at FF and -11.5 ps at SS; port groups in runs/flat_timing.rst and doc/port_budgets.rst; the shift-mode figures leave every register behind a clock gate untimed, and the check that times them (d64320c) has not yet run on a layout | top tfc with partition rch; a6cace0 | open on hold |
| coverage | 90% lines and branches | rf_partition 100% lines, 99.5% branches; cedaredge_rf 100% and 99.7% | sign-off of both levels, a6cace0; in CI | met |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%, top 86.7% and 100% | sign-off of both levels, a6cace0 | met |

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
  changed configuration or hook cleans that level's ORFS stages first. The partition's sign-off runs beside the
  top's build. It ran as one command at a6cace0 (release 1.0 above; runs/top_route.rst, section Run tfc and the
  recorded sign-off).
- `make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  the SDC of each mode) from the final databases into `build/handoff/`, with a MANIFEST of the commit and run
  behind each file (`HANDOFF_PARTITION_RUN`, `HANDOFF_TOP_RUN`). `scripts/check_abstract.py` holds the
  partition's LEF to its routed database (it passes on run rch's views), and `scripts/view_accuracy.py`
  compares the top timed on the partition's Liberty with flat timing (on runs tfc and rch the views were up to
  201.4 ps optimistic on the far copies' spill inputs' setup at SS and up to 36.7 ps on the inner copies' spill
  outputs' hold at FF, see the integration notes, section Hand-off views). After `make signoff` at a6cace0,
  `make handoff` wrote all 18 files and its MANIFEST from runs rch and tfc in 3.2 minutes.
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
| `doc/` | the plan (specification), the interface, the design review table, the port budgets, the integration notes and the release notes (`doc/release.rst`) |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/cases/` | the project's own test inputs |
