=====================================================================
Release 3.1: the release run from commit 73d4fef (r23)
=====================================================================

Run r23 is the release run of release 3.1, the repair of release 3.0's crossings, register
reads, grid and shift-mode constraints on release 3.0's outline. Its layout is run r22's
(``runs/r22_release31_layout.rst``), built again from a clean checkout.

How the run was made
====================

0. In the development checkout (run r22), ``make signoff RELEASE=3.1
   SIGNOFF_RECORD=--record`` signed off release 3.1's layout and wrote its 17 figures into
   ``runs/signoff.csv``, committed as 73d4fef.
1. The repository was cloned at commit 73d4fef into a fresh folder beside the locked files,
   with its own build folder, and ``make handoff HANDOFF_RUN=r23 FLOW_THREADS=8`` built
   release 3.1 (the default) from synthesis to its hand-off (8 min).
2. ``make signoff SIGNOFF_RECORD=--release SIGNOFF_FULL_JOBS=10`` in that clone: the full
   sign-off of ``signoff/dolerite_dpd_v31.toml`` with the release bars, the record's
   comparison among them, and every own check of the project (59 min). Nothing else ran
   beside it.
3. ``make picture path-report size-report`` and ``make drop-map`` in the clone, and ``git
   status`` of the clone, which was empty.

``runs/manifests/3.1.manifest`` was written from step 1's hand-off folder
(``scripts/check_manifest.py build/handoff/3.1 --write``). The development checkout's
routed DEF, netlist and SPEF of run r22 equal the clone's byte for byte, and so do the
picture, the path report and the size report of step 3. Releases 3.0, 2.1, 2.0, 1.1 and 1.0
were not rebuilt or signed off in this run.

Results
=======

Step 1: ``handoff_manifest: 12 files of run r23 at 73d4fef, clean tree``, with every check
of the views passing:

.. code-block:: text

   check_lef_view: build/handoff/3.1/dolerite_dpd.lef is 433.782 x 123.93 um as the routed die,
     every layer at or below M7, 257 ports with one pin each (189 north, 68 south)
   check_gds_layers: build/handoff/3.1/dolerite_dpd.gds has no shape on M8, M9, V7, V8
   check_sdc_view: dolerite_dpd_func.sdc at SS matches every object of dolerite_dpd.v and
     leaves no endpoint unconstrained
   check_sdc_view: dolerite_dpd_shift.sdc at SS matches every object of dolerite_dpd.v and
     leaves no endpoint unconstrained
   check_liberty_view: build/handoff/3.1/dolerite_dpd_SS.lib has every one of the 257 ports,
     clocks apb_clk, core_clk, obs_clk, and clock-related arcs with setup and hold on every
     other input (and the same at TT and FF)

Step 2, from ``build/signoff/dolerite_dpd_v31`` and the own checks:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 311 s
   PASS  slack        36 of 36 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 2825 s
   PASS  drc          3 of 3 items passed, 3118 s
   PASS  mutants      2 of 2 items passed, 3126 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 156 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dolerite_dpd_v31: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   goals   placed_cells 85899 (at most 93000); die_area_um2 53759 (at most 53759);
           ir_drop_pct 1.639 (at most 2); bench_iteration_cycles 58244 (at most 60000)

   scan_shift_sim: pass, 32 chains of 277 to 387 flops, 12210 of the netlist's 12210 flops, 57 of them spares
   reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
   vt_share: pass, SLVT 9.0 % against 32 %
   grid share M4 2.6 %, M5 20.1 %, M6 23.5 %, M7 21.3 % (limit 25 %, spacing up to 0.072 um)
   check_gds_layers: build/v31/flow/final.gds has no shape on M8, M9, V7, V8
   check_floorplan: pass (utilization 0.499, 0.504 with 219.4 um2 of spares, 257 pins, 32 chains)

Every figure equals run r22's: setup +25.1 ps at SS, hold +9.8 ps at FF, 1.52% and 1.64%
of drop, 664,930 um of wire, 104.21 mW, 85,899 placed cells. ``signoff/pending`` is empty,
and nothing was open.

The drop maps of this run are ``doc/images/drop_r23_VDD.png`` and ``drop_r23_VSS.png``, and
the layout picture ``doc/images/routed_3.1.png``. The hottest points of both nets are at
u_tap_ram_2 on the feed row at 62 um, beside the forward path's column.

The comparison with release 3.0, the worse figures' causes and the ten worst paths are in
run r22's record, whose figures this run gave again.

Not run, or not checked
=======================

- Releases 3.0, 2.1, 2.0, 1.1 and 1.0 were not rebuilt or signed off again. Built from this
  commit they take release 3.1's shift constraints; each is rebuilt to its manifest at its
  own release commit.
- Sign-off was run once in the clone, with ``--release``; the record it compared was
  written by run r22's sign-off of the same layout.
- The drop rests on the macros' locked powers and their typical-only views (estimates).
- DRC is sign-off's sample of 112 of the die's 559 windows, and LVS traces metal to the
  cells' pins without device extraction.
