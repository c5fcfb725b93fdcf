Flat timing across both levels
==============================

``scripts/flat_timing.py`` times the top's final netlist with the partition's final netlist linked under all
four copies, reads the top's SPEF and the partition's SPEF once for each copy (``read_spef -path``), and applies
the top's SDC of each mode. Sign-off's own extraction gives the SPEF of each level (``parasitics/SS.spef`` and
``FF.spef`` of its whole run). The figures are in ps. The port budgets of that SDC count from the mean clock
arrival over every register that the session sees, both levels' together, so the top's own port paths are timed
from another reference than in the top's sign-off.

From commit d64320c on, the check times the cells on copies of the kit's Liberty whose clock gates (ICG) have no
condition on their clock arc (``when : "(ENA) + (!ENA * SE)"`` in the kit), so that the registers behind a
clock gate are clocked in scan shift too, where scan enable is held at 1; and it fails on any register clock pin
without both edges of a clock, on unclocked pins or unconstrained endpoints listed by ``check_setup``, and on any
endpoint reached without a setup check. The runs before that commit left every register behind a clock gate
untimed in shift mode.

First run
---------

Top run tgrp (two-pass detailed route, commit 7fe9a5a) with the partition of run grp (commit 3fca445), both
with their sign-off extraction.

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      -31.4       -64.1       -5.7        -22.7
func     FF      +262.7      0           -19.3       -16,689.8
shift    SS      +15.8       0           +5.8        0
shift    FF      +422.9      0           -10.7       -1,489.8
=======  ======  ==========  ==========  ==========  ===========

* Setup at SS. The worst path runs from the spine's spill register ``g_spill_port[0].u_registers.spill_fill_valid``
  over P1 into ``u_partition0/u_spill_sequencer.spill_fill_ready`` (-31.4 ps). Alone, the partition missed this
  input by 45.4 ps against its budget of 750 ps. The next paths run from ``core_rst_n`` into the far copies'
  reset synchronizers (-16.5 ps), where the input delay counts from the registers' mean clock arrival while the
  one-period bound ignores clock latency. The top itself meets at its level (+2.6 ps).
* Hold at FF. The misses lie inside the partitions, from the write-back skid buffer into the bank command
  registers (``u_north_ingress.u_writeback_buffer.out_data[402]`` to ``u_bank_command.writeback_data_b[402]``,
  -19.3 ps in every copy). Alone, the partition's route of run grp missed hold by 57.5 ps at FF on 706
  endpoints, and its build had no routed repair.
* 2,512 drivers have no parasitics, all without a load: 2,476 dummy loads of the clock trees and 36 tie cells.
  The check counts only drivers with a load.

An earlier run on the top's global route, with parasitics estimated from it (``flow/scripts/grt_parasitics.tcl``)
and the same partition, read setup -41.3 ps at SS and hold -19.2 ps at FF in functional mode. The port
budgets were set from it, since the top's detailed route had not finished (``doc/port_budgets.rst``).

After the rebudget
------------------

The same top (run tgrp) with the partition of run rbg, rebuilt under the new port budgets (commit 4545845).

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      -40.3       -86.2       -17.0       -157.5
func     FF      +278.1      0           -20.4       -1,583.7
shift    SS      -33.2       -65.9       +26.0       0
shift    FF      +380.4      0           -8.9        -461.8
=======  ======  ==========  ==========  ==========  ===========

* Every setup miss at SS now runs from ``core_rst_n`` into the far copies' reset synchronizers (-40.3 ps in
  functional mode, -33.2 ps in shift). The port groups' worst flat slack is -2.4 ps (north inputs of
  ``u_partition3``), and the spill input of ``u_partition0`` went from -31.4 to +73.6 ps
  (``doc/port_budgets.rst``). The reset path is timed from an input delay that counts from the registers' mean
  clock arrival while its one-period bound ignores clock latency, in both levels' SDC. A plain input delay of 0
  would time the wire alone; the constraints were not changed in this pass, since both levels' recorded runs
  used them.
* Hold at FF improved from -16,689.8 to -1,583.7 ps of TNS, with the worst path still inside the partitions
  (-20.4 ps). The rebuilt partition alone misses hold by 20.4 ps at FF on 82 endpoints, against 57.5 ps on
  706 for run grp.

After the routed ECO and the top on the final views
---------------------------------------------------

Top run tfin with the partition of run rbge (commit c7ef7b7; ``scripts/flat_timing.py --jobs 2`` on the two
whole sign-off runs). The top's SDC now gives ``core_rst_n`` its input delay of 0 from the clock's source, so
its one-period bound is the wire's alone.

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      +29.5       0           -4.8        -6.8
func     FF      +292.3      0           -9.4        -437.8
shift    SS      +759.4      0           +27.3       0
shift    FF      +921.6      0           -1.1        -1.9
=======  ======  ==========  ==========  ==========  ===========

