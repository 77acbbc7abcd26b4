===========================
Engine bank input register
===========================

Run 10 missed sign-off's setup by 0.367 ns on paths from the lanes' request
registers through the bank crossbar into the SRAM inputs. About 4 ns of such
a path was the request multiplexer, bank decode, grant and AND-OR crossbar,
and 2.8 ns was wire along a 784 um pin channel, ahead of an SRAM clock that
leads the registers by 0.5 ns and an SRAM setup of 0.71 ns. Run 11 is the
first layout of the RTL that registers every SRAM input beside its bank, so
that the crossbar and the channel wire each get a cycle, with a Metal1
routing obstruction over each SRAM's keep-out.

Changes
=======

* The bank store holds each bank's request, write bit, address, write data
  and mask in a register that drives the SRAM pins directly. Reads now return
  three cycles after the grant. The bench's workload run reads 1.0499
  coefficients a cycle (1.0605 before) and 0.8383 on small blocks (0.8447).
* Synthesis counts 34,551 cells and 9,110 registers (33,871 and 8,540 in run
  10). The engine outline grows with the netlist to a core of
  1,539.36 x 1,447.74 um at 52.9%, and is fixed there at RTL freeze.
* A Metal1 routing obstruction covers each SRAM and its 4 um keep-out. In run
  10 the router had laid Metal1 wires up to 107 um long 0.18 um below bank 1,
  against the wide Metal1 at the SRAM's edge, which gave seven M1.e markers.
* The sign-off configuration lists the MQ lane's context MPS bits as retimed.
  The context number is five bits wide and indexes 19 contexts, and synthesis
  shares the write decode over numbers 19 to 31, which are unreachable from
  reset. The rtl check had reported these 19 registers as differing in runs 8
  and 10.

Flow figures
============

================================ ============ ============ ============
mode and corner                  setup WNS    setup TNS    hold
================================ ============ ============ ============
func, slow (1.08 V, 125 C)       +0.359 ns    0            +0.099 ns
func, fast (1.32 V, -40 C)       +3.111 ns    0            +0.041 ns
shift, slow                      +1.268 ns    0            +0.099 ns
shift, fast                      +4.911 ns    0            +0.041 ns
================================ ============ ============ ============

Global routing left 4,734 tracks over the adjusted capacity on 2,346 edges,
each with free tracks, and the router finished with 0 violations and 0
antenna violations. The core is 66.1% full after routing. The clock tree
puts the registers at 1.655 ns and the SRAMs at 1.198 ns at the slow corner,
a lead of 0.457 ns.

Sign-off
========

``signoff run --only slack,electrical,drc,rtl`` on run 11, and the rtl check
again after the retimed entry:

::

  PASS  electrical   19 of 19 items passed, 179 s
  PASS  slack        39 of 39 items passed, 179 s
  PASS  drc          3 of 3 items passed, 806 s
  figures: period_ns=7.407 setup_slack_ns=0.3011 hold_slack_ns=0.041722
  PASS  rtl          6 of 6 items passed, 94 s

The design-rule deck ran without the kit's extra rules and without density,
as the configuration sets for a design of this size.
