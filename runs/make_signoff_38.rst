===============================================
make signoff, run 38: release 1.1, six levels
===============================================

``make signoff`` ran on a fresh clone of commit eb9ffb4, in which no build folder
existed, with the release bars. It started at 23:29:06 and ended at 00:49:57 without a
stop or a hand step:

::

  signoff: failed: top_eco2_signoff
  signoff: 50 passed, 1 failed

Five levels ended ``SIGNOFF PASS``. The functional ECO's top failed one check,
``frozen``, which refuses a final layout that equals its start. The pending list names it
as a fault of the check, and under the release bars an open item fails its level.
Release 1.1 is therefore not signed off as a whole.

Layouts
=======

Every layout was built again from the commit's files. The functional ECO of the engine
came out as in run 37, 825 cells added, 101 removed and one resized, and the top kept the
kit-update top's layout with the new engine views.

::

  signoff: engine_layout: pass (147 s)
  signoff: top_layout: pass (55 s)
  signoff: engine_eco_layout: pass (47 s)
  signoff: top_eco_layout: pass (18 s)
  signoff: engine_eco2_layout: pass (88 s)
  signoff: top_eco2_layout: pass (16 s)

The frozen levels on the new capacitance are measured and not judged. They read
-0.135 ns of setup at the engine and -0.050 ns at the top, as in run 20.

Sign-offs
=========

=================== ======================================================= ========
level               verdict                                                 time
=================== ======================================================= ========
t1_engine           SIGNOFF PASS, 29 passed                                 1,453 s
hinterland_t1       SIGNOFF PASS, 30 passed                                 824 s
t1_engine_eco       SIGNOFF PASS, 30 passed                                 1,502 s
hinterland_t1_eco   SIGNOFF PASS, 31 passed                                 871 s
t1_engine_eco2      SIGNOFF PASS, 30 passed                                 1,233 s
hinterland_t1_eco2  SIGNOFF FAIL, 30 passed, ``frozen`` failed              885 s
=================== ======================================================= ========

The ``lock`` check had nothing to compare in the clone and gave N/A at each level. CI
runs it on every landing. Each level's ``record`` check compared its figures with
``runs/signoff.csv`` within 2% and passed. The file holds the digits of the recording
runs of commit 1290696, and the release run gave the same figures, the tops' power
included (130.15, 131.65 and 133.53 mW).

::

  SIGNOFF FAIL hinterland_t1_eco2 (not signed off): 30 passed; failed: frozen;
    not applicable: lock, rebuilt, faults
  error run: frozen.start is the final layout itself

Setup at the slow corner and hold at the fast corner, functional mode:

=================== ============ ============
level               setup        hold
=================== ============ ============
t1_engine           +0.107 ns    +0.035 ns
hinterland_t1       +0.204 ns    +0.070 ns
t1_engine_eco       +0.156 ns    +0.085 ns
hinterland_t1_eco   +0.243 ns    +0.070 ns
t1_engine_eco2      +0.126 ns    +0.085 ns
hinterland_t1_eco2  +0.243 ns    +0.070 ns
=================== ============ ============

Own checks of the functional ECO levels
=======================================

============================= ===============================================================
check                         result
============================= ===============================================================
equivalence                   layout equal to the patched synthesis from reset, the planted
                              fault found, the patched synthesis equal to the patched RTL
                              (103 s in all)
changes                       engine 927 of 46,818 (1.980%), top 0 of 14,306, no banned
                              instance, SRAMs, engines and pins unchanged
flat timing                   func slow +0.125 ns, func fast hold +0.070 ns, shift +6.402 ns
                              and +0.070 ns; ``core_rst_n`` into ``u_engine3``'s
                              synchronizer at 5.161 ns, slack +2.001 ns
``core_rst_n`` at             sign-off, slow corner: +1.714 ns against 6.6 ns
``u_engine3``'s pin
scan shift                    engine chain 3 of 2,321 flops, top chain 3 of 9,284, 0 errors
four-state reset              RTL of the patched copy and both netlists: PASS
IR drop added                 VDD 0.502%, VSS 0.488% of 1.2 V
supply current, worst share   0.769 of the DC limit, top Via3 and Via4 on a west-edge VDD
of the DC limit               stack
strict antenna deck, new top  no marker in 31 rules (957 s)
hand-off                      44 files, every read-back check passed
============================= ===============================================================

Every own check of the frozen and kit-update levels passed as in run 20, and every fault
case caught its bad input, the functional ECO's among them.

Left open
=========

* The top's ``frozen`` check, as above. ``make check-eco2 ECO_LEVEL=hinterland_t1``
  stands in and passes.
* The clone had no lock to compare, so ``lock`` did not run here.
