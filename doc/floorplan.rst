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

The engine's sizes come from the synthesis of the frozen RTL, and its
routed figures from engine run 11. The top's figures come from its routed
run top_route_5 against the frozen engine, except in the tables that name
top_route_3, which read an earlier engine of 1,522.1 x 1,436.4 um.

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
standard cells at RTL freeze (run 15)          34,546
standard-cell area at RTL freeze               712,947 um2
core area at 53%                               2,224,245 um2
core, width x height                           1,539.36 x 1,447.74 um
die, width x height                            1,548.96 x 1,462.86 um
utilization at the start                       52.9%
utilization after routing (engine run 11)      66.1%
============================================== ==================

The count is the planned size of the specification, more than twice the
first estimate of 16,000 cells. Synthesis reports 34,551 instances, the five
SRAMs included. The register-heavy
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

The raw core reset must reach every reset synchronizer within 7.4 ns of the
``core_clk`` edge at the top's pin, and the bound ignores clock latency. The
top and the engines split it as they split the other port budgets. The
engine's share covers its input buffer, its wire to the synchronizer and the
synchronizer's recovery time. Flat timing of run 17 measured 0.603 ns of it
in ``u_engine3`` at the slow corner: 0.365 ns from the pin to the flop's reset
pin, under the 0.38 ns slew that the top drove into the pin, and 0.238 ns of
recovery. The flow's largest known extraction error at the slow corner,
0.085 ns, brings that to 0.69 ns, so each engine keeps 0.8 ns, and the top
must reach the engines' pins within 6.6 ns. The engine's own constraints give
``core_rst_n`` an input delay of 6.6 ns from the clock edge at the port.

=========================================== ===========
share of the 7.4 ns reset bound             time, ns
=========================================== ===========
top, port to the engine's pin               6.6
engine, pin to the synchronizer (measured)  0.365
recovery at the synchronizer (measured)     0.238
spare inside the engine                     0.197
=========================================== ===========

The engine's own sign-off reads less of its share than flat timing does,
because it drives the pin from a sg13g2_buf_4 with no input slew. The
engine's timing model holds no check at ``core_rst_n``, since the model's
setup arc would count the engine's clock latency against a bound that
ignores it. The top bounds its wire to each engine's pin at 6.6 ns instead,
and flat timing checks the whole 7.4 ns at every synchronizer.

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
with margins of 0.25 ns and 0.05 ns (see `Repair margins on routed wires`_).
The rows are then filled with plain filler cells, since decap cells break
rule M1.b.

Hand-off views
--------------

The top reads the routed engine through an abstract LEF and a Liberty model
of each corner, written in ``build/flow/t1_engine/handoff`` with the GDS, the
netlist, the constraints and a SPEF of each corner. Each Liberty model is
written in a session that holds that corner alone, from the extracted wires
scaled as sign-off scales them, and from ``constraints/t1_engine/views.sdc``,
which sets no driving cell, so that the top adds its own drivers. The top
reads these views. The views in ``build/flow/t1_engine/views`` come from the
placed engine and serve CI, which must not wait for the engine's routing.

Top
===

Sizes
-----

The top places the four engines west to east in one row, all R0, between a
north strip and a south strip and beside a west column. Its core follows
from the engine's frozen outline by the formula given under the engine's
sizes, rounded up to whole rows and sites, and is fixed in
``flow/config_hinterland_t1.tcl``. The floorplan stage stops if the engine's
abstract has another size.

========================== ========================= ===============================
item                       size                      holds
========================== ========================= ===============================
engine row                 4 x 1,548.96 um           four engines, all R0, west to
                                                     east
channels between engines   25.2 um                   routing only, blocked to cells
west column                150.2 um                  AHB slave, both sides of the
                                                     configuration crossing, clock
                                                     and reset entry
north strip                45.4 um                   input stage, parser, dispatch,
                                                     a band of dispatch repeaters
                                                     over each engine
south strip                90.7 um                   merge with its engine buffers
                                                     and repeaters, order queue
core margins               9.6 um and 9.7 um
core                       6,421.92 x 1,598.94 um
die                        6,441.12 x 1,618.26 um    3.98:1
========================== ========================= ===============================

