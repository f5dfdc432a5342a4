=============
Design review
=============

The plan was first reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Each finding
below was shown with a failing case, and the plan was fixed before the RTL was written.
The last column names the bench run (plusargs ``+test=NAME``) or the flow run that covers
the finding. Run records are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the observation capture started on the reference's strobe, 14 forward cycles
       and about 15 FIFO cycles put y[n] against x[6n - 29] with no outside delay. The lag
       is negative, outside 0 to 63, so the search returns a sidelobe and G, g and every
       update are wrong.
     - high
     - OBS_DELAY (0 to 255 core cycles) starts the observation capture late, so d lands
       mid-window. The capture row of the budget is 6,430 cycles.
     - bench runs align_d0, align_d32 and align_d63 (loop delays that put d at 0, near 32
       and at 63; d, p and G checked)
   * - DR-2
     - One bin with a linear residual, F* = 1.25, from F = 1.0: the steps with the printed
       sign go 1.0, 0.975, 0.8375 and diverge.
     - high
     - F_new = F - alpha e dF/de and F - mu e. The specification notes the departure from
       equation 4.10 of the first reference.
     - model unit test of one bin with a linear PA reaching the root in one secant step;
       bench run secant (several iterations, residual falls)
   * - DR-3
     - Done and error events crossing as toggles: a core reset after an odd number of
       completions turns the toggle from 1 to 0 and the APB side reports a completion that
       never happened. An APB reset during an iteration loses its completion.
     - high
     - Events cross under four-phase handshakes and stay pending until delivered. Each end
       is held in reset by the other's reset until both lines are low.
     - bench runs resets_core (core reset alone in the coarse search and idle) and
       resets_obs_apb (observation reset idle and mid-capture, APB reset mid-iteration and
       idle), irq checked in every APB cycle
   * - DR-4
     - At power-up or after a scan shift, adapt_ctrl holds the clock gates of align, gain,
       residual and update off, so their state machines keep X or scan data and can write
       garbage into the tables.
     - high
     - Every clock gate's enable is ORed with its domain's reset.
     - four-state simulation in which no control output is unknown after reset, also after
       a scan shift
   * - DR-5
     - y held at 0 gives C = 0, G = 0 and g = 1/0, and the fixed step saturates every
       touched bin. Equal residuals with a zero threshold give 0/0 in the secant.
     - high
     - Floors on E and abs(C), a window on abs(G), an error status with no update or swap.
       The fixed step is taken at or below a non-zero threshold. F saturates.
     - bench run muted (muted and noise-only observation, a loop gain above the window,
       error status, tables unchanged); bench run backtoback (exactly equal residuals take
       the fixed step); model unit test of equal residuals
   * - DR-6
     - A table write is raised just before core_rst_n falls. The core later takes the held
       request while the APB side has already returned PSLVERR, or the write lands after
       the error.
     - medium
     - The core reset holds the APB end of each handshake. The core takes a request only
       after seeing it low and answers with an error while in reset or initialising.
     - bench run resets_core (table write in flight at the core reset, another in the
       first cycle after it ends)
   * - DR-7
     - The swap flipped the active bits when the strobe arrived, but they are read at stage
       8, so the last five or six samples of the old frame left with the new table.
     - medium
     - The strobe travels beside its sample, and the bits flip when it reaches stage 8.
     - bench run swap (the strobe's sample is the first of the new table, the one before it
       the last of the old)
   * - DR-8
     - The kit's single-port SRAM models OR new data into the old word, so the first capture
       reads X for every zero bit and a second capture reads old OR new.
     - medium
     - Own behavioural models of all three macros, with plain overwrite.
     - bench run backtoback (two iterations back to back, checked bit-exact)
   * - DR-9
     - At d = 0 or 1 the taps and the interpolator read x[-1] and x[-2], which were never
       stored. At n = 0, tap 2 at d = 0 reads word 2,047, a spare word.
     - low
     - The reference is stored from two samples before the strobe.
     - bench run align_d0
   * - DR-10
     - The 4,000-cell allowance for buffers and repair was about half the need (2,178 macro
       input pins at about 50 ps of hold each, about 3,000 scan hold buffers), so the
       sizing rule would pick three lags.
     - medium
     - An allowance of about 8,000 cells. The rule compares the projected placed count. One
       lag is excluded by the 60,000-cycle target.
     - first synthesis and first placement run records, with cell counts by unit and the
       placed count
   * - DR-11
     - The 28 um band under the bank row could not hold align and the residual multipliers:
       about 3,200 um2 of cells in 5,330 um2 is 60% before growth and 70 to 80% after.
     - medium
     - The residual multipliers move west beside the accumulators, fed by a registered bus.
     - placement run record with the density and congestion of the band
   * - DR-12
     - With a 1 ms frame the swap comes 1,105,920 cycles after the capture strobe, and 6,208
       samples cannot be stored in 6,170 cycles.
     - medium
     - The iteration runs from the capture strobe to UPDATE_READY. The swap and its
       interrupt follow at the next strobe.
     - bench run workload (FIGURE iteration_cycles as so defined)
   * - DR-13
     - 10,000 - 300 - 5,500 - 5,000 = -800 ps before any logic, so a combinational PREADY or
       PRDATA fails.
     - medium
     - PRDATA, PREADY and PSLVERR come from apb_clk flops, with at least one wait state.
     - placement run record of the APB port paths; bench run apb (wait states, errors and
       strobes)
   * - DR-14
     - 42 + 3 x 28 = 126 um of macros in R0 or MY against a 112 um core.
     - low
     - The accumulators are stacked flush with the west edge and the secant RAM stands in
       a second column, both MY.
     - CI floorplan check of macro legality and orientation

