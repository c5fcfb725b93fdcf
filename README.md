# Cedaredge-RF

Cedaredge-RF is the register window file of one ray-tracing shader core, in ASAP7 at 800 MHz. It holds the
registers of four 16-lane sub-cores with eight resident warps each, and gives every shader call a fresh
register window. A call that overruns a warp's region drains the warp's oldest frame through a spill engine
into a 16 KB spill cache and on to the L1; a return to a missing frame refills it. Each sub-core has one
hardened partition, `rf_partition` (four banks of two 64x256 SRAMs, two 512-bit operand reads and one
write-back per cycle), placed four times around the spine of the top level, `cedaredge_rf`, which holds the
spill engine, the spill cache of four 256x128 SRAMs and the L1 port. A register ring on its own 100 MHz
clock threads the top and each partition.

![Routed top](runs/cedaredge_rf_tfd.png)

*The top of run tfd after its routed ECO: the four copies as abstracts (red), the spine with the spill engine and
the cache column in the middle, M6 (blue) over the inner copies with the far copies' spill buses.*

![Routed partition](runs/rf_partition_rcik.png)

*The partition of run rcik, run rci after its final ECO (M5 in red): two rows of facing SRAM pairs with their pin
channels, the north band, the street and the south band, with no rows in the bank channels. The west pair of each
row holds the low halves of its two banks and the east pair the high halves.*

**Not signed off.** The layout is that of the RTL of fb8fab2. The partition is run rcik: run rci, built by
`make signoff` from the flow of 89ae626, after the final ECO of `flow/eco` at 6c6ee36, which routes every signal
net again. The top is run tfd, built by the same `make signoff` on run rci's views, before its final ECO. Both are
judged by `signoff` with `--record` (runs/signoff.csv) and end **SIGNOFF OPEN**: every check that fails is listed
with its figure in `signoff/pending`. `make signoff` has not yet passed the stage `top-eco`: with the other wires
kept, the top's final ECO stopped in its route's third pass with DRT-1231 (run tfde, pin
`u_ring_node.stage_data[91]/D` without an access point), and at this commit it routes every signal net again, a
setting with which it has not run. The top's figures below, and the flat timing and levels figures, are therefore
those of run tfd on run rci's views; the whole die of run tfd has not been rule-checked (see the own checks).

- Partition (run rcik): 24 checks pass, among them setup (+21.3 ps at SS), hold (+3.4 ps at FF), clocks at every
  corner, IR, equivalence, crossings and the bench. Open are routing (2,963 violations after the final ECO's nine
  passes, 3,055 by sign-off, 1,906 of them shorts), DRC (3 rules, 40 markers on the 69 of 342 windows judged;
  on the whole die the own check `full-drc` finds 404 markers in 8 rules, every one at a violation of the route), LVS (37 shorts, one of them joining VDD and VSS) and slew (11 pins over the limit at SS, TT
  and FF). The partition's route is its longest-standing miss (`signoff/pending` lists the attempts). A trial
  floorplan with a pin channel for each SRAM (commit 0ebbc15, run rcje) took it to 1,788 but missed setup by
  409.5 ps at SS on one unbuffered wire, so it is not adopted (runs/partition_route.rst, section Pin channels of
  their own).
- Top (run tfd): 22 checks pass, among them clocks at every corner (clock slew 46.5 ps at TT, port skew
  30.5 ps at SS, none of 566 over), equivalence, crossings and the bench. Setup misses by 11.9 ps at SS on one
  L1 response input and hold by 6.1 ps at FF on 78 of 16,696 endpoints (north inputs into `u_partition0`, timed by
  its view). Open are routing (169 violations after the routed ECO's eight passes, all in one 5 um spot of the
  south channel), DRC (8 rules, 326 markers), LVS (21 shorts), 621 pins over the slew limit at SS and 18 over
  their capacitance limit (the far copies' spill buses and nets of the routed ECO), IR (2.02% and 2.35% against
  its 2% share) and levels (the partition is open).
