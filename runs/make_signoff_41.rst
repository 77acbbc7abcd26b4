==================================================
make signoff, run 41: release 1.2, eight levels
==================================================

``make signoff`` ran on a fresh clone of commit c9ee302, in which no build folder
existed, with the release bars. The clone had the locked limits beside it, so each
level's ``lock`` check compared them. It started at 17:56:48 and ended at 19:38:02 (101 minutes) without
a stop or a hand step:

::

  signoff: lp_pins: pass (2 s)
  ...
  signoff: eco2_faults: pass (74 s)
  signoff: 66 passed, 0 failed

Every level ended ``SIGNOFF PASS``, every own check passed, and every fault case caught
its bad input. Against run 39 the run adds the low-power pair, ``t1_engine_lp`` and
``hinterland_t1_lp``, its layouts and its own checks.

Run 40
======

Run 40 ran the same way on commit 75e3e60 (from 15:37:47 to 17:26:02, 108 minutes) and
ended with ``signoff: 65 passed, 0 failed``, all eight levels ``SIGNOFF PASS``. A
comparison of its hand-off views afterwards showed that both low-power levels had their
pins in another order than the released levels on every side, with the same sides,
names and outlines (run record *Low-power derivative layouts*, section *Released pins*).
Commit c9ee302 keeps the released pins at both levels and adds an own check of them. Run
40's figures of the released levels came out as in run 41.

Layouts
=======

Every layout was built again from the commit's files. The released levels came out as
in run 39, and the low-power pair as in its recording sign-offs with the released pins.

::

  signoff: engine_layout: pass (144 s)
  signoff: top_layout: pass (50 s)
  signoff: engine_eco_layout: pass (42 s)
  signoff: top_eco_layout: pass (17 s)
  signoff: engine_eco2_layout: pass (87 s)
  signoff: top_eco2_layout: pass (14 s)
  signoff: lp_layout: pass (241 s)

Sign-offs
=========

=================== ======================================== ============ ============ ========
level               verdict                                  setup        hold         time
=================== ======================================== ============ ============ ========
t1_engine           SIGNOFF PASS, 30 passed                  +0.107 ns    +0.035 ns    1,308 s
hinterland_t1       SIGNOFF PASS, 31 passed                  +0.204 ns    +0.070 ns    870 s
t1_engine_eco       SIGNOFF PASS, 31 passed                  +0.156 ns    +0.085 ns    1,339 s
hinterland_t1_eco   SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    892 s
t1_engine_eco2      SIGNOFF PASS, 31 passed                  +0.126 ns    +0.085 ns    1,257 s
hinterland_t1_eco2  SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    921 s
t1_engine_lp        SIGNOFF PASS, 30 passed                  +0.134 ns    +0.060 ns    962 s
hinterland_t1_lp    SIGNOFF PASS, 31 passed                  +0.357 ns    +0.087 ns    890 s
=================== ======================================== ============ ============ ========

Setup is read at the slow corner and hold at the fast corner, in the functional mode.
The power goals passed: 15.60 mW at ``t1_engine_lp`` (at most 25.0) and 69.60 mW for
the whole block at ``hinterland_t1_lp`` (at most 107.0). Each level's ``record`` check
compared its figures with ``runs/signoff.csv`` within 2% and passed, and ``lock``
compared the locked files at each level. The low-power engine's mutants were caught 26 of
30 and 15 of 20, the top's 27 of 30 and 19 of 20, the same survivors as in the recording
runs, whose reasons the specification gives.

Own checks of the low-power levels
==================================

============================= ===============================================================
check                         result
============================= ===============================================================
released pins                 173 and 248 signal pins as released, 0 moved; the moved pin
                              of the fault case caught
flat timing                   func slow +0.134 ns, func fast hold +0.062 ns, shift +6.168 ns
                              and +0.062 ns; ``core_rst_n`` into ``u_engine3``'s
                              synchronizer at 4.860 ns, slack +2.287 ns
``core_rst_n`` at             sign-off, slow corner: +2.021 ns against 6.6 ns
``u_engine3``'s pin
IR drop added                 VDD 0.353%, VSS 0.308% of 1.2 V
current                       worst 0.634 of the limit (Via3 and Via4 on VDD at the top)
floorplan and scan targets    all 11 checks on the engine, all 9 on the top
top channels, latencies       25.44, 24.96 and 25.44 um; 4 cycles in, 3 out
banned cells                  0 of 125,167 and 0 of 70,777 instances
scan shift, four-state reset  PASS on both routed netlists and the patched RTL
strict antenna deck, new top  no marker in 31 rules (1,030 s)
hand-off                      every file and read-back check passed, six folders
credit stall bench            PASS on both sources, both planted faults caught
============================= ===============================================================

After the run, ``make lp-lane-rate`` ran in the same clone. It passed, with 1.0000
columns a cycle in every run of the unit bench and 0.8641 over a 64x64 pass, and each of
its three fault cases failed as it must.

Left open
=========

Nothing in ``signoff/pending``. The integration guide's *Known limits* lists what is
left as it stands. The lane rate test, ``make prove-lp`` and the power estimate are not
part of ``make signoff``: their figures come from the runs that the specification and
the run record *Low-power derivative layouts* name.
