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
intermediate value, and from release 1.1 the capture's error code with the ENABLE rule
(``capture_error``). ``model/gen_vectors.py`` writes the cases in ``tests/cases/``, whose
formats are described there. ``python3 model/test_model.py`` runs 29 unit tests, among
the seven of the ENABLE rule (each edge of the window, the 0x101 write with the earliest
strobe, the 4-5-6-7 order, and a failed capture that changes nothing), and
them the one-bin linear case of DR-2 (a fixed step from 1.0 to 1.03125, then a secant step
to exactly 1.25), equal residuals taking the fixed step, a muted observation ending with
error 2, identity tables returning the input, and the two cases of DR-17: a bin whose
first step rounded to nothing, then drifting by more than the threshold, and a bin
saturated in two updates, both of which must take the fixed step.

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
align_d63      d at 63, ENABLE low through an iteration, a true lag of 65 (release 1.0;
               release 1.1 runs it at the start of enable_capture)
secant         three iterations with the residual falling each time (DR-2)
muted          muted observation (error 2), a loop gain that saturates both parts of G,
               tables unchanged afterwards (DR-5), and the stream rules (DR-18): gaps in
               both streams, one missing transmit sample at each end of the reference
               window and one missing observation sample (error 5), the observation
               stopped after about 300 samples (error 6 within 8,192 cycles), gaps just
               outside the windows accepted
swap           the strobe's sample is the first of the new table (DR-7), START refused
               while the swap is pending and taken after SWAPPED with the next snapshot
               checked (DR-16), ENV_SHIFT and table writes refused during the iteration and
               the wait for the swap while ALPHA is taken (DR-20), an APB reset while
               SWAPPED crosses, after which the core takes the defaults (DR-19)
backtoback     three iterations back to back, exactly equal residuals, a saturating
               secant ratio (DR-8, DR-5), an iteration with ALPHA and MU at 0 and then a
               drifting residual, where every bin that did not move takes the fixed step
               (DR-17)
resets_core    core reset in the coarse search with a table write in flight and another
               in the first cycle after (DR-3, DR-6), and while idle, a table write and a
               register write each hit by a 40-cycle and the shortest 4-cycle core reset
               on both edges of the access, ending with PSLVERR, after which the
               registers read their defaults and tx_out equals tx_in (DR-15, DR-19)
resets_obs_apb observation reset idle and mid-capture (error 4), APB reset mid-iteration
               with an access in the first cycle after, the iteration finishing with its
               own floors and steps and the core then taking the defaults of every
               register not written since (DR-19), obs_clk off phase and 0.04% slow
apb            wait states, byte strobes, read-only writes, unmapped addresses, table read
               and partial table write, START while busy, accesses during core reset and
               initialisation, back-to-back transfers (DR-13)
============== ==========================================================================

All twelve runs take about 13 s in Verilator. The same runs pass in the four-state
simulator (``make sim``).

Release 1.1
-----------

ECO 1 changes the bench through ``eco/02_bench.patch``, applied with the RTL patch to the
copy in ``build/eco1/src``. Release 1.0's bench stays as it is and still passes on release
1.0's RTL. The bench keeps its own record of ENABLE as the core holds it, from the cycle after
the capture strobe to 6,500 cycles after it. When ENABLE was low in that time it expects the
capture error of the 4-5-6-7 order, as the model's ``capture_error`` gives it, and checks that
the error interrupt comes at most 6,600 cycles after the strobe, that STATUS shows the code
and that the RESULT registers are unchanged.

