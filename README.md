# Dolerite-DPD

Dolerite-DPD is the predistortion adapter of one transmit chain. It applies a three-tap
lookup-table memory polynomial to the transmit stream at 1105.92 MHz, one complex sample a
cycle with a fixed latency of 14 cycles, and adapts its tables from a subsampled
observation of the PA output (matched-filter alignment, loop gain, per-bin secant update,
swap at a frame boundary). The block is a 433.78 x 123.93 um strip, closed flat on ASAP7
with M1 to M7 only and 17 SRAM macros, and the chip places two of them. The specification is
in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the integration
notes in `doc/integration.rst`, the review of the plan in `doc/design_review.rst` and the
verification in `doc/verification.rst`.

![Routed block of release 3.1 (run r23, commit 73d4fef), cells coloured by top-level unit, spare groups in green boxes, macros labelled by group](doc/images/routed_3.1.png)

North is at the top. From the west: the accumulators and the secant RAM beside the update
and most of the residual, the eight reference banks in pairs with the reference capture in
their channels and align in the band below, and the forward path under the transmit input
pins. Two tap tables stand west of the forward path on the feed rows at 62 and 22 um, the
third east of it on the row at 62 um, and align and the gain fill the east half below the
forward path. The observation banks stand stacked on the fed strap pair at 370 and 375 um,
with the observation logic and pins east of them. Cells without a unit name (clock tree,
repair and scan buffers) are grey, and each spare group is a bright green box, drawn a
little larger than the group so that it shows at this width. The picture is made by `make
picture`; release 3.0's is `doc/images/routed_3.0.png` and release 2.1's
`doc/images/routed_2.1.png`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 3.1 | 73d4fef | r23 | release 3.0 repaired: crossings that keep every answer and event through a reset of either side, STATUS that shows an iteration's end with its fields, RESULT registers taken only from READY and errors 1 to 3, a grid within a quarter of the tracks by the spacing table, every scan link timed in the shift mode |
| 3.0 | 7ab6995 | r21 | a derivative with release 2.1's function at every port and register, less logic and a smaller outline: the residual in three passes over one datapath, one divider pair in the update, fewer flow cells, feed points on three rows |
| 2.1 | d940d3b | r19 | release 2.0 with ECO 2, made with its spare cells on the masks M1 to M4 and V1 to V3 only: CTRL.DISCARD drops an update that waits for its swap |
| 2.0 | 09f2e87 | r18 | a second layout of release 1.1's design: 2.0% of static drop left to the block, spare cells for metal-only ECOs, every bus in index order |
| 1.1 | d5288c6 | r15 | release 1.0 with ECO 1: an iteration whose capture sees CTRL.ENABLE low ends with error code 7 and learns nothing |
| 1.0 | 640a89b | r13 | the block as first handed off |

Release 3.1 (the specification, section Release 3.1) is release 3.0 on the same outline
and signal pins with these repairs, and no new function:
- The crossing and the register block (`v31/rtl/cfg_sync.sv`, `apb_regs.sv`): a reset of
  one side alone no longer clears the handshakes, so a refused access always ends with
  PSLVERR and an event raised before a core reset is delivered once after it; the core
  counts an event delivered on the APB end's acknowledge alone, so delivery does not
  depend on which synchronizer resolves first; STATUS.BUSY and UPDATE_READY change in the
  same edge as the event's registers, and START, ENV_SHIFT and table writes are refused
  while STATUS reads BUSY; the first read after an APB reset shows the core's levels; the
  RESULT registers take only READY and errors 1 to 3. Release 3.0 fails each of the new
  bench cases, which `tests/cases/v31_tests_on_v3.txt` lists, and release 3.1 passes them.
- The grid share counts each grid shape's keep-out by the technology's spacing table, by
  which release 3.0's grid took 33.3% of M5 and 27.3% of M6. Release 3.1's grid below M7
  is new (M5 straps of 0.216 um every 3.36 um, M6 pairs on the feed rows, the tap tables on
  M5 straps of their own) and takes 2.6%, 20.1%, 23.5% and 21.3% of M4 to M7, with 1.52%
  and 1.64% of drop.
- The shift constraints hold the scan flops' SE pins at 1 and time scan_en to the clock
  gates, so the clocks pass the gates and every scan link, also into and out of a gated
  flop, is timed for setup and hold; the flow check fails on an unconstrained endpoint in
  either mode.

