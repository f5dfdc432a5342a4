# Dolerite-DPD

Dolerite-DPD is the predistortion adapter of one transmit chain. It applies a three-tap
lookup-table memory polynomial to the transmit stream at 1105.92 MHz, one complex sample a
cycle with a fixed latency of 14 cycles, and adapts its tables from a subsampled
observation of the PA output (matched-filter alignment, loop gain, per-bin secant update,
swap at a frame boundary). The block is a 447.93 x 127.98 um strip, closed flat on ASAP7
with M1 to M7 only and 17 SRAM macros, and the chip places two of them. The specification is
in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the integration
notes in `doc/integration.rst`, the review of the plan in `doc/design_review.rst` and the
verification in `doc/verification.rst`.

![Routed block of release 2.1 (run r19, commit d940d3b), cells coloured by top-level unit, spare groups in green boxes, the eight spares that ECO 2 took in red, macros labelled by group](doc/images/routed_2.1.png)

North is at the top. From the west: the accumulators and the secant RAM beside the
residual and update logic, the eight reference banks in pairs with the reference capture
in their channels and align in the band below, and the forward path under the transmit
input pins between its three tap tables, each centred on a row of feed points. Align also
spreads east below the forward path. The two observation banks stand stacked on the last
fed strap pair, with the observation logic and pins east of them. Cells without a unit
name (clock tree, repair and scan buffers) are grey, and each spare group is a bright green
box, drawn a little larger than the group so that it shows at this width. The eight spares
that ECO 2 took are red squares: in the channels between reference banks 4 and 5 and
between banks 6 and 7, just below bank 4, and below bank 7 on the way to the tap tables'
hold term. The picture is made by `make picture`;
release 2.0's is `doc/images/routed.png`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 2.1 | d940d3b | r19 | release 2.0 with ECO 2, made with its spare cells on the masks M1 to M4 and V1 to V3 only: CTRL.DISCARD drops an update that waits for its swap |
| 2.0 | 09f2e87 | r18 | a second layout of release 1.1's design: 2.0% of static drop left to the block, spare cells for metal-only ECOs, every bus in index order |
| 1.1 | d5288c6 | r15 | release 1.0 with ECO 1: an iteration whose capture sees CTRL.ENABLE low ends with error code 7 and learns nothing |
| 1.0 | 640a89b | r13 | the block as first handed off |

