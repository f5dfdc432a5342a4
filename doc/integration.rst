==============================
Dolerite-DPD integration notes
==============================

Dolerite-DPD predistorts one transmit chain, and the chip places two instances of it, one
per chain. Each instance is a hard block of 447.93 by 127.98 um on ASAP7 with the
seven-layer stack (M1 to M7). Its signal pins lie on the north and south edges, and its
supply enters at feed points on its M7 straps. The function, ports and registers are given
in the specification and the interface specification.

Every figure names the run that gave it. The block is handed off as release 2.1 (commit
d940d3b, release run r19): release 2.0's layout with ECO 2, a metal-only change that adds
CTRL.DISCARD (see Release 2.1 below). Its abstract LEF is release 2.0's byte for byte, so
the chip's floorplan, pins, straps and feed points stand; its GDS, netlist, SPEF and Liberty
views are new. Run r19 measured the same insertion delays, port budgets, static drop and
power as release 2.0's run r17, so the tables below keep r17 where r19 gave the same
figure.

Release 2.0 (commit 09f2e87, release run r18) is a second layout of release 1.1's design,
with its figures from run r17. It keeps the outline, the orientations and the feed points
of releases 1.0 and 1.1, moves every signal pin except the scan pins into index order,
adds a strap on each side of every fed M7 strap, leaves the block 2.0% of the rail's
static drop, and carries spare cells for metal-only ECOs. Releases 2.0, 1.0 (run r13) and
1.1 (run r15) stay buildable from the same repository, and the notes of 1.0 and 1.1 are in
the repository's history at their commits.

Release 2.1
===========

ECO 2 was made on release 2.0's routed database with 8 of its spare cells and new wiring on
M2 to M4 only. No cell was added, removed, moved or resized, the clock tree and the scan
chains are release 2.0's, and the used spare flop stays on chain 17.

Masks
-----

``make compare-masks`` between the GDS of releases 2.0 and 2.1 (run r19) finds 7 of the
35 layers changed:

================================= ==========================================================
layers                            release 2.1 against 2.0
================================= ==========================================================
M1, V1                            changed: the M1 and V1 of the M1-M2 via cell are placed
                                  at other points; no other M1 or V1 shape changed
M2, V2, M3, V3, M4                changed: the 24 rerouted nets and their vias
V4, M5, V5, M6, V6, M7            unchanged
every base layer (well to LISD,   unchanged
V0, SDT, Vt layers, BOUNDARY)
================================= ==========================================================

A chip that has taped out release 2.0 needs new M1 to M4 and V1 to V3 masks for release
2.1, and keeps every other mask.

Software
--------

CTRL[9] is DISCARD (the interface specification, sections Registers and Discard). It drops
an update that waits for its swap (STATUS.UPDATE_READY set): BUSY and UPDATE_READY fall,
no strobe swaps the tables, no interrupt cause is raised, RESULT_* keep READY's values,
and the next START is taken as usual. At any other time the bit does nothing. Every CTRL
write also writes ENABLE, so:

