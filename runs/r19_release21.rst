=====================================================================
Release 2.1: ECO 2 and the release run from commit d940d3b (r19)
=====================================================================

Run r19 is the first run of ECO 2 (CTRL.DISCARD, the specification, section ECO 2 and
release 2.1) on release 2.0's routed database, and the release run of release 2.1.

How the run was made
====================

0. In the development checkout, ``make eco2 FLOW_THREADS=8`` rebuilt
   release 2.0's database from the committed files and ran ECO 2's stage on it, and ``make
   signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=8`` (42.3 min) signed off the ECO
   layout and wrote release 2.1's 17 figures into ``runs/signoff.csv``, which became commit
   5423b79. Its first try stopped after 2 minutes, because ``make signoff`` did not build
   release 2.1's design description and resynthesized netlist, which sign-off reads; the
   target's prerequisites were mended and the sign-off started again on a tree whose files
   are commit 47bb161, committed while it ran. Commit d940d3b then corrected the stage's net report (it took the first path
   group's slack through a net, not the least), which changes no database, DEF or SPEF.
1. The repository was cloned at commit d940d3b of main into a fresh folder beside the
   locked files, with its own build folder, and ``make handoff HANDOFF_RUN=r19
   FLOW_THREADS=8`` built release 2.1 from synthesis to its hand-off (RELEASE=2.1, the
   default): release 2.0's stages, ECO 2's stage, the GDS, the views, their checks and the
   manifest (4.0 min).
2. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=10`` in that clone: the full
   sign-off of ``signoff/dolerite_dpd_eco2.toml`` and every own check of the project on
   the ECO layout (46.7 min). Beside it, ``make handoff RELEASE=2.0``, ``1.1`` and ``1.0``
   (HANDOFF_RUN=r19, four threads), each followed by ``make check-manifest`` for its
   release.
3. ``git status`` and ``git diff`` of the clone: both empty, so the record that step 2
   wrote left ``runs/signoff.csv`` as committed.
4. ``signoff run signoff/dolerite_dpd_eco2.toml --release -j 12 --out
   build/signoff/release`` from a second fresh clone of commit d940d3b, whose build folder
   is the first clone's (46.6 min). Beside steps 2 and 4, in the first clone: ``make
   compare-masks``, ``make picture``, ``make size-report`` and ``make path-report``
   (release 2.1, on step 2's parasitics).
5. ``make signoff RELEASE=2.0 SIGNOFF_FULL_JOBS=10`` in the first clone (43.7 min), and
   then ``make path-report RELEASE=2.0`` there, on that sign-off's parasitics.

One whole sign-off ran at a time. ``runs/manifests/2.1.manifest`` was written from step 1's
hand-off folder (``scripts/check_manifest.py build/handoff/2.1 --write``), and the
development checkout's own hand-off of step 0 matched it (``check_manifest: pass``), so
the two checkouts built the same release 2.1 but for the GDS's dates. Releases 1.0 and 1.1 were not signed off again in this
run: their hand-offs were rebuilt and compared with their manifests only.

The patch on the spares
=======================

``flow/eco2.tcl`` maps the patch of ``eco/03_discard_spares.tcl`` onto the spare types and
takes, for each gate, the nearest free spare of its type to the point where its loads and
drivers meet, first in the groups near u_tap_tables, u_adapt_ctrl and u_cfg_sync. It maps
in two passes: a first pass places each gate, and the second places it again at the
centre of its neighbours as the first pass left them, which kept the request decode off a
long wire (a one-pass map gave -35.8 ps at SS). From
``build/eco2/flow/reports/10_eco2_map.rpt``:

================ ====== ======================== ============== =========== ================
gate             type   spare                    group          distance    anchor (um)
================ ====== ======================== ============== =========== ================
tt_swapped_n     INV    spare_x09_y1_inv_2       spare_x09_y1   23.00 um    (272.37, 54.85)
discard_ready    NOR2   spare_x07_y1_nor2_6      spare_x07_y1   11.97 um    (232.67, 44.95)
discard_n        NAND2  spare_x08_y1_nand2_14    spare_x08_y1   7.72 um     (252.92, 46.12)
wait_ends        NAND2  spare_x08_y1_nand2_13    spare_x08_y1   20.36 um    (262.80, 53.73)
swapped_d        NOR2   spare_x08_y1_nor2_6      spare_x08_y1   27.01 um    (266.78, 57.04)
update_ready_q   SDFH   spare_x08_y1_sdfh_1      spare_x08_y1   4.28 um     (247.68, 46.84)
discard_fall     NOR2   spare_x09_y1_nor2_3      spare_x09_y1   21.51 um    (278.71, 37.03)
pending_hold     NOR2   spare_x10_y0_nor2_5      spare_x10_y0   13.32 um    (318.67, 26.77)
================ ====== ======================== ============== =========== ================

The distance is the Manhattan distance from the anchor, the point that the gate's pins call
for, to the spare's centre.
The patch took 8 spares: 4 NOR2, 2 NAND2, 1 INV and 1 scan flop, from four groups. The
stage rewired three existing pins: u_adapt_ctrl/_1576_.A to eco2_wait_ends (the wait's end,
now the swap or a taken discard), the D of u_adapt_ctrl/ctrl_ev_swapped to eco2_swapped_d
(SWAPPED from the swap pulse; release 2.0's inverter there, _1871_, is left with its
output open) and u_tap_tables/_3510_.A, the hold term's AND2, to eco2_pending_hold. The
spare flop's D left its tie for net642 (ctrl_update_ready as the sequencer's inverter
gives it), its QN still drives scan_chain_17_104, so it stays on chain 17, and its clock is
its own core_clk leaf, as release 2.0 built it.

