Partition sign-off
==================

First whole run
---------------

The partition's first whole sign-off run (``signoff run signoff/rf_partition.toml -j 8 --record``) judged the
layout of run grp at commit 3fca445: the detailed route stopped after four passes with 4,236 violations, fill, and
the flow's GDS. Its figures are in ``signoff.csv``. Verdict:

.. code-block:: text

   SIGNOFF FAIL rf_partition (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, placement,
   macros, grid, antenna, power, ir, corners, parasitics, record; open: crossings, routing, drc, lvs, ...

Every failed check above failed only because its pending row no longer had anything to cover, and those rows
are removed. What is left open:

* Slack on the unclean route: setup -45.4 ps at SS on 2 of 12,153 endpoints, output setup -13.2 ps, hold
  -60.8 ps at SS and -57.5 ps at FF (706 endpoints at FF, 4.32 ns in all).
* Clocks: port skew 63.5 ps at SS against 62.5 ps (87 of 3,465 port registers), clock slew 110.7 ps at TT on
  2 of 5,010 pins against 60 ps.
* Electrical: slew over 0.32 ns at 144 pins at SS, 41 at FF.
* Crossings: 46 crossings of the final netlist have no entry in the configuration yet.
* Routing, DRC and LVS follow from the stopped route. In this run the GDS lacked 1,153,501 of the database's wires,
  vias and pins, so 42,156 of 42,167 nets were open in it. The run's folder had been renamed after the flow wrote
  its KLayout technology file, whose LEF paths still named the old folder, and the merge loaded no via definition
  (``Invalid via name: VIA12`` in its log). The file was rebuilt and the GDS merged again without that warning.
  ``signoff run --only lvs,drc`` on the new GDS: LVS passes 6 of 7 items and finds 106 shorts, one of them
  between VDD and VSS. DRC fails 5 rules in the 69 of 342 windows that it drew (M4 and M5 spacing, V4 spacing,
  M4 bends; 12 to 26 markers each), beside the SRAM pins at the channels' south ends.

Worst paths (func mode):

.. code-block:: text

   SS setup   spill_fill_valid (input) -> u_spill_sequencer.spill_fill_ready       -45.4 ps
   SS setup   u_spill_port.spill_drain_valid -> spill_drain_valid (output)         -13.2 ps
   FF hold    scan_in[0] (input) -> u_operand_select.operand1_data[56] (SI)        -57.5 ps
   FF hold    scan_in[2] (input) -> u_spill_port.spill_drain_data[153] (SI)        -34.3 ps
   FF hold    u_north_ingress.u_writeback_buffer.out_data[402] -> u_bank_command.writeback_data_b[402]
                                                                                   -19.2 ps

Static IR drop, power (50.1 mW with the workload's activity; the SRAMs by their Liberty only), parasitics, the
equivalence of the final netlist with the RTL and the gate-level simulation pass. The top was not run.

Second whole run, after the rebudget
------------------------------------

The second whole run judged run rbg at commit 4545845 (the partition rebuilt under the new port budgets, its
detailed route stopped after four passes with 4,074 violations, no routed ECO). Verdict:

.. code-block:: text

   SIGNOFF OPEN rf_partition (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==================================  ==================================
item                                   run grp                             run rbg
=====================================  ==================================  ==================================
setup at SS                            -45.4 ps, 2 endpoints               -34.7 ps, 122 endpoints (1.98 ns)
hold at FF                             -57.5 ps, 706 endpoints (4.32 ns)   -20.4 ps, 82 endpoints (0.27 ns)
port skew at SS                        63.5 ps, 87 registers over          38.7 ps, passes
clock slew at TT                       110.7 ps on 2 pins                  128.9 ps on 1 pin
slew over 0.32 ns at SS                144 pins                            110 pins
crossings                              46 unlisted                         passes
router violations (sign-off's count)   4,236                               4,206
DRC                                    5 rules in 69 of 342 windows        5 rules, 58 markers
LVS shorts                             106                                 80
static IR drop                         0.64%                               0.52%
=====================================  ==================================  ==================================

The setup misses now run from the north inputs (``dispatch_valid``) into the write-back skid buffer, whose
budget the rebudget raised from 550 to 620 ps. The worst hold path is a scan link in the spill port
(``spill_drain_data[68]`` to ``[71]``). The clock slew miss sits on the same operand register as before, beside
the lower row's channel, and the DRC markers lie beside the lower row's SRAM pins (y 28 to 30 um).

