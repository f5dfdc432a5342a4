==============================
Dolerite-DPD integration notes
==============================

Dolerite-DPD predistorts one transmit chain, and the chip places two instances of it, one
per chain. Each instance is a hard block of 433.78 by 123.93 um on ASAP7 with the
seven-layer stack (M1 to M7). Its signal pins lie on the north and south edges, and its
supply enters at feed points on its M7 straps. The function, ports and registers are given
in the specification and the interface specification.

Every figure names the run that gave it. The block is handed off as release 3.1 (commit
73d4fef), the repair of release 3.0's crossings, register reads, grid and shift-mode
constraints on release 3.0's outline and pins (see Release 3.1 below). Its release run r23
rebuilt the hand-off and signed it off from a clean checkout of that commit. The figures
below are those of run r22, the development layout and full sign-off of release 3.1, and
run r23 gave every one of them again.

Releases 1.0 (run r13), 1.1 (run r15), 2.0 (release run r18), 2.1 (release run r19) and
3.0 (release run r21) are rebuilt from their release commits. Their integration notes are
in the repository's history at their commits, release 2.1's last at commit f702b77 and
release 3.0's at commit e3346d0.

Release 3.1
===========

Release 3.1 keeps release 3.0's function, outline, signal pins, feed points and M7
straps. For the chip it changes only in these points:

================================ ============================== ==============================
item                             release 3.0 (run r20)          release 3.1 (run r22)
================================ ============================== ==============================
signal pins                      257 on M5                      the same, pin for pin
M7 supply straps                 VDD to y = 121.98 um, VSS to   both to y = 121.78 um
                                 y = 121.78 um
grid below M7                    M5 straps of 0.216 um every    M5 straps of 0.216 um every
                                 2.16 um, M6 of 0.416 um every  3.36 um, M6 pairs of 0.544 um,
                                 4.32 um                        seven every 40 um
static drop of the block         1.76% VDD, 1.80% VSS           1.52% VDD, 1.64% VSS
core_clk mean insertion, SS      284.3 ps                       260.1 ps
scan chain of apb_clk            chain 10, 361 flops            chain 11, 363 flops
================================ ============================== ==============================

The abstract's obstructions are release 3.0's, so the chip's routing around the block does
not change. The clock insertion delays, the port times and the scan chains' lengths and
inversions move with the new layout (see Clocks, Port timing and Test).

Software sees release 3.0's registers and fields. STATUS shows an iteration's end in the
same read as the interrupt cause, error code and results that the end sets, and START,
ENV_SHIFT and table writes are refused with PSLVERR until that read, a few apb_clk cycles
after the end in the core (the interface specification, sections Registers and Errors). A
driver that starts an iteration only after it has read BUSY low needs no change. At power-up core_rst_n and apb_rst_n must be low together for at least three
apb_clk cycles (see Resets).

Release 3.0
===========

Release 3.0 runs the residual of the adaptation in three passes over one datapath and
shares one divider pair in the update, so it carries much less logic than release 2.1
(the specification, sections Release 3.0 and Size of release 3.0). It was laid out anew
on an outline sized from its own RTL freeze. For the chip the block is therefore a new
one, with a new abstract and GDS, and the chip's floorplan, pin escapes and feed points
change with it.

================================ ============================== ==============================
item                             release 2.1 (run r19)          release 3.0 (run r20)
================================ ============================== ==============================
die                              447.93 x 127.98 um             433.78 x 123.93 um
abstract                         release 2.0's                  new
signal pins                      257 on M5                      the same 257, every one moved
M7 supply straps                 66 VDD, 66 VSS                 65 VDD, 64 VSS, all new shapes
feed-point rows                  y = 5, 45, 85 and 125 um       y = 22, 62 and 102 um
feed points of each net          44                             33
iteration, testbench workload    56,133 core cycles             58,244 core cycles
================================ ============================== ==============================

Each interface keeps its edge, its order and bit 0 at its west end, and the feed points
keep their x pattern in R0 (VDD at 10 + 40i um and VSS at 15 + 40i um). Release 2.0's
row at y = 125 um lies outside the lower die, so the rows were placed anew, and every
point of the core now lies within 22 um of a row. Under MY the feed points also
move in x, because the die is narrower (see Orientation).

Software
--------

