==================================================
make signoff, run 47: release 1.5, eight levels
==================================================

``make signoff`` ran on a fresh clone of commit 9c0e3fb, in which no build folder
existed, with the release bars. The clone had the locked limits beside it, so each
level's ``lock`` check compared them. It started at 23:04 and ended at 01:05
(7,269 s, 121 minutes) without a stop or a hand step. A CI run of the same commit ran
beside it for 36 of its minutes (38 passed, 0 failed, 2,138 s):

::

  signoff: top_lp_signoff: pass (933 s)
  ...
  signoff: 69 passed, 0 failed

Every level ended ``SIGNOFF PASS``, every own check passed, and every fault case caught
its bad input. Against run 45 the low-power top is laid out from release 1.5's sources.

Layouts
=======

Every layout was built again from the commit's files. The released levels came out as
in run 45, and the low-power pair as in its recording sign-offs of run 46 (the same
``final.def`` at both levels).

::

  signoff: engine_layout: pass (151 s)
  signoff: top_layout: pass (53 s)
  signoff: engine_eco_layout: pass (52 s)
  signoff: top_eco_layout: pass (20 s)
  signoff: engine_eco2_layout: pass (94 s)
  signoff: top_eco2_layout: pass (15 s)
  signoff: lp_layout: pass (357 s)

Sign-offs
=========

=================== ======================================== ============ ============ ========
level               verdict                                  setup        hold         time
=================== ======================================== ============ ============ ========
t1_engine           SIGNOFF PASS, 30 passed                  +0.107 ns    +0.035 ns    1,780 s
hinterland_t1       SIGNOFF PASS, 31 passed                  +0.204 ns    +0.070 ns    983 s
t1_engine_eco       SIGNOFF PASS, 31 passed                  +0.156 ns    +0.085 ns    1,832 s
hinterland_t1_eco   SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    883 s
t1_engine_eco2      SIGNOFF PASS, 31 passed                  +0.126 ns    +0.085 ns    1,441 s
hinterland_t1_eco2  SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    928 s
t1_engine_lp        SIGNOFF PASS, 30 passed                  +0.159 ns    +0.081 ns    1,125 s
hinterland_t1_lp    SIGNOFF PASS, 31 passed                  +0.164 ns    +0.082 ns    933 s
=================== ======================================== ============ ============ ========

The released levels' and the low-power engine's figures equal run 45's. Setup is read at
the slow corner and hold at the fast corner, in the functional mode. The power goals
passed: 16.70 mW at ``t1_engine_lp`` (at most 25.0) and 74.80 mW for the whole block at
``hinterland_t1_lp`` (at most 107.0). Each level's ``record`` check compared its figures
with ``runs/signoff.csv`` within 2% and passed, and ``lock`` compared the locked files at
each level.

Own checks of the low-power levels
==================================

============================= ===============================================================
check                         result
============================= ===============================================================
released pins                 every signal pin as released; the moved pin of the fault case
                              caught
flat timing                   func slow +0.158 ns, fast hold +0.083 ns; shift and enable
                              +5.948 ns and +0.083 ns; ``scan_en`` setup +9.547 ns, hold
                              +0.218 ns; ``core_rst_n`` into ``u_engine3``'s synchronizer
                              at 5.753 ns, slack +1.438 ns
IR drop added                 VDD 0.366%, VSS 0.320% of 1.2 V
top channels, latencies       25.44, 24.96 and 25.44 um; 4 cycles in, 3 out
banned cells                  0 of 122,965 and 0 of 68,621 instances
scan shift, four-state reset  PASS on both routed netlists and the patched RTL
strict antenna deck, new top  no marker in 31 rules (1,155 s)
benches                       credit stall, drain rate, short reset and counter clear PASS;
                              the counter clear bench's new run fails on release 1.4's
                              sources at all three leads, and the other runs fail on
                              release 1.3's or 1.1.1's sources or on a planted case
hand-off                      every file and read-back check passed
============================= ===============================================================

Flat timing reports the top's ``core_clk`` port budgets but leaves them out of its
verdict, since it counts them from the mean clock arrival over the engines' registers
too. With them, the fast corner's hold read -0.035 ns; the top's sign-off, which judges
those ports, read +0.082 ns.

Left open
=========

Nothing in ``signoff/pending``. The integration guide's *Known limits* lists what is
left as it stands. The lane rate test, ``make prove-lp`` and the power estimate are not
part of ``make signoff``: their figures come from the runs that the specification and
the run records name.
