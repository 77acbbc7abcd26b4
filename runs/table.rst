==========
Run table
==========

Each row is one run of the engine's flow that decided something. Slack is
setup (WNS, TNS) in functional mode at the slow corner and hold at the fast
corner, from the flow's own reports unless the row names sign-off. From run 6
on, the flow's routed figures use extracted wires scaled as sign-off scales
them, and before that nominal ones. Overflow counts global routing tracks
over the adjusted capacity, and every such edge still had free tracks. The
area is the die of 1,522.1 x 1,436.4 um (2,186,316 um2) with a core of
1,512.5 x 1,421.3 um (2,149,658 um2) up to run 10, and from run 11, with the
bank input registers, a die of 1,548.96 x 1,462.86 um (2,265,912 um2) with a
core of 1,539.36 x 1,447.74 um (2,228,593 um2), fixed at RTL freeze.

==== ============================ ============== =========== =========== ======================= ======== ========================= ================================
run  stage reached                WNS            TNS         hold        overflow                DRC      utilization of the core   record
==== ============================ ============== =========== =========== ======================= ======== ========================= ================================
1    placement                    -0.277 ns      -0.879 ns   not timed   not routed              not run  61.7%                     engine_capture_flops
2    placement                    +0.636 ns      0           not timed   not routed              not run  61.7%                     engine_capture_flops
3    global route, stopped        not timed      not timed   not timed   8.8% of the die over    not run  63.8%                     engine_pin_channels
4    final, GDS                   -0.532 ns      -0.931 ns   +0.021 ns   10,373 tracks           0        64%                       engine_first_route
4    sign-off slack, electrical   -1.165 ns      -5.894 ns   -0.056 ns                                                              engine_first_route
5    detailed route, stopped      +0.212 ns      0           +0.047 ns   8,087 tracks            0        63.8%                     engine_first_route
6    final, GDS, hand-off views   -0.386 ns      -0.587 ns   +0.064 ns   5,254 tracks            0        62.4%                     engine_long_wires
6    sign-off slack, electrical   -0.549 ns      -0.942 ns   +0.063 ns                                                              engine_long_wires
7    final, GDS, hand-off views   +0.308 ns      0           +0.064 ns   4,442 tracks            0        64.4% at the tree         engine_long_wires
7    sign-off slack, electrical   -0.017 ns      -0.017 ns   +0.064 ns                                                              engine_long_wires
7    whole sign-off, stopped      -0.017 ns      -0.017 ns   +0.064 ns                                                              engine_signoff_names
8    final, GDS, hand-off views   +0.348 ns      0           +0.064 ns   4,442 tracks            0        65.3%                     engine_signoff
8    whole sign-off               -0.009 ns      -0.009 ns   +0.064 ns                           0                                  engine_signoff
9    final, SRAM lead 0.32 ns     -0.491 ns      -7.259 ns   +0.062 ns                           0                                  engine_signoff
10   final, GDS, hand-off views   -0.095 ns      -0.178 ns   +0.063 ns   11,186 tracks           0                                  engine_signoff
10   sign-off slack, electrical   -0.367 ns      -1.296 ns   +0.041 ns                                                              engine_signoff
11   final, GDS, hand-off views   +0.359 ns      0           +0.041 ns   4,734 tracks            0        66.1%                     engine_bank_stage
11   sign-off slack, drc, rtl     +0.301 ns      0           +0.042 ns                           0                                  engine_bank_stage
12   whole sign-off, PASS         +0.301 ns      0           +0.042 ns   4,734 tracks            0        66.1%                     engine_signoff_pass
15   make signoff, PASS            +0.301 ns      0           +0.042 ns   4,734 tracks            0        66.1%                     make_signoff
16   final, cut resistance fixed  +0.130 ns      0           +0.058 ns   2,672 tracks            0        65.7% (sign-off)          closure_relayout
16   whole sign-off, PASS         +0.119 ns      0           +0.059 ns                           0                                  closure_relayout
16   ECO, whole, corners unscaled +0.227 ns      0           +0.107 ns                           0        65.6% (sign-off)          eco
16   ECO, slack, corners scaled   +0.058 ns      0           +0.112 ns                                                              eco
17   make signoff, release, PASS  +0.119 ns      0           +0.059 ns                           0                                  make_signoff_17
17   ECO, release, PASS           +0.058 ns      0           +0.112 ns                           0                                  make_signoff_17
18   final, reset budget split    +0.061 ns      0           +0.034 ns   2,281 tracks            0        64.9% (sign-off)          reset_budget
18   sign-off slack, electrical   +0.107 ns      0           +0.035 ns                                                              reset_budget
18   ECO, slack, electrical       +0.156 ns      0           +0.085 ns                                    64.8% (sign-off)          reset_budget
20   make signoff, release, PASS  +0.107 ns      0           +0.035 ns                           0                                  make_signoff_20
20   ECO, release, PASS           +0.156 ns      0           +0.085 ns                           0                                  make_signoff_20
39   make signoff, release, PASS  +0.107 ns      0           +0.035 ns                           0                                  make_signoff_39
39   ECO, release, PASS           +0.156 ns      0           +0.085 ns                           0                                  make_signoff_39
==== ============================ ============== =========== =========== ======================= ======== ========================= ================================

