=====================================================
Partial sign-off of the final layout, commit 5593c40
=====================================================

The fixes of run r05 went into the flow, the constraints and the configuration, and the
layout was rebuilt from commit 5593c40: the stages now read the stack files without V9 and
Pad, the ECO buffers every port, repairs shift-mode hold and the slews of the scan_en tree,
the observation FIFO's crossing bound ends at registers, and the M7 straps stand every
10 um. Two partial sign-off runs judged the checks that r05 failed. A full sign-off has not
run on this layout, so DRC, LVS, gatesim and the rest stand as r05 left them on the layout
before these changes.

- r06: ``signoff run signoff/dolerite_dpd.toml --only structure,crossings,timing`` on
  ``build/flow`` as ``make signoff`` rebuilt it from 5593c40.
- r07: ``--only power,ir,routing`` on the same stages built from the same files in a scratch
  folder, with the configuration's feed points.

Results
=======

=============== ========= =========================================================
check           verdict   detail
=============== ========= =========================================================
structure       pass      7 of 7, the APB byte-offset bits listed as unread
crossings       pass      11 of 11
routing         pass      6 of 6, no router marker, no open or short (r07)
power           pass      104.1 mW on the workload at TT (r07)
slack           fail      35 of 36; hold/shift/FF -1.2 ps on one of 29,777 endpoints
                          (scan_in[21] to u_fwd_path/sample_s1[13] SI)
electrical      fail      11 of 13; port buffers now pass, one SE pin at 322.1 ps of
                          slew against 320 ps (u_residual_cg.u_icg), in both modes at SS
ir              fail      VDD 2.96% (pass), VSS 3.08% at u_tap_ram_1 (r07)
corners,        pass
parasitics,
clocks, sdc,
constrained,
exceptions
=============== ========= =========================================================

=========================== ================ ================ ================
figure (r06)                SS               TT               FF
=========================== ================ ================ ================
setup slack, func           +21.9 ps         +265.2 ps        +341.5 ps
hold slack, func            +31.0 ps         +19.6 ps         +11.8 ps
setup slack, shift          +186.4 ps        +418.8 ps        +533.1 ps
hold slack, shift           +17.8 ps         +6.7 ps          -1.2 ps
=========================== ================ ================ ================

Clock skew is 41.6 ps, clock slew 27.7 ps and port skew 24.1 ps.

Against r05, the shift mode's setup miss of 2,331 ps and its hold misses of up to 97 ps
on 29 endpoints are gone but for 1.2 ps at FF, 85 unbuffered ports and 18 of the 19 slew
misses are gone, and the drop fell from 3.40% to 3.08% on VSS and from 3.07% to 2.96% on
VDD. Every functional-mode slack item passed at SS, TT and FF.

The drop still peaks at the tap tables in the forward column (x = 318 to 326 um), whose
multipliers switch in every cycle, and the densest M7 only lowered it by a third of a
point. The next fix is a denser M5 and M6 grid over that column, within the quarter of the
tracks that the requirements allow. The remaining hold and slew misses need a second ECO
round with the shift-mode hold repaired at FF and a slew margin on the scan_en tree.

The project's own checks on this layout: the grid takes 1.4% of the M4 tracks, 15.5% of
M5, 17.7% of M6 and 12.5% of M7; the GDS holds no shape on M8, M9, V7 or V8; core_clk has
54.8 ps of skew at SS and 36.2 ps at FF with every memory clock pin inside the register
spread; the floorplan check passes; all 32 scan chains shift with no wrong bit.
