==========================
hinterland-T1 interface
==========================

hinterland-T1 takes code-block records on its north port ``cs_``, decodes them in four
engines and sends the reconstructed coefficients in record order on its south port
``cf_``. Software sees five 32-bit registers through an AHB-Lite slave on ``hclk``. This
document gives what you observe at the ports of ``hinterland_t1``. The record and beat
formats, the header check and the reconstruction are in *hinterland-T1 specification*,
sections "Record format", "Header check" and "Reconstruction and output beats".

Ports
=====

=============== ===== ====== ========== ================================================================
port            dir   width  clock      function
=============== ===== ====== ========== ================================================================
core_clk        in    1      ..         core clock, 135 MHz
core_rst_n      in    1      async      core reset, active low; asserts at once, released through
                                        synchronizers (two ``core_clk`` edges)
hclk            in    1      ..         AHB clock, 50 MHz, asynchronous to ``core_clk``
hresetn         in    1      hclk       AHB reset, active low, released on an ``hclk`` edge
cs_valid        in    1      core_clk   codestream word valid
cs_ready        out   1      core_clk   from a register; a word is taken at an edge where both are high
cs_data         in    64     core_clk   codestream word
cs_last         in    1      core_clk   last word of a record
cf_valid        out   1      core_clk   from a register; beat valid
cf_ready        in    1      core_clk   a beat is taken at an edge where both are high
cf_data         out   64     core_clk   four coefficients of one stripe column, from registers
cf_tag          out   16     core_clk   tag of the record, from registers
cf_last         out   1      core_clk   last beat of the record, from a register
cf_skipped      out   1      core_clk   the record was skipped, from a register
hsel            in    1      hclk       slave select
haddr           in    5      hclk       byte address; bits 1:0 are ignored
htrans          in    2      hclk       NONSEQ and SEQ start a transfer; IDLE and BUSY are ignored
hwrite          in    1      hclk       write
hsize           in    3      hclk       only 0b010 (word) writes
hwdata          in    32     hclk       write data, in the data phase
hready          in    1      hclk       an address phase is taken only while it is high
hrdata          out   32     hclk       read data, valid in the data phase
hreadyout       out   1      hclk       always 1
hresp           out   1      hclk       always 0 (OKAY)
scan_en         in    1      ..         scan shift enable, also the test enable of every clock gate
test_mode       in    1      ..         bypasses the reset synchronizers; 0 in functional use
scan_in         in    6      ..         chains 0 to 3 run through ``u_engine0`` to ``u_engine3`` in that
                                        order; chain 4 holds the top's ``core_clk`` flops, chain 5 its
                                        ``hclk`` flops
scan_out        out   6      ..         chains 0 to 3 from ``u_engine3``; chains 4 and 5 are 0 until the
                                        flow stitches them; read only while ``scan_en`` is 1, at the
                                        25 MHz shift rate
=============== ===== ====== ========== ================================================================

Both data ports follow the usual valid and ready rules. A source holds its valid word or
beat unchanged until it is taken. The block holds ``cf_valid`` and the beat until
``cf_ready`` takes it, and never lowers ``cf_valid`` without a transfer except by a core
reset.

Codestream port
===============

A record is a header word, its pass-length words and its segment words, and ``cs_last``
marks its last word. The first word after ``cs_last``, after a core reset and after
power-up is a header. You may send words back to back and records back to back at one word
per cycle. The block takes them at that rate, except that a header directly behind the
header of a good record is held for one cycle.

``cs_ready`` comes from a register, so the block keeps two places free for words that are
already on their way. It falls when a header has to wait at the parser and two further
words are held behind it, and it rises one cycle after there is room again. A header
waits when:

* the record passes the header check and no engine enabled by CONTROL.ENGINE_EN holds
  ``ceil(bytes/8)`` word credits and one slot credit, because every engine is busy with
  earlier records;
* the order queue already holds 8 records;
* ``cs_ready`` is held low after a core reset (see "Resets").