- Own checks (`make -k own-checks`; on runs rci and tfd, except the partition's whole-die rule check): flat
  timing across both levels fails. In functional mode setup misses by
  109.8 ps at SS on the spill fill bus into `u_partition0`, hold by 27.7 ps at FF on its north inputs and by
  12.3 ps at SS on `mem_request_ready`; scan shift, with every register behind a clock gate now clocked, meets
  setup (+718.2 ps at SS) and has the same hold misses. Scan shift passes 29 of 29 items on the
  partition and 22 of 22 on the top, the four-state run 61 of 61, the floorplan checks of both levels pass, and
  the levels check passes 5 of 5 (IR 2.21% and 2.54% over both levels, 36 SRAMs, SLVT 10.9% and 3.4%). The
  whole-die rule check (`make full-drc-partition` at 6c6ee36, on run rcik) fails with 404 markers in 8 rules: M4
  spacing 116 and 74, M4 bends 64, V4 spacing 63, M3 gaps under 18 nm 43, M5 spacing 26, M2 gaps 14 and M5
  bends 4, each within 0.1 um of a violation that the final ECO's route left (runs/partition_signoff.rst,
  section Run rcik; run rcie: 621 markers in 10 rules); the top's has not run: `make full-drc-top` reads
  the top's final ECO GDS, which no run has written, and the check has not been run on run tfd's own GDS. The
  own checks therefore fail, on flat timing and on the partition's rules.

Release 1.0 (doc/release.rst) is the earlier layout of the RTL before fb8fab2: partition run rch and top run tfc,
judged by `make signoff` at a6cace0, both SIGNOFF OPEN. Commit fb8fab2 gates every ready output with the
synchronized reset, so that no port takes a transfer at an edge at which the logic behind it is in reset, and stops
an eviction whose frame a refill takes, so that no write reaches a spill area that `SPILL_BASE` no longer names
(tests `reset_ready` and `evict_rebase`, runs/function.rst). The RTL was last changed at fb8fab2.

## Targets and results

