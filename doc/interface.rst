====================================
Dolerite-DPD interface specification
====================================

This document gives what is seen at the ports and registers of ``dolerite_dpd``. A
testbench can be written from it alone. Numbers and formats of the function are in the
specification.

Ports
=====

================== ===== ======= ========== ======================================================
port               dir   width   clock      meaning
================== ===== ======= ========== ======================================================
core_clk           in    1                  core clock, 1105.92 MHz
core_rst_n         in    1       async      core reset, active low
obs_clk            in    1                  observation clock, 184.32 MHz, asynchronous to core_clk
obs_rst_n          in    1       async      observation reset, active low
apb_clk            in    1                  APB clock, 100 MHz, asynchronous to core_clk
apb_rst_n          in    1       async      APB reset, active low
tx_in_tdata        in    32      core_clk   transmit sample, I in [15:0], Q in [31:16], Q1.15
tx_in_tvalid       in    1       core_clk   sample valid; a cycle without it is a zero sample
frame_strobe       in    1       core_clk   frame boundary, one cycle, beside a sample
tx_out_tdata       out   32      core_clk   predistorted sample, same format
tx_out_tvalid      out   1       core_clk   tx_in_tvalid 14 cycles later
obs_tdata          in    32      obs_clk    observation, I in [15:2], Q in [31:18], Q1.13
obs_tvalid         in    1       obs_clk    observation valid
apb_psel           in    1       apb_clk    APB4 select
apb_penable        in    1       apb_clk    APB4 enable
apb_pwrite         in    1       apb_clk    APB4 write
apb_paddr          in    12      apb_clk    byte address
apb_pwdata         in    32      apb_clk    write data
apb_pstrb          in    4       apb_clk    byte strobes of a write
apb_prdata         out   32      apb_clk    read data
apb_pready         out   1       apb_clk    transfer done
apb_pslverr        out   1       apb_clk    transfer error, valid with apb_pready
irq                out   1       apb_clk    interrupt, level, active high
scan_en            in    1       any        scan shift enable; held low in functional mode
scan_in            in    32      shift      scan chain inputs
scan_out           out   32      shift      scan chain outputs
================== ===== ======= ========== ======================================================

No stream has a ready signal: the block takes one transmit sample in every core cycle and
one observation sample in every obs_clk cycle with obs_tvalid high. Bits [1:0] and
[17:16] of obs_tdata are never read. Observation samples are dropped while either
obs_rst_n or core_rst_n is low, and for about six obs_clk cycles after the later of the
two rises. An iteration's capture needs both streams without a gap: a cycle with
tx_in_tvalid low among the 6,208 captured cycles, or an obs_clk cycle with obs_tvalid low
between two stored observation samples, ends the iteration with ERROR_CODE 5.

Transmit path
=============

A sample on tx_in during cycle t leaves on tx_out during cycle t + 14 in every cycle,
whatever the state of the adaptation. The latency never changes. A cycle with tx_in_tvalid
low enters as a zero sample, and tx_out_tdata in a cycle with tx_out_tvalid low carries
the tail of earlier samples and must be ignored. While CTRL.ENABLE is low, or the tables
are initialising, tx_out equals tx_in 14 cycles earlier, bit for bit.

A frame strobe that reaches stage 8 while UPDATE_READY is set performs the swap: the
sample that came with that strobe is the first output of the new table and the one before
it the last of the old. A strobe is taken in any cycle, with or without tx_in_tvalid. After
a discard (release 2.1) no strobe swaps until the next iteration sets UPDATE_READY.

Registers
=========

Every access takes at least one wait state. apb_prdata, apb_pready and apb_pslverr come
from flops. Addresses are word aligned, apb_paddr[1:0] is ignored, and a read of a
write-only or unmapped location returns 0.

============= ===== ====== ============ ==============================================================
name          addr  access reset        fields
============= ===== ====== ============ ==============================================================
ID            0x000 RO     0x44504431   block identifier
CTRL          0x004 RW     0x00000000   [0] ENABLE (core); [8] START, write 1 to start, reads 0;
                                        [9] DISCARD, write 1 to drop a pending update, reads 0
                                        (release 2.1)