The top's own logic synthesizes to 6,224 standard cells at RTL freeze (run
15), the planned size of the specification, about half of the first estimate
of 12,000 cells.

The south strip is twice as high as the north strip, because the merge holds
a four-entry beat buffer for each engine (six in release 1.3), about 100,000 um2 of cells, and
these sit in the middle of the strip under the ``cf_`` pins. The merge's
select then never leaves the middle of the die.

Placement
---------

The input stage, parser and dispatch are held in a placement region 4,000 um
wide in the middle of the north strip, under the ``cs_`` pins. The merge and
the order queue are held in a region of the same width in the middle of the
south strip, over the ``cf_`` pins. The merge's repeaters stay in that region,
so the path from each engine's ``out_`` port to its repeater is a bare wire,
which the engine's 3.5 ns port budget covers. Each strip's reset register
stands in the strip's middle region with its test-mode multiplexer. The AHB
slave and both sides of the configuration crossing (``u_cfg_cdc``) are held
in the west column, which leaves the north strip's east-west tracks to the
record path. The core-side reset synchronizers are left free, so that they
settle near the flops that they reset.

The dispatch repeaters toward each engine stand in a band of three rows
(11.34 um) along the north strip's lower edge, over that engine, and the
north middle region starts above the bands. The record word that the
engines share then runs along the strip once. With the repeaters in the
middle, four buses of 66 wires ran side by side toward the outer engines and
overflowed the strip's east-west tracks. The repeater's path into its engine
is short, and the long wire is now the one from the parser to the repeaters,
about 2.5 mm to an outer engine, which must be crossed within one cycle.

The channels between the engines are hard placement blockages over the
engines' height. A channel gives each vertical layer only about 50 tracks
between the strips, and port and repair buffers that the legalizer put there
for want of room in the strips ran their wires up and down it. Every engine
has a keep-out of 2 um, and every row that runs within 3 um of an engine's
north or south edge is cut over the engine's length, because its rail on the
engine's side lies too close to the engine for a via up to a TopMetal1 strap.

Placement puts a buffer on every port except the clocks. The top sets
``keep_port_buffers``, which moves each port's buffer beside its pin, adds
it to the placement region under the pin and holds the short net between
them against repair. Repair still sizes the buffer and buffers the net behind
it. Without the hold, setup repair took the buffers of ``cs_valid`` and
``cf_ready`` into the logic behind them, and sign-off found those ports
driving logic with no buffer between.

Pins and layers
---------------

========= ===== ======================================================
edge      pins  ports
========= ===== ======================================================
north     67    ``cs_*``, centred
south     84    ``cf_*``, centred
west      97    AHB, ``core_clk``, ``hclk``, resets, ``scan_en``,
                ``test_mode``, ``scan_in``, ``scan_out``
========= ===== ======================================================

Signals route on Metal2 to TopMetal1, and TopMetal2 carries only supply. The
engines' abstracts block Metal1 to TopMetal1 over their whole outline, so
every wire of the top runs in the strips, the channels and the west column.
The strips carry their east-west wires on Metal3 and Metal5 alone, about 100
tracks a layer in the north strip.

Power grid
----------

The Metal1 rails of the strips and the west column rise to TopMetal1 straps
2.2 um wide at a pitch of 75.6 um. TopMetal2 carries the supply across the
whole die in east-west pairs of a VDD and a VSS strap, each 11 um wide with
18 um between them, and the straps land on the engines' TopMetal1 supply
pins. One pair lies in the middle of each strip. The pitch is the one nearest
75.6 um that puts a whole number of pairs between those two, so that no
engine height has to be a multiple of the nominal pitch. The width of 11 um
covers the layer's minimum density of 25%. The grid stage stops if either
strip lacks a whole TopMetal2 strap of each supply, since that strip's rails
would then reach the supply only through the west column.

=================================== ===========================
grid figure (top_route_5)           value
=================================== ===========================
TopMetal2 pitch                     76.45 um
TopMetal2 straps of each supply     21
TopMetal2 density                   29%
=================================== ===========================

