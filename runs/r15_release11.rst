==============================================================
Release 1.1: ECO 1, hand-off and sign-off from commit d5288c6
==============================================================

Release 1.1 is release 1.0 with ECO 1, which ends an iteration whose capture sees
CTRL.ENABLE low with error code 7 (the specification, sections ENABLE during an iteration
and Release 1.1). The repository was cloned at commit d5288c6 of main into a fresh folder
beside the locked files, with its own build folder. In that clone these ran, in this order:

1. ``make handoff HANDOFF_RUN=r15 FLOW_THREADS=8``, which built release 1.0's layout from
   synthesis to the ECO stage, synthesized the patched copy, applied ECO 1, wrote the GDS
   and the views, checked them and wrote the manifest (12 min);
2. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=12``, the full sign-off of
   ``signoff/dolerite_dpd_eco1.toml`` and every own check of the project on the ECO's
   netlist and layout (67 min);
3. ``signoff run signoff/dolerite_dpd_eco1.toml --release -j 12 --out build/signoff/release``
   (65 min);
4. ``make path-report size-report picture`` on the same build.

CI (``.ci/run`` with an empty home, on a fresh clone of the same commit) passed in 18 min 54 s,
with the design checks of both configurations and the refusals of the ECO scripts.

Result
======

The full sign-off gave SIGNOFF PASS, with 29 checks passed and nothing pending, and every
own check of the project passed::

  PASS  lock, bench, size, structure, design, coverage, equiv, mutants, frozen, grid, lvs,
        placement, electrical, parasitics, slack, corners, rtl, crossings, gatesim, power,
        macros, drc, constrained, exceptions, clocks, sdc, ir, routing, goals
  N/A   rebuilt, antenna (the kit has no antenna rules), levels (flat block), faults,
        record (written, not compared)
  SIGNOFF PASS dolerite_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels,
        faults, record

The frozen check and the ECO's own bounds::

  PASS  frozen       7 of 7 items passed
        pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
        pass listed: 0 frozen.except names that match no change
  PASS  goals        cells_moved 0 (at most 0), cells_added 36 (at most 36),
                     cells_removed 18 (at most 18)
  figures: cells_added=36 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=116

equiv proved the ECO's netlist equal to the whole patched RTL's netlist as synthesized
(90,237 cells), and rtl proved it against the patched RTL. The bench ran its twelve runs,
enable_capture among them, on the patched RTL and in gatesim on the synthesized and final
netlists.

The project's own checks in the same run::

  scan_shift_sim: pass, 32 chains, 13961 flops
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 8.0 % against 32 %
  grid share: M4 1.4 %, M5 15.5 %, M6 23.5 %, M7 12.5 % (limit 25 %)
  check_gds_layers: build/eco1/flow/final.gds has no shape on M8, M9, V7, V8
  clock report: core_clk 13,341 sinks (13,324 flops and 17 macros), 36.7 ps of skew at SS
                and 24.2 ps at FF, insertion 275.7 / 288.6 / 312.3 ps at SS
  check_floorplan: pass (utilization 0.500, 257 pins, 32 chains)

The release run (``--release``, 65 min on twelve cores) applied the release bars to the same
build and compared its figures with the runs/signoff.csv that step 2 had just written::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS dolerite_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
        faults

Step 2 wrote the rows of dolerite_dpd_eco1 into runs/signoff.csv and kept release 1.0's
rows.

What the ECO changed
====================

The stage is that of run r14, and gave the same edits byte for byte: 10 changed registers
and the new one, 36 cells added (35 gates and the flop bypass_seen, on the clock leaf
clknet_leaf_34_core_clk), 18 cells of the old cones removed, 138 fill cells taken out from
under the new cells and the gaps filled again, 94 nets touched, of which 58 had wires to
remove, and 116 nets rerouted by the router. No cell was moved or resized.

The worst paths through the ECO's cells, timed afterwards with sign-off's SPEF and
propagated clocks: setup +113.9 ps at SS (u_adapt_ctrl/ctrl_snap_we through seven new
gates to u_adapt_ctrl/counting) and hold +39.3 ps at FF (to ctrl_error_code[3]); the new
flop's input holds by 48.7 ps.