Software written for release 2.1 runs unchanged on release 3.0. The registers, their
fields, the interrupt causes and CTRL.DISCARD are release 2.1's (the interface
specification, sections Registers and Discard). Only the iteration is longer. The
residual's two added passes put READY about 2,100 core cycles later, 58,244 cycles after
the capture strobe on the testbench's workload against release 2.1's 56,133, and at most
58,450 (the specification, section Cycle budget). A wait for READY that allows for 60,000
core cycles still holds.

A discard is taken only while STATUS.UPDATE_READY is set, as in release 2.1. To drop a
pending update and keep the predistorter on, software writes 0x201 to CTRL (or 0x200 to
byte 1 alone, apb_pstrb = 4'b0010), and then reads STATUS until BUSY and UPDATE_READY are
clear. A discard written during the residual's passes or during the update does nothing,
and the next swap then applies the whole update.

Earlier releases
----------------

Release 3.0 (commit 7ab6995) is the derivative described above, laid out on the outline
that release 3.1 keeps.

Release 2.1 (commit d940d3b) is ECO 2 on release 2.0's routed database. It added
CTRL.DISCARD with 8 spare cells and new wiring on M2 to M4, kept release 2.0's abstract
byte for byte, and needed new M1 to M4 and V1 to V3 masks only. Release 2.0 (commit
09f2e87) is a second layout of release 1.1's design on release 1.0's outline, with its
signal pins in index order and each fed M7 strap widened to a bundle of three. Release 3.0
keeps release 2.0's floorplan plan, pin order, strap bundles and feed-point pattern in x,
on its own outline.

Placement
=========

Outline
-------

The outline is fixed in rows and sites. 443 rows of 0.27 um give a core 119.61 um high, and
7,953 sites of 0.054 um give it 429.46 um of width. A margin of 2.16 um (8 rows, 40 sites)
on every side gives the die.

================================ ================================ =====
item                             value                            run
================================ ================================ =====
die                              433.78 x 123.93 um, 53,758.6 um2 r22
core                             429.46 x 119.61 um               r22
rows x sites                     443 x 7,953                      r22
die aspect                       3.50:1                           r22
margin from die to core          2.16 um on every side            r22
utilization at the floorplan     49.9%                            r22
================================ ================================ =====

Orientation
-----------

North must face the transmit front end. Two orientations keep it there.

=========== ========= =========================================== =============
orientation DEF       north edge                                  use
=========== ========= =========================================== =============
R0          N         faces the transmit front end                allowed
MY          FN        faces the transmit front end, x mirrored    allowed
MX          FS        faces the converters (north and south swap) not allowed
R180        S         faces the converters                        not allowed
=========== ========= =========================================== =============

MX also keeps every pin on a long edge, but it puts the transmit input, APB and scan pins
on the side of the converters. The abstract declares SYMMETRY Y, so tools that honour it
accept MY and refuse MX. Under MY every x measured from the instance's west edge
becomes 433.78 - x, and y does not change. The order of the pins along each edge is then
reversed, so the APB pins sit at the east end of the north edge and the observation pins
at the west end of the south edge.

The M7 straps stand on a fixed 10 um pitch from the die origin, and the die width is not a
multiple of 10 um. Under MY the VDD straps therefore stand at 3.78 + 10k um in place of
10 + 10k um. The feed points move with them, and in each VDD and VSS pair the VSS point
ends up 5 um west of the VDD point instead of 5 um east. A chip grid whose feed pattern
fits an R0 instance cannot fit an MY instance by a choice of x alone, so each orientation
needs feed points of its own. The MY pattern is not release 2.1's either (VDD feed points
at 37.93 + 40i um), because the die is narrower. The table gives the positions from the
placed instance's west edge (i = 0 to 10, k = 0 to 42 for VDD and 0 to 41 for VSS). The
feed rows stand at y = 22, 62 and 102 um in both orientations.

================================= ===================== ============================ =====
item                              R0                    MY                           run
================================= ===================== ============================ =====
VDD straps                        10 + 10k um           3.78 + 10k um                r22
VDD straps beside each feed       8.72 + 40i and        22.50 + 40i and              r22
                                  11.28 + 40i um        25.06 + 40i um
VSS straps                        15 + 10k um           8.78 + 10k um                r22
VSS straps beside each feed       13.72 + 40i and       17.50 + 40i and              r22
                                  16.28 + 40i um        20.06 + 40i um