Top
===

Every run of the top read an engine of 1,522.1 x 1,436.4 um and had a die of
6,333.6 x 1,591.8 um.

Placement
---------

Each row is one run of the top's flow to placement, against the engine's views from its
placed database, with ideal clocks and estimated wires at the slow corner. Area is the
top's own standard cells, and utilization those cells over the core outside the engines.

============================= =========== =========== ============ ============ ==============
run                           WNS         TNS         cell area    utilization  record
============================= =========== =========== ============ ============ ==============
start                         -3.960 ns   -45.38 ns   265,467 um2  22.9%        top_place_1
top_place_1                   -1.264 ns   -4.20 ns    253,635 um2  21.9%        top_place_1
top_place_2                   +0.001 ns   0           249,522 um2  21.5%        top_place_2
top_place_3, multicycle only  -0.877 ns   -29.40 ns   262,132 um2  22.6%        top_place_3
top_place_3                   +0.650 ns   0           242,130 um2  20.9%        top_place_3
top_place_4                   +1.117 ns   0           236,948 um2  20.4%        top_place_4
top_place_4, repeat           +1.315 ns   0           234,740 um2  20.2%        top_place_4
============================= =========== =========== ============ ============ ==============

The repeat of top_place_4 ran from the same inputs but for a comment and gave 0.2 ns more,
so the stages before placement are not repeatable to the picosecond.

Clock tree and routing
----------------------

Each row is one run of the top's flow past placement, against the hand-off views of the
routed engine. Slack is setup (WNS, TNS) in functional mode at the slow corner and hold at
the fast corner, from the flow's own reports unless the row names sign-off, which times the
engines by their Liberty views. The clock tree rows use estimated wires and give hold over
both corners, and the routed rows use the flow's extraction scaled as sign-off scales it.
Overflow counts global routing tracks over the adjusted capacity, and in every run that
passed global routing each such gcell edge still had free tracks. DRC counts the router's
violations, since sign-off's DRC has not been run on the top. A figure that the record does
not give is marked as not recorded.

