==========================
Dolerite-DPD specification
==========================

Dolerite-DPD predistorts one transmit chain of a handset transceiver. It applies a
three-tap lookup-table memory polynomial to the transmit stream, one complex sample per
core cycle, and adapts its own tables from a subsampled observation of the PA output.
The chip has two instances, one per chain. The block is closed flat as one level,
``dolerite_dpd``, on ASAP7 with the seven-layer stack (M1 to M7).

The algorithms follow *Adaptive Digital Predistortion for Linearization of Power
Amplifiers* (section 4.1.2 for envelope indexing, 4.1.4 for the table, 4.1.5.2 for
matched-filter alignment and 4.1.5.3 for the secant update) and *Low Power Pre-Distorter
Design For 5G Radio Using Machine Learning* (section 3.4 for the lookup-table predistorter
and section 4.4 for the predistortion module). The ports and registers are specified in
the interface specification, and the review of the plan is kept in the design review
table beside it.

Overview
========

The block has three clock domains.

========== ============ ================================================================
clock      frequency    logic
========== ============ ================================================================
core_clk   1105.92 MHz  forward path, tables, captures, adaptation (36 times 30.72 MHz)
obs_clk    184.32 MHz   observation input register and the write side of its FIFO
apb_clk    100 MHz      APB4 registers and the interrupt
========== ============ ================================================================

The two slow clocks are asynchronous to the core. The forward path runs on every core
cycle and is never gated. The adaptation units run on gated copies of core_clk and stop
between iterations.

The forward path takes the transmit sample, finds the envelope bin of the current sample
and of the two before it, reads the complex gain of each tap at its bin, multiplies and
sums. Its latency is fixed at 14 cycles, because the transceiver's timing advance and its
alignment window depend on it.

An adaptation iteration is started by software. At the next frame strobe the block
captures 6,208 transmit samples at full rate and 1,024 observation samples at one sixth
of that rate. It then finds the loop delay by cross-correlation, first over 64 whole lags
and then over 16 fractional phases, divides out the loop gain, correlates the residual
with each tap's input per bin, and moves every touched bin by a secant step. The new
coefficients are written to the shadow half of each table entry and are switched in
together at the next frame strobe.

Number formats
==============

Every quantity is a two's complement integer. A Qm.n value has m integer bits including
the sign and n fraction bits.

================================ ====================== ====================================
quantity                         format                 note
================================ ====================== ====================================
transmit sample x (I and Q)      Q1.15, 16 bits         I in bits 15:0, Q in bits 31:16
observation sample y (I and Q)   Q1.13, 14 bits         from obs_tdata[15:2] and [31:18]
table coefficient F              Q2.14, 16 bits         unity is 0x4000
interpolator coefficient h       Q2.10, 12 bits         sum of each phase is 1024
correlation C, energy E          integer, 42 bits       exact sums over 1,024 samples
gain G and its inverse g         Q3.13, 16 bits         saturated
residual r                       Q3.15, 18 bits         saturated
residual correlation e           Q2.14, 16 bits         same scale as F
secant ratio R                   Q10.14, 24 bits        saturated
ALPHA, MU                        unsigned Q1.15         0x8000 is 1.0
================================ ====================== ====================================

Saturation clamps to the largest and smallest value of the stated width. Unless a step
says otherwise, a right shift is arithmetic and rounds toward minus infinity, and a
division truncates toward zero. "Round" below means adding half an LSB before the shift.

Forward path
============

Function
--------

A cycle with tx_in_tvalid low enters the pipeline as a zero sample, so the taps always
see the previous two cycles. For output sample n:

.. code-block:: text

   env(x)  = xI*xI + xQ*xQ                          (32 bits, unsigned)
   bin(x)  = min(63, env(x) >> ENV_SHIFT)
   c_m     = active half of table m at bin(x[n-m]),   m = 0, 1, 2
   p_m     = x[n-m] * c_m                           (complex, 33-bit parts)
   s       = p_0 + p_1 + p_2                        (35-bit parts)
   out     = sat16((s + 2^13) >> 14)                (I and Q alike)

With ENV_SHIFT at its reset value of 25, a full-scale sample (envelope 2^31) lands in bin
63 and the bins are equally spaced in power, which gives the high-amplitude region, where
the PA compresses, the most entries (section 4.1.2 of the first reference).

While the predistorter is disabled (CTRL.ENABLE low) or the tables are being initialised,
tap 0 uses unity and taps 1 and 2 use zero, so the output equals the input exactly.

Pipeline
--------

A sample driven on tx_in during cycle t is seen on tx_out during cycle t + 14, with
tx_out_tvalid equal to the tx_in_tvalid that came with it. The frame strobe travels down
the pipeline beside its sample.

======= ===============================================================================
stage   work
======= ===============================================================================
1       input register at the north pins
2, 3    I squared and Q squared, as two-stage multipliers
4       their sum
5       shift by ENV_SHIFT and saturate to 63, giving the bin
6       read addresses of the three tables (bins of x[n], x[n-1], x[n-2])
7       table read, in the register file's own output register
8       active half chosen by the bin's active bit, unity override, registered
9, 10   partial products of the three complex multiplies
11      complex combine
12      tap sum
13      rounding and saturation to 16 bits
14      output register at the south pins
======= ===============================================================================

Each sample's bin is found once, at stage 5 with the ENV_SHIFT of that cycle, and taps 1
and 2 reuse it. Only the half select and the override sit between the register file's
output and the stage 8 register. The read takes 240 ps at SS with the 10% derate on the
typical-only macro view, which leaves about 490 ps for the two multiplexers and the wire.

Tables and the swap
-------------------

Each tap has one two-port 64x64 register file. A word holds two halves of one complex
coefficient each: half 0 in bits 31:0 and half 1 in bits 63:32, with I in the low 16 bits
of a half. Each tap also has 64 active bits, one per bin, that say which half the
forward path uses, and 64 pending bits.

The update writes the inactive (shadow) half of an entry under the write mask and sets
its pending bit. When a frame strobe reaches stage 8 while a swap is pending, every
active bit whose pending bit is set flips, and the sample that came with that strobe is
the first one computed with the new table. The pending bits then clear. A bin that was
not updated keeps its coefficient without a write.

A swap is pending while the sequencer's UPDATE_READY (ctrl_update_ready) is high, which it
is from the second cycle of the wait. The swap is registered as the swap pulse
(tt_swapped), which is high in the cycle after the swap and blocks a second strobe there,
before UPDATE_READY has fallen.

From release 2.1 a pending update can also be dropped by a discard (see Sequence). The
tables keep the previous value of UPDATE_READY in a flop, and every fall of UPDATE_READY
clears every pending bit of the three taps one cycle later. No active bit flips. The
shadow halves keep the dropped values, but they are never selected, because their pending
bits are clear. UPDATE_READY falls only in the cycle after a swap, when the pending bits
are already clear, after a discard, or at a core reset, which clears them anyway, so the
clear matters only after a discard. No update writes a pending bit in the cycle after
that fall, and no strobe can swap in it, since the swap needs UPDATE_READY.

The write port is shared in this order of priority: initialisation, update, APB. An APB
write fills both halves of the entry, so its value holds whichever half is active.

Adaptation
==========

Sequence
--------

========================= ==========================================================
step                      work
========================= ==========================================================
start                     software writes CTRL.START, taken only while idle
capture                   at the next frame strobe, reference and observation
coarse search             64 whole lags d
fine search               16 phases p at the best d
gain                      G = C/E and g = 1/G, with validity checks
residual                  per-tap, per-bin correlation of the residual
update                    secant or fixed step for every touched bin
ready                     UPDATE_READY set, interrupt cause READY
swap                      at the next frame strobe that reaches stage 8, interrupt
                          cause SWAPPED
discard                   from release 2.1, CTRL.DISCARD in the wait ends the
                          iteration instead of the swap
========================= ==========================================================

An iteration that fails a validity check ends with STATUS.ERROR and ERROR_CODE, raises the
ERROR cause, and changes no table and no secant state.

========== ===========================================================================
ERROR_CODE cause
========== ===========================================================================
1          reference energy below ENERGY_FLOOR
2          correlation peak below CORR_FLOOR
3          loop gain outside GAIN_WINDOW
4          observation reset while the observation capture waits or stores
5          a gap in either stream during the capture
6          observation capture not finished 8,192 core cycles after the capture strobe
7          CTRL.ENABLE low at some time during the capture (release 1.1)
========== ===========================================================================

Where several causes meet in one iteration, code 4 is reported before 5, 5 before 6 and 6
before 7.
After any error the block still waits for the reference capture and the snapshot to end,
so that the banks are quiet before the next START.

An iteration runs from the moment START is taken until the swap, an error or a discard
(STATUS.BUSY). START is refused with PSLVERR in that time, including the wait for the
swap, so the capture strobe of one iteration is never the strobe that swaps the last one
in, and every snapshot is taken after the swap or the discard. In the same time a write of
ENV_SHIFT or of TAP_TABLE is refused with PSLVERR and changes nothing on either side. The
bins and the table entries are then the same for the capture, the snapshot and the
residual pass. A table write between iterations writes both halves and keeps the bin's
secant state, because the old pair (F_prev, e_prev) and the next (F, e), with F the
written value, are two points of the same residual curve. The other (core) registers are
taken where they are used: OBS_DELAY at the capture strobe, the floors and the window at
the gain step, ALPHA, MU and SECANT_THRESH at the start of the update, and ENABLE at once.

Release 2.1 lets software drop an update that waits for its swap, with CTRL.DISCARD. The
bit comes with a CTRL register write and reaches the core in the cycle in which ENABLE's
core copy is written. ENABLE in the same write takes effect as usual, whether or not the
discard is taken. A CTRL write that also sets START is a START request, refused during an
iteration as before, and discards nothing. The sequencer ends the wait when the swap pulse
is high, or when the discard comes while UPDATE_READY is high. UPDATE_READY is low in the
first cycle of the wait, so a discard in that cycle does nothing. Neither does one during
the update, or at any other time that UPDATE_READY is not set, and a discard is never kept
for later.