VDD feed points                   10 + 40i um           23.78 + 40i um               r22
VSS feed points                   15 + 40i um           18.78 + 40i um               r22
M5 pin centres                    0.012 + 0.048n um     0.042 + 0.048n um            r22
instance x for pins on chip track multiple of 0.048 um  0.018 um plus a multiple of  r22
                                                        0.048 um
================================= ===================== ============================ =====

The last row assumes the chip's M5 tracks at the kit's offset of 0.012 um and pitch of
0.048 um from the chip origin.

Halo and routing
----------------

Nothing of the chip routes over the block. M1 to M7 are the whole product stack, and the
block uses all seven layers for its cells, signals and grid, so the abstract obstructs
each layer over the whole outline and leaves only the pins open. The chip keeps a halo of
2.16 um free of its cells on all four sides, the same as the block's margin between die
and core. The north edge carries 189 pins, packed two M5 tracks apart in places, and the
halo leaves room for their escapes and first vias before the chip's cells begin.

Pins
====

Every signal pin is on M5, 0.024 um wide and 0.084 um deep from the die edge, on the
0.048 um M5 track grid, and neighbouring pins stand at least two tracks (0.096 um) apart.
M4 carries no pins, because the short edges have none. Every bus has bit 0 at its west end
in R0, so under MY bit 0 is at the east end. Each interface keeps one range of its edge,
with its single pins at the ends of its buses. Positions are pin centres from the west
edge of the placed instance, from the abstract of run r22, which equal those of run r20 (release
3.0) pin for pin.

===================== ================================================= ====== ================= =================
interface             ports, west to east in R0                         edge   x in R0 (um)      x in MY (um)
===================== ================================================= ====== ================= =================
APB and interrupt     apb_clk, apb_rst_n, apb_psel, apb_penable,        north  56.12 to 79.88    353.90 to 377.66
                      apb_pwrite, apb_paddr[0:11], apb_pwdata[0:31],
                      apb_pstrb[0:3], apb_prdata[0:31], apb_pready,
                      apb_pslverr, irq
core clock and reset  core_clk, core_rst_n                              north  212.89, 220.91    220.89, 212.87
scan enable           scan_en                                           north  216.88            216.91
transmit input        tx_in_tvalid, tx_in_tdata[0:31], frame_strobe     north  298.96 to 337.79  95.99 to 134.83
scan chains           scan_in[n], scan_out[n] in turn                   north  5.48 to 428.32    5.47 to 428.30
transmit output       tx_out_tvalid, tx_out_tdata[0:31]                 south  298.96 to 337.74  96.04 to 134.83
observation           obs_clk, obs_rst_n, obs_tvalid, obs_tdata[0:31]   south  382.62 to 430.91  2.87 to 51.16
===================== ================================================= ====== ================= =================

The scan pins are spread along the whole north edge, so a scan pin can stand between two
bits of a bus (scan_in[4] lies between apb_paddr[2] and apb_paddr[3], for example). The
unread bits (apb_paddr[1:0], and the pad bits obs_tdata[0], [1], [16] and [17] of the
observation lanes) keep their places in their buses, and the chip may tie them off there.