The rest of a record never stalls once its header has gone, so ``cs_ready`` stays high
for the whole record unless the next header has to wait. A record that fails the header
check is consumed at full rate up to ``cs_last``.

Coefficient port
================

Records leave in the order in which their headers were taken on ``cs_``, whatever engine
decodes them and however long each takes. A good record gives ``ceil(height/4) x width``
beats, the last with ``cf_last`` = 1. A record that fails the header check, or that the
engine finds bad, gives one beat with ``cf_skipped`` = 1, ``cf_last`` = 1, ``cf_data`` = 0
and its tag. With ``cf_ready`` high, the beats of a record are separated by idle cycles
only while its engine has not decoded them. Once decoded, they leave in every cycle.
The engine reads a group of c columns (16, or fewer at a block's right edge) as
ceil(c/4) flag words and one word for each of its P decoded magnitude planes, one word a
cycle, while it sends the group before, and sends one beat a column. Every group whose
ceil(c/4) + P words are no more than its c beats therefore leaves one beat a cycle, which
holds for groups of 16 columns up to 12 planes and for narrow groups such as four columns
of two planes. A group with more words than beats (one column, or a few columns with many
planes) takes ceil(c/4) + P cycles, the bank store's read rate, so a record takes about
the sum of max(c, ceil(c/4) + P) over its groups. While ``cf_ready`` is low the block stops,
and every engine stops once its 6 beats of buffer in the merge are full. Between beats,
``cf_data``, ``cf_tag``, ``cf_last`` and ``cf_skipped`` keep the values of the last beat
presented, except that a core reset sets ``cf_last`` and ``cf_skipped`` to 0.

Latency
=======

These figures hold without contention: idle engines, an empty order queue and
``cf_ready`` high.

=================================================== =========================================================
path                                                cycles
=================================================== =========================================================
header word taken on ``cs_`` at edge n              in an engine's input register after edge n+3: 4 cycles
                                                    from the port, counting the pin register, parser,
                                                    repeater and engine input register
beat leaving an engine's output register after      on ``cf_`` after edge m+3: 3 cycles (repeater, beat
edge m                                              buffer, pin register)
=================================================== =========================================================

Registers
=========

Registers are 32 bits wide, on ``hclk``. Every transfer takes no wait state and ends
OKAY. Writes of another size than a word, writes to read-only registers and writes to
unlisted addresses are ignored. Unlisted addresses read 0, and reserved bits read 0.

======== ========== ==== ============ ================================================================
address  name       type reset        fields
======== ========== ==== ============ ================================================================
0x00     ID         RO   0x4854_0001  block identification
0x04     CONTROL    RW   0x0000_00F1  bit 0 MIDPOINT: 1 midpoint reconstruction, 0 the bare magnitude;
                                      bits 7:4 ENGINE_EN: bit 4+e lets dispatch use engine e
0x08     STATUS     RO   0x0000_0003  bit 0 CORE_DOWN; bit 1 CONFIG_BUSY
0x0C     SKIPPED    RO   0            skipped records sent on ``cf_``
0x10     BLOCKS     RO   0            records sent on ``cf_``, skipped ones included
======== ========== ==== ============ ================================================================

**CONTROL.** A write takes effect for every record whose header leaves the parser after
the core holds the new value. That is the case once STATUS.CONFIG_BUSY reads 0 after the
write, 3 to 4 ``hclk`` cycles after its data phase when no other transfer is in flight
(measured at 135 and 50 MHz).
Records taken before then may use either value, but one value for a whole record. With
ENGINE_EN = 0 no good record is dispatched, and ``cs_`` stalls at the next good header.
Records that fail the header check still pass, as long as the order queue has room. A
record already in an engine keeps its engine when ENGINE_EN changes.