A discard that is taken makes BUSY and UPDATE_READY fall in the next cycle and raises no
interrupt cause. STATUS.ERROR, ERROR_CODE and the three RESULT registers keep what READY
wrote. The pending bits clear a cycle after UPDATE_READY falls (see Tables and the swap),
so later strobes swap nothing, and the next START is taken as usual, as are ENV_SHIFT and
table writes.

Where a discard meets the swap, whichever the core sees first wins. With the swapping
strobe passing from stage 7 to stage 8 in cycle s, a discard has these outcomes:

================ ========================================================================
discard in       outcome
================ ========================================================================
s - 1 or before  Taken, unless it comes in the first cycle of the wait. UPDATE_READY is
                 low in s, so the strobe does not swap, the old table stays on air and
                 SWAPPED is not raised.
s                The swap happens. The active bits flip at the end of s, and SWAPPED is
                 raised as for the swap alone. BUSY and UPDATE_READY fall at the end of
                 s, one cycle before they would for the swap alone.
s + 1            No effect. The swap pulse ends the wait in that cycle anyway.
s + 2 or later   No effect, because the sequencer is idle.
================ ========================================================================

For this the SWAPPED event follows the swap pulse in any state of the sequencer. Up to
release 2.0 it was raised by the sequencer's step from the wait to idle, which came one
cycle after the same pulse, so a discard taken in cycle s would either have raised SWAPPED
without a swap or hidden a real one (see the design review, DR-25). For a swap alone
SWAPPED comes in the same cycle as before.

The secant state needs no repair after a discard. The update has already stored {e, F} for
every bin that it touched, with F the coefficient from the snapshot, and that coefficient
stays on air. The next update of such a bin therefore finds F equal to F_prev and takes
the fixed step (see Update), and the one after it can take a secant step again. A bin that
the dropped update did not touch keeps its earlier pair.

ENABLE during an iteration
--------------------------

The snapshot holds the table's coefficients, so an iteration can only learn from a capture
that the table transmitted. From release 1.1 the sequencer watches the core's copy of
ENABLE from the cycle after the capture strobe until the capture has ended (the reference
capture, the observation capture and the snapshot), the last cycle counted being the one
before the sequencer sees that end. If ENABLE is low in any of those cycles, the iteration
ends after the capture with code 7, like codes 4 to 6: no table entry,
shadow half or secant state changes, and the next START is taken as usual. This covers
ENABLE cleared during the capture, ENABLE set during it, and ENABLE low throughout. A
change of ENABLE after the capture changes nothing in the iteration, which goes on to
UPDATE_READY and the swap.

The window opens with the capture and not with START. The override that ENABLE drives acts
at stage 8, and the first captured sample x[s - 2] passes stage 8 five cycles after the
strobe, so a change between START and the strobe changes nothing that the capture holds.
It also lets one CTRL write set ENABLE and START together (0x101): START is taken a cycle
or two before the new ENABLE reaches the core, and the capture that follows is clean.

The design ends such an iteration rather than refusing START while ENABLE is low or
snapshotting the unity that the bypass applies. Identity tables with ENABLE high transmit
tx_in bit for bit, exactly what the bypass transmits, so software that wants to learn from
an unpredistorted start loads identity tables and sets ENABLE, and loses nothing. A refusal
at START would not see a change after START, and snapshotting unity would have put a
multiplexer on the snapshot's 96-bit data path and would have let the secant state mix
points taken through the bypass with points taken through the table. The rule costs one
register and the error path, and leaves the forward path, its 14-cycle latency and the snapshot data path as they were.

Capture
-------

The reference xr[j], j = 0 to 6,207, is the transmit input from two samples before the
capture strobe: xr[j] = x[s - 2 + j], where x[s] came with the strobe. The two-sample
lead covers the taps and the interpolator at d = 0. Four samples make a 128-bit word, and
word w goes to bank w mod 8 at address w / 8, so any two neighbouring words sit in two
different banks and can be read in one cycle. The 1,552 words use 194 addresses of each
bank.

The observation samples reach the core through an eight-entry FIFO. The core drains the
FIFO in every cycle. After the capture strobe it discards samples for OBS_DELAY core
cycles and then stores the next 1,024 it takes, y[0] to y[1023], two a word, word i in
observation bank i mod 2 at address i / 2.

The forward path, the FIFO and the loop outside the block delay y by D core cycles, so
OBS_DELAY is set near D + 32. y[n] then lines up with xr[6n + d + 2] for a lag d in 0 to
63 and a fraction.

The capture needs both streams without a break, because a missing sample would shift
every later y[n] by six reference samples, and the transmitted value in a cycle without
tx_in_tvalid is not the zero that the reference holds. If tx_in_tvalid is low in any of
the 6,208 captured cycles, x[s - 2] to x[s + 6205], the iteration ends with code 5. The
observation input marks each sample that follows an obs_clk cycle with obs_tvalid low, or
the observation reset, with a gap bit that travels through the FIFO with it. A marked
sample stored as y[1] to y[1023] ends the iteration with code 5, while the mark on y[0]
and on discarded samples is ignored. If the observation stream stops, the observation
capture is stopped 8,192 core cycles after the capture strobe and the iteration ends with
code 6. The capture needs at most 255 + 6 x 1,024 cycles and about 20 of FIFO latency,
about 6,420 in all, so the bound leaves a wide margin at the nominal 1:6 rate. The
time-out falls in the 8,192nd cycle after the one in which the strobe's sample is at
stage 1, and the observation capture has finished in time if its last sample left the
FIFO at least three cycles before that. Seen from the ports, the FIFO's crossing varies by
a core cycle, so a capture that ends within four core cycles of the time-out may end
either way.

A stopped obs_clk is a stream that stops, and the block needs no reset when it runs again.
After a core reset, though, the FIFO's link comes back on obs_clk cycles alone, so a
capture made while obs_clk is still stopped ends with code 4. obs_clk must run without a
pause from the capture strobe to the end of the capture. The block does not detect a
pause, so the samples after it are stored as if they followed on at one sixth of the
transmit rate, and the update learns from a misaligned capture.

Coarse search
-------------

.. code-block:: text

   C(d)  = sum over n = 0..1023 of y[n] * conj(xr[6n + d + 2])
   CI    = sum (yI*xI + yQ*xQ)        CQ = sum (yQ*xI - yI*xQ)
   M(d)  = (CI >> 16)^2 + (CQ >> 16)^2

The sums are exact. Each of the CORR_LAGS correlator lanes takes one lag per pass of
1,024 cycles, and d* is the smallest d with the largest M.

Fine search
-----------

For phase p the interpolator forms x at 6n + d* + 2 + (p - 8)/16 from four neighbours:

.. code-block:: text

   xi_p[k] = sat16((h[p][-1]*xr[k-1] + h[p][0]*xr[k] + h[p][1]*xr[k+1]
                    + h[p][2]*xr[k+2] + 512) >> 10)

The coefficients are the Lagrange cubic through the nodes -1, 0, 1 and 2 at f = (p - 8)/16,
times 1024 and rounded half away from zero. Phase 8 is the sample itself.

===== ====== ====== ====== ====  ===== ====== ====== ====== ====
p     h[-1]  h[0]   h[1]   h[2]  p     h[-1]  h[0]   h[1]   h[2]
===== ====== ====== ====== ====  ===== ====== ====== ====== ====
0     320    960    -320   64    8     0      1024   0      0
1     262    1009   -307   60    9     -19    988    66     -11
2     209    1045   -285   55    10    -35    945    135    -21
3     162    1068   -254   48    11    -47    895    207    -31
4     120    1080   -216   40    12    -56    840    280    -40
5     83     1081   -171   31    13    -62    780    354    -48
6     51     1071   -119   21    14    -65    715    429    -55
7     23     1052   -62    11    15    -66    647    503    -60
===== ====== ====== ====== ====  ===== ====== ====== ====== ====

For each p the lanes correlate y with xi_p as in the coarse search, and also sum the
reference energy E(p) = sum (xiI^2 + xiQ^2). p* is the smallest p with the largest M. The
search keeps C = C(d*, p*), E = E(p*) and M = M(d*, p*).

Note that the pick compares M without dividing by E(p). The interpolator's gain at mid
frequencies is slightly above one for phases 1 to 7, so on a band-limited signal with a
whole-sample delay the pick can lean one or two phases toward the middle (the reference
model shows p* of 6 to 10 where 8 is exact). This limits the residual to about -34 dB. It
is a known weakness of the method as planned, not of the implementation.

Gain
----

The correlation peak over the reference energy is the loop gain (equation 4.4 of the
first reference). With y in Q1.13 and x in Q1.15:

.. code-block:: text

   GI = sat16((CI * 2^15) / E)        GQ = sat16((CQ * 2^15) / E)
   S  = GI^2 + GQ^2
   gI = sat16((GI * 2^26) / S)        gQ = sat16((-GQ * 2^26) / S)

Three checks guard the divisions. The iteration ends with an error, before G is divided
out, when E >> 16 is below max(ENERGY_FLOOR, 1) (code 1) or when M >> 20 is below
max(CORR_FLOOR, 1) (code 2). Where both floors are missed, the code is 1. It ends with
code 3, before g is divided out, when S lies below max(GAIN_MIN squared, 1) or above
GAIN_MAX squared. A muted observation therefore never reaches a division by zero.

Residual
--------

For n = 0 to 1,023, with k = 6n + d* + 2 and x_m = xr[k - m]:

.. code-block:: text

   rI = sat18(((gI*yI - gQ*yQ + 2^10) >> 11) - xiI)      (xi at phase p*)
   rQ = sat18(((gI*yQ + gQ*yI + 2^10) >> 11) - xiQ)
   a  = r * conj(x_m)                                    (35-bit parts)
   acc[m][bin(x_m)] += (a >> 16),  count += 1

