==================================================
make signoff, run 43: release 1.3, eight levels
==================================================

``make signoff`` ran on a fresh clone of commit 99dd68a, in which no build folder
existed, with the release bars. The clone had the locked limits beside it, so each
level's ``lock`` check compared them. It started at 07:41 and ended at 10:51
(190 minutes) without a stop or a hand step. A CI run of the same commit ran beside
it for its first hour, which slowed both:

::

  signoff: top_lp_signoff: pass (1258 s)
  ...
  signoff: 69 passed, 0 failed

Every level ended ``SIGNOFF PASS``, every own check passed, and every fault case caught
its bad input. Against run 41 the low-power pair is laid out from release 1.3's patch, and
every engine level's shift mode times ``scan_en``.

Layouts
=======

Every layout was built again from the commit's files. The released levels came out as
in run 41, and the low-power pair as in its recording sign-offs of run 42.

::

  signoff: engine_layout: pass (279 s)
  signoff: top_layout: pass (94 s)
  signoff: engine_eco_layout: pass (139 s)
  signoff: top_eco_layout: pass (48 s)
  signoff: engine_eco2_layout: pass (246 s)
  signoff: top_eco2_layout: pass (48 s)
  signoff: lp_layout: pass (574 s)

Sign-offs
=========

=================== ======================================== ============ ============ ========
level               verdict                                  setup        hold         time
=================== ======================================== ============ ============ ========
t1_engine           SIGNOFF PASS, 30 passed                  +0.107 ns    +0.035 ns    2,710 s
hinterland_t1       SIGNOFF PASS, 31 passed                  +0.204 ns    +0.070 ns    1,288 s
t1_engine_eco       SIGNOFF PASS, 31 passed                  +0.156 ns    +0.085 ns    2,673 s
hinterland_t1_eco   SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    1,345 s
t1_engine_eco2      SIGNOFF PASS, 31 passed                  +0.126 ns    +0.085 ns    2,167 s
hinterland_t1_eco2  SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    1,257 s
t1_engine_lp        SIGNOFF PASS, 30 passed                  +0.380 ns    +0.079 ns    1,610 s
hinterland_t1_lp    SIGNOFF PASS, 31 passed                  +0.102 ns    +0.054 ns    1,258 s
=================== ======================================== ============ ============ ========

The released levels' figures equal run 41's. The low-power engine's mutants were caught 26
of 30 and 15 of 20, the top's 27 of 30 and 19 of 20, the survivors of the recording runs,
whose reasons the specification gives.

Setup is read at the slow corner and hold at the fast corner, in the functional mode.
The power goals passed: 16.18 mW at ``t1_engine_lp`` (at most 25.0) and 72.74 mW for
the whole block at ``hinterland_t1_lp`` (at most 107.0). Each level's ``record`` check
compared its figures with ``runs/signoff.csv`` within 2% and passed, and ``lock``
compared the locked files at each level.

Own checks of the low-power levels
==================================

============================= ===============================================================
check                         result
============================= ===============================================================
released pins                 every signal pin as released; the moved pin of the fault case
                              caught
flat timing                   func slow +0.102 ns, fast hold +0.054 ns; shift and enable
                              +6.449 ns and +0.054 ns; ``scan_en`` setup +9.637 ns, hold
                              +0.228 ns; ``core_rst_n`` into ``u_engine3``'s synchronizer
                              at 5.698 ns, slack +1.496 ns
IR drop added                 VDD 0.370%, VSS 0.320% of 1.2 V
top channels, latencies       25.44, 24.96 and 25.44 um; 4 cycles in
banned cells                  0 of 123,617 and 0 of 68,326 instances
scan shift, four-state reset  PASS on both routed netlists and the patched RTL
strict antenna deck, new top  no marker in 31 rules (1,902 s)
benches                       credit stall, drain rate, short reset and counter clear PASS,
                              each with its release 1.1.1 or planted case failing
hand-off                      every file and read-back check passed
============================= ===============================================================

Left open
=========

Nothing in ``signoff/pending``. The integration guide's *Known limits* lists what is
left as it stands, among them the listed miss ``make -C tests/counter_clear testmode``,
which is not part of ``make signoff`` or CI. The lane rate test, ``make prove-lp`` and the
power estimate are not part of ``make signoff`` either: their figures come from the runs
that the specification and the run records name.
