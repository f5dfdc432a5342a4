=======================================================================
Release 2.0 candidate: hand-off and sign-off from commit b6fa90a (r17)
=======================================================================

Run r17 is the sign-off of the second layout after run r16's drop fix (the tap tables
centred between the fed straps of their feed pairs, ``runs/r16_second_layout.rst``). The
repository was cloned at commit b6fa90a of main into a fresh folder beside the locked files,
with its own build folder, and in that clone these ran, in this order:

1. ``make handoff HANDOFF_RUN=r17 FLOW_THREADS=8``: synthesis of the patched RTL, every
   layout stage of release 2.0, the GDS and the views, their checks and the manifest (6 min);
2. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=12``: the full sign-off of
   ``signoff/dolerite_dpd_v2.toml`` and every own check of the project on the final netlist
   and layout (76 min);
3. ``make path-report size-report picture drop-map`` on the same build (3 min);
4. ``make handoff RELEASE=1.0`` (9 min) and ``make handoff RELEASE=1.1`` (7 min), then
   ``make signoff RELEASE=1.0``, in the same checkout.

The layout is the one that main's own build gave at the same commit, byte for byte (the
final DEF's sha256 matched). ``signoff run signoff/dolerite_dpd_v2.toml --release`` was not
run: it needs the commit that carries this run's ``runs/signoff.csv``.

Result
======

::

  PASS  lock, size, structure, bench, design, crossings, coverage, equiv, mutants, placement,
        lvs, grid, power, rtl, macros, gatesim, electrical, parasitics, slack, corners, drc,
        ir, exceptions, clocks, constrained, sdc, routing, goals
  N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels (flat block), faults,
        record (written, not compared)
  SIGNOFF PASS dolerite_dpd_v2: 28 passed
  PASS  goals        5 of 5 items passed (ir_drop_pct 1.89, at most 2.0)
  PASS  ir           VDD 1.89% (13.2 mV at u_tap_ram_1), VSS 1.76% (12.3 mV)

The project's own checks in the same run::

  scan_shift_sim: pass, 32 chains of 277 to 449 flops, 14082 of the netlist's 14082 flops,
                  120 of them spares
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 7.5 % against 32 %
  grid share: M4 3.3 %, M5 24.4 %, M6 23.5 %, M7 18.6 % (limit 25 %)
  check_gds_layers: build/v2/flow/final.gds has no shape on M8, M9, V7, V8
  clock report: core_clk 13,461 sinks (13,444 flops and 17 macros), 35.1 ps of skew at SS
                and 27.1 ps at FF, insertion 281.4 / 293.9 / 316.5 ps at SS
  check_floorplan: pass (utilization 0.500, 0.505 with 280.8 um2 of spares, 257 pins,
                   32 chains), with every bus in index order

The size report counts the spares apart (3,060 cells in 60 groups) and finds at least five
groups within 30 um of every unit, the fewest at u_obs_front (65 inverters, 75 NAND2, 30
NOR2, 10 AOI22, 25 OAI22 and 10 flops, against 49.5, 57, 21, 7.5, 19.5 and 1.5 needed).

Before and after
================

Release 1.1 is run r15 (commit d5288c6), release 2.0 run r17. Setup, hold and the drop are
sign-off's, the port slacks the path report's on sign-off's parasitics.

=================================== ============================ ============================
figure                              release 1.1 (r15)            release 2.0 (r17)
=================================== ============================ ============================
setup, func, SS / TT / FF           +19.2 / +265.0 / +353.7 ps   +13.1 / +258.3 / +328.9 ps
hold, func and shift, SS / FF       +34.1 / +12.3 ps             +31.8 / +13.4 ps
setup, shift, SS                    +170.7 ps                    +201.8 ps
port setup slack, tx_in / tx_out    +200.9 / +191.6 ps           +163.2 / +159.6 ps
static drop, VDD / VSS              2.80% (19.6 mV) / 2.57%      1.89% (13.2 mV) / 1.76%
grid share, M4 / M5 / M6 / M7       1.4 / 15.5 / 23.5 / 12.5%    3.3 / 24.4 / 23.5 / 18.6%
SLVT                                8.0%                         7.5%
placed cells                        100,259                      103,406, of which 3,060 spares
power on the workload, TT           104.1 mW                     105.0 mW
DRC (117 of 585 windows)            0, 122,138 stock markers     0, 161,839 stock markers
LVS                                 0 opens in 102,018 nets,     0 opens in 102,465 nets,
                                    0 shorts                     0 shorts
utilization, floorplan / placed     50.0% / 53.8%                50.0% (50.5% with spares) /
                                                                 54.4%
chains                              32, 277 to 445 flops,        32, 277 to 449 flops, 14,082
                                    13,961 flops, ECO 1's flop   (120 spares), every flop
                                    off the chains               chained
