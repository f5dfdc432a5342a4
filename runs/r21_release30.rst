=====================================================================
Release 3.0: the release run from commit 7ab6995 (r21)
=====================================================================

Run r21 is the release run of release 3.0, the derivative with release 2.1's function,
less logic and a smaller outline. Its layout is run r20's (``runs/r20_release30_layout.rst``),
built again from a clean checkout.

How the run was made
====================

0. In the development checkout (run r20), ``make signoff SIGNOFF_RECORD=--record`` signed
   off release 3.0's layout and wrote its 17 figures into ``runs/signoff.csv``, committed
   as 8dc1f75. A first release run started from that commit was stopped in its sign-off,
   because the pin table's script took the outline from the earlier abstract; commit
   0e6956c mended it, and 7ab6995 added documents. Neither changes a built file.
1. The repository was cloned at commit 7ab6995 into a fresh folder beside the locked files,
   with its own build folder, and ``make handoff HANDOFF_RUN=r21 FLOW_THREADS=8`` built
   release 3.0 (the default) from synthesis to its hand-off (2.6 min).
2. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=10`` in that clone: the full
   sign-off of ``signoff/dolerite_dpd_v3.toml`` and every own check of the project (28.0
   min). Beside it, ``make handoff RELEASE=2.1``, ``2.0``, ``1.1`` and ``1.0``
   (HANDOFF_RUN=r21, four threads), each followed by ``make check-manifest`` for its
   release, and then ``make path-report size-report picture drop-map`` for release 3.0.
3. ``git status`` and ``git diff`` of the clone: both empty, so the record that step 2 wrote
   left ``runs/signoff.csv`` as committed at 8dc1f75.
4. ``make signoff RELEASE=2.1 SIGNOFF_FULL_JOBS=10`` in the first clone.
5. ``signoff run signoff/dolerite_dpd_v3.toml --release`` from a second fresh clone of
   commit 7ab6995, whose build folder is the first clone's.

One whole sign-off ran at a time. ``runs/manifests/3.0.manifest`` was written from step 1's
hand-off folder (``scripts/check_manifest.py build/handoff/3.0 --write``), and the
development checkout's hand-off of run r20 matched it (``check_manifest: pass``) but for
the GDS's dates. Releases 1.0, 1.1 and 2.0 were not signed off again in this run: their
hand-offs were rebuilt and compared with their manifests only. Release 2.0's last sign-off
is run r19's, and release 1.0's and 1.1's run r18's.

Results
=======

Step 1: ``handoff_manifest: 12 files of run r21 at 7ab6995, clean tree``, with every check
of the views passing.

Step 2, from ``build/signoff/dolerite_dpd_v3`` and the own checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 537 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1409 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 1451 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 114 s
   SIGNOFF PASS dolerite_dpd_v3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   faults  divider_steps_stuck: the command exited with 2 and printed 'UNIT FAIL divider'
   faults  raw_discard_decode: caught by bench:run/test=swap: BENCH FAIL tx_out_tdata c943ee16,
           expected c96dee28 (core cycle 652313, ...)
   goals   placed_cells 84840 (at most 93000); die_area_um2 53759 (at most 53759);
           ir_drop_pct 1.7993 (at most 2); bench_iteration_cycles 58244 (at most 60000)

   scan_shift_sim: pass, 32 chains of 277 to 387 flops, 12205 of the netlist's 12205 flops, 56 of them spares
   reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
   vt_share: pass, SLVT 8.5 % against 32 %
   grid share M4 3.3 %, M5 24.4 %, M6 23.7 %, M7 18.7 % (limit 25 %)
   check_gds_layers: build/v3/flow/final.gds has no shape on M8, M9, V7, V8
   check_floorplan: pass (utilization 0.499, 0.503 with 215.6 um2 of spares, 257 pins, 32 chains)

Every figure equals run r20's, and the path and size reports and the picture of step 2 equal
r20's byte for byte.

Step 4, release 2.1 signed off again in the same clone (44.2 min)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dolerite_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check of release 2.1 passed (the scan shift of 14,082 flops in 32 chains, 120
of them spares, the reset X runs, the SLVT share, the grid share, no shape above M7, the
floorplan check and the clock report), so release 2.1 still builds and signs off from the
release commit with its recorded figures. The hand-offs of releases 2.1, 2.0, 1.1 and 1.0 each matched their
manifest (``check_manifest: pass, the 12 files of build/handoff/2.1 match the manifest of
release 2.1``, and so on).

Step 5, ``--release`` from the second clone (34.1 min)::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 128 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dolerite_dpd_v3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing open and ``signoff/pending`` empty.

Size and outline
================

Cells by unit and by the flow's classes, against release 2.1, are in the specification
(Size of release 3.0), from ``make size-report`` of this run and run r19. In short: 76,614
synthesized cells against 89,699, 82,264 placed cells of the design against 100,346, 6,248
added by the flow against 10,861, and 2,576 spares against 3,060, so sign-off counts 84,840
placed cells against 103,406. The outline is 443 rows by 7,953 sites: a core of 429.46 x
119.61 um (51,368 um2) in a die of 433.78 x 123.93 um (53,758.6 um2, 3.500:1), at 49.9% at
the floorplan, 50.3% with the spares and 53.7% placed.

Before and after
================

Release 2.1 is run r19 (commit d940d3b). Setup, hold, the drop, power, DRC, LVS, cells and
wire are sign-off's, and the port slacks and the crossing bound the path report's on each
release's sign-off parasitics.

