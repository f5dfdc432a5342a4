=====================================
First placement of the full design
=====================================

This run was made in a development folder on the RTL as it stood at commit 153e7df, with
every file of ``rtl/`` synthesized by hand because the design's file list still lacked the
units' helper modules. Its figures are superseded by run r02, made by ``make place`` from a
commit. This run took the complete RTL through synthesis, floorplan, scan replacement, power grid,
global placement, chain stitching, timing-driven placement, legalization and repair at the
slow corner (stage 6). It fixed the outline from the synthesized area. Clocks are still
ideal and no hold repair has run, so the hold figures only show that nothing is badly wrong
before the clock tree. The macros have a typical view only, so every figure that involves
them is an estimate.

Outline
=======

Synthesis gave 77,928 cells and 13,894 registers. From the 11,197 um2 of cells and the
14,747 um2 of macros at 50% follow a core of 429.84 by 120.96 um and a die of 434.16 by
125.28 um, larger than the plan's 392 by 112 um because the cells came out at 11,200 um2
against the planned 7,300.

::

    cell area         11197.0 um2
    macro area        14747.0 um2
    core               429.84 x 120.96 um
    die                434.16 x 125.28 um
    utilization         0.499

Results
=======

========================  ===========  ===========  ===========
Figure                    core_clk     obs_clk      apb_clk
========================  ===========  ===========  ===========
Setup WNS, stage 6        +16.1 ps     +2,479 ps    +3,033 ps
Setup TNS, stage 6        0            0            0
Hold WNS, ideal clocks    +17.7 ps     -7.2 ps      +41.6 ps
========================  ===========  ===========  ===========

Before repair, after timing-driven placement, the worst setup slack of all clocks was
-60.6 ps. After repair the design has 90,644 cells and 12,814 um2 of cell area, 53.0% of the core
with the macros. Of the cells 31.0% are LVT, 61.6% RVT and 7.5% SLVT, well under the 32%
cap. The worst core paths are the partial products of the forward path multipliers
(``u_fwd_path/g_tap[*].u_mult_*``, stages 9 and 10), the envelope cross product in
``u_residual`` and the ``u_update`` product, all between +16 and +21 ps. The APB inputs
meet with 3,033 ps to spare and the APB outputs with 4,186 ps, since they come straight
from apb_clk flops.

The band under the reference banks holds 2,132 um2 of cells in 7,783 um2 (27%). Its wire
demand (RUDY in 10 um tiles) is 0.12 of the M2 to M7 track supply on average and 0.24 at
worst, so the band has room for the reference buses. A trial global route of stage 6 on M2
to M7, without layer adjustments, ended with no overflow. Its tightest spot is the north
mouth of the channel between ``u_ref_ram_2`` and ``u_ref_ram_3`` (120% of what detailed
routing can fill), and 5.1% of the die is above 100%, so the channel mouths are the place
to watch at routing. The grid takes 13.3% of the M5
tracks, 14.7% of M6, 5.7% of M7 and none of M4.

Scan
====

The 13,894 flops went into 32 chains: 30 on core_clk of up to 443 flops, one on apb_clk
and one on obs_clk. The scan enable reaches its 13,898 SE pins through 436 leaf buffers
and 29 middle buffers. The floorplan check passes on the placed DEF, with the chains
traced through the buffers that repair added, and refuses the same DEF with
``tx_in_tvalid`` moved to the east edge.

Open
====

The run synthesized every file in ``rtl/``, because the file list of the design omits the
helper modules of the units. A static drop estimate at TT, with a uniform activity of 0.15
and the macro powers of the requirements, gave at most 1.6% away from the clock gates
when the feed points cover the whole die at y = 20, 60 and 100 um. The clock gates
themselves showed 7%, because each still drives thousands of clock pins without a tree.
Sign-off's own drop analysis has not run. An early sign-off run on the DEF of stage 4_3
passed the tap rule, ``constrained`` and ``sdc``, and failed ``exceptions`` on the crossing
constraints (one exception without a reason, eight that match no path).
