================================
hinterland-T1 integration guide
================================

``hinterland_t1`` is a hard block of 6,441.12 x 1,618.26 um on IHP SG13G2 that decodes
JPEG 2000 code-blocks at 135 MHz. It sits between the Tier-2 packet decoder, which abuts
its north edge, and the dequantizer, which abuts its south edge. Inside, four
``t1_engine`` partitions stand in one row between two strips of top logic. You place it
as one macro, connect its codestream and coefficient ports to the two neighbours, its
AHB-Lite slave, clocks, resets and scan ports on the west edge, and feed its TopMetal2
supply straps at both ends. What the block does at its ports is given in
*hinterland-T1 interface*, and its function in *hinterland-T1 specification*.

Timing, power and drop figures in this guide come from the kit-update ECO levels
(``t1_engine_eco`` and ``hinterland_t1_eco``) that were laid out in run 18 and passed
sign-off with the release bars in run 20 (*make signoff, run 20*), unless a row names
another source. The run records *Run 18: the core reset budget across levels* and
*Kit-update ECO* describe how they were built. The views are those that ``make handoff``
writes from the same ECO levels.
The outline, the pins and the supply straps are those of the frozen levels.

Placing the block
=================

Place the block in R0, with the ``cs_`` pins facing the packet decoder to the north and
the ``cf_`` pins facing the dequantizer to the south.

=============================== ==========================================
item                            value
=============================== ==========================================
die                             6,441.12 x 1,618.26 um
core                            6,421.92 x 1,598.94 um
core margins, x and y           9.6 um and 9.66 um
signal routing inside           Metal2 to TopMetal1
supply inside                   TopMetal2, and TopMetal1 in the strips
=============================== ==========================================

The abstract blocks Metal1 to TopMetal2 over the whole outline, so you must route nothing
across the block. The only shapes open to you are the signal pins and the TopMetal2
supply pins. The engines, the SRAMs and the top logic are merged into the block's GDS,
and the top cell of that GDS is ``hinterland_t1``.

Pins
----

Every signal pin is a rectangle of 0.2 x 0.72 um on the block's edge. The exact positions
are in the abstract. They were fixed at RTL freeze, and the kit-update ECO did not move
them. The north and south neighbours abut, so give their pins the same x positions.

======= ===== ======== ====================== ============================================
edge    pins  layer    span, um               ports
======= ===== ======== ====================== ============================================
north   67    Metal4   x 3,156.4 to 3,283.1   ``cs_valid``, ``cs_ready``, ``cs_data``,
                                              ``cs_last``
south   84    Metal4   x 3,141.0 to 3,300.4   ``cf_valid``, ``cf_ready``, ``cf_data``,
                                              ``cf_tag``, ``cf_last``, ``cf_skipped``
west    97    Metal3   y 1.6 to 1,616.5       AHB slave, ``core_clk`` (y 1,087.3),
                                              ``hclk`` (y 1,032.7), ``core_rst_n``,
                                              ``hresetn``, ``scan_en``, ``test_mode``,
                                              ``scan_in``, ``scan_out``
======= ===== ======== ====================== ============================================

Both groups on the north and south edges are centred on the die, whose middle is at
x 3,220.56 um. The west pins stand beside the logic that they serve, so the AHB pins are
not in bus order.

Supply
======

VDD and VSS each have 21 straps on TopMetal2, 11 um wide, which run east to west across
the whole core (x 9.6 to 6,431.52 um). They come in pairs, a VSS strap 29 um below each
VDD strap, at a pitch of 76.45 um. The lowest VSS strap is centred at y 41.36 um and the
highest VDD strap at y 1,599.36 um. These straps are the block's only supply pins. The
engines' TopMetal1 pins are joined to them inside the block.

Your TopMetal2 straps must continue every one of the block's straps across its west and
east edges, at the same height and width, so that each strap is fed at both ends.
Sign-off's drop check fed them at exactly those 84 points, 2.4 um inside the core (x 12.0
and 6,429.1 um), which the ``[power]`` table of the top's sign-off configuration lists. If
you feed fewer points, the drop inside the block is higher than below.

The specification's static IR drop limit is 3% of 1.2 V, shared as 1.5% in each engine
and 1.5% in the top. The figures below assume an ideal supply at each feed point, so the
drop of your grid up to the block's edges comes on top of them.

================================================= ===================== ======================
figure (run 20, ECO levels)                       engine                top
================================================= ===================== ======================
static IR drop, worst, VDD and VSS                0.074% and 0.069%     0.424% and 0.413%
engine and top added, VDD and VSS                 0.498% and 0.482%
supply current, worst share of the DC limit       0.604 (Via1 to Via4)  0.767 (Via1 to Via4)
power over the workload, typical corner           30.96 mW              131.7 mW, engines
                                                                        included
================================================= ===================== ======================

The drop of each level comes from sign-off's drop check. The added row comes from the
project's IR sum check, which adds each level's worst drop wherever it lies (VDD 0.893 mV
and 5.089 mV, 5.982 mV in all). The current shares come from the project's current check
against the technology LEF's limits, and the power from sign-off's power check. At 1.2 V
the block draws about 110 mA over the workload.