The size report (``make size-report``) counts the spares that ECO 2 took out of the free
ones and finds at least five groups within 30 um of every unit. The fewest are at
u_obs_front: 65 INV, 75 NAND2, 30 NOR2, 10 AOI22, 25 OAI22 and 10 scan flops. Against ECO
1's remap count of 108 spares with half again as margin (61.5 INV, 57 NAND2, 21 NOR2, 9
AOI22, 12 OAI22 and 1.5 flops, ``make spare-mix``) every unit still has enough of every
type; the size report's own column of needs is the count of 104 that the groups were sized
from.

The changed nets
================

24 nets changed: the 7 new nets of the patch, 10 nets whose pins changed, and the 7 tie
nets that lost spare inputs. From ``build/eco2/flow/reports/10_eco2_splice.rpt``, with the
worst setup and hold through each net from ``make path-report`` on sign-off's parasitics
(the tie nets and u_adapt_ctrl/_1040_, the open output of the inverter that SWAPPED no
longer uses, carry no timed path):

========================= ==== ================================== ========= ========= ========
net                       pins wire by layer (um)                 setup SS  hold SS   hold FF
========================= ==== ================================== ========= ========= ========
eco2_discard_fall         2    M2 0.09, M3 30.40, M4 25.27        +79.3     +400.7    +188.3
eco2_discard_n            2    M2 0.05, M3 0.63, M4 0.32          +90.7     +337.2    +160.6
eco2_discard_ready        2    M2 0.76, M3 9.26, M4 22.07         +199.7    +396.0    +174.0
eco2_pending_hold         2    M3 2.09, M4 39.74                  +73.2     +400.7    +188.3
eco2_swapped_d            2    M2 0.04, M3 16.36, M4 1.19         +449.8    +158.6    +77.7
eco2_tt_swapped_n         3    M2 0.45, M3 16.03, M4 41.94        +148.4    +259.6    +109.1
eco2_wait_ends            2    M2 0.02, M3 10.70, M4 21.24        +90.7     +337.2    +160.6
net2460                   2    M2 0.11, M3 11.81, M4 7.67         +148.4    +259.6    +109.1
net5027                   4    M2 0.38, M3 54.68, M4 8.21         +365.1    +158.6    +77.7
net642                    5    M2 0.07, M3 15.33, M4 45.36        +26.1     +191.0    +83.6
net7562                   22   M2 1.42, M3 14.77, M4 53.75        +73.2     +296.7    +159.9
net9873                   2    M2 0.27                            +73.2     +296.7    +159.9
scan_chain_17_104         3    M2 3.26, M3 20.52, M4 40.68        +191.6    +148.5    +64.2
u_adapt_ctrl/_0332_       3    M2 0.61, M3 7.42, M4 22.07         +26.1     +191.0    +83.6
u_apb_regs/_0024_         3    M2 0.23, M3 1.42, M4 21.13         +244.8    +226.7    +95.7
u_cfg_sync/_0711_         3    M2 0.09, M3 1.57, M4 1.73          +90.7     +197.1    +96.5
7 spare tie nets          17   M2 1.98 to 4.05, M3 0.02 to 0.11,  untimed
                          to   M4 0 to 2.77
                          25