Second review
=============

A second reading of the plan against the requirements found six more cases. Each is
entered below as it stood for the plan, with the rule that the specification now gives
and the test that shows it on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - A table write waits for the core's acknowledge when core_rst_n falls for four core
       cycles, which can fit between two apb_clk edges. The APB end never sees the reset,
       the reset core never acknowledges, and PREADY never rises.
     - high
     - The core reset is held as a flag until the APB side has echoed it. A waiting access
       ends with PSLVERR unless the core's answer reached the APB end first.
     - bench run resets_core: a table write and a register write each hit by a 40-cycle
       and a 4-cycle core reset, placed on both edges of the access
   * - DR-16
     - Software answers READY with START, and the next strobe both swaps and starts the
       capture. The two lead samples read the old half into the snapshot, so the update
       undoes itself and pairs the secant state with the wrong coefficient.
     - medium
     - START is refused from the moment it is taken until the swap or an error, so a
       capture strobe is never a swapping strobe.
     - bench run swap: START after READY and before the swap refused, START after SWAPPED
       taken and the next snapshot checked against the reference
   * - DR-17
     - A bin whose last step rounded to nothing has F = F_prev. When the PA drifts, the
       secant step alpha e dF/dE is zero whatever e is, and the bin never moves again.
     - high
     - The fixed step is also taken where F equals F_prev, in the model and the RTL.
     - model unit tests of a frozen and a saturated bin; bench run backtoback: an
       iteration with ALPHA and MU at 0, then drift, where the unmoved bins must take the
       fixed step
   * - DR-18
     - The observation stream stops after 600 samples and the capture waits for ever. A
       single missing observation sample shifts every later y[n] by six reference samples
       without any error.
     - high
     - A gap in either stream during the capture ends the iteration with code 5, and an
       observation capture not done 8,192 cycles after the strobe with code 6.
     - bench run muted: one missing transmit sample at each end of the reference window,
       one missing observation sample, the observation stopped after about 300 samples
       (codes 5 and 6), gaps just outside the windows accepted
   * - DR-19
     - After a core reset alone the core's copies return to their defaults while the
       registers read the programmed values. After an APB reset alone the registers read
       their defaults while the core runs with the old values.
     - medium
     - A core reset resets the APB side's copies too. After an APB reset the core takes
       the defaults once idle, except for registers written since.
     - bench runs resets_core (registers read their defaults and tx_out equals tx_in after
       the reset), resets_obs_apb and apb (APB reset mid-iteration and idle, registers
       written after it kept)
   * - DR-20
     - ENV_SHIFT changed during the coarse search makes the residual pass reach bins that
       the snapshot never read. A table write after the snapshot is overwritten by the
       update or never becomes active.
     - high
     - ENV_SHIFT and table writes are refused with PSLVERR while an iteration runs.
     - bench run swap: ENV_SHIFT and table writes refused during the iteration and while
       the swap is pending, ALPHA taken, both writes taken after the swap