Power by group
--------------

The table splits the workload power of the release 1.1.1 levels into the groups that
sign-off's power check reports (run 39). The check computes it at the typical corner
(1.20 V, 25 C) from the activity of the bench's workload run, which has no cell delays,
so glitches are left out. The clock network holds the tree's buffers and the clock gates
with the wires that they drive, and the registers' clock pins count with the registers.
The whole block counts each engine with the groups of the engine's own run. Leakage is
part of every group, and is given once more on its own.

============================ ================== ================== ==================
group                        engine             top's own logic    whole block
============================ ================== ================== ==================
clock network                15.47 mW           4.45 mW            66.34 mW
registers                    11.08 mW           2.88 mW            47.21 mW
SRAMs                        3.07 mW                               12.27 mW
other logic                  1.81 mW            0.48 mW            7.71 mW
total                        31.43 mW           7.81 mW            133.53 mW
leakage, included above      0.014 mW           0.004 mW           0.060 mW
============================ ================== ================== ==================

The clock network takes about half of the engine's power, and the SRAMs about a tenth.

The low-power pair of release 1.5 has the same function, pins and outline at about half
the power (run 46, the same check on ``t1_engine_lp`` and ``hinterland_t1_lp``):

============================ ================== ================== ==================
group                        engine             top's own logic    whole block
============================ ================== ================== ==================
clock network                6.03 mW            4.51 mW            28.63 mW
registers                    5.81 mW            2.98 mW            26.21 mW
SRAMs                        3.09 mW                               12.37 mW
other logic                  1.77 mW            0.52 mW            7.60 mW
total                        16.70 mW           8.01 mW            74.80 mW
leakage, included above      0.014 mW           0.005 mW           0.060 mW
============================ ================== ================== ==================

The engine saves 9.78 mW in its clock network and 5.34 mW in its registers. Synthesis
gives each enable group one clock gate, the clock tree's leaves are smaller, and the RTL
clocks the SRAM read-data registers, the registers that load on events and the raw
lanes only when they load (*Specification*, "Low-power derivative"). The top's own
logic keeps release 1.1.1's clock tree leaves, and its beat buffers of six places
(*Specification*, "Release 1.3") add 656 flops and eight clock gates, so it draws 0.20 mW
more than release 1.1.1's. The drain's second receive slot of release 1.4 adds about 960
flops to each engine and 0.52 mW to its power over release 1.3's 16.18 mW. The run record
*Low-power derivative layouts* splits release 1.2's levels by clock group, and the run
records *Run 42*, *Run 44* and *Run 46* give the changes of releases 1.3 to 1.5.

Clocks
======

=========== =========== ================= ================ ===============================
clock       frequency   setup uncertainty hold uncertainty in scan shift
=========== =========== ================= ================ ===============================
core_clk    135 MHz     0.22 ns           0.05 ns          25 MHz
hclk        50 MHz      0.6 ns            0.05 ns          25 MHz
=========== =========== ================= ================ ===============================

The two clocks are asynchronous to each other. Every signal between them passes a
synchronizer inside the block, so you need no phase or frequency relation between them.

The block's own clock trees start at the ``core_clk`` and ``hclk`` pins. The Liberty
models give their insertion delay as the earliest and latest clock tree paths. The table
gives the rising edge for an input slew of 0.0966 ns, read from the models of the run 18
ECO views. The last column is the arrival at the register that the port budgets count
from (see "Port budgets"), as ``make handoff-check`` prints it.

=========== ========= ================ ================ =====================
corner      clock     earliest sink    latest sink      budget reference
=========== ========= ================ ================ =====================
slow        core_clk  3.697 ns         5.078 ns         4.818 ns
typical     core_clk  2.257 ns         3.219 ns         2.973 ns
fast        core_clk  1.454 ns         2.171 ns         1.944 ns
slow        hclk      0.624 ns         0.699 ns         0.666 ns
typical     hclk      0.398 ns         0.457 ns         0.418 ns
fast        hclk      0.261 ns         0.311 ns         0.276 ns
=========== ========= ================ ================ =====================

The earliest ``core_clk`` sinks are the engines' SRAM clock pins, which lead the engines'
registers by about 0.5 ns by design. The latest are registers inside the engines. The
block's own tree was balanced so that the top's registers and the engines' registers
switch together at the ports between them. In flat timing of the ECO levels (run 18),
``core_clk`` reached the engines' registers 0.101 ns before the top's on average at the
fast corner, and 0.293 ns before at the slow corner.

Port budgets
============

Every budget counts from the clock edge as it reaches a register of the block near the
mean arrival of the block's own registers. The written constraints name that register as
the ``-reference_pin`` of each input and output delay. In the views of the run 18 ECO
levels the ``core_clk`` budgets count from ``u_merge.g_engine[3].u_buffer.g_entry[0].entry[71]``,
which is reached 4.818 ns after the ``core_clk`` pin at the slow corner, and the ``hclk``
budgets from ``u_cfg_cdc.record_count[1]``, reached 0.666 ns after the ``hclk`` pin. The
clock table gives the other corners. An input delay is the time that your side may take
after that edge to bring the value to the pin, and an output delay is the time that your
side needs after the pin. The minimum of 0 ns on every port
means that hold is met as long as your side adds no negative delay.