Note that r is taken at the interpolated position k + (p* - 8)/16, while each tap
correlates it with the whole sample x_m. The adaptation therefore assumes a transmit
signal band-limited to a small part of the core rate, as an NR carrier of up to 100 MHz at
1105.92 MHz is. With a loop delay between two samples, a spectrally white signal biases
taps 1 and 2, and iterations can make the loop worse.

The accumulators saturate at 26 bits. Each tap has its own 64x64 register file, word b
holding bin b as {count[10:0], 0, Q[25:0], I[25:0]} from the top. Neighbouring samples
often fall in one bin, so each read-modify-write has a bypass from the writes still in
flight.

Up to release 2.1 the three taps run side by side, each with its own envelope, r conj(x_m)
and read-modify-write. Release 3.0 has one of each and runs three passes of the 1,024
samples, one for each tap. align replays the stream three times and sends, beside y and xi,
the one tap sample x_m of the pass with its tap number m, and pass m adds into tap m's
register file. Every pass recomputes r from the same g and the same stream, so each bin's
sum is still taken in the order n = 0 to 1,023 and the words, saturation included, equal
release 2.1's. The bypass does not look at the tap, so a pass starts four cycles after the
last sample of the one before, when that sample's write has left the pipeline. Otherwise
the last words of tap m's file would be handed to tap m + 1. The three files are cleared
once, before pass 0, and g, d* and p* are held through the three passes. The update starts
after the last write of pass 2, as before.

Update
------

For every tap m and bin b with a count above zero:

.. code-block:: text

   e      = acc / count                            (Q2.14, saturated)
   dE     = e - e_prev              D = dEI^2 + dEQ^2
   fixed  : F_new = sat16(F - ((MU * e + 2^14) >> 15))
   secant : dF = F - F_prev
            R  = sat24((dF * conj(dE) * 2^14) / D)       (R = dF/dE)
            u  = (ALPHA * e + 2^14) >> 15
            F_new = sat16(F - ((u * R + 2^13) >> 14))

The update reads all 192 accumulator words first, to find the pairs with samples, and
then steps through those alone. A fixed step takes about 23 cycles and a secant step about
39, so 192 secant steps take 7,684 cycles. The fixed step is taken on a bin's first update,
wherever D is at or below SECANT_THRESH, whose reset value is not zero, so equal
residuals never divide by zero, and wherever F equals F_prev in both parts. With dF = 0
the secant step is zero whatever e is, so a bin whose last step rounded to nothing, or
that saturated twice, would otherwise stay where it is while its residual grows. F is the bin's coefficient as the forward path used it during the capture, from the
snapshot. F_new goes to the shadow half of the entry, and {e, F} becomes the bin's new
secant state in word 64m + b of the secant RAM, as {eQ, eI, FQ, FI} from the top.

Release 2.1 has four dividers, a 26 by 11 bit pair for e and a 47 by 33 bit pair for R.
Within one step e is divided before dE, D and R exist, so the two pairs never run in the
same cycle, and release 3.0 keeps only the 47 by 33 bit pair, started with the number of
radix-4 steps of its use: 8 for e and 12 for R. The divider splits its dividend at bit 24,
so e's operands are placed to keep release 2.1's quotient and overflow. The dividend is
``{13'b0, |acc|, 8'b0}`` and the divisor the count widened to 33 bits, e is quotient[15:0], and
the overflow flag reads ``|acc|[25:16] >= count`` as before. A zero-extended ``|acc|`` with 8 steps
would divide the wrong bits (acc = 1,000 and count = 1 would give 3). The step takes no
extra cycle.

The signs are those of a secant search for e = 0. Equation 4.10 of the first reference
prints a plus sign, which moves away from the root, and this design departs from it. For a bin with
a linear residual e = k(F - F*), a fixed step followed by one secant step with ALPHA at 1.0
lands on F*. For example, with F* = 1.25 and F = 1.0 the secant step gives 1.25, where the
printed sign gives 0.975 and then 0.8375.

Snapshot
--------

The tables are read by the forward path in every cycle, so the update never reads them.
While the captured samples pass stage 8, tap 0 reads each sample's bin, and taps 1 and 2
read the same bin one and two cycles later. Every bin that the residual can touch is
therefore read by all three taps during the capture. For the first sample of each bin,
the three active halves (96 bits) are written into a spare word of the reference banks,
and the update reads them back.

Cycle budget
------------

The iteration, and the figure iteration_cycles, runs from the capture strobe to
UPDATE_READY. The waits for the two strobes depend on the frame rate and are not part of
it. The coarse search takes 65,536 cycles divided by the number of lanes.

============================= ========== ========== ==========
phase                         1 lane     2 lanes    4 lanes
============================= ========== ========== ==========
capture and FIFO              6,430      6,430      6,430
coarse search                 65,600     32,800     16,420
fine search                   16,420     8,230      4,130
gain                          100        100        100
residual                      1,070      1,070      1,070
update, 192 bins              7,680      7,680      7,680
total                         97,300     56,310     35,830
============================= ========== ========== ==========

One lane misses the 60,000-cycle target, so CORR_LAGS is at least 2.

Release 3.0 runs the residual in three passes, one for each tap, so its residual row takes
3 x 1,070 cycles (3,210) where release 2.1's takes 1,070, and the total at two lanes becomes
58,450 cycles as the worst case, 1,550 (2.6%) under the target. The workload run of the
testbench measures 58,244 cycles against release 2.1's 56,133 (the two added passes of
1,028 cycles each and their gaps). More than 1,000 cycles are left, so the update of tap m
is not overlapped with pass m + 1. That overlap would let the stream and the update's
snapshot reads meet on the reference banks.

Memories
========

=================== ===== ================== ============================ =========================
job                 count macro              instances                    word
=================== ===== ================== ============================ =========================
reference capture   8     fakeram_256x128    u_ref_ram_0 to u_ref_ram_7   four samples, xr[4w] low
observation capture 2     fakeram_256x64     u_obs_ram_0, u_obs_ram_1     two samples, y[2i] low
tap tables          3     fakeregfile_64x64  u_tap_ram_0 to u_tap_ram_2   two halves of F
bin accumulators    3     fakeregfile_64x64  u_acc_ram_0 to u_acc_ram_2   {count, Q, I}
secant state        1     fakeram_256x64     u_secant_ram                 {e_prev, F_prev}
=================== ===== ================== ============================ =========================

The reference banks hold 2,048 words against the 1,552 that the capture needs. The
snapshot of bin b goes to word 1,552 + b, or to word 1,620 + b when the capture writes the
first word's bank in the same cycle, and one bit per bin remembers which.

The kit's model of fakeregfile_64x64 has the wrong ports, and its single-port models OR
the write data into the old word. The project therefore has its own behavioural models of
all three macros (plain overwrite, the kit's pin names). The macros have a typical
Liberty view only. They are derated by 10%, and every figure that rests on them is an
estimate. Their clock-to-output is 218 ps, or 240 ps with the derate, so every read is
registered next to the macro. A read returns the word as it was before a write at the same
edge.

Clocks, resets and crossings
============================

Each reset pin is asynchronous and is taken in by a two-flop synchronizer of its own
domain. The synchronizer samples the pin on the clock, so each clock must run for at least
four cycles while its reset is low. Every other flop resets synchronously from the
synchronizer's output, which lets every flop be a scan flop (no ASAP7 scan flop has an
asynchronous reset).

Observation samples cross to the core through an eight-entry asynchronous FIFO with
Gray-coded pointers, each pointer bit through a two-flop synchronizer. The observation
arrives at one sixth of the core rate, and the core reads in every cycle, so the FIFO
holds at most two samples.

Register values, START and table writes cross from apb_clk to core_clk under a four-phase
request and acknowledge handshake, with the request's data held stable while the request
is high. The core's events (ready, swapped, error) and the results cross back the same way.
An event stays pending on the core side until it has been delivered, so no reset of one
side can make or hide an interrupt. The core takes a request only after it has seen the
request low after its own reset. The initialisation-done level crosses by a single-bit
synchronizer. Up to release 3.0 each end of a handshake is also held in reset by the other
domain's reset, carried across by a synchronizer, and the busy and ready levels cross by
single-bit synchronizers of their own.

From release 3.1 the state of both handshakes is cleared only while both domains are in
reset. That state is the request and acknowledge lines, the acknowledge's error bit, and
the pending event with its flags, error code and results, which the core copies when it
raises the event. A reset of one side alone leaves all of it as it is, so the bits that the
other side samples never change under it. An answer stays until the APB end has dropped its
request, so a refused access always ends with PSLVERR. A request that a core reset meets
ends with PSLVERR, or with the core's answer where that reached the APB end before the reset
did; the reset undoes what a taken access did. An event raised before a core reset is
delivered once after it. Because nothing but a reset of both sides clears the handshakes,
core_rst_n and apb_rst_n must be low together for at least three apb_clk cycles at
power-up.

The APB end raises the event acknowledge in the edge in which IRQ_STATUS, STATUS.ERROR,
ERROR_CODE and the RESULT registers take the event, and the core counts the event as
delivered on that acknowledge alone. An APB reset therefore either comes after that edge,
when the registers have the event and the reset clears it with them, or before it, when the
request is still high and the APB end takes the event once it is out of reset. Delivery
does not depend on which of two synchronizers resolves first.

STATUS.BUSY and UPDATE_READY come from two status levels of the crossing, not straight from
the sequencer. While an event waits to be delivered, the levels keep the state that the last
delivered event left, and STATUS takes the state that the event sets (READY sets both,
SWAPPED and ERROR clear both) in the same apb_clk edge as the event's registers. A read
therefore never shows an iteration ended before the fields that its end sets, nor the
other way round. When no event is waiting (START, a discard, a core reset) the levels follow
the sequencer and reach STATUS through two apb_clk flops. START is refused while STATUS
reads BUSY, and so are ENV_SHIFT and table writes, which closes the few cycles in which an
iteration has ended in the core and its last event is still crossing. The synchronizers of
the three STATUS levels are not cleared by the APB reset, so the first access after it reads
the core's levels.

