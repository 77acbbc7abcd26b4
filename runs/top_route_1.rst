==========================================
Top clock tree: regions and engine latency
==========================================

The first clock tree of the top, built against the hand-off views of the
routed engine, spread the top's registers over 3.4 ns of latency, and repair
after it left setup 4.28 ns short.

Report
======

::

  core_clk: latency 1.85 to 5.27 ns, 692 buffers, 25 levels, 270,000 um of wire,
            largest slew at a register 0.539 ns

  Startpoint: u_core_reset_sync.u_sync.q$_DFF_PN0_
  Endpoint: south_reset_stage$_DFF_PN0_
     1    0.006    0.039    0.205    2.148 ^ clkbuf_9_1_0_core_clk/X (sg13g2_buf_4)
     1    0.005    0.037    0.132    2.280 ^ clkbuf_10_1_0_core_clk/X (sg13g2_buf_4)
     ...
     1    0.021    0.061    0.190   11.383 ^ clkbuf_leaf_44_core_clk/X (sg13g2_buf_4)

Diagnosis
=========

The tree's buffers for the strips stood in the channels between the engines,
up to 900 um from where the tree builder had put them, and their nets ran
1,600 um from one strip to the other. The legalizer keeps a cell out of every
placement region that does not hold it. The units of both strips sit in such
regions, so each new tree buffer was pushed out of the strip rows, mostly into
the empty channels. A tree built with the regions taken off held the top's
registers within 0.08 ns of each other.

Two more faults showed once the tree stood:

* ``core_rst_n`` carried an input delay at the registers' mean clock arrival.
  After the tree that reference counts the whole tree's latency, 4.4 ns, as
  an external delay, which the bound of one period on the raw reset, set with
  ``-ignore_clock_latency``, then took from the wire. The reset's arrival now
  counts from the clock's edge at the port.
* The flow's constraints leave ``test_mode`` free, so the raw resets also
  reached every reset pin behind the synchronizers through the bypass
  multiplexers, under the same bound. Those ways exist in test mode alone,
  where the tester drives the resets at the shift pace. The flow now gives
  them the 40 ns shift period, and keeps one period on the way of
  ``core_rst_n`` into the synchronizers, the strip reset registers and the
  engines. Sign-off's modes hold ``test_mode`` and are unchanged.

Fix
===

The clock tree stage takes every placement region off before it builds the
tree. All cells are placed by then, so the regions have done their work, and
later repair buffers also stand next to their loads. The stage is shared with
the engine, which has no regions. The tree builder balances the top's
registers against each engine's clock latency, which it reads from the
``max_clock_tree_path`` of the engine's slow view, and the stage prints both.

Result
======

=================================== ================= =================
figure (slow corner, placement)      regions kept      regions released
=================================== ================= =================
core_clk tree wire                  270,000 um        127,000 um
largest slew at a register          0.539 ns          0.129 ns
top's register latency              3.9 to 5.5 ns     4.34 to 4.42 ns
engines' registers (pin + view)     4.05 to 4.14 ns   4.26 to 4.32 ns
hclk skew                           0.740 ns          0.039 ns
worst setup after the tree          -4.28 ns          -0.87 ns
=================================== ================= =================

The remaining miss after the tree was the reset bypass above. With both
constraint fixes the tree stage read +0.357 ns of setup and +0.053 ns of hold
over both corners. The engine's view gives 2.11 ns from its clock pin to its
registers at the slow corner, and in the routed run the tree put the top's
registers at 4.53 to 4.62 ns and the engines' at 4.47 to 4.54 ns.

A tree built by script, with the strips fed separately and each tap delayed
to the latest, was tried before the regions were found. With the regions in
place its buffers were pushed out in the same way, and it was dropped.
