=====================================================
make signoff, run 18: a stopped run and its restart
=====================================================

In run 17 the ECO top's sign-off refused its folder, because an earlier
``make signoff`` in the same clone path had been stopped and had left files
there, and three steps were run again by hand. Run 18 tried a recording
``make signoff`` (``SIGNOFF_RECORD=1``) on the relaid layouts of commits
c4ea9fd and 3df7cb0, stopped it during the sign-offs and started it again in
the same clone.

First stop
==========

The first run, on a fresh clone of c4ea9fd, got an interrupt on its whole
process group 20 minutes in, five minutes after the sign-offs had started.
Nothing stopped. A shell script's background steps ignore an interrupt, and
sign-off starts its tools in process groups of their own, so the four
sign-off chains and the strict antenna checks ran on. They were terminated
one by one.

``scripts/signoff.sh`` now handles a terminate, hangup or interrupt itself:
it sends a terminate to every process under it (sign-off ends its own tools
on a terminate), waits for each of them, and exits. Each step runs in the
background and the script waits for it, so that a stop is handled at once.
Every step first empties the folders it writes, and each sign-off run has
its own ``--out``. A run also takes a lock that every process under it
holds, and waits while an earlier run's processes still hold it.

Second stop
===========

In the same clone, on commit 3df7cb0, ``make signoff`` was started again with
the first run's files still in place, and got a terminate 621 s in, five
minutes into the sign-offs:

::

  stop: 11:12:22, 621 s after the start, SIGTERM to make (1731)
  processes of the clone before the stop: 9
  make exit 143: 11:12:29
  processes of the clone 10 s after: 1
  files under build/signoff: 1463

  signoff: stopped, ending every step
  signoff: stopped
  make: *** [Makefile:201: signoff] Error 130

The run ended 7 s after the signal. One process of the clone was still
running 10 s later. A second stop, of the restarted run at 12:10, left a
strict-antenna KLayout and one sign-off tool that the dying sign-off had
just started, both with the run's parent gone. They ended by themselves
within about a minute. The script now waits for every process it has seen,
also those whose parent ended first, and kills what is left after half a
minute.

Restart
=======

``make signoff`` started again at once in the same clone. It found the lock
free, kept the layouts that make held up to date, emptied each step's
folders, and ran every step:

::

  signoff: engine_layout: pass (6 s)
  signoff: top_layout: pass (8 s)
  signoff: kit: pass (0 s)
  signoff: engine_before: FAIL (152 s)
  signoff: top_before: FAIL (62 s)
  signoff: flat_timing_before: FAIL (71 s)
  signoff: banned_before: pass (0 s)
  signoff: engine_eco_layout: pass (8 s)
  signoff: top_eco_layout: pass (11 s)
  signoff: antenna_strict: pass (2179 s)
  signoff: engine_eco_signoff: FAIL (3254 s)
  signoff: engine_signoff: FAIL (3270 s)
  signoff: antenna_strict_fault: pass (3600 s)

No step failed for the stop. The before steps fail as they must (the frozen
layouts miss setup on the new capacitance and are not counted). Both engine
sign-offs failed one check of 29, a real fault in the configuration:

::

  FAIL  crossings    3 of 4 items passed, 208 s
        fail other/core_rst_n: core_rst_n: matches no crossing that an earlier entry has not taken
  SIGNOFF FAIL t1_engine (not signed off): 28 passed; failed: crossings

The engine's shift mode holds ``core_rst_n`` at 1 since run 18, so its
crossing entry for the shift mode matched nothing. The entry was removed from
both engine configurations. The run was then stopped, since the tops'
sign-offs read the engines' verdicts, and the figures that run 18's layouts
moved (wire length, power, exceptions and timed endpoints) were recorded with
``--only`` runs of the checks that give them. A release run on a fresh clone
(run 20) shows the stop and restart again, to its end.
