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

![Routed block of release 1.1 (run r15, commit d5288c6), cells coloured by top-level unit, macros labelled by group](doc/images/routed.png)

North is at the top. From the west: the accumulators and the secant RAM beside the
residual and update logic, the eight reference banks in pairs with the reference capture
in their channels and align in the band below, and the forward path under the transmit
input pins between its three tap tables. Align also spreads east below the forward path,
and the observation banks sit by the south-east pins. Cells without a unit name (clock
tree, repair and scan buffers, and ECO 1's gates) are grey. In a release 2.0 picture each
spare group is a bright green box, drawn a little larger than the group so that it shows at
this width. The picture is made by `make picture`.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 1.1 | d5288c6 | r15 | release 1.0 with ECO 1: an iteration whose capture sees CTRL.ENABLE low ends with error code 7 and learns nothing |
| 1.0 | 640a89b | r13 | the block as first handed off |

ECO 1 is a functional ECO on release 1.0's routed database (the specification, sections
ENABLE during an iteration and Release 1.1). The patch in `eco/` changes the sequencer
and the bench, `make eco1` applies it to release 1.0's layout, and
`signoff/dolerite_dpd_eco1.toml` signs it off with a frozen check against release 1.0.
It added 36 cells (one of them a flop, outside the scan chains), removed 18, and moved or
resized no cell and changed no pin. The abstract LEF is release 1.0's byte for byte, so the
chip's floorplan stands. The interface specification gives code 7 in its register and
error tables.

## Targets and results

