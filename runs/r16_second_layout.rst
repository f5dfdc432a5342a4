=======================================================
Second layout: drop trials and the first sign-off (r16)
=======================================================

Release 2.0 is a new layout of release 1.1's design (the specification, sections Floorplan,
Power grid, Spare cells and Scan and clock gating). Its levers against the static drop were
tried on placed databases first, and the first full layout was signed off in run r16. That
run failed on one goal, the block's drop of 2.0% on VDD, and the fix went into run r17.

Drop trials
===========

Release 1.1's map (sign-off's ``ir/VDD.voltage.csv`` of run r15) rose from 2 to 5 mV in the
west to 10 to 16 mV over the east half, with the peaks at u_tap_ram_2 (19.6 mV, pin at
377.8, 63.9 um) and u_obs_ram_1 (18.0 mV on VSS). Both sit about 20 um in y from the
nearest feed row, and u_obs_ram_1 lies east of the last fed strap pair, so the current runs
sideways through M7 and M6 to the feed points. Each lever was tried with
``scripts/grid_trial.tcl``: the grid of the settings is built again on a placed database
(after the clock tree stage, with its buffers), every instance gets its power from run
r15's sign-off (``power/instances.tsv``, 104.0 of its 104.1 mW placed by name) plus the
locked macro powers, and both rails are solved from the 44 feed points of each net. This
solver reads more than sign-off's: on release 1.1's own routed database it gives 3.24% on
VDD and 2.87% on VSS where sign-off gave 2.80% and 2.57%. The trials rank the levers, and
sign-off gives the figure.

========================================================= ============== ============== ===================
change (trial solve)                                      VDD            VSS            M5 / M6 / M7 share
========================================================= ============== ============== ===================
release 1.1's grid and macro places (release 1.0 layout)  3.24% (tap 2   2.87%          13.3 / 20.6 / 11.4
                                                          at 437.4,      (u_tap_ram_1)
                                                          23.3: obs 1)
fed M7 straps as bundles of three                         2.96%          2.64%          13.3 / 20.6 / 17.1
M5 straps 0.216 um                                        2.90%          2.59%          22.2 / 20.6 / 11.4
first 2.0 placement: u_tap_ram_2 on the row at 45 um,     2.12%          2.13%          22.2 / 20.6 / 17.1
observation banks stacked on the 410/415 um pair, with
both grid changes
same placement, fed bundles of five straps                2.05%          2.01%          22.2 / 20.6 / 21.4
same placement, single fed straps                         2.44%          2.39%          22.2 / 20.6 / 11.4
same placement, M5 0.12 um                                2.46%          2.47%          13.3 / 20.6 / 17.1
second 2.0 placement: every tap table on a row (45, 85,   1.88%          1.72%          22.2 / 20.6 / 17.1
45 um), with both grid changes (run r16)
same placement, fed bundles of five straps                1.85%          1.66%          22.2 / 20.6 / 21.4
same placement, M5 0.12 um                                2.15%          1.99%          13.3 / 20.6 / 17.1
same placement, single fed straps                         2.02%          1.91%          22.2 / 20.6 / 11.4
same placement, release 1.1's grid                        2.39%          2.26%          13.3 / 20.6 / 11.4
run r16's layout, routed (sign-off read 2.07% and 1.85%)  1.89%          1.73%          22.2 / 20.6 / 17.1
third placement: each tap table also centred between the  **1.77%**      **1.55%**      22.2 / 20.6 / 17.1
fed VDD and VSS straps of its pair (run r17, routed)
========================================================= ============== ============== ===================

The shares are the grid stage's own (``3_pdn_tracks.rpt``). Moving the macros onto the rows
did the most, and each grid change still took 0.2 to 0.3 points off. The fed bundle was
meant as straps 0.64 um apart, but the grid generator drops a strap of the same net nearer
than 1.28 um to another, so a "bundle of five" at 0.64 um came out as three straps 1.28 um
apart, which is the bundle that was kept. Five straps at 1.28 um gained 0.03 points for 4 more
points of M7, and were left out.