============== ==========================================================================
run            what it covers
============== ==========================================================================
enable_capture d at 63 and a true lag of 65 (the checks of release 1.0's align_d63), then
               the ENABLE rule over tables that are not identity: ENABLE low through the
               capture (error 7 with tables, results and secant state unchanged and no
               swap, after which the next iteration takes secant steps), cleared in
               mid-capture, low for about 100 cycles just after the capture strobe, and
               set in mid-capture (error 7 each); low for a moment between START and the
               strobe, and one CTRL write of 0x101 from ENABLE low (both complete and
               swap); gaps, observation stop and observation reset with ENABLE low (errors
               5, 6 and 4); ENABLE changed in the search and the update and low over READY
               and the swap (completes and swaps)
============== ==========================================================================

The design check allows twelve runs, so enable_capture takes the place of align_d63, whose
checks open it. Three other runs changed, because an iteration with ENABLE low now ends
with error 7:

- align_d0. The constant sample through a loop gain of exactly 1 + j ran with ENABLE low.
  It now runs through identity tables written over APB with ENABLE high, which transmit the
  same samples bit for bit, so d, p and the exact G are checked as before.
- align_d32 and the checks of align_d63 keep ENABLE high for every capture. align_d63's
  tables are still the identity of the reset, so its transmitted samples are unchanged.
- apb. ENABLE is set before the ENERGY_FLOOR iteration, which still ends with error 1 and
  still refuses START while busy.

The other runs already kept ENABLE high through every capture and are unchanged. A copy of
the RTL that watched ENABLE from START, as a first draft of the rule did, fails
enable_capture in two cases (the moment before the strobe and the 0x101 write), both with
STATUS 0x7C.

Release 2.1
-----------

ECO 2 changes the bench through ``eco/04_bench.patch``, applied after ECO 1's patches and
the RTL patch to the copy in ``build/eco2/src``. The twelve runs of release 2.0 stay, with
every check they had, and the discard's cases are added to the swap run after its own
checks. The bench's reference gains a swap and a discard of the pending update, and its
register model takes DISCARD on a CTRL write that carries byte 1 and no START while an
update is pending.

============== ==========================================================================
case           what the swap run checks
============== ==========================================================================
no discard     in the wait: CTRL 0x301 (START with DISCARD) ends with PSLVERR, 0x201
               written to byte 0 alone carries no DISCARD, and bit 9 of ALPHA does
               nothing; STATUS still shows BUSY and UPDATE_READY
discard        0x201 in the wait: STATUS shows INIT_DONE alone, no interrupt cause, the
               RESULT registers keep READY's values and CTRL reads 1; a changed bin
               crosses a strobe on the old table, and three frames of traffic with
               strobes stay bit for bit on the old table
next iteration START as the next write, with DISCARD written in its capture, its search and
               twice in its update (no effect); its 87 bins, all touched by the dropped
               update, take the fixed step (F equal to F_prev, 0 secant steps) against the
               reference; the swap applies the whole update, and bins that only the
               dropped update touched keep their coefficients
with ENABLE    0x200 drops the update and clears ENABLE: the old table, then the plain
               input from the cycle ENABLE lands; a table write and an ENV_SHIFT write
               are then accepted, and with ENABLE set again the old table and the written
               entry are on air
near the swap  three iterations with the strobe one cycle before, in and one cycle after
               the cycle that the discard lands in: the discard wins at the first (no
               SWAPPED, old table), the swap at the other two (SWAPPED, new table), with
               STATUS and the outputs around the write checked each time
byte 1 alone   0x200 written to byte 1: the update is dropped and ENABLE stays 1
============== ==========================================================================

The bench finds the core cycle that a CTRL write lands in from ENABLE, which shows at
tx_out 38 core cycles after a write started at a fixed phase of the two clocks, and places
the strobe against it. Seven faulty copies of the RTL, each failing one rule of the plan
(pending bits not cleared, SWAPPED from the step to idle, CTRL[9] decoded at the pending
bits, the discard suppressing a swap in its cycle, a discard taken on START writes or on
any register write, no discard), each fail the swap run. A copy that drops the
UPDATE_READY condition, and so takes a discard in the first cycle of the wait, passes: see
Known weaknesses.

The reference model gains the discard at the register, iteration and cycle level
(``UpdateWait``), with sixteen unit tests at the window's edges: a discard in the cycle
that enters the wait, during the update, while idle, in the wait, one cycle before, at and
after the swapping strobe, with ENABLE or START in the same write, START, table and
ENV_SHIFT writes after a discard, and the fixed step of every touched bin in the next
update. A model that took the discard on the state of the wait failed the entry-cycle test,
and one that cleared the pending bits on the raw bit failed four.

Release 3.0
-----------

Release 3.0's RTL changes align, the residual, the update and the divider, so the locked
bench (``tb/`` with ``eco/02_bench.patch`` and ``eco/04_bench.patch``) is run on it
unchanged, and ``v3/bench.patch``, written from the specification apart from the RTL, adds
the cases that its longer residual moves. The three passes take the update about 2,100
cycles later, so the locked cases that landed in release 2.1's update (ECO 2's discards at
about +48,800 and +49,800 cycles, ECO 1's ENABLE low at +50,000) now fall in passes 1 and 2
(DR-29). The design check allows twelve runs, so the new cases join three existing runs, as
ECO 2's did:

============== ==========================================================================
run            what release 3.0's patch adds
============== ==========================================================================
swap           DISCARD (0x201) in pass 1 and in pass 2 (+48,975 and +50,045 cycles from
               the capture strobe), and three times inside the update (+51,110, +52,310
               and +53,510): each write ends without error, STATUS stays BUSY, and the
               swap puts the whole update on air, checked bin by bin against the
               bench's reference
enable_capture ENABLE low in pass 1 and high again in pass 2: no error 7, the iteration
               swaps, and tx_out follows ENABLE at once
resets_core    a core reset of about 40 cycles in pass 1 and one in pass 2, with the
               stream running and adapted tables on air, and an access whose setup phase
               falls in the first apb_clk cycle after each reset (a table write, then a
               START): PSLVERR, the write does not land, registers at their defaults,
               identity tables, no interrupt up to +61,000 cycles, and tx_out_tvalid low
               until the first sample after the reset has passed the pipeline
============== ==========================================================================

The pass edges do not show at the ports, so the cases sit in the middle of the passes, at
least 450 cycles from an edge of the cycle table's figures. The update's start was found
with the planted fault as a probe: a discard written at +50,700 did nothing and one at
+50,750 dropped bins, which puts the first pending write at about +50,730. The planted
fault ``tests/cases/v3_raw_discard.patch`` lets a raw decode of CTRL[9] clear the pending
bits. The locked bench passes on it, and the swap run with release 3.0's cases fails on it
(``BENCH FAIL tx_out_tdata c943ee16, expected c96dee28`` after the swap of the new case).
Sign-off's fault check plants it in every full run (``[[fault]]`` in
``signoff/dolerite_dpd_v3.toml``).

