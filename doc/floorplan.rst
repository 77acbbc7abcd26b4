=========
Floorplan
=========

The chip area of hinterland-T1 is one row of four ``t1_engine`` partitions
between two strips of top logic, on a die of about 4:1 with its long edges to
the north and south. Codestream records enter at the middle of the north edge
and coefficients leave at the middle of the south edge, so the data flow runs
from the north strip down through the engines to the south strip. This guide
gives the sizes of both levels, how they follow from the first synthesis, and
the budgets of the engine's ports. The flow scripts in ``flow/`` find every
object by query and compute the outlines from these rules, so a change of
the netlist moves the numbers below until the outline is frozen.

The figures in this guide come from the first synthesis of the full RTL and
from placement with estimated wires and ideal clocks.

Engine
======

Sizes
-----

Each engine holds five RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs of
784.48 x 118.78 um. The core was sized so that the standard cells of the
frozen RTL's synthesis and the SRAMs fill 53% of it, and is fixed at these
figures in ``flow/config_t1_engine.tcl``. The floorplan stage stops if a
netlist fills the fixed core to more than a point off 53%.

============================================== ==================
item                                           value
============================================== ==================
SRAM area, 5 x 93,181 um2                      465,903 um2
cells at RTL freeze                            34,551
standard-cell area at RTL freeze               712,947 um2
core area at 53%                               2,224,245 um2
core, width x height                           1,539.36 x 1,447.74 um
die, width x height                            1,548.96 x 1,462.86 um
utilization at the start                       52.9%
utilization after routing (engine run 11)      66.1%
============================================== ==================

The count is more than twice the plan's 16,000 cells. The register-heavy
units (segment writer, segment store with its prefetch FIFOs, drain) and the
MQ lane hold most of it; the table of cells by unit is in
``build/flow/t1_engine/synth/cells_by_unit.tsv`` after ``make engine``.

The width exceeds the height by a fixed 94 um so that the top comes out at
4:1. With the engine's die ``W x H``, the top's west column ``w``, channels
``c``, north and south strips ``N`` and ``S`` and core margins ``mx`` and
``my``, the top's die is ``(4W + 3c + w + 2mx) x (H + N + S + 2my)``. Setting
the width to four times the height gives
``W - H = (4(N + S + 2my) - 3c - w - 2mx) / 4``, which is 94 um for the values
in the top's table below. The height then follows from the core area as the
positive root of ``H(H + 94) = A``. The frozen core rounds the height up to whole rows
of 3.78 um and the width to whole sites of 0.48 um.

SRAM column
-----------

The SRAMs form a column flush with the west edge of the core, because
vertical wires cannot cross them: they block Metal1 to Metal4, and the
partition routes no higher than Metal5. Their pins are all on one long edge,
so they are stacked in facing pairs and two SRAMs share one pin channel.
From north to south:

============= =========== ===================================================
SRAM          orientation pins face
============= =========== ===================================================
segment store R0          south, into the channel shared with bank 0
bank 0        MX          north, into the same channel
bank 1        R0          south, into the channel shared with bank 2
bank 2        MX          north, into the same channel
bank 3        R0          south, into the drain region
============= =========== ===================================================

Each pin channel is 160 um high. It holds the capture flop of every read
data bit, which must sit at its pin, and the bank input registers that drive
the SRAM inputs, which placement draws toward their pins. Every wire of a channel leaves it east, on Metal3 or Metal5,
because the SRAMs block the layers below and the partition routes no higher.
The two SRAMs of a channel use about 406 signal pins, and with the capture
flops' clocks, scan and the repair buffers about 690 nets cross the mouth of
the busier channel. A channel of 160 um and its keep-outs have 800 horizontal
tracks, which global routing uses in full there (no layer adjustment inside
the channels). A partial blockage admits 5% of cells in global placement, so
that other logic stays out, and the placement stage removes it before it puts
the capture flops at their pins, because the legalizer treats it as a full
blockage. The backs of bank 0 and bank 1, and of bank 2 and bank 3, face each
other across a 15.12 um gap that carries no pins and is blocked. A 4 um hard
keep-out surrounds every SRAM. The column is 944.1 um high with its channels,
and stands 18.9 um below the north edge of the core. The channels take about
180,000 um2 from the cells' free area, so global placement runs at a density
of 0.72. What is left below bank 3 is the drain region, and
everything east of the column is the logic region, where the lanes, the
sequencer and the crossbar are placed level with banks 1 and 2.

