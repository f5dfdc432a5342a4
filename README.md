# Dolerite-DPD

Dolerite-DPD is the predistortion adapter of one transmit chain. It applies a three-tap
lookup-table memory polynomial to the transmit stream at 1105.92 MHz, one complex sample a
cycle with a fixed latency of 14 cycles, and adapts its tables from a subsampled
observation of the PA output (matched-filter alignment, loop gain, per-bin secant update,
swap at a frame boundary). The block is closed flat on ASAP7 with M1 to M7 only, with 17
SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and the verification
in `doc/verification.rst`.

![Routed block, run r04](doc/images/routed.png)

The strip is 442.8 um wide and 129.6 um high. North, from the west: the accumulators and the
secant RAM, the eight reference banks in pairs, and the forward-path column with its
three tap tables. The observation banks sit by the south-east pins.

## Targets and results

Sign-off figures come from the full run r05 on the layout of r04, and from the partial runs
r06 and r07 on the final layout at this commit. Runs are listed in `runs/runs.rst`.

| target (SS, 0.63 V, 100 C, 5% OCV) | required | measured | run |
|---|---|---|---|
| core_clk setup, func | 904.224 ps, 27.2 ps uncertainty | +21.9 ps at SS | r06 |
| hold, func, SS and FF | 8 ps uncertainty | +31.0 ps at SS, +11.8 ps at FF | r06 |
| shift mode, setup and hold | 10 ns | setup +186.4 ps; hold -1.2 ps at FF on one of 29,777 endpoints (open) | r06 |
| slew, capacitance, port buffers | Liberty and SDC limits | one pin at 322 ps against 320 ps of slew (open); all else passes | r06 |
| transmit latency | at most 14 cycles, fixed | 14 on every sample | r05 (bench) |
| iteration | at most 60,000 cycles | 56,133 | r05 (bench) |
| forward throughput | one sample a cycle | 1.0 | r05 (bench) |
| SLVT share | at most 32% of cells | 7.4% | r05 |
| utilization at the floorplan | 50% | 50.0% (53.7% final) | r05 |
| scan | chains of at most 500 flops | 32 chains, at most 444 flops, all shift | r05, r06 |
| grid track share, M4 to M7 | at most 25% | at most 17.7% (M6), M7 12.5% | r06 |
| static IR drop | at most 3% per rail | VDD 2.96%, VSS 3.08% (open) | r07 |
| GDS layers | nothing on M8, M9, V7, V8 | none | r05, r06 |
| DRC, LVS | kit deck, no class beyond a stock block's | pass, pass | r05 |
| size | about 52,000 placed cells | 99,645 at CORR_LAGS = 2 | r05 |

## Status

The block is **not signed off**. The RTL is frozen at commit c9ee146 with the outline fixed
at 442.80 by 129.60 um (57,387 um2) and 49.9% utilization at the floorplan. The first full
sign-off (r05) passed 22 checks, DRC and LVS among them, and failed seven. Each failure has
a fix in the flow, the constraints or the configuration since then, checked by the partial
runs r06 and r07 on the final layout. No full sign-off has run on the final layout yet.
Open items stand in `signoff/pending`. The size is 99,645 placed cells against the
planned 52,000, because no accepted value of CORR_LAGS comes nearer (run r02).

## Use

```
make test        # what CI runs: sign-off's lock, design, bench, coverage and mutants; the
                 # model's tests; the own checks on bad inputs; the flow through global
                 # placement with its checks; the floorplan check; equivalence; early sign-off
make place       # synthesis through placement and repair
make views gds   # clock trees, routing, ECO, the GDS and the hand-off views
make signoff     # the full sign-off and the project's own checks
```

`build/` holds every result and is rebuilt from the committed files. A stage reruns when the
content of its inputs changes. The hand-off views are written to `build/flow/views/`
(abstract LEF with M7 as its top layer, Liberty at SS, TT and FF, netlist, SPEF, SDC) and
the GDS to `build/flow/final.gds`.

## Tools

The flow needs the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures and the GDS, Verilator,
Icarus Verilog, Yosys, Python 3, Tcl, GNU make, the ASAP7 kit with its flow platform under
`$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.