Three unit benches in ``tests/cases/`` run on the built copies of releases 2.1 and 3.0
(``make units``, in CI):

- ``unit_divider_tb.sv`` takes release 3.0's shared divider at acc = 0, count x 2^16 - 1
  and count x 2^16 for counts of 1, 2 and 1,024, the two cases of DR-31, 2^25 and 2^25 - 1,
  200 random e divisions and R's overflow edges and 100 random R divisions, against the
  model (``model/gen_unit_vectors.py``). It also checks that done comes as many cycles
  after the start as the division has steps. A divider that ignores its step count fails.
- ``unit_residual_tb.sv`` feeds one stream to release 2.1's residual and to release 3.0's
  three passes: 660 samples in bin 63 on every tap, which saturate the sums, then a bin
  change in every cycle with repeats two to four samples apart, and a return to bin 63 at
  the end, so that a pass started too early would hand its last words to the next tap's
  RAM. The 192 words of each release must equal the model's, and the two dumps each other.
  A residual without the third bypass slot, without saturation, or with a pass gap of two
  idle cycles in place of three fails.
- ``unit_discard_tb.sv`` runs the sequencer and the tap tables through five iterations and
  lands DISCARD in the first cycle of the wait, in the swapping strobe's cycle, in the cycle
  after it and one cycle before a strobe. It runs on release 2.1's twice-patched sequencer,
  which release 3.0 keeps. ``make test-unit-discard`` applies
  ``tests/cases/adapt_ctrl_discard_entry.patch``, a sequencer that takes the discard in the
  wait's first cycle, and passes only when the bench fails with ``UNIT FAIL discard in the
  first cycle of the wait``.