* Setup meets in both modes at both corners. ``core_rst_n`` now reaches the partitions' reset synchronizers
  with 759.4 ps or more to spare at SS. The worst path at SS runs from ``scan_in[0]`` into the scan input of
  ``u_partition0/u_operand_select.operand1_data[56]`` (+29.5 ps), and the worst port group is the north inputs
  of ``u_partition0`` (+35.6 ps).
* Hold misses at FF are the top's own: the spill cache's write data into SRAM pair 0 (-9.4 ps, the miss of the
  top's sign-off run) and the L1 response inputs into ``u_l1_port.response_data`` (-8.3 ps). Among the port
  groups the north inputs of ``u_partition3`` miss hold by 6.3 ps at FF. The top had no routed ECO.
* 0 drivers with a load lack parasitics in any session.

Top run tir with partition run rcf
----------------------------------

``scripts/flat_timing.py`` ran on the parasitics of run tir's sign-off checks and of run rcf's whole sign-off
run (four sessions, 14 passed, 10 failed).

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      -54.6       -0.32 ns    -64.0       -1.88 ns
func     FF      +280.0      0           -77.4       -5.70 ns
shift    SS      +657.0      0           -69.4       -0.30 ns
shift    FF      +909.0      0           -55.3       -0.42 ns
=======  ======  ==========  ==========  ==========  ===========

* The setup miss is run rcf's own: ``spill_fill_data`` from the spine's registers into the spill sequencer's
  entries of the far copies (``u_partition0`` -54.6 ps, ``u_partition3`` -54.5 ps), whose gated clocks come late
  (``partition_route.rst``, section Why run rcf's clock arrivals spread after the tree). Alone, run rcf misses
  the same paths by 291.7 ps against its 760 ps spill budget. The worst path, read from ``func_SS.log``:
  launch at 878.5 ps at the spine register, 135.5 ps in the top's INVx2, which drives 74.5 fF over the inner
  copy with a 611 ps transition, then 451.4 ps to the output of the partition's first buffer (the pin sees
  955 ps of transition), then nine more hold buffers and the input buffer, 351.4 ps, to the entry register,
  clocked at 617.5 ps. Both halves are fixed at the driver: the top's spill fill drivers sized for the far
  copy's wire, and fewer hold buffers once the partition's gated clocks no longer come late.
* The worst hold misses are the top's L1 response inputs (``mem_response_data[189]`` into
  ``u_l1_port.response_data``, -77.4 ps at FF), where the top's tree delayed its registers to run rcf's
  insertion. Among the partitions' port groups the spill outputs of ``u_partition1`` miss hold by 3.1 ps at FF.
* Neither run is the adopted layout: run rcf's partition is being built again with its clock gates clustered
  (run rcg), and the top will be built again on that run's views.

Estimate: top run trg at global route with partition run rcg
------------------------------------------------------------

``scripts/flat_timing.py`` with ``--top-netlist`` and ``--top-spef`` on the top of run trg as it left global route
(netlist and SPEF written from ``5_1_grt.odb`` with the global router's parasitics, the same for both corners) and
run rcg's whole sign-off run (its netlist and extraction). The top's figures are an estimate before its detailed
route and routed ECO.

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      +24.0       0           -51.9       -5.41 ns
func     FF      +267.3      0           -22.2       -2.03 ns
shift    SS      +639.5      0           -1.1        -0.00 ns
shift    FF      +916.9      0           -22.4       -0.31 ns
=======  ======  ==========  ==========  ==========  ===========

* Setup now meets in every mode at both corners, the far copies' spill inputs included, where run tir with run
  rcf missed by 54.6 ps: run rcg's spill inputs have fewer hold buffers and no late gated clocks.
* The hold misses are the top's own: the spill cache's SRAM ``g_pair[1].u_high`` into the evict queue at SS
  (-51.9 ps, the SRAM clock pin on a macro-tree leaf, ``top_route.rst``, section Top on run rcg's views), and the
  L1 response inputs into ``u_l1_port.response_data`` at FF (-22.2 ps). Among the port groups the spill outputs
  of ``u_partition1`` miss hold by 8.7 ps at SS and 6.2 ps at FF, ``u_partition2``'s by 0.3 ps at SS, and the
  north inputs of ``u_partition3`` by 7.1 ps at FF in shift mode. Each has its hold buffers to come on the top's side of the port, from the routed ECO, which has not run on run trg.

Top run trg with partition run rcg
----------------------------------

``scripts/flat_timing.py`` (four sessions) on the parasitics of run trg's sign-off checks (its GDS from the detailed
route, before its routed ECO) and of run rcg's whole sign-off run: 16 passed, 8 failed.

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      +50.4       0           -44.3       -2.70 ns
func     FF      +283.7      0           -22.0       -1.40 ns
shift    SS      +628.0      0           -8.7        -0.01 ns
shift    FF      +900.1      0           -32.6       -0.48 ns
=======  ======  ==========  ==========  ==========  ===========

* Setup meets in every mode at both corners across both levels, for the first time since run tfin with run rbge.
* The hold misses are the top's own and match its sign-off: the spill cache's SRAM ``g_pair[1].u_high`` into the
  evict queue at SS, scan links of the evict queue at FF, and ``mem_request_ready`` into
  ``u_spill_engine.memory_turn`` in shift mode. Among the port groups only the spill outputs of ``u_partition2``
  (-0.4 ps at FF) and, in shift mode, the north inputs of ``u_partition3`` (-7.4 ps at FF) miss
  (``doc/port_budgets.rst``, section Latest flat run).

Top run tfc with partition run rch (make signoff)
-------------------------------------------------

``make signoff`` at a6cace0 ran ``scripts/flat_timing.py --jobs 4`` on the parasitics of both levels' recorded
sign-off runs (top run tfc after its routed ECO, partition run rch): 16 passed, 8 failed.

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      +33.7       0           -11.5       -0.01 ns
func     FF      +271.6      0           -12.1       -0.04 ns
shift    SS      +680.7      0           -11.5       -0.01 ns
shift    FF      +921.1      0           -12.1       -1.18 ns
=======  ======  ==========  ==========  ==========  ===========

* Setup meets in every mode at both corners across both levels.
* Hold misses by up to 12.1 ps. In functional mode the worst paths are the inner copies' spill request outputs
  into the spine's port registers (``u_partition2`` ``spill_request_warp[1]`` into
  ``g_spill_port[2].u_registers.request_warp[1]``, -12.1 ps at FF; ``u_partition1``'s, -10.2 ps at FF and -11.5
  ps at SS) and the top's own spill cache write data (-10.4 ps at FF, as in the top's sign-off). In shift mode at
  FF the north inputs of every copy miss too (``subcore0_writeback_data[445]`` into ``u_partition0``, -8.5 ps),
  which gives the larger TNS.