=============== ========================================== ========= ============ ============
group           ports                                      clock     input, max   output, max
=============== ========================================== ========= ============ ============
codestream      ``cs_valid``, ``cs_data``, ``cs_last`` in; core_clk  3.0 ns       3.0 ns
                ``cs_ready`` out
coefficients    ``cf_*`` out; ``cf_ready`` in              core_clk  3.0 ns       3.0 ns
AHB-Lite        ``hsel``, ``haddr``, ``htrans``,           hclk      11.0 ns      11.0 ns
                ``hwrite``, ``hsize``, ``hwdata``,
                ``hready``, ``hresetn`` in; ``hrdata``,
                ``hreadyout``, ``hresp`` out
scan chains     ``scan_in[4:0]``, ``scan_out[4:0]``        core_clk  25% of the   25% of the
                                                                     period       period
scan chain 5    ``scan_in[5]``, ``scan_out[5]``            hclk      25% of the   25% of the
                                                                     period       period
test controls   ``scan_en``, ``test_mode``                 both      25% of the
                                                                     period
=============== ========================================== ========= ============ ============

The scan outputs are read only while shifting at 25 MHz, so in the functional mode they
are timed over the 40 ns shift period. ``scan_en`` changes only between shift and capture,
at the shift rate, and ``test_mode`` holds for a whole test. The engine's sign-off times
the change of ``scan_en`` in the shift mode, over the 40 ns period with 10 ns outside, at
every scan enable and clock gate. The top's sign-off holds ``scan_en`` at 1 in the shift
mode, because it bounds every path between the two clocks to 7.4 ns at most, and
``scan_en`` arrives on both 10 ns late. At the top the change is timed by flat timing
instead, in its enable mode: the shift mode with ``scan_en`` free, each path from it
bounded to the shift period. In run 47 the low-power block's worst ``scan_en`` paths had
+9.547 ns of setup slack at the slow corner and +0.218 ns of hold slack, and the engine's
sign-off timed them inside each engine. ``core_rst_n`` is asynchronous. Its arrival counts
from the ``core_clk`` edge at the pin, and the block holds its wire to the reset
synchronizers within 7.4 ns. Inside the block, each engine keeps 0.8 ns of that bound
for its input buffer, wire and recovery time, and the top reaches the engines' pins
within 6.6 ns. If you time the engine's views by themselves, its constraints give
``core_rst_n`` an input delay of 6.6 ns, the top's share. The engine's timing model holds
no check at ``core_rst_n``, so bound your wire to its pin with a ``set_max_delay`` of
6.6 ns that ignores clock latency.

Sign-off timed the ports with these drivers and loads, which the written constraints
repeat. The Liberty models hold none of them, so your timer applies the real ones.

=============================================== ==================== ==========
ports                                           driving cell         load
=============================================== ==================== ==========
``core_clk``, ``hclk``                          sg13g2_buf_8
``cs_valid``, ``cs_data``, ``cs_last``,         sg13g2_buf_2
``cf_ready``
``cs_ready``, ``cf_*`` outputs                                       10 fF
AHB inputs, ``hresetn``                         sg13g2_buf_4
``hrdata``, ``hreadyout``, ``hresp``                                 30 fF
``core_rst_n``, ``scan_en``, ``test_mode``,     sg13g2_buf_4
``scan_in``
``scan_out``                                                         10 fF
=============================================== ==================== ==========

Resets
======

Each reset can be asserted alone, and the other domain keeps running.

``core_rst_n`` asserts at once and is released through synchronizers inside the block,
so you may release it at any point of the ``core_clk`` cycle. While it is low,
``cs_ready`` and ``cf_valid`` are 0, every record inside the block is dropped without a
beat, and the AHB slave answers as usual. After the release ``cs_ready`` stays 0 until
the core has fetched CONTROL.

``hresetn`` must be released on an ``hclk`` edge, as AHB requires, because the slave
takes it directly and it is timed like the other AHB inputs. It returns the registers to
their reset values and sends the reset value of CONTROL to the core, which keeps
decoding. A transfer in the first ``hclk`` cycle after the release is taken.

The cycle counts at the ports for each reset are in *hinterland-T1 interface*, section
"Resets".

Scan and test mode
==================

In functional use, tie ``scan_en`` and ``test_mode`` to 0. Every flop except the first
stage of each synchronizer is on one of six chains.

======= ========= ========================================================= ==================
chain   clock     flops                                                     length
======= ========= ========================================================= ==================
0 to 3  core_clk  chain c of ``u_engine0``, then of ``u_engine1``,          9,112 (chain 3:
                  ``u_engine2`` and ``u_engine3``                           9,100; 9,284 in
                                                                            release 1.1)
4       core_clk  the top's own ``core_clk`` flops                          2,792
5       hclk      the top's own ``hclk`` flops                              87
======= ========= ========================================================= ==================

