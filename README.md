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

![Routed block of release 3.0 (run r21, commit 7ab6995), cells coloured by top-level unit, spare groups in green boxes, macros labelled by group](doc/images/routed_3.0.png)

North is at the top. From the west: the accumulators and the secant RAM beside the update
and most of the residual, the eight reference banks in pairs with the reference capture in
their channels and align in the band below, and the forward path under the transmit input
pins. Two tap tables stand west of the forward path on the feed rows at 62 and 22 um, the
third east of it on the row at 62 um, and align and the gain fill the east half below the
forward path. The observation banks stand stacked on the fed strap pair at 370 and 375 um,
with the observation logic and pins east of them. Cells without a unit name (clock tree,
repair and scan buffers) are grey, and each spare group is a bright green box, drawn a
little larger than the group so that it shows at this width. The picture is made by `make
picture`; release 2.1's is `doc/images/routed_2.1.png`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 3.0 | 7ab6995 | r21 | a derivative with release 2.1's function at every port and register, less logic and a smaller outline: the residual in three passes over one datapath, one divider pair in the update, fewer flow cells, feed points on three rows |
| 2.1 | d940d3b | r19 | release 2.0 with ECO 2, made with its spare cells on the masks M1 to M4 and V1 to V3 only: CTRL.DISCARD drops an update that waits for its swap |
| 2.0 | 09f2e87 | r18 | a second layout of release 1.1's design: 2.0% of static drop left to the block, spare cells for metal-only ECOs, every bus in index order |
| 1.1 | d5288c6 | r15 | release 1.0 with ECO 1: an iteration whose capture sees CTRL.ENABLE low ends with error code 7 and learns nothing |
| 1.0 | 640a89b | r13 | the block as first handed off |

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
named in `v3.mk`. `rtl/` and `eco/` stay as released, so `RELEASE=2.1`, `2.0`, `1.1` and
`1.0` still build and sign off the earlier releases from the same checkout.

Release 2.1 is release 2.0's routed database with ECO 2, a metal-only change that adds
CTRL.DISCARD (the specification, section ECO 2 and release 2.1). Release 2.0 is a second
layout of release 1.1's design with 2.0% of drop left to the block, spare cells and every
bus in index order. ECO 1 (release 1.1) is a functional ECO on release 1.0's routed
database. Their records are `runs/r19_release21.rst`, `runs/r18_release.rst` and
`runs/r15_release11.rst`.

## Targets and results