A core reset is held on the core side as a flag until the APB side has echoed it back.
A reset of four core cycles (3.6 ns) can fall between two apb_clk edges, and without the
flag the APB end would keep its request up for an acknowledge that the reset core never
sends. With it, an access waiting for the core ends with PSLVERR unless the core's answer
reached the APB end first, and accesses that need the core end with PSLVERR until the tables
are initialised.

What each reset alone does
--------------------------

=============== ========================================================================
reset           effect
=============== ========================================================================
core_rst_n      The forward path empties, and tx_out_tvalid stays low until the first
                sample after the reset has passed the 14 stages. The tables are written
                to identity in 64 cycles, during which the forward path uses unity. An
                iteration in progress is abandoned, the secant state is forgotten and the
                core's configuration returns to its defaults, as do the APB side's copies
                of it. IRQ_STATUS, IRQ_ENABLE, STATUS.ERROR, ERROR_CODE and the RESULT
                registers keep their values. An APB access that needs the core while it
                is in reset or initialising ends with PSLVERR. From release 3.1 an event
                raised before the reset is delivered once after it, with its results.
obs_rst_n       Both ends of the observation FIFO are reset, because each domain's reset
                is carried into the other. A capture that is waiting for or storing
                observation samples ends the iteration with error code 4. Samples in
                about the first six obs_clk cycles after obs_rst_n rises are dropped
                while the link between the two ends comes back.
apb_rst_n       The registers return to their defaults and PREADY stays low. With the
                core idle, the defaults reach the core during the reset. While an
                iteration is in progress, up to the swap, an error or an accepted
                discard (release 2.1), the core keeps the values it had, and the
                iteration's events are delivered once the APB side is out of reset.
                When the iteration ends, every (core) register not written since the
                APB reset takes its default in the core too. A register written after
                the APB reset is handled as any other write, also during the iteration
                in progress, and keeps the written value. The core then runs with what
                the registers read.
=============== ========================================================================

Scan and clock gating
=====================