Release 2.1 is release 2.0's routed database with ECO 2, a metal-only change (the
specification, section ECO 2 and release 2.1; the interface specification, section
Discard). CTRL.DISCARD (bit 9) drops an update that waits for its swap: BUSY and
UPDATE_READY fall, no strobe swaps, no interrupt cause is raised, and the next START is
taken as usual. SWAPPED now follows the swap of the tables itself. The RTL change is
`eco/03_discard.patch` on top of ECO 1's, the bench's `eco/04_bench.patch` on top of ECO 1's
bench patch, and `make eco2` wires the change on release 2.0's database with 8 of its
3,060 spare cells (4 NOR2, 2 NAND2, 1 INV and 1 scan flop). No cell was added, removed,
moved or resized, the 24 changed nets lie on M2 to M4, and V4 to M7 and every base layer are
release 2.0's: the masks that change are M1, V1, M2, V2, M3, V3 and M4 (`make
compare-masks`). The abstract LEF is release 2.0's byte for byte, so the chip's floorplan
stands; the GDS, netlist, SPEF and Liberty views are new. `signoff/dolerite_dpd_eco2.toml`
signs it off with a frozen check against release 2.0's final DEF.

Release 2.0 has release 1.1's function: the RTL of `rtl/` with the patch of `eco/`, and the
bench with its patch. What changed is the layout (the specification, sections Floorplan,
Power grid, Spare cells and Scan and clock gating):
- The block's static drop is held to 2.0% of the rail, so the chip's grid has 1.0% up to
  the feed points, where release 1.1 left it 0.2%. The three tap tables are centred on
  rows of feed points, the observation banks stand on the last fed strap pair, each fed M7
  strap is a bundle of three, and the M5 straps are 0.216 um wide.
- 60 groups of spare cells (3,060 cells) stand over the standard-cell rows, sized from ECO
  1's own cells remapped onto the spare types, with half again as margin within 30 um of
  every unit.
- Every bus is in index order with bit 0 at its west end, and each valid bit beside its
  data. The feed points, the outline and the scan pins stay where they were.
- ECO 1's flop and the 120 spare flops are on the scan chains.

`RELEASE=2.1` is the default of every target, and `RELEASE=2.0`, `RELEASE=1.1` and
`RELEASE=1.0` still build and sign off the earlier releases from the same stage scripts.

ECO 1 is a functional ECO on release 1.0's routed database (the specification, sections
ENABLE during an iteration and Release 1.1). The patch in `eco/` changes the sequencer
and the bench, `make eco1` applies it to release 1.0's layout, and
`signoff/dolerite_dpd_eco1.toml` signs it off with a frozen check against release 1.0.
It added 36 cells (one of them a flop, outside the scan chains), removed 18, and moved or
resized no cell and changed no pin. The abstract LEF is release 1.0's byte for byte, so the
chip's floorplan stands. The interface specification gives code 7 in its register and
error tables.

## Targets and results

Every figure below comes from run r19, the release run of release 2.1: `make handoff` and
`make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit d940d3b. Runs are
listed in `runs/runs.rst`. `runs/r19_release21.rst` holds ECO 2's map of the patch onto
the spares, the changed nets and masks, the frozen figures, the excerpts of the reports and
the comparison with release 2.0's run r18. Release 2.0's figures, where they differ, are
run r18's (`runs/r18_release.rst`, and `runs/r17_release20.rst` for its excerpts).

