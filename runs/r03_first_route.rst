==============================
First route of the full design
==============================

This run was made in a development folder, on the repaired placement of run r01 (stage 6),
with the clock tree, route and ECO scripts as committed at 63fd4da. It took that placement
through the clock trees, routing and the ECO round, then streamed the GDS and ran the layout
checks, all by ``make cts route eco gds layout-checks``. A second run at f021773 gave the
same figures. The stages ran with 4 threads up to the
clock tree and 8 for routing. Figures at SS and FF come from the flow's own extraction, not from
sign-off, and the macros have a typical view only, so every figure that involves them is an
estimate.

Clock trees
===========

The first tree put the 17 memory clock pins on whichever leaf net lay nearest the macro's
origin. A reference bank's clock pin sits near its north end, 84 um away, so that bank was
clocked up to 114 ps after the mean register. Each memory clock pin now hangs on a leaf
buffer of its own, placed at the pin and fed from the net that feeds the nearest register
leaf. On the stand-in netlist this brought the core_clk skew down from 123 ps to 45 ps.
On the full design the memories now sit inside the register spread:

::

    corner SS
    clock     sinks  flops macro insert_min insert_avg insert_max    skew macro_min macro_max  bare
    core_clk  13281  13264    17     265.5     282.2     302.4    36.9     279.4     302.4     0
    obs_clk     267    267     0      78.0      79.3      80.1     2.1         -         -     0
    apb_clk     363    363     0     148.6     153.2     155.1     6.5         -         -     0
    corner FF
    core_clk  13281  13264    17     159.4     168.6     182.8    23.4     165.0     182.8     0

All four clock gates got trees of their own, and no sink was left on a gate or a port.

Results
=======

========================  =========  =========  =========  =========
Figure                    after CTS  global     routed     after ECO
                                     route      (extr.)    (extr.)
========================  =========  =========  =========  =========
core_clk setup WNS, SS    +7.1 ps    +11.6 ps   +20.4 ps   +21.2 ps
core_clk hold WNS, SS     +28.1 ps   -3.5 ps    +14.9 ps   +31.5 ps
core_clk hold WNS, FF     +15.0 ps   -53.1 ps   +5.5 ps    +12.1 ps
obs_clk setup / hold FF   +2,411 /   +2,412 /   +2,412 /   +2,411 /
                          +15.1 ps   +14.0 ps   +14.1 ps   +14.0 ps
apb_clk setup / hold FF   +2,997 /   +2,908 /   +2,921 /   +2,924 /
                          +15.2 ps   +14.8 ps   +15.2 ps   +15.2 ps
Setup TNS, every clock    0          0          0          0
Cells (no fill or taps)   85,620                           86,254
Cell area (um2)           12,860                           12,897
========================  =========  =========  =========  =========

The hold misses at global route come from its wire estimate and were gone once the routed
wires were extracted. SLVT stays at 8.3% of the cells, against the cap of 32%.

Global route held back a quarter of every layer. It ended with 75 gcell edges over that
derated capacity by one track each, and none over the real track count (GRT-9010), mostly
M6 in the band under the banks. The power grid takes 1.4% of the M4 tracks, 15.5% of M5,
17.7% of M6 and 6.2% of M7. The GDS holds no shape on M8, M9, V7 or V8.

==============================  =============================
Step                            Wall time
==============================  =============================
Clock tree stage (4 threads)    3 min 54 s
Route and ECO (8 threads)       4 min 11 s
GDS stream                      57 s
==============================  =============================

Faults found
============

The router left 3 markers, each a M4 spacing fault between two neighbouring reference
banks::

    violation type: Metal Spacing
        srcs: inst:u_ref_capture/u_ref_ram_1.u_macro inst:u_ref_capture/u_ref_ram_2.u_macro
        bbox = (153.4480, 39.1200) - (153.4680, 123.1200) on Layer M4

The floorplan puts each bank pair right after the last one, rounded up to the site grid,
which leaves a 20 nm gap between the obstructions of the two macros, and wide M4 needs
72 nm. A copy of the floorplan with 100 nm added before the rounding routed with no marker
at all, with the slack within about 10 ps of this run, so the floorplan needs that change.

The first ECO kept 10 ps of hold margin and added 1,282 buffers to lift 30 endpoints. With
5 ps it added 634, most of them padding that the repair adds on its own for endpoints that
meet hold narrowly.

Sign-off on this layout
=======================

Sign-off ran its routing, DRC and LVS checks on this layout (``--only decks,routing``).

::

    ERROR routing      5 of 6 items passed, 484 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    PASS  lvs          7 of 7 items passed, 568 s
    FAIL  drc          3 of 4 items passed, 2658 s
            fail rule/V1.S.2: 3492 of 'Min. corner-to-corner spacing between two V1 instances—both
            with a 5 nm M2 end-cap : 23nm' ... stock blocks have none

The routing check stops because the seven-layer technology LEF still holds the cut layer V9
and the Pad layer above it, while the only via on V9 went out with M9. With V9 and Pad also
taken out of a copy of the LEF, and the Pad tracks and the Pad line of the clock tree's
non-default rule taken out of a copy of the DEF, the same check passed all 6 items on the
layout with the wider bank gap, so the router's checker finds no marker there.

Each of the 350 V1.S.2 markers that were inspected (every tenth) is a router via on the M1
part of an ``FAx1`` pin, 18 nm from the V1 that the cell's own pin holds. The LEF gives V1 a
spacing of 18 nm and says nothing of the 23 nm corner rule, so the router cannot see it.
Synthesis with ``FAx1`` barred gave 89,745 cells against 77,638 on the same RTL, 14% more
cell area and a slack estimate of +19 ps against +3 ps. That netlist, placed with the wider
bank gap, routed with no router marker and met timing after the ECO (core_clk +20.9 ps at
SS, +12.9 ps hold at FF), with 97,847 cells and 14,464 um2 on a die of 442.80 by 129.60 um.
Sign-off's DRC then passed on its GDS, on 117 of the die's 585 windows::

    PASS  drc          3 of 3 items passed, 3025 s
            note: 86544 markers lie in 12 rules that stock blocks break too, and are not judged

Not checked
===========

Antenna checks found nothing, but the kit's LEF has no antenna rules, so they say nothing
here. Sign-off's timing, power and drop checks have not run on a routed layout.
