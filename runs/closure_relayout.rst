====================================================
Run 16: both levels again, with the fixed extraction
====================================================

The flow's extraction had given every cut a tenth of the technology LEF's
resistance, and its routed repair had carried setup margins of 0.55 ns
(engine) and 0.6 ns (top) to cover the difference from sign-off (see the run
record flow_correlation). With the cut resistance taken from the LEF, the
earlier extraction engine of the layout tool, and repair margins of 0.25 ns
and 0.35 ns derived from the measured difference, both levels were laid out
again from the frozen RTL. The outlines, floorplans and every other setting
are those of run 15. The flow repeats exactly: a second build in another
folder gave the same DEF, byte for byte, at both levels.

What changed
============

======================================== ================ ================
figure                                   run 15           run 16
======================================== ================ ================
engine, routed repair setup margin       0.55 ns          0.25 ns
engine, flow's routed setup, slow        +0.359 ns        +0.130 ns
engine, flow's routed hold, fast         +0.041 ns        +0.058 ns
engine, sign-off setup, slow             +0.301 ns        +0.119 ns
engine, sign-off hold, fast              +0.042 ns        +0.059 ns
top, routed repair setup margin          0.6 ns           0.35 ns
top, flow's routed setup, slow           +0.310 ns        +0.040 ns
top, flow's routed hold, fast            +0.076 ns        +0.029 ns
top, sign-off setup, slow                +0.267 ns        +0.125 ns
top, sign-off hold, fast                 +0.066 ns        +0.029 ns
engine banned cells                      219              195
top banned cells                         449              188
======================================== ================ ================

The sign-off figures of this table come from sign-off's slack and electrical
checks on the run 16 databases, before the whole runs. The engine gives up
0.18 ns of setup slack that the old margin bought, and gains 0.017 ns of hold
at the fast corner. The top's worst setup path is now
``u_dispatch.engine_ready[1]``. Its hold at the fast corner fell to
+0.029 ns, on the input port ``cs_data[41]`` into its pin register
``u_input_stage.pin_word[41]`` (``cs_data[49]`` follows at +0.045 ns). The
repair aims at 0.05 ns of hold with both corners read on one nominal
extraction, which on these two port paths reads about 0.02 to 0.04 ns more
than sign-off.

Global routing ended with 2,672 tracks over the adjusted capacity on 1,118
gcell edges in the engine (14 edges with no free track) and 727 tracks on
565 edges in the top (9 edges). Detailed routing left no violation and no
antenna violation at either level.