Every figure below comes from run r21, the release run of release 3.0: `make handoff` and
`make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit 7ab6995. Runs are
listed in `runs/runs.rst`. `runs/r21_release30.rst` holds the release run, the excerpts of
the reports and the comparison with release 2.1's run r19, and `runs/r20_release30_layout.rst`
the development of release 3.0 (first synthesis, flow cells, outline, drop trials).

| target (SS, 0.63 V, 100 C, with OCV) | required | measured, run r21 |
|---|---|---|
| core_clk setup, func | 904.224 ps, 27.2 ps uncertainty | +25.5 ps at SS (+245.3 TT, +319.2 FF) |
| hold, func and shift | 8 ps uncertainty, at SS and FF | +26.7 ps at SS, +5.8 ps at FF |
| scan shift at 100 MHz | 10 ns | setup +190.7 ps at SS (the request crossing's bound of one core_clk period) |
| slew and capacitance | Liberty and SDC limits | no pin over, every corner and mode |
| transmit latency | at most 14 cycles, fixed | 14 on every sample (bench) |
| iteration | at most 60,000 cycles | 58,244 (bench) |
| forward throughput | one sample a cycle | 1.0 (bench) |
| outline | 3.5:1 strip, die at most the frozen 53,759 um2 | 433.78 x 123.93 um, 3.500:1, 53,758.6 um2 |
| utilization | 50% at the floorplan | 49.9%, 50.3% with the spares (53.7% placed) |
| SLVT share | at most 32% of cells | 8.5% |
| scan | chains of at most 500 flops | 32 chains, 12,205 flops (56 spares), at most 387 a chain, every bit shifts, all known after reset |
| grid track share, M4 to M7 | at most 25% | 3.3%, 24.4%, 23.7%, 18.7% |
| static IR drop | at most 3% per rail; block's goal 2.0% | VDD 1.76% (12.3 mV), VSS 1.80% (12.6 mV) |
| spare cells | ECO 1's remap (108) and ECO 2's map (8) with half again as margin within 30 um of every unit | 56 groups, 2,576 cells; at least 6 groups (78 INV for 63 needed) in reach of every unit |
| pins | every bus in index order | bit 0 west, valid bits beside their data (floorplan check) |
| GDS layers | nothing on M8, M9, V7, V8 | none |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations; 0 opens in 84,303 nets, 0 shorts |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.6% and 97.7%; 27 of 30 and 18 of 20 |
| size | at most 90,000 placed cells of the design, 93,000 with spares | 82,264 and 84,840 at CORR_LAGS = 2 |
| power on the workload, TT | | 104.4 mW, of which 74.2 mW in the macros |

## Status

Release 3.1, the repair of release 3.0's crossings, STATUS and RESULT registers, shift-mode
timing and grid track share, is in development and not signed off. Its RTL (`v31/rtl/`), bench
cases (`v31/bench.patch`, `tests/cases/unit_cfg_sync_tb.sv`), grid and constraints are committed.
The full sign-off of its layout at commit 4a7c52e (`make signoff RELEASE=3.1`, development run
r22, not recorded) passed every check but two: crossings, whose shift-mode search found the
clock gates' SE pins forced to 0 against the scan enable tree's 1, which commit 777040a mends
(sign-off's crossing, SDC, constraint, clock and exception checks then passed on that layout),
and the record, since `runs/signoff.csv` has no row for release 3.1 yet. Its goals passed,
the 2.0% drop among them. The layout has not been rebuilt and signed off with the constraints
of commit 777040a, there is no hand-off, manifest or release run of 3.1, and the figures
below are still release 3.0's. `make test` and CI now run on release 3.1's configuration.

Release 3.0:

Release 3.0 is released at commit 7ab6995 with run r21 (`runs/r21_release30.rst`). From a
clean checkout of that commit beside the locked files, `make handoff` built release 3.0
and gathered its hand-off (`runs/manifests/3.0.manifest`), and `make signoff
SIGNOFF_RECORD=--record` gave SIGNOFF PASS with 29 checks passed, the goals of the cell
count, the frozen die area and the 2.0% drop and both planted faults among them, and every
own check passed (the scan shift of all 32 chains, the reset X runs, the SLVT share, the
grid share, no shape above M7, the floorplan check and the clock report). The record that it
wrote left `runs/signoff.csv` as committed, and `signoff run signoff/dolerite_dpd_v3.toml
--release` from a second clean checkout of the same commit gave SIGNOFF PASS with 30 checks
passed, the record (19 of 19 items) among them, with nothing open. In the first checkout
`make signoff RELEASE=2.1`
gave SIGNOFF PASS with 30 checks passed, release 2.1's record among them, and the hand-offs
of releases 2.1, 2.0, 1.1 and 1.0 each equalled their manifest, the GDS but for its date
records. Releases 1.0, 1.1 and 2.0 were not signed off again in run r21. `signoff/pending`
is empty. Commits after 7ab6995 change only documents, tool notes and run records.

CI runs sign-off's lock, design, bench, coverage and mutants on release 3.0's configuration,
the model's tests and the unit benches, the own checks' and ECO scripts' refusals, release
3.0's flow through global placement with its checks, the floorplan and scan check,
equivalence and early sign-off. `.ci/run` with an empty home on a fresh clone of commit
8a163ff passed in 8 min 42 s with nothing beside it. Releases 2.1, 2.0, 1.1 and 1.0 are
rebuilt and signed off outside CI.

Release 3.0's RTL was frozen at commit bd93d20, and no RTL change came after it; the
outline was fixed from that commit's synthesis.

Against release 2.1 (run r19) some figures are worse, each with its cause in the run
record: hold at FF (+5.8 ps against +13.4, because hold repair no longer pads ends that
meet its margin), the tx_in port's setup (+111.6 ps against +163.4, two INVx1 that the
repair stage put between the port buffer and the input register), VSS drop (1.80% against
1.76%, with 33 feed points of each net where there were 44), and the iteration's length
(58,244 cycles against 56,133, from the two added residual passes).

Open points:
- The size is about 85,000 placed cells against the plan's 52,000. No accepted value of
  CORR_LAGS comes nearer (the specification, sections Size and Size of release 3.0).
- The spares are 2,576 cells, about 3% of the placed cells where the plan expected about
  1%, and they take the floorplan's utilization from 49.9% to 50.3%.
- The macros have typical-only timing views, so their paths and power are estimates. One
  RC rule set serves every corner.
- DRC runs on a sample of the die's windows, and LVS traces the metal to the cells' pins
  without device extraction, because the kit has no LVS deck.
- The forward path is placed without a fence (run r10).
- The scan enable tree's leaves of 32 pins were kept; wider leaves would save about 238
  cells but were not tried.
- Known weaknesses of the verification and of the own checks are listed in
  `doc/verification.rst`.

## Hand-off

`make handoff HANDOFF_RUN=NAME` builds the block from synthesis to the GDS and gathers in
`build/handoff/3.0/` the GDS (M1 to M7), the abstract LEF (M7 as its top
layer, pins on the long edges), the netlist and the list of tap and fill cells that it leaves out, Liberty at
SS, TT and FF, the SPEF, the constraints of both modes as SDC that reads without this
repository, and the stack set-up script with the sha256 of the kit files that it reads and
writes. It checks the gathered views and then writes `MANIFEST` with the run, the commit
and the sha256 of every file. The integration notes say how to place, connect, clock and
test the block. `RELEASE=2.1`, `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` on any of the
targets below takes that release's layout instead (`build/handoff/2.1/` with
`signoff/dolerite_dpd_eco2.toml`, `build/handoff/2.0/` with `signoff/dolerite_dpd_v2.toml`,
`build/handoff/1.1/` with `signoff/dolerite_dpd_eco1.toml`, or `build/handoff/1.0/` with
`signoff/dolerite_dpd.toml`). `make check-manifest RELEASE=...` compares a rebuilt hand-off
folder with the manifest committed with that release's run (`runs/manifests/`), allowing
only the GDS's date records to differ.

## Use

```
make test        # what CI runs: sign-off's lock, design, bench, coverage and mutants of
                 # release 3.0; the model's tests and the unit benches; the own checks and the
                 # ECO scripts on bad inputs; release 3.0's flow through global placement with
                 # its checks; the floorplan and scan check; equivalence; early sign-off
