=================================================
Top routed with the final engine: the record bus
=================================================

With placement mended (top_route_4), the top routed to GDS against the frozen
engine with no router violation and no antenna violation. Sign-off's slack
check then failed on one path that the flow had read as nearly met.

Report
======

::

  fail setup/func/slow_1p08V_125C: -0.42438 ns (at least 0),
       u_parser.held_header$_DFF_P_/Q to u_dispatch.g_engine[3].repeat_data[63]$_DFF_P_/D

    u_parser.held_header$_DFF_P_/Q                5.7015
    rebuffer10599/Y (sg13g2_inv_2)     0.6341     9.6601
    rebuffer9687/X (sg13g2_dlygate4sd2_1)
                                       0.7701    10.4303
    u_dispatch.g_engine[3].repeat_data[63]$_DFF_P_/D
                                                 11.9249
                                      -0.4244   slack (VIOLATED)

The flow's own routed report gave the same path -0.019 ns, and its repair on
routed wires had ended at +0.248 ns.

Diagnosis
=========

The path carries bit 63 of the record word from the parser in the middle of
the north strip to the repeaters over ``u_engine3``, 2.5 mm away, beside the
other 63 bits of the same bus. Sign-off's timing of these stages was up to
0.17 ns a stage slower than the flow's at the same load, which fits wires of
one bus that switch together. The clock of the parser's gated register also
arrived 0.59 ns later than that of the repeater, and a delay cell
(``sg13g2_dlygate4sd2_1``, 0.77 ns) stood on the path. The repair on routed wires aimed
at 0.2 ns of setup slack, which this bus does not leave at sign-off.

Fix
===

The top's repair on routed wires aims at 0.6 ns of setup slack, as the
engine's does at 0.55 ns. It then inserted 216 buffers and resized 183 cells,
and the path met by 1.80 ns at sign-off.

Result
======

Sign-off's slack and electrical groups on the routed top, with the engines
timed by their hand-off views:

============================== ============ ============ ============
figure                          margin 0.2   margin 0.6   limit
============================== ============ ============ ============
setup, func, slow corner       -0.424 ns    +0.267 ns    0
setup TNS, func, slow corner   -0.424 ns    0            0
setup, func, typical corner    not noted    +1.722 ns    0
setup, func, fast corner       not noted    +2.544 ns    0
hold, func, fast corner        +0.067 ns    +0.066 ns    0
hold, func, typical corner     not noted    +0.142 ns    0
hold, func, slow corner        not noted    +0.255 ns    0
setup, shift, slow corner      not noted    +6.430 ns    0
hold, shift, fast corner       not noted    +0.066 ns    0
electrical                     19 of 19     19 of 19
flow's routed setup, slow      -0.019 ns    +0.310 ns
============================== ============ ============ ============

Every setup slack is positive, so TNS is 0 in every mode and corner of the
second run. Its worst setup path runs from ``cf_ready`` to the enables of the
merge's beat buffer clock gates.

====================================== ==================================
layout figure                          value
====================================== ==================================
die                                    6,441.12 x 1,618.26 um
cells, fillers aside                   15,342 (323,649 um2)
of which buffers and delay cells       7,417
of which antenna diodes                818
of which clock buffers                 944
utilization outside the engines        about 28%
global routing overflow                202 tracks on 150 gcell edges,
                                       every one with free tracks
router violations                      0
antenna violations after routing       0
core_clk registers after the tree      4.69 to 4.79 ns
engines' registers (pin + view)        4.64 to 4.66 ns
TopMetal2 pairs                        every 76.45 um, 21 of each supply
====================================== ==================================

The whole top, from synthesis to GDS and hand-off views, takes about
1 min 40 s on 8 threads, and sign-off's slack and electrical groups 45 s.

Findings of the flat timing
===========================

Flat timing ran on this routed top with the parasitics of sign-off's
extraction, and with the engines' routed netlists and the parasitics of their
own sign-off. It passed in both modes at both corners (func: setup +0.306 ns
slow, hold +0.011 ns fast, the latter at ``scan_in[4]`` into a scan input of
``u_cfg_cdc``). Three findings of its earlier run on a placed top were checked
again.

* The scan link from ``u_engine1/scan_out[3]`` to ``u_engine2/scan_in[3]``.
  Sign-off's functional mode times it through the engines' views at the
  functional period, and it meets by 1.515 ns. Flat timing gives the hop into
  ``u_engine2``'s first scan flop +1.472 ns. No exception was written.
* ``hresetn`` toward the ``core_clk`` reset synchronizers. In the functional
  mode ``test_mode`` is held at 0, which cuts the pin's bypass multiplexer, and
  the ``hclk`` register passes only the reset's assertion. Neither sign-off nor
  flat timing finds a path from ``hresetn`` to any ``core_clk`` register. Its
  endpoints are ``hclk`` flops alone (removal +0.325 ns, recovery +6.35 ns), and
  the synchronizers' recovery starts at ``host_reset_held`` (+6.40 ns) and
  ``core_rst_n`` (+5.63 ns). The constraint is unchanged.
* Recovery from the core reset into ``u_merge.g_engine[3].repeat_valid``. The
  path now starts at ``south_reset_stage`` and meets by 1.707 ns at sign-off.

Power feed points
=================

The grid stage wrote 42 feed points for each supply at the new outline, and the
sign-off configuration now lists them. ``make check-power-sources`` failed with
164 misses on the old list and passes on the new one.

Not checked
===========

* Sign-off's other groups, including the grid, the static drop, DRC, LVS and
  antennas on the merged GDS.
* The flow's own routed timing still reads the record bus about 0.4 ns
  optimistic against sign-off. The margin covers it on this run, not by
  construction.