Its sources are release 3.0's copy with the two units as whole files from `v31/rtl/` and its
bench cases in `v31/bench.patch` after release 3.0's, named in `v31.mk`.

Release 3.0 (the specification, section Release 3.0) keeps release 2.1's function bit for
bit and changes only the iteration's length, which grows from 56,133 to 58,244 cycles on
the testbench's workload (at most 58,450, against 60,000):
- The residual keeps one envelope, one r conj(x_m) and one read-modify-write, and runs
  three passes of the 1,024 samples, one for each tap's accumulator RAM. align replays the
  stream. The words of the three RAMs equal release 2.1's, saturation included.
- The update keeps one divider pair for e and R, with e's operands placed so that its
  quotient and overflow stay release 2.1's (DR-31).
- The flow adds 6,248 cells where it added 10,861 to release 2.1: the timing-driven
  placement leaves buffering to the repair stage, hold repair leaves ends that already
  meet its margin, and each scan chain runs the flops of one clock gate together.
- The design places 82,264 cells where release 2.1 placed 100,346 (76,614 synthesized
  against 89,699), and 84,840 with the 2,576 spares.
- The outline, sized at 50% utilization from release 3.0's RTL freeze, is 433.78 x 123.93
  um (53,759 um2, against 57,326). The feed points keep their 40 um pattern in x on three
  rows at y = 22, 62 and 102 um, and the tap tables and an observation bank sit on them.
  The abstract, pins and feed points are new for the chip (integration notes, Release 3.0).

Its sources are release 2.1's copy with the changed units as whole files from `v3/rtl/`
and its own bench cases in `v3/bench.patch`, applied after the locked bench patches, all
named in `v3.mk`. `rtl/` and `eco/` stay as released, so `RELEASE=3.0`, `2.1`, `2.0`, `1.1`
and `1.0` still build the earlier releases from the same checkout. They share the checkout's
constraints, so from release 3.1's commits on they build with release 3.1's shift
constraints, and only a checkout of each release's own commit rebuilds its hand-off equal to
its manifest. The ECO stages of releases 1.1 and 2.1 (`make eco1`, `make eco2`) and their
script tests (`test-eco-scripts`, `test-eco2-scripts`, `test-spare-mix`) serve no later
layout: they stay in the tree, out of CI from commit 52b1179, and run at release 3.0's
commit 7ab6995, whose `make test` includes them.

Release 2.1 is release 2.0's routed database with ECO 2, a metal-only change that adds
CTRL.DISCARD (the specification, section ECO 2 and release 2.1). Release 2.0 is a second
layout of release 1.1's design with 2.0% of drop left to the block, spare cells and every
bus in index order. ECO 1 (release 1.1) is a functional ECO on release 1.0's routed
database. Their records are `runs/r19_release21.rst`, `runs/r18_release.rst` and
`runs/r15_release11.rst`.

## Targets and results