make v3-source   # release 3.0's source copy (build/v3/src) from rtl/, eco/ and v3/
make place       # synthesis through placement and repair (build/v3/flow)
make eco1        # release 1.0's routed database, then ECO 1 on it (build/eco1/flow)
make eco2        # release 2.0's routed database, then ECO 2 on its spares (build/eco2/flow)
make views gds   # the GDS and the views of the release (RELEASE=3.0, 2.1, 2.0, 1.1 or 1.0)
make handoff HANDOFF_RUN=NAME   # the checked hand-off folder with its manifest
make check-manifest # the release's hand-off folder against its committed manifest
make compare-masks  # GDS layers of two hand-offs, same or not (RELEASES="2.0 2.1")
make signoff     # the full sign-off and the project's own checks
                 # (SIGNOFF_RECORD=--record renews runs/signoff.csv)
make units       # unit benches of the shared divider, the residual's passes and the discard
make picture     # floorplan picture of the routed layout (2.1: ECO 2's spares marked)
make drop-map    # static drop maps of VDD and VSS from a sign-off run's IR check (DROP_DIR)
make path-report # worst paths, port budgets and crossing bounds, at SS and FF in both modes
                 # (2.1: and the worst paths through each net that ECO 2 changed)
make size-report # cells per unit as synthesized and as placed, the cells the flow added,
                 # and the spares in reach of each unit
make pin-table   # doc/pins.rst from a run's abstract, with each pin's change since the
                 # release before (3.0 against 2.1, 2.0 against 1.1)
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
