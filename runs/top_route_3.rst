=======================================
Top routed: port buffers, GDS and slack
=======================================

The top routed to GDS with the four engines merged, no router violation and
no antenna violation. Sign-off's slack and electrical groups then found two
inputs without a buffer, which this run mends.

Report
======

::

  fail port_buffers: 2 ports meet logic with no buffer or pad between:
       cf_ready, cs_valid

Diagnosis
=========

Placement puts a buffer on every port, but the setup repair after it rebuilt
the cones behind ``cs_valid`` and ``cf_ready`` and took their buffers into
the logic, so the port nets reached an AND gate and a NAND gate. Two ways of
holding the buffers failed first. Holding every port net also held the clock
ports, which then got no tree. Holding the buffers themselves kept them at
their smallest size wherever placement had left them, and ``cf_`` outputs
missed by 4.14 ns over wires of several hundred microns.

Fix
===

A level that sets ``keep_port_buffers`` puts each port's buffer beside its
pin, adds it to the placement region under the pin, and holds the short net
between them against repair. Repair still sizes the buffer and buffers the
net behind it. Diodes that global routing adds to a held net are joined
while the hold is lifted for that moment. The engine does not set it.

With the buffers at their pins the strips' wires also shortened, and global
routing overflow fell from 1,385 to 206 tracks over the adjusted capacity.
That run read +0.175 ns of setup and +0.070 ns of hold at sign-off.

Two more changes went into the final run below. The TopMetal2 pairs now sit
in the middle of each strip, with the pitch set so that a whole number of
pairs spans the engine row between them (75.13 um here). The pitch of
75.6 um had only fitted because the engine's height was a whole number of
it, which a new engine outline need not keep. The grid stage also writes the
feed points that sign-off reads. In that run hold repair put delay cells on the
``scan_en`` tree, and the clock tree stage's trace from each clock gate's
test enable back to ``scan_en`` now passes delay cells as it passes buffers.

Result
======

============================== ============ ============ ============
figure                          flow         sign-off     limit
============================== ============ ============ ============
setup, func, slow corner       +0.910 ns    +0.915 ns    0
setup TNS, func, slow corner   0            0            0
hold, func, fast corner        +0.066 ns    +0.065 ns    0
hold, func, slow corner        +0.237 ns    +0.229 ns    0
setup, shift, slow corner      +5.807 ns    +5.815 ns    0
hold, shift, fast corner       +0.066 ns    +0.065 ns    0
electrical                                  19 of 19
global routing overflow        588 tracks
router violations              0
antenna violations             0
============================== ============ ============ ============

The flow's figures come from its own extraction, scaled as sign-off scales
it. Sign-off times the engines by their hand-off Liberty views, not flat.
Global routing overflow counts tracks over the adjusted capacity, on 471
gcell edges, every one of which still had free tracks.

====================================== ==================================
layout figure                          value
====================================== ==================================
die                                    6,333.6 x 1,591.8 um
cells, fillers aside                   13,972 (302,399 um2)
of which antenna diodes                817, 124 at ports and 693 at the
                                       engines' edges
of which clock buffers                 877
utilization outside the engines        26.1%
core_clk registers, slow corner        4.53 to 4.62 ns
engines' registers (pin + view)        4.47 to 4.54 ns
hclk skew                              0.042 ns
TopMetal2 density                      29%
====================================== ==================================

The merged GDS holds one top cell, the four ``t1_engine`` instances at their
placements, and all 211 cells of the engine's GDS with the same shapes and
outline as in that file.

Run time
========

The whole top, from synthesis to GDS and hand-off views, takes about
2 min 10 s on 8 threads.

=========================== ======== =========================== ========
stage                       time     stage                       time
=========================== ======== =========================== ========
synthesis                   7 s      global routing with repair  21 s
floorplan, grid, scan swap  3 s      antenna repair              1 s
global placement, stitching 4 s      detailed routing, repair    31 s
placement with repair       33 s     fill and final              1 s
clock tree with repair      10 s     hand-off views, 3 corners   14 s
routed timing, 4 reports    5 s      picture and GDS             17 s
=========================== ======== =========================== ========

Power grid
==========

The grid stage checks that each strip holds a whole TopMetal2 strap of each
supply. Given straps of 20 um with 8 um between them, which no longer fit the
north strip as a pair, it stopped with no VDD strap there, as it should.

Both supplies pass the grid's connectivity check. A static drop estimate in
the flow, with each engine at the 28.7 mW of its own sign-off and the top's
cells at a 10% toggle rate on every input (35.5 mW, far above its workload),
read 1.46% on VDD and 1.27% on VSS, the worst in the middle of the north
strip, against the top's 1.5%. The engines alone read 0.42%. The north strip
holds one strap pair on TopMetal2, fed from the die's ends, so the drop
rises toward the middle. Sign-off's drop check with the workload's power was
not run.

Not checked
===========

* Sign-off's other groups, including DRC, LVS, the grid and the drop.
* The stricter antenna deck on the merged GDS, which sees diodes that only a
  higher metal joins.
* Flat timing through the engines' netlists and parasitics.