Every figure below comes from run r22, the development layout and full sign-off of release
3.1 with its record, and run r23, the release run from a clean checkout of commit 73d4fef,
gave the same layout and figures (`make handoff`, then `make signoff
SIGNOFF_RECORD=--release`). Runs are listed in `runs/runs.rst`. `runs/r23_release31.rst`
holds the release run and the excerpts of its reports, and `runs/r22_release31_layout.rst`
the development of release 3.1 (grid trials, the shift-mode crossing search, the comparison
with release 3.0's run r21).

| target (SS, 0.63 V, 100 C, with OCV) | required | measured, run r22 |
|---|---|---|
| core_clk setup, func | 904.224 ps, 27.2 ps uncertainty | +25.1 ps at SS (+263.5 TT, +325.5 FF) |
| hold, func and shift | 8 ps uncertainty, at SS and FF | +31.6 ps at SS, +9.8 ps at FF, in both modes |
| scan shift at 100 MHz | 10 ns | setup +170.7 ps at SS (the request crossing's bound of one core_clk period); every scan link timed, none unconstrained |
| slew and capacitance | Liberty and SDC limits | no pin over, every corner and mode |
| transmit latency | at most 14 cycles, fixed | 14 on every sample (bench) |
| iteration | at most 60,000 cycles | 58,244 (bench) |
| forward throughput | one sample a cycle | 1.0 (bench) |
| outline | 3.5:1 strip, die at most the frozen 53,759 um2 | 433.78 x 123.93 um, 3.500:1, 53,758.6 um2 |
| utilization | 50% at the floorplan | 49.9%, 50.4% with the spares (53.8% placed) |
| SLVT share | at most 32% of cells | 9.0% |
| scan | chains of at most 500 flops | 32 chains, 12,210 flops (57 spares), at most 387 a chain, every bit shifts, all known after reset |
| grid track share, M4 to M7 | at most 25%, by the spacing table | 2.6%, 20.1%, 23.5%, 21.3% |
| static IR drop | at most 3% per rail; block's goal 2.0% | VDD 1.52% (10.7 mV), VSS 1.64% (11.5 mV) |
| spare cells | ECO 1's remap (108) and ECO 2's map (8) with half again as margin within 30 um of every unit | 57 groups, 2,622 cells; at least 6 groups (78 INV for 63 needed) in reach of every unit |
| pins | every bus in index order | bit 0 west, valid bits beside their data (floorplan check); release 3.0's pins unchanged |
| GDS layers | nothing on M8, M9, V7, V8 | none |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations; 0 opens in 85,321 nets, 0 shorts |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.6% and 97.8%; 27 of 30 and 18 of 20 |
| size | at most 90,000 placed cells of the design, 93,000 with spares | 83,277 and 85,899 at CORR_LAGS = 2 |
| power on the workload, TT | | 104.2 mW, of which 74.2 mW in the macros |

## Status

Release 3.1 is released at commit 73d4fef with run r23 (`runs/r23_release31.rst`). In the
development checkout (run r22) `make signoff RELEASE=3.1 SIGNOFF_RECORD=--record` gave
SIGNOFF PASS with 29 checks passed, the goals of the cell count, the frozen die area and
the 2.0% drop and both planted faults among them, and every own check passed (the scan
shift of all 32 chains, the reset X runs, the SLVT share, the grid share by the spacing
table, no shape above M7, the floorplan check and the clock report); its record is in
`runs/signoff.csv`. From a clean checkout of commit 73d4fef beside the locked files, `make
handoff HANDOFF_RUN=r23` rebuilt the same layout (the DEF, netlist and SPEF equal run r22's)
and gathered its hand-off (`runs/manifests/3.1.manifest`), and `make signoff
SIGNOFF_RECORD=--release` gave SIGNOFF PASS with 30 checks passed, the record among them,
with nothing open, and every own check passed. `signoff/pending` is empty. Commits after
73d4fef change only documents, tool notes and run records.

CI runs sign-off's lock, design, bench, coverage and mutants on release 3.1's configuration,
the model's tests and the unit benches (release 3.1's crossing bench among them, and its
cases on release 3.0's crossing, which must fail as listed), the own checks' refusals,
release 3.1's flow through global placement with its checks in both modes, the floorplan and
scan check, equivalence and early sign-off. `.ci/run` with an empty home on a fresh clone
of commit 88ee2aa passed in 15 min 51 s with nothing beside it. Releases 3.0, 2.1, 2.0, 1.1
and 1.0 are rebuilt and signed off outside CI, at their release commits.

Release 3.1's RTL last changed at commit ff48f64; its layout was made from commit 73d4fef.

Against release 3.0 (run r21) some figures are worse, each with its cause in the run
record: setup at SS by 0.4 ps (+25.1 ps against +25.5, a u_align correlator path), the
request crossing's bound, which is also shift-mode setup (+170.7 ps against +190.7, a
request register into release 3.1's crossing), the tx_out port's setup (+182.8 ps against
+200.6), the wire (664,930 um against 655,349), the SLVT share (9.0% against 8.5%), and the
cell count (85,899 placed against 84,840, of which 893 from synthesis, mostly u_align
restructured). Hold, the port setup of tx_in, the drop, the skew and the power are better.

Open points:
- The size is about 86,000 placed cells against the plan's 52,000. No accepted value of
  CORR_LAGS comes nearer (the specification, sections Size and Size of release 3.0).
- The spares are 2,622 cells, about 3% of the placed cells where the plan expected about
  1%, and they take the floorplan's utilization from 49.9% to 50.4%.
- The macros have typical-only timing views, so their paths and power are estimates. One
  RC rule set serves every corner.
- DRC runs on a sample of the die's windows, and LVS traces the metal to the cells' pins
  without device extraction, because the kit has no LVS deck.
- The forward path is placed without a fence (run r10).
- The scan enable tree's leaves of 32 pins were kept; wider leaves would save about 238
  cells but were not tried.
- Built from this checkout, releases 3.0 to 1.0 take release 3.1's shift constraints, and
  their hand-offs then differ from their manifests (release 3.0: 9 of 12 files, the
  abstract equal). Each is rebuilt to its manifest at its release commit.
- Known weaknesses of the verification and of the own checks are listed in
  `doc/verification.rst`: among them, the crossing's unit bench delays one synchronizer by
  one cycle at a time, SWAPPED in flight is swept at four points, READY, errors 1 to 3 and
  an access that the core has answered are not swept against a core reset, and the
  hand-off SDC check counts endpoints in the router's timer.

Release 3.0 (commit 7ab6995, run r21) gave SIGNOFF PASS with its record and `--release`;
its target figures are in `runs/r21_release30.rst`.

## Hand-off

`make handoff HANDOFF_RUN=NAME` builds the block from synthesis to the GDS and gathers in
`build/handoff/3.1/` the GDS (M1 to M7), the abstract LEF (M7 as its top
layer, pins on the long edges), the netlist and the list of tap and fill cells that it leaves out, Liberty at
SS, TT and FF, the SPEF, the constraints of both modes as SDC that reads without this
repository, and the stack set-up script with the sha256 of the kit files that it reads and
writes. It checks the gathered views and then writes `MANIFEST` with the run, the commit
and the sha256 of every file. The integration notes say how to place, connect, clock and
test the block. `RELEASE=3.0`, `2.1`, `2.0`, `1.1` or `1.0` on any of the
targets below takes that release's layout instead (`build/handoff/3.0/` with
`signoff/dolerite_dpd_v3.toml`, `build/handoff/2.1/` with
`signoff/dolerite_dpd_eco2.toml`, `build/handoff/2.0/` with `signoff/dolerite_dpd_v2.toml`,
`build/handoff/1.1/` with `signoff/dolerite_dpd_eco1.toml`, or `build/handoff/1.0/` with
`signoff/dolerite_dpd.toml`). `make check-manifest RELEASE=...` compares a rebuilt hand-off
folder with the manifest committed with that release's run (`runs/manifests/`), allowing
only the GDS's date records to differ; only a checkout of the release's own commit gives
a folder equal to its manifest (see Releases).

## Use

```
make test        # what CI runs: sign-off's lock, design, bench, coverage and mutants of
                 # release 3.1; the model's tests and the unit benches; the own checks on bad
                 # inputs; release 3.1's flow through global placement with its checks;
                 # the floorplan and scan check; equivalence; early sign-off
make v31-source  # release 3.1's source copy (build/v31/src) from rtl/, eco/, v3/ and v31/
make v3-source   # release 3.0's source copy (build/v3/src) from rtl/, eco/ and v3/
make place       # synthesis through placement and repair (build/v31/flow)
make eco         # every layout stage to the routed and repaired database
make eco1        # release 1.0's routed database, then ECO 1 on it (build/eco1/flow; not in CI)
make eco2        # release 2.0's routed database, then ECO 2 on its spares (build/eco2/flow; not in CI)
make views gds   # the GDS and the views of the release (RELEASE=3.1, 3.0, 2.1, 2.0, 1.1 or 1.0)
make handoff HANDOFF_RUN=NAME   # the checked hand-off folder with its manifest
make check-manifest # the release's hand-off folder against its committed manifest
make compare-masks  # GDS layers of two hand-offs, same or not (RELEASES="2.0 2.1")
make signoff     # the full sign-off and the project's own checks
                 # (SIGNOFF_RECORD=--record renews runs/signoff.csv)
make units       # unit benches of the shared divider, the residual's passes, the discard
                 # and release 3.1's crossing, and release 3.1's cases on release 3.0
make picture     # floorplan picture of the routed layout (2.1: ECO 2's spares marked)
make drop-map    # static drop maps of VDD and VSS from a sign-off run's IR check (DROP_DIR)
make path-report # worst paths, port budgets and crossing bounds, at SS and FF in both modes
                 # (2.1: and the worst paths through each net that ECO 2 changed)
make size-report # cells per unit as synthesized and as placed, the cells the flow added,
                 # and the spares in reach of each unit
make pin-table   # doc/pins.rst from a run's abstract, with each pin's change since the
                 # release before (3.1 against 3.0, 3.0 against 2.1, 2.0 against 1.1)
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
