Partition congestion study
==========================

The placed partition of run base overflows in global routing by 47,896. Five readings on that
placement and on three floorplan variants, each judged at global route with the SRAM routing view
and 3 rip-up rounds, found the cause. The half-column floorplan (cong2) was adopted afterwards, as second
review case g; ``partition_route.rst`` follows it to the stage's global route.

Cause
-----

* The fakeram7_64x256 LEF obstructs M1 to M4 over the whole macro, so the two SRAM rows have no
  horizontal track at all. Every horizontal wire runs in the north band, the street or the south band.
  The overflow reported over the SRAM rows (10,426 of 18,400 in the region table) is spill-over of
  band wires into gcells of capacity 0.
* The read data make most of the demand. Each operand bit takes its four banks from both channel
  columns (x of about 42 and 130 um), so every vertical cut between the columns carries about 1,024
  read-data wires, 81.9 mm of horizontal span in all. The drain mux shares the operand mux's cells
  and adds no horizontal wire.
* The bands fall short by only 10 to 15%: about 85 wires in the south band and 65 in the street at
  x = 50 to 120 um. The overflow total is large because each missing wire is about 70 um long.
* Without the routing view the real global-route stage reads 170,475 (M3 101,786), because it takes
  M5 over the SRAMs as blocked. The stage needs an equivalent of the view before routing.

Readings
--------

===========  ======================================================  ========  =================================  =========  ======
variant      change                                                  overflow  M2 / M3 / M4 / M5                  WNS SS ps  util
===========  ======================================================  ========  =================================  =========  ======
cong0        base placement, read again                              47,896    10,166 / 396 / 37,007 / 327        +93.5      53.72%
cong1        M4 adjustment 0.25 to 0.10 at global route              34,270    7,397 / 395 / 26,114 / 364         +93.5      53.72%
cong2        SRAM columns by half, low halves west, high east        9,628     764 / 1,492 / 6,633 / 739          +118.9     53.68%
cong2 + M4   both                                                    7,302     387 / 1,420 / 4,749 / 746          +118.9     53.68%
cong3        band shares 0.31/0.38/0.31 to 0.25/0.41/0.34            65,879    14,636 / 837 / 49,723 / 683        +30.1      53.77%
===========  ======================================================  ========  =================================  =========  ======

* cong1 changes the count, not the cause.
* cong2 halves the read-data span (37.2 mm): each half-column holds one half of every bank, so an
  operand bit's four sources sit in one column. What remains is mostly write data, whose mux the
  placer puts mid-street because the fill data of bit j feeds both halves of every bank.
* cong3 made things worse: north logic spilled into the street and timing lost 63 ps. It was reverted.

The WNS figures of cong2 and cong3 are the placement stage's metric only; their full timing report was
not run. No variant reached a clock tree or detailed routing.

Decision and next steps
-----------------------

* The half-column arrangement changes the plan's Floorplan section (facing pairs of one bank with a
  shared channel) and with it design review finding 10, so it needs the same review as any change of
  the architecture before it is adopted; the floorplan check holds the bank-pair rule today and fails
  cong2 on 12 points, as it should.
* After it: keep the write-data mux at its SRAM pins (soft blockages mid-street, or a fill-data
  register per column, which is an RTL change), give the global-route stage the routing view, and
  consider the M4 adjustment only if detailed routing confirms it.
