===========================================
The 3.50:1 outline, trials and what it broke
===========================================

The die was redrawn from 442.80 x 129.60 um (3.417 to 1) to 447.93 x 127.98 um (3.500 to
1), counted as 458 rows by 8,215 sites with 2.16 um of margin, at commit 0375c26. The whole
flow was rebuilt on it with eight threads, from synthesis to the GDS and views, and the full
sign-off was started on the result with four cores. This record covers that build, the
trials of a fenced forward path on the same netlist, and the two faults that the build
showed. The fixes went into the release run r11.

The outline
===========

The floorplan stage reported::

  core               443.61 x 123.66 um
  die                447.93 x 127.98 um
  rows x sites          458 x 8215
  die aspect         3.5000
  die area          57326.1 um2
  utilization        0.4999

Regions, macros, pins, straps and the band blockage followed the outline, since they are
placed by query and scaled from the core. The 44 VDD and 44 VSS feed points of the sign-off
configuration (x = 10 + 40i and 15 + 40i um, y = 5 to 125 um) still lie on M7 straps,
which run at 10 + 10k and 15 + 10k um over the whole core height (2.15 to 125.83 um).

============================= ============== ==============
figure, stage reports         r09 layout     r10
============================= ============== ==============
global-route overflow, end    not recorded   84 tracks
router markers                0              0
core_clk setup at SS, ECO     not recorded   +3.6 ps
core_clk hold at SS and FF    not recorded   +32.0, +14.5 ps
cells after the ECO           100,979        100,931
grid share at the PDN stage   not recorded   M5 13.3%, M6 20.6%, M7 11.4%
============================= ============== ==============

Sign-off, stopped
=================

The full sign-off ran for 1 h 32 min and passed every check that it finished: lock,
design, size, structure, bench, coverage, crossings, equiv, grid, placement, lvs, rtl,
power, electrical, parasitics, slack, corners, macros, exceptions, constrained, clocks,
sdc, ir, gatesim and routing. It was stopped during drc and mutants, to free the cores for
the release run once the faults below were known. Its figures were not written, and the
project's own checks did not run.

Faults found
============

The eight reference banks and the secant memory stood 36 nm above the core's top edge.
The macro placer moves a macro up onto the 0.048 um grid of its M4 pins, so a bank asked
for at y = 41.82 um went to 41.856 um, with its top at 125.856 um against a core top of
125.82 um. On the earlier outline the asked-for y happened to lie on that grid. The flow
check of the placed database refused it (9 macros outside the core). The floorplan stage
now rounds y down to the pin grid and stops if a macro leaves the core (commit 46fb0a3).

With that fix the rebuilt layout failed sign-off's electrical check in a partial run
(timing and electrical) on ten scan_en pins, up to 333 ps against the 320 ps slew limit
at SS. The ECO had repaired the scan_en tree before its setup and hold repairs. One leaf
net that the ECO touched read 137 ps before the ECO and 325 ps after it was routed again
with the same cells, through added vias (M4 and M5 segments rose from 68 to 143). The
ECO now repairs the tree after the other repairs and then repairs any slew or load miss
on the extracted wires, routes it and extracts again, for at most three rounds
(commit 3f2f615). One round cleared the eight misses that remained after the first
routing, and a partial sign-off (timing and electrical) then passed every item.

Forward path in a fenced column
===============================

The specification's plan put the forward path in a column between the tx_in and tx_out
pins. Without a fence the placer gathers it under the tx_in pins, and align spreads east
below it. Four trials on the same netlist judged a fence at placement and global route:

============================================ ========== ========== ============ =========
trial                                        setup at   overflow   wire length  result
                                             placement  at the end
============================================ ========== ========== ============ =========
no fence (the r10 build)                     -36.0 ps   84         912,419 um   kept
inclusive region for fwd_path, 40 um wide    -109.9 ps  2,232      1,038,201 um met timing
                                                                                after the
                                                                                ECO (+3.0
                                                                                ps), more
                                                                                wire
the same and align held to the band under    -437.8 ps  not run    not run      stopped
the banks
fwd_path region with u_tap_ram_2 stacked     -81.2 ps   1,543      1,036,383 um more wire
west of the column
column moved against the observation corner  -158.0 ps  8,907      1,110,621 um global
                                                                                route
                                                                                failed
                                                                                (GRT-0116)
============================================ ========== ========== ============ =========

In every fenced trial align split around the column, and its reference buses crossed the
column near u_tap_ram_2, where the overflow gathered (x = 360 to 380 um). The fence was
left out, and the specification describes the placement as it is.