| target (SS, 0.63 V, 100 C, with OCV) | required | measured, run r19 |
|---|---|---|
| core_clk setup, func | 904.224 ps, 27.2 ps uncertainty | +13.1 ps at SS (+258.3 TT, +328.9 FF) |
| hold, func and shift | 8 ps uncertainty, at SS and FF | +31.8 ps at SS, +13.4 ps at FF |
| scan shift at 100 MHz | 10 ns | setup +110.1 ps at SS (the request crossing's bound of one core_clk period; release 2.0 +201.8) |
| slew and capacitance | Liberty and SDC limits | no pin over, every corner and mode |
| transmit latency | at most 14 cycles, fixed | 14 on every sample (bench) |
| iteration | at most 60,000 cycles | 56,133 (bench) |
| forward throughput | one sample a cycle | 1.0 (bench) |
| outline | 3.5:1 strip, die at most 57,387 um2 | 447.93 x 127.98 um, 3.500:1, 57,326 um2 |
| utilization | 50% at the floorplan | 50.0%, 50.5% with the spares (54.4% placed) |
| SLVT share | at most 32% of cells | 7.5% |
| scan | chains of at most 500 flops | 32 chains, 14,082 flops (120 spares), at most 449 a chain, every bit shifts, all known after reset |
| grid track share, M4 to M7 | at most 25% | 3.3%, 24.4%, 23.5%, 18.6% |
| static IR drop | at most 3% per rail; block's goal 2.0% | VDD 1.89% (13.2 mV), VSS 1.76% |
| spare cells | ECO 1's remap count (108) with half again as margin within 30 um of every unit | 60 groups, 3,060 cells, sized for an earlier count of 104; 8 taken by ECO 2; at least 5 groups (65 free INV for 61.5 needed) in reach of every unit |
| metal-only ECO | no cell added, removed, moved or resized; V4 to M7 held | 0, 0, 0, 0; 24 nets rerouted on M2 to M4; 7 of 35 GDS layers changed (M1 to M4, V1 to V3) |
| pins | every bus in index order | bit 0 west, valid bits beside their data (floorplan check) |
| GDS layers | nothing on M8, M9, V7, V8 | none |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations on 117 of 585 windows; 0 opens in 102,472 nets, 0 shorts |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.6% and 97.7%; 28 of 30 and 16 of 20 |
| size | about 52,000 placed cells | 103,406 at CORR_LAGS = 2, spares included, against the locked ceiling of 104,000 (594 of headroom); ECO 2 added none |
| power on the workload, TT | | 105.0 mW, of which 73.8 mW in the macros |

## Status

Release 2.1 is released at commit d940d3b with run r19 (`runs/r19_release21.rst`). From a
clean checkout of that commit beside the locked files, `make handoff` built release 2.0's
database and ECO 2 on it and gathered the hand-off, whose abstract LEF is release 2.0's
byte for byte. `make signoff SIGNOFF_RECORD=--record` gave SIGNOFF PASS with 29 checks
passed, the frozen check's 13 items and the goals of no cell added, removed, moved or
resized among them, and every own check of the project passed on the ECO layout (the
scan shift of all 32 chains with the used spare flop on chain 17, the reset X runs, the SLVT
share, the grid share, no shape above M7, the floorplan check and the clock report).
The record that it wrote left `runs/signoff.csv` as committed, so the release commit carries
its own run's record. `signoff run signoff/dolerite_dpd_eco2.toml --release` from a second
clean checkout of the same commit then gave SIGNOFF PASS with 30 checks passed, the record
(19 of 19 items) among them, with nothing open. In the first checkout, `make signoff
RELEASE=2.0` gave SIGNOFF PASS with 29 checks passed, release 2.0's record among them, and
every own check passed, and the hand-offs of releases 2.0, 1.1 and 1.0 each equalled
their manifest (`make check-manifest`), the GDS but for its date records. Releases 1.0 and
1.1 were not signed off again in run r19; their last sign-off is run r18's. `signoff/pending`
is empty. Commits after d940d3b change only documents and run records.

ECO 2 cost slack on two paths, both still above the block's worst: the request crossing's
bound reads +110.0 ps where release 2.0 read +201.3 (it is now the worst shift-mode path,
+110.1 ps at sign-off against +201.8), and the swap path from ctrl_update_ready to the
active bits +26.1 ps where it read +214.3, since the sequencer's INVx1 now also drives the
spare flop's D over 60 um. The run record gives the causes.

Release 2.0 (commit 09f2e87, run r18), 1.1 (commit d5288c6, run r15) and 1.0 (commit
640a89b, run r13) stay as they were signed off. Their RTL, bench and flow are unchanged,
make still rebuilds their databases, and `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0`
selects them for the views, the hand-off and sign-off. CI runs sign-off's lock, design,
bench, coverage and mutants on release 2.1's configuration, release 2.0's flow through
global placement with its checks, equivalence and early sign-off, and the ECO scripts'
refusals. `.ci/run` with an empty home on a fresh clone of commit f702b77 (the release
commit's files with the tool notes and the run record) passed in 7 min 57 s with nothing
beside it, and at commit 436ccb5 in 10 min 52 s with release 2.0's sign-off of run r19
running beside it.

The RTL was frozen at commit c9ee146. One RTL change came after the freeze, for the six
cases of the plan's second review (DR-15 to DR-20 in the design review), and the die was
redrawn after it within the frozen area (the specification, sections Floorplan and RTL
freeze). ECO 1 and ECO 2 are the only changes of function since release 1.0, each a patch
on the frozen RTL, and release 2.0 changes no function.

Open points:
- The size is about 100,000 placed cells against the plan's 52,000. No accepted value of
  CORR_LAGS comes nearer (the specification, section Size).
- The spares are 3,060 cells, about 3% of the placed cells where the plan expected about
  1%: ECO 1's 36 cells remap to 108 spares where the plan assumed 47 to 58. The groups
  were sized from an earlier count of 104, and 108 still fits with the margin (the
  specification, section Spare cells). They take the floorplan's utilization to its bound
  of 50.5%, so any growth of the synthesized design would leave no room for them.
- The macros have typical-only timing views, so their paths and power are estimates. One
  RC rule set serves every corner.
- DRC runs on a sample of the die's windows, and LVS traces the metal to the cells' pins
  without device extraction, because the kit has no LVS deck.
- The forward path is placed without a fence (run r10).
- The transmit ports have less slack than in release 1.1 (tx_in +163.4 ps and tx_out
  +159.8 ps of setup at SS in run r19, against +200.9 and +191.6 ps in run r15), because
  the ordered pins spread each bus over the 40 um of the forward column where the pin
  placer had packed it.
- ECO 2 took 8 spares and left the two paths above with less slack; no spare buffer was
  spent to restore them. A discard in the first cycle of the wait, which must do nothing,
  is covered by the model's unit test only: the bench cannot place a write in that cycle.
- Two make runs in one build folder can race on a stage's temporary digest file (run r19's
  first hand-off of release 2.0 beside the sign-off stopped so, and passed when run again).
- Known weaknesses of the verification and of the own checks are listed in
  `doc/verification.rst`.

## Hand-off

`make handoff HANDOFF_RUN=NAME` builds the block from synthesis to the GDS and gathers in
`build/handoff/2.1/` the GDS (M1 to M7), the abstract LEF (M7 as its top
layer, pins on the long edges), the netlist and the list of tap and fill cells that it leaves out, Liberty at
SS, TT and FF, the SPEF, the constraints of both modes as SDC that reads without this
repository, and the stack set-up script with the sha256 of the kit files that it reads and
writes. It checks the gathered views and then writes `MANIFEST` with the run, the commit
and the sha256 of every file. The integration notes say how to place, connect, clock and
test the block. For release 2.1 the target first builds release 2.0's database and runs
ECO 2's stage on it. `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` on any of the targets
below takes that release's layout instead (`build/handoff/2.0/` with
`signoff/dolerite_dpd_v2.toml`, `build/handoff/1.1/` with `signoff/dolerite_dpd_eco1.toml`,
or `build/handoff/1.0/` with `signoff/dolerite_dpd.toml`). `make check-manifest
RELEASE=...` compares a rebuilt hand-off folder with the manifest committed with that
release's run (`runs/manifests/`), allowing only the GDS's date records to differ.