================================ =========================== ============ ============ ============ ============= ============ ============
run                              stage reached               WNS          TNS          hold         overflow      DRC          record
================================ =========================== ============ ============ ============ ============= ============ ============
regions kept                     clock tree                  -4.28 ns     not recorded not recorded not routed    not run      top_route_1
regions released                 clock tree                  -0.87 ns     not recorded not recorded not routed    not run      top_route_1
reset constraints mended         clock tree                  +0.357 ns    0            +0.053 ns    not routed    not run      top_route_1
engine's layer adjustments       global route, failed        not recorded not recorded not recorded 36,609 tracks not run      top_route_2
adjustments 0.1, Metal2 0.2      global route, failed        not recorded not recorded not recorded 14,017 tracks not run      top_route_2
channels closed                  global route, failed        not recorded not recorded not recorded 2,076 tracks  not run      top_route_2
repeaters along the whole strip  global route, failed        not recorded not recorded not recorded 8,925 tracks  not run      top_route_2
repeaters over their own engine  global route                not recorded not recorded not recorded 809 tracks    not run      top_route_2
same, reset bypass bound changed global route, failed        not recorded not recorded not recorded 3,791 tracks  not run      top_route_2
``u_cfg_cdc`` in the west column final, GDS                  not recorded not recorded not recorded 1,385 tracks  0            top_route_2
same                             sign-off electrical, failed not recorded not recorded not recorded                            top_route_3
port buffers at their pins       sign-off slack              +0.175 ns    not recorded +0.070 ns    206 tracks    not recorded top_route_3
final                            final, GDS, hand-off views  +0.910 ns    0            +0.066 ns    588 tracks    0            top_route_3
final                            sign-off slack, electrical  +0.915 ns    0            +0.065 ns                               top_route_3
frozen engine                    placement, failed           not recorded not recorded not recorded not routed    not run      top_route_4
regions released before repair   placement                   +1.146 ns    0            not recorded not routed    not run      top_route_4
routed margin 0.2                sign-off slack, failed      -0.424 ns    -0.424 ns    +0.067 ns                               top_route_5
routed margin 0.6                final, GDS, hand-off views  +0.310 ns    0            not recorded 202 tracks    0            top_route_5
routed margin 0.6                sign-off slack, electrical  +0.267 ns    0            +0.066 ns                               top_route_5
outline fixed, run 14            final, GDS, hand-off views  +0.310 ns    0            +0.076 ns    not recorded  0            top_signoff
run 14                           whole sign-off, stopped     +0.267 ns    0            +0.066 ns                  0            top_signoff
make signoff, run 15             whole sign-off, PASS        +0.267 ns    0            +0.066 ns    219 tracks    0            make_signoff
run 16, fixed extraction         final, GDS, hand-off views  +0.040 ns    0            +0.029 ns    727 tracks    0            closure_relayout
run 16                           whole sign-off, PASS        +0.125 ns    0            +0.029 ns                  0            closure_relayout
make signoff, run 17             release, PASS               +0.125 ns    0            +0.029 ns                  0            make_signoff_17
ECO, run 17                      release, PASS               +0.184 ns    0            +0.078 ns                  0            eco
reset budget split, run 18       final, GDS, hand-off views  +0.149 ns    0            +0.071 ns    766 tracks    0            reset_budget
run 18                           sign-off slack, electrical  +0.204 ns    0            +0.070 ns                               reset_budget
ECO, run 18                      sign-off slack, electrical  +0.243 ns    0            +0.070 ns                               reset_budget
make signoff, run 20             release, PASS               +0.204 ns    0            +0.070 ns                  0            make_signoff_20
ECO, run 20                      release, PASS               +0.243 ns    0            +0.070 ns                  0            make_signoff_20
make signoff, run 39             release, PASS               +0.204 ns    0            +0.070 ns                  0            make_signoff_39
ECO, run 39                      release, PASS               +0.243 ns    0            +0.070 ns                  0            make_signoff_39
functional ECO, run 39           release, PASS               +0.243 ns    0            +0.070 ns                  0            make_signoff_39
================================ =========================== ============ ============ ============ ============= ============ ============

The runs of top_route_4 and top_route_5 read the engine of RTL freeze, of 1,548.96 x
1,462.86 um, and the top's die is then 6,441.12 x 1,618.26 um. The first of them failed
detailed placement 43,505 sites short, because repair buffers stood outside the regions
that kept the strips' logic in place; releasing the regions before repair cut the repair
from 15,933 buffers to 2,523.

The sign-off electrical failure of the run with ``u_cfg_cdc`` in the west column was two
ports (``cs_valid``, ``cf_ready``) that met logic with no buffer between. The final run
passed 19 of 19 electrical checks, had no antenna violation, and holds 13,972 cells besides
fillers (302,399 um2), 26.1% of the core outside the engines.

Run 19, a release ``make signoff`` on a fresh clone of 8c7c5b0, was cut off before its end
when its machine was shut down, and its logs went with the machine. Nothing of it is
used: run 20 repeated it from the start.

The functional ECO of release 1.1 (run record *Functional ECO of the carry, first runs*)
starts from the kit-update engine of run 20. Its rows give the ECO's own routed slack over
both corners on the derived extraction, and the standard cells changed against the start
layout.

==== ======================================= =========== ========== ======================= ==================
run  stage reached                           WNS         hold       changed cells           record
==== ======================================= =========== ========== ======================= ==================
21   routed ECO, sizing only                 -1.773 ns   +0.104 ns  795 (1.70%)              functional_eco
22   routed ECO, buffering                   -0.596 ns   +0.104 ns  1,499 (3.20%)            functional_eco
23   routed ECO, sign-off frozen and equiv   -0.015 ns   +0.104 ns  1,682 (3.59%)            functional_eco
24   routed ECO, start cells held            -0.228 ns   +0.104 ns  1,200 (2.56%)            functional_eco
25   routed ECO, carried values in branches  -2.556 ns   +0.104 ns  1,205 (2.57%)            functional_eco
26   routed ECO, prefix carry, cells locked  +0.094 ns   +0.104 ns  975 (2.08%)             functional_eco
27   run 26 with 0.05 ns setup margin        -0.056 ns   +0.104 ns  946 (2.02%)             functional_eco
28   run 26 built by make                    +0.094 ns   +0.104 ns  975 (2.08%)             functional_eco
29   names escaped, leaves within fanout 8   +0.100 ns   +0.104 ns  943 (2.01%)             functional_eco
30   hold repair for misses only             +0.098 ns   +0.084 ns  894 (1.91%)             functional_eco
31   lane's reads past its tables defined    +0.091 ns   +0.083 ns  943 (2.01%)             functional_eco
32   new cells legalized before repair       +0.112 ns   +0.083 ns  926 (1.98%)             functional_eco
33   legalized before taking clock leaves    +0.083 ns   +0.084 ns  1,050 (2.24%)           functional_eco
34   two new registers a leaf at most        -0.180 ns   +0.084 ns  1,152 (2.46%)           functional_eco
35   far new registers on own leaf buffers   -0.130 ns   +0.084 ns  1,129 (2.41%)           functional_eco
36   two leaf buffers sized before repair    +0.020 ns   +0.084 ns  1,107 (2.36%)           functional_eco
37   run 32, one leaf buffer sized after     +0.096 ns   +0.084 ns  927 (1.98%)             functional_eco
     the route
