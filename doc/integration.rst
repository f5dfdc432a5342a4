==============================
Dolerite-DPD integration notes
==============================

Dolerite-DPD predistorts one transmit chain, and the chip places two instances of it, one
per chain. Each instance is a hard block of 447.93 by 127.98 um on ASAP7 with the
seven-layer stack (M1 to M7). Its signal pins lie on the north and south edges, and its
supply enters at feed points on its M7 straps. The function, ports and registers are given
in the specification and the interface specification.

Every figure names the run that gave it. The block is handed off as release 1.1, ECO 1 on
release 1.0's layout, with its figures from run r15. ECO 1 kept the pins, the outline, the
clock tree and every placed cell of release 1.0, so most figures below are still those of
release 1.0's run r13 (commit 640a89b), which run r15 gave again to the digit shown. Where
a figure moved, it is run r15's.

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
die                              447.93 x 127.98 um, 57,326 um2   r13
core                             443.61 x 123.66 um               r13
die aspect                       3.50:1                           r13
margin from die to core          2.16 um on every side            r13
utilization at the floorplan     50.0%                            r13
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
west edge (i = 0 to 10, k = 0 to 43).

================================= ===================== ============================ =====
item                              R0                    MY                           run
================================= ===================== ============================ =====
VDD straps                        10 + 10k um           7.93 + 10k um                r13
VSS straps                        15 + 10k um           2.93 + 10k um                r13
VDD feed points                   10 + 40i um           37.93 + 40i um               r13
VSS feed points                   15 + 40i um           32.93 + 40i um               r13
M5 pin centres                    0.012 + 0.048n um     0.030 + 0.048n um            r13
instance x for pins on chip track multiple of 0.048 um  0.030 um plus a multiple of  r13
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

Every signal pin is on M5, 0.024 um wide and 0.084 um deep from the die edge, and
neighbouring pins stand at least two M5 tracks (0.096 um) apart. M4 carries no pins,
because the short edges have none. The positions below are the pin centres from the west
edge of the placed instance, from the routed DEF of run r13 (release 1.0). Release 1.1 keeps
every pin in place, which the frozen check of its run r15 confirms. The bits of a bus are not
in index order within their range, and the abstract gives each one.

===================== ======================================== ====== ===================== =====================
interface             ports                                    edge   x in R0 (um)          x in MY (um)
===================== ======================================== ====== ===================== =====================
APB and interrupt     apb_p*, irq, apb_clk, apb_rst_n          north  95.72 to 103.98       343.95 to 352.21
core clock and reset  core_clk, core_rst_n                     north  225.04, 231.95        222.89, 215.98
scan enable           scan_en                                  north  223.98                223.95
transmit input        tx_in_tdata, tx_in_tvalid, frame_strobe  north  333.71 to 336.88      111.05 to 114.22
scan chains           scan_in, scan_out                        north  5.58 to 442.38        5.55 to 442.35
transmit output       tx_out_tvalid                            south  333.71                114.22
transmit output, Q    tx_out_tdata[31:16]                      south  368.65 to 370.96      76.97 to 79.28
transmit output, I    tx_out_tdata[15:0]                       south  371.15 to 372.88      75.05 to 76.78
observation           obs_tdata[15:2] and [31:18], obs_tvalid, south  420.78 to 425.48      22.45 to 27.15
                      obs_clk, obs_rst_n
unread APB bits       apb_paddr[1:0]                           north  0.78, 0.88            447.15, 447.05
unread observation    obs_tdata[0], [16], [17]                 south  373.74 to 373.93      74.00 to 74.19
unread observation    obs_tdata[1]                             south  446.99                0.94
===================== ======================================== ====== ===================== =====================

tx_out_tvalid stands at the west end of the transmit output region, 35 um from
tx_out_tdata and right below frame_strobe on the north edge. Both transmit regions start at
the same x, and the pins are placed at the floorplan, before any cell has a place, so the
pin placer had only the regions to go by. It kept the 32 data bits together and gave the
lone valid bit the region's first slot. The valid bit and its data leave the same output
stage, and the port budget holds with room (the table under Port timing), so the chip can
route them as they stand. A converter interface that wants the valid bit beside its data
needs the next full layout, since an ECO keeps the pins.

The unread bits are ports that the block never reads (the byte offset of the APB address
and the pad bits of the observation lanes). The pin placement put them at the ends of their
regions, far from the rest of their bus, and the chip may tie them off there. The scan pins
alternate along the whole north edge, scan_in[n] and then scan_out[n], with scan_en between
chains 15 and 16. Their positions are listed under Test.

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
core_clk   1105.92 MHz  275.7 / 288.6 / 312.3        166.3 / 176.4 / 190.5        r13
obs_clk    184.32 MHz   77.5 / 78.8 / 80.0           45.6 / 47.1 / 47.9           r13
apb_clk    100 MHz      166.8 / 172.5 / 175.1        102.5 / 108.5 / 110.5        r13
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
tx_in_tdata, tx_in_tvalid, frame_strobe      core_clk  360 ps       648.6 ps         288.6 / 176.4 ps       r13
obs_tdata, obs_tvalid                        obs_clk   2.7 ns       2.78 ns          78.8 / 47.1 ps         r13
every apb_p* input                           apb_clk   5.5 ns       5.67 ns          172.5 / 108.5 ps       r13
============================================ ========= ============ ================ ====================== =====