To shift, run both clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1, and hold
``core_rst_n`` and ``hresetn`` at 1. With ``test_mode`` at 1 the reset synchronizers are
bypassed, so the tester drives the resets at the pins. Read each ``scan_out`` only while
``scan_en`` is 1, and one shift period apart. Every clock gate takes ``scan_en`` on its
test enable. The scan shift simulation shifted every chain of the routed netlists of the
run 18 ECO levels at 40 ns without an error (*make signoff, run 20*).

Views
=====

``make handoff`` writes the views of both levels in ``build/handoff``, a folder for
``hinterland_t1`` and one for ``t1_engine``, and checks them. You need the engine's views
only for a flat netlist or flat timing, because the top's views already contain its four
engines.

===================== ========================================================================
file                  contents
===================== ========================================================================
``LEVEL.gds``         the routed layout with every cell, SRAM and, at the top, the four
                      engines merged
``LEVEL.lef``         abstract with the pins, the supply straps and the blocked layers
``LEVEL.v``           routed netlist without supply pins; the top instantiates ``t1_engine``
``LEVEL_CORNER.lib``  timing model of one corner
``LEVEL_CORNER.spef`` extracted wires of one corner
``LEVEL_func.sdc``    constraints of the functional mode
``LEVEL_shift.sdc``   constraints of the scan shift mode
``manifest.tsv``      every file with its size and SHA-256, the level and routed database
                      that it comes from, the commit and the extraction rules
===================== ========================================================================

======== ================= ===================================================
corner   conditions        SPEF capacitance against the nominal extraction
======== ================= ===================================================
slow     1.08 V, 125 C     1.12 times
typ      1.20 V, 25 C      1.0 times
fast     1.32 V, -40 C     0.88 times
======== ================= ===================================================

The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner. The wires
are extracted with the derived kit's rules, which carry the kit update's 10% more wire
capacitance on Metal1 to TopMetal1, and with each via at the technology LEF's
resistance. Sign-off scales its own extraction by the same factors, at the ECO levels
through derived rules of each corner.

Each timing model is written in a session that holds its corner alone, because a session
with several corners gives the fast model the slow corner's clock-to-output delay. The
models are written with ``test_mode`` held at 0 and ``scan_en`` left free, and without
driving cells. The top's models are written against the engine's models of the same
corner.

The constraints of each mode are written by the timer after it has read that mode's
constraints on the routed block with its extracted wires. Every budget in them is a
number, and they name objects of the netlist only. Read them with the level's netlist and
SPEF, and for the top with the engine's models or netlist. They source no file and hold
no variable, expression or procedure.

Views of release 1.1
--------------------

``make handoff`` also writes the views of the functional ECO levels in
``build/handoff/t1_engine_eco2`` and ``build/handoff/hinterland_t1_eco2``, in the same
files, and reads them back with the rest. Both new levels pass sign-off with the release
bars (run 39). Against the kit-update levels of release 1.0.1 the views change as
follows:

================= ============================================================================
view              what changes
================= ============================================================================
engine LEF        nothing: the engine's abstract is the same file, byte for byte (run 37),
                  with the same pins, pin order, outline, straps and blocked layers
engine Liberty    the timing values of the changed paths; the pins and their constraints
                  stay
engine netlist    the MQ decoder's new logic, 46 new registers and their scan chain places,
                  and one clock leaf buffer one size larger
engine GDS, SPEF  the new cells and their wires inside the engine
top views         the top's own cells and wires stay as they are; its Liberty, netlist and
                  GDS change with the engines inside it
================= ============================================================================

The engine keeps its placement in the top, its pins and its port budgets, so a chip that
uses release 1.0.1 takes release 1.1 by its new engine views and GDS, without a change
of floorplan or routing. In each engine the 46 new registers join one chain, behind a
register of the decoder, so that chain of the top grows by 184 flops over the four
engines and the tester's lengths change (*Scan and test mode*).

Views of releases 1.2 to 1.5
----------------------------

``make handoff`` writes the views of the low-power pair in ``build/handoff/t1_engine_lp``
and ``build/handoff/hinterland_t1_lp``, in the same files, from the layouts in
``build/lp/flow``, and reads them back with the rest. The pair is laid out anew, so
every view but the engine's abstract and the pins changes against release 1.1.1.

================= ============================================================================
view              what changes
================= ============================================================================
LEF, both levels  the same outline, pins, pin order and blocked layers; the engine's supply
                  straps are those of its released grid
Liberty           new timing values; the pins and their constraints stay, and the engines'
                  clock latency moves with their new trees
netlists          new netlists from synthesis with a weight on power; the engine of releases
                  1.4 and 1.5 has 10,141 scan flops on four chains (9,157 in release 1.2),
                  and the raw lanes two branch clock gates
GDS, SPEF         new layouts of both levels
================= ============================================================================