wire                                721,455 um, 985,668 vias     736,044 um, 1,012,116 vias
=================================== ============================ ============================

Figures that got worse, and why:

- Setup at SS lost 6.1 ps, and 6.7 and 24.8 ps at TT and FF. The ten worst paths are now in
  align (``y_delay`` to the correlator's partial products) and one in the forward path,
  all with 790 to 833 ps of cells and up to 20 ps of wire, so the loss is in placement
  and sizing, not in routing. The spare groups are fixed at legal sites before the timed
  placement, and the tap tables moved 3 um (west pair) and 5 um (east table) into the
  forward column. The flow's own timing after the clock tree stage read +3.3 ps (release
  1.0: +25.1 ps), and the routed repairs, which keep 10 ps of setup margin in release 2.0,
  lifted it again.
- The transmit ports lost about 35 ps each. The ordered pins spread each bus over the 40 um
  of the forward column, where release 1.0's pin placer had packed tx_in into 3 um at the
  west end and tx_out into 4 um at the east end, near the registers that take them.
- M5 and M7 take more tracks (24.4 and 18.6%, within the 25%), which is the wider M5 and
  the fed strap bundles.
- 3,147 more placed cells: the 3,060 spares, and 87 more from the flow.
- 0.9 mW more power: the 120 spare flops on the clock tree and the spares' leakage.
- The DRC's stock markers rose by 39,701 in rules that stock blocks break too and that the
  check does not judge. Violations stayed at 0.

The ten worst setup paths at SS (``make path-report``, sign-off's parasitics; the path
report's timer reads 0.2 ps more pessimistically than sign-off here)::

   #     slack  depth  bufs   cell   wire  start unit      end unit
   1      12.9     27     4  823.6   10.6  u_align         u_align   g_lane[0].corr_pp_low[1][22]
   2      12.9     27     4  823.6   10.6  u_align         u_align   g_lane[0].corr_pp_low[1][23]
   3      14.6     26     2  832.6    2.6  u_fwd_path      u_fwd_path  g_tap[0].u_mult_qq.product[31]
   4      15.4     22     5  817.7    7.6  u_align         u_align   g_lane[1].corr_pp_low[1][21]
   5      17.5     23     5  814.2    7.7  u_align         u_align   g_lane[1].corr_pp_low[1][22]
   6      17.6     23     5  814.2    7.7  u_align         u_align   g_lane[1].corr_pp_low[1][23]
   7      21.2     23     4  802.0   10.1  u_align         u_align   g_lane[1].corr_pp_low[2][22]
   8      21.2     23     4  802.0   10.2  u_align         u_align   g_lane[1].corr_pp_low[2][23]
   9      21.5     24     4  789.6   19.7  u_align         u_align   g_lane[0].corr_pp_high[2][23]
  10      21.6     24     4  789.6   19.7  u_align         u_align   g_lane[0].corr_pp_high[2][22]

The drop before and after, at the same scale (``make drop-map``):

.. image:: ../doc/images/drop_r15_VDD.png

.. image:: ../doc/images/drop_r17_VDD.png

The VSS maps are ``doc/images/drop_r15_VSS.png`` and ``drop_r17_VSS.png``. The layout
picture of run r17, with the spare groups as green boxes, is ``doc/images/routed.png``.

Abstracts
=========

``make compare-pins`` between release 1.1's abstract (run r15) and run r17's::

  compare_pins: 259 pins in both abstracts, 194 moved or changed (0 removed, 0 added)

The 194 are the 192 signal pins outside the scan ports, which moved into index order, and
VDD and VSS, which each gained 22 strap shapes, one on each side of every fed strap. The
outline, the 65 scan pins and every strap of release 1.1 stand where they were.
``doc/pins.rst`` lists each shape, written by ``make pin-table`` from the two abstracts.

Not run or open
===============

- ``signoff run signoff/dolerite_dpd_v2.toml --release``, which waits for the commit of
  this run's record.
- ``make signoff RELEASE=1.0`` was started after the two hand-offs and had not finished
  when the session ended: the checks that it had reported by then (lock, size, structure,
  bench, design, crossings, coverage, mutants, equiv, placement, lvs, grid, power, rtl,
  gatesim, macros, electrical, parasitics, slack, corners, drc, ir, exceptions, clocks,
  constrained, sdc) had all passed, and routing, goals, the record and the own checks had
  not reported. It is no sign-off of release 1.0.
- ``make signoff RELEASE=1.1``, not started in this run.

Releases 1.0 and 1.1
====================

``make handoff RELEASE=1.0`` and ``RELEASE=1.1`` in the same checkout gave 11 of each
release's 12 files with the sha256 that run r15's manifests list. The GDS files differ only
in their date records (the BGNLIB record and the 261 and 262 BGNSTR records), and every
other record is equal byte for byte. Release 1.0's flow therefore still rebuilds its database unchanged,
and ECO 1 still applies to it as before.
