=================================
Flow timing against sign-off's
=================================

Run 15 closed both levels with routed setup margins of 0.55 ns (engine) and
0.6 ns (top), because sign-off read some long routes about 0.4 ns slower than
the flow did. ``make flow-correlation`` (``scripts/flow_correlation.tcl``)
now measures the difference. For each level it takes the 20 worst setup and
the 20 worst hold endpoints of a sign-off run at the slow and the fast corner
in functional mode, extracts the same routed database as the flow does, and
times those endpoints in the layout tool in two ways:

- nominal: one extraction for every corner, as the repair on routed wires
  reads it;
- scaled: the capacitance scaled to the corner (1.12 slow, 0.88 fast), as
  the hand-off views and the flow's routed reports read it, and as sign-off
  extracts.

All figures below are flow slack minus sign-off slack on the run 15 layouts
(the engine against its whole sign-off, the top against a slack and
electrical run of sign-off on the same database).

Causes
======

Cut resistance
  The platform's wire values set every cut of Via1 to Via4 to 2 ohm and
  TopVia1 and TopVia2 to 0.4 and 0.22 ohm, and the layout tool's extraction
  takes its via resistance from there. Sign-off's extraction uses the
  technology LEF's 20, 4 and 2.2 ohm (22 ohm on contacts). Per net, the
  summed resistance of the flow's extraction was a fifth of sign-off's at
  the median, and half on the long Metal5 bus from bank 0's SRAM outputs,
  which sign-off read 0.2 to 0.28 ns slower.

Coupling on small nets
  With the cuts mended, the layout tool's current extraction engine still
  read nets under 20 fF 3 to 8% above sign-off's and put half again as much
  of their capacitance into coupling, which made the MQ lane's long logic
  paths 0.08 ns slower than sign-off's. Its earlier engine matches sign-off's
  coupling within 1% and small nets within 1 to 4%.

Corner scaling in the repair
  The repair on routed wires extracts once and times both corners with the
  nominal capacitance, where sign-off takes 1.12 times it at the slow corner.
  This is what the routed setup margin has to cover.

Port budgets
  The budgets of the engine's and the top's ports follow the clock tree, so
  the constraints must be read after the wires. Read before them, the fast
  corner's port paths came out 0.68 ns better than sign-off's. The flow's
  stages and reports already read them in that order.

Fix
===

``flow/setup.tcl`` sets every cut's resistance from the technology LEF after
the platform's wire values (``set_via_resistance``), and every extraction of
the flow, the hand-off views, the routed reports, the repair on routed wires
and flat timing goes through ``set_extraction_model``, which also takes the
earlier extraction engine through the hook that ``tools/tools.mk`` names.
The routed repair margins are set from the nominal reading below, as the
floorplan guide derives.

Figures
=======

Engine, scaled reading (mean and largest of flow minus sign-off, ns):

===================== ================ ================ ================
reading               run 15 flow      cuts mended      cuts and engine
===================== ================ ================ ================
slow, setup           +0.099 / +0.276  -0.014 / -0.087  +0.001 / +0.033
slow, hold            -0.029 / -0.072  +0.006 / +0.015  -0.003 / -0.011
fast, setup           +0.002 / +0.006  -0.001 / -0.003  +0.001 / +0.002
fast, hold            +0.004 / +0.029  +0.001 / +0.008  -0.002 / -0.006
===================== ================ ================ ================

Top, scaled reading:

===================== ================ ================
reading               run 15 flow      cuts and engine
===================== ================ ================
slow, setup           +0.017 / -0.090  -0.023 / -0.068
slow, hold            +0.007 / +0.065  -0.000 / -0.007
fast, setup           +0.056 / +0.068  -0.006 / -0.008
fast, hold            +0.033 / +0.068  +0.000 / -0.001
===================== ================ ================

Nominal reading, as the repair sees it, with both fixes:

===================== ================ ================
reading               engine           top
===================== ================ ================
slow, setup           +0.103 / +0.183  +0.087 / +0.281
fast, hold            +0.018 / +0.036  -0.004 / -0.021
===================== ================ ================

On the run 15 layouts the engine then lay within 0.05 ns of sign-off on all
80 endpoints. At the top, 2 of the 20 worst setup endpoints at the slow
corner lay beyond it, on the pessimistic side:
``u_dispatch.g_engine[1].u_forward_gate`` (-0.068 ns) and
``u_dispatch.engine_ready[1]`` (-0.059 ns). Their paths run along the
engines' edges, where the flow's extraction still reads 1 to 7% more
capacitance on some nets than sign-off's.

Run 16
======

Both levels were laid out again with the fixed extraction and the new
margins (run 16; see the run record closure_relayout) and compared with a
slack and electrical run of sign-off on the same databases:

===================== ================ ================
scaled reading        engine           top
===================== ================ ================
slow, setup           -0.008 / -0.067  -0.059 / -0.085
slow, hold            -0.002 / -0.008  +0.001 / +0.008
fast, setup           +0.000 / -0.003  -0.005 / -0.010
fast, hold            -0.002 / -0.009  -0.000 / +0.005
===================== ================ ================

===================== ================ ================
nominal reading       engine           top
===================== ================ ================
slow, setup           +0.126 / +0.175  +0.225 / +0.408
fast, hold            +0.011 / +0.021  +0.001 / +0.011
===================== ================ ================

Hold lies within 0.021 ns at both corners and both levels, and setup at the
fast corner within 0.010 ns. Setup at the slow corner is within 0.05 ns on 19
of the engine's 20 worst endpoints (``u_mq_lane.sc_c[3][0]`` reads 0.067 ns
worse in the flow) and on none of the top's worst five, which the flow reads
0.080 to 0.085 ns worse than sign-off: ``u_dispatch.engine_ready[1]`` and
``[2]`` and the head registers of engine 0's beat buffer in the merge. Every
miss of the agreement is on the pessimistic side, where the layout tool's
extraction still reads the small nets of long logic paths and some nets along
the engines' edges 1 to 7% higher than sign-off's. It is left as it is: the
flow then closes with more slack than it reports, and no figure that the
flow gives is better than sign-off's by more than 0.021 ns.

The nominal reading at the top's slow corner came out 0.408 ns better than
sign-off on ``u_dispatch.engine_ready[1]``, over the setup margin of 0.35 ns.
Because the scaled reading of the same path is 0.085 ns pessimistic, sign-off
still read +0.125 ns there. The margin was left at 0.35 ns.
