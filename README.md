# Dolerite-DPD

Dolerite-DPD is the predistortion adapter of one transmit chain. It applies a three-tap
lookup-table memory polynomial to the transmit stream at 1105.92 MHz, one complex sample a
cycle with a fixed latency of 14 cycles, and adapts its tables from a subsampled
observation of the PA output (matched-filter alignment, loop gain, per-bin secant update,
swap at a frame boundary). The block is closed flat on ASAP7 with M1 to M7 only, with 17
SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and the verification
in `doc/verification.rst`.

![Routed block built from commit 0375c26 on the 447.93 x 127.98 um outline, before its sign-off run, with the cells coloured by top-level unit and the macros labelled by group](doc/images/routed.png)

The strip is 447.93 um wide and 127.98 um high, with north at the top. Each pixel takes the
colour of the top-level unit with the most cell area there, and cells without a unit name
(clock tree, repair and scan buffers) are grey. North, from the west: the accumulators and
the secant RAM beside the residual and update logic, the eight reference banks in pairs with
the reference capture in their channels and align in the band below, and the forward path
under the transmit input pins with its tap tables. In this build align also fills the
south-east below the forward path, and the observation banks sit by the south-east pins.
The picture is made by `make picture` (`scripts/layout_picture.py`) from
`build/flow/final.def`.

## Targets and results

Sign-off figures come from the full run r09, `make signoff` from a clean checkout of
commit bc926f2 (layout of run r08). Runs are listed in `runs/runs.rst`.

| target (SS, 0.63 V, 100 C, 5% OCV) | required | measured | run |
|---|---|---|---|
| core_clk setup, func | 904.224 ps, 27.2 ps uncertainty | +17.4 ps at SS | r09 |
| hold, func, SS and FF | 8 ps uncertainty | +31.3 ps at SS, +12.7 ps at FF | r09 |
| shift mode, setup and hold | 10 ns | setup +187.5 ps at SS, hold passes at SS, TT and FF | r09 |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | r09 |
| transmit latency | at most 14 cycles, fixed | 14 on every sample | r09 (bench) |
| iteration | at most 60,000 cycles | 56,133 | r09 (bench) |
| forward throughput | one sample a cycle | 1.0 | r09 (bench) |
| SLVT share | at most 32% of cells | 6.9% | r08 |
| utilization at the floorplan | 50% | 49.9% | r08 |
| scan | chains of at most 500 flops | 32 chains, at most 445 flops, all shift, all known after reset | r08 |
| grid track share, M4 to M7 | at most 25% | M4 1.4%, M5 15.5%, M6 23.6%, M7 12.5% | r08 |
| static IR drop | at most 3% per rail | 2.71% (19.0 mV) | r09 |
| GDS layers | nothing on M8, M9, V7, V8 | none | r08 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 violations, LVS pass | r09 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 98.6% and 97.7%; 28 of 30 and 16 of 20 | r09 |
| size | about 52,000 placed cells | 100,979 at CORR_LAGS = 2 | r08 |

Short excerpts of the sign-off report are in `runs/r09_full_signoff.rst`.

## Status

The block is **signed off**: `make signoff` from a clean checkout of commit bc926f2 gave
SIGNOFF PASS with 27 checks passed and every own check of the project passed (run r09),
and `signoff/pending` is empty. The run's figures are recorded in `runs/signoff.csv`.

The RTL was frozen at commit c9ee146 with the outline fixed at 442.80 by 129.60 um
(57,387 um2) and 49.9% utilization at the floorplan. One change came after the freeze, for
the six cases of the plan's second review (DR-15 to DR-20 in the design review): the fixed
step where F equals F_prev, errors 5 and 6 for a gap in either stream and for an
observation deadline, the register defaults in the core after an APB reset, and the
refusal of ENV_SHIFT and table writes during an iteration. The outline did not change.

Open points: the size is 100,979 placed cells against the planned 52,000, because no
accepted value of CORR_LAGS comes nearer (run r02). The macros' timing and power are
typical-only estimates, and DRC ran on a fifth of the die's windows, as sign-off samples
them. Known weaknesses of the verification, among them an ENABLE change during a capture,
are listed in `doc/verification.rst`.

## Use

```
make test        # what CI runs: sign-off's lock, design, bench, coverage and mutants; the
                 # model's tests; the own checks on bad inputs; the flow through global
                 # placement with its checks; the floorplan check; equivalence; early sign-off
make place       # synthesis through placement and repair
make views gds   # clock trees, routing, ECO, the GDS and the hand-off views
make handoff HANDOFF_RUN=r10   # the hand-off folder for chip integration, checked, with its manifest
make signoff     # the full sign-off and the project's own checks
                 # (SIGNOFF_RECORD=--record renews runs/signoff.csv)
make picture     # floorplan picture of the routed layout
make path-report # worst paths, port budgets and crossing bounds of the routed layout,
                 # at SS and FF in both modes
make size-report # cells per unit as synthesized and as placed, and the cells the flow added
```

`build/` holds every result and is rebuilt from the committed files. A stage reruns when the
content of its inputs changes. The hand-off views are written to `build/flow/views/`
(abstract LEF with M7 as its top layer, Liberty at SS, TT and FF, netlist, SPEF, SDC) and
the GDS to `build/flow/final.gds`. `make handoff` gathers them in `build/handoff/` with the
constraints of both modes in plain SDC, the stack set-up script with the sha256 of the kit
files it reads and writes, and the list of tap and fill cells that the netlist leaves out.
It checks the gathered files and then writes `MANIFEST` with the run, the commit and the
sha256 of every file.

## Tools

The flow needs the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD, KLayout with its Python module and NumPy for pictures
and the GDS, Verilator, Yosys, Python 3, Tcl, GNU make, the ASAP7 kit with its
flow platform under `$FLOW_HOME`, and the installed `signoff` command, which is the project's
sign-off.
