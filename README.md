# Cedaredge-RF

Cedaredge-RF is the register window file of one ray-tracing shader core, in ASAP7 at 800 MHz. It holds the
registers of four 16-lane sub-cores with eight resident warps each, and gives every shader call a fresh
register window. A call that overruns a warp's region drains the warp's oldest frame through a spill engine
into a 16 KB spill cache and on to the L1; a return to a missing frame refills it. Each sub-core has one
hardened partition, `rf_partition` (four banks of two 64x256 SRAMs, two 512-bit operand reads and one
write-back per cycle), placed four times around the spine of the top level, `cedaredge_rf`, which holds the
spill engine, the spill cache of four 256x128 SRAMs and the L1 port. A register ring on its own 100 MHz
clock threads the top and each partition.

![Routed partition](runs/rf_partition_final.png)

*The partition of run rbg after its detailed route (M5 in red): two rows of facing SRAM pairs with their pin
channels, the north band, the street and the south band. The west pair of each row holds the low halves of its
two banks and the east pair the high halves.*

**Status: not signed off.** Both levels reached GDS and had whole sign-off runs, and neither passes. The
partition's ports were rebudgeted once from the first flat timing run with extracted parasitics
(doc/port_budgets.rst), and the partition was rebuilt under the new budgets (run rbg). Its sign-off run is
OPEN with 21 checks passing: its detailed route still stalls beside the SRAM pins (4,074 violations after four
passes), and it misses setup by 34.7 ps at SS on the tightened north inputs and hold by 20.4 ps at FF. The top
was routed on the partition of run grp with its detailed route stopped after two passes (1,722 violations,
run tgrp); at its own level it meets setup (+2.6 ps) and hold (+1.8 ps), and its VSS rails in the channel rows
drop by 61%. Flat timing across both levels after the rebudget misses setup by 40.3 ps at SS, all on the
asynchronous reset into the far copies, and hold by 20.4 ps at FF. The RTL is frozen at abcc094.

## Targets and results

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| core clock | 800 MHz at SS, 5% OCV, 30 ps setup uncertainty | partition -34.7 ps at SS on 122 endpoints under the rebudgeted ports (north inputs), on a route stopped at 4,074 violations; top +2.6 ps at its level; flat across both levels -40.3 ps at SS on the reset into the far copies, port groups at worst -2.4 ps | partition rbg at 4545845, top tgrp at 7fe9a5a, flat recorded at 2b12211 | open |
| hold | 8 ps uncertainty, checked at FF | partition -20.4 ps at FF on 82 endpoints; top +1.8 ps at its level; flat -20.4 ps at FF inside the partitions | partition rbg at 4545845, top tgrp at 7fe9a5a, flat recorded at 2b12211 | open |
| clock skew | registers on port paths near the mean arrival | partition: port skew 38.7 ps at SS, passes, clock slew 128.9 ps at TT on 1 pin (run rbg); top: port skew 35.8 ps, clock skew 148 ps, clock slew 140.9 ps at TT on 27 pins (run tgrp) | partition rbg at 4545845, top tgrp at 7fe9a5a | open on clock slew |
| issue rate | one warp instruction per cycle per partition | 1000 per 1000 cycles in every partition | bench workload, 689606b | met |
| operand latency | at most 6 cycles, conflict-free | 4 cycles, 5 with a forced spill grant; checked by the bench | bench, 689606b | met in RTL |
| partition utilization | 54% | 55.1% after routing | rbg, 4545845 | met |
| top channels | at most 10 um | at most 9.99 um on the routed top (die 790.128 x 205.470 um) | top tgrp at 7fe9a5a | met |
| SLVT | at most 25% of cells | partition 9.5% and top 6.0% of their final netlists (levels check) | partition rbg at 4545845, top tgrp at 7fe9a5a | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition 0.52% (run rbg); top VDD 0.78%, VSS 61% on the M1 rails of the two channel rows above and below the partitions | partition rbg at 4545845, top tgrp at 7fe9a5a | open at the top |
| cells | about 104,000 and 36 SRAMs as placed | partition 39,467 placed (run rbg); top 36,848 placed of its own; 194,716 with the four copies; 36 SRAMs (levels check) | partition rbg at 4545845, top tgrp at 7fe9a5a | estimate corrected in the plan |
| routing | partition M2-M5, top M2-M7 | partition: detailed route stopped at 4,074 violations after four passes (80 LVS shorts, 5 DRC rules); top: detailed route stopped at 1,722 after two passes (63 LVS shorts, 12 DRC rules) | partition rbg at 4545845, top tgrp at 7fe9a5a | open |
| flat timing across both levels | every mode, both corners | after the rebudget, func: setup -40.3 ps at SS (reset into the far copies), +278.1 ps at FF, hold -17.0 ps at SS and -20.4 ps at FF; shift: setup -33.2 ps at SS (the same reset), hold -8.9 ps at FF (runs/flat_timing.rst) | top tgrp, partition rbg, recorded at 2b12211 | open |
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
  macro count and SLVT share. Each stage runs again only when the content of its inputs changes.
- `make model` runs the Murphi models of the spill protocol and the window pipeline (outside CI, about 6
  minutes, needs the Debian package rumur).
- `make partition-place`, `make top-final` run the flow of one level or of both.
- `flow/run_flow.sh LEVEL eco` runs the routed ECO on a level's detailed route: extraction, slew, setup and
  hold repair, and a new detailed route of every net on the kept guides (`flow/scripts/route_eco.tcl`). It is
  not part of `make signoff`; runs/partition_route.rst gives its state.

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