The hand-off
============

The manifest::

  Dolerite-DPD hand-off, run r15
  commit d5288c60338c2d188bfddfd873fe5ab4aba254c7, clean tree

  file                          bytes  sha256
  dolerite_dpd.gds          198151672  3bb8604168d2a62a5a4c93d96f8da8f22c965acb7197069e935076b383d1d0be
  dolerite_dpd.lef              45537  72ef6eae675c9b08c94e9dd67e23d747ccc7b5689d5dfa3aea3cb579f01150a5
  dolerite_dpd.v             17610048  d026f4b269b8d98d50d3278b6d6178f415bca709c1fe06efdf41eca5dff47564
  dolerite_dpd.spef         116327317  d07604d92f900469ad772be1524e7348ea994d3896445af4a8a6db3a3dfa1295
  dolerite_dpd_SS.lib          638191  7e2a8c08d74023062b1cd041819bbeb2058eb22d2999da73c063b948c95f068c
  dolerite_dpd_TT.lib          636288  98595202c78c51e0e25b1ca4916fa62979853d4b5fa3e87eb4b5538843da57bd
  dolerite_dpd_FF.lib          630273  673321a7ed6ea37f9d14f846d82b8e317e1a6f44be036675b581a41e076cdc8c
  physical_cells.txt              523  d0d9bf5be4f171ee4efe004bd5d5f132a44ed74b870a5fb2ae1414d3bcb73106
  dolerite_dpd_func.sdc          8310  9ee9dd94b39103363ef38d23f499c60a9dcabe817fedf9b2396a7d329d516dca
  dolerite_dpd_shift.sdc         8353  cd9e39986739d3c33d6e9ad7bddd86b451f05c68d7731e0db095edcade3c9b80
  stack_setup.tcl                7797  1f923d8b1a8c1b2f77eec81653040263ac501640371fc7d8ba59aa2737d59435
  stack_setup.sha256              933  7fa2e8f8aa6ada0a666c70e060107c81fc7be0d91f5c07db15e137381cefb17c

The abstract LEF has the sha256 of release 1.0's (run r13), so it is the same file. The
netlist, SPEF, Liberty views and GDS differ by the ECO's cells and wires. The list of
physical cells differs in its fill counts. The two SDC files differ from release 1.0's only
in the register that the transmit ports' budgets count from (u_align/g_lane[1]... term_i[30]
in place of g_lane[0]... total[23]), with the same budgets.

Against run r13
===============

================================= =============================== ===============================
figure                            r13 (release 1.0)               r15 (release 1.1)
================================= =============================== ===============================
setup, func, SS / TT / FF         +19.3 / +265.0 / +353.8 ps      +19.2 / +265.0 / +353.7 ps
hold, SS / TT / FF, both modes    +34.1 / +20.8 / +12.3 ps        +34.1 / +20.8 / +12.3 ps
setup, shift, SS                  +170.7 ps                       +170.7 ps
port slack at SS, tx_in / tx_out  +200.4 / +191.2 ps              +200.9 / +191.6 ps
clock skew, port skew             37.9, 18.0 ps                   37.9, 18.0 ps
static IR drop, VDD / VSS         2.80% (19.6 mV) / 2.57%         2.80% (19.6 mV) / 2.57%
grid share, M4 / M5 / M6 / M7     1.4 / 15.5 / 23.5 / 12.5%       1.4 / 15.5 / 23.5 / 12.5%
SLVT share                        8.0%                            8.0%
placed cells, cell area           100,241, 14,547 um2             100,259, 14,549 um2
wire                              720,898 um                      721,455 um
power on the workload, TT         104.1 mW, 73.8 mW in macros     104.1 mW, 73.8 mW in macros
DRC                               0 violations, 117 of 585        0 violations, 117 of 585
                                  windows                         windows
LVS                               0 opens in 102,000 nets,        0 opens in 102,018 nets,
                                  0 shorts                        0 shorts
