======================================================
Release 1.0: hand-off and sign-off from commit 640a89b
======================================================

The repository was cloned at commit 640a89b of main into a fresh folder beside the locked
files, with its own build folder. In that clone these ran, in this order:

1. ``make handoff HANDOFF_RUN=r13 FLOW_THREADS=8``, which built the stack, synthesis, every
   layout stage, the GDS and the views, checked the gathered views and wrote the manifest
   (7 min);
2. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=10``, the full sign-off and
   every own check of the project (69 min);
3. ``signoff run signoff/dolerite_dpd.toml --release -j 12 --out build/signoff/release``
   (60 min);
4. ``make path-report size-report picture`` on the same build.

Result
======

The full sign-off gave SIGNOFF PASS, with 28 checks passed and nothing pending, and every
own check of the project passed. ::

  PASS  lock, size, design, structure, bench, coverage, crossings, equiv, lvs, placement,
        grid, rtl, mutants, gatesim, macros, electrical, parasitics, slack, corners,
        power, drc, ir, exceptions, constrained, clocks, sdc, routing, goals
  N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels (flat block),
        faults, record (written, not compared)
  SIGNOFF PASS dolerite_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record

The release run (``--release``, 60 min on twelve cores) applied the release bars to the same
build and compared its figures with the runs/signoff.csv that step 2 had just written::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS dolerite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults

The project's own checks in the same run::

  scan_shift_sim: pass, 32 chains, 13961 flops
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 8.0 % against 32 %
  grid share: M4 1.4 %, M5 15.5 %, M6 23.5 %, M7 12.5 % (limit 25 %)
  check_gds_layers: build/flow/final.gds has no shape on M8, M9, V7, V8
  clock report: core_clk 36.7 ps of skew at SS and 24.2 ps at FF, every memory clock pin
                inside the register spread
  check_floorplan: pass (utilization 0.500, 257 pins, 32 chains)

The hand-off folder's manifest::

  Dolerite-DPD hand-off, run r13
  commit 640a89b41eda2bd13e721d191a447d1070043d85, clean tree
  written by make handoff (scripts/handoff_manifest.py)
  
  file                          bytes  sha256
  dolerite_dpd.gds          198088108  49a467a40c5e2e2c8f6d575a575f309f010e886dfb1c1f876c262186f3b763e9
  dolerite_dpd.lef              45537  72ef6eae675c9b08c94e9dd67e23d747ccc7b5689d5dfa3aea3cb579f01150a5
  dolerite_dpd.v             17608266  03fa0d193f56b59b96f64438eaa9cbaed293bf66b232a00643a13feae8457958
  dolerite_dpd.spef         116258308  5aed7ea6b02ef867840910038b06243c2983bd84654f045dc93829e37f762cf2
  dolerite_dpd_SS.lib          638303  cb3323325133353540a7702ccf21c1dc258b4c97a72e63356f509703402c472f
  dolerite_dpd_TT.lib          636510  bacfb601551579f187ff918b67fb0a1edc393a84afdd4541478f9b1797bab82f
  dolerite_dpd_FF.lib          630365  7f29d63b6511ad28df777ec21304ffeaa07df8d3bfd74fddd13f425450bed6a8
  physical_cells.txt              523  13618b800c2c9b9733423e07778c2fbf29fbf43541c124a6640ac6808805d2a5
  dolerite_dpd_func.sdc          8346  a0318282681b6026e86aa745dba3fe2c9ef0f34023356b3f6a64efd0aa20e02e
  dolerite_dpd_shift.sdc         8425  ed42673d490ae48599ba329b8bf75bb2e13b608b07746b419287966308c150de
  stack_setup.tcl                7797  1f923d8b1a8c1b2f77eec81653040263ac501640371fc7d8ba59aa2737d59435
  stack_setup.sha256              933  7fa2e8f8aa6ada0a666c70e060107c81fc7be0d91f5c07db15e137381cefb17c

The run wrote runs/signoff.csv.

Against run r09
===============

Run r09 signed off the earlier 442.80 x 129.60 um outline at commit bc926f2.

