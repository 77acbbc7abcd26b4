==========================
Top whole sign-off, run 14
==========================

Run 14 rebuilt the top against the frozen engine with the outline fixed at
RTL freeze, and gave the flow figures of top_route_5 to the picosecond:
setup +0.310 ns at the slow corner and hold +0.076 ns at the fast one on
the flow's own extraction. The first whole ``signoff run`` on it was stopped
once only the design-rule check was left, because that check was running the
kit's extra rules on the whole die, which the engine's configuration leaves
out. Three checks had failed by then, and all three were configuration or
bench faults, not faults of the layout.

::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 2 constant outputs not listed under [[allow]]: hreadyout, hresp
        fail unread_input: 30 unread inputs not listed under [[allow]]: haddr[0], haddr[1],
             htrans[0], hwdata[10], hwdata[11] and 25 more
  FAIL  crossings    4 of 7 items passed
        fail reset/core_rst_n: core_rst_n reaches u_engine0.core_rst_n, which is no flip-flop, ...
        fail other/core_rst_n: core_rst_n, hresetn: matches no crossing
        fail reset/host_reset_held: u_cfg_cdc.*: matches no crossing
  FAIL  gatesim      2 of 24 items passed
        fail synth/test=basic: fails from seed2, seed3, ones: Assertion failed in
             hinterland_t1_tb.dut.u_u_engine0.u_banks.g_check_bank[1]: bank 1 access does not
             follow its crossbar by one cycle
        (and t1_drain.sv: drain holds more than four output credits, at 4.0 ns)

Passed before the stop: lock, size, design, antenna, placement, grid, equiv,
bench, parasitics, electrical, slack, corners, rtl, coverage, macros,
constrained, clocks, exceptions, sdc, power, routing, ir, lvs and mutants.

Diagnosis and fixes
===================

* ``hreadyout`` and ``hresp`` are constant and the address bits 1:0, ``htrans[0]``
  and the reserved bits of CONTROL are unread, as the interface states. They
  are listed under ``[[allow]]`` with that reason.
* At the top, each engine is a hardened block whose ``core_rst_n`` pin takes
  the raw reset into its own synchronizer, which the engine's sign-off judges.
  Those four crossings have an entry of their own. The shift mode holds both
  resets, so its entry matched nothing, and ``u_cfg_cdc`` takes no crossing of
  ``host_reset_held``: both were dropped.
* In the gate-level runs of the top the engines run as RTL, with their
  assertions. The bench held both resets low from time 0, which gives no
  falling edge, so the asynchronous resets acted only at the first clock edge
  and the assertions sampled registers still in their random start state. The
  bench now raises both resets at time 0 and drops them 1 ps later.
* The top's design-rule deck now runs without the kit's extra rules, as a
  release of over 10,000 cells does and as the engine's does.

With these, ``--only structure``, ``--only crossings`` and ``--only
bench,gatesim`` passed on run 14, and ``--only drc,levels`` passed in 555 s
(the engines are black boxes to the top's deck, passed in the engine's own
run). The whole run of ``make signoff`` repeats every check on a fresh build.