**STATUS.** CORE_DOWN is 1 while the core is in reset and after it, until the core has
fetched CONTROL. It follows a core reset within 6 ``hclk`` and 5 ``core_clk`` cycles
(8 ``hclk`` cycles at 135 and 50 MHz). CORE_DOWN reads 0 only once ``cs_ready`` is high
again, also in test mode after a power-up whose reset no ``core_clk`` edge sees. CONFIG_BUSY is 1 from the cycle after the data phase of a CONTROL write, or after
``hresetn``, until the core holds that value, so a STATUS read directly behind the write
reads 1. During a core reset CONFIG_BUSY falls when the transfer ends, and the core takes
the value in its fetch before ``cs_ready`` rises.

**SKIPPED and BLOCKS.** They count from 0 after a reset of either domain and wrap at
2^32. A record counts once its last beat has been taken on ``cf_``, and the register
shows it within 6 ``hclk`` and 4 ``core_clk`` cycles of that edge (8 ``hclk`` cycles at
135 and 50 MHz). Both counters are updated together, so a read of each shows a state
that the core had. A core reset clears them at a ``core_clk`` edge, the third after it
asserts, so a read shows the count before the reset or 0. ``hresetn`` clears them at
once, and so does either reset pin in test mode, where a reset that begins and ends
between two ``core_clk`` edges also drops a record whose last beat was taken at the edge
before it.

Resets
======

Each domain can be reset alone. The other domain keeps running.

================== ======================================== ========================================
port or register   ``core_rst_n`` low, alone                ``hresetn`` low, alone
================== ======================================== ========================================
``cs_ready``       0 from the assertion on; after the       unaffected
                   release, 0 until the core has fetched
                   CONTROL, about 2 to 3 ``hclk`` and 7
                   ``core_clk`` cycles (12 to 15
                   ``core_clk`` cycles at 135 and 50 MHz,
                   and up to 23 when a CONTROL transfer
                   is in flight at the release, because
                   the fetch waits for it)
``cf_valid``       0 from the assertion on                  unaffected
records and beats  every record inside the block is         unaffected; records keep flowing
                   dropped without a beat; the first word
                   taken afterwards is a header, the
                   first beat sent belongs to a record
                   taken afterwards
AHB slave          answers as usual                         takes a transfer in the first ``hclk``
                                                            cycle after ``hresetn`` rises
CONTROL            keeps its value, and is fetched again    0x0000_00F1, sent to the core at once;
                   by the core after the reset              the core decodes with its old value
                                                            until the new one arrives
STATUS             CORE_DOWN = 1 within 6 ``hclk`` and 5    0x0000_0003 until the CONTROL transfer
                   ``core_clk`` cycles (8 ``hclk`` cycles   ends and the core's first snapshot
                   at 135 and 50 MHz)                       arrives
SKIPPED, BLOCKS    read 0 within 6 ``hclk`` and 5           0, and the counters in the core are
                   ``core_clk`` cycles (8 ``hclk`` cycles   cleared too
                   at 135 and 50 MHz) and count from
                   there
================== ======================================== ========================================

When both resets are low the block is in its power-up state. It leaves it as if each reset
had ended alone, in either order. With ``test_mode`` high and ``scan_en`` low the block
decodes as in functional use, except that each reset pin acts at once in both directions,
without its synchronizers.

``hclk`` may stop while ``hresetn`` is low. A core reset released meanwhile keeps
``cs_ready`` low until ``hresetn`` has risen and the fetch is done. In functional use
STATUS, SKIPPED and BLOCKS show a core reset only while ``core_clk`` runs, and with
``core_clk`` stopped they keep their last snapshot. In test mode a core reset clears
SKIPPED and BLOCKS at once, whether ``core_clk`` runs or not.

Where requests meet
===================

======================================================= ======================================================
case                                                    outcome
======================================================= ======================================================
AHB word write of CONTROL, then a read of CONTROL in    the read returns the written value
the next cycle
AHB write of CONTROL during a core reset                taken and read back at once, and CONFIG_BUSY falls
                                                        when the transfer ends; the core fetches the value
                                                        after the reset, before ``cs_ready`` rises
two CONTROL writes within one transfer                  the core receives the first and then the last value;
                                                        values between them may be skipped