================================= =============================== ===============================
figure                            r09                             r13
================================= =============================== ===============================
die                               442.80 x 129.60 um, 3.417 to 1  447.93 x 127.98 um, 3.500 to 1
die area                          57,387 um2                      57,326 um2
utilization, floorplan and placed 49.9%, 53.8%                    50.0%, 53.8%
setup, func, SS / TT / FF         +17.4 / +244.0 / +314.3 ps      +19.3 / +265.0 / +353.8 ps
hold, SS / TT / FF, both modes    +31.3 / +20.5 / +12.7 ps        +34.1 / +20.8 / +12.3 ps
setup, shift, SS                  +187.5 ps                       +170.7 ps
clock skew, port skew             50.0, 32.7 ps                   37.9, 18.0 ps
static IR drop, VDD / VSS         2.71% (19.0 mV), worst rail     2.80% (19.6 mV) / 2.57% (18.0 mV)
grid share, M4 / M5 / M6 / M7     1.4 / 15.5 / 23.6 / 12.5%       1.4 / 15.5 / 23.5 / 12.5%
SLVT share                        6.9%                            8.0%
placed cells, cell area           100,979, 14,605 um2             100,241, 14,547 um2
scan                              32 chains, 13,961 flops         32 chains, 13,961 flops,
                                                                  at most 445 a chain
power on the workload, TT         104.2 mW, 73.8 mW in macros     104.1 mW, 73.8 mW in macros
DRC                               0 violations, 117 of 585        0 violations, 117 of 585
                                  windows                         windows
LVS                               0 opens in 102,738 nets,        0 opens in 102,000 nets,
                                  0 shorts                        0 shorts
coverage, mutants                 98.6%, 97.7%; 28/30, 16/20      98.6%, 97.7%; 28/30, 16/20
================================= =============================== ===============================

Three figures got worse, each within its limit:

- Hold at FF fell by 0.4 ps. The worst endpoints are scan inputs of neighbouring flops with
  no cell between them, and the ECO repairs hold to 5 ps in its own extraction, so the
  slack left over is of this size in both runs. The chains were stitched again with new
  ends, so the neighbours differ.
- Shift setup fell by 17 ps. Its worst path is not a clock path but the bound of one core
  period on the APB-to-core request crossing (u_apb_regs to u_cfg_sync, 11 cells and 36 ps
  of wire), which follows where placement puts the two units.
- The VDD drop rose from 2.71% to 2.80%. The worst point is u_tap_ram_2, whose x scales
  with the core's width: it moved 3.7 um east, from 369.9 um to 373.6 um, off the fed M7
  strap at x = 370 um, so its current now reaches a feed point over more M6.

The SLVT share rose from 6.9% to 8.0% because the repairs of the new layout chose more SLVT
cells, far below the 32% allowed.

Worst paths
===========

``make path-report`` timed the routed database with sign-off's own SPEF, one mode and one
corner a session (``build/flow/reports/paths.rpt``). Its timer reads the worst SS setup
path 2.5 ps more pessimistically than sign-off (16.8 ps against 19.3 ps). Depth counts the
cells after the launching flop, and cell delay includes the clock-to-output.

Ten worst functional setup endpoints at SS:

== ======= ===== ===== ======= ===== ============= ============= ========================================
#  slack   depth bufs  cell    wire  start unit    end unit      end point
   (ps)                (ps)    (ps)
== ======= ===== ===== ======= ===== ============= ============= ========================================
1  16.8    20    2     808.0   1.5   u_cfg_sync    u_gain        u_gain/peak_low
2  27.1    26    4     788.5   7.6   u_tap_tables  u_fwd_path    g_tap[1].u_mult_iq.high_product[23]
3  27.6    26    4     785.8   7.6   u_tap_tables  u_fwd_path    g_tap[1].u_mult_iq.high_product[22]
4  27.8    17    2     805.3   5.5   u_residual    u_residual    g_tap[0].u_correlate.k1_high[26]
5  28.1    26    5     791.5   6.1   u_tap_tables  u_fwd_path    g_tap[2].u_mult_qq.high_product[21]
6  28.1    24    1     805.0   7.4   u_tap_tables  u_fwd_path    g_tap[1].u_mult_ii.high_product[22]
7  28.4    17    3     807.5   7.2   u_tap_tables  u_fwd_path    g_tap[2].u_mult_iq.low_product[22]
8  29.4    19    1     787.6   8.7   u_update      u_update      u_product.cd_low[29]
9  29.8    25    3     784.6   7.9   u_tap_tables  u_fwd_path    g_tap[1].u_mult_qq.high_product[22]
10 30.1    24    1     809.6   3.3   u_fwd_path    u_fwd_path    g_tap[2].u_mult_qi.product[31]
== ======= ===== ===== ======= ===== ============= ============= ========================================

Path 1 starts at u_cfg_sync/cfg_corr_floor[8], paths 2 to 7 and 9 at the table coefficient
registers u_tap_tables/tt_coef_s8, path 4 at u_residual/g_tap[0].x_i_3[9] and path 8 at
u_update/operand_d[2]. None of the ten starts or ends at a macro, so the setup slack does
not rest on the memories' typical-only views.

