=======================================
Top global routing: channels and strips
=======================================

With the clock tree in place, global routing of the top failed on congestion
in every attempt until the channels were closed to cells and the north
strip's east-west wires were cut down.

Report
======

The engines' abstracts block Metal1 to TopMetal1 over their whole outline,
so every wire of the top runs in the two strips, the three channels and the
west column. The strips carry their east-west wires on Metal3 and Metal5
alone, about 100 tracks a layer in the north strip's 43 um.

::

  671 nets must cross the edge of the area from (3218.4, 100.8) to
  (4399.2, 1591.8) um, but at these settings the router counts 385 tracks
  across it

Diagnosis
=========

* With the engine's layer adjustments (Metal3 0.5), the strips kept too few
  tracks for their own wires. The top has no pin channels to protect, so its
  adjustments were cut to 0.1, and 0.2 on Metal2.
* The channel between ``u_engine1`` and ``u_engine2`` lies under the middle
  of the die, right between the ``cs_`` and ``cf_`` pins. The legalizer had
  put 84 port output buffers, 42 port input buffers and 90 repair buffers
  there for want of room in the strips, and 361 nets then ran up and down a
  channel with 138 tracks.
* In the north strip, the dispatch repeaters stood in the middle with the
  rest of dispatch, so four buses of 66 wires ran side by side toward the
  engines, and the strip overflowed east-west between x = 3,200 and
  4,800 um. With the repeaters in one band along the whole strip, a cut at
  x = 3,218 um still crossed 240 nets, 68 of them repeater outputs toward an
  engine on the other side of the cut, against about 230 tracks.
* The core side of the configuration crossing added its counters and
  snapshots to the west end of the north strip, 46 nets across x = 1,400 um,
  where the record word to ``u_engine0`` and ``u_engine1`` also runs.

Fixes
=====

* The channels between the engines are hard placement blockages.
* The repeaters toward each engine stand in a band of three rows along the
  north strip's lower edge, over that engine, so that the record word that
  they share runs along the strip once.
* ``u_cfg_cdc`` keeps to the west column with the AHB slave.

Result
======

Global routing overflow counts tracks over the adjusted capacity. In the
passing runs every such gcell edge still had free tracks.

============================================ ================= ==========
run                                          overflow          result
============================================ ================= ==========
engine's adjustments                         36,609 tracks     failed
adjustments 0.1, Metal2 0.2                  14,017 tracks     failed
channels closed                              2,076 tracks      failed
repeaters in one band along the whole strip  8,925 tracks      failed
repeaters in a band over their own engine    809 tracks        passed
same, reset bypass bound changed             3,791 tracks      failed
configuration crossing in the west column    1,385 tracks      passed
============================================ ================= ==========

The row with the reset bypass bound changed shows how near the edge the
north strip still was: the changed constraints moved placement and repair
enough to fail again, and only moving ``u_cfg_cdc`` out gave margin. The
final run, with the port buffers at their pins (see top_route_3), routed
globally with 206 tracks over the adjusted capacity on 151 gcell edges.

Not checked
===========

The ``cs_``/``cf_`` latency figures of the specification were not simulated
again after the repeaters moved. The registers are unchanged, so the cycle
counts are too, but the wire from the parser to the outer engines' repeaters
now carries 2.5 mm inside one cycle instead of the repeater's output.
