==================================================
make signoff, run 45: release 1.4, eight levels
==================================================

``make signoff`` ran on a fresh clone of commit 05d9c13, in which no build folder
existed, with the release bars. The clone had the locked limits beside it, so each
level's ``lock`` check compared them. It started at 18:35 and ended at 20:36
(121 minutes) without a stop or a hand step. A CI run of the same commit ran beside it
for its first 32 minutes (38 passed, 0 failed):

::

  signoff: top_lp_signoff: pass (902 s)
  ...
  signoff: 69 passed, 0 failed

Every level ended ``SIGNOFF PASS``, every own check passed, and every fault case caught
its bad input. Against run 43 the low-power pair is laid out from release 1.4's sources.

Layouts
=======

Every layout was built again from the commit's files. The released levels came out as
in run 43, and the low-power pair as in its recording sign-offs of run 44 (the same
``final.def`` at both levels).

::

  signoff: engine_layout: pass (168 s)
  signoff: top_layout: pass (66 s)
  signoff: engine_eco_layout: pass (53 s)
  signoff: top_eco_layout: pass (21 s)
  signoff: engine_eco2_layout: pass (138 s)
  signoff: top_eco2_layout: pass (17 s)
  signoff: lp_layout: pass (417 s)

Sign-offs
=========

=================== ======================================== ============ ============ ========
level               verdict                                  setup        hold         time
=================== ======================================== ============ ============ ========
t1_engine           SIGNOFF PASS, 30 passed                  +0.107 ns    +0.035 ns    1,483 s
hinterland_t1       SIGNOFF PASS, 31 passed                  +0.204 ns    +0.070 ns    899 s
t1_engine_eco       SIGNOFF PASS, 31 passed                  +0.156 ns    +0.085 ns    1,487 s
hinterland_t1_eco   SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    948 s
t1_engine_eco2      SIGNOFF PASS, 31 passed                  +0.126 ns    +0.085 ns    1,432 s
hinterland_t1_eco2  SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    1,000 s
t1_engine_lp        SIGNOFF PASS, 30 passed                  +0.159 ns    +0.081 ns    1,253 s
hinterland_t1_lp    SIGNOFF PASS, 31 passed                  +0.398 ns    +0.071 ns    902 s
=================== ======================================== ============ ============ ========

The released levels' figures equal run 43's. The low-power engine's mutants were caught 26
of 30 and 16 of 20, the top's 27 of 30 and 19 of 20, the survivors of the recording runs,
whose reasons the specification gives.

Setup is read at the slow corner and hold at the fast corner, in the functional mode.
The power goals passed: 16.70 mW at ``t1_engine_lp`` (at most 25.0) and 74.81 mW for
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
flat timing                   func slow +0.158 ns, fast hold +0.070 ns; shift and enable
                              +6.447 ns and +0.070 ns; ``scan_en`` setup +14.838 ns, hold
                              +0.198 ns; ``core_rst_n`` into ``u_engine3``'s synchronizer
                              at 3.276 ns, slack +3.916 ns
IR drop added                 VDD 0.357%, VSS 0.308% of 1.2 V
top channels, latencies       25.44, 24.96 and 25.44 um; 4 cycles in, 3 out
banned cells                  0 of 122,965 and 0 of 68,379 instances
scan shift, four-state reset  PASS on both routed netlists and the patched RTL
strict antenna deck, new top  no marker in 31 rules (1,277 s)
benches                       credit stall, drain rate, short reset and counter clear PASS,
                              the drain rate and counter clear benches each failing on
                              release 1.3's sources, and all failing on release 1.1.1's or
                              on a planted case
hand-off                      every file and read-back check passed
============================= ===============================================================

Left open
=========

Nothing in ``signoff/pending``. The integration guide's *Known limits* lists what is
left as it stands. The lane rate test, ``make prove-lp`` and the power estimate are not
part of ``make signoff``: their figures come from the runs that the specification and
the run records name.