A chip that uses release 1.1.1 takes any of releases 1.2 to 1.5 by the top's new views
and GDS, without a change of floorplan, pins or supply. Releases 1.3 to 1.5 write the same
files from their new layouts. Release 1.3's top chain grows with the beat buffers' new
flops, and release 1.4's engine chains with the drain's second receive slot. Release 1.5
lays out the top alone again, with release 1.4's engine, and keeps its chain lengths. The scan
chain lengths of the top change with the engines' chains, so the tester takes them from
the new netlists.

Building and checking the views
-------------------------------

``make handoff`` takes the routed databases and GDS of the ECO levels
(``build/flow/t1_engine_eco`` and ``build/flow/hinterland_t1_eco``) as they stand, and
stops if either is missing. It never rebuilds a level. Set ``HANDOFF_ENGINE`` and
``HANDOFF_TOP`` to hand off other routed levels, ``HANDOFF_RCX`` to their extraction
rules, and ``HANDOFF_RUN`` to the name of the run that the manifest records.

``make handoff-check``, which ``make handoff`` runs, fails unless all of the following
hold:

* every file of both levels exists, is not empty and matches its manifest entry;
* each abstract has the size of its routed die;
* the GDS of each level has that level as its only top cell, and the four engines merged
  into the top's GDS are the engine's GDS as handed off;
* each timing model has clock tree arcs and reads in OpenSTA without a warning, and its
  pins match the netlist's ports;
* at each corner the netlist links, the SPEF reads without a warning and leaves no driver
  without parasitics, and each mode's constraints hold SDC commands alone and read back
  without a warning, but for the top's bound on the engines' ``core_rst_n`` pins (see
  "Timing of run 20").

``make handoff-check-fault`` plants a line that sources a file at the head of the
engine's functional constraints, and passes only when the read-back stops on it. A
hand-off of the ECO engine with the top of run 15 was seen to fail the GDS comparison, as
it must, since that top merges the engine of run 15.

Timing of run 20
================

Sign-off timed the ECO top of run 20 with the ECO engine's timing models and its own
extraction, with the release bars (*make signoff, run 20*). The read-back columns are
the slack that ``make handoff-check`` printed when it read the top's views back with each
corner's SPEF.

======== ========= ============ ============ ============ ============
mode     corner    sign-off     sign-off     read-back    read-back
                   setup        hold         setup        hold
======== ========= ============ ============ ============ ============
func     slow      +0.243 ns    +0.250 ns    +0.173 ns    +0.255 ns
func     typical   +1.803 ns    +0.138 ns    +1.785 ns    +0.141 ns
func     fast      +2.638 ns    +0.070 ns    +2.619 ns    +0.073 ns
shift    slow      +6.402 ns    +0.250 ns    +6.401 ns    +0.255 ns
shift    typical   +6.796 ns    +0.138 ns    +6.795 ns    +0.141 ns
shift    fast      +7.010 ns    +0.070 ns    +7.010 ns    +0.073 ns
======== ========= ============ ============ ============ ============

