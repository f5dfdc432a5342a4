==========================================================================
Release 3.0: RTL, synthesis, flow cells, outline, drop trials and sign-off (r20)
==========================================================================

Run r20 is the development of release 3.0 in one checkout, from the first synthesis of
its RTL to a full sign-off of its layout with the record. Its layout is the one that the
release run r21 built again from a clean checkout (``runs/r21_release30.rst``).

RTL and first synthesis
=======================

Release 3.0's units (``v3/rtl/``, commit bd93d20) replace release 2.1's align, residual,
update, divider and top level. The residual keeps one datapath and runs three passes of the
stream, align replays the stream and sends the pass's tap sample four cycles after the last
sample of the pass before, and the update keeps one divider pair, started with 8 steps for
e and 12 for R. The locked bench passes unchanged on the copy (12 runs, 17 items), with 58,244
iteration cycles against release 2.1's 56,133. Synthesis of the two RTLs, cells by unit
(``build/eco2/synth`` and ``build/v3/flow``, the units' lists of synthesis):

============== ============ ============ =========
unit           2.1          3.0          removed
============== ============ ============ =========
u_residual     21,305       9,847        11,458
u_update       11,273       10,202       1,071
u_align        25,256       24,843       413
u_fwd_path     14,970       14,818       152
other units    16,895       16,904       -9
total          89,699       76,614       13,085
============== ============ ============ =========

u_fwd_path's RTL did not change. Its 152 cells and the others' few come from synthesis
restructuring every unit whenever any part changes. The synthesis's own estimate gave the
RTL 2 ps of slack at SS without wires (release 2.1: 5 ps).

Flow-added cells of release 2.1
===============================

Release 2.1's size report (run r19) gives 10,861 cells that the flow added. Each class was
counted from the stage DEFs of release 2.0's flow (release 2.1 adds no cell) and traced by
replaying stages from release 2.0's databases:

====================== ====== ============================================================
class                  cells  where they stand and why
====================== ====== ============================================================
repair buffers         5,650  the timing-driven placement added 6,007 (``rebuffer``), the
                              repair stage took 410 out; 4,275 are inverters, mostly pairs;
                              1,800 sit on nets of 8 loads or fewer, and 630 rebuffer the
                              scan enable tree, whose nets are constant under case analysis
hold buffers           3,812  clock tree stage 2,234 (15 ps margin), ECO shift mode 1,559 (10
                              ps), ECO functional 18; 1,735 at scan SI pins whose chain
                              neighbour hangs behind another clock gate, 623 at macro inputs
clock tree             602    585 tree buffers and 17 at the memory clock pins
scan enable tree       336    474 built at stitching, 138 taken out by placement and repair
tie cells              266    one tie a load: the accumulator RAMs' write masks (192), tap
                              RAM read enables (3) and constant registers (71)
port buffers           195    one at each signal port
====================== ====== ============================================================

At the clock tree stage only 376 of the 1,965 endpoints that hold repair touched were under
0 ps at FF; the other 1,589 were padded up to the margin. In shift mode only 31 ends missed
hold (30 scan_in ports and scan_out[31]), and 1,559 cells padded the rest. A link whose two
flops sit behind different clock gates took hold cells 82.5% of the time (1,116 of 1,353
links), a link on one leaf 3.3%: the two gate trees meet only at the root, so the common
path's credit is about 4 ps against up to 46 ps of skew (worst -33.0 ps at FF before
repair, u_align's energy register into u_residual's SI). Wire length is not the cause (12.8%
of links under 2 um and 16% over 10 um took cells).

The causes that lie in the settings and the chain order were removed for release 3.0, each
as a setting of release 3.0 alone, so that releases 1.0 to 2.1 build as before
(``flow/settings.tcl``):

- ``place_keep_buffers 0``: the timing-driven placement keeps none of its own buffers
  (``-keep_resize_below_overflow 0``), and the repair stage buffers for slew, capacitance
  and setup. A replay on release 2.0's placement gave 2,568 repair buffers where the
  setting as it was gave 5,990, with setup met after repair and SLVT at 8.5% against 7.2%.
- ``hold_missed_only 1``: hold repair at the clock tree stage and in shift mode repairs the
  ends under the margin and leaves the others. Replays gave 1,948 cells for 2,167 at the
  clock tree stage and 57 for 1,559 in shift mode, every end at least 10.8 ps at FF.
- ``chain_order gate_runs``: within each strip the flops of one clock gate form one run, so
  that cross-gate links fell from 1,353 to 85 in a stitch replay, for 39.2 to 43.0 mm of
  chain wire.

Left as they were: the macro inputs' hold cells (the memory models need 50 ps of hold at
every corner, and sign-off checks it), the tie cells (the router gives each load its own
tie; the causes are constants of the RTL, which release 3.0 keeps), and the scan enable
tree's leaves (BUFx8 leaves of 64 pins would save about 238 cells, but were not tried, and
the SE pins' slew would rise). The classes of release 3.0 are in the specification (Size
of release 3.0): 6,248 cells, of which 3,024 repair buffers, 541 restructured gates, 1,408
hold buffers, 512 clock tree, 324 scan enable, 252 ties and 187 port buffers.

Outline
=======