The worst hold endpoints are 12.3 ps at FF in both modes, scan inputs (SI) of neighbouring
flops in a chain (u_cfg_sync/cfg_gain_min[3] to cfg_gain_max[4], then u_align and
u_residual at 13.4 to 14.4 ps). The worst shift-mode setup is 170.4 ps at SS, on the
APB-to-core request crossing (u_apb_regs/regs_req_index[4] to
u_cfg_sync/cfg_secant_thresh[13]).

Port budgets, functional mode:

=============================== ============ =========== ===================================
interface                       setup at SS  hold at FF  worst setup end
=============================== ============ =========== ===================================
tx_in (tx_in_tdata, tvalid)     +200.4 ps    +26.8 ps    u_fwd_path/sample_s1[28]
frame_strobe                    +293.3 ps    +37.1 ps    u_fwd_path/strobe[1]
tx_out (tx_out_tdata, tvalid)   +191.2 ps    +47.4 ps    from u_fwd_path/tx_out_tdata[15]
obs (obs_tdata, obs_tvalid)     +2,320.8 ps  +21.1 ps    u_obs_front/front_wr_en
APB in (psel to pstrb)          +2,911.5 ps  +57.9 ps    apb_paddr[6] to regs_req_data[25]
APB out (prdata, pready,        +4,312.2 ps  +66.0 ps    from u_apb_regs/apb_prdata[13]
pslverr)
irq                             +4,143.4 ps  +210.2 ps   from u_apb_regs/irq
=============================== ============ =========== ===================================

Crossing bounds of the crossing constraints, functional mode at SS (the hold checks of
each bound are dropped on purpose, and the report says so):

============================================== ============ ===========
bound                                          limit        setup slack
============================================== ============ ===========
reset pins to their synchronizers              904.224 ps   +859.2 ps
into core_clk from obs_clk and apb_clk         904.224 ps   +243.6 ps
into obs_clk from core_clk                     904.224 ps   +776.7 ps
into apb_clk from core_clk                     904.224 ps   +736.4 ps
observation FIFO data, obs to core             904.224 ps   +403.1 ps
register and table requests, APB to core       904.224 ps   +170.4 ps
acknowledge status and events, core to APB     10,000 ps    +9,445.6 ps
============================================== ============ ===========

What limits the clock
=====================

The core clock is bound by arithmetic depth, not by wires: the ten worst paths carry
17 to 26 cells and at most 8.7 ps of wire. Two kinds lead. The first is a configuration
register feeding the peak search in gain (u_cfg_sync to u_gain, 20 cells); the second is
the table coefficient entering the forward path's 16 by 16 multipliers (26 cells). For a
faster speed grade the first step would be to move critical cells to SLVT, which the block uses for
8.0% of its cells against the 32% allowed. Next the configuration registers, which change
only between iterations, could feed gain through a register of their own, and the
multipliers' partial products could be split differently between their two stages. The
forward path must keep its 14 cycles, so a new register there has to replace an existing
stage boundary, not add one.

Attempts before the release
===========================

Two earlier runs of the same sequence did not give a release.

Run r11, commit ac97584. ``make handoff`` passed (12 files, every view check), and the
full sign-off gave SIGNOFF PASS with 28 checks passed in 64 min on eight cores. The
project's own four-state reset check on the final netlist failed: scan_out[13] was unknown
after reset in the functional mode. Chain 13 ended on u_ref_capture/snap_address[5], which
synthesis names $_SDFFE_PP0P_ although its synchronous clear is ctrl_snap_we and not a
reset. The stitching took the name as the sign of a reset. The release run was stopped,
and the stitching now traces the D pin to a reset synchronizer instead (commit 275bb7f).

Run r12, commit 275bb7f. The same own check failed on scan_out[31]: the obs_clk chain
ended on u_obs_fifo/entry[1][24], a FIFO entry whose reset reaches D only through its
write enable, which the search of up to eight cells accepted. The trace now passes buffers,
inverters and at most one other gate (commit 640a89b), and 473 flops of the placed netlist
qualify. The reset check passed on r13's final netlist before its sign-off was started.
The sign-off of r12 was not run.

Both faults were found by the reset check on the final netlist, which exists for this
purpose. The figures of r11 that this record quotes come from its sign-off report.

What this run does not show
===========================

The macros are black boxes with typical-only timing views, so paths through them and
their power are estimates. DRC ran on 117 of the die's 585 windows, and the kit has no LVS
deck, so LVS traced the metal to the cells' pins without device extraction. The SS and FF
corners share one set of RC rules.