Every pin shape of the abstract, with its move since release 3.0, is listed in the pin
table (Pins of release 3.1), which is generated from the abstracts of releases 3.0 (rebuilt
in run r22, equal to the abstract in release 3.0's manifest of run r21) and 3.1 (run r23). Against release 3.0 no signal pin moved, and
each of the 65 VDD straps ends 0.20 um lower, at y = 121.78 um. No pin was added or
removed. Against release 2.1 every one of the 257 signal pins had moved with release 3.0's
outline.

Clocks and resets
=================

Clocks
------

The three clocks are asynchronous to each other, and the block carries each crossing
between them on synchronizers inside it. The chip must not relate them in its constraints.
Outside its reset, apb_clk may stop at any time, and an access or an event in flight
completes when it runs again. obs_clk must run without a pause from the capture strobe to
the end of the capture, because the block does not detect a pause and stores the samples
after it as if they followed on (the specification, section Capture).

Insertion delay is measured from the clock pin to the clock pins of the block's registers
and memories, with the routed parasitics.

========== ============ ============================ ============================ =====
clock      frequency    insertion delay at SS (ps)   insertion delay at FF (ps)   run
                        min / mean / max             min / mean / max
========== ============ ============================ ============================ =====
core_clk   1105.92 MHz  245.3 / 260.1 / 286.3        147.7 / 155.6 / 177.5        r22
obs_clk    184.32 MHz   70.5 / 71.5 / 72.3           41.4 / 42.6 / 43.4           r22
apb_clk    100 MHz      180.3 / 185.3 / 190.9        113.5 / 116.8 / 121.5        r22
========== ============ ============================ ============================ =====

The mean is the arrival that the port budgets below count from. The chip's tree for each
clock should reach the chip's registers at the block's ports about one mean insertion delay
after the edge at the block's clock pin, at both corners. The block's
clock buffers are LVT, so chip buffers of the same kind track it best from SS to FF.

Resets
------

Each reset pin is asynchronous and active low, and is taken in by a two-flop synchronizer
of its own domain. The synchronizer samples the pin on its clock, so the clock must run
while the reset is low. The shortest reset pulse is four cycles of the domain's clock.

========== ============= ========================================================================
reset      shortest low  what a reset of this domain alone does
========== ============= ========================================================================
core_rst_n 3.6 ns        The forward path empties, and tx_out_tvalid stays low until the first
                         sample after the reset has passed the 14 stages. The tables return to
                         identity within 64 cycles. An iteration in progress is abandoned, and
                         the core's configuration returns to its defaults, so tx_out equals
                         tx_in until software enables the predistorter again. An APB access
                         that needs the core ends with PSLVERR while the core is in reset or
                         initialising.
obs_rst_n  21.7 ns       Both ends of the observation FIFO empty. A capture in progress ends
                         the iteration with error code 4, and about six obs_clk cycles of
                         samples after the release are dropped. The transmit path is untouched.
apb_rst_n  40 ns         The registers return to their defaults and irq falls. apb_pready
                         stays low during the reset and for two apb_clk cycles after. An
                         iteration in progress keeps the core's settings, except a register
                         written after the reset, and its events are delivered after the
                         reset. Once the core is idle, during the reset if it already is, it
                         takes the default of each core register not written since, so
                         CTRL.ENABLE falls and tx_out equals tx_in until software sets it
                         again.
========== ============= ========================================================================

At power-up core_rst_n and apb_rst_n must be low together for at least three apb_clk
cycles, because the crossing's handshakes keep their state through a reset of either side
alone and only a reset of both clears them. The full rules are in the specification,
section What each reset alone does, and the start-up sequence in the interface
specification, section Reset and start-up.

Port timing
===========

The block's constraints give each port a budget outside the block, counted from the mean
clock arrival at the block's registers. Minimum port delays are 0, and uncertainty is that of
the specification, section Timing budget. Added to the mean insertion delay, a budget turns
into a time at the pin after the edge at the block's clock pin. The budgets are release
2.1's, and the times move with release 3.1's insertion delays. The Liberty views already
hold these arcs, and the tables serve to balance the trees and to check the views.

Inputs must be valid at the pin by the first time below and must not change before the
second.

============================================ ========= ============ ================ ====================== =====
inputs                                       clock     budget       valid by, SS     unchanged until,       run
                                                                                     SS / FF
============================================ ========= ============ ================ ====================== =====
tx_in_tdata, tx_in_tvalid, frame_strobe      core_clk  360 ps       620.1 ps         260.1 / 155.6 ps       r22
obs_tdata, obs_tvalid                        obs_clk   2.7 ns       2.77 ns          71.5 / 42.6 ps         r22
every apb_p* input                           apb_clk   5.5 ns       5.69 ns          185.3 / 116.8 ps       r22
============================================ ========= ============ ================ ====================== =====

The block's outputs are valid at the pin by the first time below and do not change before
the second. The budget is what the chip has from the pin to its register, counted to
the next edge at the mean arrival.

============================================ ========= ============ ================ ====================== =====
outputs                                      clock     budget       valid by, SS     unchanged until,       run
                                                                                     SS / FF
============================================ ========= ============ ================ ====================== =====
tx_out_tdata, tx_out_tvalid                  core_clk  410 ps       754.3 ps         260.1 / 155.6 ps       r22
apb_prdata, apb_pready, apb_pslverr, irq     apb_clk   5.0 ns       5.19 ns          185.3 / 116.8 ps       r22
============================================ ========= ============ ================ ====================== =====

For example, with the chip's transmit registers clocked 260.1 ps after the core_clk edge at
the block's pin at SS, the chip has 360 ps from its clock to tx_in_tdata at the pin, its own
clock-to-output and uncertainty included. irq is a level from an apb_clk register, and a
receiver on another clock must synchronize it. In the shift mode each port gets 3.0 ns in
and out, counted from the mean arrival of its clock, and the scan ports count from
core_clk's.

Test
====

The block has full scan in 32 chains, each within one clock domain. Chain n runs from
scan_in[n] to scan_out[n]. ASAP7's scan flop has only an inverted output, and some links
between flops pass through inverters of the layout's buffering, so a chain returns its
data either inverted or not, as the table gives. Each chain ends on a flop that the reset
of its domain clears, so scan_out is known after reset in the functional mode as well. The
chains hold every flop of the block, 12,210 in all, and the 57 spare flops are on them,
none at a chain's end. A later ECO that uses a spare flop keeps its place in the chain, so
the chains below stay valid. The lengths are those of the stitched chains, and the
inversions those of the hand-off netlist, traced from each scan_out back to its scan_in.
The scan shift simulation of the final netlist of run r22 (``make scan-shift``) shifted
random data through all 32 chains with these lengths and inversions, and found no wrong
bit. Positions are pin centres in R0, and under MY each x becomes 433.78 - x.

======= ========= ====== ========= ============== ===============
chain   clock     flops  inverted  scan_in x (um) scan_out x (um)
======= ========= ====== ========= ============== ===============
0       core_clk  385    yes       5.48           12.06
1       core_clk  386    no        18.68          25.31
2       core_clk  386    no        31.88          38.51
3       core_clk  384    no        45.08          51.71
4       core_clk  387    yes       58.33          64.91
5       core_clk  387    yes       71.53          78.16
6       core_clk  384    no        84.73          91.36
7       core_clk  385    yes       97.98          104.56
8       core_clk  387    yes       111.18         117.80
9       core_clk  384    no        124.38         131.00
10      core_clk  387    yes       137.63         144.20
11      apb_clk   363    yes       150.83         157.40
12      core_clk  387    yes       164.03         170.65
13      core_clk  384    no        177.23         183.85
14      core_clk  386    no        190.48         197.05
15      core_clk  386    no        203.68         210.30
16      core_clk  385    yes       223.50         230.12
17      core_clk  386    no        236.70         243.32
18      core_clk  385    yes       249.95         256.52
19      core_clk  382    no        263.15         269.77
20      core_clk  387    yes       276.35         282.97
21      core_clk  385    yes       289.55         296.17
22      core_clk  387    yes       302.80         309.37
23      core_clk  386    no        316.00         322.62
24      core_clk  387    yes       329.20         335.82
25      core_clk  386    no        342.44         349.02
26      core_clk  386    no        355.64         362.27
27      core_clk  387    yes       368.84         375.47
28      core_clk  386    no        382.09         388.67
29      core_clk  384    no        395.29         401.87
30      core_clk  386    no        408.49         415.12
31      obs_clk   277    yes       421.69         428.32
======= ========= ====== ========= ============== ===============

Against release 3.0 the APB chain is chain 11 (it was chain 10) with 363 flops (361), for
the register block's two added flops, and the core_clk chains hold 382 to 387 flops. The
observation chain keeps its 277 flops. Chain lengths and inversions change with every
layout, so a test program must take them from the release's own table. To shift, the tester
drives core_clk, obs_clk and apb_clk from one 100 MHz clock and holds scan_en high, so
every scan flop takes its scan input and every clock gate is open. In the functional mode scan_en must be held low.
The block's constraints cover these two modes only, and a capture mode at speed is not
constrained.

Power
=====

The block has one supply pair, VDD and VSS. Its supply pins are the M7 straps, which run
vertically over the core, and the chip brings each net to the block at the feed points on
them. Each fed strap is a bundle of three straps, 1.28 um apart and centred on its feed
points, so the chip's vias at a feed point land on the middle one. Positions are in R0, and
the MY positions are given under Placement.

=========== =============================== =========================== ================== =====
net         M7 straps, 0.544 um wide        feed points, x              feed points, y     run
=========== =============================== =========================== ================== =====
VDD         x = 10 to 430 um, every 10 um,  10 to 410 um, every 40 um   22, 62, 102 um     r22
            and 40i + 8.72, 40i + 11.28 um
VSS         x = 15 to 425 um, every 10 um,  15 to 415 um, every 40 um   22, 62, 102 um     r22
            and 40i + 13.72, 40i + 16.28 um
=========== =============================== =========================== ================== =====

The VDD and VSS straps run from y = 2.15 to 121.78 um. VDD has 65 straps and VSS 64, and each net has 33 feed points, 11 on each row.

The rail's budget of 3% is shared. The block takes at most 2.0% from its feed points to
its cells, and the chip's grid may drop 1.0% from the chip's supply to the feed points. The
block's drop was computed with the feed points as ideal sources, with the power of the
workload at TT and the memory powers of the requirements (1.5 mW for each single-port
macro, 0.8 mW for each register file) added. The worst point of each net lies at
u_tap_ram_2, on the feed row at y = 62 um.

======================================== ======================================== =====
figure                                   value                                    run
======================================== ======================================== =====
static drop of the block, VDD and VSS    1.52% (10.7 mV), 1.64% (11.5 mV)         r22
budget of the block                      2.0% (14 mV) on each rail                r22
left for the chip's grid                 1.0% (7 mV) on each rail                 r22
power on the workload, TT                104.21 mW, of which 74.24 mW in the      r22
                                         macros
======================================== ======================================== =====

What the views rest on
======================

=========================== =====================================================================
limitation                  effect on the views
=========================== =====================================================================
memory timing               The 17 memories have a typical Liberty view only, derated by 10% at
                            every corner. Paths through them, their power, and so the block's
                            Liberty arcs that reach them, are estimates.
one set of RC rules         The kit gives one extraction rule set, which serves SS, TT and FF
                            alike, so one SPEF stands for every corner.
DRC on a sample             DRC ran on a fifth of the die's 10 um windows (112 of 559 in run
                            r22). It found 0 violations, and 114,703 markers in 13 rules that
                            stock blocks break too, which it does not judge.