=================================== ============================ ============================
figure                              release 2.1 (r19)            release 3.0 (r21)
=================================== ============================ ============================
setup, func, SS / TT / FF           +13.1 / +258.3 / +328.9 ps   +25.5 / +245.3 / +319.2 ps
hold, func, SS / FF                 +31.8 / +13.4 ps             +26.7 / +5.8 ps
hold, shift, SS / FF                +31.8 / +13.4 ps             +26.7 / +5.8 ps
setup, shift, SS                    +110.1 ps                    +190.7 ps
request crossing bound, SS          +110.0 ps                    +190.7 ps
swap path, ctrl_update_ready, SS    +26.1 ps                     +276.8 ps
port setup slack, tx_in / tx_out    +163.4 / +159.8 ps           +111.6 / +200.6 ps
static drop, VDD / VSS              1.89% (13.2 mV) / 1.76%      1.76% (12.3 mV) / 1.80%
                                                                 (12.6 mV)
power on the workload, TT           104.96 mW                    104.37 mW (74.24 in macros)
DRC                                 0 violations                 0 violations
LVS                                 0 opens in 102,472 nets,     0 opens in 84,303 nets,
                                    0 shorts                     0 shorts
placed cells                        103,406 (3,060 spares)       84,840 (2,576 spares)
wire                                736,526 um, 1,012,393 vias   655,349 um, 852,676 vias
SLVT                                7.5%                         8.5%
grid share, M4 / M5 / M6 / M7       3.3 / 24.4 / 23.5 / 18.6%    3.3 / 24.4 / 23.7 / 18.7%
clock skew, core_clk, SS / FF       35.1 / 27.1 ps               59.1 / 49.7 ps
iteration cycles (bench)            56,133                       58,244
die                                 57,326 um2                   53,759 um2
=================================== ============================ ============================

Figures that got worse, and why:

- Hold at FF fell from +13.4 to +5.8 ps, in both modes, on scan links between the event
  result registers of u_cfg_sync and u_adapt_ctrl (sync_ev_peak[20] to
  ctrl_result_peak[19]/SI, two cells, 81 ps). Hold repair now leaves every end that meets
  its margin (``hold_missed_only``), where release 2.1's also padded the ends above it,
  which took most of its 3,812 hold cells. The flow's ECO stage read these ends at +7.1 ps
  at FF, and sign-off at +5.8 ps.
- The tx_in port's setup fell from +163.4 to +111.6 ps. The placement no longer buffers,
  and the repair stage put two INVx1 (rebuffer26023 and 26024, 180 ps of slew, 219 ps
  together) between the port buffer and the input register u_fwd_path/sample_s1[19]. The
  budget of 360 ps still holds with the margin above.
- The VSS drop rose from 1.76% to 1.80% (12.6 mV at u_tap_ram_1): the lower die has three
  feed rows, 33 points of each net against 44. It stays 1.4 mV under the block's 2.0%.
- The core_clk skew of the clock report rose from 35.1 to 59.1 ps at SS (27.1 to 49.7 ps at
  FF). Its earliest sink is a forward-path multiplier register and its latest a read
  register of the reference capture in a bank channel
  (u_ref_capture/bank_read[1][109]). The tree was not traced further; sign-off's clock
  check passes, and hold and setup are positive at every corner.
- setup at TT and FF is 13 and 10 ps lower: those are port paths (tx_in), whose cause is the
  one above.
- SLVT rose from 7.5% to 8.5%: repair now does the buffering and sizing that the placement
  did, and it takes SLVT on the paths it repairs.
- The iteration is 2,111 cycles longer, by design: the residual's two added passes.

The ten worst setup paths at SS (``make path-report``, sign-off's parasitics)::

   #     slack  depth  bufs   cell   wire  start unit      end unit
   1      25.2     22     2  790.4   13.8  u_align         u_align
   2      26.8     20     2  802.9    7.1  u_update        u_update
   3      27.1     25     2  779.0   22.4  u_tap_tables    u_fwd_path
   4      28.2     24     3  798.3    9.5  u_fwd_path      u_fwd_path
   5      28.3     19     1  740.8    2.3  u_cfg_sync      u_gain
   6      28.5     23     5  789.4    5.7  u_update        u_update
   7      28.6     23     3  803.9   14.7  u_align         u_align
   8      28.7     33     0  802.9    4.2  u_residual      u_residual
   9      28.7     25     2  775.0   22.5  u_tap_tables    u_fwd_path
  10      28.8     20     1  803.5    4.7  u_update        u_update

Path 1 runs from u_align/g_lane[0].u_lane.coef_second[7] to pp_second_high[1][19], path 3
from u_tap_tables/tt_coef_s8[45] to the forward path's multiplier, and path 8 is the
residual's envelope square (33 cells deep). No new unit of release 3.0 holds the worst path.
The swap path from ctrl_update_ready, which ECO 2 left at +26.1 ps through an INVx1 over 60
um, reads +276.8 ps, since release 3.0 synthesizes the discard logic from its RTL.

The drop maps of this run's sign-off are ``doc/images/drop_r21_VDD.png`` and
``drop_r21_VSS.png``, and the layout picture ``doc/images/routed_3.0.png``. The hottest
points are the three tap tables and the forward path's column between them, with
u_tap_ram_1 on the south row the worst on VSS.

Not run, or not checked
=======================

- Releases 1.0, 1.1 and 2.0 were not signed off again.
- The drop rests on the macros' locked powers and their typical-only views (estimates).
- DRC is sign-off's sample of the die's windows, and LVS traces metal to the cells' pins
  without device extraction.