========================= ==== ================================== ========= ========= ========

Slacks are in ps, in the functional mode. Every changed net lies on M2 to M4 with vias V1
to V3. No connection needed V4 or a layer above it, so no layer was added to the changed
masks. The splice found the 102,446 other nets equal to release 2.0's final DEF, nothing
above M4 on a changed net, and no wire of a held layer removed. eco2_discard_fall leaves
the channel between banks 6 and 7 and runs below the bank row to the spare NOR2 beside
the hold term, and crosses no bank.

The worst path through the changed nets is the swap path from ctrl_update_ready to the
active bits (+26.1 ps at SS); see the figures that got worse.

Changed masks
=============

``make compare-masks`` between the hand-off GDS of release 2.0 and 2.1 (run r19)::

  layer             gds         2.0 shapes     2.1 shapes  result
  V0 drawing        18/0         4,943,635      4,943,635  same
  M1 drawing        19/0         3,037,138      3,037,144  differs
                    top cell: 0 shapes only in 2.0, 0 only in 2.1; 1 cell with other contents or placements (VIA_VIA12)
  M1 pin            19/251       2,207,686      2,207,686  same
  M2 drawing        20/0         1,397,512      1,397,581  differs
                    top cell: 109 shapes only in 2.0, 126 only in 2.1; 2 cells with other contents or placements (VIA_VIA12, VIA_VIA23)
  M2 pin            20/251          45,722         45,722  same
  V1 drawing        21/0         4,548,189      4,548,195  differs
                    top cell: 0 shapes only in 2.0, 0 only in 2.1; 1 cell with other contents or placements (VIA_VIA12)
  V2 drawing        25/0           802,174        802,220  differs
                    top cell: 0 shapes only in 2.0, 0 only in 2.1; 1 cell with other contents or placements (VIA_VIA23)
  M3 drawing        30/0         1,057,914      1,058,335  differs
                    top cell: 35 shapes only in 2.0, 185 only in 2.1; 2 cells with other contents or placements (VIA_VIA23, VIA_VIA34)
  V3 drawing        35/0           388,424        388,649  differs
                    top cell: 0 shapes only in 2.0, 0 only in 2.1; 1 cell with other contents or placements (VIA_VIA34)
  M4 drawing        40/0           452,376        452,719  differs
                    top cell: 9 shapes only in 2.0, 127 only in 2.1; 1 cell with other contents or placements (VIA_VIA34)
  V4 drawing        45/0           159,664        159,664  same
  M5 drawing        50/0           266,837        266,837  same
  M5 label          50/2               257            257  same
  M5 pin            50/251             257            257  same
  V5 drawing        55/0           241,670        241,670  same
  M6 drawing        60/0            92,800         92,800  same
  V6 drawing        65/0           150,517        150,517  same
  M7 drawing        70/0            33,350         33,350  same
  M7 label          70/2                 2              2  same
  M7 pin            70/251             132            132  same
  compare_masks: 2.0 and 2.1 differ on 7 of 35 layers: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing

The rows of the base layers (well to LISD, SDT, the Vt layers and BOUNDARY, all the same) are
left out here.

Only M1, V1, M2, V2, M3, V3 and M4 differ. On M1 and V1 the top cell's own shapes are
equal, and only the via cell VIA_VIA12, which also draws M1 and V1, is placed at other
points. V4, M5, V5, M6, V6 and M7, and every base layer, are release 2.0's. The abstract
LEF is release 2.0's byte for byte (sha256 acc7845e..., as in run r18's manifest).

Frozen figures
==============

Sign-off's frozen check against release 2.0's final DEF (``build/v2/flow/final.def``)::

  PASS  frozen       13 of 13 items passed
        pass ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
        pass layer/V4, layer/M5, layer/V5, layer/M6, layer/V6, layer/M7: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

Sign-off
========

