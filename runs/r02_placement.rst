===========================================
Synthesis and placement from commit f021773
===========================================

``make place`` from commit f021773 on a clean build folder: synthesis, floorplan, scan
replacement, power grid, global placement, chain stitching, timing-driven placement,
legalization and repair at SS with 5% OCV and the SDC's uncertainty. Clocks are ideal,
and the macros have a typical view only, so every figure that involves them is an
estimate. This run fixes CORR_LAGS and the size of the block.

Size and CORR_LAGS
==================

Synthesis gave 78,558 cells and 13,933 registers (``build/flow/1_synth_units.txt``):

=============== ======== ======== ========================================================
unit            cells    planned  note
=============== ======== ======== ========================================================
u_align         21,982   15,000   two lanes of about 8,400 and a peak search of 2,000
u_residual      17,606   10,000   nine correlation products, four for g y, three envelopes
u_fwd_path      12,508   12,000
u_update        10,147   5,000    with u_gain; dividers and one shared multiplier
u_ref_capture   4,810    3,000    with the FIFO and the observation side; read registers
u_gain          3,279
u_tap_tables    2,816
u_apb_regs,     3,710    3,000
u_cfg_sync,
u_adapt_ctrl
u_obs_fifo,     1,642
u_obs_capture,
u_obs_front
top             58
total           78,558   48,000
=============== ======== ======== ========================================================

After repair the block holds 91,358 placed cells, so the allowance for repair, hold and
scan buffers came out at 12,800 before the clock tree (the plan allowed 8,000). One lane
adds about 8,400 cells, so the projected placed counts are:

========== ================ =============== ============================================
CORR_LAGS  iteration        placed cells    note
========== ================ =============== ============================================
1          about 97,000     about 83,000    misses the 60,000-cycle target
2          56,133 (bench)   91,358          chosen
3          about 44,000     about 100,000
4          about 36,000     about 108,000
========== ================ =============== ============================================

No accepted value comes near 52,000. The smallest accepted value, 2, comes nearest, so
CORR_LAGS stays at 2, and the planned size is corrected to about 91,000 placed cells
before the clock tree. The design is neither cut nor padded. Each unit's arithmetic is
what the specification's formulas need at one sample per cycle, and the largest overruns
come from terms that the plan's size table left out (the residual's envelopes and g y
products, the update's dividers).

Outline
=======

::

    cell area         11250.8 um2
    macro area        14747.0 um2
    core               429.84 x 120.96 um
    die                434.16 x 125.28 um
    utilization         0.500 at the floorplan, 0.531 after repair

Results
=======

========================  ===========  ===========  ===========
Figure                    core_clk     obs_clk      apb_clk
========================  ===========  ===========  ===========
Worst slack, stage 4_3    -114.1 ps    not split    not split
Setup WNS, stage 6        +24.4 ps     +2,478.7 ps  +2,971.5 ps
Setup TNS, stage 6        0            0            0
Hold WNS, ideal clocks    +23.0 ps     -7.5 ps      +41.2 ps
========================  ===========  ===========  ===========

The worst slack before repair (stage 4_3) is the worst over all clocks. Repair inserted
954 buffers and resized 7,010 cells, 5,659 of them by threshold voltage.
Of the 91,358 cells 31.1% are LVT, 61.5% RVT and 7.3% SLVT. The APB port paths meet
with 2,971 ps to spare on the inputs (``apb_paddr`` to the PSLVERR flop) and 4,268 ps on the
outputs, since PRDATA, PREADY and PSLVERR come from flops (DR-13).

The band under the reference banks holds 2,082 um2 of cells in 7,783 um2 (26.7%), and its
wire demand (RUDY in 10 um tiles) is 0.13 of the track supply on average and 0.27 at worst
(DR-11). The power grid takes 13.3% of the M5 tracks, 14.7% of M6, 5.8% of M7 and none of
M4. The 13,933 flops form 32 chains of at most 444 flops, one clock domain each.

Not checked here
================

Hold is not repaired before the clock tree, and obs_clk's -7.5 ps of ideal hold is left to
the tree stage. Routing, extraction and sign-off's own timing have not run on this
placement.