The north and south neighbours abut, so the chip's TopMetal2 straps continue
the top's straps across its west and east edges, and every strap is fed at
both ends, 2.4 um inside the core. The grid stage writes these feed points
to ``reports/power_sources.toml`` in the top's build folder, and the
``[power]`` table of ``signoff/hinterland_t1.toml`` holds a copy for
sign-off's drop check. You must copy the list again whenever the outline or
the grid moves, and ``make check-power-sources`` compares the two.

In top_route_3 a static drop estimate in the flow read 1.46% on VDD and 1.27%
on VSS against the top's share of 1.5%, with each engine at the 28.7 mW of
its own sign-off and the top's cells at a 10% toggle rate on every input
(35.5 mW). The worst drop lies in the middle of the north strip, whose one
strap pair is fed from the die's ends. Sign-off's drop check on the top of
run 15, fed at these points with each engine at its own run's power, read
0.409% on VDD and 0.401% on VSS, worst at ``u_engine1``, and the engine's own
run 0.065% and 0.064%, so engine and top together drop 0.474% of the 3%
allowed.

Clock tree
----------

The clock tree stage first removes every placement region. All cells are
placed by then, and the legalizer keeps a cell out of every region that does
not hold it, so with the regions kept the tree's buffers for the strips were
pushed into the channels and the top's registers spread over 3.4 ns of
latency. The top has no SRAM, so its tree has no SRAM branch. The tree is
built with at most 8 sinks a leaf and a skew bound of 0.15 ns, as in the
engine, from sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8.

The tree builder balances the top's registers against each engine's own
clock latency, which the engine's slow Liberty view gives as the
``max_clock_tree_path`` of its ``core_clk`` pin. The registers on both sides
of every engine port then switch together. The stage prints the top's
register arrivals and, for each engine, the arrival at its clock pin plus the
latency inside.

=============================================== ===============
tree figure (top_route_3, slow corner)          value
=============================================== ===============
top's ``core_clk`` registers                    4.53 to 4.62 ns
engines' registers (pin and view)               4.47 to 4.54 ns
engine's clock pin to its registers (view)      2.11 ns
``hclk`` skew                                   0.042 ns
clock buffers                                   877
=============================================== ===============

The arrival of ``core_rst_n`` counts from the clock's edge at the port, not
from the registers' mean arrival. Its bound of one ``core_clk`` period ignores
clock latency, so a reference at the registers would count the whole tree,
about 4.4 ns, as external delay and take it from the wire. The flow's
constraints leave ``test_mode`` free, so the raw resets also reach every reset
pin behind the synchronizers and the strip reset registers through the bypass
multiplexers. Those paths exist only in test mode, where the tester drives
the resets at the shift pace, so the flow gives them the shift period of
40 ns. The path of ``core_rst_n`` into the synchronizers, the strip reset
registers and the engines keeps the bound of one period. Sign-off's modes fix
``test_mode`` and do not see these paths.

Hold repair at the top puts delay cells on the ``scan_en`` tree, and the
stage's trace from each clock gate's test enable back to ``scan_en`` passes
them as it passes buffers.

Routing
-------

Global routing cuts Metal2 by 0.2 and Metal3 to TopMetal1 by 0.1. The top has
no pin channels to protect, and with the engine's cuts the strips kept too
few tracks for their own wires.

A diode stands beside every input port, beside every input pin of an engine
and beside every gate that an engine drives. Then no wire across an engine's
edge rests on the antenna values of its abstract, which the kit's rule deck
cannot see. A diode on a held port net is joined while the hold
is lifted for that moment. Antennas are repaired with a margin of 10% below
the allowed ratios. Every layout stage holds nets to a slew of 0.75 ns. After
detailed routing, setup and hold are repaired in two rounds on extracted
wires, with margins of 0.35 ns and 0.05 ns (see `Repair margins on routed
wires`_). The rows are then filled with plain filler cells.

=================================== =====================================
routed figure (top_route_3)         value
=================================== =====================================
cells, fillers aside                13,972 (302,399 um2)
antenna diodes                      817, 124 at ports and 693 at the
                                    engines' edges
utilization outside the engines     26.1%
=================================== =====================================