38   make signoff on a fresh clone, release  +0.126 ns   +0.085 ns  927 (1.98%)             make_signoff_38
     bars, sign-off's slack
39   make signoff on a fresh clone, release  +0.126 ns   +0.085 ns  927 (1.98%)             make_signoff_39
     bars, the top judged from the frozen
     top, all six levels PASS
==== ======================================= =========== ========== ======================= ==================

Low-power levels
----------------

The low-power pair is laid out with ``make lp-engine`` and ``make lp-top`` on the derived
kit (run records *Low-power derivative layouts*, *Run 42: release 1.3, the low-power
pair laid out again*, *Run 44: release 1.4, the low-power pair laid out again* and *Run
46: release 1.5, the low-power top laid out again*). Each row gives sign-off's setup slack
at the slow corner and hold slack at the fast corner, unless it names the flow's routed
timing. In run 46 the top's global route ended 149 tracks over on 113 edges, none short,
and detailed routing left no violation. In run 44 the engine's global route ended 5,461
tracks over the adjusted capacity on 3,098 edges and the top's 470 on 351, none short of
tracks, and detailed routing left no violation at either level. In run 42 the
engine's global route ended 2,751 tracks over the adjusted capacity on 1,164 edges, 43 of
them short of tracks (the frozen engine of the same build: 2,281 on 1,043, 116 short),
and the top's 635 over on 544 edges, none short. Detailed routing left no violation at
either level.

==== ==================================== ================= ================= ==================
run  stage reached                        engine            top               record
==== ==================================== ================= ================= ==================
41   make signoff on a fresh clone,       +0.134 ns,        +0.357 ns,        make_signoff_41
     release 1.2, all eight levels PASS   +0.060 ns         +0.087 ns
42   release 1.3, the flow's routed       +0.347 ns,        +0.042 ns,        release_1_3
     timing                               +0.014 ns         +0.047 ns
42   release 1.3, recording sign-offs     +0.380 ns,        +0.102 ns,        release_1_3
                                          +0.079 ns         +0.054 ns
43   make signoff on a fresh clone,       +0.380 ns,        +0.102 ns,        make_signoff_43
     release 1.3, all eight levels PASS   +0.079 ns         +0.054 ns
44   release 1.4, two slots, sign-off     +0.448 ns,        +0.312 ns,        release_1_4
     (engine whole, top slack check)      +0.079 ns         +0.073 ns
44   release 1.4, earlier hand-off, the   -0.013 ns,                          release_1_4
     flow's routed timing                 +0.068 ns
44   release 1.4, read data into the      -0.052 ns,                          release_1_4
     emission, the flow's routed timing   +0.060 ns
44   release 1.4, second top, the flow's                    -0.481 ns,        release_1_4
     routed timing                                          +0.055 ns
44   release 1.4, recording sign-offs     +0.159 ns,        +0.398 ns,        release_1_4
                                          +0.081 ns         +0.071 ns
45   make signoff on a fresh clone,       +0.159 ns,        +0.398 ns,        make_signoff_45
     release 1.4, all eight levels PASS   +0.081 ns         +0.071 ns
46   release 1.5, the top's flow routed                     +0.154 ns,        release_1_5
     timing                                                 +0.004 ns
46   release 1.5, recording sign-offs     +0.159 ns,        +0.164 ns,        release_1_5
     (engine of run 44)                   +0.081 ns         +0.082 ns
47   make signoff on a fresh clone,       +0.159 ns,        +0.164 ns,        make_signoff_47
     release 1.5, all eight levels PASS   +0.081 ns         +0.082 ns
==== ==================================== ================= ================= ==================