Pins and layers
---------------

``in_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode`` and
``scan_in`` are on the north edge, and ``out_*`` and ``scan_out`` are on the
south edge, both over the logic region and on Metal4.

========= ===== ===========================================================
edge      pins  ports
========= ===== ===========================================================
north     85    ``in_valid``, ``in_data``, ``in_last``, the credits, clock,
                reset, ``scan_en``, ``test_mode``, ``scan_in``
south     88    ``out_valid``, ``out_data``, ``out_tag``, ``out_last``,
                ``out_skipped``, ``out_credit``, ``scan_out``
========= ===== ===========================================================

Signals route on Metal2 to Metal5. Metal1 is left to the cells, and a Metal1
routing obstruction covers every SRAM and its keep-out, because router wires
there broke the wide-metal spacing rule M1.e against the SRAM's edge. The grid has
Metal1 rails under TopMetal1 straps at a pitch of 75.6 um, and Metal5 straps at
a pitch of 15 um over every SRAM, which cross the SRAM's Metal4 supply pins.
The supply pins for the top are the TopMetal1 straps.

Port budgets
------------

Both sides of every ``in_*`` and ``out_*`` port are registered at the engine's
edge: dispatch's repeater stage in the north strip drives ``in_*``, and the
merge's repeater stage in the south strip captures ``out_*``. A port path
therefore holds a flop's clock-to-output delay, a wire of up to half the
engine's width on each side of the edge, and a setup time. At the slow corner
a flop's clock-to-output delay is about 0.4 ns, a buffered wire across half
the block (780 um) about 0.5 ns, and a setup time about 0.15 ns.

================================ ===========
share of the 7.407 ns period     time, ns
================================ ===========
setup uncertainty                0.22
repeater, clock to output        0.4
wire in the top, half the block  0.5
wire in the engine               0.5
setup at the engine register     0.15
spare, split between the sides   5.6
================================ ===========

The top's side is given 3.5 ns as the input and output delay of every
``in_*`` and ``out_*`` port, counted from the mean clock arrival at the
registers, with a minimum of 0. That leaves 3.7 ns inside the engine for 0.65
ns of work, and 3.5 ns outside for 0.9 ns. The budgets stand in
``signoff/t1_engine.toml``.

Clock tree and routing
----------------------

The register tree is built with at most 8 sinks a leaf, because IHP's Liberty
limits fanout to 8 on clocks too, and with a skew bound of 0.15 ns, so that
the tree does not spend skew on data paths. The SRAMs are not on it. Their
clock pins are taken off before the tree is built and hang on a branch of
their own: a buffer under the clock port, delay buffers, a buffer beside the
middle of the column and a leaf buffer at each SRAM's clock pin. The delay
buffers are added one at a time until the SRAMs lead the registers' mean
clock arrival by 0.5 ns at the slow corner. The lead gives the read path that
much more time, and the SRAM inputs that much more hold, which they need at
the slow corner, where their hold times reach 1.4 ns. The SRAM inputs pay for
it from their setup slack, which was about 1 ns at placement.

=============================================== ===============
tree figure (slow corner, placement estimates)  value
=============================================== ===============
register clock pins                             8,540
tree buffers                                    2,058
levels                                          9
mean register clock arrival                     1.69 ns
SRAM clock arrival                              1.22 ns
SRAM lead                                       0.47 ns
skew among registers                            0.12 ns
slew at a register clock pin, largest           0.086 ns
=============================================== ===============

After the tree, the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the registers' mean clock arrival, and
setup and hold are repaired at the slow and fast corners together. Every
clock gate's test enable is traced back to ``scan_en`` through the buffer tree
that repair builds, and the stage fails if one is not.

Global routing cuts Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by
0.15, except in the pin channels and 60 um east of them, where Metal3 and
Metal5 keep all their tracks. A diode stands beside every input port, because
the engine's abstract carries no antenna values and the top's wires into it
could otherwise break the rule unseen. Antennas are repaired on the global
routes with a margin of 10% below the allowed ratios. Every layout stage
holds nets to a slew of 0.75 ns, well inside the libraries' limits, so that
repair buffers long wires instead of leaving a small driver on them. After
detailed routing, setup and hold are repaired once more on extracted wires,
with margins of 0.55 ns and 0.05 ns, because sign-off takes 1.12 times the
extracted capacitance at the slow corner and 0.88 times at the fast one, and
its extraction reads the long wires into bank 0 about 0.5 ns slower than the
flow's. The rows are
then filled with plain filler cells, since decap cells break rule M1.b.