The design has full scan. Every flop is swapped for its scan twin after the floorplan,
and 32 chains of at most 500 flops each are stitched by location after the first global
placement. No chain mixes clock domains, and no chain ends on a synchronizer's first
stage. ASAP7's scan flop has only an inverted output, so chains invert. scan_en reaches
the SE pins of the scan flops and of every clock gate through a buffer tree. In the
functional mode scan_en is held at 0. In the shift mode the scan flops' SE pins are held
at 1, and scan_en stays free and is timed to the clock gates' SE pins as an input at 30% of
the shift period. A gate whose SE is held at 1 passes no rising clock edge in the timer, so
the registers behind it, and the links from scan_in to a first flop behind a gate and from
a gated last flop to scan_out, would go untimed; with SE free the timer takes the open
gate's arc, and every scan link is timed for setup and hold in the shift mode at SS and FF
(from release 3.1; up to release 3.0 scan_en was held at 1 at the port, and 13,341 of
release 3.0's endpoints were timed in neither mode). The scan ports stand in the RTL with
scan_out tied low, and are rewired by the layout.

In release 2.0 the chains also take ECO 1's flop and the spare flops, which hold D tied and
never end a chain. The 32 chains then hold 14,082 flops, 120 of them
spares, in chains of 277 to 449 (run r17).

The adaptation units (align, gain, residual, update) are clock gated between iterations.
Every clock gate's enable is ORed with its domain's reset, so that the gated flops see
the synchronous reset, also after a scan shift. The forward path is never gated.

Spare cells
===========

Release 2.0 carries spare cells for later ECOs that change only the metal layers. The spares
serve no function of the release: they are gates already on the base layers, which such an
ECO wires to its nets. They were not added to reach a size, and the size report counts them
apart from the units.

The mix and the count come from ECO 1 itself. ECO 1 adds 36 cells, 35 gates and one flop.
Of these, 33 come from the patched netlist, and three are inverters that the ECO script
adds where a net of the layout carries the inverse of a value that the patch needs. The
inverter eco1_inv5 inverts u_adapt_ctrl/_1022_ into eco1_cell30 (AND4) and eco1_cell37
(OR3), and eco1_inv40 and eco1_inv42 invert u_adapt_ctrl/_0869_ and _0424_ into
eco1_cell44 (AND5). Each gate is remapped onto the spare types, and an AND, OR, AO or OA
gate costs two or more spares, an AND5 five (``scripts/spare_remap.txt``,
``make spare-mix``). The 36 cells take 108 spares.

============ ======= ============ ==========================================
spare type   count   release 2.0  taken by
============ ======= ============ ==========================================
NAND2        38      38           AND, OR3, OR5, AO and OA211 gates
INV          41      33           nine inverters, and AND, OR3, OR5 and AO
                                  gates
NOR2         14      14           AND3 to AND5, OR gates, OA211, NOR2
OAI22        8       13           AO32, AO33, AO332
AOI22        6       5            AO221, AO332
scan flop    1       1            the flop bypass_seen
BUF, XOR2    0       0
total        108     104
============ ======= ============ ==========================================

Groups stand on a grid of 15 by 4 points, 29.6 by 30.9 um apart, over the rows that are
not under a macro. A point under a macro moves up to half a pitch to free rows, and two
points in the bank row find none. Each group holds 13 inverters, 2 buffers, 15 NAND2, 6
NOR2, 2 AOI22, 5 OAI22, one XOR2 and two scan flops on four rows, with a TIELO on each row
that holds its gate inputs and one spare TIEHI. Outputs stay open. A unit that reaches
fewer than four groups within 30 um, where four hold the count of 104 with half again as
margin, gets one more group near its cells. Beside the stacked observation banks the grid
leaves the observation FIFO and front end three groups each, so each gets one more. That
makes 60 groups and 3,060 cells (280.8 um2).
The floorplan's utilization of 50.0% leaves 0.5% up to its bound, which the spares take to
0.505, so the group size is the largest that the outline allows.

Release 2.0's groups were sized from an earlier count of 104 spares, which covered 33 of
the 36 cells, without the three inverters, and differs from the remap type by type as the
table shows. That count stays in the flow's spare types, because it set the released
layout, and ``make spare-mix`` reports it against the remap.
The corrected 108 still fits. With half again as margin it needs five groups where 104
needed four, and every unit reaches at least five within 30 um. The tightest is
u_obs_front, with five groups holding 65 INV against 61.5 needed and 10 AOI22 against 9
(size report of run r18's routed database with the corrected counts).

Every spare is named by its group and type (``spare_x14_y0_nand2_3``, or
``spare_x14_y0b_nand2_3`` in a group added for a unit), so that an ECO script finds the nearest by position or name. The
groups are placed after the first global placement at legal sites and fixed there, so the
later placement and repairs work around them. Gates and tie cells are dont_touch, which
keeps repair and buffering off them. The spare flops are not, since the tree builder stops
on a dont_touch flop. They take core_clk, so the tree clocks them from the nearest leaf, keep
D tied low and join the scan chains of their region, never at a chain's end, where the
last flop must keep its reset. A later ECO then changes only D and the functional load.

Release 3.0 sizes its spares from ECO 1's remap (108) and ECO 2's map (8 spares: 4 NOR2,
2 NAND2, 1 INV and the scan flop), with half again as margin within 30 um of every unit:
63 INV, 60 NAND2, 27 NOR2, 9 AOI22, 12 OAI22 and 3 scan flops (``flow/spare_types_v3.tcl``).
Each group holds 13 inverters, 2 buffers, 13 NAND2, 6 NOR2, 2 AOI22, 3 OAI22, one XOR2 and
one scan flop, with four TIELO and one TIEHI, 46 cells, so five groups in reach cover the
count. The grid is 14 by 4 points, 30.68 by 29.90 um apart, which gives 56 groups and 2,576
cells (215.6 um2). Every unit reaches at least six groups (u_obs_front), and no unit
needs an added group (run r20). With them the floorplan's utilization of 49.9% becomes
50.3%.

Metal stack
===========

The product drops M8 and M9 to save mask cost, so signals and the power grid share M1 to
M7. A build-time script (``scripts/stack_setup.tcl``) writes copies of the kit's technology
LEF, routing set-up and extraction rules with M8, M9, V7 and V8 removed. It also removes
the cut layer V9 and the Pad layer above it, whose only purpose is to join M9 to a bump.
With M9 gone V9 keeps no via, and the router's checker stops on a cut layer without one
(DRT-0233), so the two go with M9. Nothing else changes: the script checks that the layers
above M7 are exactly V7, M8, V8, M9, V9 and Pad, and stops on any other input. The grid may
take at most a quarter of the tracks of each layer from M4 to M7, on the routed database,
where a track counts as taken if a wire of the layer's minimum width on it would break the
spacing that the technology's spacing table asks beside the grid shape (see Power grid).

Timing budget
=============

The targets hold at SS (0.63 V, 100 C) with 5% on-chip variation early and late, and hold
also at FF. Setup uncertainty is 3% of each period, and hold uncertainty 8 ps.

============ ============ ================== =================
clock        SDC period   setup uncertainty  hold uncertainty
============ ============ ================== =================
core_clk     904.224 ps   27.2 ps            8 ps
obs_clk      5425.347 ps  162.8 ps           8 ps
apb_clk      10000 ps     300 ps             8 ps
shift mode   10000 ps     300 ps             8 ps
============ ============ ================== =================

A core stage has about 904 - 27 (uncertainty) - 55 (clock to Q) - 25 (setup) - 30 (skew)
= 767 ps, or about 730 ps of logic and wire after the derate. A 16 by 16 multiply
therefore takes two stages, and no accumulator wider than about 24 bits closes a loop in
one stage without carry-save.

============================== ============ ============= =======================================
ports (functional mode)        input delay  output delay  left inside the block
============================== ============ ============= =======================================
tx_in_*, frame_strobe          360 ps                     517 ps to the stage 1 register
tx_out_*                                    410 ps        467 ps from the stage 14 register
obs_t*                         2.7 ns                     2.56 ns to the observation register
apb_p*                         5.5 ns       5.0 ns        4.2 ns in, 4.7 ns out
irq                                         5.0 ns        4.7 ns from its register
============================== ============ ============= =======================================

Port delays count from the mean clock arrival at the registers, and minimum port delays
are 0. An APB input-to-output path would need 5.5 + 5.0 ns of the 10 ns period, so
PRDATA, PREADY and PSLVERR come from apb_clk flops and every access takes at least one
wait state. In the shift mode every clock runs at 100 MHz, and the scan ports get 3.0 ns in
and out (30% of the period).

Crossings between the three clocks are bounded by set_max_delay with
-ignore_clock_latency and have no hold check. Each bound is one period of the receiving
clock, which keeps the skew between the bits of a held handshake word and of the Gray
pointer well below one receiving cycle.

Size
====

The plan estimated about 52,000 placed cells at two correlator lags. Synthesis gives
90,702 cells at CORR_LAGS = 2, and the routed block holds 100,241 (run r13, from
``make size-report``). The overrun comes from the arithmetic that the plan's size table
left out (the residual's envelopes and g y products, the update's dividers) and from the
larger allowance for repair and hold buffers. No accepted value of CORR_LAGS comes nearer:
one lag misses the 60,000-cycle iteration, and each further lag adds about 8,400 cells
(run r02). The planned size is therefore corrected to about 100,000 placed cells at
CORR_LAGS = 2, and the design is neither cut nor padded to reach a count.

============== ============ ======== =========================================
unit           synthesized  placed   contents
============== ============ ======== =========================================
u_align        25,704       26,024   two correlator lanes, fine search, peak
u_residual     21,604       22,131   residual, envelopes, per-bin accumulation
u_fwd_path     15,222       15,226   envelope, bin select, complex multiply
u_update       11,307       11,559   secant step, dividers
u_ref_capture  4,811        4,959    reference capture and read registers
u_gain         3,677        3,658    loop gain
u_tap_tables   2,825        3,013    table ports, active and shadow halves
u_apb_regs     1,368        1,536    registers
u_cfg_sync     1,198        1,198    configuration crossing
u_adapt_ctrl   1,241        1,257    sequencer
u_obs_fifo     948          966      observation FIFO
u_obs_capture  672          820      observation capture
u_obs_front    64           64       observation input registers
top level      61           7,830    clock tree, hold and port buffers
total          90,702       100,241  and 17 macros
============== ============ ======== =========================================

The placed counts hold the cells that the flow added inside each unit. Of the 10,161
added cells, 5,368 are repair buffers and inverters, 3,409 hold buffers, 532 clock tree
buffers with 17 more at the memory clock pins, 359 scan-enable buffers, 266 tie cells and
210 port buffers. 622 synthesized cells were removed by repair and scan stitching. The
layout adds 7,414 tap cells and the fill, which are not counted.

Release 2.0 places 103,406 cells, spares included, in sign-off's count (runs r17 and r18).
They are 100,346 cells of the design, 10,861 of them added by the flow, and 3,060 spare
cells, which the size report counts apart from the units. The locked limits cap the block
at 104,000 placed cells, which leaves 594 of headroom. ECO 2 (release 2.1) wires spare
cells on the metal layers and adds no cell, so release 2.1 places the same 103,406.

Size of release 3.0
-------------------

Release 3.0 takes out the logic that release 2.1 ran side by side without need (see
Residual and Update) and the flow cells whose causes lay in the settings and the chain
order. Synthesis of release 2.1's twice-patched RTL gives 89,699 cells and release 3.0's
freeze gives 76,614. The layouts are those of runs r19 and r20, counted by ``make
size-report``:

============== ============ ======== ============ ======== ==========================
unit           2.1          2.1      3.0          3.0      change in 3.0
               synthesized  placed   synthesized  placed
============== ============ ======== ============ ======== ==========================
u_align        25,256       25,757   24,843       25,188   one tap sample a cycle
u_residual     21,305       21,917   9,847        10,225   one datapath, three passes
u_fwd_path     14,970       15,047   14,818       14,902
u_update       11,273       11,679   10,202       10,511   one divider pair
u_ref_capture  4,823        5,087    4,827        5,301
u_gain         3,709        3,712    3,702        3,706
u_tap_tables   2,825        3,045    2,835        2,978
u_apb_regs     1,365        1,509    1,363        1,543
u_adapt_ctrl   1,252        1,256    1,235        1,253
u_cfg_sync     1,173        1,228    1,201        1,244
u_obs_fifo     949          967      946          963
u_obs_capture  673          849      673          822
u_obs_front    64           65       64           64
top level      62           8,228    58           3,564    flow cells, see below
total          89,699       100,346  76,614       82,264   and 17 macros
============== ============ ======== ============ ======== ==========================

Release 2.1's placed column is its layout's, which carries release 2.0's synthesis (90,237
cells) with ECO 2's spares wired in. Units that did not change move by up to 175 cells
between two syntheses, because any change moves the structure of every unit.

The flow added 10,861 cells to release 2.1 and 6,248 to release 3.0:

======================= ======== ======== =================================================
class                   2.1      3.0      cause and what release 3.0 changed
======================= ======== ======== =================================================
repair buffers          5,650    3,024    the timing-driven placement kept about 6,000 of
                                          its own buffers, mostly inverter pairs on nets of
                                          eight loads or fewer; release 3.0 leaves buffering
                                          to the repair stage
restructured gates      0        541      gates that the repair stage rebuilds for setup
hold buffers            3,812    1,408    1,353 scan links joined flops behind different
                                          clock gates, and 82.5% of them took hold cells;
                                          hold repair also padded ends that met its margin.
                                          Release 3.0 orders each chain by clock gate and
                                          repairs only ends under the margin
clock tree buffers      602      512      the tree, and one buffer at each memory clock pin
scan enable tree        336      324      leaves of 32 SE pins
tie cells               266      252      constants of the RTL: the accumulator RAMs'
                                          write masks (192) and registers that synthesis
                                          keeps constant; the router gives each load its
                                          own tie
port buffers            195      187      one at each signal port
total                   10,861   6,248
======================= ======== ======== =================================================

The macro input pins need about 50 ps of hold at every corner, so their hold cells stay.
The planned size is corrected again: release 3.0 places about 82,300 cells of the design
and 2,576 spares, 84,840 in sign-off's count (run r20), against the 90,000 and 93,000 that its
configuration allows.

Floorplan
=========

The block is a strip of 3.5 to 1 in the transmit column, with its long edges north and
south. The ratio holds for the die, because the die is the outline that the chip places.
The outline is fixed in rows of 0.27 um and sites of 0.054 um, with a margin of 2.16 um
(8 rows, 40 sites) on every side, and it is sized for 50% utilization of the core.

At the RTL freeze (run r04) synthesis gave 12,657 um2 of cells, and the 17 macros take
14,747 um2, so the core needs 54,808 um2. A die of height H and width 3.5H then solves
(3.5H - 4.32)(H - 4.32) = 54,808, which gives H = 127.93 um and a core 123.61 um high. That
rounds to 458 rows (123.66 um), so the die is 127.98 um high and 447.93 um wide, and the
core is 443.61 um wide, exactly 8,215 sites.

============== ====================== ===========================================
item           size                   area or share
============== ====================== ===========================================
core           443.61 x 123.66 um     54,857 um2, 458 rows of 8,215 sites
die            447.93 x 127.98 um     57,326 um2, 3.500 to 1
utilization                           50.0% at the floorplan, 53.8% placed (run r13)
============== ====================== ===========================================

The first outline applied the ratio to the core and then added the margin, so its die
(442.80 x 129.60 um) was only 3.417 to 1. A die built in steps of 2.16 um on both sides
cannot meet the ratio and the utilization together at this area (444.96 x 127.44 um is
3.49 to 1 but 50.6% full), which is why the outline is now counted in rows and sites. The
floorplan stage stops, and the floorplan check fails, when the die leaves 3.49 to 3.51 to
1, its area exceeds the 57,387 um2 fixed at the freeze, or the utilization at the floorplan
leaves 49.5 to 50.5%.

The regions keep the plan's proportions, scaled from a 392 um core to the real one.

========= ===================== ===========================================================
region    x from the core's     contents
          west edge
========= ===================== ===========================================================
west      0 to 102 um           apb_regs, cfg_sync, adapt_ctrl, gain, update and residual,
                                with u_acc_ram_0 to 2 stacked flush with the west edge (MY)
                                and u_secant_ram behind a 10 um pin channel (MY)
bank row  102 to 319 um         u_ref_ram_0 to 7 flush with the north edge, in four pairs
                                whose pins face the pair's channel (MY, R0), with align in
                                the band below
east      319 to 444 um         fwd_path under the tx_in pins, between u_tap_ram_0 and 1 on
                                its west side and u_tap_ram_2 on its east side at
                                mid-height, the rest of align below it, and obs_front,
                                obs_capture, u_obs_ram_0 and 1 in the south-east corner
========= ===================== ===========================================================

The placer, not a fence, decides where the forward path sits. It gathers the path under
the tx_in pins in the north half of the east region, and its output registers reach the
tx_out pins on the south edge across the part of align that spreads east of the banks.
That route leaves the tx_out budget 191 ps of slack at SS (run r13). Holding the
forward path to a column between the tx_in and tx_out pins was tried on the same netlist
(run r10). An inclusive region for the column kept timing but added 14% of wire and raised
the global-route overflow from 84 to 2,232 tracks, because align then split around the
column and its reference buses crossed it. Moving the column to the observation corner
failed global routing, and holding align to the band under the banks lost 400 ps of setup
at placement. The region was therefore left out.

Macros are placed R0 or MY only, because their pins lie on M4 along one long edge and
their supply stripes run on M4. Neighbouring bank pairs stand at least 0.1 um apart, since
the wide M4 of the macro obstructions needs 72 nm of spacing. On the north edge the APB
pins, irq, apb_clk and apb_rst_n face the west region, core_clk and core_rst_n lie near the
middle, tx_in_* and frame_strobe lie over the forward path, and the scan pins are spread
along the edge. On the south edge tx_out_* lie below the forward path and the observation
pins east of them. The short edges carry no pins. The pins of each interface keep to an
x range that the floorplan gives, 40 um wide for tx_in and for tx_out.

Second layout (release 2.0)
---------------------------

Release 2.0 keeps the outline, the regions and the macros' orientations, and moves four
macros onto the feed rows of the power grid (see Power grid). The three tap tables draw
about 7 mW each, so each is centred on a feed row (u_tap_ram_0 and u_tap_ram_2 on y = 45 um,
u_tap_ram_1 on y = 85 um) and between the fed VDD and VSS straps of a feed pair (x = 332.5
um for u_tap_ram_0 and 1, 372.5 um for u_tap_ram_2). The observation banks no longer stand side by side in the
south-east corner, where u_obs_ram_1 lay east of the last fed strap pair. They are stacked
at x = 402.3 um over the fed pair at x = 410 and 415 um, u_obs_ram_0 from the south edge
and u_obs_ram_1 centred on y = 85 um, both with their pins facing east. The observation
logic and pins then sit in the strip between the banks and the east edge.

The pins of release 2.0 are placed by ``flow/pins.tcl``. Every bus has bit 0 at its west
end and rises in index order to the east, and each interface keeps one range of its edge
with its single pins at the ends of its buses:

============= ====== ================ ==========================================================
interface     edge   x range (um)     order from west to east
============= ====== ================ ==========================================================
APB           north  80.1 to 103.9    apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite,
                                      apb_paddr[0:11], apb_pwdata[0:31], apb_pstrb[0:3],
                                      apb_prdata[0:31], apb_pready, apb_pslverr, irq
core clock    north  219.9 to 228.0   core_clk, core_rst_n, with scan_en between them
tx_in         north  334.2 to 373.1   tx_in_tvalid, tx_in_tdata[0:31], frame_strobe
tx_out        south  334.2 to 373.0   tx_out_tvalid, tx_out_tdata[0:31]
observation   south  420.4 to 445.4   obs_clk, obs_rst_n, obs_tvalid, obs_tdata[0:31]
scan          north  whole edge       scan_in[i], scan_out[i] in turn, scan_en in the middle
============= ====== ================ ==========================================================

The scan ports keep release 1.0's places, so a scan pin may stand between two bits of a
bus. The pad bits of the observation lanes (obs_tdata[0], [1], [16] and [17]) stay in
their lanes. The floorplan check holds every bus to this order and each valid bit to its
bus (``--pin-order``), and refuses a DEF with a bus out of order.

Floorplan of release 3.0
------------------------

Release 3.0 has its own outline, fixed at its RTL freeze by the same rule as release
1.0's. The freeze's synthesis gives 10,871 um2 of cells (counted from the cells' abstracts,
as the floorplan stage counts them), and with the macros' 14,747 um2 the core needs 51,235
um2 at 50%. (3.5H - 4.32)(H - 4.32) = 51,235 gives H = 123.78 um and a core 119.46 um high,
which lies between 442 and 443 rows. 442 rows and 7,935 sites come to 50.1%, and the spare
cells (see Spare cells) then take the utilization to 50.53%, above the bound of 50.5%. The
outline is therefore 443 rows by 7,953 sites, at 49.9%:

============== ====================== ===========================================
item           size                   area or share
============== ====================== ===========================================
core           429.46 x 119.61 um     51,368 um2, 443 rows of 7,953 sites
die            433.78 x 123.93 um     53,759 um2, 3.500 to 1
utilization                           49.9% at the floorplan, 50.3% with spares
============== ====================== ===========================================

The die area of 53,759 um2 is release 3.0's frozen outline and a goal of its sign-off
configuration. The plan of release 2.0 stays, with the regions placed for the smaller
residual and update:

========= ===================== ===========================================================
region    x from the core's     contents
          west edge
========= ===================== ===========================================================
west      0 to 77.8 um          apb_regs, cfg_sync, adapt_ctrl, gain, update and residual,
                                u_acc_ram_0 to 2 stacked flush with the west edge and
                                u_secant_ram behind its pin channel (MY)
bank row  77.8 to 283.8 um      u_ref_ram_0 to 7 flush with the north edge in four pairs
                                whose pins face their 18 um channels (MY, R0), with align
                                in the band below
east      283.8 to 429.5 um     u_tap_ram_0 and 1 west of the forward path, u_tap_ram_2
                                east of it, the forward path under the tx_in pins, and the
                                observation banks stacked on the fed pair at 370 and 375 um
                                with the observation logic east of them
========= ===================== ===========================================================

The reference banks are 84 um tall, so the band under them is 35.6 um high (2.16 to 37.77
um), against 39.7 um in release 2.0. align fills it at 29% (placed, run r20), since the
placement density is held at 60% there during global placement. The west region is 24 um
narrower than the scaled one, because the residual and the update lost about 12,700 cells.
Each tap table is centred on a feed row and between the fed VDD and VSS straps of its pair:
u_tap_ram_0 on (292.5, 62) um, u_tap_ram_1 on (292.5, 22) um and u_tap_ram_2 on (332.5, 62)
um. u_obs_ram_1 stands on the south edge, centred on y = 23.2 um, and u_obs_ram_0 above it,
both centred on x = 372.5 um with their pins facing east (see Power grid).

Every bus has bit 0 at its west end as in release 2.0, and each interface keeps one range
of its edge:

============= ====== ================ ==========================================================
interface     edge   x range (um)     order from west to east
============= ====== ================ ==========================================================
APB           north  56.1 to 79.9     apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite,
                                      apb_paddr[0:11], apb_pwdata[0:31], apb_pstrb[0:3],
                                      apb_prdata[0:31], apb_pready, apb_pslverr, irq
core clock    north  212.8 to 221.0   core_clk, core_rst_n, with scan_en between them
tx_in         north  298.9 to 337.8   tx_in_tvalid, tx_in_tdata[0:31], frame_strobe
tx_out        south  298.9 to 337.8   tx_out_tvalid, tx_out_tdata[0:31]
observation   south  382.6 to 430.9   obs_clk, obs_rst_n, obs_tvalid, obs_tdata[0:31]
scan          north  whole edge       scan_in[i], scan_out[i] in turn, scan_en in the middle
============= ====== ================ ==========================================================

The floorplan check holds release 3.0's layout to this table and to its outline (``make
check-floorplan``).

