=========================================================================================
Release 3.1: grid, shift constraints, layout and sign-off with the record (r22)
=========================================================================================

Run r22 is the development of release 3.1 in one checkout, from the first layout of its
RTL (commit ff48f64) to a full sign-off of its layout with the record, written at commit
73d4fef. Its layout is the one that the release run r23 built again from a clean checkout
(``runs/r23_release31.rst``). The figures below name the commit whose files made them.

Grid share by the spacing table
===============================

``scripts/grid_share.tcl`` counted a track as taken only where a minimum-width wire on it
would come within the layer's minimum spacing of a grid shape (0.024 um on M5, 0.032 um on
M6). The technology's spacing table asks 0.072 um between such a wire and a wide strap, and
the router keeps it. From commit b7e9d18 the script takes each shape's keep-out from the
spacing table by the wider of the two widths and the run length, and fails on a layer that
it cannot measure and on a layout without supply shapes. Release 3.0's routed layout (run
r21's) then reads:

====== ===================== =====================
layer  minimum spacing       spacing table
====== ===================== =====================
M4     3.3%                  3.3%
M5     24.4%                 33.3%
M6     23.7%                 27.3%
M7     18.7%                 21.3%
====== ===================== =====================

M5 and M6 are over the quarter of requirement 5. CI's bad input
``tests/cases/grid_wide_m6.def`` holds M6 straps that pass at the minimum spacing and fail by
the table.

Grid attempts
=============

Each attempt kept the outline, the feed points and the M7 straps. Trial solves ran on
release 3.0's placed database (``scripts/grid_trial.tcl``, per-unit mean powers as in run
r20), and the routed attempts were signed off on release 3.1's netlist (``--only`` runs of
the power and drop checks, and one full sign-off).

=================================================================== ======= ======= ===== =====
grid below M7                                                       VDD     VSS     M5    M6
=================================================================== ======= ======= ===== =====
release 3.0's (trial)                                               1.51%   1.74%   33.3% 27.3%
7867755: M5 0.408 um every 4.416 um, M6 pairs of 0.544 um on the    1.38%   1.39%   23.9% 23.5%
feed rows, seven every 40 um, tap tables on M5 0.216 um every 2.16
um (trial)
same, routed, first full sign-off of release 3.1                    -       2.06%   23.9% 23.5%
same with the M5 offset that straddles the fewest row ends, routed           2.02%
4a7c52e: M5 0.216 um every 3.36 um at that offset, routed           1.52%   1.64%   20.1% 23.5%
=================================================================== ======= ======= ===== =====

A dash marks a figure that the run's record does not keep. Moving the M6 straps into pairs on the feed rows took out the 2 um of single M7 strap that
carried each feed point's 8 mA, which the trial rewarded with 0.13 and 0.35 points. The
routed layout with the 0.408 um straps then missed the block's 2.0% on VSS at a clock buffer
on the top row beside u_ref_ram_4: the strap that straddled that row end beside the macro's
halo kept 36 of its 129 M2 vias, and the row's rail reached the next VSS strap 4.4 um away.
The grid stage now picks the M5 offset on the tracks that straddles the fewest such row ends
(``m5_offset clear``, one in this layout), which gave 2.02%. Narrower straps at a closer
pitch put a strap of each net within 1.68 um of every row end, and read 1.52% and 1.64%,
the worst point now at u_tap_ram_2 on the feed row at 62 um. That grid is release 3.1's
(commit 4a7c52e).

Shift constraints and the crossing search
=========================================

Commit ed76b0c held the four clock gates' SE pins at 0 in the shift mode, with scan_en at 1
on the scan flops, so that the clocks pass the gates in OpenSTA; the flow check (commit
c82d82d) counts unconstrained endpoints in OpenSTA and failed release 3.0's placed design
with 13,341 of them under the old constraints. The full sign-off of commit 4a7c52e's
layout passed every check but two: the record (no row of release 3.1 yet) and crossings, 9
of 13. The timer warned of a case value that contradicts the logic (STA-1521): the scan
enable tree drives 1 onto the leaf net that the gates' SE pins share with five scan flops,
so sign-off's crossing search took those flops as not held and searched the shift mode,
where it found 38 crossings, 3 of them unlisted.

