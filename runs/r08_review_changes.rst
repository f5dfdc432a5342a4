========================================================================
Layout after the second review's RTL changes, commits 6407976 to d68f3ee
========================================================================

The RTL took the changes of the second review of the plan (DR-15 to DR-20 in the design
review): the fixed step where F equals F_prev, the stream gap and observation deadline
errors, the register defaults in the core after an APB reset and the refusal of
ENV_SHIFT and table writes during an iteration. In the same rebuild the flow took three
fixes for what run r06/r07 left open. The whole flow ran from synthesis to the views at
commit d68f3ee (flow files as at ace0728), and two partial sign-off runs judged it:

- ``signoff run signoff/dolerite_dpd.toml --only timing,electrical -j 4``
- ``signoff run signoff/dolerite_dpd.toml --only power,ir -j 2``

The bench, gatesim, DRC, LVS and the rest were not part of these runs.

Causes and fixes
================

The static drop peaked at the tap tables, which sign-off's power puts at about 6.9 mW each
(register file read in every cycle, plus the 0.8 mW of the requirements). Trials on the
r06 layout with sign-off's own instance powers and feed points, grid rebuilt and solved
per net, gave:

=========================================== ========= =========
grid change                                 VSS drop  VDD drop
=========================================== ========= =========
none (r07)                                  3.08%     2.96%
M7 straps 0.864 um                          2.88%     3.18%
M5 straps at 1.08 um over the macros        3.03%     2.99%
M6 straps 0.416 um                          2.65%     2.69%
M6 0.416 um and M7 0.864 um                 2.55%     2.93%
=========================================== ========= =========

The wider M7 moved the VDD peak to u_tap_ram_2 and raised it. M6 went to 0.416 um, the
next width the PDK allows, which brings the grid to 23.6% of the M6 tracks.

The ECO repaired shift-mode hold with 5 ps of margin, and sign-off read one scan input
1.2 ps short at FF. The margin is now 10 ps. A trial at 15 ps took 2,782 hold buffers,
10 ps took 1,282. The scan_en tree's electrical repair has a 10% slew margin, for the
clock gate SE pin that was 2 ps over.

Thirteen scan chains ended on data flops without a reset, so their scan_out was unknown
after reset. Chains now end on a flop with a reset, and the four strips that had none
take the nearest one from a neighbouring strip::

  scan: chain 3 of domain core_clk ends on u_update/u_divide_e_q.steps_left\[2\]$_SDFFE_PP0P_, taken from chain 4
  scan: chain 24 of domain core_clk ends on u_tap_tables/pending\[0\]\[44\]$_SDFFE_PP0P_, taken from chain 25

Results
=======

========================= ======================== ========================
figure                    r06/r07 (5593c40)        r08 (d68f3ee)
========================= ======================== ========================
setup, func, SS           +21.9 ps                 +17.4 ps
setup, func, TT / FF      +265.2 / +341.5 ps       +244.0 / +314.3 ps
hold, func, SS / TT / FF  +31.0 / +19.6 / +11.8 ps +31.3 / +20.5 / +12.7 ps
setup, shift, SS          +186.4 ps                +187.5 ps
hold, shift, FF           -1.2 ps                  passes
slew, SS, both modes      322.1 ps on one pin      passes
clock skew, port skew     41.6, 24.1 ps            50.0, 32.7 ps
static drop               VSS 3.08%                2.71% (19.0 mV)
power on the workload, TT 104.1 mW                 104.2 mW
placed cells (flow)       99,645                   100,979
========================= ======================== ========================

Sign-off's summary lines::

  FAIL  electrical   13 of 15 items passed
        fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
  FAIL  slack        36 of 37 items passed
        fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
  FAIL  ir           2 of 3 items passed
        fail pending/drop/VSS: nothing fails under the pending row ...: remove the row
  PASS  power, parasitics, corners, exceptions, clocks, constrained, sdc

The only misses were pending rows with nothing left under them, and the rows are gone.
The project's own checks on this layout all passed: the scan shift of 32 chains and
13,961 flops, the four-state reset check on the RTL, the synthesized and the final
netlists, the SLVT share (6.9%), the grid share (M4 1.4%, M5 15.5%, M6 23.6%, M7 12.5%),
the GDS layers, the clock report (core_clk 49.4 ps of skew at SS and 30.3 ps at FF) and
the floorplan check. An earlier version of this record gave 30.3 ps as the skew at SS;
that is the FF figure. Run r09 rebuilt the same final DEF, and its clock report gives
49.4 ps at SS and 30.3 ps at FF.