Power grid
==========

============ ============================ =========================== =============
layer        use                          width and pitch             track share
============ ============================ =========================== =============
M1, M2       rails on every row           0.018 um
M4           macros' own supply stripes                               1.4%
M5           vertical straps, also on the 0.12 um, a pair every 2.16  15.5%
             macros' M4 stripes           um
M6           horizontal straps            0.416 um, a pair every 4.32 23.5%
                                          um
M7           vertical feed straps         0.544 um, VDD at 10 + 10k   12.5%
                                          um, VSS at 15 + 10k um
============ ============================ =========================== =============

One VDD and one VSS feed point stand every 40 um in each direction on the M7 straps (VDD at
x = 10 + 40i um, VSS at x = 15 + 40i um), at y = 5, 45, 85 and 125 um, 44 of each over the
whole die. The grid takes at most a quarter of the tracks of M4 to M7, and on M4 it is
only the macros' own stripes. The M6 to M7 vias are spread at 0.08 um, because the
default arrays break the V6 spacing rule. The static drop must stay within 3% of the supply
with the macro powers of the requirements (1.5 mW for each single-port macro, 0.8 mW for
each register file) added to each macro's own power on the workload. The three tap tables
are read in every cycle and draw about 7 mW each beside the forward path, which sets the
strap widths. The track shares are those of the routed database, measured
by ``scripts/grid_share.tcl`` (run r13) at each layer's minimum spacing. Release 2.0's and
3.0's shares below were measured the same way. The spacing table's count, which release
3.1 applies, gives more (see Grid of release 3.1).

With the feed points as ideal sources the block drops 2.80% on VDD (19.6 mV, at
u_tap_ram_2) and 2.57% on VSS (run r13). In the chip the drop of its grid up to the feed
points adds to this, so the chip's grid has the remaining 0.2% of the 3% budget.

Drop budget and the grid of release 2.0
---------------------------------------

The requirements allow 3% of static drop on each rail, from the chip's supply to the cells.
The chip's own grid, from its bumps down to the block's feed points, adds to what the block
drops from the feed points. With release 1.1's 2.80% the chip kept 0.2% (1.4 mV), which a
seven-layer chip grid cannot meet. Release 2.0 therefore splits the budget: the block takes
at most 2.0% (14 mV) on each rail and leaves 1.0% (7 mV) to the chip. The block's share is
computed as sign-off computes it, at the workload's power at TT with the macro powers of the
requirements, from the same 44 feed points of each net. Its sign-off configuration carries
the 2.0% as a goal, so a layout that takes more fails.

Most of release 1.1's drop was lateral, in M7 and M6, between a hot macro and the feed rows.
u_tap_ram_2 sat at y = 64 um, midway between the rows at 45 and 85 um, and u_obs_ram_1 lay
east of the last fed pair. A fed M7 strap of 0.544 um has about 30 ohms over the 40 um
between rows. Release 2.0 takes three measures, each judged by a trial solve on a placed
database with sign-off's instance powers (runs r16 and r17):

