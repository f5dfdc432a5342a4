# Dolerite-DPD

Dolerite-DPD is the predistortion adapter of one transmit chain. It applies a three-tap
lookup-table memory polynomial to the transmit stream at 1105.92 MHz, one complex sample a
cycle with a fixed latency of 14 cycles, and adapts its tables from a subsampled
observation of the PA output (matched-filter alignment, loop gain, per-bin secant update,
swap at a frame boundary). The block is closed flat on ASAP7 with M1 to M7 only, with 17
SRAM macros. The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Routed block, run r04](doc/images/routed.png)

The strip is 442.8 um wide and 129.6 um high. North, from the west: the accumulators and the
secant RAM, the eight reference banks in pairs, and the forward-path column with its
three tap tables. The observation banks sit by the south-east pins.

## Targets and results

| target (SS, 0.63 V, 100 C, 5% OCV) | required | measured | run |
|---|---|---|---|
| core_clk setup | 904.224 ps, 27.2 ps uncertainty | WNS +24.4 ps at placement; +21.2 ps after route (own extraction) | r02, r03 |
| obs_clk and apb_clk setup | 5425.347 ps, 10 ns | WNS +2,479 ps and +2,972 ps at placement | r02 |
| hold at FF | 8 ps uncertainty | WNS +12.1 ps after route (own extraction) | r03 |
| transmit latency | at most 14 cycles, fixed | 14 on every sample | bench, workload |
| iteration | at most 60,000 cycles | 56,133 | bench, workload |
| forward throughput | one sample a cycle | 1.0 | bench, workload |
| SLVT share | at most 32% of cells | 7.3% | r02 |
| utilization at the floorplan | 50% | 50.0% (53.1% after repair) | r02 |
| scan | chains of at most 500 flops | 32 chains, at most 444 flops | r02 |
| grid track share, M4 to M7 | at most 25% | at most 17.7% (M6) | r03 |
| GDS layers | nothing on M8, M9, V7, V8 | none | r03 |
| static IR drop | at most 3% per rail | not yet measured by sign-off | |
| size | about 52,000 placed cells | 91,358 at CORR_LAGS = 2 | r02 |

Runs are listed in `runs/runs.rst`, each with its commit. The bench figures come from
`signoff run signoff/dolerite_dpd.toml --only design,bench` at the commit of this README.

## Status

The block is **not signed off**. At this commit the RTL is complete at full size with all
17 macros, its bench passes in all twelve runs with mutants, and the block is placed on its
designed floorplan with core_clk met at SS. Routing, the GDS and the full sign-off run are
in progress. Open items stand in `signoff/pending`.

## Use

```
make test        # what CI runs: sign-off's lock, design, bench and mutants; the model's
                 # unit tests; the stack set-up test; the flow through global placement
                 # with its checks; the floorplan check; equivalence; early sign-off
make place       # synthesis through placement and repair
make route       # clock trees and routing, after make place
```

`build/` holds every result and is rebuilt from the committed files. A stage reruns when the
content of its inputs changes.

## Tools

The flow needs the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures and the GDS, Verilator,
Python 3, Tcl, GNU make, the ASAP7 kit with its flow platform under `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off.
