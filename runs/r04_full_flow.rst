===============================================
Full flow from commit b566546, with FAx1 barred
===============================================

``make views gds`` from commit b566546 on a clean build folder, all stages in one pass on
12 threads in 4 minutes 20 seconds: synthesis, floorplan, scan, power grid, placement,
repair, clock trees, routing, the ECO round, the GDS stream and the hand-off views. This
run took in the three fixes of run r03: FAx1 barred in synthesis and repair, the bank pairs
0.1 um apart, and the stack set-up without V9 and Pad. Figures come from the flow's own
extraction and timing, not from sign-off, and the macros have a typical view only, so
every figure that involves them is an estimate.

What changed against r02
========================

Without FAx1, synthesis builds the adders from smaller cells. The netlist grew from 78,558
to 90,262 cells, and the cell area from 11,251 to 12,657 um2, so the outline grew with it:

=================== ================== ==================
figure              r02 (f021773)      r04 (b566546)
=================== ================== ==================
synthesized cells   78,558             90,262
cell area           11,251 um2         12,657 um2
core                429.84 x 120.96 um 438.48 x 125.28 um
die                 434.16 x 125.28 um 442.80 x 129.60 um
utilization         50.0%              49.9%
placed cells        91,358             103,531
=================== ================== ==================

The largest growth is in the units with the most adders: align (21,982 to 25,835),
residual (17,606 to 21,497) and the forward path (12,508 to 14,985).

Results
=======

=========================== ========= ========= ========= =========
core_clk                    stage 6   CTS       routed    after ECO
=========================== ========= ========= ========= =========
setup WNS, SS               +15.4     +8.9      +13.4     +13.4
hold WNS, SS                +25.2     +26.2     +16.1     +21.8
setup WNS, FF                         +294.1    +329.2    +329.3
hold WNS, FF                          +15.0     +1.9      +12.1
=========================== ========= ========= ========= =========

obs_clk and apb_clk meet by more than 2,400 ps at SS, with at least 15 ps of hold at FF.
Setup TNS is 0 for every clock at every stage. After the ECO the block holds 99,645 cells
(14,530 um2) without fill and taps, of which 17.3% are LVT, 75.3% RVT and 7.4% SLVT.

Global routing, with a quarter of every layer held back, ended with 116 gcell edges one
track over that derated capacity and none over the real track count. The router left no
marker. The power grid takes 13.3% of the M5 tracks, 14.8% of M6, 5.8% of M7 and none of
M4. The 13,933 flops form 32 chains of at most 444 flops.

Not checked here
================

Sign-off's own timing, drop, DRC and LVS ran after this record, in run r05.