``make signoff SIGNOFF_RECORD=--record`` in the first clone (step 2)::

  PASS  lock, size, structure, bench, design, coverage, equiv, frozen, placement, crossings,
        grid, lvs, power, electrical, parasitics, slack, corners, rtl, gatesim, macros,
        mutants, drc, exceptions, clocks, constrained, sdc, ir, routing, goals
  N/A   rebuilt, antenna (the kit has no antenna rules), levels (flat block), faults,
        record (17 figures written, not compared)
  PASS  goals        9 of 9 items passed (ir_drop_pct 1.8894, at most 2.0; cells_added,
                     cells_removed, cells_moved, cells_resized 0, at most 0)
  PASS  ir           VDD 1.89% (13.2 mV at u_tap_tables/u_tap_ram_1), VSS 1.76% (12.3 mV)
  figures: setup_slack_ns=0.013082 hold_slack_ns=0.013382 power_mw=104.96
           cell_area_um2=14870 wire_length_um=7.3653e+05 die_area_um2=57326
  SIGNOFF PASS dolerite_dpd_eco2: 29 passed; not applicable: antenna, rebuilt, levels,
        faults, record

The record that it wrote left ``runs/signoff.csv`` byte for byte as committed at 5423b79
(step 3: ``git status`` and ``git diff`` of the clone were empty), so commit d940d3b carries
its own run's record and is the release commit. Coverage was 98.59% of lines and 97.72% of
branches of the twice-patched RTL, and the mutant draw caught 28 of 30 over all modules and
16 of 20 in control, with release 2.0's six survivors and none in ECO 2's lines.