The model's unit tests gain five of the shared divider (``SharedDividerTest``), which a
model that zero-extends ``|acc|`` fails (acc = 1,000 and count = 1 give 3). The model's other
figures are those of release 2.1, because the three passes give the same words.

Release 3.1
-----------

Release 3.1 changes only the crossing (``cfg_sync``) and the register block (``apb_regs``),
so the locked bench and release 3.0's cases run on it unchanged, and ``v31/bench.patch``,
written from the specification apart from the RTL, adds one case for each rule that release
3.0 broke at the crossing. They join four existing runs:

============== ==========================================================================
run            what release 3.1's patch adds
============== ==========================================================================
muted          STATUS read every three apb_clk cycles over each end of an iteration:
               error 2 of a muted observation, error 6 with the reads on each of three
               phases, READY, the swap, a discard and the first read after START. Every
               read must show BUSY, UPDATE_READY, ERROR and ERROR_CODE of one state, and
               once IRQ_STATUS or irq has shown an end every later read shows it too.
               RESULT_GAIN reads 0 after error 2. Three iterations with frame strobes
               every 4, 13 and 29 cycles from +45,000, so that the swap comes while
               READY's event is still crossing: every read shows 0x05, 0x07 or 0x04, never
               behind irq or an earlier read and never ahead of irq, and the first read
               that shows the swap finds IRQ_STATUS at 011.
resets_core    core resets of 4 to 7 cycles swept over 17 points from 1 to 49 cycles
               after error 6 is raised, and at 10, 20, 30 and 40 cycles after a swap: the
               ERROR cause with code 6, and SWAPPED, each delivered once. START, a table
               write and an ENV_SHIFT write refused while BUSY, each with a core reset
               at 40 points from 30 to 147 core cycles after the setup phase: PSLVERR
               every time.
resets_obs_apb APB resets of 4 to 7 cycles with a STATUS read in the first, second or
               third apb_clk cycle after, while idle, in an iteration and in the wait for
               the swap: 0x04, 0x05 and 0x07.
align_d32      errors 6, 7, 5 and 4 after an APB reset and after a core reset: RESULT_LAG,
               RESULT_GAIN and RESULT_PEAK unchanged.
============== ==========================================================================

An APB reset that meets the event acknowledge does not show at the top level, where both
of its crossings resolve in the same core cycle. ``tests/cases/unit_cfg_sync_tb.sv`` runs the
crossing and the register block with a bench model of the two-flop synchronizer
(``tests/cases/sync_bit_late.sv``) that delays one instance, chosen by its path, by one
cycle. Each of the ten synchronizers is late in turn, and once none is, and the APB reset
falls on each of the ten apb_clk edges after a READY, a SWAPPED or an ERROR, on two phases:
660 cases, in each of which irq must rise exactly once. ``make test-v31-tests`` (in ``make
units``) builds release 3.0 with release 3.1's bench patch and this unit bench, checks that
every failure listed in ``tests/cases/v31_tests_on_v3.txt`` shows there, and that the same
runs pass on release 3.1. Release 3.0 fails each of the five groups, for example
``STATUS 00000004 in read 1494 of the change from 00000005 to 0000002c`` (the muted run)
and ``UNIT FAIL ERROR delivered 0 times`` with the APB side's reset level a cycle late.

The cases do not cover a READY or an error 1 to 3 against a core reset, whose raising
cycle does not show at the ports, and SWAPPED is swept at four points only. An access that
the core takes and answers is not swept against a core reset, and the case in the coarse
search accepts either outcome. The APB end tests the synchronized reset before the
synchronized answer, so a reset that reaches it in the same apb_clk cycle as the answer
ends the access with PSLVERR, which the interface specification, section Requests that
meet, allows; that outcome is not checked by a case. The unit bench delays one synchronizer
by one cycle at a time, with one APB reset length and a simple stand-in for the core side.

Coverage and mutants
====================