Hand-off views
--------------

The top reads the routed engine through an abstract LEF and a Liberty model
of each corner, written in ``build/flow/t1_engine/handoff`` with the GDS, the
netlist, the constraints and a SPEF of each corner. Each Liberty model is
written in a session that holds that corner alone, from the extracted wires
scaled as sign-off scales them, and from ``constraints/t1_engine/views.sdc``,
which sets no driving cell, so that the top adds its own drivers. The views
in ``build/flow/t1_engine/views`` come from the placed engine and serve the
top's synthesis and CI, which must not wait for the engine's routing.

Top
===

========================== ========================= ===============================
item                       size                      holds
========================== ========================= ===============================
engine row                 4 x 1,522.1 um            four engines, all R0, west to
                                                     east
channels between engines   25.2 um                   routing and buffers
west column                150.2 um                  AHB slave, clock and reset
                                                     entry
north strip                45.4 um                   input stage, parser, dispatch
                                                     with its repeaters, core side
                                                     of the configuration
south strip                90.7 um                   merge with its engine buffers
                                                     and repeaters, order queue
core margins               9.6 um and 9.7 um
die                        6,333.6 x 1,591.8 um      3.98:1
========================== ========================= ===============================

The south strip is twice as high as the north strip, because the merge holds
a four-entry beat buffer for each engine, about 100,000 um2 of cells, and
these sit in the middle of the strip under the ``cf_`` pins. The merge's
select then never leaves the middle of the die. The dispatch and merge
repeaters stay in the middle regions too, so that each repeater's path to its
engine is a bare wire, which the engine's 3.5 ns port budget covers. The
units of the middle and the AHB slave in the west column are held in
placement regions 2,400 um wide. The core-side reset synchronizers are left
free, so that they settle near the flops that they reset.

========= ===== ======================================================
edge      pins  ports
========= ===== ======================================================
north     67    ``cs_*``, centred
south     84    ``cf_*``, centred
west      97    AHB, ``core_clk``, ``hclk``, resets, ``scan_en``,
                ``test_mode``, ``scan_in``, ``scan_out``
========= ===== ======================================================

Signals route on Metal2 to TopMetal1, and TopMetal2 carries only supply. The
top's TopMetal2 straps land on the engines' TopMetal1 supply pins.

Scan
====

Every flop except the first stage of a synchronizer is swapped for its scan
twin after the power grid. After a first global placement the flops are cut
into vertical bands, one for each chain, and each chain is ordered from its
``scan_in`` pin by nearest neighbour. An engine has four chains. At the top,
chains 0 to 3 pass through ``u_engine0`` to ``u_engine3`` in order, chain 4
holds the top's ``core_clk`` flops and chain 5 its ``hclk`` flops. Every clock
gate takes ``scan_en`` on its test enable, and placement builds a buffer tree
on ``scan_en``.

Running the flow
================

``make engine`` builds the engine to placement and writes its LEF and the
Liberty of each corner, ``make top`` does the same for the top against those
views, and each stage reruns only when the content of its inputs changes.
The engine's views come from the placed engine with ideal clocks and estimated
wires, so the top's timing rests on an estimate until the engine is routed.
The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner.

=============================== ================================================
target                          what it does
=============================== ================================================
``make ci-place``               engine through global placement and stitching;
                                fails on an unconstrained endpoint, a
                                constraint that matches nothing, an illegal
                                macro or an unconnected supply
``make ci-equivalence``         stitched engine netlist against the RTL
``make early-defs``             the stitched DEF of each level for the early
                                sign-off
``make check-floorplan``        both placed levels against the rules of this
                                guide
``make check-floorplan-fault``  the same check on an engine with bank 1 turned
                                over, which must fail
``make engine-route``           engine through clock tree, routing and fill to
                                its final database and GDS, with the routed
                                timing of both modes at the slow and fast
                                corners and a picture of the layout
``make engine-handoff``         the routed engine's LEF, Liberty of each
                                corner, netlist, SPEF, constraints and GDS
=============================== ================================================
