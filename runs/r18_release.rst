=====================================================================
Release 2.0: release run from commit 09f2e87 (r18)
=====================================================================

Run r18 is the release run of release 2.0. The repository was cloned at commit 09f2e87 of
main into a fresh folder beside the locked files, with its own build folder, and in that
clone these ran, in this order:

1. ``make handoff HANDOFF_RUN=r18 FLOW_THREADS=8``: synthesis of the patched RTL, every
   layout stage of release 2.0, the GDS and the views, their checks and the manifest
   (8.4 min);
2. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_FULL_JOBS=8``: the full sign-off of
   ``signoff/dolerite_dpd_v2.toml`` and every own check of the project on the final netlist
   and layout (71.2 min). Beside it, ``make handoff RELEASE=1.0 HANDOFF_RUN=r18
   FLOW_THREADS=8`` (8.5 min) and then ``make handoff RELEASE=1.1 HANDOFF_RUN=r18
   FLOW_THREADS=8`` (6.3 min), which build into folders of their own (``build/flow``,
   ``build/eco1/flow``, ``build/handoff/1.0`` and ``1.1``);
3. ``git diff`` of the checkout: the record that step 2 wrote left ``runs/signoff.csv``
   byte for byte as committed, so commit 09f2e87 already carries its own run's record and
   is the release commit;
4. ``signoff run signoff/dolerite_dpd_v2.toml --release -j 12 --out build/signoff/release``
   from a second fresh clone of commit 09f2e87, whose build folder is the first clone's
   (64.7 min), and beside it ``make path-report size-report picture drop-map`` in the
   first clone (2 min);
5. ``make signoff RELEASE=1.0 SIGNOFF_FULL_JOBS=12`` (70.0 min) and then
   ``make signoff RELEASE=1.1 SIGNOFF_FULL_JOBS=12`` (67.6 min) in the first clone.

One whole sign-off ran at a time.

Release 2.0
===========

The layout is run r17's (commit b6fa90a, ``runs/r17_release20.rst``): the final DEF has the
same sha256 (a7a00484...), and 11 of the hand-off's 12 files have the sha256 that run r17's
manifest lists. The GDS differs from r17's only in its date records (the BGNLIB record and
the 264 BGNSTR records), and every other of its 20,774,577 records is equal byte for byte.
Sign-off's figures in ``report.json`` are r17's, every one, except the simulator's run time.
The before-and-after table, the ten worst paths, the drop maps and the abstract comparison
of ``runs/r17_release20.rst`` therefore stand for release 2.0; ``make path-report``,
``make size-report`` and ``make drop-map`` printed the same output as in run r17, and
``make picture`` wrote the same picture byte for byte.

``make signoff SIGNOFF_RECORD=--record``::

  PASS  lock, size, structure, design, bench, placement, coverage, crossings, equiv, rtl,
        grid, lvs, parasitics, electrical, slack, corners, power, gatesim, macros,
        exceptions, clocks, constrained, sdc, mutants, ir, drc, routing, goals
  N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels (flat block), faults,
        record (17 figures written, not compared)
  SIGNOFF PASS dolerite_dpd_v2: 28 passed

The project's own checks in the same run::

  scan_shift_sim: pass, 32 chains of 277 to 449 flops, 14082 of the netlist's 14082 flops,
                  120 of them spares
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 7.5 % against 32 %
  check_gds_layers: build/v2/flow/final.gds has no shape on M8, M9, V7, V8
  clock report: core_clk 13,461 sinks, 35.1 ps of skew at SS and 27.1 ps at FF
  check_floorplan: pass (utilization 0.500, 0.505 with 280.8 um2 of spares, 257 pins,
                   32 chains)