Commit 777040a holds the scan flops' SE pins at 1 (cells SDFH*) and leaves the gates' SE pins
free, with scan_en timed to them as an input at 30% of the shift period. On the same
layout: 26,395 shift-mode endpoints, none unconstrained, no warning, and sign-off's
crossings, sdc, constrained, clocks and exceptions checks passed (``--only``), the shift
mode recognised as one that only shifts the chains.

Layout and sign-off with the record
===================================

``make RELEASE=3.1 eco FLOW_THREADS=8`` laid the block out again from synthesis with the
constraints of commit 777040a (6 min), and ``make signoff RELEASE=3.1
SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=10`` signed it off (about an hour, with release
3.0's hand-off built beside it on four threads):

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 420 s
   PASS  grid         7 of 7 items passed, 1202 s
   PASS  slack        36 of 36 items passed, 1699 s
   PASS  ir           2 of 2 items passed, 3176 s
   PASS  drc          3 of 3 items passed, 3467 s
   PASS  mutants      2 of 2 items passed, 3484 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 232 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dolerite_dpd_v31: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   ir      drop/VDD 1.5216 % (at most 3), 10.7 mV at u_tap_tables/u_tap_ram_2.u_macro (332.5, 61.92)
           drop/VSS 1.639 % (at most 3), 11.5 mV at u_tap_tables/u_tap_ram_2.u_macro (332.5, 61.92)
   goals   placed_cells 85899 (at most 93000); die_area_um2 53759 (at most 53759);
           ir_drop_pct 1.639 (at most 2); bench_iteration_cycles 58244 (at most 60000)
   mutants 27 of 30 caught; control 18 of 20 caught (survivors 10, 15, 17, 99, 106)

   scan_shift_sim: pass, 32 chains of 277 to 387 flops, 12210 of the netlist's 12210 flops, 57 of them spares
   reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
   vt_share: pass, SLVT 9.0 % against 32 %
   grid share M4 2.6 %, M5 20.1 %, M6 23.5 %, M7 21.3 % (limit 25 %, spacing up to 0.072 um)
   check_gds_layers: build/v31/flow/final.gds has no shape on M8, M9, V7, V8
   check_floorplan: pass (utilization 0.499, 0.504 with 219.4 um2 of spares, 257 pins, 32 chains)

Global routing left 77 overflowing edges, 63 of them on M6 (34% of its resource used; the
tightest spot 103% at (165, 39) um, which lies between feed rows and was not traced);
detailed routing cleared them, with 0 violations at the routing and ECO stages. The record
was committed as 73d4fef. ``make compare-pins`` against release 3.0's abstract,
rebuilt in this checkout and equal to the abstract of release 3.0's manifest, found the 257
signal pins unchanged and only the 65 VDD straps changed, each ending at y = 121.78 um in
place of 121.98 um. Release 3.0's other hand-off files, rebuilt at commit e3346d0, differ
from its manifest (9 of 12), because they take release 3.1's shift constraints.

Before and after
================

Release 3.0 is run r21 (commit 7ab6995). Setup, hold, the drop, power, DRC, LVS, cells and
wire are sign-off's; the port slacks and the crossing bound are the path report's on each
release's sign-off parasitics, and the skew is the clock report's.

=================================== ============================ ============================
figure                              release 3.0 (r21)            release 3.1 (r22)
=================================== ============================ ============================
setup, func, SS / TT / FF           +25.5 / +245.3 / +319.2 ps   +25.1 / +263.5 / +325.5 ps
hold, func, SS / FF                 +26.7 / +5.8 ps              +31.6 / +9.8 ps
hold, shift, SS / FF                +26.7 / +5.8 ps (gated       +31.6 / +9.8 ps (every scan
                                    scan links untimed)          link timed)
setup, shift, SS                    +190.7 ps                    +170.7 ps
request crossing bound, SS          +190.7 ps                    +170.6 ps
port setup slack, tx_in / tx_out    +111.6 / +200.6 ps           +135.5 / +182.8 ps
static drop, VDD / VSS              1.76% / 1.80%                1.52% (10.7 mV) / 1.64%
                                                                 (11.5 mV)
power on the workload, TT           104.37 mW (74.24 in macros)  104.21 mW (74.24 in macros)
DRC                                 0 violations                 0 violations
LVS                                 0 opens in 84,303 nets       0 opens in 85,321 nets
synthesized cells                   76,614                       77,507
placed cells                        84,840 (2,576 spares)        85,899 (2,622 spares)
wire                                655,349 um, 852,676 vias     664,930 um, 858,407 vias
SLVT                                8.5%                         9.0%
grid share, M4 / M5 / M6 / M7       3.3 / 33.3 / 27.3 / 21.3%    2.6 / 20.1 / 23.5 / 21.3%
(spacing table)
clock skew, core_clk, SS / FF       59.1 / 49.7 ps               41.0 / 29.7 ps
iteration cycles (bench)            58,244                       58,244
=================================== ============================ ============================

Figures that got worse, and why:

- Setup at SS fell by 0.4 ps, to +25.1 ps, on u_align's correlator products
  (y_delay[6][1] to g_lane[1].u_lane.corr_pp_low[0][23], 27 cells, five of them buffers).
- The request crossing's bound, which is also the shift mode's worst setup, fell from
  +190.7 to +170.6 ps, on u_apb_regs/regs_req_index[1] into u_cfg_sync/cfg_alpha[13],
  against a bound of one core_clk period. The path runs into release 3.1's new crossing
  unit, and was not traced further.
- The tx_out port's setup fell from +200.6 to +182.8 ps. The mean core_clk insertion, from
  which the budget counts, is 24 ps earlier (260.1 ps against 284.3 at SS); the path was not
  traced further.
- Synthesis gives 893 cells more: the crossing and the register block 20 more (2,584
  against 2,564), u_align 469, u_update 134 and u_residual 133 more, from flat synthesis
  restructuring units whose RTL did not change. The flow adds 6,327 cells (6,248), and one
  more spare group stands (57).
- Wire grew by 1.5% and SLVT from 8.5% to 9.0% with the new placement and grid. Neither was
  traced to a cause.

The ten worst setup paths at SS (``make path-report``, sign-off's parasitics; the path
report reads the worst 3.6 ps more pessimistically than sign-off)::

   #     slack  depth  bufs   cell   wire  start unit      end unit
   1      21.5     27     5  802.7    8.5  u_align         u_align
   2      21.5     27     5  802.7    8.4  u_align         u_align
   3      22.5     25     4  801.7    9.1  u_align         u_align
   4      22.5     25     4  801.7    9.1  u_align         u_align
   5      25.5     22     3  774.1    1.7  u_cfg_sync      u_gain
   6      28.3     23     1  797.9    7.0  u_align         u_align
   7      28.4     23     1  796.0    7.0  u_align         u_align
   8      29.7     24     2  806.0    4.8  u_align         u_align
   9      29.9     20     0  801.2    4.0  u_update        u_update
  10      30.4     25     5  789.4    9.7  u_align         u_align

The worst hold at FF is +9.8 ps, from the port obs_tdata[31] to
u_obs_front/front_wr_data[27] (two cells), in both modes; the worst inside the block is
+13.1 ps, u_residual's write data into u_acc_ram_1.

Not run, or not checked
=======================

- The grid attempts before commit 4a7c52e were not carried to the record; their figures are
  from ``--only`` runs and from the first full sign-off, at the commits named.
- The drop rests on the macros' locked powers and their typical-only views (estimates).
- DRC is sign-off's sample of 112 of the die's 559 windows, and LVS traces metal to the
  cells' pins without device extraction.