AHB read of SKIPPED or BLOCKS while a record leaves     the read shows the count before or after that
                                                        record
a record arrives while every engine is busy             its header waits at the parser, ``cs_`` stalls after
                                                        two more words, and the record goes to the first
                                                        engine that returns enough credits (the
                                                        lowest-numbered one if several do in one cycle)
a record arrives while the order queue holds 8          it waits at the parser until the merge takes the
                                                        oldest entry
several engines finish out of order                     their beats wait in the merge, each engine stops
                                                        when its 6 buffered beats are not taken, and records
                                                        leave in the order their headers were taken
an engine finds a dispatched record bad                 one skipped beat in the record's place in the order
``cf_ready`` low for a long time                        nothing is lost; ``cs_`` stalls once the engines
                                                        and the order queue are full; besides the 8
                                                        records in the order queue, the merge holds the
                                                        record that it is sending and the one whose last
                                                        beat waits on ``cf_``
``hresetn`` during traffic                              no beat is lost or changed; only MIDPOINT and
                                                        ENGINE_EN return to their reset values
======================================================= ======================================================

Earlier releases
================

This document gives release 1.5, the low-power levels ``t1_engine_lp`` and
``hinterland_t1_lp``. Release 1.4, the same levels before the mend of release 1.5,
differs in one way. In test mode a core reset that falls just before an ``hclk`` edge
that copies a snapshot to the AHB side clears the snapshot but not its copies, so
SKIPPED and BLOCKS can show some bits of the count before the reset and others cleared,
until the next snapshot about three ``hclk`` cycles later.

Release 1.3, the same levels before the mend of release 1.4, differs from release 1.4 in
three ways:

* The engine reads a group's words only after the group before has been handed to its
  emission, so a group takes ceil(c/4) + P + 4 cycles before its beats. Groups of 16
  columns with nine or more planes, and narrower groups, leave gaps (after a stall,
  1,024 beats of a 64x64 block of 12 planes in 1,271 cycles, of 9 planes in 1,085).
* In test mode a record whose last beat is taken at the edge before a reset that ends
  before the next edge still counts after it, and a snapshot taken as such a core reset
  asserts can show some bits of a count cleared and others not.
* In test mode, after a power-up in which no ``core_clk`` edge falls in the reset,
  CORE_DOWN reads unknown in the first snapshots.

The levels of release 1.1.1 and before (``t1_engine``, ``hinterland_t1`` and their
kit-update and functional ECO levels) have the same ports and registers and differ from
release 1.5 in three ways:

* Each engine starts with 4 output credits and the merge buffers 4 beats of it, so a
  decoded record leaves at most four beats in six cycles. A record without passes leaves
  two in three (1,024 beats in 1,533 cycles).
* A core reset clears SKIPPED and BLOCKS at once. A snapshot taken as the reset asserts
  can show some bits of a count cleared and others not, for one snapshot. In test mode a
  record whose last beat is taken at the edge before an ``hresetn`` pulse that ends
  before the next ``core_clk`` edge still counts after it.
* CORE_DOWN follows a core reset within 6 ``hclk`` and 3 ``core_clk`` cycles.

Verification
============

The unit testbench in ``tests/unit/top`` runs the top with behavioural stand-ins for the
engines (``tests/unit/top/run.sh``, seed in ``SEED``). It checks every beat on ``cf_``
against the records sent, the dispatch policy, both kinds of credit, every header rule at
and past its limit, skipped beats for records of the wrong length, both latencies, the
registers, and each reset alone in mid-traffic with a transfer in the first cycle after
it ends. The stand-ins only count words and beats, so the engines' decoding is not
covered here.

==================================== =========================================
figure                               result (24 seeds)
==================================== =========================================
input latency                        4 cycles
output latency                       3 cycles
CONTROL write to CONFIG_BUSY = 0     3 to 4 ``hclk`` cycles
core reset end to ``cs_ready``       13 to 14 ``core_clk`` cycles
beats checked in one run             64,000 to 80,000, no mismatch
==================================== =========================================