- write 0x201 (or 0x200 to byte 1 alone, apb_pstrb = 4'b0010) to drop the update and keep
  the predistorter on;
- write 0x200 to drop the update and turn the predistorter off;
- a write that sets START and DISCARD together is a START request and discards nothing.

Before reprogramming the tables or ENV_SHIFT after a pending update, software writes the
discard, then reads STATUS until BUSY and UPDATE_READY are clear. A swap that happens at
a frame strobe in the same core cycle as the discard wins, and raises SWAPPED; SWAPPED now
follows every swap of the tables, and a discard raises nothing. Software written for
release 2.0 runs unchanged, because it never sets CTRL[9].

Placement
=========

Outline
-------

The outline is fixed in rows and sites. 458 rows of 0.27 um give a core 123.66 um high, and
8,215 sites of 0.054 um give it 443.61 um of width. A margin of 2.16 um (8 rows, 40 sites)
on every side gives the die.

================================ ================================ =====
item                             value                            run
================================ ================================ =====
die                              447.93 x 127.98 um, 57,326 um2   r17
core                             443.61 x 123.66 um               r17
die aspect                       3.50:1                           r17
margin from die to core          2.16 um on every side            r17
utilization at the floorplan     50.0%                            r17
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
becomes 447.93 - x, and y does not change. The order of the pins along each edge is then
reversed, so the APB pins sit at the east end and the observation pins at the west end of
the south edge.

The M7 straps stand on a fixed 10 um pitch from the die origin, and the die width is not a
multiple of 10 um. Under MY the straps therefore move 2.07 um west of the R0 pattern,
modulo the pitch. The feed points move with them, and in each VDD and VSS pair the VSS
point ends up 5 um west of the VDD point instead of 5 um east. A chip grid whose feed pattern
fits an R0 instance cannot fit an MY instance by a choice of x alone, so each orientation
needs feed points of its own. The table gives the positions from the placed instance's
west edge (i = 0 to 10, k = 0 to 43). Release 2.0 adds a strap on each side of every fed
strap, 1.28 um from it, and keeps the feed points.

================================= ===================== ============================ =====
item                              R0                    MY                           run
================================= ===================== ============================ =====
VDD straps                        10 + 10k um           7.93 + 10k um                r17
VDD straps beside each feed       8.72 + 40i and        36.65 + 40i and              r17
                                  11.28 + 40i um        39.21 + 40i um
VSS straps                        15 + 10k um           2.93 + 10k um                r17
VSS straps beside each feed       13.72 + 40i and       31.65 + 40i and              r17
                                  16.28 + 40i um        34.21 + 40i um
VDD feed points                   10 + 40i um           37.93 + 40i um               r17
VSS feed points                   15 + 40i um           32.93 + 40i um               r17
M5 pin centres                    0.012 + 0.048n um     0.030 + 0.048n um            r17
instance x for pins on chip track multiple of 0.048 um  0.030 um plus a multiple of  r17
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
edge of the placed instance, from the abstract of run r17.

===================== ================================================= ====== ================= =================
interface             ports, west to east in R0                         edge   x in R0 (um)      x in MY (um)
===================== ================================================= ====== ================= =================
APB and interrupt     apb_clk, apb_rst_n, apb_psel, apb_penable,        north  80.12 to 103.88   344.05 to 367.81
                      apb_pwrite, apb_paddr[0:11], apb_pwdata[0:31],
                      apb_pstrb[0:3], apb_prdata[0:31], apb_pready,
                      apb_pslverr, irq
core clock and reset  core_clk, core_rst_n                              north  219.95, 227.96    227.98, 219.97
scan enable           scan_en                                           north  223.98            223.95
transmit input        tx_in_tvalid, tx_in_tdata[0:31], frame_strobe     north  334.24 to 373.07  74.86 to 113.69
scan chains           scan_in[n], scan_out[n] in turn                   north  5.58 to 442.38    5.55 to 442.35
transmit output       tx_out_tvalid, tx_out_tdata[0:31]                 south  334.24 to 373.02  74.91 to 113.69
observation           obs_clk, obs_rst_n, obs_tvalid, obs_tdata[0:31]   south  420.44 to 445.40  2.53 to 27.49
===================== ================================================= ====== ================= =================

The scan pins keep release 1.0's places, so a scan pin can stand between two bits of a
bus. The unread bits (apb_paddr[1:0], and the pad bits obs_tdata[0], [1], [16] and [17] of
the observation lanes) keep their places in their buses, and the chip may tie them off there.

Every pin of the abstract, with its change since release 1.1, is listed in ``doc/pins.rst``,
which ``make pin-table`` writes from the abstracts of runs r15 and r17. Against release 1.1
every signal pin except the 65 scan pins moved, and VDD and VSS each gained two straps at
each of their 11 feed points. No pin was removed or added, and the straps and feed points
of release 1.1 stand where they were.

Clocks and resets
=================

Clocks
------

The three clocks are asynchronous to each other, and the block carries each crossing
between them on synchronizers inside it. The chip must not relate them in its constraints.
Insertion delay is measured from the clock pin to the clock pins of the block's registers
and memories, with the routed parasitics.

========== ============ ============================ ============================ =====
clock      frequency    insertion delay at SS (ps)   insertion delay at FF (ps)   run
                        min / mean / max             min / mean / max
========== ============ ============================ ============================ =====
core_clk   1105.92 MHz  281.4 / 293.9 / 316.5        168.1 / 175.7 / 195.2        r17
obs_clk    184.32 MHz   72.9 / 74.4 / 75.3           42.7 / 44.3 / 45.6           r17
apb_clk    100 MHz      164.3 / 177.5 / 180.5        103.7 / 109.6 / 112.0        r17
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
                         that needs the core ends with PSLVERR until INIT_DONE.
obs_rst_n  21.7 ns       Both ends of the observation FIFO empty. A capture in progress ends
                         the iteration with error code 4, and about six obs_clk cycles of
                         samples after the release are dropped. The transmit path is untouched.
apb_rst_n  40 ns         The registers return to their defaults and irq falls. apb_pready
                         stays low during the reset and for two apb_clk cycles after. An
                         iteration in progress finishes with the settings it started with,
                         and its events are delivered after the reset. Once the core is idle
                         it takes the default of each core register not written since, so
                         CTRL.ENABLE falls and tx_out equals tx_in until software sets it
                         again.
========== ============= ========================================================================

The full rules are in the specification, section What each reset alone does, and the
start-up sequence in the interface specification, section Reset and start-up.

Port timing
===========

The block's constraints give each port a budget outside the block, counted from the mean
clock arrival at the block's registers. Minimum port delays are 0, and uncertainty is that of
the specification, section Timing budget. Added to the mean insertion delay, a budget turns
into a time at the pin after the edge at the block's clock pin. The Liberty views already
hold these arcs, and the tables serve to balance the trees and to check the views.

Inputs must be valid at the pin by the first time below and must not change before the
second.

============================================ ========= ============ ================ ====================== =====
inputs                                       clock     budget       valid by, SS     unchanged until,       run
                                                                                     SS / FF
============================================ ========= ============ ================ ====================== =====
tx_in_tdata, tx_in_tvalid, frame_strobe      core_clk  360 ps       653.9 ps         293.9 / 175.7 ps       r17
obs_tdata, obs_tvalid                        obs_clk   2.7 ns       2.77 ns          74.4 / 44.3 ps         r17
every apb_p* input                           apb_clk   5.5 ns       5.68 ns          177.5 / 109.6 ps       r17
============================================ ========= ============ ================ ====================== =====

The block's outputs are valid at the pin by the first time below and do not change before
the second. The budget is what the chip has from the pin to its register, counted to
the next edge at the mean arrival.

============================================ ========= ============ ================ ====================== =====
outputs                                      clock     budget       valid by, SS     unchanged until,       run
                                                                                     SS / FF
============================================ ========= ============ ================ ====================== =====
tx_out_tdata, tx_out_tvalid                  core_clk  410 ps       788.1 ps         293.9 / 175.7 ps       r17
apb_prdata, apb_pready, apb_pslverr, irq     apb_clk   5.0 ns       5.18 ns          177.5 / 109.6 ps       r17
============================================ ========= ============ ================ ====================== =====

For example, with the chip's transmit registers clocked 293.9 ps after the core_clk edge at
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
data either inverted or not, as the table gives. Each chain ends on a flop with a reset, so
scan_out is known after reset in the functional mode as well. The chains hold every flop of
the block: ECO 1's flop and the 120 spare flops are on them, and no chain ends on a spare
flop. A later ECO that uses a spare flop keeps its place in the chain, so the chains below
stay valid: ECO 2's flop, spare_x08_y1_sdfh_1, is on chain 17 in release 2.1, and run r19's
scan shift simulation shifted all 32 chains with the same lengths. The table comes from the scan shift simulation of the final netlist of run r17
(``make scan-shift``), which shifted random data through all 32 chains, 14,082 flops, with
no wrong bit. Positions are pin centres in R0, and under MY each x becomes 447.93 - x.

======= ========= ====== ========= ============== ===============
chain   clock     flops  inverted  scan_in x (um) scan_out x (um)
======= ========= ====== ========= ============== ===============
0       core_clk  448    no        5.58           12.40
1       core_clk  448    no        19.21          26.03
2       core_clk  448    no        32.89          39.71
3       core_clk  448    no        46.52          53.34
4       core_clk  448    no        60.16          66.97
5       core_clk  446    no        73.84          80.65
6       core_clk  447    yes       87.47          94.28
7       core_clk  449    yes       101.10         107.96
8       core_clk  449    yes       114.78         121.60
9       core_clk  449    yes       128.41         135.23
10      core_clk  449    yes       142.09         148.91
11      core_clk  449    yes       155.72         162.54
12      core_clk  447    yes       169.36         176.17
13      apb_clk   361    yes       183.04         189.85
14      core_clk  449    yes       196.67         203.48
15      core_clk  449    yes       210.30         217.16
16      core_clk  447    yes       230.80         237.61
17      core_clk  448    no        244.43         251.24
18      core_clk  448    no        258.11         264.92
19      core_clk  447    yes       271.74         278.56
20      core_clk  449    yes       285.37         292.24
21      core_clk  448    no        299.05         305.87
22      core_clk  447    yes       312.68         319.50
23      core_clk  449    yes       326.32         333.18
24      core_clk  448    no        340.00         346.81
25      core_clk  449    yes       353.63         360.44
26      core_clk  448    no        367.31         374.12
27      core_clk  449    yes       380.94         387.76
28      core_clk  449    yes       394.57         401.39
29      core_clk  446    no        408.25         415.07
30      core_clk  449    yes       421.88         428.70
31      obs_clk   277    yes       435.52         442.38
======= ========= ====== ========= ============== ===============

To shift, the tester drives core_clk, obs_clk and apb_clk from one 100 MHz clock and holds
scan_en high, so every scan flop takes its scan input and every clock gate is open. In the
functional mode scan_en must be held low. The block's constraints cover these two modes
only, and a capture mode at speed is not constrained.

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
VDD         x = 10 to 440 um, every 10 um,  10 to 410 um, every 40 um   5, 45, 85, 125 um  r17
            and 40i + 8.72, 40i + 11.28 um
VSS         x = 15 to 445 um, every 10 um,  15 to 415 um, every 40 um   5, 45, 85, 125 um  r17
            and 40i + 13.72, 40i + 16.28 um
=========== =============================== =========================== ================== =====

The straps run from y = 2.15 to 125.83 um. Each net has 66 straps and 44 feed points.

The rail's budget of 3% is shared: the block takes at most 2.0% from its feed points to
its cells, and the chip's grid may drop 1.0% from the chip's supply to the feed points. The
block's drop was computed with the feed points as ideal sources, with the power of the
workload at TT and the memory powers of the requirements (1.5 mW for each single-port
macro, 0.8 mW for each register file) added.

======================================== ======================================== =====
figure                                   value                                    run
======================================== ======================================== =====
static drop of the block, VDD and VSS    1.89% (13.2 mV), 1.76% (12.3 mV)         r17
budget of the block                      2.0% (14 mV) on each rail                r17
left for the chip's grid                 1.0% (7 mV) on each rail                 r17
power on the workload, TT                105.0 mW, of which 73.8 mW in the macros r17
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
DRC on a sample             DRC ran on a fifth of the die's 10 um windows (117 of 585 in runs
                            r17 and r19). It found 0 violations, and 161,839 markers in 12 rules that
                            stock blocks break too, which it does not judge.
LVS without devices         The kit has no LVS deck, so LVS traced the metal to the cells' pins
                            without device extraction (0 opens in 102,472 nets, 0 shorts in
                            run r19).
antennas                    The kit has no antenna rules, and antennas were not checked.
memories in the GDS         The kit has no layout for the memories, so the GDS holds them as
                            empty cells.
=========================== =====================================================================

Hand-off files
==============

``make handoff`` builds the views from the committed files and collects them in
``build/handoff/2.1/``. Release 2.1's abstract is release 2.0's byte for byte (sha256
acc7845e..., in both runs' manifests). Release 2.0's abstract differs from release 1.1's in
the signal pins and in the VDD and VSS straps (see Pins and ``doc/pins.rst``), and keeps the
outline, the symmetry and the obstructions. The constraints of releases 2.0 and 2.1 are
release 1.1's, with the port budgets counted from this layout's registers. ``make handoff
RELEASE=2.0``, ``RELEASE=1.1`` and ``RELEASE=1.0`` still give the earlier releases' views in
``build/handoff/2.0/``, ``1.1/`` and ``1.0/``, and ``make check-manifest RELEASE=...``
compares such a folder with the manifest of that release's run.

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