Sign-off's coverage check gives 98.6% of the RTL's lines and 97.7% of its branches (runs r09 and r13),
the same on release 1.1's patched RTL and bench (98.59% and 97.71%, run r15), and 98.59% and
97.72% on release 2.1's twice-patched RTL and bench (run r19), 98.61% and 97.72% on
release 3.0's RTL with its bench patch (run r20), and 98.62% and 97.77% on release 3.1's
(run r22).
What is not reached is mostly the default arm of state machines, a few races in the
handshakes (``cfg_sync``), and the saturation of the accumulators and of e.

The mutant check catches 28 of 30 mutants over all modules and 16 of 20 in control logic,
against bars of 26 and 14 (runs r09 and r13, the same draw). On release 1.1 (run r15) the
draw has the same rates, 28 of 30 and 16 of 20; its one mutant in the new logic
(``capture_begin`` inverted in the reset of bypass_seen) is caught by enable_capture, and
its six survivors are those of release 1.0's draw, in the table below. On release 2.1
(run r19) the rates are again 28 of 30 and 16 of 20, with the same six survivors and none
in ECO 2's lines. Release 3.0's draw (run r20) catches 27 of 30 and 18 of 20. Four of its
survivors are in the table below, and the fifth is in new logic: the shared Q divider's step
counter stuck (mutant 15). The update reads the Q quotient when the I divider finishes and
never uses the Q divider's done, so no port shows it. The divider's unit bench catches it
(``tests/cases/divider_steps_stuck.patch``, planted by sign-off's fault check). Release
3.1's draw (run r22) also catches 27 of 30 and 18 of 20, with release 3.0's five survivors
(mutants 10, 15, 17, 99 and 106). Its six mutants in the crossing and the register block are
all caught, mutant 103 (the crossing's delivered flag stuck at 0) by the muted run's swaps
while READY crosses. Each of the
others was traced
through the netlist, and no stimulus at the ports was found that shows them:

=================================== ======================================================
survivor                            why no port shows it
=================================== ======================================================
adapt_ctrl ref_done_seen stuck at 1 the reference capture always ends before the
                                    snapshot pipeline is idle, which ends the capture
bank 7 clock inverted               a zero-delay simulation sees it only for two reads of
                                    one bank at different words in consecutive cycles,
                                    which the read order never makes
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
``make equivalence``         equivalence of the stitched, placed netlist with the RTL
============================ ================================================================

On the routed netlist of the final layout, all 32 chains shift their 13,961 flops with no
wrong bit, and no control output or scan output is unknown after reset, also after a scan
shift (run r13). On release 3.1's routed netlist the 32 chains shift their 12,210 flops, 57
of them spares, with no wrong bit, and the reset runs on its RTL, synthesized netlist and
stitched netlist pass (run r22). Each chain ends on a flop that a reset synchronizer clears through one gate
at most, so that its scan output is known in the functional mode. The reset check on the
final netlist found two chains that ended otherwise, in runs r11 and r12, before the
stitching traced the reset (see the record of run r13). Each of these checks was seen to refuse a bad input
(``make test-scan-shift``, ``test-reset-x-sim``, ``test-vt-share``), and CI runs those
tests on every landing.

Layout and hand-off checks
==========================

=============================== ==============================================================
check                           what it does
=============================== ==============================================================
``make check-floorplan``        outline (die 3.49 to 3.51 to 1, at most 57,387 um2, 49.5 to
                                50.5% utilization, 458 rows), macros inside the core with
                                their halo, pins on their edges, chain lengths and domains,
                                every flop on a chain and no chain ending on a spare, the
                                spares within the utilization bound, and in release 2.0
                                every bus in index order with its valid bit beside it
``make layout-checks``          no shape above M7 in the GDS, the grid's track share on M4
                                to M7, the clock report
``make handoff``                the abstract (nothing above M7, its size equal to the die,
                                one pin a port on a long edge), each Liberty view (every port,
                                clock arcs, setup and hold arcs of registered inputs), each
                                hand-off SDC in a fresh timing session (no unmatched object,
                                no unconstrained endpoint), and the list of physical-only
                                cells against the netlist
``make path-report``            worst paths, port budgets and crossing bounds, one corner a
                                session; fails when a section finds no path
``make size-report``            cells per unit as synthesized and placed; fails when the counts
                                do not add up. In release 2.0 it counts the spares apart and
                                fails when a unit has fewer than 1.5 times ECO 1's count of a
                                spare type within 30 um
``make spare-mix``              remaps ECO 1's cells onto the spare types, fails on a cell
                                without a remap, and reports the flow's spare counts
                                against the remap
``make drop-map``               pictures of the static drop of a sign-off run
``make compare-pins``           every pin of two abstracts that moved or changed shape
``make check-manifest``         a release's hand-off folder against the manifest committed
                                with its release run: every file's sha256, and for the GDS
                                the records with their dates set aside
``make compare-masks``          the GDS of two releases layer by layer, with shape counts
``make eco2``                   ECO 2's stage: fails when a traced net of release 2.0 has
                                another driver, when a gate has no free spare of its type
                                within 30 um, when a net to be rerouted has wiring on V4 to
                                M7, and when the spliced layout changes any other net, puts a
                                changed net above M4 or removes wiring of the held layers
=============================== ==============================================================

Each of these was seen to refuse a bad input, and CI runs those refusals (``make
check-floorplan``, ``test-layout-checks``, ``test-view-checks``, ``test-reports``,
``test-spare-mix``, ``test-drop-map``, ``test-check-manifest``, ``test-compare-masks``,
``test-eco2-scripts``, ``test-eco-route``). The inputs are listed in ``tests/cases/README.rst``.
The scan shift simulation and the floorplan check count every flop: in release 1.1 they
allow ECO 1's flop off the chains, as the specification records, and in release 2.0 every
flop, spare flops included, must be on a chain.

Known weaknesses
================

- A discard in the first cycle of the wait, before UPDATE_READY rises, must do nothing
  (DR-26). The top-level bench cannot land a write in that cycle, whose place moves by a few
  cycles from one iteration to the next with the observation FIFO's crossing, and a faulty
  RTL that takes the discard there passes it. From release 3.0 the sequencer-level bench
  (``unit_discard_tb.sv``) lands the discard in that cycle and fails on such a sequencer.
- The divider unit bench places e's operands itself. That the update places them the same
  way is shown by the locked bench's bit-exact tables and by the model, not by the unit
  bench. At a count of 1,024, acc = count x 2^16 does not fit the 26-bit magnitude, so that
  one case of the plan is left out (the largest, count x 2^16 - 1, is in).
- The residual unit bench gives release 3.0's passes the gap of three idle cycles that align
  makes, rather than running align itself. The locked bench runs both.
- Release 3.0's discards inside the update need an update of more than about 3,100 cycles
  (about 125 bins or more). The bench stops with a message when READY comes before its
  last discard. Its swap run now ends at 85% of its watchdog.
- The access "in the first cycle after the reset" is read as an access whose setup phase is
  sampled at the first apb_clk edge after core_rst_n rises, and it must get PSLVERR.

- Release 1.0 does not refuse a change of CTRL.ENABLE during a capture. The snapshot then
  holds the table's coefficients while unity was transmitted for part of the capture, and
  the update is computed against the wrong coefficient. Release 1.1 ends such an iteration
  with error 7, and enable_capture shows it.
- The bench updates its record of ENABLE when the APB write completes, some tens of core
  cycles after the core's copy changes, so it keeps ENABLE changes at least about 50 cycles
  from the capture strobe and from the end of the capture. The window's edges (the cycle
  after the strobe, the last counted cycle, a 0x101 write with a strobe right after START)
  are covered by the model's tests only.
- A table write by a failed iteration would show only where the next iteration or the stream
  reaches the same bins. The traffic is the same noise, so the bins are the same set, but
  not every bin is exercised.
- The forward path is not checked for about 22 cycles around each ENABLE write of
  enable_capture, because the bench does not know the core cycle in which the write lands.
- When the design ends with an error where the bench expects READY, the bench's message
  names the lag search that found no match, and the error shows only in the STATUS value
  that it prints.
- The bench covers the F equals F_prev rule (DR-17) in one scenario of the backtoback run,
  where 189 bins did not move, and in one bin of the secant run. The model's unit tests
  cover it directly.
- The bench does not test the order of the error codes when a gap, the deadline and an
  observation reset meet in one iteration (4 before 5 before 6), nor the GAIN_WINDOW
  default after an APB reset. After the mid-iteration APB reset only six bins update in
  the next iteration, so the MU and SECANT_THRESH defaults are shown only weakly.
- The shortest core reset is placed at two fixed points of an access. A reset while the
  table write port is busy with the write is not covered.
- The reset and crossing cases are simulated without metastability.
- The Liberty check does not confirm which clock each port is related to, and the ports
  that it excuses are listed by hand in ``flow/liberty_exceptions.txt``.
- The hand-off SDC check runs at SS only and does not compare its slacks with those of the
  block's own constraints. Its reference registers, from which the port budgets count, are
  chosen with SS and FF loaded together, while sign-off measures one corner at a time; in
  one comparison the two differed by 2.4 ps on a shift-mode core_clk path. This is the
  one step of the hand-off that loads two corners at once: each Liberty view is written in
  a session of its own corner, from constraints without the port driving cells, so that the
  fast view cannot take the slow clock-to-output.
- The abstract check does not hold each pin to its specified side. The floorplan check
  does that on the routed DEF.
- The path report's timer reads the worst SS setup path 2.4 ps more pessimistically than
  sign-off on the same parasitics, and 3.6 ps on release 3.1's layout (21.5 against 25.1
  ps, run r22).