The read-back reads the views' own extraction, which is the layout tool's and reads the
top's worst setup paths a little more pessimistically than sign-off's (see "Known
limits"). The engine passed its own sign-off in run 20 with +0.156 ns of setup slack at
the slow corner and +0.085 ns of hold slack at the fast corner.

The top's functional constraints bound the raw ``core_rst_n`` to each engine's pin at
6.6 ns. The engines' models hold no check at that pin, so your timer warns that the pin
is not a valid endpoint (OpenSTA's warning 1551), and still applies the bound there, as
the read-back shows for each engine. At the slow corner ``u_engine3``'s pin is reached
at 4.896 ns, with 1.704 ns to spare.

Flat timing of the same layouts, with the four engines' routed netlists and sign-off's
extraction of both levels, gave +0.162 ns of setup slack at the slow corner and
+0.070 ns of hold slack at the fast corner in the functional mode, and +6.402 ns and
+0.070 ns in the shift mode. The raw ``core_rst_n`` reaches the reset synchronizer of
``u_engine3`` 5.160 ns after the ``core_clk`` edge at the pin, 2.002 ns within its
7.4 ns bound.

Releases
========

Each release was signed off by one ``make signoff`` on a fresh clone of its commit, started
with an empty build folder and run with the release bars. The run records *make signoff,
run N* give each run's steps and figures.

======== ===================================== ======== ======= ======================================
release  levels                                run      commit  result
======== ===================================== ======== ======= ======================================
1.0      ``t1_engine``, ``hinterland_t1`` and  run 17   39583f8 four levels ``SIGNOFF PASS``; flat
         the kit-update pair                                    timing missed by 0.026 ns
1.0.1    the same, laid out again              run 20   8c7c5b0 four levels ``SIGNOFF PASS``,
                                                                35 passed, 0 failed
1.1      adds ``t1_engine_eco2`` and           run 38   eb9ffb4 five levels ``SIGNOFF PASS``,
         ``hinterland_t1_eco2``                                 50 passed, 1 failed
1.1.1    the same layouts                      run 39   602a004 six levels ``SIGNOFF PASS``,
                                                                51 passed, 0 failed
1.2      adds ``t1_engine_lp`` and             run 41   c9ee302 eight levels ``SIGNOFF PASS``,
         ``hinterland_t1_lp``                                   66 passed, 0 failed
1.3      the low-power pair laid out again     run 43   99dd68a eight levels ``SIGNOFF PASS``,
                                                                69 passed, 0 failed
         with three faults mended
1.4      the low-power pair laid out again     run 45   05d9c13 eight levels ``SIGNOFF PASS``,
                                                                69 passed, 0 failed
         with three more faults mended
1.5      the low-power top laid out again      run 47   9c0e3fb eight levels ``SIGNOFF PASS``,
                                                                69 passed, 0 failed
         with the AHB copies' reset mended
======== ===================================== ======== ======= ======================================

Release 1.0 hands over the frozen levels and the kit-update ECO levels ``t1_engine_eco``
and ``hinterland_t1_eco``, which take the kit update's 10% higher wire capacitance and
its four banned cells by ECO on the frozen layouts (*Specification*, "Kit-update ECO").
Its flat timing missed the 7.4 ns bound of the raw ``core_rst_n`` into the reset
synchronizer of ``u_engine3`` by 0.026 ns at the slow corner, because each level gave
itself the whole bound. In run 17 the kit-update top's sign-off refused a folder that an
interrupted earlier run had left behind, and passed when run again by hand in the same
clone.

Release 1.0.1 splits that bound: each engine keeps 0.8 ns and the top reaches the
engines' pins within 6.6 ns (*Floorplan*, "Port budgets"). The frozen levels were laid
out again from the same RTL with the split budget, and the kit update was taken again by
ECO on them with the same script (run records *Run 18: the core reset budget across
levels* and *Kit-update ECO*). Run 20 was stopped during the sign-offs and started again
in the same clone, and a stopped run no longer breaks the next one.

Release 1.1 fixes the MQ decoder's carry, which release 1.0.1 decodes differently from
the standard's decoder in some damaged and carry-holding segments (*Specification*, "MQ
decoder"), as a functional ECO on the kit-update layouts into two new levels
(*Specification*, "Functional ECO"). The change and its tests are ``eco/eco2.patch``. On
the patched copy, ``lane_carry``, the random damaged-segment runs, the design review's
cases and the top bench's ``carry`` run pass, and they fail on the released RTL. The
engine's ECO (run 37) changes 927 of 46,818 standard cells (1.980%): 825 added, the 101
that the change leaves without a load removed, and one clock leaf buffer sized up. The
new engine leaves the kit-update top's timing met, so the new top is that layout
unchanged. Sign-off's frozen check of the new top then started from that same layout
and refused to compare a layout with itself, which failed the level under the release
bars.

Release 1.1.1 changes no layout. Sign-off's frozen check of the new top starts from the
frozen top, as that of the kit-update top does, and the project's own ECO check still
holds the new top to the kit-update layout, cell for cell. The README now gives release
1.1.1 alone.

Release 1.2 adds the low-power pair, with release 1.1.1's function, ports, outline and
targets and a power goal of 25.0 mW an engine and 107.0 mW for the block (*Specification*,
"Low-power derivative"). The power changes are a patch on a copy of release 1.1.1's
sources, and both levels are laid out anew on the updated kit. Over the workload the
engine draws 15.60 mW and the block 69.60 mW, against 31.43 mW and 133.53 mW. The
released levels are built and signed off in the same run, unchanged. Run 40, on commit
75e3e60, signed off all eight levels (65 passed, 0 failed), but its low-power levels put
their pins in another order than the released ones on each side. Commit c9ee302 keeps
the released pins, checks them, and was signed off in run 41.

Release 1.3 mends three faults of the low-power pair (*Specification*, "Release 1.3").
With ``cf_ready`` high the beats of a decoded record leave in every cycle, where release
1.2 sent at most four in six cycles. The bank store's checks no longer fire after a core
reset shorter than a cycle, and a core reset clears SKIPPED and BLOCKS at a ``core_clk``
edge, so that no snapshot shows a count that the core never held. Both low-power levels
were laid out again from the new patch, without an ECO (run record *Run 42: release 1.3,
the low-power pair laid out again*). Over the workload the engine draws 16.18 mW and the
block 72.74 mW. The engine's shift mode now leaves ``scan_en`` free at every engine level,
so its sign-off times the change of ``scan_en`` (*Port budgets*). Release 1.2 stands at
commit c9ee302, and its layouts are no longer built.

Release 1.4 mends three faults of release 1.3 (*Specification*, "Release 1.4"). Once
decoded, every group whose bank words are no more than its beats leaves one beat a cycle,
which covers 16 columns up to 12 planes, and a group with more words leaves at the bank
store's read rate. In test mode a reset between two edges leaves no count behind, and
after a power-up whose reset no ``core_clk`` edge sees, STATUS shows CORE_DOWN until the
core has fetched CONTROL. The mend is a second patch, ``lp/lp_mend.patch``, and both
low-power levels were laid out again from it, without an ECO (run record *Run 44*). Over
the workload the engine draws 16.70 mW and the block 74.81 mW. The low-power top now
repairs its ``core_clk`` inputs with 0.15 ns more hold and aims its repairs at 0.5 ns of
setup. Release 1.3 stands at commit 99dd68a, and its layouts are no longer built.

Release 1.5 mends the one fault of release 1.4 that stayed, a torn count on the AHB side
in test mode (*Specification*, "Release 1.5"). A test-mode core reset now clears the AHB
side's copies of SKIPPED and BLOCKS at once, together with the counters and their
snapshot, so no copy can take a snapshot while it is being cleared. The mend is a third
patch, ``lp/lp_copy_mend.patch``, which changes the top alone. The top was laid out again
from it, without an ECO, and the engine is release 1.4's layout (run record *Run 46*).
Over the workload the block draws 74.80 mW. Release 1.4 stands at commit 05d9c13, and its
top's layout is no longer built.

.. figure:: images/t1_engine_eco2.png
   :width: 420
   :alt: routed t1_engine after the functional ECO, the SRAM column on the west side

   The engine of release 1.1.1, drawn from run 37's layout (``make eco2-top-image``).

Known limits
============

* The timing models leave out path exceptions with ``-through`` or ``-to``. Their
  ``scan_out`` arcs are therefore timed within one clock period instead of the shift
  period, which is tighter than the constraints.
* The engines' share of the ``core_rst_n`` bound, 0.8 ns, was derived from one flat
  figure at the slow corner, and the engine's own sign-off drives its pin from a
  sg13g2_buf_4 with no input slew. Only flat timing shows the share as used.
* The SPEF comes from the layout tool's extraction, not from sign-off's. On the frozen
  layouts of run 16 it read the top's worst setup paths at the slow corner up to
  0.085 ns more pessimistically than sign-off, and the engine's up to 0.067 ns. Hold and
  the fast corner agreed within 0.021 ns (*Flow timing against sign-off's*, section
  "Run 16"). The comparison was not repeated on the ECO layouts.
* Sign-off of the kit-update levels and of the functional ECO's top links the kit's own
  Liberty, not the derived one, because its frozen check links a frozen layout, which
  still holds the banned cells. The project's own ECO checks exclude them instead, and
  found none of the four banned cells in any ECO layout. On the new top the derived
  Liberty gave the same slack (run 38: +0.243 ns setup, +0.070 ns hold).
* The design-rule deck ran without the kit's extra rules and without density, and the
  SRAMs and, at the top, the engines were black boxes to the top's DRC and LVS, judged
  in their own runs. The strict antenna deck for the diodes at the engines' edges found
  no marker on the frozen top or on the ECO top in run 20.
* Every gate-level simulation (sign-off's, the scan shift and the four-state run) ran
  without delays.
* The MQ lane of release 1.0.1 decodes some carries after 0xFF differently from the
  standard decoder: a chain through the bytes 0xFF, 0x7F, 0xFF, 0x80 of a damaged segment,
  and a carry that enters the code register early where a decision then meets a code
  register of Qe - 1. Its unit case ``lane_carry`` fails and stays listed as a miss.
  The functional ECO of release 1.1 fixes it (*Specification*, "MQ decoder").
* The engine's hold at the fast corner is +0.035 ns (bank 1's SRAM ``A_DIN[6]``), below
  the 0.05 ns that the flow's repair aims at. Its new layout gave up 0.024 ns of it.
* The tops' power rows of ``runs/signoff.csv`` kept run 16's figures until release 1.1,
  because the top's power check run alone counts no engine. Whole recording sign-offs of
  both tops renewed them (130.15 and 131.65 mW).
* The top's worst supply current is 0.757 (frozen) and 0.767 (ECO) of the DC limit, on
  a VDD via stack at the west edge, where run 16 read 0.621. It passes. The rows there
  hold six of the ``core_clk`` tree's sg13g2_buf_8 within 40 um of the stack; the layout
  was not compared with run 16's.
* A stop of ``make signoff`` ends every process under it. In run 20 at least one process
  outlived the terminate by half a minute and was killed, and the run does not log which.
  A tool that sign-off starts while it is being stopped can outlive it by up to a minute,
  and a run killed outright leaves its processes running.
* The raw lanes take one column in every cycle of a run with every input ready, but each
  stripe costs 10 cycles outside its run, so a 64x64 pass takes 0.8641 columns a cycle.
  Over the workload they take 0.4862 columns a busy cycle, and 42% of their busy cycles
  wait for a stripe that an earlier pass still holds (*Specification*, "Raw lane rate").
  The MQ lane sets the pace, so the throughput goal is met, but blocks of 64x8 samples or
  fewer reach 0.8523 coefficients a cycle on release 1.5 (run 46).
* Engine mutants 4, 12, 98, 100, 104, 107 and 110 and top mutants 9, 21, 28 and 107
  survive. The specification's section *Verification* gives the reason for each. Mutant
  110 can change a beat, but no case reaches it. The release 1.1 levels draw the same
  mutants under other numbers, but engine mutant 95 of the drain, which cannot be seen.
  ``make prove-survivors`` proves the reasons for engine mutant 95 and top mutants 28 and
  108 of that draw. The others rest on reading the RTL. The bench catches no mutant of
  raw lane 0's ``new_groups_above``, whose changes cost only cycles, so the fault case of
  that proof is seen at the lane's bank requests alone.
* The low-power pair's L3 case in the locked bench's streaming run stalls an engine's
  beats in the in-order merge, since that run keeps ``cf_ready`` high. The credit stall
  bench holds ``cf_ready`` low, but on engine 0 alone, on the RTL alone, and with no core
  reset during a stall. Its queued phase alone passes a drain whose credit gate stays
  open eight cycles after the last beat, which its held and random phases catch.
* ``make prove-lp`` models each branch gate as an ideal gate and holds ``scan_en`` at 0,
  so gate timing, glitches and shift are left to sign-off and the scan simulation. Two of
  its 13 planted faults are caught at a register, not at an output. The top reads the
  engine's ``in_word_credit_count`` only with its pulse, which was read in the RTL and
  not proved.
* The mutant survivors of the low-power pair rest on reading and on unit bench traces,
  but for two that are proved on the derivative's copy. Top mutant 108's proof reads
  release 1.1's raw lane, not the derivative's lane with its branch gate.
* ``make power-estimate`` estimates wires from placement. On release 1.1.1's engine it
  read the clock nets about 19% high and the other nets about 20% low, which cancel in
  the total (within 0.5% of sign-off there, and 0.2% on the low-power engine).
* The low-power top's own logic draws 8.01 mW against release 1.1.1's 7.81 mW. Release
  1.2's top saved 0.61 mW, short of the plan's 1 mW, since its gates were already one to
  an enable and its clock leaves stay as released for the port skew bound, and the
  six-place beat buffers of release 1.3 add 0.81 mW. Its routed repair margin of 0.45 ns
  was set from one path, its input hold margin of 0.15 ns from one input, and its
  repairs' setup margin of 0.5 ns from the dispatch paths of one layout (run record *Run
  44*). The top's layout moves by tenths of a nanosecond at those paths with the engine's
  views alone: with the same top and another engine, one layout read +0.312 ns and the
  next -0.481 ns before that margin. Release 1.5's top, one gate more with the same
  engine, signed off at +0.164 ns setup against release 1.4's +0.398 ns. Its raw
  ``core_rst_n`` reaches ``u_engine3``'s synchronizer at 5.753 ns in flat timing (3.276 ns
  in release 1.4), 1.438 ns within the 7.4 ns bound, through a chain of eight inverters
  that repair laid on that wire, and the slowest ``scan_en`` path has +9.547 ns of setup
  slack (+14.838 ns). Both were left as they stand.