STATUS        0x008 RO     0x00000000   [0] BUSY, [1] UPDATE_READY, [2] INIT_DONE, [3] ERROR,
                                        [7:4] ERROR_CODE (1 to 7)
IRQ_STATUS    0x00C W1C    0x00000000   [0] READY, [1] SWAPPED, [2] ERROR
IRQ_ENABLE    0x010 RW     0x00000000   [2:0] enable of each cause
ENV_SHIFT     0x014 RW     0x00000019   [4:0] envelope shift (core)
OBS_DELAY     0x018 RW     0x00000028   [7:0] observation capture delay in core cycles (core)
ALPHA         0x01C RW     0x00008000   [15:0] secant step factor, unsigned Q1.15 (core)
MU            0x020 RW     0x00002000   [15:0] fixed step factor, unsigned Q1.15 (core)
SECANT_THRESH 0x024 RW     0x00000010   [31:0] fixed step when D is at or below this (core)
ENERGY_FLOOR  0x028 RW     0x00000001   [31:0] error 1 when E >> 16 is below (core)
CORR_FLOOR    0x02C RW     0x00000001   [31:0] error 2 when M >> 20 is below (core)
GAIN_WINDOW   0x030 RW     0x7FFF0800   [15:0] GAIN_MIN, [31:16] GAIN_MAX, unsigned Q3.13 (core)
RESULT_LAG    0x040 RO     0x00000000   [5:0] d*, [11:8] p* of the last iteration
RESULT_GAIN   0x044 RO     0x00000000   [15:0] GI, [31:16] GQ of the last iteration, Q3.13
RESULT_PEAK   0x048 RO     0x00000000   M >> 20 of the last iteration, saturated to 32 bits
TAP_TABLE     0x400 WO     identity     0x400 + 0x100 m + 4b: tap m (0 to 2), bin b; {Q, I}, Q2.14
============= ===== ====== ============ ==============================================================

Registers marked (core) are copied to the core's clock domain. A write to one of them, a
write of START and a table write travel to the core under a handshake, and the access
ends when the core has answered, after about six wait states. A local register answers
after one wait state. The values a read
returns are the APB side's copies. The forward path uses ENV_SHIFT and ENABLE as soon as
they arrive. A write of ENV_SHIFT or TAP_TABLE is refused while an iteration runs
(STATUS.BUSY), so the bins of the capture and of the residual pass never differ. The
update takes ALPHA, MU and SECANT_THRESH at its start.

The reset values of ALPHA, MU and SECANT_THRESH are not an operating point. The reset
value of SECANT_THRESH only keeps the secant step from dividing by zero, and the step
factors must be chosen for stability (*Adaptive Digital Predistortion for Linearization of
Power Amplifiers*, section 4.1.5.3). With noise in the loop a small change of a bin's
residual is mostly noise, and the secant ratio R follows it. Software therefore sets MU to
0x4000 and SECANT_THRESH to 0x00100000 or more. That threshold keeps the fixed step unless
the bin's residual has moved by more than about 1/16 since its last update (0x400 in
Q2.14, which gives D = 2^20).

A write honours apb_pstrb byte by byte. A write to a read-only register is ignored and
ends without error. A table write needs apb_pstrb = 4'hF.

STATUS.BUSY is set from the moment START is taken until the swap, an error or, from
release 2.1, a discard. Every STATUS read that starts after a START write has completed
without error shows BUSY until the iteration ends. STATUS.UPDATE_READY is set from the end
of the update until the swap or a discard. A change that raises an event (READY, SWAPPED or
ERROR) shows in BUSY and UPDATE_READY in the same apb_clk edge as in IRQ_STATUS, ERROR,
ERROR_CODE and the RESULT registers, 3 to 4 apb_clk cycles after the core's change (release
3.1). So a read never shows BUSY low before the ERROR or SWAPPED that ends the iteration.
Other changes (START, a discard, a core reset) and INIT_DONE are the core's levels through
two apb_clk flops. INIT_DONE also stays low until the APB side has seen the core's reset
end.

Discard
-------

