============
Verification
============

The RTL is checked against the specification at three levels: a bit-exact reference model
in Python with its own unit tests, a self-checking top-level testbench with its own
SystemVerilog reference, and the project's checks of the netlists. The testbench was
written from the specification and the interface specification, apart from the RTL.

Reference model
===============

``model/dpd_model.py`` computes the forward path and one adaptation iteration with every
intermediate value. ``model/gen_vectors.py`` writes the cases in ``tests/cases/``, whose
formats are described there. ``python3 model/test_model.py`` runs 20 unit tests, among
them the one-bin linear case of DR-2 (a fixed step from 1.0 to 1.03125, then a secant step
to exactly 1.25), equal residuals taking the fixed step, a muted observation ending with
error 2, and identity tables returning the input.

Testbench
=========

``tb/dolerite_dpd_tb.sv`` drives the ports only. A behavioural PA (``tb/pa_model.sv``,
compression, phase shift, one memory tap, a loop delay in quarter samples) closes the loop
from tx_out to obs_tdata on obs_clk. ``tb/dpd_reference.sv`` is the bench's own bit-exact
reference of the forward path and of an iteration, checked offline against the model's
iteration vectors. tx_out_tvalid is checked in every cycle, tx_out_tdata on every valid
cycle, every APB access for its wait state, PSLVERR and read data, and irq in every APB
cycle.

============== ==========================================================================
run            what it covers
============== ==========================================================================
workload       two iterations of continuous traffic, FIGURE latency_cycles,
               iteration_cycles and forward_samples_per_cycle
forward        the model's forward vectors over APB, gaps in tvalid, ENV_SHIFT 0, 21
               and 31, ENABLE low
align_d0       d at 0 (DR-1, DR-9), and a constant sample through a loop gain of exactly
               1 + j, which must give d 0, p 0 and G exactly 1 + j
align_d32      d at 32 with a fractional delay, p = 3
align_d63      d at 63, ENABLE low through an iteration, a true lag of 65
secant         three iterations with the residual falling each time (DR-2)
muted          muted observation (error 2), noise with gaps (error 3), a loop gain that
               saturates both parts of G, tables unchanged afterwards (DR-5)
swap           the strobe's sample is the first of the new table (DR-7), START refused
               while the swap is pending, an APB reset while SWAPPED crosses
backtoback     three iterations back to back, exactly equal residuals, a saturating
               secant ratio (DR-8, DR-5)
resets_core    core reset in the coarse search with a table write in flight and another
               in the first cycle after (DR-3, DR-6), and while idle
resets_obs_apb observation reset idle and mid-capture (error 4), APB reset mid-iteration
               with an access in the first cycle after, obs_clk off phase and 0.04% slow
apb            wait states, byte strobes, read-only writes, unmapped addresses, table read
               and partial table write, START while busy, accesses during core reset and
               initialisation, back-to-back transfers (DR-13)
============== ==========================================================================

All twelve runs take about 10 s in Verilator. The same runs pass in the four-state
simulator (``make sim``).

Coverage and mutants
====================

Sign-off's coverage check gives 98.6% of the RTL's lines and 97.7% of its branches. What
is not reached is mostly the default arm of state machines and a few races in the
handshakes (``cfg_sync`` lines 182, 288, 300 and 480), and the saturation of the
accumulators and of e.

The mutant check catches 27 of 30 mutants over all modules and 16 of 20 in control logic,
against bars of 26 and 14. The survivors of this draw were each traced by hand, and we
found no stimulus at the ports that shows them:

=================================== ======================================================
survivor                            why no port shows it
=================================== ======================================================
adapt_ctrl ref_done_seen stuck at 1 the reference capture always ends before the
                                    snapshot pipeline is idle, which ends the capture
bank 7 clock inverted               a zero-delay simulation sees it only for two reads of
                                    one bank at different words in consecutive cycles,
                                    which the read order never makes
cfg_sync event_ack reset value      only matters while a core reset is carried across,
                                    when no event can be pending
update divider step count and reset that divider's done is not used and its quotient is
                                    read only when the other divider finishes
align peak limit 16 to 18           the fine passes only make phases 0 to 15
peak_search mag_q load condition    the value is first used one step after either load
=================================== ======================================================

These stay listed as survivors. A netlist simulation with delays, which the project does
not run, would be needed for the bank clock.

Netlist checks
==============

============================ ================================================================
check                        what it does
============================ ================================================================
``make scan-shift``          shifts random data through all 32 chains of a netlist and
                             checks every bit out, with the inversions of each chain
``make reset-x-sim``         starts the RTL and the synthesized netlist from X, applies each
                             reset, and checks that no control output is unknown, also
                             after a scan shift of random data (DR-4)
``make vt-share``            SLVT share of the standard cells, at most 32%
``make eqcheck``             equivalence of the stitched, placed netlist with the RTL
============================ ================================================================

On the routed netlist of the final layout, all 32 chains shift their 13,933 flops with no
wrong bit (run r06). Each of these was seen to refuse a bad input (``make test-scan-shift``,
``test-reset-x-sim``, ``test-vt-share``), and CI runs those tests on every landing. On the
stitched netlist, 13 of the 32 scan outputs are unknown after reset in functional mode,
because those chains end on data flops without a reset. The scan outputs carry no
function in that mode, but the item stays open in signoff/pending until the chains end on
reset flops.