Every figure below comes from run r15 of release 1.1: `make handoff` and
`make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit d5288c6, then
`signoff run signoff/dolerite_dpd_eco1.toml --release`. Runs are listed in
`runs/runs.rst`, `runs/r15_release11.rst` holds the excerpts of the reports and the
comparison with release 1.0's run r13, and `runs/r14_eco1.rst` the ECO stage.

| target (SS, 0.63 V, 100 C, with OCV) | required | measured, run r15 |
|---|---|---|
| core_clk setup, func | 904.224 ps, 27.2 ps uncertainty | +19.2 ps at SS (+265.0 TT, +353.7 FF) |
| hold, func and shift | 8 ps uncertainty, at SS and FF | +34.1 ps at SS, +12.3 ps at FF |
| scan shift at 100 MHz | 10 ns | setup +170.7 ps at SS |
| slew and capacitance | Liberty and SDC limits | no pin over, every corner and mode |
| transmit latency | at most 14 cycles, fixed | 14 on every sample (bench) |
| iteration | at most 60,000 cycles | 56,133 (bench) |
| forward throughput | one sample a cycle | 1.0 (bench) |
| outline | 3.5:1 strip, die at most 57,387 um2 | 447.93 x 127.98 um, 3.500:1, 57,326 um2 |
| utilization | 50% at the floorplan | 50.0% (53.8% placed) |
| SLVT share | at most 32% of cells | 8.0% |
| scan | chains of at most 500 flops | 32 chains, at most 445 flops, every bit shifts, all known after reset |
| grid track share, M4 to M7 | at most 25% | 1.4%, 15.5%, 23.5%, 12.5% |
| static IR drop | at most 3% per rail | VDD 2.80% (19.6 mV), VSS 2.57% |
| GDS layers | nothing on M8, M9, V7, V8 | none |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations on 117 of 585 windows; 0 opens, 0 shorts |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 98.6% and 97.7%; 28 of 30 and 16 of 20 |
| ECO 1 | nothing of release 1.0 moved; no more cells than the patch needs | 0 moved, 36 added, 18 removed; pins, outline, clock tree kept |
| size | about 52,000 placed cells | 100,259 at CORR_LAGS = 2 |
| power on the workload, TT | | 104.1 mW, of which 73.8 mW in the macros |

## Status

Release 1.1 is **signed off** (run r15). From a clean checkout of commit d5288c6,
`make handoff` built release 1.0's layout, applied ECO 1 and built and checked the
hand-off, `make signoff SIGNOFF_RECORD=--record` gave SIGNOFF PASS with 29 checks passed
and every own check of the project passed on the ECO's netlist and layout, and
`signoff run signoff/dolerite_dpd_eco1.toml --release` passed with nothing open.
`signoff/pending` is empty, and `runs/signoff.csv` holds the figures of both releases.
Commits after d5288c6 change only documents and run records.

Release 1.0 stays as it was signed off in run r13 (commit 640a89b). Its RTL, bench and
flow are unchanged, make still rebuilds its database, and `RELEASE=1.0` selects it for the
views, the hand-off and sign-off. In run r15, from the same checkout of d5288c6,
`make handoff RELEASE=1.0` gave release 1.0's files again (the GDS apart from its header
dates) and `make signoff RELEASE=1.0` gave SIGNOFF PASS with its recorded figures and every
own check. CI runs sign-off's lock, design, bench, coverage and mutants on both releases.

The RTL was frozen at commit c9ee146. One RTL change came after the freeze, for the six
cases of the plan's second review (DR-15 to DR-20 in the design review), and the die was
redrawn after it from 442.80 x 129.60 um (3.417:1) to 447.93 x 127.98 um (3.500:1) within
the frozen area (the specification, sections Floorplan and RTL freeze). ECO 1 is the only
change since release 1.0.

Open points:
- The size is about 100,000 placed cells against the plan's 52,000. No accepted value of
  CORR_LAGS comes nearer (the specification, section Size).
- The macros have typical-only timing views, so their paths and power are estimates. One
  RC rule set serves every corner.
- DRC runs on a sample of the die's windows, and LVS traces the metal to the cells' pins
  without device extraction, because the kit has no LVS deck.
- The block's static drop takes 2.80% of the rail's 3%, which leaves the chip's grid
  0.2% up to the feed points (the integration notes, section Power).
- The forward path is placed without a fence, so it sits under the transmit input pins and
  not in a column down to the output pins. A fenced column cost wire and routability (run
  r10).
- tx_out_tvalid stands 35 um west of tx_out_tdata on the south edge, below frame_strobe.
  ECO 1 keeps the pins, so if the converter interface wants the valid bit beside its data,
  that waits for the next full layout (the integration notes, section Pins).
- ECO 1's flop is outside the scan chains, so the few faults on its own input cone are not
  observed directly in test (the specification, section Release 1.1).
- Known weaknesses of the verification and of the own checks are listed in
  `doc/verification.rst`, among them the edges of the ENABLE window, which only the
  model's tests reach.

## Hand-off

`make handoff HANDOFF_RUN=NAME` builds the block from synthesis to the GDS, applies ECO 1,
and gathers in `build/handoff/1.1/` the GDS (M1 to M7), the abstract LEF (M7 as its top
layer, pins on the long edges), the netlist and the list of tap and fill cells that it leaves out, Liberty at
SS, TT and FF, the SPEF, the constraints of both modes as SDC that reads without this
repository, and the stack set-up script with the sha256 of the kit files that it reads and
writes. It checks the gathered views and then writes `MANIFEST` with the run, the commit
and the sha256 of every file. The integration notes say how to place, connect, clock and
test the block. `RELEASE=1.0` on any of the targets below takes release 1.0's layout
instead (`build/handoff/1.0/`, `signoff/dolerite_dpd.toml`).

## Use

```
make test        # what CI runs: sign-off's lock, design, bench, coverage and mutants of
                 # release 1.0 and of ECO 1's patched copy; the model's tests; the own checks
                 # and the ECO scripts on bad inputs; the flow through global placement with
                 # its checks; the floorplan check; equivalence; early sign-off
make place       # synthesis through placement and repair
make eco1        # release 1.0's routed database, then ECO 1 on it (build/eco1/flow)
make views gds   # the GDS and the views of the release (RELEASE=1.1, or 1.0)
make handoff HANDOFF_RUN=NAME   # the checked hand-off folder with its manifest
make signoff     # the full sign-off and the project's own checks
                 # (SIGNOFF_RECORD=--record renews runs/signoff.csv)
make picture     # floorplan picture of the routed layout
make drop-map    # static drop maps of VDD and VSS from a sign-off run's IR check (DROP_DIR)
make path-report # worst paths, port budgets and crossing bounds, at SS and FF in both modes
make size-report # cells per unit as synthesized and as placed, and the cells the flow added
```

`build/` holds every result and is rebuilt from the committed files. A stage reruns when the
content of its inputs changes.

## Tools

The flow needs the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD, KLayout with its Python module and NumPy for pictures
and the GDS, Verilator, Yosys, Python 3, Tcl, GNU make, GNU patch (for the ECO), the
ASAP7 kit with its flow platform under `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off.