The outline follows the rule of release 1.0 (specification, Floorplan of release 3.0). The
first floorplan of the freeze's netlist took 442 rows and 7,935 sites (432.81 x 123.66 um,
50.1%). Its spares (57 groups, 219.4 um2) took the utilization to 50.53%, above the band's
50.5%, which the floorplan check refused (``check_floorplan: FAIL spare cells take 219.4
um2, which brings the floorplan's utilization to 0.5053, above 0.505``). The next row count,
443 rows by 7,953 sites (433.78 x 123.93 um, 53,758.6 um2, 3.500:1), gives 49.9% and 50.3%
with its 56 groups (215.6 um2), and is the frozen outline. The region bounds (west region to
80 um, bank row to 286 um) put the tap tables on the feed pair at 290 and 295 um, east of the
bank row, and leave the observation banks the pair at 370 and 375 um.

Drop trials
===========

The die is 123.93 um high, so the feed rows are placed anew at y = 22, 62 and 102 um (33
points of each net, against 44). Each trial built the grid of the settings on a placed
release 3.0 database and solved both rails from those points (``scripts/grid_trial.tcl``).
Release 3.0's instance names are new, so each cell took the mean power of a cell of its
unit in release 2.1's sign-off (``TRIAL_POWER_BY_UNIT=1``), and each macro its own power
with the locked macro power added:

======================================================================== ======= =======
trial (after the clock tree stage unless noted)                          VDD     VSS
======================================================================== ======= =======
tap tables on (292.5, 62), (292.5, 102) and (332.5, 62) um, outline 442  2.22%   1.86%
rows: peak 15.5 mV at (297.8, 72.1) um beside u_tap_ram_0
same, fed M7 bundles of four straps                                      2.19%   1.77%
same, fed M7 bundles of five straps                                      2.19%   1.77%
u_tap_ram_1 on (292.5, 22) um, outline 443 rows                          1.78%   1.86%
same placement before the clock tree and repair (detailed placement)     1.54%   1.77%
======================================================================== ======= =======

With u_tap_ram_1 on the north row, two tables and the north end of the forward path drew
their current through the points at y = 102 um, and the map read 10 to 15 mV over the whole
north-east quarter. Moving u_tap_ram_1 to the south row, under the forward column's west
table and beside the cooler band, took VDD from 2.22% to 1.78%. Wider fed bundles gained
little, as in release 2.0, and a bundle of five came out as four, since the grid generator
drops a strap of the same net nearer than 1.28 um; the bundles stay at three (M7 at 17.3%
of its tracks in the trial). Sign-off of the routed layout reads 1.76% on VDD (12.3 mV,
beside u_tap_ram_1) and 1.80% on VSS (12.6 mV at u_tap_ram_1), against the trial's 1.78% and
1.86%, so this time the trial read a little more than sign-off. The trials' power was 110.8
mW against sign-off's 104.4 mW, because the per-unit means give every top-level cell the
clock tree's mean.

Placement and routing
=====================

The flow ran from synthesis to the ECO stage in ``build/v3/flow`` with eight threads. At
placement (``4_3_place_global``) the worst slack read -1,373 ps, because the placement no
longer buffers; after the repair stage it was +25.8 ps (release 2.0: +17.5 ps), with 89,686
cells. Global routing left 3 tracks of congestion at the north edge near x = 198 um (APB
read data and scan pins along the edge), which detailed routing cleared: 0 violations, 0
antenna violations. The ECO stage ended at +17.3 ps setup at SS, +26.3 ps hold at SS and +7.1
ps at FF, with 84,840 placed cells (8.5% SLVT).

The band under the banks holds 2,092 um2 of cells in 7,291 um2 (28.7%, run r20's repair
report), and the residual's cells stand in two groups, beside the accumulators and next to
the tap tables, where align hands it the stream. One set of write and read address and data
registers of the residual now drives the three stacked accumulator RAMs, about 84 um of
column; its worst path keeps 28.7 ps at SS (the envelope's square, 33 cells deep).

Full sign-off
=============

``make signoff SIGNOFF_RECORD=--record`` (release 3.0) on this layout: SIGNOFF PASS, 29
checks passed, and every own check of the project passed. It wrote release 3.0's 17 figures
into ``runs/signoff.csv`` (commit 8dc1f75). From ``build/signoff/dolerite_dpd_v3``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1039 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 3088 s
   PASS  mutants      2 of 2 items passed, 3258 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 114 s
   SIGNOFF PASS dolerite_dpd_v3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   setup/func/SS    0.025465 ns, u_align/g_lane[0].u_lane.coef_second[7] to ...pp_second_high[1][19]
   hold/func/FF     0.005824 ns, u_cfg_sync/sync_ev_peak[20] to u_adapt_ctrl/ctrl_result_peak[19]/SI
   setup/shift/SS   0.19071 ns, u_apb_regs/regs_req_index[3] to u_adapt_ctrl/ctrl_ev_error
   drop/VDD         1.757 %, 12.3 mV at u_tap_tables/macro_clock_1425094 (298.296, 33.75)
   drop/VSS         1.7993 %, 12.6 mV at u_tap_tables/u_tap_ram_1.u_macro (292.486, 21.888)
   mutants          27 of 30 and 18 of 20 caught
   placed_cells     84840 (at most 93000); die_area_um2 53759 (at most 53759)

The mutant draw of release 3.0 catches 27 of 30 (one more proved equivalent) and 18 of 20
in control logic. Four survivors are release 2.1's (ref_done_seen stuck at 1, bank 7's clock
inverted, align's peak limit of 16 and the load condition of peak_search's mag_q). The fifth,
mutant 15, is in new logic: the step counter of the shared Q divider never counts down.
The update reads that divider's quotient when the I divider's done comes and never uses the
Q divider's done, so no port shows it. The divider's unit bench fails on it (``UNIT FAIL
divider: case 13 took 40 cycles to done, expected 9``), and sign-off's fault check plants it
as ``tests/cases/divider_steps_stuck.patch``.

The faults check of this run planted the raw CTRL[9] decode only. The planted divider fault
that answers the mutants' one survivor in new logic was added to the configuration while
the run went on, so the release run is the first to plant it.