Figures of the layout of fb8fab2 (partition run rcik, the final ECO of 6c6ee36 on run rci; top run tfd on run
rci's views; flow of 89ae626), from their recorded sign-off runs, and from the project's own checks on runs rci and
tfd except the partition's whole-die rule check, which ran on run rcik.

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| core clock | 800 MHz at SS, 5% OCV, 30 ps setup uncertainty | partition +21.3 ps at SS (rcik); top -11.9 ps at SS on 1 of 16,702 endpoints (`mem_response_data[186]` through eight hold buffers), +718.2 ps in scan shift; flat across both levels -109.8 ps at SS in functional mode (the spill fill bus into `u_partition0`), +265.5 ps at FF; in scan shift +718.2 ps at SS and +910.5 ps at FF, with every register behind a clock gate clocked | partition rcik (ECO 6c6ee36), top tfd, flat on rci and tfd; RTL fb8fab2, flow 89ae626 | open on the top and flat |
| hold | 8 ps uncertainty, checked at FF | partition +3.4 ps at FF (rcik; run rcie +6.4 ps, run rci -9.3 ps on 7 of 12,151 endpoints, fill data into the SRAMs' write data); top -6.1 ps at FF on 78 of 16,696 (north inputs into `u_partition0`), +31.5 ps at SS, +17.6 ps at TT; flat -27.7 ps at FF in both modes (north inputs of `u_partition0`) and -12.3 ps at SS in both modes (`mem_request_ready`) | partition rcik (ECO 6c6ee36), top tfd, flat on rci and tfd; RTL fb8fab2, flow 89ae626 | met on the partition; open on the top and flat |
| clock skew | registers on port paths near the mean arrival; clock slew at most 60 ps at TT | partition: port skew 46.3 ps at SS (none of 3,466 over 62.5), clock slew 24.6 ps at TT; top: port skew 30.5 ps at SS (none of 566 over), clock slew 46.5 ps at TT (none over 60) | partition rcik (ECO 6c6ee36), top tfd; RTL fb8fab2, flow 89ae626 | met |
| issue rate | one warp instruction per cycle per partition | 1000 per 1000 cycles in every partition | bench workload; sign-off bench of rcik and tfd, RTL fb8fab2 | met |
| operand latency | at most 6 cycles, conflict-free | 4 cycles, 5 with a forced spill grant; checked by the bench | bench, RTL fb8fab2 | met in RTL |
| partition utilization | 54% | 55.46% after the final ECO (55.42% in run rci, floorplan check 54 +- 2) | rcik (ECO 6c6ee36), rci; RTL fb8fab2, flow 89ae626 | met |
| top channels | at most 10 um | at most 9.99 um on the routed top (die 790.128 x 205.470 um); die 162,350 um2 against a goal of 166,500 | top tfd; RTL fb8fab2, flow 89ae626 | met |
| SLVT | at most 25% of cells | partition 10.9% and top 3.4% of their final netlists (levels check) | partition rci, top tfd; RTL fb8fab2, flow 89ae626 | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition VDD 0.19%, VSS 0.19% (rcik); top 2.02% and 2.35% at the partitions' supply node; 2.21% and 2.54% over both levels (levels check) | partition rci, top tfd; RTL fb8fab2, flow 89ae626 | open on the top's 2% share |
| cells | about 104,000 and 36 SRAMs as placed | partition 41,530 placed after the final ECO (rcik; 41,432 in run rci), top 45,091 of its own, 210,819 with the four copies; 36 SRAMs (levels check) | partition rci, top tfd; RTL fb8fab2, flow 89ae626 | estimate corrected in the plan |
| routing | partition M2-M5, top M2-M7 | partition: the final ECO's route ends at 2,963 violations after nine passes (sign-off counts 3,055, 1,906 of them shorts; 37 LVS shorts; 3 DRC rules with 40 markers on the windows judged, 404 markers in 8 rules on the whole die by `full-drc`), run rcie 3,718 (3,836), run rcg 3,421 (3,463), release 1.0's run rch 3,607 (3,663); top: 169 after the routed ECO's eight passes (sign-off counts 169; 21 LVS shorts; 8 DRC rules with 326 markers on the windows judged) | partition rcik (ECO 6c6ee36), top tfd (RTL fb8fab2, flow 89ae626) | open |
| slew | at most 320 ps on every pin | partition 11 pins over at SS, TT and FF (rcik; run rcie 5, 14 and 45, run rci 15, 17 and 38); top 621 at SS, 18 pins over their capacitance limit | partition rcik (ECO 6c6ee36), top tfd; RTL fb8fab2, flow 89ae626 | open |
| flat timing across both levels | every mode, both corners | functional mode: setup -109.8 ps at SS (TNS -0.45 ns), +265.5 ps at FF; hold -27.7 ps at FF (TNS -13.74 ns) and -12.3 ps at SS; scan shift, with every register behind a clock gate clocked: setup +718.2 ps at SS and +910.5 ps at FF, hold -27.7 ps at FF (TNS -13.74 ns) and -12.3 ps at SS; port groups in runs/flat_timing.rst and doc/port_budgets.rst | top tfd with partition rci; RTL fb8fab2, flow 89ae626 | open |
| coverage | 90% lines and branches | rf_partition 100% lines, 99.5% branches; cedaredge_rf 100% and 99.7% | sign-off of rcik and tfd, RTL fb8fab2; in CI | met |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%, top 86.7% and 100% | sign-off of rcik and tfd, RTL fb8fab2 | met |

Every miss stands in `signoff/pending` with its figure. The run records are in `runs/`.

Sign-off's `drc` check leaves two things out, and the own check `full-drc` (`scripts/full_drc.py`) stands in for
them (tool): it runs the flow's ASAP7 deck on a draw of 10 um windows (69 of the partition's 342), and that
deck's spacing rules on M1 to M3 drop every marker that an edge of 36 nm or less touches, so that a gap
beside a short piece, or one that reaches a wire's end, is judged by no rule. `full-drc` runs the deck's rules from M1 to V9 on the whole
die and measures every gap under 18 nm on M1 to M3 at any edge length; it judges the rules that sign-off
judges, and counts the rest (the kit's cells, the supply grid's via arrays, the wire rules that the technology
LEF does not give the router). The deck's front-end rules (WELL to V0, inside the kit's cells) stay with
sign-off's windows, since one of them had not ended after 30 minutes on the whole partition. Its bad input
(`drc_short_edge_gap` in `scripts/selftest_checks.sh`) plants an M3 and an M2 gap that no rule of the deck
flags, and an M5 bend.