From release 2.1, a 1 in CTRL.DISCARD drops an update that is waiting for its swap. The
bit travels with the CTRL write under the same handshake as ENABLE and reaches the core in
the cycle in which ENABLE's core copy is written. The core takes the discard only while its
UPDATE_READY is set, which it is from the second cycle of the wait. At any other time (the
first cycle of the wait, the whole iteration before it, or idle) the bit does nothing. The
write ends without error whether or not the discard is taken, unless the core is in reset
or initialising, as for any CTRL write.

A taken discard ends the iteration without a swap:

- BUSY and UPDATE_READY fall, and no interrupt cause is raised;
- STATUS.ERROR, ERROR_CODE, RESULT_LAG, RESULT_GAIN and RESULT_PEAK keep the values that
  READY wrote;
- the table on air stays as it was, no active half changes at a later strobe, and the
  next START is taken as usual.

The next update of a bin that the dropped update touched takes the fixed step, because
the secant state already holds the coefficient that stayed on air (the specification,
section Sequence).

Every CTRL write also writes ENABLE, so a discard that keeps the predistorter on is written
as 0x201, or as byte 1 alone (apb_pstrb = 4'b0010), which keeps the ENABLE that CTRL
reads. A write of 0x200 drops the update and turns the predistorter off. A CTRL write that
also sets START is a START request and discards nothing.

Interrupt
=========

irq is high while any IRQ_STATUS bit and its IRQ_ENABLE bit are both set. READY is set when
an iteration reaches UPDATE_READY, SWAPPED when the swap has happened and ERROR when an
iteration ends with an error. From release 2.1 SWAPPED is raised by the swap of the tables
itself, also when a discard reaches the core in the same cycle, and a discard raises no
cause. Every swap therefore gives one SWAPPED, and a discard none. READY comes at most
60,000 core cycles after the capture strobe. Release 3.0 runs the residual in three passes,
so READY comes about 2,100 cycles later than in release 2.1 (58,244 against 56,133 cycles
on the testbench's workload, at most 58,450). RESULT_LAG, RESULT_GAIN
and RESULT_PEAK are updated with READY or with an ERROR from the gain checks. After code 1
or 2, where G is not computed, RESULT_GAIN reads 0. STATUS.ERROR
and ERROR_CODE hold the last error until the next START is taken. ERROR_CODE is 1 for the
energy floor, 2 for the correlation floor, 3 for the gain window, 4 for an observation
reset during the capture, 5 for a gap in either stream during the capture, 6 for an
observation capture that has not finished 8,192 core cycles after the capture strobe and,
from release 1.1, 7 for CTRL.ENABLE low in any cycle from the one after the capture strobe
to the end of the capture. Where causes meet, the lowest of 4 to 7 is reported. The
specification gives the rules.

Errors
======

PSLVERR is returned, and nothing is written, for:

- an unmapped address;
- a read of TAP_TABLE;
- a table write with apb_pstrb other than 4'hF;
- START while an iteration is in progress, including the wait for the swap, and from
  release 3.1 while STATUS reads BUSY, which lasts until the iteration's last event has
  reached the registers;
- a write of ENV_SHIFT or a table write while an iteration is in progress, including the
  wait for the swap, and from release 3.1 while STATUS reads BUSY;
- any access that needs the core (a (core) register write, START, a table write) while
  the core is in reset or initialising its tables. Initialisation is judged when the
  request reaches the core, so an access that starts during the 64 cycles of
  initialisation and reaches the core after them is taken.

Requests that meet
==================

============================================ ==================================================
case                                         outcome
============================================ ==================================================
APB table write and update write to one      The update write goes first and the APB write one
entry in one cycle                           cycle later, so the APB value ends in both halves.
                                             The pending bit stays set, and the swap is harmless.
START during an iteration                    PSLVERR. The iteration goes on unchanged.
Frame strobe during UPDATE_READY             The first strobe to reach stage 8 swaps. Later
                                             strobes do nothing until the next iteration.
Frame strobe while the capture is armed      The first strobe after START is the capture strobe.
Back-to-back strobes                         Each is a strobe. The second cannot swap again,
                                             because the swap clears UPDATE_READY.
APB access during a core reset or table      PSLVERR for accesses that need the core, unless
initialisation                               the request reaches the core after the
                                             initialisation (see Errors). Local registers
                                             (ID, STATUS, IRQ_*, RESULT_*) answer.
APB access during an APB reset               Not taken: apb_pready stays low while apb_rst_n is
                                             low and for two apb_clk cycles after.
Core reset while an access waits for the     PSLVERR, or the core's answer where that reached
core (release 3.1)                           the APB end before the reset did. A refused access
                                             always ends with PSLVERR, and the reset undoes what
                                             a taken access did.
Core reset while an event crosses (release   The event is delivered once after the reset, with
3.1)                                         the results it was raised with.
APB reset while an event crosses (release    If IRQ_STATUS took the event before the reset's
3.1)                                         first edge, the reset clears it with the other
                                             registers. Otherwise the event is delivered once
                                             the APB side is out of reset.
Capture write and snapshot write to one      Never in one cycle: the snapshot moves to its
reference bank                               second word when the capture uses the bank.
Read of a register that hardware updates in  The read returns the value before the update.
the same cycle                               The update is seen by the next read.
Write of 1 to an IRQ_STATUS bit in the cycle The bit is set: a new event wins over the clear.
its event arrives
============================================ ==================================================

From release 2.1 a discard can meet the sequence and other requests. The swapping strobe's
cycle below is the cycle in which the strobe passes from stage 7 to stage 8.

=================================================== ============================================
case                                                outcome
=================================================== ============================================
DISCARD during an iteration, before its update ends Nothing is discarded. The update runs on,
                                                    sets UPDATE_READY and swaps at the next
                                                    strobe. Bins already written stay pending.
                                                    ENABLE in the write acts as usual, and
                                                    ENABLE low during the capture gives error 7.
DISCARD in the first core cycle of the wait         Nothing is discarded, as above. A write sent
                                                    after READY or UPDATE_READY is seen never
                                                    lands here.
DISCARD while idle                                  Nothing happens, and the write ends without
                                                    error.
DISCARD later in the wait                           Taken. BUSY and UPDATE_READY fall, no strobe
                                                    swaps and no cause is raised.
DISCARD one core cycle before the swapping strobe   Taken. The strobe does not swap, the old
                                                    table stays on air and SWAPPED is not
                                                    raised.
DISCARD in the swapping strobe's cycle              The swap happens and SWAPPED is raised, as
                                                    if the discard had come later. BUSY and
                                                    UPDATE_READY fall.
DISCARD after the swapping strobe                   The swap has happened and SWAPPED is raised
                                                    once. The discard does nothing.
DISCARD and a frame strobe close together           The order is free, because software can't
                                                    place its write in a given core cycle. The
                                                    outcome is either the swap with one SWAPPED
                                                    or the discard with the old table and no
                                                    SWAPPED, never both or neither.
DISCARD and ENABLE in one write                     ENABLE takes effect as usual, whether or not
                                                    the discard is taken. 0x201 discards and
                                                    keeps the predistorter on, 0x200 turns it
                                                    off.
DISCARD and START in one write                      A START request. During an iteration, the
                                                    wait included, it ends with PSLVERR, nothing
                                                    is written or discarded, and the iteration
                                                    goes on. While idle START is taken and
                                                    DISCARD is ignored.
START in the write after a discard                  Taken, because the discard ends the
                                                    iteration before its own write completes.
Table write after a discard                         Taken. Both halves of the entry take the
                                                    value, so it is on air at once whichever
                                                    half is active. The pending bits are already
                                                    clear.
ENV_SHIFT after a discard                           Taken, as between iterations.
=================================================== ============================================

Reset and start-up
==================

After core_rst_n rises, the block needs two core cycles to synchronize the reset and 64
more to initialise its tables. STATUS.INIT_DONE then rises on the APB side a few cycles
later. Software should wait for INIT_DONE, write the configuration and then START. At
power-up core_rst_n and apb_rst_n must be low together for at least three apb_clk cycles
(release 3.1), because only a reset of both sides clears the crossing's handshakes.

The effect of each reset alone is listed in the specification. After a core reset the
(core) registers read as their reset values, which the core uses too. After an APB reset
they read as their reset values at once, and the core takes the same values as soon as
any iteration in progress has ended, except for registers written since the APB reset.