The diodes at the engines' edges are checked on the top's GDS with the
engines merged, by a strict copy of the kit's antenna deck. The copy counts a
diode on a layer only where that layer or a lower one joins it, and it holds
every net to the ratio allowed without a diode, so a diode or a driver that
only a higher metal reaches protects nothing. The deck is derived from the
kit's at each run into ``build/antenna_strict``, and the check fails on any
marker. The engine has its own diode at every input pin, joined on Metal2
beside the pin, so a copy of the top without the top's 74 diodes at the upper
inputs of ``u_engine0`` still passed. The check's bad input therefore also
removes the engine's own diodes there and the cells that drive those inputs,
whose drains the deck counts as diodes.

Hand-off views
--------------

The top reads the routed engine's hand-off views, its abstract LEF and the
Liberty model of each corner in ``build/flow/t1_engine/handoff``, in
synthesis and in every layout stage. CI does not route the engine, so it sets
``TOP_VIEWS_FROM=views`` and the top then reads the placed engine's views in
``build/flow/t1_engine/views``. The early sign-off of the placed top reads
the same views with ``-D views=views``. You can point ``ENGINE_RESULTS`` at a
copy of an engine build.

The routed top writes its own hand-off views in
``build/flow/hinterland_t1/handoff`` with the engine's script: an abstract
LEF, a Liberty model of each corner, the netlist, the constraints and a SPEF
of each corner. Their constraints, ``constraints/hinterland_t1/views.sdc``,
hold ``test_mode`` at 0, so the resets pass their synchronizers as in
operation, and set output loads but no driving cell. The top's GDS merges the
standard cells' layouts and the engine's GDS into one top cell, with the four
``t1_engine`` instances at their placements.

Repair margins on routed wires
==============================

The last repair of both levels works on the routed wires. It extracts them
once and times the slow and the fast corner with that nominal capacitance,
while sign-off, and the flow's hand-off views and routed reports, take 1.12
times it at the slow corner and 0.88 times at the fast one. The extraction
itself matches sign-off's once every cut carries the technology LEF's
resistance and the layout tool's earlier extraction engine is used. On the
run 15 layouts the flow's scaled reading lay within 0.035 ns of sign-off on
the 20 worst setup and hold endpoints of the engine at both corners, and
within 0.068 ns at the top (see the run record flow_correlation).

The margins cover what the nominal reading leaves out. On the same endpoints
it read setup at the slow corner up to 0.183 ns (engine) and 0.281 ns (top)
better than sign-off, so the setup margins are these figures rounded up to
0.05 ns, plus 0.05 ns for the spread between runs: 0.25 ns for the engine and
0.35 ns for the top. Hold binds only at the fast corner, where the nominal
reading was at most 0.036 ns (engine) better than sign-off and at the top no
better at all. Repair therefore aims at a hold slack of 0.05 ns at both
levels, which leaves sign-off at least 0.014 ns on the worst endpoint, so
hold at the fast corner is expected between 0.01 and 0.05 ns at sign-off.

============================ ============= ============= =============
figure (run 15 layouts)      engine        top           margin
============================ ============= ============= =============
setup, slow, largest gap     +0.183 ns     +0.281 ns     0.25 / 0.35 ns
setup, slow, mean gap        +0.103 ns     +0.087 ns
hold, fast, largest gap      +0.036 ns     -0.021 ns     0.05 ns
hold, fast, mean gap         +0.018 ns     -0.004 ns
============================ ============= ============= =============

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
Liberty of each corner. ``make top`` builds the top to placement against the
routed engine's hand-off views, so it routes the engine first. With
``TOP_VIEWS_FROM=views`` the top reads the placed engine's views instead, as
CI does, and its timing then rests on an engine with ideal clocks and
estimated wires. Each stage reruns only when the content of its inputs
changes. The SRAM has no view at -40 C, so its -55 C view stands in at the
fast corner.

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
``make top-route``              top through clock tree, routing and fill to
                                its final database and hand-off views, with
                                the routed timing of both modes at the slow
                                and fast corners and a picture of the layout
``make top-gds``                the top's GDS with the engines' layouts merged
``make top-handoff``            the routed top's LEF, Liberty of each corner,
                                netlist, SPEF, constraints and GDS
``make check-antenna-strict``   the top's GDS against the strict antenna deck;
                                fails on any marker, and its bad input
                                ``check-antenna-strict-fault`` must fail
=============================== ================================================
