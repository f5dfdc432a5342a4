==========================================
ECO 1: the patch and its stage, run r14
==========================================

ECO 1 adds error code 7 for an iteration whose capture sees CTRL.ENABLE low (the
specification, sections ENABLE during an iteration and Release 1.1). It is a functional
ECO on release 1.0's routed database: ``make eco1`` synthesizes the patched copy, finds the
patch and applies it in ``flow/eco1.tcl``. Run r14 is the first run of the stage on the
final patch, at commit 17c8ddf, on release 1.0's database as ``make`` rebuilds it (the same
``final.def`` as run r13, byte for byte). It ran in a second checkout whose ``build/flow`` was that
database, and took 3 min 51 s on four threads.

The patch
=========

Synthesis of the patched RTL moved the structure of every unit (fwd_path went from 15,222 to
14,983 cells, with unchanged RTL), so the ECO's netlist keeps release 1.0's modules and takes
only the sequencer's from the new synthesis (``scripts/eco_netlist.py``). The patch script
compared all 16,235 endpoints of that netlist with the layout's, exactly inside the
sequencer and by 32,768 random vectors elsewhere::

  eco_patch: 16235 endpoints, 10 changed (0 undecided, copied as changed), 1 added, 0 gone
    changed u_adapt_ctrl/counting D
    changed u_adapt_ctrl/ctrl_busy D
    changed u_adapt_ctrl/ctrl_en_align D
    changed u_adapt_ctrl/ctrl_error_code[0] D   (and [1] to [3])
    changed u_adapt_ctrl/ctrl_ev_error D
    changed u_adapt_ctrl/state[0] D
    changed u_adapt_ctrl/state[1] D
    added u_adapt_ctrl/bypass_seen D
  eco_patch: 36 new cells (1 registers), 45 nets taken from the layout

These are the registers that the rule reaches: the state's next value in CAPTURE, and what
follows it (the busy and error flags, the code, the iteration counter and the align unit's
clock enable).

The stage
=========

From ``build/eco1/flow/reports/10_eco1_changes.rpt``::

  added cells: 36
  rewired endpoints: 10
  removed cells: 18
  clock of u_adapt_ctrl/bypass_seen$_SDFFE_PP0P_: clknet_leaf_34_core_clk
  fill under new cells: 138
  nets touched: 94, wires removed: 58

The new cells lie between x = 231.6 and 248.9 um and y = 64.8 and 96.4 um, beside the
sequencer's registers. The router ended with 0 violations and the antenna check with none.
The stage's own extraction gave the same worst slacks as release 1.0's last stage, setup
+9.6 ps at SS (+9.7 before) and hold +12.5 ps at FF, and no slew or capacitance miss.

Sign-off's frozen check on that layout::

  PASS  frozen       7 of 7 items passed
        pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
        note: placement: frozen.except allows 18 changes
        note: clock_tree: frozen.except allows 1 changes
  figures: cells_added=36 cells_removed=18 cells_resized=0 cells_moved=0 nets_rerouted=116

Fill is not counted by the check. The router rerouted 116 nets against the 58 whose wires
the stage removed, because it also moves neighbours to clear its own markers. These figures
are the ECO's bounds in its sign-off configuration.

Attempts
========

Three things were found and fixed on the way, each on the first draft of the patch.

- The new cells were first placed at the centre of every pin of every net they touch. The
  reset and enable nets span the block, so a third of the cells landed 100 to 160 um west
  of the sequencer, and setup at SS fell to -529.3 ps with 543 ps of slew on
  ``ctrl_error_code[1]``. Placing each cell at its loads and at the drivers of inputs on
  nets of at most twelve pins brought setup back to +9.6 ps.
- A partial sign-off of that layout (``--only`` size, structure, crossings, equiv, frozen,
  grid, placement, macros, electrical, parasitics, slack, corners, rtl and the rest of the
  layout checks) passed everything it reached, equiv in 431 s against the whole patched
  RTL's netlist, except frozen, which then listed the removed cells and the added flop as
  unlisted changes. It was stopped after 85 minutes, before routing, clocks and the SDC
  checks, to free the cores for the release run.
- The rule's window was moved from START to the cycle after the capture strobe, so that
  one CTRL write may set ENABLE with START. On the new patch, twelve new pins had up to
  321.45 ps of slew against 320 ps, because they joined the root of the reset tree. The
  stage now joins each such pin to the nearest of the net's equal copies (a leaf of the
  tree), which left no miss.
