=================================================
make signoff, run 39: release 1.1.1, six levels
=================================================

``make signoff`` ran on a fresh clone of commit 602a004, in which no build folder
existed, with the release bars. The clone had the locked limits beside it, so each
level's ``lock`` check compared them. It started at 01:39:02 and ended at 03:05:13
without a stop or a hand step:

::

  signoff: top_eco2_signoff: pass (951 s)
  ...
  signoff: eco2_faults: pass (80 s)
  signoff: 51 passed, 0 failed

Every level ended ``SIGNOFF PASS``, every own check passed, and every fault case caught
its bad input. The commit changes only the functional ECO top's sign-off configuration
against run 38: its frozen check starts from the frozen top with the kit-update top's
list, and its corners read the installed kit's Liberty.

Layouts
=======

Every layout was built again from the commit's files, and each came out as in run 38.

::

  signoff: engine_layout: pass (150 s)
  signoff: top_layout: pass (53 s)
  signoff: engine_eco_layout: pass (47 s)
  signoff: top_eco_layout: pass (18 s)
  signoff: engine_eco2_layout: pass (98 s)
  signoff: top_eco2_layout: pass (16 s)

The frozen levels on the new capacitance are measured and not judged. They read
-0.135 ns of setup at the engine and -0.050 ns at the top, as in run 38.

Sign-offs
=========

=================== ======================================== ============ ============ ========
level               verdict                                  setup        hold         time
=================== ======================================== ============ ============ ========
t1_engine           SIGNOFF PASS, 30 passed                  +0.107 ns    +0.035 ns    1,413 s
hinterland_t1       SIGNOFF PASS, 31 passed                  +0.204 ns    +0.070 ns    954 s
t1_engine_eco       SIGNOFF PASS, 31 passed                  +0.156 ns    +0.085 ns    1,381 s
hinterland_t1_eco   SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    967 s
t1_engine_eco2      SIGNOFF PASS, 31 passed                  +0.126 ns    +0.085 ns    1,463 s
hinterland_t1_eco2  SIGNOFF PASS, 32 passed                  +0.243 ns    +0.070 ns    951 s
=================== ======================================== ============ ============ ========

Setup is read at the slow corner and hold at the fast corner, in the functional mode.
Each level passed one check more than in run 38, ``lock``:

::

  lock: 0 of 2 locked files are missing or changed
  lock: 0 locked limits files of this name are not included

The second line is given only at the frozen levels, which share their names with the
locked limits files. The new top passed ``frozen`` in each of its five items with 0 changes.
Each level's ``record`` check compared its figures with ``runs/signoff.csv`` within 2%
and passed, with the same digits as in run 38. The checks left as N/A were ``rebuilt`` and
``faults`` (no entry) at every level, ``levels`` at the engines, which hold no hardened
block, and ``frozen`` at the frozen levels.

Own checks of the functional ECO levels
=======================================

============================= ===============================================================
check                         result
============================= ===============================================================
equivalence                   layout equal to the patched synthesis from reset, the planted
                              fault found (104 s in all)
changes                       engine 927 of 46,818 (1.980%), top 0 of 14,306, no banned
                              instance, SRAMs, engines and pins unchanged
flat timing                   func slow +0.125 ns, func fast hold +0.070 ns, shift +6.402 ns
                              and +0.070 ns; ``core_rst_n`` into ``u_engine3``'s
                              synchronizer at 5.161 ns, slack +2.001 ns
IR drop added                 VDD 0.502%, VSS 0.488% of 1.2 V
scan shift, four-state reset  PASS
strict antenna deck, new top  no marker in 31 rules (1,179 s)
hand-off                      every read-back check passed
============================= ===============================================================

Workload power and its groups stand in the integration guide's *Power by group*.

After the run, ``make -C tests/lane_rate all`` ran in the same clone on the frozen RTL,
whose raw lanes the patch leaves as they are. It passed, with 1.0000 columns a cycle in
every run of the unit bench, 0.8641 over a 64x64 pass and 0.4862 a busy cycle over the
workload, and each of its three fault cases failed as it must.

Left open
=========

Nothing in ``signoff/pending``. The integration guide's *Known limits* lists what is
left as it stands.