* Those port paths met at the top's sign-off, which times each copy by its Liberty view: the view reads the inner
  copies' spill outputs 24.6 and 36.7 ps more optimistic at FF hold than flat timing, and the north inputs 13.1
  to 16.9 ps (``scripts/view_accuracy.py`` on the same pair; integration notes, section Hand-off views). The
  routed ECO repairs hold on the views, so it left them.
* Each copy's port slacks are in the port budget record, section Latest flat run.

Top run tfd with partition run rci
----------------------------------

``make -k own-checks`` ran ``scripts/flat_timing.py --jobs 4`` on the parasitics of both levels' recorded sign-off
runs (top run tfd after its routed ECO, partition run rci, the RTL of fb8fab2), with the check of d64320c: 28
passed, 10 failed. Every register clock pin has both edges of a clock in both modes (0 of 26,398 without),
``check_setup`` lists no unclocked pin and no unconstrained endpoint, and no endpoint is reached without a setup
check; every driver with a load is annotated.

=======  ======  ==========  ==========  ==========  ===========
mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
=======  ======  ==========  ==========  ==========  ===========
func     SS      -109.8      -0.45 ns    -12.3       -0.01 ns
func     FF      +265.5      0           -27.7       -13.74 ns
shift    SS      +718.2      0           -12.3       -0.01 ns
shift    FF      +910.5      0           -27.7       -13.74 ns
=======  ======  ==========  ==========  ==========  ===========

* Setup at SS in functional mode misses on the spill fill bus into ``u_partition0``, the far west copy:
  ``g_spill_port[0].u_registers.spill_fill_data[164]`` into ``u_spill_sequencer.g_entry[1].data_e[164]``
  (-109.8 ps). On the top's side a BUFx3 (``place15189``) drives 106.5 fF with 535 ps of slew, and the copy's
  first hold buffer behind the pin then takes 923.5 ps. The same copy's spill outputs miss by 64.1 ps. The top's
  sign-off, which times the copy by its Liberty view, reads its worst setup at -11.9 ps on another path, so the
  view reads this one better; why it does not carry the copy's 923.5 ps at that slew was not read. The net is
  one of the slew misses in the top's pending row.
* Hold at FF misses in both modes on the north inputs of ``u_partition0`` (``subcore0_writeback_data[309]`` into
  the write-back skid buffer, -27.7 ps; TNS -13.74 ns). The input delay counts from the flat mean arrival (420.2
  ps at FF, against the top's own 454.3 ps) and the copy's registers clock at 527.7 ps. The top's sign-off reads
  the same group at -6.1 ps.
* Hold at SS misses in both modes on ``mem_request_ready`` into ``u_spill_engine.memory_turn`` (-12.3 ps), a path
  of the top alone: its input delay counts from the flat mean arrival (624.6 ps at SS, against the top's own
  710.4 ps), where the top's sign-off reads its hold at SS at +31.5 ps.
* Shift mode now times every register behind a clock gate. Its setup meets with 718.2 ps at SS, and its hold
  misses have the same worst slacks and totals as functional mode.
* Each copy's port slacks in both modes are in the port budget record, section Latest flat run.