The project's own checks in the same run::

  scan_shift_sim: pass, 32 chains of 277 to 449 flops, 14082 of the netlist's 14082 flops,
                  120 of them spares (spare_x08_y1_sdfh_1, now ECO 2's flop, on chain 17,
                  which passes 538 inverting stages, an even count, so it returns
                  its data not inverted, as the integration notes' chain table gives)
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 7.5 % against 32 %
  grid share: M4 3.3 %, M5 24.4 %, M6 23.5 %, M7 18.6 % (limit 25 %)
  check_gds_layers: build/eco2/flow/final.gds has no shape on M8, M9, V7, V8
  clock report: core_clk 13,461 sinks (13,444 flops and 17 macros), 35.1 ps of skew at SS
                and 27.1 ps at FF, insertion 281.4 / 293.9 / 316.5 ps at SS
  check_floorplan: pass (utilization 0.500, 0.505 with 280.8 um2 of spares, 257 pins,
                   32 chains), with every bus in index order and no chain ending on a
                   spare flop

``signoff run signoff/dolerite_dpd_eco2.toml --release`` from the second clone (step 4),
which compares the committed record with the run::

  PASS  lock, size, bench, design, structure, coverage, equiv, frozen, mutants, lvs, rtl,
        electrical, parasitics, slack, corners, grid, placement, power, crossings, gatesim,
        drc, macros, exceptions, clocks, constrained, sdc, ir, routing, goals, record
  N/A   rebuilt, antenna (the kit has no antenna rules), levels (flat block), faults
  PASS  record       19 of 19 items passed
  figures: setup_slack_ns=0.013082 hold_slack_ns=0.013382 power_mw=104.96
           cell_area_um2=14870 wire_length_um=7.3653e+05 die_area_um2=57326
  SIGNOFF PASS dolerite_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels,
        faults

``signoff/pending`` is empty, so nothing was open. The second clone's tree stayed clean.

Before and after
================

Release 2.0 is run r18 (commit 09f2e87), whose figures are run r17's, and step 5 of this
run, whose sign-off gave the same figures; release 2.1 is this run. Setup, hold, the drop,
power, DRC, LVS, cells and wire are sign-off's, the port slacks and the crossing bound the
path report's on each release's sign-off parasitics (steps 4 and 5).

=================================== ============================ ============================
figure                              release 2.0 (r18, r19)       release 2.1 (r19)
=================================== ============================ ============================
setup, func, SS / TT / FF           +13.1 / +258.3 / +328.9 ps   +13.1 / +258.3 / +328.9 ps
hold, func, SS / FF                 +31.8 / +13.4 ps             +31.8 / +13.4 ps
hold, shift, SS / FF                +31.8 / +13.4 ps             +31.8 / +13.4 ps
setup, shift, SS                    +201.8 ps                    +110.1 ps
request crossing bound, SS          +201.3 ps                    +110.0 ps
port setup slack, tx_in / tx_out    +163.2 / +159.6 ps           +163.4 / +159.8 ps
static drop, VDD / VSS              1.89% (13.2 mV) / 1.76%      1.89% (13.2 mV) / 1.76%
power on the workload, TT           104.96 mW                    104.96 mW
DRC (117 of 585 windows)            0, 161,839 stock markers     0, 161,839 stock markers
LVS                                 0 opens in 102,465 nets,     0 opens in 102,472 nets,
                                    0 shorts                     0 shorts
placed cells                        103,406, of which 3,060      103,406, of which 3,060
                                    spares                       spares (8 now in use)
wire                                736,044 um, 1,012,116 vias   736,526 um, 1,012,393 vias
SLVT                                7.5%                         7.5%
grid share, M4 / M5 / M6 / M7       3.3 / 24.4 / 23.5 / 18.6%    3.3 / 24.4 / 23.5 / 18.6%
clock skew, core_clk, SS / FF       35.1 / 27.1 ps               35.1 / 27.1 ps
=================================== ============================ ============================

Figures that got worse, and why:

- Setup in the shift mode at SS fell from +201.8 to +110.1 ps. The worst shift path is now
  the request crossing, whose payload registers in u_apb_regs are bounded by one core_clk
  period (``sdc/crossings.sdc``, the request payload): from regs_req_index[4] through the
  CTRL decode of u_cfg_sync and the discard's two NAND2 to the sequencer's counting
  register, 16 cells and 730 ps of cell delay. The same bound reads +110.0 ps in the
  functional mode, against +201.3 ps in release 2.0, where the core's own paths (+13.1 ps)
  stay the worst. The core path from the CTRL decode's state register
  (u_cfg_sync/core_state[1]) to counting reads +103.5 ps, where release 2.0's worst path
  to counting read +305.6 ps. The loss is in the spare NAND2 that ends the wait
  (spare_x08_y1_nand2_13, 72.7 ps into 7.9 fF of a 32 um net) and in the NOR2 that it
  now drives, u_adapt_ctrl/_1576_ (83.3 ps into 3.8 fF).
- The swap path from ctrl_update_ready to the active bits (u_tap_tables/active[0][62])
  fell from +214.3 to +26.1 ps at SS, on each release's sign-off parasitics.
  ctrl_update_ready's QN now also drives the discard's NOR2 (8.4 fF where it drove 0.6),
  and the sequencer's inverter rebuffer642 (INVx1), which gives the swap gate its copy of
  the level, now also drives the spare flop's D over 60 um of M3 and M4 (16.7 fF where it
  drove 2.0). Its delay rose from 19 to 105 ps and its slew from 29 to 193 ps. A spare
  buffer at the flop's end of net642 would take most of this back; the path stays above
  the block's worst (+13.1 ps), so no repair was made.
- The wire grew by 482 um and 277 vias, the 24 rerouted nets less the tie wiring and
  stubs that they left.

No other figure of the table got worse; the transmit ports read 0.2 ps better.