## Test command

    make ci

It installs nothing itself; `.ci/run` installs pytest and then runs it. It runs the reference model's
tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through
detailed placement with its constraint, macro, supply, floorplan and scan checks, the self-tests of the
project's own checks, and `signoff run --early` on the placed partition and on the top's netlist synthesized
on the placed partition's views. It takes about 30 minutes on 15 cores.

Other targets:

- `make signoff` builds both levels to GDS (the partition, its abstract and SS, TT and FF views, then the top
  on them), runs the final ECO of each level (the partition, its views into `build/eco_views`, then the top on
  them; `flow/eco/run_eco.sh`), runs `signoff` on each level's ECO database with `--record`, and then the project's own checks: flat timing
  across both levels in both modes at SS and FF (`scripts/flat_timing.py`), scan shift through every chain of
  both levels, the four-state run, the floorplan checks of both levels, the levels check of IR share,
  macro count and SLVT share, and the whole-die rule check of both levels' GDS (`scripts/full_drc.py`). Each stage runs again only when the content of its inputs changes, and a
  change to any file under `flow/LEVEL` or `flow/scripts` other than `*.py` and `route_eco.tcl` cleans that
  level's ORFS stages first; that includes the partition's view scripts (`write_views.sh`, `views.tcl`,
  `views.sdc`), which ORFS does not read. The partition's sign-off runs beside the top's build. It ran as one
  command at a6cace0 (release 1.0 above; runs/top_route.rst, section Run tfc and the recorded sign-off). The
  layout of fb8fab2 was built by it from 89ae626; the top's routed ECO and finish were completed by the stage's
  own command, and both levels were then judged with `--record` (runs/README.rst). The partition's final ECO
  (run rcik) ran by `make partition-eco-views` at 6c6ee36 on run rci rebuilt from synthesis, and was judged with
  `--record`.
- The final ECO (`flow/eco/final_eco.tcl`, stages `partition-eco`, `partition-eco-views` and `top-eco`) reads a
  level's finished database with the extraction of its final report, the extraction before the SDC so that the
  port budgets count from the routed clock arrival as sign-off's do. It repairs design rules, setup and hold in
  functional mode (scan enable held at 0) and hold in scan shift, timing new nets on the placement's estimate,
  places only the new and resized cells, routes every signal net again on the flow's guides (the touched nets on
  new ones), and writes the flow's
  variant `eco` through fill, the final report and the GDS. At the top, the inputs into the partitions are
  repaired with 12 ps more hold margin. Its scripts lie outside `flow/LEVEL` and `flow/scripts`, so a change to
  them leaves the flow's results as they are.
- `make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  the SDC of each mode) from the final databases into `build/handoff/`, with a MANIFEST of the commit and run
  behind each file (`HANDOFF_PARTITION_RUN`, `HANDOFF_TOP_RUN`). `scripts/check_abstract.py` holds the
  partition's LEF to its routed database (it passes on run rci's views), and `scripts/view_accuracy.py`
  compares the top timed on the partition's Liberty with flat timing (on runs tfd and rci the views were up to
  301.9 ps optimistic on the far copies' spill inputs' setup at SS and up to 23.1 ps on the north inputs' hold at
  FF, see the integration notes, section Hand-off views). After `make signoff` at a6cace0, `make handoff` wrote
  all 18 files and its MANIFEST from runs rch and tfc in 3.2 minutes, and on the layout of fb8fab2 from runs rci
  and tfd in 3.6 minutes.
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