Each change was also judged at global route, on the placed and routed trial layouts:

======================================= ============== ================== ============ =================
layout                                  overflow       wire (global)      WNS, global  reference buses,
                                        (edges over    (um)               route, SS    routed / half
                                        the adjusted                      (ps)         perimeter
                                        capacity)
======================================= ============== ================== ============ =================
release 1.0 (r15's grid and places)     90             908,461            -8.1         1.054
2.0, first placement, no spares         127            924,865            -10.9        1.053
2.0 of run r16                          122            927,065            -65.7        1.058
2.0 of run r17                          105            927,037            -76.2        1.053
======================================= ============== ================== ============ =================

The edges over the adjusted capacity all had free tracks (the router holds back a quarter
of each layer), and detailed routing ended with no violation each time. The reference
buses, measured by ``scripts/bus_detour.tcl``, took no detour beyond release 1.0's.

The worse slack at global route in release 2.0 (-65.7 and -76.2 ps against -8.1 ps) is the
estimate before the routed repairs. After the clock tree stage the flow read +3.3 ps, after
detailed routing +9.2 ps and after the last repairs +7.8 ps in run r17's layout. The last
repairs keep 10 ps of setup margin in release 2.0, where release 1.0's keep none, because
without it run r16's layout ended at +1.8 ps in the flow's own timing.

Run r16
=======

Run r16 cloned commit d352b43 into a fresh folder and ran ``make handoff HANDOFF_RUN=r16``
(8 min) and ``make signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=12`` (56 min). The clone
stood in a folder without the locked files beside it, so the lock check was not applicable
there; run r17 was cloned beside them. Sign-off failed on one goal::

  FAIL  goals        4 of 5 items passed
        fail ir_drop_pct: 2.0739 (at most 2)
  SIGNOFF FAIL dolerite_dpd_v2 (not signed off): 26 passed; failed: goals

Every other check passed, with setup +18.3 ps at SS (+263.4 TT, +313.2 FF), hold +32.1 ps at
SS and +13.6 ps at FF, shift setup +195.4 ps, 103,802 placed cells, 105.0 mW, and every own
check of the project (scan shift of 14,082 flops in 32 chains of 277 to 450, 120 of them
spares; the reset runs; SLVT 8.3%; grid share 3.3, 24.4, 23.5 and 18.6% on M4 to M7; no
shape above M7; the floorplan check with the pin order).

Sign-off's map put the peak at u_tap_ram_2, 14.5 mV on VDD, and the next at u_tap_ram_1
(12.2 mV). The macros' drops from sign-off and from the trial solve on the same layout were:

=============== =========== ========== =========== ==========
macro           VDD,        VDD,       VSS,        VSS,
                sign-off    trial      sign-off    trial
=============== =========== ========== =========== ==========
u_tap_ram_2     14.52 mV    13.20 mV   12.22 mV    10.48 mV
u_tap_ram_1     12.15 mV    12.01 mV   12.48 mV    11.94 mV
u_tap_ram_0     10.54 mV    11.21 mV   12.95 mV    12.09 mV
u_ref_ram_7     10.63 mV    11.37 mV   9.66 mV     10.12 mV
=============== =========== ========== =========== ==========

So sign-off's solver reads the tap tables up to 17% higher than the trial's, where on
release 1.1's layout it read 14% lower overall. The cause of the peak is its place in x:
u_tap_ram_2 stood from 373.6 to 382.0 um, so its pins lay 8 um east of the fed VDD strap at
370 um and its current crossed M6 to reach it, while u_tap_ram_0, whose VDD strap lay over
it, read 10.5 mV. The fix centres each tap table between the fed VDD and VSS straps of its
feed pair (x = 332.5 and 372.5 um), so both nets' fed straps run over every table. The trial
solve on the new layout reads 1.77% on VDD (u_tap_ram_1) and 1.55% on VSS, against 1.89%
and 1.73%, and its tap tables read 11.4 to 12.4 mV on VDD and 10.3 to 10.9 mV on VSS.