The block's outputs are valid at the pin by the first time below and do not change before
the second. The budget is what the chip has from the pin to its register, counted to
the next edge at the mean arrival.

============================================ ========= ============ ================ ====================== =====
outputs                                      clock     budget       valid by, SS     unchanged until,       run
                                                                                     SS / FF
============================================ ========= ============ ================ ====================== =====
tx_out_tdata, tx_out_tvalid                  core_clk  410 ps       782.8 ps         288.6 / 176.4 ps       r13
apb_prdata, apb_pready, apb_pslverr, irq     apb_clk   5.0 ns       5.17 ns          172.5 / 108.5 ps       r13
============================================ ========= ============ ================ ====================== =====

For example, with the chip's transmit registers clocked 288.6 ps after the core_clk edge at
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
scan_out is known after reset in the functional mode as well. The table comes from the
scan shift simulation of the final netlist of run r13 (``make scan-shift``), which shifted
random data through all 32 chains, 13,961 flops, with no wrong bit, and did so again on
release 1.1's netlist in run r15. ECO 1's one new flop stays out of the chains (the
specification, section Release 1.1). Positions are pin
centres in R0, and under MY each x becomes 447.93 - x.

======= ========= ====== ========= ============== ===============
chain   clock     flops  inverted  scan_in x (um) scan_out x (um)
======= ========= ====== ========= ============== ===============
0       core_clk  445    yes       5.58           12.40
1       core_clk  443    yes       19.21          26.03
2       core_clk  444    no        32.89          39.71
3       core_clk  445    yes       46.52          53.34
4       core_clk  443    yes       60.16          66.97
5       core_clk  444    no        73.84          80.65
6       core_clk  444    no        87.47          94.28
7       core_clk  444    no        101.10         107.96
8       core_clk  445    yes       114.78         121.60
9       core_clk  444    no        128.41         135.23
10      core_clk  444    no        142.09         148.91
11      core_clk  445    yes       155.72         162.54
12      apb_clk   361    yes       169.36         176.17
13      core_clk  443    yes       183.04         189.85
14      core_clk  444    no        196.67         203.48
15      core_clk  444    no        210.30         217.16
16      core_clk  444    no        230.80         237.61
17      core_clk  444    no        244.43         251.24
18      core_clk  444    no        258.11         264.92
19      core_clk  444    no        271.74         278.56
20      core_clk  445    yes       285.37         292.24
21      core_clk  443    yes       299.05         305.87
22      core_clk  443    yes       312.68         319.50
23      core_clk  445    yes       326.32         333.18
24      core_clk  444    no        340.00         346.81
25      core_clk  445    yes       353.63         360.44
26      core_clk  445    yes       367.31         374.12
27      core_clk  445    yes       380.94         387.76
28      core_clk  441    yes       394.57         401.39
29      core_clk  445    yes       408.25         415.07
30      core_clk  445    yes       421.88         428.70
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
them. Positions are in R0, and the MY positions are given under Placement.

=========== ========================= =========================== ================== =====
net         M7 straps, 0.544 um wide  feed points, x              feed points, y     run
=========== ========================= =========================== ================== =====
VDD         x = 10 to 440 um, every   10 to 410 um, every 40 um   5, 45, 85, 125 um  r13
            10 um
VSS         x = 15 to 445 um, every   15 to 415 um, every 40 um   5, 45, 85, 125 um  r13
            10 um
=========== ========================= =========================== ================== =====

The straps run from y = 2.15 to 125.83 um. Each net has 44 straps and 44 feed points, on
every fourth strap.

The block's own static drop was computed with the feed points as ideal sources, with the
power of the workload at TT and the memory powers of the requirements (1.5 mW for each
single-port macro, 0.8 mW for each register file) added. The chip's grid drop up to the
feed points adds to it, so the two share the rail's budget of 3%, and the chip's grid may
drop only what the block leaves.

======================================== ======================================== =====
figure                                   value                                    run
======================================== ======================================== =====
static drop of the block, VDD and VSS    2.80% (19.6 mV), 2.57% (18.0 mV)         r13
left for the chip's grid                 0.20% (about 1.4 mV)                     r13
power on the workload, TT                104.1 mW, of which 73.8 mW in the macros r13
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
DRC on a sample             DRC ran on a fifth of the die's 10 um windows (117 of 585 in run
                            r15). It found 0 violations, and 122,138 markers in 12 rules that
                            stock blocks break too, which it does not judge.
LVS without devices         The kit has no LVS deck, so LVS traced the metal to the cells' pins
                            without device extraction (0 opens, 0 shorts in run r15).
antennas                    The kit has no antenna rules, and antennas were not checked.
memories in the GDS         The kit has no layout for the memories, so the GDS holds them as
                            empty cells.
=========================== =====================================================================

Hand-off files
==============

``make handoff`` builds the views from the committed files and collects them in
``build/handoff/1.1/``. Release 1.1's abstract LEF is release 1.0's byte for byte (sha256
72ef6eae..., runs r13 and r15), so a chip floorplan built on release 1.0 stands. Its SDC
files differ from release 1.0's only in the register that the transmit ports' budgets
count from (the one whose arrival is nearest the clock's mean), with the same budgets. ``make handoff RELEASE=1.0`` still gives release 1.0's views in
``build/handoff/1.0/``.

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