- The hand-off SDC check (``scripts/check_sdc_view.tcl``) counts unconstrained endpoints
  in the router's timer, which times registers behind a clock gate held open where
  OpenSTA does not. The flow check counts them in OpenSTA and sign-off's own constraint
  check passes on release 3.1, but the hand-off check alone would not see that case.
- Release 3.1's crossing takes the two synchronizers of the event acknowledge and of the
  APB side's reset level to resolve within one apb_clk cycle of each other, which their
  set_max_delay of one core_clk period bounds; the unit bench delays one of them by one
  cycle, not more.
- From release 3.1 START is refused in the register block while STATUS reads BUSY, so the
  sequencer's own refusal of a START during an iteration is no longer reached from the
  ports.
- The earlier releases share the constraints of the checkout. Built at a commit after
  their own, releases 1.0 to 3.0 take release 3.1's shift constraints and their hand-offs
  differ from their manifests (release 3.0 at commit e3346d0: 9 of 12 files, the abstract
  equal). They are rebuilt to their manifests at their release commits only.
- Done: the floorplan check's rule that no chain ends on a spare flop now has a bad input
  of its own (``tests/cases/floorplan_spare_end.def``), which ``make check-floorplan``
  refuses in CI.
- Done: the drop map's refusals of an empty file, a missing column, an unparsed value and
  a pin of the other net each have a voltage file in ``tests/cases``, and
  ``make test-drop-map`` runs them in CI beside the broken line, each checked for its
  message.
- Done: the pin order check also holds each interface's pins to the edge and the x range
  of the specification's pin table (section Second layout). ``make check-floorplan``
  refuses ``tests/cases/floorplan_pin_range.def`` and the placed design with tx_in_tvalid
  moved 1 um out of its range.
- Done: the spare count covered 33 of ECO 1's 36 cells, and the remap had no build for its
  AND5, so ``make spare-mix`` refused ECO 1's own edits. The remap now takes all 36 cells
  (108 spares), and ``make spare-mix`` passes on them and reports the flow's counts (104,
  which set release 2.0's layout) against the remap. ``make size-report`` still holds the
  reach to the flow's counts. With ``SPARE_TYPES`` set to the copy that
  ``scripts/spare_mix.py --write-types`` writes, it holds the reach to 108, which run
  r18's routed database passes (u_obs_front, 65 INV for 61.5 needed).
- The trial solve of the grid (``scripts/grid_trial.tcl``) reads more drop than sign-off,
  3.24% against 2.80% on release 1.1's layout. It ranks grid changes, and only sign-off's
  figure counts.
- The spares' reach is counted from group centres to one-um tiles of a unit's cells, and a
  unit's reach includes the buffers that the flow placed inside it.