The ten worst setup paths at SS (``make path-report``, sign-off's parasitics; the path
report's timer reads 0.2 ps more pessimistically than sign-off here) are release 2.0's,
path for path::

   #     slack  depth  bufs   cell   wire  start unit      end unit
   1      12.9     27     4  823.6   10.6  u_align         u_align   g_lane[0].corr_pp_low[1][22]
   2      12.9     27     4  823.6   10.6  u_align         u_align   g_lane[0].corr_pp_low[1][23]
   3      14.6     26     2  832.6    2.6  u_fwd_path      u_fwd_path  g_tap[0].u_mult_qq.product[31]
   4      15.4     22     5  817.7    7.6  u_align         u_align   g_lane[1].corr_pp_low[1][21]
   5      17.5     23     5  814.2    7.7  u_align         u_align   g_lane[1].corr_pp_low[1][22]
   6      17.6     23     5  814.2    7.7  u_align         u_align   g_lane[1].corr_pp_low[1][23]
   7      21.2     23     4  802.0   10.1  u_align         u_align   g_lane[1].corr_pp_low[2][22]
   8      21.2     23     4  802.0   10.2  u_align         u_align   g_lane[1].corr_pp_low[2][23]
   9      21.5     24     4  789.7   19.7  u_align         u_align   g_lane[0].corr_pp_high[2][23]
  10      21.6     24     4  789.7   19.7  u_align         u_align   g_lane[0].corr_pp_high[2][22]

Layout
======

The picture of release 2.1 (``make picture``) marks the eight spares that ECO 2 took in
red: group spare_x08_y1 (four spares, at x = 244 to 248 um) in the channel between
reference banks 4 and 5, spare_x07_y1 just below bank 4, spare_x09_y1 (two spares, at x =
289 um) in the channel between banks 6 and 7, and spare_x10_y0 below bank 7, at x = 314 um
and y = 17.6 um, on the way to the hold term's AND2 at x = 354 um:

.. image:: ../doc/images/routed_2.1.png

Release 2.0 in the same checkout
================================

``make signoff RELEASE=2.0`` (``signoff/dolerite_dpd_v2.toml``), which compares release
2.0's committed record with the run::

  PASS  lock, size, structure, bench, design, placement, crossings, equiv, coverage, lvs,
        grid, rtl, power, electrical, parasitics, slack, corners, gatesim, macros, drc,
        mutants, ir, exceptions, constrained, clocks, sdc, routing, goals, record
  N/A   frozen (the configuration freezes nothing), antenna (the kit has no antenna rules),
        rebuilt, levels (flat block), faults
  PASS  record       19 of 19 items passed
  figures: setup_slack_ns=0.013082 hold_slack_ns=0.013382 power_mw=104.96
           cell_area_um2=14870 wire_length_um=7.3604e+05 die_area_um2=57326
  SIGNOFF PASS dolerite_dpd_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults
  scan_shift_sim: pass, 32 chains of 277 to 449 flops, 14082 of the netlist's 14082 flops,
                  120 of them spares
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 7.5 % against 32 %
  check_gds_layers: build/v2/flow/final.gds has no shape on M8, M9, V7, V8
  check_floorplan: pass (utilization 0.500, 0.505 with 280.8 um2 of spares, 257 pins,
                   32 chains)

The record check found every figure of release 2.0's rows in ``runs/signoff.csv``, and
every own check passed, so release 2.0 still passes its sign-off from the commit of
release 2.1. The clone's tree stayed clean.

Releases 2.0, 1.1 and 1.0: hand-off against the manifests
=========================================================

``make check-manifest`` after each ``make handoff RELEASE=...`` of step 2, against the
manifests committed with each release's release run (r18 for 2.0, r15 for 1.1, r13 for 1.0)::

  check_manifest: dolerite_dpd.gds differs only in its BGNLIB and BGNSTR dates (20774577 records)
  check_manifest: pass, the 12 files of build/handoff/2.0 match the manifest of release 2.0
  check_manifest: dolerite_dpd.gds differs only in its BGNLIB and BGNSTR dates (20473493 records)
  check_manifest: pass, the 12 files of build/handoff/1.1 match the manifest of release 1.1
  check_manifest: dolerite_dpd.gds differs only in its BGNLIB and BGNSTR dates (20466820 records)
  check_manifest: pass, the 12 files of build/handoff/1.0 match the manifest of release 1.0

In each folder the other eleven files carry the manifest's sha256. Each release's flow
therefore still rebuilds its hand-off unchanged. The first ``make handoff RELEASE=2.0`` of
step 2 stopped at once: it started while the sign-off's make was checking the same stages'
input digests, and both wrote the same temporary digest file (see Not run or open). It was
run again once release 1.0's hand-off had ended, with the sign-off still running, and
built and matched as above.

Not run or open
===============

- Releases 1.0 and 1.1 were not signed off again in this run.
- Two make runs in one build folder can race on a stage's temporary digest file
  (``.sha256.new``): the first hand-off of release 2.0 in step 2 stopped so and passed when
  run again. The release run's results do not depend on it, but the make files do not
  guard against it.
- The swap path's loss and the request crossing's are left as they are (above).
- Every open point of the README stands as in run r18, and the verification's known
  weaknesses list the discard in the first cycle of the wait, which only the model's
  unit test covers.