* Each tap table is centred on a feed row and between the fed straps of a feed pair, and
  the observation banks stand on the last fed pair (see Floorplan).
* Each fed M7 strap is a bundle of three straps of 0.544 um, 1.28 um apart and centred on
  the feed points. M7 allows no wider strap, and the grid generator drops a strap of the
  same net nearer than 1.28 um. The other three straps of each 40 um stay single.
* The M5 straps are 0.216 um wide in place of 0.12 um. M5 runs north to south like M7, so
  it carries current to the feed rows as well.

============ ============================ =========================== =============
layer        use (release 2.0)            width and pitch             track share
============ ============================ =========================== =============
M4           macros' own supply stripes                               3.3%
M5           vertical straps              0.216 um, a pair every      24.4%
                                          2.16 um
M6           horizontal straps            0.416 um, a pair every      23.5%
                                          4.32 um
M7           vertical feed straps         0.544 um every 10 um, three 18.6%
                                          1.28 um apart at each feed
============ ============================ =========================== =============

With these the block drops 1.89% (13.2 mV at u_tap_ram_1) on VDD and 1.76% (12.3 mV) on
VSS (run r17), and the track shares above are those of its routed database. The feed
points stay where they were, in R0 and in MY, so the chip's grid pattern is unchanged. The
abstract's VDD and VSS pins change, since each fed strap is now three.

Feed rows and drop of release 3.0
---------------------------------

Release 3.0's die is 123.93 um high, so release 2.0's feed row at y = 125 um falls outside
it, and the top 37 um of the core would be fed from one side. The feed points keep their 40
um pitch in both directions, VDD at x = 10 + 40i um and VSS at x = 15 + 40i um, on three
rows placed anew at y = 22, 62 and 102 um, so that every point of the core lies within 22 um
of a row. That gives 33 feed points of each net, where release 2.0 had 44. The grid itself
is release 2.0's (fed M7 bundles of three, M5 straps of 0.216 um, M6 straps of 0.416 um).

The drop was solved with the grid trial (``scripts/grid_trial.tcl``) on placed release 3.0
databases before the outline was frozen. Release 3.0's synthesis has new instance names, so
each cell took the mean power of a cell of its unit in release 2.1's sign-off, and each macro
its own power with the locked macro power added (run r20):

=================================================================== ========== ==========
placement (trial solve after the clock tree stage)                  VDD        VSS
=================================================================== ========== ==========
u_tap_ram_0 and 2 on the row at 62 um, u_tap_ram_1 on the row at    2.22%      1.86%
102 um, both west tables on the pair at 290 and 295 um
same placement, fed bundles of four or five straps                  2.19%      1.77%
u_tap_ram_1 moved to the row at 22 um, on the same pair             1.78%      1.86%
=================================================================== ========== ==========

With u_tap_ram_1 on the north row, two tables and the north end of the forward path drew
their current through the feed points at 102 um, and the whole north-east quarter read 10 to
15 mV. On the south row u_tap_ram_1 shares the row at 22 um with the cooler band under the
banks. Wider fed bundles gained 0.03 points, as in release 2.0, and were left out. Sign-off
of the routed layout reads 1.76% on VDD (12.3 mV, beside u_tap_ram_1) and 1.80% on VSS
(12.6 mV, at u_tap_ram_1), against the block's 2.0% (run r20).

Grid of release 3.1
-------------------

A track counts as taken by the grid where a wire of the layer's minimum width on it would
come nearer to a grid shape than the technology's spacing table asks beside a shape of
that width and run length. On M5 to M7 the table asks 0.072 um between a wire and a wide
strap, where the layer's minimum spacing is 0.024 um on M5 and 0.032 um on M6. By that count release 3.0's routed grid takes 33.3% of the M5 tracks,
27.3% of M6's and 21.3% of M7's (run r22), so M5 and M6 are over the quarter: each 0.216
um M5 strap takes about 7.5 tracks, and even 0.12 um straps at release 3.0's pitch would
take about 27%. Release 3.1 keeps the outline, the feed points and the M7 straps, and
changes the grid below M7:

============ ============================ =========================== =============
layer        use (release 3.1)            width and pitch             track share
============ ============================ =========================== =============
M1, M2       rails on every row           0.018 um
M4           macros' own supply stripes                               2.6%
M5           vertical straps              0.216 um, each net every    20.1%
                                          3.36 um, VDD 1.68 um after
                                          VSS, centred on tracks
M5           straps of the tap tables'    0.216 um, each net every
             own grid                     2.16 um
M6           horizontal straps in VSS and 0.544 um, 0.64 um apart,    23.5%
             VDD pairs                    seven pairs every 40 um,
                                          one on each feed row
M7           vertical feed straps         release 3.0's: 0.544 um     21.3%
                                          every 10 um, fed straps in
                                          bundles of three
============ ============================ =========================== =============

The shares are those of the routed database by the spacing table's count (``make
check-grid-share``, run r22). Each measure has its reason:

* An M6 pair centred on each feed row brings every feed point to M6 within a few tenths of
  a micron, where release 3.0's evenly spread straps left up to 2 um of single M7 strap
  to carry each point's 8 mA. The M6 straps are fewer and wider, and take fewer tracks.
* A tap table draws about 10 mA from 19 M4 stripes of each net, 8.2 um long, whose ends
  could lie 3.4 um from the nearest M5 strap at the new pitch. The tap tables therefore
  keep M5 straps of their own every 2.16 um, which reach each stripe near both of its ends.