Review of the second layout
===========================

The plan for release 2.0, a second layout of release 1.1's design, was reviewed in the same
way before its first script. Its findings and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - Spare flops outside the chains break the scan target. 45 to 60 groups with two flops
       each leave 90 to 120 flops unchained, and a metal-only ECO that used one would leave
       an unchained flop again, as ECO 1's flop stayed out.
     - medium
     - Spare flops take core_clk from the nearest leaf, keep D tied and join their
       region's chain, never at its end. ECO 1's flop joins a chain too.
     - scan shift simulation of the final netlist and the floorplan check of the final
       layout in runs r17 and r18 (every flop counted, spare flops included, 32 chains of at most
       500, no chain ending on a spare)
   * - DR-22
     - Two spare groups had no margin for an ECO of ECO 1's size. Each AND, OR, AO21, MUX2
       or three-input gate costs two or three spares.
     - medium
     - The mix and count come from ECO 1's cells remapped onto the spare types (104
       spares when the groups were sized; 108 once the remap traced all 36 cells), with
       half again as margin within 30 um of every unit, inside the floorplan's utilization.
     - ``make spare-mix`` (the remap count in the specification) and the size report of
       the routed database in runs r17 and r18 (spares within reach of each unit), which
       still holds at 108; ECO 2 took 8 spares (run r19)
   * - DR-23
     - The abstract's supply pins change when the fed M7 straps widen, where the plan said
       only signal pins move.
     - low
     - The integration notes list every pin that moved or changed, supply pins included.
       The feed points stay in R0 and MY.
     - comparison of the release 1.1 and 2.0 abstracts pin by pin (``make compare-pins``)
       in run r17; run r18's abstract is r17's byte for byte
   * - DR-24
     - CI could not hold release 1.0's flow beside release 2.0's within its aim (run r15's
       CI took 18 min 54 s of 20).
     - low
     - CI runs release 2.0's flow and configuration. Releases 1.0 and 1.1 are rebuilt and
       signed off outside CI and compared with their manifests.
     - CI time of the first landing with the 2.0 flow, and ``make signoff RELEASE=1.0`` and
       ``RELEASE=1.1`` in the release run r18, each SIGNOFF PASS after a hand-off equal to
       run r15's manifest but for the GDS's date records
   * - DR-25
     - A discard in the swap's cycle hid the swap, or raised SWAPPED without one: the
       strobe flips the active bits at the end of the cycle in which the sequencer takes
       the discard and goes idle, and SWAPPED, raised by the step from the wait to idle,
       then fired on every discard, or on nothing if limited to the swap's exit.
     - high
     - SWAPPED follows the tables' swap pulse in any state. The discard ends the wait only
       while ctrl_update_ready is high; in the swap's cycle the swap happens, SWAPPED is
       raised, and the discard has no further effect.
     - the model's tests of a discard one cycle before, at and after the swapping strobe,
       and the swap run's three iterations against the strobe (SWAPPED, STATUS and the
       table on air) in run r19
   * - DR-26
     - Two readings of "acts only while waiting" left pending bits set or cleared half an
       update: a discard taken in the cycle that enters the wait, before ctrl_update_ready
       rises, sent the sequencer idle while a clear gated by UPDATE_READY never fired, and
       a raw CTRL[9] decode at the pending bits cleared the bins written so far by an update
       still running.
     - medium
     - One accepted event, taken only while ctrl_update_ready is high, which alone clears
       the pending bits outside a swap, through the fall of that level. At any other time
       the bit does nothing.
     - the model's tests of a discard in the entry cycle and during the update, then a
       swap; the swap run's discards in the update (the swap then applies the whole update)
       in run r19. The bench cannot land a write in the entry cycle (listed in the
       verification's weaknesses).
   * - DR-27
     - The discard's net crossed the bank row below V4 with no budget: the CTRL decode and
       the sequencer stand apart from the pending bits' hold term, and a new net across the
       row on M1 to M4, with spare buffers only, or climbing to M6, changed masks that the
       plan holds.
     - medium
     - No new net crosses a bank. The spare flop keeps ctrl_update_ready beside the
       sequencer, where the level runs below M5 (at the tables it runs on M5 and M6), and
       one new net takes its fall below the bank row to a spare NOR2 at the hold term's
       AND2, which it reaches through the AND2's rst_n input.
     - the ECO's map and net report (each changed net's length, layers and slack at SS and
       FF) and the frozen check holding V4 to M7, in run r19

