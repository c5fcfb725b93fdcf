Cedaredge-RF release 1.0
========================

Release 1.0 of Cedaredge-RF is the layout that ``make signoff`` built and judged as one command at commit
a6cace0: the partition ``rf_partition`` of run rch (its flow at commit 34013e3) and the top ``cedaredge_rf`` of
run tfc (its flow at commit 366c907, on run rch's views, its global route onward run by that ``make signoff``).
The RTL is that of commit abcc094. **It is not signed off**: both levels end SIGNOFF OPEN. The RTL changed
after the release, at fb8fab2, for two defects at the ports (the ready outputs in the first cycle of a core reset,
and an eviction whose frame a refill takes), so release 1.0's layout does not hold that mend.

What it holds
-------------

* The RTL of both levels, the testbench, the reference model and the Murphi models.
* The flow of both levels (``flow/``): constraints of the functional and shift modes, ORFS configurations,
  floorplan generators and the hook scripts, with the routed ECO as the final stage of each level.
* The hand-off views that ``make handoff`` writes from the final databases into ``build/handoff/`` (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both levels), with a MANIFEST of the
  commit and run behind each file. They are not committed. The Cedaredge-RF integration notes, section Hand-off
  views, say what each view rests on and how far the partition's Liberty views stand from flat timing.
* The final port budget set, one for all four copies (Partition port budgets).

How it was judged
-----------------

``make signoff`` built the top to GDS and ran the installed ``signoff`` command (version 1.6d) on each level
with ``--record`` (runs/signoff.csv), the partition beside the top's build and the top after it, and then the
project's own checks: flat timing across both levels (``scripts/flat_timing.py``), scan shift through every chain
of both levels, the four-state run, the floorplan checks and the levels check.

===========================  ===========================================================================
level or check               result
===========================  ===========================================================================
``rf_partition`` (run rch)   SIGNOFF OPEN: 24 checks pass; open routing, drc, lvs, electrical
``cedaredge_rf`` (run tfc)   SIGNOFF OPEN: 21 checks pass; open routing, ir, drc, lvs, slack, clocks,
                             electrical, levels
flat timing                  setup met in both modes at SS and FF; hold -12.1 ps at FF, -11.5 ps at SS;
                             shift mode without the registers behind clock gates, which the check of
                             that commit left unclocked
scan shift                   29 of 29 (partition), 22 of 22 (top)
four-state run               61 of 61
floorplans                   both levels pass (partition 55.35% utilization)
levels                       5 of 5: IR 2.28% and 2.59% over both levels, 36 SRAMs, SLVT 9.5% and 4.4%
===========================  ===========================================================================

``signoff run --release`` was not run, since the pending list is not empty.

What is open
------------

Each open item stood in ``signoff/pending`` with its figure at the release (commit 37d5fc6), and the Cedaredge-RF
integration notes of that commit, section What is open, listed them for the integrator. In short:

* The partition's detailed route (3,607 violations after the routed ECO, 3,663 by sign-off), with its DRC and LVS
  misses. It is the target that three attempts have missed.
* The top's route (17 violations at three places in the spine's strips), with its 3 LVS shorts and its DRC
  markers.
* Hold at FF on 3 of the top's endpoints (-10.4 ps) and, flat across both levels, on the inner copies' spill
  outputs and the north inputs in shift (-12.1 ps at worst); the partition's views read those port paths
  optimistic.
* Slew: 42 pins at the partition and 536 at the top at SS, on the far copies' spill buses and on nets that the
  routed ECO's repair created and timed as wires of no length.
* The top's supply drop (2.01% and 2.34% against its 2% share) and one port register's skew (94.7 ps at SS).
