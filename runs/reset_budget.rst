===========================================
Run 18: the core reset budget across levels
===========================================

The raw ``core_rst_n`` must reach every reset synchronizer within 7.4 ns of
the ``core_clk`` edge at the top's pin. In run 17 flat timing missed that
bound at the synchronizer of ``u_engine3`` by 0.026 ns on the frozen pair and
by 0.397 ns on the ECO pair, while the sign-off of every level passed.

Cause
=====

Each level gave itself the whole bound. The top bounded its wire to the
engines' pins at 7.4 ns. The engine bounded its own port to its synchronizer
at 7.4 ns, from an input delay of 0 that counted from a reference register
1.51 ns into its clock tree, so the engine's sign-off read 5.45 ns of slack
and its timing model got a setup arc at ``core_rst_n`` of about -0.8 ns (the
engine's data path and recovery less its clock latency). The top's check at
the engine's pin subtracted that arc from the bound. The engine's own input
buffer, wire and recovery time, 0.603 ns in flat timing, counted nowhere, and
the top's repair left its path to ``u_engine3`` at 6.82 ns: 22 buffers of sizes
1 to 4, then eight inverters of sizes 2 and 4 on loads up to 0.19 pF
(run 17, frozen top, slow corner).

Fix
===

The floorplan guide's section "Port budgets" derives the split from the
flat figure and the flow's largest known extraction error at the slow corner
(0.603 + 0.085 ns, rounded up): each engine keeps 0.8 ns and the top gets
6.6 ns.

* The engine's ``core_rst_n`` has an input delay of 6.6 ns from the clock
  edge at its port, with no reference register, under the unchanged 7.4 ns
  bound. Synthesis keeps an input delay of 0, as before.
* The top bounds its wire to each engine's pin at 6.6 ns. The line applies
  only where the engines are hardened blocks, so that flat timing keeps the
  whole 7.4 ns at every synchronizer.
* The engine's timing model holds no check at ``core_rst_n``.
* The engine's flow, where ``test_mode`` is free, times the raw reset through
  the bypass multiplexers at the 40 ns shift period and its way into the
  synchronizer at 7.4 ns, as the top's flow does. Its shift mode holds
  ``core_rst_n`` at 1, as the top's does. With the top's share as input delay,
  the raw reset's way to every reset pin through the bypass would otherwise
  get 0.8 ns.
* Flat timing prints the raw reset's arrival and slack at each engine's
  synchronizer.

The same constraints reach the frozen flow and the ECO, which reads the
flow's constraints.

Layouts
=======

The engine's layout changed under its new constraints: its final DEF differs
from run 17's. With the raw reset's way through the bypass no longer held to
7.4 ns, the flow built the reset distribution with fewer buffers, and
sign-off's extraction holds 47,027 nets where run 17's held 48,500. The
engine was therefore laid out again, then the top against its new views, and
both ECOs were taken again on the new frozen databases with the same script.
Every layout of this run was built a second time on a fresh clone in run 18's
recording ``make signoff`` and came out the same, DEF for DEF.

Global routing ended with 2,281 tracks over the adjusted capacity on 1,043
gcell edges in the engine, 116 of them with no free track (run 16: 2,672 on
1,118, 14 with none), and 766 tracks on 493 edges in the top (42 with none,
run 16: 9). Detailed routing left no violation and no antenna violation at
either level. The engine holds 46,708 standard cells in sign-off's count
(64.9% of the core), the top 14,272.

The top's repair now sees the budget and rebuilt the path into the engines:

::

  u_engine3/core_rst_n arrival 4.669 ns, 6.600 ns max_delay, slack 1.931 ns (MET)
  (flow, routed top, slow corner; 17 buffers of sizes 1 to 8, then eight
  inverters of sizes 4 and 8)

Reset path before and after
===========================

Slow corner, functional mode. "Pin" is sign-off's slack at ``u_engine3``'s
``core_rst_n`` pin in the top's run, "flat" flat timing's slack at
``u_engine3``'s synchronizer against 7.4 ns. Before, the pin's slack was read
against 7.4 ns less the model's arc of about -0.8 ns, and the diode beside the
pin, which holds no check, read the arrival against 7.4 ns.

=============== ====================== ====================== ====================
pair            pin, before (run 17)   pin, after (run 18)    flat, before / after
=============== ====================== ====================== ====================
frozen          +1.326 ns (arrival     +1.924 ns (arrival     -0.026 / +2.225 ns
                6.859 ns)              4.676 ns)
ECO             +1.009 ns (arrival     +1.714 ns (arrival     -0.397 / +2.002 ns
                7.206 ns)              4.886 ns)
=============== ====================== ====================== ====================

::

  flat timing: core_rst_n into u_engine0's synchronizer, arrival 2.544 ns, slack 4.620 ns
  flat timing: core_rst_n into u_engine1's synchronizer, arrival 3.729 ns, slack 3.435 ns
  flat timing: core_rst_n into u_engine2's synchronizer, arrival 4.293 ns, slack 2.870 ns
  flat timing: core_rst_n into u_engine3's synchronizer, arrival 4.938 ns, slack 2.225 ns
  (frozen pair, slow corner)

Inside ``u_engine3`` the reset now takes 4.938 - 4.676 = 0.26 ns from the pin
to the flop's reset pin, where run 17 took 0.365 ns, because the top drives
the pin with a sharper edge.

Timing of the levels
====================

Sign-off's slack and electrical checks on the run 18 layouts (``--only
slack,electrical`` in folders of their own) and flat timing, setup at the slow
corner and hold at the fast one, in ns:

