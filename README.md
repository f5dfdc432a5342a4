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

![Routed block of release 1.0 (run r13, commit 640a89b), cells coloured by top-level unit, macros labelled by group](doc/images/routed.png)

North is at the top. From the west: the accumulators and the secant RAM beside the
residual and update logic, the eight reference banks in pairs with the reference capture
in their channels and align in the band below, and the forward path under the transmit
input pins between its three tap tables. Align also spreads east below the forward path,
and the observation banks sit by the south-east pins. Cells without a unit name (clock
tree, repair and scan buffers) are grey. The picture is made by `make picture`.

## Targets and results

Release 1.0 is commit 640a89b. Every figure below comes from its run r13: `make handoff`
and `make signoff SIGNOFF_RECORD=--record` from a clean checkout of that commit, then
`signoff run signoff/dolerite_dpd.toml --release`. Runs are listed in `runs/runs.rst`, and
`runs/r13_release.rst` holds the excerpts of the reports and the comparison with run r09.

| target (SS, 0.63 V, 100 C, with OCV) | required | measured, run r13 |
|---|---|---|
| core_clk setup, func | 904.224 ps, 27.2 ps uncertainty | +19.3 ps at SS (+265.0 TT, +353.8 FF) |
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
| size | about 52,000 placed cells | 100,241 at CORR_LAGS = 2 |
| power on the workload, TT | | 104.1 mW, of which 73.8 mW in the macros |

## Status

Release 1.0 is **signed off** (run r13). From a clean checkout of commit 640a89b,
`make handoff` built and checked the hand-off, `make signoff SIGNOFF_RECORD=--record` gave
SIGNOFF PASS with 28 checks passed and every own check of the project passed, and
`signoff run signoff/dolerite_dpd.toml --release` passed with nothing open (SIGNOFF PASS,
29 checks passed). `signoff/pending` is empty, and `runs/signoff.csv` holds the run's
figures. Commits after 640a89b change only
documents and run records.

The RTL was frozen at commit c9ee146. One RTL change came after the freeze, for the six
cases of the plan's second review (DR-15 to DR-20 in the design review), and the die was
redrawn after it from 442.80 x 129.60 um (3.417:1) to 447.93 x 127.98 um (3.500:1) within
the frozen area (the specification, sections Floorplan and RTL freeze).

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
- A comment in the sign-off configuration still gives the M7 straps' span of the earlier
  outline (y = 2.2 to 127.4 um, now 2.15 to 125.83 um). It changes nothing, and it waits
  for the next release run, since only documents may change after 640a89b.
- Known weaknesses of the verification and of the own checks are listed in
  `doc/verification.rst`, among them an ENABLE change during a capture, which is not
  refused.

## Hand-off

`make handoff HANDOFF_RUN=NAME` builds the block from synthesis to the GDS and gathers in
`build/handoff/` the GDS (M1 to M7), the abstract LEF (M7 as its top layer, pins on the
long edges), the netlist and the list of tap and fill cells that it leaves out, Liberty at
SS, TT and FF, the SPEF, the constraints of both modes as SDC that reads without this
repository, and the stack set-up script with the sha256 of the kit files that it reads and
writes. It checks the gathered views and then writes `MANIFEST` with the run, the commit
and the sha256 of every file. The integration notes say how to place, connect, clock and
test the block.

## Use

```
make test        # what CI runs: sign-off's lock, design, bench, coverage and mutants; the
                 # model's tests; the own checks on bad inputs; the flow through global
                 # placement with its checks; the floorplan check; equivalence; early sign-off
make place       # synthesis through placement and repair
make views gds   # clock trees, routing, ECO, the GDS and the views
make handoff HANDOFF_RUN=NAME   # the checked hand-off folder with its manifest
make signoff     # the full sign-off and the project's own checks
                 # (SIGNOFF_RECORD=--record renews runs/signoff.csv)
make picture     # floorplan picture of the routed layout
make path-report # worst paths, port budgets and crossing bounds, at SS and FF in both modes
make size-report # cells per unit as synthesized and as placed, and the cells the flow added
```

`build/` holds every result and is rebuilt from the committed files. A stage reruns when the
content of its inputs changes.

## Tools

The flow needs the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD, KLayout with its Python module and NumPy for pictures
and the GDS, Verilator, Yosys, Python 3, Tcl, GNU make, the ASAP7 kit with its flow platform
under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.
