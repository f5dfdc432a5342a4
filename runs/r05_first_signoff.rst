=========================================
First full sign-off, layout of run r04
=========================================

``make signoff`` at commit 119b643 on the layout of run r04 (built from b566546): every check
of the sign-off command in both modes at SS, TT and FF, then the project's own checks. The
command ran for 90 minutes on 4 jobs. The macros have a typical view only, so every figure
that involves them is an estimate.

Verdict
=======

::

    SIGNOFF FAIL dolerite_dpd (not signed off): 22 passed; failed: structure, crossings,
    routing, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels,
    faults

The function (design, bench, coverage, mutants, gatesim), the logic (size, equiv, rtl),
the layout (placement, macros, grid, power) and both decks passed. DRC ran the flow's deck
on 117 of the die's 585 windows with no marker outside the 12 rules that stock blocks break
too (85,783 such markers, not judged). LVS passed every item.

=========================== ================ ================ ================
figure                      SS               TT               FF
=========================== ================ ================ ================
setup slack, func           +21.1 ps         +269.3 ps        +337.7 ps
hold slack, func            +22.0 ps         +17.2 ps         +11.8 ps
setup slack, shift          -2,331 ps        -2,248 ps        -2,203 ps
hold slack, shift           -96.6 ps         -74.3 ps         -63.5 ps
=========================== ================ ================ ================

Power on the workload is 103.7 mW at TT, clock skew 52.6 ps, clock slew 33.4 ps (limit 60),
port skew 32.4 ps. Static drop is 3.07% on VDD and 3.40% on VSS.

Failures, causes and fixes
==========================

================= ================================================ ==================================
check             cause                                            fix, and where it was checked
================= ================================================ ==================================
structure         apb_paddr[1:0] are never read, since every       listed under [[allow]] with the
                  register is a 32-bit word                        reason (run r06)
crossings         the reset entry for the shift mode matched       entry removed (run r06)
                  nothing, because sign-off does not search shift
routing           DRT-0233, V9 without a via: run r04 was built    the stages now depend on the
                  with the stack files from before V9 and Pad      stack files; the rebuilt layout
                  were removed, since the stages depended on the   passed all 6 routing items
                  stack's stamp alone
ir                3.07% VDD at u_obs_ram_1, 3.40% VSS at the tap   M7 straps every 10 um instead of
                  tables in the forward column, whose multipliers  20 (11.4% of the M7 tracks)
                  switch in every cycle
slack, shift      scan_out[31] held to the FIFO's one-period       the bound ends at registers
setup             crossing bound, because an observation FIFO
                  entry ends that chain
slack, shift hold 29 scan inputs reach their first flop with no    the ECO repairs hold under the
                  delay while the clock arrives 300 ps later       shift constraints first
electrical        19 SE pins over 320 ps of slew on the scan_en    the ECO lifts the case analysis
                  tree, and 85 ports with no buffer                for a slew repair, and buffers
                                                                   every port
record            runs/signoff.csv did not exist                   left open until a run passes
================= ================================================ ==================================

Own checks
==========

The four-state reset runs passed on the RTL and the synthesized netlist, the SLVT share was
7.4%, and the GDS held no shape on M8, M9, V7 or V8. The scan shift simulation stopped on a
clock gate that repair had resized to ICGx8DC, which it had no model for. After the fix, all
32 chains (13,933 flops) shift with no wrong bit on the routed netlist of the next layout.
The grid share, clock report and floorplan check ran on the rebuilt layout (run r06),
because the make target rebuilt the flow's stages on the way.