=============== ================= ================= =================
level           run 17            run 18            run 18 flat
=============== ================= ================= =================
engine          +0.119 / +0.059   +0.107 / +0.035
top             +0.125 / +0.029   +0.204 / +0.070   +0.106 / +0.037
ECO engine      +0.058 / +0.112   +0.156 / +0.085
ECO top         +0.184 / +0.078   +0.243 / +0.070   +0.162 / +0.070
=============== ================= ================= =================

The engine's worst hold is +0.035 ns into bank 1's SRAM data input
(``A_DIN[6]``) at the fast corner, where run 17 had +0.059 ns. Its worst
setup is the MQ lane's ``plan_r[0]``, which is also flat timing's worst path
on the frozen pair. Frozen levels on the new capacitance, before the ECO:
engine -0.135 ns (``plan_r[0]``), top -0.050 ns (``engine_ready[0]``), flat
-0.135 ns (TNS -3.290 ns), all closed by the ECO.

The release run on a fresh clone of 8c7c5b0 (run record *make signoff, run
20*) built the same layouts again and read every run 18 figure in this record's
tables again, to the digits given here, with the release bars.

ECO
===

=================================== ====================== ======================
figure                              engine                 top
=================================== ====================== ======================
banned instances replaced           146                    329
instances added, resized            110, 68                34, 6
changed, of standard cells          178 of 46,708 (0.38%)  40 of 14,272 (0.28%)
SRAMs, engines, pins, outline       unchanged              unchanged
banned instances after              0                      0
=================================== ====================== ======================

::

  eco check: changed t1_engine: 178 of 46708 = 0.381%, must be under 5% (fails at 2336) PASS
  eco check: changed hinterland_t1: 40 of 14272 = 0.280%, must be under 5% (fails at 714) PASS

What failed or went unchecked
=============================

* The engine's hold at the fast corner fell from +0.059 ns to +0.035 ns with
  its new layout. It passes, and the flow's repair aims at 0.05 ns.
* The engine's share was derived from one flat figure of run 17 on one
  engine, at the slow corner. The engine's own sign-off reads the path from a
  sg13g2_buf_4 with no input slew, which is easier than what the top drives,
  so only flat timing shows the share as used.
* The first stop of the recording ``make signoff`` (run 18) sent an interrupt
  to the run's process group. Steps in the background ignored it and
  sign-off's tools, in their own process groups, went on. The processes were
  terminated one by one, and ``scripts/signoff.sh`` now ends every process under it on
  a stop (run record *make signoff, run 18*).