LVS without devices         The kit has no LVS deck, so LVS traced the metal to the cells' pins
                            without device extraction (0 opens in 85,321 nets, 0 shorts in
                            run r22).
antennas                    The kit has no antenna rules, and antennas were not checked.
memories in the GDS         The kit has no layout for the memories, so the GDS holds them as
                            empty cells.
=========================== =====================================================================

Hand-off files
==============

``make handoff`` builds the views from the committed files and collects them in
``build/handoff/3.1/``. Release 3.1's abstract differs from release 3.0's only in the ends
of the VDD straps (see Pins and the pin table). Its functional constraints are release
3.0's, with the port budgets counted from this layout's registers. In its shift constraints
the scan flops' SE pins are held at 1 and scan_en is an input timed to the clock gates, so
every register behind a gate and every scan link is timed in the shift mode. ``make
handoff RELEASE=3.0``, ``2.1``, ``2.0``, ``1.1`` and ``1.0`` give the earlier releases'
views in ``build/handoff/3.0/`` and so on, and ``make check-manifest RELEASE=...``
compares such a folder with the manifest of that release's run. Built from a later commit
they take the shared constraints of that commit, so only a checkout of the release commit
gives files equal to the manifest.

========================== =====================================================================
view                       content
========================== =====================================================================
GDS                        the routed block on M1 to M7, with nothing on M8, M9, V7 or V8
abstract LEF               outline, M5 signal pins, M7 straps as the VDD and VSS pins, every
                           layer up to M7 obstructed over the outline
netlist                    the routed netlist with the scan chains, without the fill and tap
                           cells, which ``physical_cells.txt`` lists by master and count
Liberty, SS, TT and FF     timing models of the routed block, one corner each, written without
                           port driving cells
SPEF                       parasitics of the routed block
SDC, functional and shift  the block's constraints for each mode, readable without this
                           repository: the crossings are written out, and each port budget
                           counts from the clock pin of a named register whose arrival is
                           nearest the clock's mean (``-reference_pin``), with the mean
                           arrivals at SS and FF in a comment
stack set-up               the script that removes M8, M9, V7 and V8 (and V9 and Pad, which
                           serve only M9) from the kit's technology, routing and extraction
                           set-up, with the sha256 of its kit inputs and of its outputs
manifest                   the run, the commit and whether its tree was clean, and each file
                           of the hand-off with its size and sha256, written only once every
                           check of the views has passed
========================== =====================================================================

To rebuild them, check out the release commit into a clean folder and run ``make handoff
HANDOFF_RUN=NAME``, where NAME is the name that the manifest gives the run.
The target runs the stack set-up, synthesis, every layout stage, the GDS and the views, and a
stage reruns only when the content of its inputs changes. It needs the tools and the ASAP7
kit listed in the README.