* An M5 strap that straddles the end of a row beside a macro's halo keeps only about a
  third of its vias to the rails there, and the cells at that row end draw their current
  along the rails to the next strap of their net. The grid stage takes the offset on the
  M5 tracks that straddles the fewest such row ends (one in release 3.1's layout).
* The M5 straps stay 0.216 um wide at a pitch of 3.36 um. With straps of 0.408 um every
  4.416 um (23.9% of the tracks), routed layouts of release 3.1's netlist dropped 2.06% on
  VSS, and 2.02% at the offset above; the narrower straps at the closer pitch spread the
  rails' current over more vias (run r22).

Sign-off of the routed layout reads 1.52% on VDD (10.7 mV) and 1.64% on VSS (11.5 mV),
both at u_tap_ram_2 on the feed row at 62 um, against the block's 2.0% (run r22). The M7
VDD straps end at the last M6 VDD strap, 0.20 um lower than in release 3.0, as the VSS
straps do.

Clock trees
===========

core_clk enters near the middle of the north edge. The tree builder runs on the register
sinks alone, with the 17 memory clock pins disconnected, and each memory clock pin then gets
a leaf buffer of its own next to the pin, fed from the net that feeds the nearest register
leaf. This keeps the memories inside the register spread instead of on a separate macro
tree. The four clock gates get trees of their own below them. Clock wires are estimated on
M5, and the buffers are LVT. Skew and insertion delay are reported per clock at SS and FF
by ``scripts/clock_report.tcl``.

RTL freeze
==========

The RTL is frozen at commit c9ee146, the last commit that changed ``rtl/`` or ``macros/``
before the first full sign-off. The outline fixed at the freeze is 57,387 um2 of die at 50%
starting utilization. After the freeze an RTL change needs a reason from a report, a
review or a failing test.

The die was redrawn after the freeze, from 442.80 x 129.60 um to 447.93 x 127.98 um,
because the first die was 3.417 to 1 where the strip must be 3.5 to 1. It keeps within the
frozen area and utilization (see Floorplan).

One change was made after the freeze, for the cases of a second review of the plan (see
the design review, DR-15 to DR-20): the fixed step where F equals F_prev, the stream gap
and observation deadline errors (codes 5 and 6), the register defaults in the core after
an APB reset, and the refusal of ENV_SHIFT and table writes during an iteration. It came
in at commit 6407976 and kept the outline.

Release 1.1 (ECO 1)
-------------------

Release 1.0 was handed off at commit 640a89b. Release 1.1 adds the ENABLE rule (see ENABLE
during an iteration, error code 7) as a functional ECO on release 1.0's routed database.
Release 1.0's RTL, testbench and flow scripts stay as they are, so make still rebuilds its
database in ``build/flow`` bit for bit, and ``RELEASE=1.0`` selects it for the views, the
hand-off and sign-off. The RTL and testbench changes are the patches in
``eco/``, which make applies to a copy in ``build/eco1/src``.

The ECO stage starts from release 1.0's routed database. The patched RTL is synthesized with
the block's script, and the changed unit's module (the sequencer) replaces release 1.0's in
its netlist. Its endpoints are compared with the layout's exactly, the cones of the ten
changed registers and of the new one are copied in where no net of the layout already
carries the function, and the old cones that then drive nothing are removed. The new cells
go into fill freed next to their loads while every other cell is locked, the touched nets
are routed again and the fill is put back. Ports, pins, outline, placement and clock tree
stay as release 1.0 left them, which the frozen check of sign-off confirms, and the ECO has
its own bounds on the cells it adds and removes.

The new flop (bypass_seen) stays out of the scan chains. Joining a chain would rewire two
scan nets and add a shift path, and would change the chains that release 1.0 handed to
test. The flop is cleared at every capture strobe and by the core reset, so it starts
known, and its output reaches scanned flops (the state and the error code) in the capture
cycle. Only the few faults on its own input cone lose direct observation.

ECO 2 and release 2.1
---------------------

Up to release 2.0, an iteration that has reached UPDATE_READY ends only by the swap at a
frame strobe or by a core reset. While it waits, START, ENV_SHIFT and table writes are
refused, and a core reset returns all three tables to identity. When the strobes stop
before the swap (the transmitter is switched off), or the pending update no longer fits
the PA (a new gain state, band or envelope shift), software can neither drop the update
nor reprogram the block without losing the adapted tables. Release 2.1 adds CTRL.DISCARD
for this (see Sequence and Tables and the swap). It is made as ECO 2 on release 2.0's
routed database, with its spare cells and the metal layers only, as it would be after
tape-out.

Release 2.0's RTL, testbench and flow stay as they are. The RTL change is a patch in
``eco/`` that make applies after ECO 1's patches, to a copy in ``build/eco2/src``, and the
testbench's change follows ECO 1's bench patch in the same way. The patch changes three
units:

* cfg_sync turns bit 9 of a CTRL register write into a one-cycle pulse (sync_discard) in
  the cycle in which it writes ENABLE's core copy. A START request gives no pulse.
* adapt_ctrl leaves the wait when tt_swapped is high, or when sync_discard is high while
  ctrl_update_ready is high, and raises SWAPPED from tt_swapped in any state.
* tap_tables keeps the last value of ctrl_update_ready in a flop, and a fall of
  ctrl_update_ready clears the pending bits a cycle later.

The discard is taken on ctrl_update_ready rather than on the state of the wait, and it
reaches the pending bits only through that level's fall. A discard taken in the first
cycle of the wait, before ctrl_update_ready rises, would send the sequencer idle with the
pending bits still set, and the next iteration's swap would then put the dropped bins on
air. A decode of CTRL[9] at the pending bits would clear the bins written so far by an
update that is still running (see the design review, DR-26). SWAPPED is taken from the
swap pulse for the reason given in Sequence (DR-25).

The plan puts the spare flop beside u_tap_tables, on the reading that ctrl_update_ready
already runs there. Release 2.0's netlist and layout read differently, and were traced:

* In the synthesized netlist the 192 pending bits hold their value through one net, rst_n
  AND NOT swap_now, from one AND2 (u_tap_tables/_3510_) that the flow buffers to all 192
  hold inputs, and the active bits flip through a separate net, rst_n AND swap_now, which
  stays. This is as planned.
* ctrl_update_ready reaches the tables only at the swap gate (u_tap_tables/_2828_, at x =
  282 um, y = 38 um), on a net that the router took up to M5 and M6. A change below M5 may
  not reroute it. The hold term's AND2 stands at x = 354 um, y = 16 um, beside tap table 0.
  Every copy of ctrl_update_ready that runs below M5 lies beside the sequencer, in the
  channel between reference banks 4 and 5 at x = 230 to 250 um.

The spare flop therefore keeps ctrl_update_ready beside the sequencer, where a copy of the
level runs on M2 to M4, and a spare NOR2 forms the fall (the flop's QN NOR the level). One
new net carries the fall out of the channel between banks 6 and 7 and east below the bank
row, which ends at y = 41.8 um, to a spare NOR2 near the hold term. That gate joins the fall
with the reset (a copy of NOT rst_n that runs there) and drives the AND2's rst_n input, so
the hold term becomes rst_n AND NOT fall AND NOT swap_now. No new net crosses a bank, the
swap_now path gains no gate, and the pending flops and their own gates are not touched. The
run record gives each new net's length, layers and slack. The spare flop is already on a
scan chain, clocked from its core_clk leaf, so unlike ECO 1's flop it is scanned.

The patch's logic is mapped onto the spare types (INV, BUF, NAND2, NOR2, AOI22, OAI22,
XOR2 and the scan flop) and wired to the nearest free spares, first those near
u_tap_tables, u_adapt_ctrl and u_cfg_sync. A spare gate's inputs leave their tie cell and
a spare flop's D leaves its tie, which changes only metal. No cell is added, removed,
moved or resized, and the fill and the clock tree stay. Gates that the patch leaves
without a load stay in place with their outputs open, as spares do, and any repair uses
spare buffers and inverters only. ECO 1's cells remap to 108 spares, and ECO 2 is of the
same order (a CTRL bit, one transition of the sequencer, SWAPPED from the swap pulse, and
a flop and a gate or two at the hold term), so it must fit in the groups near those three
units. If it does not, it is not made with new cells under this release's name.

The new wiring stays on M1 to M4 and V1 to V3. V4, M5, V5, M6, V6 and M7 stay as release
2.0 left them, because the power grid and the reference buses live there. A connection
that can't be made below M5 adds the fewest layers to the changed masks, and the run
record gives the reason. The abstract LEF stays release 2.0's byte for byte, so the chip's
floorplan stands. ``signoff/dolerite_dpd_eco2.toml`` signs off the ECO layout with the
block's limits, the twice-patched design and the block's drop goal of 2.0%. Its frozen
check holds the ports, pins, pin order, outline, placement, base layers and clock tree to
release 2.0's final DEF, holds the six upper layers, and allows no cell to be added,
removed, moved or resized.

The figures are left for the ECO's run record:

* the spares that the patch takes, by type and group, and the spares still within reach
  of each unit against ECO 1's count;
* each changed net's length and layers, with its setup and hold at SS and FF;
* the masks that change, from a comparison of the release 2.0 and 2.1 GDS layer by layer.

Release 3.0
-----------

Release 2.1 places 103,406 cells, 100,346 of the design and 3,060 spares, against the
104,000 of the locked limits, about twice the first estimate. Most of the excess is
arithmetic in units that work one pass at a time and have cycles to spare. Release 3.0 is
a derivative with release 2.1's function at every port and register, bit for bit, and less
logic, on its own outline. Only the iteration's length moves (see Cycle budget and the
interface specification). The changes are:

* The residual keeps one datapath and runs three passes, one for each tap (see Residual).
* The update keeps one divider pair for e and R (see Update).
* The flow's own cells are cut where their causes lay in the settings and the chain order
  (see Size).
* A new outline, sized at 50% utilization from release 3.0's own RTL freeze, with the
  feed rows placed anew (see Floorplan and Power grid).

Release 3.0's sources
~~~~~~~~~~~~~~~~~~~~~

The released RTL in ``rtl/``, the ECO patches in ``eco/`` and their scripts stay as they
are, so that make rebuilds releases 1.0 to 2.1 from the same checkout and their hand-off
files still equal their manifests. Release 3.0 starts from release 2.1's copy (``rtl/``
with ECO 1's and ECO 2's patches, and the testbench with their bench patches) and replaces
the changed units by whole files from ``v3/rtl/``: align, residual, update, the radix-4
divider and the top level's wiring. The residual and the update are written anew, and a
third patch of that size on top of two others would be hard to read and to review. The
release's own testbench cases are a patch, ``v3/bench.patch``, applied after the two
locked bench patches, so the locked testbench runs on release 3.0 unchanged. make writes
the copy into ``build/v3/src`` and names every patch and unit that a release applies, so a
missing or stale one stops the build rather than dropping its tests.

Release 3.0's RTL was frozen at commit bd93d20, whose synthesis is the one that the
outline was sized from (see Floorplan of release 3.0). No RTL change came after it: the
bench patch and the planted faults that followed change only the testbench's copy and
the test inputs.

Only a core reset can end an iteration inside a residual pass. ECO 1's ENABLE rule and
error codes 4 to 7 end an iteration when the capture ends, and codes 1 to 3 at the gain
step, so neither reaches a pass. A core reset in pass 1 or 2 gives release 2.1's outcome
(identity tables, no interrupt), and DISCARD keeps its window, which opens at UPDATE_READY.
A discard written during a pass or during the update does nothing, and the swap then
applies the whole update.

Release 3.1
-----------

Release 3.1 repairs release 3.0 where it broke rules of this specification and of the
requirements, on release 3.0's outline, feed points and signal pins, and adds no function.
The changes are:

* The crossing and the register block. The handshakes keep their answers and events, with
  the events' results, through a reset of either side alone; the core counts an event as
  delivered on the APB end's acknowledge alone; STATUS.BUSY and UPDATE_READY change with
  the delivered events; START, ENV_SHIFT and table writes are refused while STATUS reads
  BUSY; the APB reset does not clear the STATUS level synchronizers; and the RESULT
  registers take only READY and errors 1 to 3 (see Clocks, resets and crossings, and the
  interface specification, sections Registers, Interrupt and Errors).
* The grid below M7, within a quarter of the tracks of each layer by the spacing table's
  count (see Grid of release 3.1).
* The shift mode's constraints, under which the clocks pass the clock gates and every scan
  link is timed (see Scan and clock gating).

Software written for release 3.0 runs on release 3.1, with two differences at the
registers: STATUS shows an iteration's end in the same read as the fields that the end
sets, and START, ENV_SHIFT and table writes are refused with PSLVERR for the few apb_clk
cycles after the iteration's end in the core while its last event crosses, as they are
during the iteration. The iteration's length
is release 3.0's (58,244 core cycles on the testbench's workload).

Release 3.1's sources
~~~~~~~~~~~~~~~~~~~~~

Release 3.1 starts from release 3.0's copy and replaces ``cfg_sync.sv`` and
``apb_regs.sv`` by whole files from ``v31/rtl/``. Its bench cases are a patch,
``v31/bench.patch``, applied after release 3.0's, so the locked bench and release 3.0's
cases run on it unchanged. make writes the copy into ``build/v31/src``. Release 3.1's RTL
last changed at commit ff48f64.

The layout is a new run of the flow on release 3.0's outline (443 rows of 7,953 sites) with
release 3.0's settings but the grid. Synthesis gives 77,507 cells against release 3.0's
76,614: the crossing and the register block take 2,584 cells against 2,564, and the other
units move by up to 469 (u_align), as any change moves the structure of every unit in flat
synthesis. The layout places 83,277 cells of the design, 6,327 of them added by the flow
(6,248 in release 3.0), and 2,622 spares in 57 groups, 85,899 in sign-off's count against
release 3.0's 84,840 and the limit of 93,000 (run r22, ``make size-report``). Utilization
is 49.9% at the floorplan and 50.4% with the spares. The signal pins of its abstract equal release 3.0's,
pin for pin, and of the supply pins only the 65 VDD straps on M7 change: they end at y =
121.78 um, where release 3.0's ended at 121.98 um, as the VSS straps do.
