===================================================
Full sign-off from a clean checkout, commit bc926f2
===================================================

The repository was cloned at commit bc926f2 into a fresh folder with its own build folder,
the whole flow was built there from synthesis to the GDS and the views, and
``make signoff SIGNOFF_RECORD=--record`` ran the full sign-off and the project's own
checks. The layout is the one of run r08, rebuilt from the same files, and its DEF came
out identical to r08's. The run took about 2 h 15 min with four cores for sign-off, DRC on 117
of the die's 585 windows being the longest part.

Result
======

The verdict is SIGNOFF PASS, with 27 checks passed, and every own check of the project
passed. The pending list was empty. ::

  PASS  design, size, structure, bench, placement, coverage, crossings, lvs, grid, equiv,
        power, rtl, electrical, parasitics, slack, corners, macros, exceptions, clocks,
        constrained, sdc, ir, gatesim, routing, drc, mutants, goals
  N/A   lock (no locked folder beside the clone), frozen, antenna (the kit has no antenna
        rules), rebuilt, levels (flat block), faults, record (written, not compared)
  SIGNOFF PASS dolerite_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
        levels, faults, record

=============================== ==========================================
figure                          value
=============================== ==========================================
setup slack, func, SS / TT / FF +17.4 / +244.0 / +314.3 ps
hold slack, SS / TT / FF        +31.3 / +20.5 / +12.7 ps (func and shift)
setup slack, shift, SS          +187.5 ps
clock skew, port skew           50.0 ps, 32.7 ps
static IR drop                  2.71% (19.0 mV), worst of VDD and VSS
power on the workload, TT       104.2 mW, of which 73.8 mW in the macros
DRC                             0 violations; 122,913 markers in 12 rules
                                that stock blocks break too, not judged
LVS                             0 opens in 102,738 nets, 0 shorts
coverage                        98.6% of lines, 97.7% of branches
mutants                         28 of 30 over all modules, 16 of 20 in
                                control logic
gate-level runs                 all 12 bench runs on the synthesized and
                                the final netlist, four start states each
placed cells, utilization       100,979, 53.8%
synthesized cells               90,702
bench                           latency 14, iteration 56,133 cycles,
                                1.0 sample a cycle
=============================== ==========================================

The project's own checks in the same run::

  scan_shift_sim: pass, 32 chains, 13961 flops
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 6.9 % against 32 %
  grid share: M4 1.4 %, M5 15.5 %, M6 23.6 %, M7 12.5 % (limit 25 %)
  check_gds_layers: build/flow/final.gds has no shape on M8, M9, V7, V8
  clock report: core_clk 49.4 ps of skew at SS, 30.3 ps at FF, memory clock pins
                inside the register spread
  check_floorplan: pass (utilization 0.499, 257 pins, 32 chains)

The run wrote runs/signoff.csv, which later runs are compared with.

What this run does not show
===========================

The macros are black boxes with typical-only timing views, so paths through them and
their power are estimates. DRC ran on a fifth of the die's windows, and the kit has no
LVS deck, so LVS traced the metal to the cells' pins without device extraction. The
lock check had no locked folder to compare in the clone. The SS and FF corners share one
set of RC rules.