* A decoded group whose words outnumber its beats, in a record of one column or of a few
  columns with many planes, leaves at the bank store's read rate of one word a cycle, so
  such a record takes about the sum of max(c, ceil(c/4) + P) cycles over its groups
  (*Interface*, "Coefficient port"). After a stall a one-column block of 6 planes sends
  its 16 beats in 54 cycles from the first and a 24-column block of 10 planes its 384 beats
  in 407 (``make -C tests/drain_rate``). The one-column record stays within its bound on
  releases 1.1.1 and 1.3 as well, since beats already read before the stall leave first,
  so the 24-column record alone tells the releases apart there.
* In test mode either reset pin clears SKIPPED, BLOCKS, their snapshot, the AHB side's
  copies and the merge's record flags at once, as every reset does there, so no register
  holds a count with some bits cleared. ``hrdata`` follows the copies without a register,
  so a read whose data phase ends as ``core_rst_n`` falls in test mode can still see its
  bits change while the AHB master samples them, as with any output that a reset pin
  clears at once (found by reasoning, not simulated). In the planted-skew runs of
  ``tests/counter_clear`` the case's SKIPPED count stays below 0x100, so only BLOCKS can
  show a torn value there.
* ``u_host_reset_sync`` and ``u_count_reset_sync`` synchronize the same copy of
  ``hresetn``. If they resolve its release one edge apart, the counters' clear can come
  back for a cycle after they have started, and a record that leaves in those edges is
  not counted (found by reading, not shown).
* At the top, sign-off does not time the change of ``scan_en`` between shift and capture:
  it bounds every path between the clocks to 7.4 ns at most, which the 10 ns tester budget
  on each clock exceeds, and it takes no false path there. With ``scan_en`` free and a
  false path between the clocks through it, sign-off found 2,937 ends with no bound, and
  with a 40 ns bound its limit on ``set_max_delay`` failed (slack, crossings and exceptions
  passed). Flat timing's enable mode times the change at every flop of the block instead,
  and the engine's sign-off times it inside the engine.
* The drain's proof in ``make prove-lp`` compares the derivative's drain with its own copy, so
  its six credits, earlier hand-off, second receive slot and the stripe gate asked ahead
  rest on the benches, not on a proof.
* The functional ECO's new registers take clock leaves up to 300 um from their buffers,
  since the leaves near the MQ decoder were full. One leaf buffer was sized up for the
  clock slew limit. The tree was not rebalanced, and the engine's change budget has 9
  cells left (927 of 936).