## Use

```
make test        # what CI runs: sign-off's lock, design, bench, coverage and mutants of
                 # release 2.1; the model's tests; the own checks and the ECO scripts on bad
                 # inputs; release 2.0's flow through global placement with its checks; the
                 # floorplan and scan check; equivalence; early sign-off
make place       # synthesis through placement and repair (build/v2/flow)
make eco1        # release 1.0's routed database, then ECO 1 on it (build/eco1/flow)
make eco2        # release 2.0's routed database, then ECO 2 on its spares (build/eco2/flow)
make views gds   # the GDS and the views of the release (RELEASE=2.1, 2.0, 1.1 or 1.0)
make handoff HANDOFF_RUN=NAME   # the checked hand-off folder with its manifest
make check-manifest # the release's hand-off folder against its committed manifest
make compare-masks  # GDS layers of two hand-offs, same or not (RELEASES="2.0 2.1")
make signoff     # the full sign-off and the project's own checks
                 # (SIGNOFF_RECORD=--record renews runs/signoff.csv)
make picture     # floorplan picture of the routed layout (2.1: ECO 2's spares marked)
make drop-map    # static drop maps of VDD and VSS from a sign-off run's IR check (DROP_DIR)
make path-report # worst paths, port budgets and crossing bounds, at SS and FF in both modes
                 # (2.1: and the worst paths through each net that ECO 2 changed)
make size-report # cells per unit as synthesized and as placed, the cells the flow added,
                 # and the spares in reach of each unit
make pin-table   # doc/pins.rst from a run's abstract, with each pin's change since 1.1
make compare-pins # every pin that moved or changed between two abstracts
```

`build/` holds every result and is rebuilt from the committed files. A stage reruns when the
content of its inputs changes.

## Tools

The flow needs the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD, KLayout with its Python module and NumPy for pictures
and the GDS, Verilator, Yosys, Python 3, Tcl, GNU make, GNU patch (for the ECO), the
ASAP7 kit with its flow platform under `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off.