Review of release 3.0
=====================

The plan for release 3.0, a derivative with release 2.1's function, less logic and a
smaller outline, was reviewed in the same way before its first script, from the plan, the
specification, the RTL of the residual, the update, align, the sequencer and the reference
capture, the locked testbench and the make files. The cycle budget, the bit-exactness of the
per-tap sums, the divider's use in time, the cell estimate, the overlap fallback, each reset
alone, the macros in a core of about 119 um, the chains, the pins and the CI time were
worked through and found sound. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - The smaller die loses the top row of feed points. A die about 124 um high has no room
       for the row at y = 125 um, so the top 37 um of the core, with the upper halves of the
       eight banks and the north end of the forward path, is fed from one side, with about
       three times the lateral drop.
     - high
     - Three feed rows placed anew at y = 22, 62 and 102 um on the 40 um pitch, so that
       every point lies within 22 um of a row. The tap tables and u_obs_ram_1 are centred on
       rows, and the drop was solved with the grid trial on placed databases before the
       outline was frozen.
     - grid trials of run r20 (specification, Feed rows and drop of release 3.0), which
       moved u_tap_ram_1 to the south row; sign-off's drop with its map, at most 2.0% per
       rail, in run r20 and the release run
   * - DR-29
     - The locked testbench's update cases land in the new residual passes. ECO 2's discards
       at about +48,800 and +49,800 cycles and ECO 1's ENABLE low at +50,000 fall in passes
       1 and 2, while release 3.0's update starts at about +50,550, so a raw CTRL[9] decode
       at the pending bits passes the bench, and no case resets the core in a later pass.
     - medium
     - Release 3.0's own bench patch after the two locked ones, written from the
       specification apart from the RTL: discards inside the update, a core reset, a
       DISCARD and an ENABLE change in passes 1 and 2. Only a core reset ends an iteration
       inside a pass.
     - ``v3/bench.patch`` (verification, Release 3.0), and the planted fault
       ``tests/cases/v3_raw_discard.patch``, which passes the locked bench and fails the
       swap run with the new cases, in sign-off's fault check
   * - DR-30
     - ECO 2's bench patch was not locked, and make skipped it when it was absent: eco.mk
       took it through a wildcard, so an edited or deleted patch passed the lock and dropped
       the discard runs.
     - low
     - The patch is locked with the testbench, and make names every patch and unit that a
       release applies.
     - ``signoff lock`` on the locked patches; ``make test-patch-list`` (CI) stops the
       build on a missing ``eco/04_bench.patch``
   * - DR-31
     - The shared divider with a step count alone gives a wrong e and no overflow. It splits
       the dividend at bit 24, so with ``|acc|`` zero-extended and 8 steps, acc = 1,000 and
       count = 1 give 3, and acc = 2^20 with count = 1 gives 0x1000 without overflow.
     - low
     - e's dividend is ``{13'b0, |acc|, 8'b0}``, the count widened to 33 bits, 8 steps, e in
       quotient[15:0], so overflow reads ``|acc|[25:16] >= count`` as before.
     - the model's SharedDividerTest and ``unit_divider_tb.sv`` at acc = 0, count x 2^16 - 1
       and count x 2^16 for counts of 1, 2 and 1,024 (``make units``, CI)
   * - DR-32
     - The flow-added cells were classed with release 1.0's figures. Those classes sum to
       10,161 (run r13), against release 2.0's 10,861 added cells, so 700 had no class.
     - low
     - The classes are taken from release 2.1's own size report before any cause is
       traced.
     - the size report's classes for releases 2.1 and 3.0 in the specification (Size of
       release 3.0) and run r20
   * - DR-33
     - Release 3.0 sends STATUS.BUSY as a level through two apb_clk flops and the error with
       its event two edges later. A muted observation ends the iteration with code 2, and
       STATUS read every three apb_clk cycles shows 0x04 once, BUSY low and no error, before
       0x2C, so software polling BUSY takes the failed iteration for a good one.
     - high
     - From release 3.1 BUSY and UPDATE_READY come from status levels of the crossing that
       keep the last delivered state while an event waits, and STATUS takes the event's state
       in the edge in which IRQ_STATUS, ERROR and the results take the event. START, ENV_SHIFT
       and table writes are refused while STATUS reads BUSY.
     - bench run muted (verification, Release 3.1), run r22
   * - DR-34
     - A core reset clears the core end of both handshakes while the APB end still samples
       them. A reset 20 core cycles after error 6 is raised loses the ERROR cause and code
       for good, a reset 10 to 42 cycles after a swap loses SWAPPED, and a START refused while
       BUSY ends OKAY when the reset falls within one apb_clk period of the refusal.
     - high
     - From release 3.1 the handshakes' lines, the acknowledge error and the pending event
       with its results are cleared only while both domains are in reset, so an answer stays
       until the APB end drops its request, and an event raised before a core reset is
       delivered once after it. Both resets must overlap at power-up.
     - bench run resets_core, run r22
   * - DR-35
     - At an APB reset on the edge at which the APB end raises the event acknowledge, the
       core either puts the event back or counts it delivered, depending on which of two
       synchronizers resolves first. With the acknowledge a core cycle ahead the event is
       dropped and never sent again.
     - high
     - From release 3.1 the APB end acknowledges an event in the edge at which its registers
       take it, and the core counts delivery on that acknowledge alone.
     - ``unit_cfg_sync_tb.sv`` with each synchronizer a cycle late in turn (``make units``,
       CI), run r22
   * - DR-36
     - The three STATUS level synchronizers are cleared by the APB reset, and a STATUS read
       in the first apb_clk cycle after the reset returns 0x00 instead of 0x04, or 0x05 in an
       iteration.
     - medium
     - From release 3.1 the APB reset does not clear them.
     - bench run resets_obs_apb, run r22
   * - DR-37
     - After an APB reset cleared the RESULT registers, an error 4 to 7 loads them again
       from the core's copies (RESULT_LAG 0xa27 and the old gain), and after a core reset it
       loads zeros.
     - medium
     - From release 3.1 the RESULT registers take only READY and errors 1 to 3.
     - bench run align_d32, run r22
   * - DR-38
     - The grid share counted a track as lost only within a layer's minimum spacing of a
       grid shape, while the technology's spacing table asks 0.072 um beside the wide straps.
       By that table release 3.0's grid takes 33.3% of the M5 tracks and 27.3% of M6's.
     - high
     - ``scripts/grid_share.tcl`` takes each shape's keep-out from the spacing table by the
       wider width and the run length. Release 3.1's grid has M5 straps of 0.216 um every
       3.36 um, M6 pairs on the feed rows and 0.216 um M5 straps over the tap tables.
     - ``make check-grid-share`` in sign-off, ``make test-layout-checks`` (CI) on
       ``tests/cases/grid_wide_m6.def``, run r22
   * - DR-39
     - In the shift mode scan_en at 1 holds the clock gates' SE high, and OpenSTA passes no
       clock through a gate so held: 13,341 endpoints of release 3.0, among them scan_in to
       a first flop behind a gate and a gated last flop to scan_out, are timed in neither
       mode, and the flow check passes them.
     - medium
     - The shift constraints hold the scan flops' SE pins at 1 and leave the gates' SE
       pins free, with scan_en timed to them as an input, so the clocks pass the open
       gates without a case value that contradicts the scan enable tree. The flow check
       counts unconstrained endpoints in OpenSTA in both modes and fails on any. Release
       3.1's shift mode has no unconstrained endpoint, and its hold is +31.6 ps at SS and
       +9.8 ps at FF (run r22).
     - the flow checks (CI), ``make test-layout-checks`` on
       ``tests/cases/flow_check_gated.def``, run r22