``signoff run signoff/dolerite_dpd_v2.toml --release`` from the second clone, which compares
the committed record with the run::

  PASS  lock, size, structure, bench, placement, design, crossings, coverage, equiv,
        mutants, grid, lvs, gatesim, rtl, macros, parasitics, electrical, slack, corners,
        power, drc, exceptions, constrained, clocks, sdc, ir, routing, goals, record
  N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels (flat block), faults
  PASS  record       19 of 19 items passed
  figures: setup_slack_ns=0.013082 hold_slack_ns=0.013382 power_mw=104.96
           cell_area_um2=14870 wire_length_um=7.3604e+05 die_area_um2=57326
  SIGNOFF PASS dolerite_dpd_v2: 29 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults

``signoff/pending`` is empty, so nothing was open.

Releases 1.0 and 1.1
====================

Each hand-off folder was compared file by file with the manifest of run r15 (release 1.1's
release run, commit d5288c6), and each GDS record by record with r15's GDS:

=========== ================================================ ===========================
release     files with the sha256 of r15's manifest           GDS
=========== ================================================ ===========================
1.0         11 of 12 (LEF, netlist, SPEF, Liberty SS/TT/FF,   20,466,820 records, only the
            physical cells, SDC func/shift, stack set-up and  BGNLIB and 261 BGNSTR date
            its sha256 list)                                  records differ
1.1         11 of 12 (the same files)                         20,473,493 records, only the
                                                              BGNLIB and 262 BGNSTR date
                                                              records differ
=========== ================================================ ===========================

Both releases therefore rebuild their hand-off unchanged from the stage scripts that
release 2.0 shares with them.

``make signoff RELEASE=1.0`` (``signoff/dolerite_dpd.toml``), which compares release 1.0's
committed record with the run::

  PASS  lock, size, structure, design, bench, placement, coverage, crossings, equiv,
        mutants, lvs, rtl, grid, gatesim, macros, electrical, parasitics, slack, corners,
        power, drc, ir, exceptions, clocks, constrained, sdc, routing, goals, record
  figures: setup_slack_ns=0.019335 hold_slack_ns=0.012345 power_mw=104.14
           cell_area_um2=14547 wire_length_um=7.209e+05
  SIGNOFF PASS dolerite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults
  scan_shift_sim: pass, 32 chains of 277 to 445 flops, 13961 of the netlist's 13961 flops
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 8.0 % against 32 %
  check_gds_layers: build/flow/final.gds has no shape on M8, M9, V7, V8
  check_floorplan: pass (utilization 0.500, 0.500 with 0.0 um2 of spares, 257 pins, 32 chains)

The record check found every figure of release 1.0's rows in ``runs/signoff.csv`` (setup
+19.3 ps, hold +12.3 ps at FF, 104.14 mW), and every own check passed.

``make signoff RELEASE=1.1`` (``signoff/dolerite_dpd_eco1.toml``), with the frozen check
against release 1.0 and the comparison with release 1.1's committed record::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 18 changes
        note: clock_tree: frozen.except allows 1 changes
  PASS  goals        7 of 7 items passed
  PASS  record       19 of 19 items passed
  figures: setup_slack_ns=0.019163 hold_slack_ns=0.012345 power_mw=104.14
           cell_area_um2=14549 wire_length_um=7.2145e+05
  SIGNOFF PASS dolerite_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
        faults
  scan_shift_sim: pass, 32 chains of 277 to 445 flops, 13961 of the netlist's 13962 flops
                  (ECO 1's flop, off the chains in release 1.1, is excused by name)
  reset-x-sim rtl / netlist / stitched: RESET X PASS (80 APB samples)
  vt_share: pass, SLVT 8.0 % against 32 %
  check_gds_layers: build/eco1/flow/final.gds has no shape on M8, M9, V7, V8
  check_floorplan: pass (utilization 0.500, 0.500 with 0.0 um2 of spares, 257 pins, 32 chains)

Both older releases therefore still pass their sign-off, with their own records, from the
commit of release 2.0.

Not run or open
===============

- The comparison of the hand-off folders with r15's manifests and GDS was made by a short
  script outside the repository (sha256 of each file, and for the GDS a walk over its
  records that allows differences only in BGNLIB and BGNSTR records); it was seen to fail
  on a folder with one changed SDC.
- Every open point of the README stands as in run r17.