coverage, mutants                 98.6%, 97.7%; 28/30, 16/20      98.6%, 97.7%; 28/30, 16/20
================================= =============================== ===============================

The setup slack fell by 0.2 ps at SS and 0.1 ps at FF on the same worst path (u_cfg_sync to
u_gain), whose cells are unchanged, and the transmit ports gained 0.4 to 0.5 ps. The
difference comes from the extraction of the rerouted nets and from the clock tree's new
load, which was not traced further. Every other figure is release 1.0's to the digit shown. The synthesized cell count
of sign-off (90,237) is that of the whole patched RTL's netlist, against 90,702 for
release 1.0's, because the new synthesis restructured every unit; the layout keeps release
1.0's cells.

Worst paths
===========

``make path-report`` timed the routed database with sign-off's own SPEF, one mode and one
corner a session (``build/eco1/flow/reports/paths.rpt``). The ten worst functional setup
endpoints at SS are those of run r13, with the same slacks except the first, 16.6 ps
against 16.8 ps (this timer reads about 2.5 ps more pessimistically than sign-off)::

   #     slack  depth  bufs   cell   wire  start unit      end unit
   1      16.6     20     2  808.0    1.5  u_cfg_sync      u_gain          u_gain/peak_low
   2      27.1     26     4  788.5    7.6  u_tap_tables    u_fwd_path      g_tap[1].u_mult_iq.high_product[23]
   3      27.6     26     4  785.8    7.6  u_tap_tables    u_fwd_path      g_tap[1].u_mult_iq.high_product[22]
   4      27.8     17     2  805.3    5.5  u_residual      u_residual      g_tap[0].u_correlate.k1_high[26]
   5      28.1     26     5  791.5    6.1  u_tap_tables    u_fwd_path      g_tap[2].u_mult_qq.high_product[21]
   6      28.1     24     1  805.0    7.4  u_tap_tables    u_fwd_path      g_tap[1].u_mult_ii.high_product[22]
   7      28.4     17     3  807.5    7.2  u_tap_tables    u_fwd_path      g_tap[2].u_mult_iq.low_product[22]
   8      29.4     19     1  787.6    8.7  u_update        u_update        u_product.cd_low[29]
   9      29.8     25     3  784.6    7.9  u_tap_tables    u_fwd_path      g_tap[1].u_mult_qq.high_product[22]
  10      30.1     24     1  809.6    3.3  u_fwd_path      u_fwd_path      g_tap[2].u_mult_qi.product[31]

None of them touches the ECO's cells or a macro. The worst hold endpoints are the same scan
inputs as in run r13, 12.3 ps at FF, and the worst shift setup is 170.4 ps on the
APB-to-core request crossing.

The size report counts the 35 new gates under the top as cells whose names no stage
explains, since their names (eco1_*) carry no unit, and the new flop under u_adapt_ctrl.

The picture of the README (``make picture``) is this run's. The new cells are too small to
show at its scale.

Release 1.0 in the same build
=============================

``make handoff RELEASE=1.0 HANDOFF_RUN=r15-release-1.0`` then gathered release 1.0's views
from the same build (4 min), which step 1 had rebuilt from the committed, unchanged flow.
Eleven of its twelve files have the sha256 of run r13's manifest. The GDS differs only in
the date fields of its library and structure headers (1,572 bytes of 198,088,108, the same
size), which record when the stream was written. The manifest names the tree as having one
uncommitted change, the runs/signoff.csv that step 2 had written.

``make signoff RELEASE=1.0 SIGNOFF_FULL_JOBS=12`` then ran release 1.0's full sign-off and
every own check on the same build (61 min), after the release run. It compared release
1.0's figures with their rows in runs/signoff.csv, which step 2 had left as they were::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS dolerite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults

with scan shift (32 chains, 13,961 flops), the three reset runs, SLVT 8.0%, the grid share,
the GDS layers and the floorplan check passing as in run r13. Release 1.0 therefore still
builds and signs off from this commit.
