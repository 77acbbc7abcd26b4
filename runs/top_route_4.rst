==============================================
Top placement with the final engine: regions
==============================================

With the frozen engine (1,548.96 x 1,462.86 um) the top grew to
6,441.12 x 1,618.26 um, and its placement stage stopped in legalization.

Report
======

::

  [INFO RSZ-0037] Found 6816 long wires.
  [INFO RSZ-9970] Found 354 net(s) ahead of set or reset pins or into blocks that
                  switching neighbours could flip.
  [INFO RSZ-0038] Inserted 15933 buffers in 6506 nets.
  [INFO DPL-0007] Movable instances area: 570287.69 um^2
  [ERROR DPL-0036] Detailed placement failed, 43505 sites short: fixed cells,
                   blockages and regions leave too few where these cells may stand.

Diagnosis
=========

Counting the cells of each region after ``repair_design`` showed where the area
went. 16,196 of the new buffers, 329,000 um2, belonged to no region. The
legalizer keeps such a cell out of every region, and the middle regions take
the whole height of the south strip and the north strip above the repeater
bands from x = 1,220 to 5,220 um. A buffer for a net into the merge or the
input stage could therefore stand only at the strips' ends, up to 2.5 mm from
its net. One such buffer, between ``u_engine2/out_data`` and
``u_merge.g_engine[2].repeat_beat[25]`` (both near x = 3,700 um), stood at
x = 6,269 um. Each such wire then drew more buffers, which again belonged to no
region.

Tracing every free buffer back to the cell that drives its tree gave two large
trees:

* ``scan_en``, whose tree held 3,941 buffers outside the regions.
* One tie cell that synthesis gave to the reset pins of all 2,511 data-only
  flops. Placement buffered that constant net across the whole die, and its
  long wires into reset pins were most of the nets that the crosstalk repair
  flagged.

With the older engine the same placement had inserted 11,381 buffers and fitted
(452,098 um2 after repair), after which setup repair took 9,705 of them out
again. The larger engine left the strips' ends no more room and tipped the
stage over.

Experiments
===========

Each row starts from the same stitched database and runs the placement stage
alone. The crosstalk repair was switched off with the layout tool's own setting
before timing-driven placement, so that row also changed the placement.

========================================= ============= ========== ==============================
change                                    repair        long wires result
                                          buffers
========================================= ============= ========== ==============================
none                                      15,933        6,816      43,505 sites short
tie cell for each tied reset pin          8,992         3,662      legal, setup -3.72 ns
same, crosstalk repair off                13,320        not given  7,050 sites short
regions released before repair            2,188         562        legal, setup +0.55 ns
both                                      2,417         613        legal, setup +0.25 ns
========================================= ============= ========== ==============================

Turning the crosstalk repair off did not cure the overflow. The regions did.

Fix
===

* The placement stage releases the placement regions once timing-driven
  placement has set the units and the port buffers stand at their pins, for a
  level that sets ``release_regions_before_repair``. Repair buffers then stand
  next to their loads, as they already did after the clock tree, whose stage
  releases the regions for the same reason. The engine, which has no regions,
  does not set it.
* The top's floorplan gives every tied reset pin a tie cell of its own
  (``split_reset_ties``), which joins the region of its flop. Repair later merged
  2,124 of the 2,516 ties into a neighbour's.
* The crosstalk repair stays on. With the regions released it flagged 32 nets
  and left none, and those nets end at reset pins, which a glitch would clear.

Result
======

====================================== ================ ================
figure (placement stage)               before           after
====================================== ================ ================
buffers inserted by ``repair_design``  15,933           2,523
nets buffered                          6,506            1,135
long wires found                       6,816            647
nets that neighbours could flip        354, 88 left     32, none left
movable area after repair              570,288 um2      263,181 um2
legalization                           43,505 short     legal
setup after placement repair           not reached      +1.146 ns
====================================== ================ ================

Setup after placement is the flow's own figure at the slow corner, on
estimated wires with an ideal clock. The routed result and sign-off's figures
are in top_route_5. ``check_floorplan.tcl`` passes all nine checks on the
placed top, and ``check_top_floorplan.tcl`` passes on the routed top.

Not checked
===========

The strip reset registers still stand at the west ends of their regions
(x = 1,222 and 1,252 um), near the core reset synchronizer, so each strip's
reset runs up to 3.9 mm east. Their recovery paths meet at sign-off, the
tightest by 0.76 ns.
