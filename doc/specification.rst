==============================
hinterland-T1 specification
==============================

hinterland-T1 decodes JPEG 2000 code-blocks (Tier-1, EBCOT) for a 1080p30 4:2:2 10-bit
contribution decoder on IHP SG13G2. Code-block records arrive from the Tier-2 packet
decoder on the north edge (``cs_``), and reconstructed coefficients leave for the
dequantizer on the south edge (``cf_``). Four identical engine partitions (``t1_engine``,
instances ``u_engine0`` to ``u_engine3``) decode. The top logic parses records,
dispatches them to engines, merges the results back into record order and holds the
AHB-Lite registers.

The coding rules are those of *Information technology - JPEG 2000 image coding system:
Core coding system* (ITU-T T.800 | ISO/IEC 15444-1), Annex C (arithmetic entropy
coding) and Annex D (coefficient bit modelling). Only the code-block style
BYPASS + RESTART + CAUSAL (style byte 0x0D) is decoded.

.. note::
   Sections marked *frozen contract* are shared by the RTL units, the reference model
   and the testbench. Change them only together with all three.

Clocks and rates
================

========== ========= ============================================
clock      frequency domain
========== ========= ============================================
core_clk   135 MHz   everything except the AHB slave
hclk       50 MHz    AHB slave and register file
========== ========= ============================================

The clocks are asynchronous to each other. In scan shift mode both run at 25 MHz.

Record format (frozen contract)
===============================

A record on ``cs_`` is a sequence of 64-bit words. ``cs_last`` marks the last word.

1. One header word.
2. ``ceil(passes / 5)`` pass-length words.
3. ``ceil(bytes / 8)`` segment words.

Header word:

======== ============ ===================================================
bits     field        meaning
======== ============ ===================================================
15:0     tag          block tag, returned on ``cf_tag``
22:16    width        code-block width, 1 to 64
29:23    height       code-block height, 1 to 64
31:30    orient       sub-band: 0 LL, 1 HL, 2 LH, 3 HH
39:32    style        code-block style byte, must be 0x0D
43:40    planes       magnitude bit planes Mb, 0 to 12
49:44    passes       coding passes included, 0 to 34
61:50    bytes        total segment bytes, 0 to 2048
63:62    reserved     ignored on ``cs_``; bit 63 is reused on ``in_data``
======== ============ ===================================================

Pass-length words hold five 12-bit lengths each: pass ``5k+i`` is in bits
``12i+11:12i`` of word ``k``. Bits 63:60 and unused fields are zero on the way in and
ignored. The segment bytes of all passes follow back to back, packed little-endian
(segment byte ``n`` is bits ``8(n mod 8)+7:8(n mod 8)`` of segment word ``n div 8``).
Pass ``p`` owns bytes ``offset(p)`` to ``offset(p)+len(p)-1`` with
``offset(p) = len(0)+...+len(p-1)``. Unused bytes of the last word are zero.

A record that has no passes has no pass-length words. A record whose header word
carries ``cs_last`` has only the header.

Header check
------------

The parser checks only the header word, so it never holds a record back. A record
is *good* when all of these hold:

* style = 0x0D;
* width and height are each 1 to 64;
* passes = 0 and planes is 0 to 12, or planes is 1 to 12 and
  passes <= 3 x planes - 2;
* bytes <= 2048.

A record that fails is consumed up to ``cs_last`` and not decoded. Its tag goes into
the order queue as a skipped entry.

Engine record check
-------------------

The engine checks what the header word cannot show. A dispatched record is *bad* when
the pass lengths do not add up to ``bytes``, or ``in_last`` does not fall on word
``ceil(passes/5) + ceil(bytes/8)`` (counting the header as word 0). The writer stores
at most ``ceil(bytes/8)`` segment words of a record, discards the rest up to
``in_last``, and never writes past the words that dispatch reserved for the record. A bad
record gives one skipped beat from that engine, in its place in the order.

Passes and lanes
----------------

Pass 0 is the cleanup pass of plane ``Mb-1``. Pass ``p >= 1`` belongs to plane
``Mb-2-(p-1) div 3`` and is significance propagation (SP) when ``(p-1) mod 3 = 0``,
magnitude refinement (MR) when 1, cleanup (CU) when 2. Every pass is a terminated
segment of its own (RESTART). Passes 0 to 9 (the top four planes) and every cleanup
pass are MQ coded. SP and MR passes from pass 10 on are raw (BYPASS).

Context states carry from pass to pass, and are set to their initial values only at the
start of a block (pass 0): context 0 (the first zero-coding context) at state 4, the
run-length context at state 3, the uniform context at state 46, all others at state 0
with MPS 0. The MQ decoder is initialized (INITDEC) at the start of every MQ pass.
The raw bit reader starts afresh at every raw pass. It takes the bits of each byte most
significant first, and after a 0xFF byte it skips the most significant bit of the next
byte, which the encoder sets to 0. In a raw SP pass the sign is the raw bit itself (1
negative), without a sign context or XOR bit.

Past the end of its segment, every lane reads 0xFF bytes without waiting, including in a
segment of length zero. This is how the standard extends an exhausted segment, and an
encoder may drop a trailing 0xFF byte.

A segment may also carry 0xFF bytes after its coded data, which decode exactly as the fill
does, so a lane ends a segment by its length in the pass table only. The reference encoder
ends an MQ segment with the two bytes of FLUSH and pads the last byte of a raw segment with
alternating 0 and 1 bits, starting with 0. In its shortened segments the trailing bytes that
the fill gives back are dropped (0xFF, and in a raw segment also 0x7F after 0xFF).

Contexts are vertically causal (CAUSAL): when the contexts of row 3 of a stripe are
formed, every sample of the next stripe counts as insignificant.

Run mode of the CU pass applies only to a column of a stripe with four rows. In a last
stripe of fewer rows every sample is coded on its own, with its zero-coding context.

Reconstruction and output beats (frozen contract)
=================================================

A good record gives ``ceil(height/4) x width`` beats. Beats run column by column within
a stripe, stripes top to bottom. ``cf_data`` bits ``16r+15:16r`` hold row ``r`` of the
column (top row in the low bits). Rows past ``height`` are zero. ``cf_tag`` is the
record's tag on every beat, ``cf_last`` marks the last beat and ``cf_skipped`` is 0.

A coefficient is 16-bit two's complement with one fraction bit. Let ``L`` be the last
pass decoded (``passes-1``), ``pL`` its plane, and ``m(i)`` the decoded magnitude bit of
a sample at plane ``i``. The sample's lowest decoded plane ``ps`` is ``pL``, except when
pass ``L`` is an SP pass and the sample was not coded in it, where ``ps = pL+1``. With
``M = sum of m(i) x 2^(i+1) for ps <= i <= Mb-1``:

* ``M = 0``: the coefficient is 0;
* otherwise, with CONTROL.MIDPOINT = 1, it is ``+/-(M + 2^ps)``, and with
  CONTROL.MIDPOINT = 0 it is ``+/-M``; the sign is the decoded sign.

A sample that is not significant after pass ``L`` is 0. When ``L`` is an MR pass, plane
``pL`` of the samples that only the next CU pass would code was never decoded, so that bit
of the bank must not be used for them.

A record with no passes gives all-zero beats. A skipped record (failed header check or
bad in the engine) gives exactly one beat with ``cf_skipped`` = 1, ``cf_last`` = 1,
``cf_data`` = 0 and ``cf_tag`` = bits 15:0 of its header word.

Top ports
=========

=============== ===== ====== ==========================================================
port            dir   width  function
=============== ===== ====== ==========================================================
core_clk        in    1      core clock, 135 MHz
core_rst_n      in    1      core reset, active low, asynchronous assert
hclk            in    1      AHB clock, 50 MHz
hresetn         in    1      AHB reset, active low, released on an ``hclk`` edge
cs_valid        in    1      codestream word valid
cs_ready        out   1      codestream word accepted when both are high
cs_data         in    64     codestream word
cs_last         in    1      last word of a record
cf_valid        out   1      coefficient beat valid
cf_ready        in    1      beat accepted when both are high
cf_data         out   64     four coefficients of one stripe column
cf_tag          out   16     block tag
cf_last         out   1      last beat of the block
cf_skipped      out   1      the record was skipped
hsel            in    1      AHB slave select
haddr           in    5      AHB address (byte address, word aligned registers)
htrans          in    2      AHB transfer type
hwrite          in    1      AHB write
hsize           in    3      AHB size
hwdata          in    32     AHB write data
hready          in    1      AHB bus ready
hrdata          out   32     AHB read data
hreadyout       out   1      always 1: no wait states
hresp           out   1      always 0: OKAY
scan_en         in    1      scan shift enable
test_mode       in    1      test mode: reset synchronizers bypassed
scan_in         in    6      chains 0 to 3 run through ``u_engine0`` to ``u_engine3``
                             (chain c: engine0 c, engine1 c, engine2 c, engine3 c);
                             chain 4 holds the top's ``core_clk`` flops, chain 5 its
                             ``hclk`` flops
scan_out        out   6      chain outputs, tied low in the RTL until the flow stitches
=============== ===== ====== ==========================================================

Port latency without contention: 4 cycles from ``cs_`` to an engine's input register
(pin register, parser, repeater, engine input register) and 3 cycles from an engine's
output register to ``cf_`` (repeater, merge, pin register).

Engine ports (frozen contract)
==============================

==================== ===== ===== ================================================================
port                 dir   width function
==================== ===== ===== ================================================================
core_clk             in    1     core clock
core_rst_n           in    1     core reset, raw; the engine has its own synchronizer
in_valid             in    1     record word valid (no back-pressure: dispatch holds credits)
in_data              in    64    record word; on the header word, bit 63 carries
                                 CONTROL.MIDPOINT instead of the reserved bit
in_last              in    1     last word of the record
in_word_credit       out   1     one-cycle pulse: ``in_word_credit_count`` segment words freed
in_word_credit_count out   9     words freed (1 to 256)
in_slot_credit       out   1     one-cycle pulse: one record slot freed
out_valid            out   1     beat valid
out_data             out   64    beat data
out_tag              out   16    block tag
out_last             out   1     last beat of the block
out_skipped          out   1     skipped record
out_credit           in    1     one-cycle pulse: the merge has taken one beat
scan_en              in    1     scan shift enable
test_mode            in    1     test mode
scan_in              in    4     scan chain inputs
scan_out             out   4     scan chain outputs, tied low in the RTL
==================== ===== ===== ================================================================

Credits. An engine has 256 segment words and two record slots (one decoding, one
waiting). Dispatch starts with 256 word credits and 2 slot credits for each engine. It
sends a record only to an engine with at least ``ceil(bytes/8)`` word credits and one
slot credit, and takes them when it sends the header. The engine returns the words of a
record with one ``in_word_credit`` pulse when every pass of the block has ended (for a
bad record, when its skipped beat is sent), and the slot with ``in_slot_credit`` when the
block's last beat has been sent on ``out_``. A record with zero segment words returns no
word credit.

The engine sends beats on ``out_`` only while it holds an output credit. It starts with
4 (6 in release 1.3) and takes one for each beat, and each ``out_credit`` pulse returns
one. The merge holds a buffer of as many beats for each engine.

Engine
======

======================= ============================================================================
module                  function
======================= ============================================================================
t1_engine               partition top, reset synchronizer, wiring
t1_seg_writer           registers ``in_``, two record slots (header and pass table), length checks,
                        segment word writes, credits back to dispatch
t1_seg_store            segment SRAM, write port, read arbiter, three prefetch FIFOs of
                        ``PREFETCH_DEPTH`` words, and a byte window for each lane
t1_mq_lane              MQ lane: context formation, 19 context states, MQ decoder with run mode
t1_mq_decoder           MQ arithmetic decoder, one symbol per cycle
t1_raw_lane             raw lane (two instances): SP and MR passes on bypassed planes
t1_pass_seq             pass sequencer: passes to lanes, stripe wavefront, group summaries, drain start
t1_bank_store           four bank SRAMs and the lane-to-bank crossbar
t1_drain                reads finished columns, reconstructs coefficients, drives ``out_``
t1_sram_256x64          SRAM wrapper, read data captured at the pins
t1_sync                 two-flop synchronizer
t1_reset_sync           reset synchronizer, bypassed in test mode
t1_clock_gate           clock gate around sg13g2_slgcp_1
======================= ============================================================================

Bank store and packing (frozen contract)
----------------------------------------

Stripe ``s`` (rows ``4s`` to ``4s+3``, 0 to 15) lives in bank ``s mod 4`` at SRAM word
``64 x (s div 4) + w``:

* ``w`` = 0 to 15: flag word ``w``, columns ``4w`` to ``4w+3``. Sample (column ``4w+c``,
  row ``r``) has the four bits ``16c+4r+3:16c+4r`` = {coded, refined, sign, significant}
  (bit 0 significant, bit 1 sign with 1 negative, bit 2 refined at least once, bit 3
  coded in the current plane by an SP pass).
* ``w`` = 16 + 4q + g (q = 0 to 11, g = 0 to 3): plane word of plane ``q``, columns
  ``16g`` to ``16g+15``. Sample (column ``16g+c``, row ``r``) is bit ``4c+r``.

All writes go through the bit mask, so a pass writes its bits of a plane word without a
read. Pass 0 writes every flag word of the block in full and reads none. The coded bit is
set by SP for each sample that it codes and cleared by every CU pass. SP sets it on every
sample whose significance it decodes, whether or not the sample becomes significant, and a
CU pass clears it on every sample of the block, in the columns that it skips too. Plane
words below the last decoded plane keep an older block's bits, and the drain masks them.

Requesters: the MQ lane, raw lane 0, raw lane 1 and the drain each have one port. Each
bank serves one access a cycle; when two requesters want one bank, the MQ lane wins, then
raw lane 0, raw lane 1, the drain. The grant is given in the request cycle. The granted
access is then held for one cycle in a register beside its bank's SRAM, which drives every
SRAM input directly, because the crossbar and the wire along a pin channel leave no room for
the SRAM's setup in the same cycle at the slow corner. Read data is therefore valid three
cycles after the granted request (bank input register, SRAM, then the capture flop at its
pins). Each bank performs its accesses in the order of their grants, so a read granted in
any cycle after a write to the same word returns the written data. The register's request
and write bits are cleared by the engine's reset, so a bank performs no access after a
reset that was not granted after it.

Lane port to the bank store (each requester):

============= ===== ===== =====================================================
signal        dir   width meaning
============= ===== ===== =====================================================
bk_req        out   1     access request, held until granted
bk_we         out   1     write
bk_stripe     out   4     stripe
bk_word       out   6     word within the stripe (flag word 0-15, plane words 16-63)
bk_wdata      out   64    write data
bk_wmask      out   64    bit mask, 1 = write that bit
bk_gnt        in    1     granted this cycle
bk_rvalid     in    1     read data valid (three cycles after a granted read)
bk_rdata      in    64    read data
============= ===== ===== =====================================================

Segment store and byte windows (frozen contract)
------------------------------------------------

The segment store is one 256x64 SRAM used as a circular store of 2,048 bytes. The writer
stores a record's segment words from the word after the previous record's last one; a
record starts on a word boundary, so segment byte ``n`` of a record with base word ``B``
is at store byte ``(8B + n) mod 2048``. Writes win the SRAM over reads.

Each lane has a reader with a 4-byte window:

============== ===== ===== ==================================================================
signal         dir   width meaning
============== ===== ===== ==================================================================
seg_start      in    1     (from the sequencer) start a new segment; flushes the FIFO
seg_addr       in    11    store byte address of the segment's first byte
seg_len        in    12    segment length in bytes
win_valid      out   1     the window holds the next four bytes
win_bytes      out   32    next four bytes, first in bits 31:24; 0xFF past the segment end
win_consume    in    3     bytes to drop at this clock edge (0 to 4); only while win_valid
============== ===== ===== ==================================================================

The store's ports carry the three readers as packed arrays, index 0 for the MQ lane, 1 for
raw lane 0 and 2 for raw lane 1. ``win_valid`` and ``win_bytes`` are register outputs, so
a lane may use them at once. ``seg_start`` takes effect at its clock edge: ``win_valid`` is
low in the next cycle, and a window that was valid before is dropped together with any read
still in flight for that reader. The sequencer therefore raises ``seg_start`` no later than
the lane's ``cmd_valid``, so that the lane never sees a byte of the previous segment. With
``seg_start`` high in cycle 0 and no competing writes, ``win_valid`` rises in cycle 6 at the
earliest. Past the segment end the window fills with 0xFF without a read, so for a segment
of length zero ``win_valid`` rises in cycle 2. A window refills by up to four bytes a
cycle while its FIFO holds data, so a lane can take up to four bytes every cycle in bursts
and two bytes every cycle for as long as the SRAM is not taken by writes.

Each reader fetches the words of its segment in order into its prefetch FIFO of
``PREFETCH_DEPTH`` words (a parameter of ``t1_seg_store``, 4 by default) and asks for a
word only while the FIFO has room for it and for the reads in flight. One round-robin
arbiter gives the SRAM to one reader a cycle when the writer does not use it.
The default of 4 is the allowed depth nearest the first estimate of 16,000 cells per engine, and the
workload takes no more cycles per 64x64 block with it than with a depth of 8.

Writer to segment store
-----------------------

The writer drives the store's write port from registers. The store performs every write in
the cycle it is presented, because writes win the SRAM and the record input has no
back-pressure.

============== ===== ===== ==================================================================
signal         dir   width meaning
============== ===== ===== ==================================================================
wr_valid       in    1     write ``wr_data`` to store word ``wr_addr`` at this clock edge
wr_addr        in    8     store word
wr_data        in    64    segment word, byte ``n`` of the word in bits ``8n+7:8n``
============== ===== ===== ==================================================================

Segment word ``i`` of a record with base word ``B`` goes to word ``(B + i) mod 256``. The
writer's write pointer starts at 0 after reset and advances by ``ceil(bytes/8)`` at each
header word, for good and bad records alike, so it stays in step with the word credits that
dispatch takes. A record becomes ready for the sequencer three cycles after its last word
enters the writer's input register, which is after its last segment write.

Pass sequencer and lanes (frozen contract)
------------------------------------------

The sequencer starts each pass on its lane: the MQ lane takes passes 0 to 9 and every
cleanup pass, raw lane 0 the raw SP passes and raw lane 1 the raw MR passes. Lane command:

============== ===== ===== ==================================================================
signal         dir   width meaning
============== ===== ===== ==================================================================
cmd_valid      in    1     start a pass
cmd_ready      out   1     lane is idle
cmd_type       in    2     0 CU, 1 SP, 2 MR
cmd_plane      in    4     bit plane
cmd_first      in    1     pass 0 of a block: read no flags, write every flag word
cmd_width      in    7     block width
cmd_height     in    7     block height
cmd_orient     in    2     sub-band orientation
stripe_req     out   1     the lane wants to enter ``stripe_idx``
stripe_idx     out   4     stripe
stripe_gnt     in    1     entry allowed
stripe_done    out   1     one-cycle pulse: every write of the stripe has been granted
sum_bits       in    64    group summaries, bit ``4s+g``: stripe ``s``, columns ``16g`` to ``16g+15``
sig_set        out   1     one-cycle pulse: a sample became significant
sig_set_idx    out   6     its summary bit
pass_done      out   1     one-cycle pulse: the pass has ended
============== ===== ===== ==================================================================

Wavefront rule: pass ``p`` may enter stripe ``s`` only when pass ``p-1`` has written
back all of stripe ``s`` and pass ``p`` has left stripe ``s-1``. The drain follows the last
pass by the same rule. Pass 0 of the next block starts when every pass of the current
block has ended, and enters stripe ``s`` only after the drain has read stripe ``s``. The
group summaries are cleared when pass 0 of a block starts.

Skips: SP skips a 16-column group when that group, its two neighbours and the same three
groups of the stripe above hold no significant sample. MR skips a group that holds no
significant sample. CU skips no column that holds an uncoded sample.

Each lane keeps the significance and sign of the bottom row of the stripe that it has just
finished in its own 64-entry line buffer, and reads the row above from there. In stripe 0
the row above counts as insignificant.

Handshakes. A lane holds ``stripe_req`` until ``stripe_gnt`` is high in the same cycle, and
requests the next stripe only in the cycle after its ``stripe_done``. ``stripe_done``
therefore always refers to the stripe last granted. ``pass_done`` follows the last
``stripe_done`` by one cycle, and ``cmd_ready`` is high from that cycle on. A lane gives at
most one ``sig_set`` a cycle, which covers every sample of one column that became
significant. The lanes add their own new samples to their skip decisions, so ``sum_bits``
may lag a lane's ``sig_set`` by a few cycles. ``sum_bits`` must hold every ``sig_set`` of
the earlier passes of a stripe before that stripe is granted. A summary bit set by a later
pass on the stripe above only makes a lane visit a group that it could have skipped.

The raw lanes keep only significance in their line buffers, because raw coding has no sign
context. A raw lane writes a flag word only where it changes a bit, and a plane word only
where it coded or refined a sample, through the bit mask in both cases. Each raw lane is built
for its one pass type by the parameter ``PASS_TYPE`` of ``t1_raw_lane`` (1 SP for raw lane 0,
2 MR for raw lane 1), so that neither holds the logic of the other pass.

MQ decoder
----------

The MQ lane decodes one symbol a cycle with ``t1_mq_decoder``, which follows the decoder
of T.800 C.3. Its symbol loop is the 16-bit code register (the high half of the
standard's C register) and the 16-bit interval, compared and renormalized against the Qe
and LPS shift of the lane's step registers in one cycle. Behind the code register lies a
48-bit bit stream, fed by the byte preparation one chunk of up to 16 bits a cycle from the
lane's four-byte window (*Segment store and byte windows*). The first chunk of a pass takes
the first byte alone, behind a leading 0 bit that INITDEC's C register holds above it.
Every later chunk takes two bytes, or one where the second is a marker. INITDEC loads the
code register once the stream holds 32 bits, and the decoder decides while the stream
holds 16 bits or more, which covers the longest LPS shift. Waiting for window data is the
lane's only wait. Each byte is classified by the byte before it:

======================== ===================================================================
byte after 0xFF          what the decoder does
======================== ===================================================================
0x00 to 0x7F             takes its low seven bits
0x80 to 0x8F             takes its low seven bits; its bit 7 is a carry into the 0xFF before
                         it (see *Carries*)
0x90 and above           a marker: the 0xFF gives its eight bits, and the decoder feeds 1 bits
                         from then on for the rest of the pass, without taking another byte
======================== ===================================================================

After any other byte, the next byte gives all eight bits. Past the end of the segment the
window holds 0xFF, so a 0xFF there or at the segment's last byte is followed by a marker.
The encoder writes a byte of 0x80 to 0x8F after 0xFF when a carry reaches the bit that it
stuffed there, so such carries occur in valid segments as well as in damaged ones.

Carries
~~~~~~~

The standard's BYTEIN adds a byte that follows 0xFF as ``B << 9``, so its bit 7 lands on
the last bit of the 0xFF. BYTEIN takes that byte only when the renormalization needs its
first bit, which is when every bit of the 0xFF is already in the code register. The carry
therefore adds one to the code register at that moment, and rolls through the 0xFF and
any bits before it that are ones, modulo 2^16; the bits that have left the register are
gone. Every decision before that shift sees the code register without the carry, and every
decision after it sees the carry.

Release 1.0.1 (``t1_engine``, ``t1_engine_eco``) adds the carry into the bytes in the byte
preparation, into the 0xFF and the byte before it, when the window shows the 0x80 to 0x8F
byte two bytes ahead. This differs from the standard in two ways. A chain such as 0xFF,
0x7F, 0xFF, 0x80 carries further back than the window sees, and the carry is lost. And
even a carry that the window does see enters the code register with the byte before the
0xFF, eight or more bits early, so that the decisions in between see a code register one
greater than the standard's, and differ whenever the standard's equals Qe - 1.

Release 1.1 (``t1_engine_eco2``) adds the carry where and when the standard does:

* Byte preparation. A byte 0x80 to 0x8F after 0xFF gives its low seven bits and a carry
  mark on the first of them. No carry is added into any byte, with one exception: when
  the first byte of the pass is 0xFF and the second is 0x80 to 0x8F, INITDEC itself adds
  the carry before the first decision, so the first chunk holds 0x00 behind a leading 1,
  and the second byte gets no mark. The preparation reads the window's first two bytes
  only. Bytes three and four are no longer read, since no carry needs look-ahead.
* Marks. The decoder counts the bits that enter the stream in a pass (modulo 64) and
  keeps each mark as the count of its marked bit, in a queue of four, oldest first. A
  mark's depth below the head of the stream is its count less the bits entered, plus the
  bits in the stream. Two marks lie at least 15 bits apart (the seven bits of the marked
  byte and the eight of the next 0xFF), and a marked byte enters the stream whole with its
  chunk, so the stream holds three marks at most and a fourth joins with a chunk. The
  earliest possible mark has bit count 17 (the 18th bit of the pass, behind the leading
  bit, a normal byte and a 0xFF), so no mark lies within the 16 bits that INITDEC loads,
  and such a mark lies one bit deep after it. The RTL asserts both bounds.
* Code register. The code register is formed as before from the branch taken, and a
  renormalization by ``s`` bits (the LPS shift, or one or two in the MPS branch) that
  shifts in the oldest mark, which lies ``d`` bits deep with ``d < s``, adds
  ``2^(s - d)``, modulo 2^16. That is the standard's one at the last bit of the 0xFF,
  which now lies ``s - d`` bits up in the renormalized register. The mark then leaves the
  queue. Each branch forms its addend from the step registers and the mark alone (the MPS
  branch adds 2 or 4), and the comparison only picks one, so the comparison and the
  decision keep their depth. A chain of any length is resolved, because the carry is an
  addition to the code register as in the standard, not to the bytes.
* Stall. None: the lane takes no extra cycle for a carry, and the byte preparation never
  waits for the queue.
* INITDEC of a new pass clears the chunk, the stream, the bit count, the queue, the
  flags after 0xFF and after a marker, and the flag that spares the second byte its mark,
  and sets the first-byte flag, in the cycle that takes the lane command. The sequencer
  raises ``seg_start`` in that cycle too, and only to an idle lane, so no byte of the new
  segment reaches the decoder before it.
* A marker right after a carry (0xFF, 0x85, 0xFF, 0x95) keeps the mark of 0x85; the 1 bits
  that follow the marker carry none.

Cost: no cycle. The one-byte first chunk costs a cycle a pass as in release 1.0.1. The
added carry is an addition of a power of two at the end of the code register's logic,
whose setup slack at the slow corner was about 1.6 ns in release 1.0.1's kit-update
sign-off (run 20). The plain next value of the code register stays a net of its
own (a ``keep``), so that the released layout's logic for it serves the functional ECO
unchanged. The change adds 40 registers: the six-bit bit count, four six-bit marks, the
queue's pointers and count, two chunk mark bits and the flag after the first byte.

Writer to sequencer (frozen contract)
-------------------------------------

The writer holds two record slots. A slot becomes ready once its last word is in; records
are taken in arrival order.

============== ===== ===== ==================================================================
signal         dir   width meaning
============== ===== ===== ==================================================================
rec_valid      out   1     the oldest untaken slot holds a whole record
rec_bad        out   1     the record failed the engine's check
rec_tag        out   16    header fields of that record
rec_width      out   7
rec_height     out   7
rec_orient     out   2
rec_planes     out   4
rec_passes     out   6
rec_midpoint   out   1     CONTROL.MIDPOINT, from bit 63 of the header word
rec_base       out   8     store word of segment byte 0
rec_take       in    1     one-cycle pulse: the sequencer starts this record
plen_idx       in    6     pass index into the table of the record last taken
plen           out   12    its length in bytes, valid in the same cycle
seg_release    in    1     one-cycle pulse: every pass of the oldest record has ended
slot_release   in    1     one-cycle pulse: the oldest record's last beat has left
============== ===== ===== ==================================================================

On ``seg_release`` the writer sends that record's ``in_word_credit`` (if it has segment
words), and on ``slot_release`` its ``in_slot_credit``. For a bad record the sequencer
gives both pulses once the drain has sent the skipped beat.

Top
===

======================= ============================================================================
module                  function
======================= ============================================================================
hinterland_t1           top: four engines, reset synchronizers, input stage, parser, dispatch, merge,
                        registers
t1_input_stage          ``cs_`` pin registers, header check, registered ``cs_ready``, two-entry
                        skid buffer
t1_parser               record boundaries by ``cs_last``, engine choice
t1_dispatch             credits for each engine, repeater toward the engines, order queue writes
t1_order_queue          engine number or skipped tag of each record in order, depth 8
t1_merge                repeater and beat buffer for each engine, in-order merge, ``cf_`` pin
                        registers, output credits, record events for the counters
t1_top_beat_buffer      beat buffer of one engine (4 places, 6 in release 1.3), its oldest beat in a register of its own
t1_ahb_regs             AHB-Lite slave and register file on ``hclk``
t1_cfg_cdc              CONTROL toward ``core_clk``, counters and core state back, toggle handshakes
======================= ============================================================================

Every word on ``cs_`` passes three registers of the top (pin register, parser, repeater)
before the engine's input register, and every beat passes three (repeater, head of the
beat buffer, ``cf_`` pin register) after the engine's output register. Without contention
these give the port latencies of 4 and 3 cycles.

Dispatch
--------

The parser holds each header word until it can go. A good record needs an engine that
CONTROL.ENGINE_EN enables and that holds at least ``ceil(bytes/8)`` word credits and one
slot credit. Among those, dispatch takes the lowest-numbered engine that has no block in
progress (2 slot credits and 256 word credits), and otherwise the lowest-numbered one. A
record that fails the header check needs no engine. Either kind also needs a free entry in
the order queue. Until all that it needs is free, the header waits at the parser and
``cs_`` stalls, so a record that arrives while every engine is busy is taken as soon as an
engine returns its credits. Dispatch takes the credits and pushes the order queue entry
(engine number, or skipped flag and tag) when the header leaves the parser, and forwards
the rest of the record to the same engine without a further check. A failed record is
consumed up to ``cs_last`` and not forwarded. On the header word toward the engine, bit 63
carries CONTROL.MIDPOINT as it stands when the header leaves the parser.

Dispatch subtracts a record's credits in the cycle after its header leaves, from
registers, and the parser holds any header during that cycle. A header that directly
follows a good header therefore waits one cycle, which costs throughput only on records of
one word. Returned credits (``in_word_credit``, ``in_slot_credit``) pass a register before
they are added. Order queue entries are counted the same way, so that the dispatch
decision never waits for a signal from the south strip.

The credit compare runs one cycle ahead of the decision. The input stage checks every
word as a header when it leaves the pin register, and the result and the record's
``ceil(bytes/8)`` travel with the word through the skid buffer. In each cycle, dispatch
applies the rule above to the credits that its registers will hold in the next cycle and
to the need of the word that the parser will hold then, and registers for each engine
whether it can take that word and whether it has no block in progress. The parser's
choice then starts from these eight registers. The outcome is exactly that of the rule
applied to the credits as they stand, except that ENGINE_EN enters the compare one cycle
after the core's copy of CONTROL takes a new value, which is well before
STATUS.CONFIG_BUSY can read 0.

Merge
-----

The merge takes the order queue's entries in order. For an engine entry it sends that
engine's beats from its buffer until the beat with ``out_last``. For a skipped entry it
sends one beat with ``cf_skipped`` = 1, ``cf_last`` = 1, ``cf_data`` = 0 and the entry's
tag. Beats of engines that finish out of order wait in their buffers. A full buffer stops
its engine, which holds no output credit, and the other engines go on. Each beat taken
from a buffer returns one ``out_credit`` pulse through a register. Records therefore leave
on ``cf_`` in exactly the order in which their headers were accepted on ``cs_``. The merge
reports every record whose last beat leaves on ``cf_``, and whether it was skipped, to the
counters SKIPPED and BLOCKS.

Each beat buffer keeps its oldest beat in a head register and the three beats behind it in
a ring, four places in all (five behind it and six in all in release 1.3). A beat that arrives at an empty buffer goes straight into the
head, so the buffer adds no cycle. The merge holds the current engine one-hot, with no bit
set for a skipped entry, and selects among the four heads by one level of AND-OR into the
``cf_`` pin registers. The spare fourth cycle of the output latency is not used.

Registers (hclk)
----------------

======== ========== ==== ============ ================================================================
address  name       type reset        fields
======== ========== ==== ============ ================================================================
0x00     ID         RO   0x4854_0001  block identification
0x04     CONTROL    RW   0x0000_00F1  bit 0 MIDPOINT: midpoint reconstruction; bits 7:4 ENGINE_EN:
                                      engines that dispatch may use (0 stops dispatch of good records)
0x08     STATUS     RO   0x0000_0003  bit 0 CORE_DOWN: the core is in reset or has not yet fetched
                                      CONTROL since it left reset; bit 1 CONFIG_BUSY: a CONTROL value
                                      is still on its way to the core
0x0C     SKIPPED    RO   0            skipped records sent since the last reset of either domain,
                                      wraps at 2^32
0x10     BLOCKS     RO   0            records, skipped ones included, whose last beat has left on
                                      ``cf_`` since the last reset of either domain, wraps at 2^32
======== ========== ==== ============ ================================================================

Other addresses read 0 and ignore writes. Only word (32-bit) transfers write; a write of
another size is ignored. Every transfer completes with no wait state and OKAY. A read of
CONTROL in the cycle after a word write of CONTROL returns the written value.

Clocks, resets and crossings
============================

Each engine has its own reset synchronizer on ``core_rst_n`` (asynchronous assert,
release after two ``core_clk`` edges), and the top has one for its core logic. That
synchronizer resets the ``core_clk`` side of the configuration fetch and feeds two reset
registers, one for the north strip (input stage, parser, dispatch) and one for the south
strip (order queue, merge). Each of these is a flop cleared by ``core_rst_n`` itself whose
D input is the synchronized reset, so assertion stays asynchronous, and the synchronizer's
long wire to each strip ends at a single flop with a full cycle to cross. They are
registers, not further synchronizers. The strips leave reset together, one ``core_clk``
edge after the synchronizer and the engines, so the core logic of the top is released
after three edges. Nothing reaches the strips in that cycle, because the engines hold no
record and no beat after a reset, and the fetch of CONTROL takes far longer, so the time
from the end of a core reset to ``cs_ready`` is unchanged. In ``test_mode`` both reset
registers are bypassed like the synchronizers. Registers that hold only data (repeater and
buffer data, tags, the route of the record in flight) have no reset.

The AHB slave is reset by ``hresetn`` directly. The copy of ``hresetn`` toward
``core_clk`` starts at a flop on ``hclk``, cleared by ``hresetn`` with its D input tied
high, so it falls with ``hresetn`` and rises on the first ``hclk`` edge after the release.
That flop passes a reset synchronizer on ``core_clk``, which resets the ``core_clk`` side
of the handshakes, and the record counters' synchronizer on ``core_clk`` is fed by
``core_rst_n`` and the same flop. Every path from ``hclk`` into ``core_clk`` therefore
starts at an ``hclk`` register and is bounded like the other crossings, while the
``hresetn`` pin reaches only ``hclk`` flops. The ``core_clk`` side leaves reset one
``hclk`` cycle and two ``core_clk`` edges after ``hresetn`` rises (28 to 32 ns, measured
at 135 and 50 MHz). In ``test_mode`` ``hresetn`` bypasses the flop and both
synchronizers.

CONTROL crosses to ``core_clk`` by a toggle handshake with the data held. Every write to
CONTROL, and the end of ``hresetn``, starts a transfer of the register's value. A write
that arrives while a transfer is in flight is sent when it ends. The counters and the
core's state cross back as snapshots, by a second toggle handshake that runs without a
pause. While the core is in reset, ``cs_ready`` and ``cf_valid`` are low. A core reset
empties the core's copy of CONTROL. After the core leaves reset it fetches CONTROL by a
level handshake, and ``cs_ready`` stays low until the fetched value is in place. The fetch
starts after the reset ends, so a CONTROL write made during a core reset reaches the core
before ``cs_ready`` rises. On ``core_rst_n`` both neighbours abandon any partial record or
block, and the first word accepted or sent afterwards starts a new one. Records that were
inside the block are dropped without a beat.

``hresetn`` alone returns the registers to their reset values, clears the record counters
and sends the reset value of CONTROL to the core. The core keeps decoding meanwhile, with
the CONTROL value it holds until the new one arrives. Both ends of each handshake restart
from 0. The ``hclk`` side may toggle its first request while the ``core_clk`` side is
still in reset, and that side takes the request when it leaves reset. The slave takes a
transfer in the first ``hclk`` cycle after ``hresetn`` rises.

The cycle counts at the ports for each reset, and the outcome wherever requests meet, are
in *hinterland-T1 interface*.

Throughput
==========

Each engine must finish a 64x64 block in 16,384 cycles for the block to reach one
coefficient a cycle, and the MQ lane sets the pace. The reference model's cycle report
counts MQ symbols and column visits for each block of the workload (*Reference
model*, "Cycle report"). On the workload it estimates at most 13,367 cycles
for a 64x64 block and 11,590 on average, and 101% of the budget on average for blocks of
64x8 samples or fewer, which two stripes cannot overlap. The bench's workload run
measures the figure that counts, ``FIGURE coefficients_per_cycle``, with the small blocks
reported beside it. The workload is every 24th code-block larger than 64x8 samples of a
1080p 4:2:2 frame in five decomposition levels, with Laplacian coefficients whose spread
falls with the level, each cut at 1.5 bits a sample, and the blocks of 64x8 samples or
fewer make the small-block workload. The figure is the mean over the workload, not a
bound for each code-block.

Raw lane rate
-------------

A raw lane decodes one column in every cycle of a run. A run is the unbroken stay of the
lane in its column state: it starts with the first column of a coded group and goes on
into the next group while that group is coded and its first flag word is already in the
lane's queue, so in a 64-column stripe with every group coded a run is the whole stripe
row. Between runs the lane spends cycles that take no column. Entering a stripe costs 5
cycles, because the lane asks for the stripe's first flag word only once the stripe is
granted, the request leaves from a register, the word returns three cycles after its
grant and passes the queue register, and the cycle that enters the run loads the word
without decoding a column. Leaving a stripe costs 5 more: the cycle that requests the
next stripe, the pass back through the group state after the last column, and three
cycles in which the last flag word and the last plane word are written back one after the
other. A 64x64 pass with every group coded therefore takes 1,185 cycles for 1,024
columns, even with every input ready.

``make -C tests/lane_rate peak`` checks the run rate on the raw lane unit bench
(``tb_raw_lane``), with eight 64x64 cases that its case generator makes with ``--peak``
and seed 1 (four SP, four MR, every group coded, whole segments). The byte window, the
bank and the stripe grants are ready in every cycle. A monitor bound to the lane asserts
that every cycle of a run takes a column and compares the columns taken with the
reference model's visits. ``make -C tests/lane_rate faults`` shows that the assertion
fails when the same cases run with 30% stalls.

The sustained rate comes from ``make -C tests/lane_rate workload``, which runs the bench's
workload run with the monitor bound to all eight raw lanes. A lane is busy in every cycle
between the one in which it accepts a pass command and the one in which ``cmd_ready`` is
high again, and each busy cycle falls in exactly one class of the table. The run fails
when a cycle falls in no class or in two, when the classes of a lane do not add up to its
busy cycles, or when the columns taken differ from the reference model's visits (64,654
SP and 56,014 MR columns on the workload case).

======================= ==================================================== ========= =======
class                   the lane                                             cycles    share
======================= ==================================================== ========= =======
taken                   decodes a column                                     120,668   48.62%
stripe grant            waits for its stripe, which an earlier pass has not  105,093   42.35%
                        yet written back
group start             waits for a run's first flag word, or enters the run 11,692    4.71%
stripe change           requests the next stripe, leaves the last group or   10,008    4.03%
                        writes back the last words of the stripe
group skip              skips a group with no coded sample                   567       0.23%
pass end                ends the pass                                        138       0.06%
write slot              holds a column whose flag or plane word must wait    15        0.01%
                        for the previous write-back
bits                    holds a column for want of eight bits in its buffer  0         0
flag read               holds a column whose right-hand flag word is still   0         0
                        being read
bank arbitration        waits on a bank request that another requester won   0         0
busy                                                                         248,181   100%
======================= ==================================================== ========= =======

The figures are summed over the eight lanes of the workload case:

================================================ ==========================================
figure                                           value
================================================ ==========================================
run rate, peak cases                             1.0000 columns a cycle
pass rate, peak cases                            0.8641 columns a cycle
sustained rate, workload case                    0.4862 columns a busy cycle (SP 0.5277,
                                                 MR 0.4457)
sustained rate without stripe grant cycles       0.8433 columns a cycle
sustained rate, small-block case                 0.2984 columns a busy cycle
================================================ ==========================================

The raw lanes spend most of their waiting on the wavefront, behind passes of the MQ lane,
which sets the pace. The run prints each figure as a ``FIGURE`` line
(``raw_lane_peak_columns_per_cycle``, ``raw_lane_sustained_columns_per_cycle`` and one
``raw_lane_stall_CLASS_cycles`` line for each class).

Verification
============

The self-checking testbench (``hinterland_t1_tb``) drives the top's ports only. It sends
the records of a case on ``cs_`` and compares every beat on ``cf_`` with the beats that the
reference model gives for that case. In every cycle it also checks the port rules of
*hinterland-T1 interface*: ``cf_data``, ``cf_tag``, ``cf_last`` and ``cf_skipped`` keep the
last beat between beats, ``cs_ready`` and ``cf_valid`` are low while the core is in reset,
``cf_valid`` never falls before its beat is taken, and ``hreadyout`` and ``hresp`` read 1
and 0. A watchdog and a progress limit end a run that hangs. The engine's sign-off runs the
same bench, with ``u_engine0`` as the engine under test. You choose a run with ``+test=``:

========================================= ===============================================================
run                                       what it covers
========================================= ===============================================================
basic                                     the basic case with CONTROL at its reset value, on all engines
basic_nomid                               MIDPOINT = 0 on engine 3 alone, with the core leaving reset
                                          before ``hresetn``
workload                                  the workload and the small-block workload at full rate, which
                                          give ``FIGURE coefficients_per_cycle`` and
                                          ``FIGURE small_block_coefficients_per_cycle``
backpressure +seed=3                      three cases with gaps on ``cs_`` and back-pressure on ``cf_``
errors +seed=5                            records that fail the header check or the engine's check, then
                                          raw refinement passes that wait for a bank, on engine 2
corners                                   corner-case block shapes and pass counts on engine 1
same_engine                               ENGINE_EN = 0 stopping dispatch at a good header, every record
                                          on engine 0, MIDPOINT changed between records that one
                                          engine holds, then the lane_stall case on engine 0
registers                                 reset values and every access rule of the registers, decoding
                                          in ``test_mode``, and BLOCKS read while records leave
reset_core                                two core resets in mid-record and mid-block, CONTROL written
                                          during the reset, and a word offered before the release
reset_ahb                                 ``hresetn`` in mid-traffic with a transfer in the first cycle
                                          after it, a 20 us ``hresetn`` while records leave the parser,
                                          the counters cleared, and the counters' release
stream +case=workload_small +control=41   the small-block workload on engine 2 alone
stream +case=corners +control=81          the corner cases on engine 3 alone
========================================= ===============================================================

The bench of release 1.1, in the patched copy of *Functional ECO*, adds the run
``carry``: twelve records, six of them with damaged MQ segments whose carries reach the
MQ lane of every engine while the other engines decode, sent at full rate and again with
gaps and back-pressure. Its sign-off configurations list it in place of ``stream
+case=corners +control=81``, since sign-off takes twelve runs at most. The corner cases
still run on engine 1 in ``corners``, but not on engine 3 alone.

The counters' release is checked at the end of the reset_ahb run. The bench holds one
skipped beat on ``cf_``, releases ``hresetn`` and takes the beat at the last ``core_clk``
edge before the next ``hclk`` rising edge, where the copy of ``hresetn`` toward
``core_clk`` rises. The counters' synchronizer holds them in reset for two more
``core_clk`` edges, so neither SKIPPED nor BLOCKS may count that record, and both must
count the next one.

Mutant survivors
----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level. In
run 15, 3 of 30 and 6 of 20 survived at the engine, and 4 of 30 and 1 of 20 at the top.
The check of the counters' release catches top mutant 23, which releases the counters
without their synchronizer. The lane_stall case, which the same_engine run sends after the
MIDPOINT change and which run 15 did not have, catches engine mutants 15 and 101. A run of
the engine's bench and mutant checks alone with that case (``signoff run`` with ``--only
bench,mutants``) leaves 2 of 30 and 5 of 20. The others are listed below. A mutant that
cannot be seen changes no output at the ports in any cycle, for any input. One that is not
reached can change a beat, but only under a timing that no committed case produces. These
reasons come from reading the mutated line and what it drives, and none of them was proved.

Mutants 15 and 101 change a beat only when a lane stalls in mid-stripe. The MQ lane wins
every bank, and the prefetch otherwise keeps ahead of the decoding, so the lanes stall there
only when their byte window runs dry. The lane_stall case makes them run dry. Each of its
six groups sends a 16x16 block, a record that fails the header check and a 2x2 block padded
to 1,400 bytes, all to engine 0. The parser drops the failed record one word a cycle while
the block decodes, and then the 175 segment words of the padded record take the segment
store in every cycle. The length of the failed record places that burst a few cycles after a
chosen pass of the block starts, when the lane's prefetch holds a word or less, so the lane
stalls in a lower stripe. Four groups aim at raw lane 0 in an SP pass, at a column whose
row above differs from the next one's (mutant 101). Two groups aim at the MQ lane in an SP
pass, after it has entered a column below a negative sample (mutant 15). In the run above,
mutant 101 changed beats of the first group's block and mutant 15 of the fifth's. The
lengths were found by running a copy of the RTL with each mutant applied by hand, which is
not kept, and each group caught its mutant there when sent alone. They hold for the present
cycle timing of the engine, and a change to the prefetch, the sequencer or the lanes can
move the bursts away from these passes.

Mutant 110 is still not reached. A probe in that copy saw the MQ lane's scan reach a word
whose read was still in flight only where it enters a stripe at a later group, past a group
that it skips. In every case tried, the queue entry that the word reuses then held an
earlier word with no flag set, like the word being read, so the stale bits matched.

====== ====== =================================================== ====================================================
level  mutant change                                              why the bench does not catch it
====== ====== =================================================== ====================================================
engine 4      sequencer ``slot_release`` loses its reset          cannot be seen: it is loaded from the drain's done
                                                                  pulse at every edge, which is 0 in reset, so it is
                                                                  0 before the writer leaves reset
engine 12     first stage of the engine's reset synchronizer      cannot be seen: the engine leaves reset one
              stuck at 1                                          ``core_clk`` edge early, and the top's strips, which
                                                                  leave reset later still, send it nothing before
top    21     engine 3's reset synchronizer output loses its      cannot be seen: the engine's reset then asserts at
              reset                                               the next ``core_clk`` edge instead of at once; the
                                                                  strips are in reset by then, and every SRAM word is
                                                                  written before a block reads it
engine 98     raw lane 0 clears its new groups in every cycle     cannot be seen: the group summaries hold each new
              without a new sample                                sample from the same cycle on, so every skip
                                                                  decision stays the same
top    107    engine 1's raw lane 0 takes its new groups as those cannot be seen: the new groups last one cycle, and
              of the stripe above in every cycle but the          the summaries hold each new sample from the next
              stripe's end                                        cycle on; the current stripe's groups are already
                                                                  counted as its own; the stripe above's groups reach
                                                                  the summaries two cycles after its last column, at
                                                                  least two cycles before the next stripe's first
                                                                  skip decision
engine 100    raw lane 1 reloads its pending flag word while it   cannot be seen: a raw refinement pass writes only
              stalls                                              the refined bit, which only the MQ refinement passes
                                                                  2, 5 and 8 read, and they have left every stripe
                                                                  before a raw pass enters it
engine 104    MQ lane loads a window column outside the scan      cannot be seen: the load happens only between
              steps                                               stripes and passes, and the window is reset and
                                                                  loaded again before the next step
engine 107    the writer writes entry 33 of the pass table from   cannot be seen: entry 33 is read only for a record of
              every pass-length word                              34 passes, whose last pass-length word writes it
                                                                  last with its own value
top    28     engine 3's MQ lane takes group 0 as open when it    cannot be seen: a jump onto column 0 follows only a
              decides a jump                                      stripe's entry, which picks the first open group,
                                                                  and no group closes while the scan is in its stripe
top    9      engine 3's segment store arbiter keeps a fixed      cannot be seen as a beat: every lane still gets its
              order instead of round robin                        bytes, so only cycle counts change, and the
                                                                  specification gives no cycle bound for one engine
engine 110    MQ lane takes the second queued flag word before    not reached: the window changes only when the scan
              its read returns                                    reaches a word whose read is still in flight and
                                                                  the stale entry holds other bits
====== ====== =================================================== ====================================================

The release 1.1 levels draw their mutants from the patched copy. The draw comes from each
expression's text, so most survivors there are those above under the same change and
another number. At the engine they are 5 (4 above), 12, 98, 100, 105 (104 above) and 108,
and at the top 9, 21, 28 and 108 (107 above). Engine mutant 108 makes the writer store
entries 30 to 33 of the pass table from every pass-length word, and it cannot be seen for
the reason of engine mutant 107: those entries are read only for a record of 31 to 34
passes, whose last pass-length word writes them last. Engine mutant 95 is new in that draw.

====== ====== =================================================== ====================================================
level  mutant change                                              why the bench does not catch it
====== ====== =================================================== ====================================================
engine 95     the drain sets ``group_waiting`` at every granted   cannot be seen: the flag is read only in
              plane-word read, not only at a group's last word    ``FRONT_FLAGS``, and the front leaves
                                                                  ``FRONT_PLANES`` only by the grant of the group's
                                                                  last word, which sets the flag in both versions
====== ====== =================================================== ====================================================

The reasons for engine mutant 95 and top mutants 28 and 108 of the release 1.1 draw are
proved. ``make prove-survivors`` reads the patched copy and takes about three minutes on
one solver thread. For each mutant it builds a miter of the unit (the drain, the MQ lane
or raw lane 0, which takes the SP passes) and a copy with the mutated line. Both copies share their
inputs, start in reset from one power-up state, and a k-induction proof (SymbiYosys with
z3) shows that every output and every register that the mutation leaves alone are equal
in every cycle. The drain's ``group_waiting`` may differ only in ``FRONT_PLANES``, and the
raw lane's ``new_groups_above`` only within the stripe's own new groups or the summaries
of the stripe above, and the proof checks these invariants too. The drain proof assumes
nothing of its inputs. The lane proofs assume only what the engine and the top give:

* the sequencer clears the summaries only when it issues a block's first pass, with every
  lane idle, so no summary bit clears while the lane is busy;
* the sequencer sets the summary bit of a group that the raw lane reports at the next
  edge;
* the top's input stage passes only blocks of 1 to 64 columns and at most 64 rows.

Each proof also runs a fault of the same signal, which must change an output of the unit
within 12 cycles, so a miter that compares nothing fails the target. The faults are not
from the draw, since no draw holds a caught mutant of these signals:

========================= ============================================== ================ ============================
proof                     fault                                          miter            bench on the patched copy
========================= ============================================== ================ ============================
``drain_group_waiting``   the group's last word leaves ``group_waiting`` changed output,   12 of 12 runs fail
                          clear                                          step 5
``mq_crossing_skip``      ``scan_open[0]`` stuck at 0 in the crossing    changed output,   12 of 12 runs fail
                          skip                                           step 7
``raw_new_groups_above``  ``new_groups_above`` takes every group at a    changed bank     every run passes
                          stripe's end                                   request, step 7
========================= ============================================== ================ ============================

The bench catches no mutant of ``new_groups_above``. With the register stuck at 0 or
taking every group, every run passes, because the summaries hold the stripe above's
groups before any skip decision reads them, and extra groups only cost cycles. The raw
lane's fault is therefore seen only at the unit's bank requests. ``make
prove-drain_group_waiting``, ``prove-mq_crossing_skip`` and ``prove-raw_new_groups_above``
run one proof each and keep the miter and the solver's logs in ``build/proofs``. The other
reasons in the tables above, that of engine mutant 98 on the same line as top mutant 108
among them, still rest on reading the RTL.

Floorplan
=========

The top places the four engines west to east in one row, all R0, between a north strip
with the input stage, parser and dispatch in its middle and a south strip with the merge
in its middle, beside a west column with the AHB slave and the clock entry. Each engine
stands its five SRAMs in a column on its west side, in facing pairs that share a pin
channel, takes ``in_`` on its north edge and drives ``out_`` on its south edge. The sizes
and margins, derived from the first synthesis at 53% utilization of the partition, are in
*Floorplan*.

Power grid
==========

The engine's grid has Metal1 rails under TopMetal1 straps, and Metal5 straps across every
SRAM's Metal4 supply pins. Its supply pins are the TopMetal1 straps. The top has its own
TopMetal1 straps in the strips and the west column and TopMetal2 straps over the whole
die, which land on the engines' TopMetal1 pins. The static IR drop limit of 3% at 1.2 V
is shared as 1.5% in each engine and 1.5% in the top.

Scan
====

Every flop except the first stage of a synchronizer is on a chain. An engine has four
chains. At the top, chains 0 to 3 pass through ``u_engine0`` to ``u_engine3`` in that
order, chain 4 holds the top's ``core_clk`` flops and chain 5 its ``hclk`` flops. Every
clock gate is an sg13g2_slgcp_1, either inside a ``t1_clock_gate`` of the RTL or inferred
by synthesis for a register group of four bits or more with an enable, and its test
enable takes ``scan_en``. In ``test_mode``
the reset synchronizers and the strip reset registers are bypassed, so the tester holds
the resets at the pins. Shift runs both clocks at 25 MHz with ``scan_en`` and
``test_mode`` at 1.

RTL freeze
==========

The RTL is frozen. Its last change registers each bank's SRAM inputs beside the SRAM,
because the routed engine missed setup into the SRAM pins at sign-off. From the freeze
on, an RTL change needs a reason from a report, a review finding or a failing test, and
its run record names that reason.

The outlines follow from the frozen RTL and are fixed in the floorplan settings, so that
a netlist that no longer fits stops the floorplan stage instead of moving the outline.

========== ============================ ============================ =======================
level      core                         die                          rule
========== ============================ ============================ =======================
t1_engine  1,539.36 x 1,447.74 um       1,548.96 x 1,462.86 um       cells and SRAMs at 53%
top        6,421.92 x 1,598.94 um       6,441.12 x 1,618.26 um       four engines, 3.98:1
========== ============================ ============================ =======================

*Floorplan* gives how each figure is derived.

The planned sizes are those of the frozen RTL. The first estimates, 16,000 cells for an
engine and 12,000 for the top's own logic, were set before the RTL and are replaced here.

========== ===================== =========================================================
level      planned size          frozen RTL, synthesis
========== ===================== =========================================================
t1_engine  about 34,500 cells    34,546 standard cells and 5 SRAMs (34,551 instances)
top        about 6,200 cells     6,224 standard cells, and 4 engines (6,228 instances)
========== ===================== =========================================================

Sign-off's size check counts the standard cells alone. Synthesis reports the instances,
macros included. Both figures come from the synthesis that every run since the freeze
repeats, last in run 15.

Kit-update ECO
==============

The kit update is taken by an ECO on the frozen routed layout of each level, and the ECO
writes a layout of its own for each level. The ECO's sign-off compares its ports, pins,
outline and logic with the frozen design. Three rules of the update are checked by
``make check-eco`` instead, on the DEF of both layouts:

======== ===================================================================================
check    rule
======== ===================================================================================
banned   no instance of sg13g2_buf_16, sg13g2_inv_16, sg13g2_mux4_1 or sg13g2_dlygate4sd1_1
changed  fewer than 5% of the standard-cell instances changed, counted as given below
fixed    every SRAM of the engine and every engine at the top keeps its name, master,
         location, orientation and placement status, and the die area and every pin's
         shapes, layers and placement status stay as they are
======== ===================================================================================

You run the checks for one level with ``make check-eco ECO_LEVEL=t1_engine`` or
``ECO_LEVEL=hinterland_t1``. They compare ``build/flow/LEVEL/final.def`` with
``build/flow/LEVEL_eco/final.def``, and ``ECO_FROZEN_DEF`` and ``ECO_DEF`` can point
elsewhere. Each check prints one verdict line, such as ``eco check: changed t1_engine:
... PASS``. Every entry of the COMPONENTS and PINS sections must parse and each section
must hold the number of entries that it declares, or the check fails.

Changed instances
-----------------

Instances are matched by name. The base is the number of standard-cell instances in the
frozen layout, without fill and decap cells (sg13g2_fill_* and sg13g2_decap_*, which are
of class CORE SPACER in the cell library). The cell library has no tap cell and the layouts
place none, so no other cell is left out. Antenna diodes and tie cells count.

Each standard-cell instance of either layout that is not a fill or decap cell counts once
as changed, in the first of these kinds that fits it:

* Added, when its name is only in the ECO layout.
* Removed, when its name is only in the frozen layout.
* Resized, when its master differs, whether or not it has also moved.
* Moved, when its location or orientation differs.

A change of placement status alone is not counted. A banned cell's replacement is not
counted. It is the instance of the same name whose frozen master is banned and whose new
master is allowed. A replacement that has also moved is still a replacement, because a cell
of another width may have to shift in its row to be legal, and the check reports how many
did. Neighbours that the replacement pushes aside count as moved. A banned cell that is
removed or split into cells of new names counts as removed, and its new cells count as
added. A banned master changed to another banned master counts as resized.

A level passes when the changed instances are fewer than 5% of the base. In the frozen
layouts of run 18, from which the ECO starts, the base and the first count that fails are:

============== ===================== ========== ========== ============
level          standard cells (base) fill cells fails from banned cells
============== ===================== ========== ========== ============
t1_engine      46,708                73,777     2,336      146
hinterland_t1  14,272                55,110     714        329
============== ===================== ========== ========== ============

Fault cases
-----------

``make check-eco-fault`` runs all three checks on copies of each level's frozen layout that
``tests/eco/make_fault.py`` alters. The target fails when any check gives another verdict
than the one below.

=========== ==================================================== ====== ======= =====
copy        change                                               banned changed fixed
=========== ==================================================== ====== ======= =====
self        none, the frozen layout itself                       FAIL   PASS    PASS
replaced    every banned cell replaced and every other one moved PASS   PASS    PASS
reflowed    every component and pin entry split over lines       FAIL   PASS    PASS
cells-under one cell fewer than 5% of the base moved by a site   FAIL   PASS    PASS
cells-at    the fewest cells that reach 5% moved by a site       FAIL   FAIL    PASS
cells-over  one cell more than 5% of the base moved by a site    FAIL   FAIL    PASS
macro       the first SRAM (top: ``u_engine0``) moved by 1 um    FAIL   PASS    FAIL
pin         the first signal pin moved by 1 um                   FAIL   PASS    FAIL
pin-layer   the first signal pin's shape on another metal layer  FAIL   PASS    FAIL
garbled     one component's placement left with one coordinate   FAIL   FAIL    FAIL
=========== ==================================================== ====== ======= =====

Functional ECO
==============

Release 1.1 takes the carry change of *MQ decoder* by a functional ECO on the kit-update
layouts, into the levels ``t1_engine_eco2`` and ``hinterland_t1_eco2``. The frozen RTL,
bench and tests stay as they are. The change is ``eco/eco2.patch``, which ``make
eco2-src`` applies to a copy in ``build/eco2/src``, and the new levels' design
descriptions read that copy. The engine's ECO resynthesizes the patched RTL with the
frozen settings, brings the changed registers' cones into the kit-update engine's routed
database, and repairs and routes only the new logic, with every start cell held in place.
The top takes the new engine's views and changes only where its timing needs it.

The patch also defines the MQ lane's reads of its context tables past entry 18, which the
frozen RTL leaves open and no reachable state makes. Such a read returns entry
16 + (c mod 4) for a context number c above 18, or entry 18 where c mod 4 is 3, with the
two low bits of Qe at 1 and 0. This is what the frozen netlist reads there, so that a
synthesis of the patched RTL agrees with the kit-update layout in every state and the
equivalence check can pair every unchanged register.

``make check-eco2 ECO_LEVEL=t1_engine`` (or ``hinterland_t1``) compares each new layout
with its start, the kit-update layout, by the rules of *Kit-update ECO* with these
differences:

======== ===================================================================================
check    rule
======== ===================================================================================
banned   no instance of a banned cell
changed  fewer than 2% of the start layout's standard-cell instances changed, counting
         added, removed, resized and moved apart, and a banned master as any other
kept     no start cell removed but those that the engine's ECO lists in
         ``reports/removed_cells.txt``, none of those still placed, and no start cell moved
         unless it was also resized; the top may remove none
fixed    as for the kit-update ECO
======== ===================================================================================

``make check-eco2-fault`` runs the checks on copies of both kit-update layouts that
``tests/eco/make_fault.py`` alters, and fails when any check gives another verdict than
the one that the copy calls for.

Sign-off's frozen check judges ``t1_engine_eco2`` against the kit-update engine, with its
placement and clock tree, and ``hinterland_t1_eco2`` against the frozen top, as it judges
``hinterland_t1_eco``, keeping ports, pins, pin order, outline and logic. The new engine
leaves the kit-update top's timing met, so the new top is that layout unchanged, and a
start equal to the final layout would compare a layout with itself. Judged from the
frozen top, the check sees the kit update's changes and nothing more. The stricter rule
for the top, no cell changed or moved and the clock tree kept, is that of ``make
check-eco2 ECO_LEVEL=hinterland_t1``, and the banned-cell count stays its own check.

Low-power derivative
====================

Release 1.2 is a low-power derivative of release 1.1.1 with the same function, and
release 1.3 mends three of its faults (section "Release 1.3"). The derivative adds two
levels, ``t1_engine_lp``, which is placed four times as ``u_engine0`` to
``u_engine3``, and ``hinterland_t1_lp``. The power changes are a patch,
``lp/lp.patch``, which ``make lp-src`` applies to a copy of release 1.1.1's sources (the
frozen RTL with ``eco/eco2.patch``) in ``build/lp/src``. The design descriptions
``designs/t1_engine_lp.json`` and ``designs/hinterland_t1_lp.json`` read that copy, so
the engine is still the module ``t1_engine`` and the top's RTL is release 1.1.1's. The
released levels keep building from ``rtl/`` and ``build/eco2/src`` as before.

You build the new levels with ``make lp-engine`` and ``make lp-top`` (or ``make lp`` for
both), which run the released flow again with ``VARIANT=lp`` in ``build/lp/flow``. The
settings of ``flow/config_t1_engine_lp.tcl`` and ``flow/config_hinterland_t1_lp.tcl``
apply on top of the released ones. ``make lpbase-engine`` lays out release 1.1.1's engine with the same
flow in ``build/lpbase/flow``, which tells the flow's gain from that of the RTL.

What stays
----------

The derivative keeps the ports, the pin sides and pin order, the outlines (the locked
die-area goals), the 20 SRAMs and their columns, the engine row and its channels, the
clocks, the modes, the port budgets, the latency, the IR-drop shares, the routing layers
and the scan chains of release 1.1.1. Synthesis, power grid, placement, clock tree,
routing, fill, GDS and hand-off views are rebuilt. Because the derivative's netlist
differs in area from the frozen one, the engine's floorplan stage accepts a start
utilization within 4 points of 53% in the frozen core, where the released flow accepts 1.

The released flow places each pin on its side by the netlist, so the derivative takes
every signal pin's layer, place and size from the released level's stitched layout
instead, and ``make check-lp-pins`` compares each routed level's pins with those. With
the released pins the top's core reset synchronizer is kept in the west column, beside
``core_rst_n``, as in release 1.1.1's layout.

The derivative is built on the updated kit from synthesis on. ``make kit`` derives it in
``build/kit`` from the installed kit: a Liberty for each corner without sg13g2_buf_16,
sg13g2_inv_16, sg13g2_mux4_1 and sg13g2_dlygate4sd1_1, and wire values with 10% more
capacitance on Metal1 to TopMetal1. Placement's estimates, repair and extraction all
read the higher capacitance, and sign-off of both new levels reads the derived Liberty
and extraction rules at every corner.

Power measures
--------------

The measures below were planned from release 1.1.1's power by clock group (run record
*Workload power by clock group, release 1.1.1 baseline*). Their gains are the plan's
estimates, counted without overlap and largest first.

=================== ================================ ==================================== ========
measure             where                            enable or setting                    gain
=================== ================================ ==================================== ========
one gate for each   synthesis of both levels, with   a single gate for each enable group  about
enable group        a weight on power                in place of one for every four or    4 mW
                                                     five flops, and a buffer tree behind
                                                     it that the clock tree sizes to its
                                                     load
read-data capture   ``rdata`` of every               ``read_access``, a register loaded   about
                    ``t1_sram_256x64``, 64 flops at  with ``req`` and not ``we``, which   1 mW
                    each of the five SRAMs           are ``A_MEN`` and ``A_REN`` high
event enables       the registers in the table below the event that changes each one      about
                                                                                          1 mW
leaf buffers        clock tree of both levels        sg13g2_buf_2 or sg13g2_buf_4 drives  about
                                                     each leaf of eight sinks, in place   1 mW
                                                     of sg13g2_buf_8
branch gates        ``u_raw_lane0`` and              ``busy``, set while the lane has a   about
                    ``u_raw_lane1``                  pass                                 0.5 mW
=================== ================================ ==================================== ========

Together they save about 7.5 mW an engine, to about 24 mW. The top's RTL is unchanged,
and the same gate grouping and leaf buffers save about 1 mW there, to about 6.8 mW. The
capture flops stay at the SRAM pins. Their enable comes straight from a register, so
that synthesis makes it a clock gate and not a multiplexer in front of the data pins, and
the flops load in the cycle after a read, when the macro's output has changed.

Registers that were loaded in every cycle and change only on an event take that event as
their enable. The segment readers are ``u_seg_store.g_reader[0]`` to ``g_reader[2]``
(``u_reader``). Where one enable for each bit or entry would be too narrow for a gate, the
whole register loads on any of the events, and the changed bits are written through a
mask.

======================= =========================================== ============================================
unit                    registers                                   loaded when
======================= =========================================== ============================================
``u_writer``            ``word``, ``word_last``                     ``in_valid``
``u_writer``            ``wr_addr``, ``wr_data``                    a segment word arrives (``is_segment``)
``u_writer``            ``part_low``, ``part_mid``,                 a pass-length word arrives (``is_length``)
                        ``part_high``, ``part_slot``
``u_writer``            ``word_total``, ``total_slot``              ``part_valid``
``u_writer``            ``in_word_credit_count``                    ``seg_release``
segment readers         ``write_pointer``, ``read_pointer``,        a FIFO write or a move
                        ``fifo_count``
segment readers         ``window``, ``window_count``,               ``seg_start``, a consume, or a window that
                        ``win_valid``, ``remaining``,               holds fewer than four bytes (``head_offset``
                        ``head_offset``                             only with ``head_valid``)
``u_seq``               ``plen_held``                               the looked-up length is not yet fresh, or
                                                                    differs from the one held
``u_seq``               ``stripe_passes``, the whole table          a lane's ``stripe_done`` or
                                                                    ``drain_stripe_done``
``u_seq``               ``sum_bits``, the whole word                any ``sig_set`` (cleared when a block's
                                                                    first pass is issued)
``u_banks``             ``bank_stage1`` to ``bank_stage3``          a read requested, then a read in the stage
                                                                    before
``u_mq_lane``           ``plan_c``, ``plan_r``, ``sc_c``, ``xor_c`` ``execute``, ``load_single``,
                                                                    ``load_double`` or ``plan_refresh``
``u_mq_lane``           ``above_sig``, ``above_sign``               ``execute`` or a stripe entry (``K_ENTER``)
``u_mq_lane``           ``local_sum``                               a decode in ``K_ZC`` or ``K_U2``
``u_mq_lane.u_decoder`` ``stream``, ``stream_count``,               INITDEC's load, a decode, or a chunk taken
                        ``mark_depth``
both raw lanes          ``bit_buffer``, ``bit_count``               a column (``go``) or a chunk taken
both raw lanes          ``bk_word``                                 a bank write-back or read is loaded
``u_raw_lane0``         ``stripe_summary``                          ``GROUP_START`` or ``COLUMNS``
``u_raw_lane0``         ``line_sig``, each 16-column group          a column or a skip in that group
``u_raw_lane0``         ``new_groups``, ``sig_set_idx``             a new significant sample
======================= =========================================== ============================================

``plan_refresh`` is a register set by a step, a window load, a window reset, a command or
a stripe entry, so the MQ lane's plan is formed again in the cycle after each of them.
The MQ lane's enables leave out the current decision. A gate's enable must arrive ahead
of the tree behind the gate, and the decision ends the symbol loop, so ``above_sig``,
``above_sign`` and ``local_sum`` load on every step that could change them and take the
decision through the mask. ``mark_depth`` may keep a stale value while the mark queue is
empty, because it is read only while a mark is queued.

Branch gates
------------

Each raw lane has a branch gate, ``u_branch_gate``, a ``t1_clock_gate`` whose output
``lane_clk`` clocks the registers that load in the steps of the lane's own pass
(``STRIPE_WAIT``, ``GROUP_START`` and ``COLUMNS``) from the lane's own registers. The
gates that synthesis infers for those registers lie behind it, which makes two levels of
gating. The enable is ``busy``, a register on ``core_clk``. The command that starts a
pass sets it, one cycle before the first load behind the gate in ``STRIPE_WAIT``, and it
clears as the lane leaves ``PASS_END``. An assertion in the lane checks that no step
that loads a register behind the gate falls in a cycle with ``busy`` low.

The engine's reset clears ``busy`` asynchronously, so the branch gates close at once in
a core reset and stay closed until each lane takes its next command. The lane's state and
the registers behind the gate that have a reset (``column`` and ``sig_set``) are reset
without a clock edge. The other registers behind the gate have no reset, as in release
1.1.1.

The test enable of every gate, branch gates included, takes ``scan_en``. The branch gates
get it through the engine's ``scan_en`` port, and the scan step ties the inferred gates'
test enables to it. In shift both levels of gates are open whatever ``busy`` holds, so
every flop is clocked at every shift edge.

A branch gate closes only over registers that its unit alone loads (review finding L3).
A register that another unit loads, at a time that the unit does not choose, stays on
``core_clk`` with a gate of its own under the always-on tree. In the raw lanes these
include the state, ``busy``, the pass parameters, the bank request and ``bk_word``, the
fetch and queue registers, the bit buffer, ``new_groups`` and ``stripe_summary``. A register of that kind
behind a closed gate would miss its input. The drain's output credit count, for example,
counts credits that the merge returns after the block's last beat, and a drain with a
branch gate would then send no beat of its next block. The drain therefore has no branch
gate, and neither have the MQ lane, the sequencer, the writer and the stores.

Power targets
-------------

Sign-off's power check measures the workload power of each new level at the typical
corner (1.20 V, 25 C), with the activity of the bench's workload run. The locked goals
are at most 25.0 mW for ``t1_engine_lp`` and at most 107.0 mW for ``hinterland_t1_lp``
(four engines at 25 mW and 7 mW of top logic), about a fifth below release 1.1.1. Every
other limit is release 1.1.1's.

The estimate leaves about 1 mW of margin an engine, so the first trial layout must show
at least 4 mW of the gain before the rest of the work goes on. ``make power-estimate``
estimates the workload power of a trial from its clock-tree database
(``POWER_LEVEL=t1_engine_lp`` reads ``build/lp/flow/t1_engine/7_cts.odb``) in about three
minutes.

Release 1.3
-----------

Release 1.3 changes the derivative's patch in three places. The released levels keep
release 1.1.1's design.

The drain starts with six output credits, and each of the merge's beat buffers holds six
beats. A beat that the drain selects at edge c is in the drain's column register after
c, in its output register after c+1, in the merge's repeater after c+2, at the buffer's
head after c+3 and in the ``cf_`` pin registers after c+4. Its credit leaves the merge's
``credit_return`` register after c+4 and is counted at c+5, so it serves a select at c+6,
and six credits keep a beat in every cycle. The drain also hands a received group to its
emission (``handoff``), and loads the next stripe of a block without passes
(``zero_load``), in the cycle that selects the last column of the group before, not only
once the emission is empty. The register ``emit_one``, which follows ``emit_left``, marks
that column, so the decision adds no compare of the count.

The bank store's checks that look back over cycles (``$past``) count the ``core_clk``
edges since the last reset in a register that only simulation reads, cleared at once by
the reset, and judge only once they have seen as many edges as they look back. A reset in
test mode can start and end between two edges, and ``disable iff`` then sees no reset
while ``$past`` still holds a grant from before it.

A core reset clears SKIPPED and BLOCKS at a ``core_clk`` edge. ``u_count_clear_sync``, a
two-flop synchronizer of the counters' reset, clears them at the third edge after the
reset asserts, and ``status_hold``, which the core reset does not clear in functional
use, masks the counts with the same signal. The snapshot takes ``config_valid``, which
the core reset clears at once, through a second synchronizer, ``u_config_valid_sync``. A
snapshot therefore never samples a register that the core reset clears at once, and
shows a count that the core held or 0. ``hresetn`` clears the counters at once together
with ``status_hold``, and in test mode either reset pin clears them at once, as every
reset pin acts at once there (releases 1.4 and 1.5 give what else it clears).

Release 1.4
-----------

Release 1.4 is release 1.3 with a second patch, ``lp/lp_mend.patch``, which ``make
lp-src`` applies after ``lp/lp.patch``. It mends the drain's rate for groups with more
words than the receive side could read in time, and two faults of the counters and STATUS
in test mode. ``make lp-src`` also writes release 1.3's copy in ``build/lp13/src``, on
which the benches of these mends must fail.

The drain reads a group of c columns as ceil(c/4) flag words and one word for each of its
P decoded planes, one word a cycle, and its words arrive three cycles after their grant.
Release 1.3 had one receive buffer besides the emission's copy, so it read a group only
after the group before had been handed on, and each group took ceil(c/4) + P + 4 cycles
before its first beat. Release 1.4 has two receive slots. A group claims a free slot at
its first word's grant, its description (columns, rows, the last group) is stored there,
and its words land in that slot. ``req_slot``, ``land_slot`` and ``hand_slot`` step at a
group's last grant, its last landed word and its hand-off, since groups are requested, land
and are handed on in one order. The hand-off copies the oldest full slot into the
emission's registers in the cycle that selects the last column of the group before, so
one group is sent, one waits and the next is read. A slot is free for the next group's
first word in the cycle that hands it off, and a group can be handed off in the cycle in
which its last word lands. That word is always a plane word. It is copied from its slot
to the emission one cycle later (``late_valid``), and the first column's select in that
cycle takes its bits from the slot. A slot is so held for w + 2 cycles of a group's w
words at the least, which two slots cover while the groups before are sent if
2c >= w + 2. Read data from the banks arrives late in the cycle, so it goes only to the
slots. The drain also asks the sequencer's gate
for the next stripe while a stripe's last group is read (``next_stripe_granted``), not
after its last word, so the next stripe's first word follows the last one without a gap.
The request uses the same index as ``stripe_done``, so it is made in every cycle of that
group but the one of the last word, whose ``stripe_done`` names the current stripe. A
granted stripe stays granted, since the next block's passes wait for the drain's
``stripe_done``. A group whose ceil(c/4) + P words are no more than its c beats is then
sent one beat a cycle, and a group with more words takes ceil(c/4) + P cycles. The second
slot adds 960 flops to each engine.

In test mode either reset pin clears the counters at once through ``counter_reset_n``.
The merge's ``record_sent`` and ``skipped_sent`` flags, which hold a record's last beat for
one edge before the counters add it, and the snapshot's counts in ``status_hold`` take
that same reset, so that a reset that clears the counters also drops the record of the
edge before and the snapshot of counts taken as it asserts. In functional use
``counter_reset_n`` is the synchronized AHB reset, which cleared the snapshot already,
and the flags are 0 one edge after a core reset, since ``cf_valid`` is 0 from the reset on.
The snapshot's CORE_DOWN bit (``status_shown``) keeps the AHB reset alone.
``u_config_valid_sync`` takes the core reset, which clears ``config_valid`` too, so that
after a power-up in test mode whose reset no ``core_clk`` edge sees, the snapshot shows
CORE_DOWN = 1 until the core has fetched CONTROL. The AHB reset leaves it, so that it
keeps the core's state across that reset.

Release 1.5
-----------

Release 1.5 is release 1.4 with a third patch, ``lp/lp_copy_mend.patch``, which ``make
lp-src`` applies after the other two. It changes the top alone, and the engine's sources
are those of release 1.4. ``make lp-src`` also writes release 1.4's copy in
``build/lp14/src``, on which the bench of this mend must fail.

The AHB side's copies of the counts, ``skipped_count`` and ``record_count``, take
``status_hold`` at an ``hclk`` edge at which ``status_take`` is high. They are reset by
``count_copy_reset_n``, which is ``hresetn`` in functional use and ``hresetn`` and
``core_rst_n`` together in test mode. Either reset that clears ``status_hold`` at once
therefore clears its copies at once too, and no ``hclk`` edge can copy a snapshot that a
reset is clearing. In functional use a core reset leaves ``status_hold`` to its
synchronized clear, as before. The other registers that the counters' reset clears at
once, the merge's record flags and the counters themselves, are read only by registers
that take the same reset.

Verification of the derivative
------------------------------

The locked testbench runs on the patched copy. Sign-off allows at most 12 bench runs, so
both new levels list ``stream +case=credit_stall +control=31`` in place of ``stream
+case=workload_small +control=41``. The small-block workload still runs in ``workload``
and ``backpressure``, but no longer on engine 2 alone.

The credit_stall case holds an engine's output across the end of a block with every
output credit out, and then sends a second block to the same engine, which needs the
credits that came back meanwhile. CONTROL = 0x31 enables engines 0 and 1. ``cf_ready``
stays high, and the in-order merge holds the engine's beats behind a 64x64 block without
passes (1,024 beats) on the other engine. The case has three rounds. In the first a
short block on engine 0 waits behind engine 1, in the second a zero block of four beats
waits, and in the third engine 1 waits behind engine 0. Between the stalled block and the
next one on the same engine, a record of 2,300 words (2,280 in the third round) that fails
the header check holds the next block back until the merge has passed the stalled block.
``model/gen_credit_stall.py`` writes the case into ``tests/cases``, and its ``--check``
regenerates it and compares. The gap lengths hold for the engine's present cycle timing,
and a change of that timing needs them found again.

The locked bench keeps ``cf_ready`` high in its streaming test, so the credit stall
bench (``make -C tests/credit_stall all``) holds it low at the top's port. With only
engine 0 enabled it streams the ``basic`` and ``corners`` cases and drops ``cf_ready``
one beat more before a block's last beat than the drain has credits, when the drain's
last beat leaves with every credit out, for 2,000 cycles. It does so once with each next
record held back until the block has left and once with the stream queued, and then with
``cf_ready`` low in random runs of 150 to 450 cycles around each block's end. Every beat
is checked against the case, the drain must hold its six credits (four on release 1.1.1)
again at the end of each phase, and no beat for 150,000 cycles is a hang. The bench passes
on release 1.1.1 and on the derivative. It fails, with a hang, on a copy of the derivative
whose drain credit count stands behind a branch gate that closes one or eight cycles
after the block's last beat. It reads the drain's credit count by name, so it runs on the
RTL alone.

Three benches cover the changes of releases 1.3 to 1.5. Each runs on the derivative's
copy, where it must pass, and on the sources of the release before the mend, where it must
fail for the fault that the mend removes. Each is run by ``make -C tests/NAME all``.
``tests/cases/gen_drain_reset_cases.py`` writes their cases, and its ``--check``
regenerates and compares them.

=================== ==================================================== ============================
bench               what it checks                                       release before the mend
=================== ==================================================== ============================
``drain_rate``      a one-word 64x64 and a 64x16 record without passes   release 1.3: 1,024 beats of
                    leave within 1,030 and 262 cycles from their first   12 planes in 1,271 cycles;
                    beats; held behind ``cf_ready`` low until decoded,   release 1.1.1: 1,024 beats
                    64x64 records of 8, 9 and 12 planes and a 32x32 one  without passes in 1,533
                    of 12 leave within their beats and 6 cycles, a 4x64
                    record of 2 planes within 70 cycles, and a
                    one-column record of 6 planes and a 24-column one
                    of 10 within the bank store's read bound and 6
                    cycles; every beat is checked
``short_reset``     a 5 ns core reset while a lane of ``u_engine0`` has  four read checks fire
                    a bank read in flight, and in test mode a pulse
                    within a cycle and resets of one and two cycles
                    while the engines decode, fire no assertion, and
                    every beat after them is right
``counter_clear``   no bit of SKIPPED or BLOCKS changes off a rising     release 1.1.1: bits change
                    ``core_clk`` edge when ``core_rst_n`` falls 0.2 to   7.2 ns after an edge, and
                    0.45 ns before one while records leave, and every    the planted skew tears
                    read shows the count before the reset or 0; with the BLOCKS; release 1.3: STATUS
                    snapshot's low bytes planted 0.5 ns late, no read is reads X after the test-mode
                    torn on the derivative; in test mode, STATUS is      power-up, 20 pulses leave a
                    known and shows CORE_DOWN until ``cs_ready`` rises   count, and the planted skew
                    after a power-up that no ``core_clk`` edge sees, and tears BLOCKS in test mode;
                    SKIPPED and BLOCKS read 0 after a reset pin pulse    release 1.4: the ``hclk``
                    between the edge that takes a record's last beat and edge after the fall copies
                    the next edge, the same with the planted skew; with  0x3, 0x5 and 0x4 from
                    ``core_rst_n`` falling 0.2 to 0.45 ns before an      snapshots 0x103, 0x105 and
                    ``hclk`` edge that copies a snapshot, and the        0x104, and BLOCKS reads 0x3
                    copies' low bytes planted 0.5 ns late, no copy or    and 0x4
                    read is torn
=================== ==================================================== ============================

A zero-delay simulation cannot show a torn snapshot of the counters, because it samples
every bit at one instant. ``counter_clear`` therefore checks the cause, a counter that
changes between edges, and its planted skew of the snapshot's low bytes shows the torn
read on release 1.1.1. Its test-mode run (``+test_mode``) powers up with both resets low,
releases ``hresetn`` on the first ``hclk`` edge and ``core_rst_n`` 0.3 ns later, before the
first ``core_clk`` edge, and reads STATUS in every ``hclk`` cycle. It then pulses
``core_rst_n`` 0.2, 0.9 or 1.7 ns after the edge that takes a record's last beat for 0.5,
2.0 or 3.5 ns, and ``hresetn`` from between that edge and the next ``hclk`` edge up to it,
for a skipped one-word record and a good 4x4 record, and reads the counters 12 ``hclk``
cycles after ``cs_ready`` has risen again. Release 1.3 fails it (*Design review*, "Release
1.3 review", R3 and R6). The test-mode run with ``+reset_at_take`` drops ``core_rst_n``
0.2, 0.3 or 0.45 ns before an ``hclk`` edge that copies a snapshot whose BLOCKS has bits
set both above bit 7 and in bits 7:0, with bits 7:0 of both counts planted 0.5 ns late
into ``skipped_count`` and ``record_count``. It judges both copies after every ``hclk``
edge of the reset, each of which must be 0, its value before the edge or the snapshot's
count, besides the AHB reads. It must fail on release 1.4 at all three leads.

``make lp-lane-rate`` runs the raw lane rate test on the patched copy. The branch gates
cost the lanes no column.

``make prove-lp`` runs outside CI. It proves each changed unit of the patched copy equal
to release 1.1.1's by the miter method of ``make prove-survivors``: both copies share
their inputs, start in reset, and a k-induction proof (SymbiYosys) shows their outputs
equal. The units are the bank store with its SRAM wrappers, the segment store with its
readers, the writer, the sequencer, the MQ lane with its decoder, raw lane 0 (SP passes)
and raw lane 1 (MR passes) with their branch gates, and the drain, which receives read
data that equals release 1.1.1's only while ``bk_rvalid`` is high. Release 1.3 changes the
drain's function, so its proof compares it with its own copy and shows only that it
ignores the read data outside ``bk_rvalid``. The
engine itself changes only in wiring (``scan_en`` to both raw lanes). An output that has
a valid signal is compared only while it is valid (``bk_rdata`` with ``bk_rvalid``,
``bk_word`` with ``bk_req``, ``sig_set_idx`` with ``sig_set``, ``wr_addr`` and
``wr_data`` with ``wr_valid``, ``in_word_credit_count`` with ``in_word_credit``), and
every other output in every cycle. Where a unit takes such an output from another unit,
the derivative's copy gets a free value outside the valid cycles, so the unit proofs
together cover every signal between the engine's units. The SRAMs are cut out of the
miter, and their read data is assumed to change only in the cycle after an access with
``A_MEN`` and ``A_REN`` high, as the macro's model does (review finding L4). The branch
gate is modelled as an ideal gate, so a flop behind it loads exactly when ``busy`` or
``scan_en`` was high before the edge, and ``scan_en`` is held at 0. Each proof also runs
planted wrong enables, each of which must give a counterexample.

All 8 proofs closed by 4-induction and all 13 planted faults gave counterexamples, in
2,333 s with four runs at a time on a loaded machine (release 1.3's sources). The MQ
lane's proof took 1,174 s, and the SP lane's fault that closes its branch gate in
``STRIPE_END`` needs 9 steps and took 2,331 s of its 2,700 s limit. The bank and
segment store proofs also passed without the read-data assumption, because every compared
datum is captured in the cycle after its access. Two faults are caught at a register, not at an output: the MQ lane's
plan fault at ``plan_c`` right after reset, and the segment store's window fault at
``win_bytes`` in a cycle where ``win_valid`` is low. A bounded check of the MQ lane's
outputs alone did not get past 9 steps in 15 to 30 minutes, so its output-level
counterexample comes from the decoder fault. ``in_word_credit_count`` is an engine port
compared only with its pulse, and the top reads it only through that pulse, which was
read in the RTL and not proved.

The scan shift simulation and the four-state reset simulation run on the routed netlists
of both new levels in ``build/lp/flow``.

Mutant survivors of the derivative
----------------------------------

Sign-off draws the mutants of both new levels from the patched copy in ``build/lp/src``,
30 over all modules and 20 in control logic at each level. In release 1.5's sign-off runs
in ``build/signoff/t1_engine_lp`` and ``build/signoff/hinterland_t1_lp``, 4 of 30 and 4 of
20 survived at the engine and 3 of 30 and 1 of 20 at the top. None of them can be seen as a
beat. Most are released survivors under another number, with the same change on a line
that the patch left as it was, so their reasons carry over. Engine mutants 12, 20 and 95
act on registers that release 1.2's patch added or gave an enable, and top mutant 23 on
the counters' reset, which release 1.3 takes through a synchronizer of its own. Top
mutant 108 acts on release 1.4's drain and changes only cycles, which the drain rate
bench catches, and the locked bench, which judges no drain rate, does not. Release 1.3's
draw held a mutant of its drain's ``group_waiting`` (engine mutant 97), which release 1.4
no longer has, and release 1.2's one of engine 3's reset synchronizer (top mutant 21).
The engine mutants 100, 102 and 108 below are release 1.3's 101, 103 and 109, on the same
lines, and the runs below were made on release 1.3's copy under those numbers.

The reason of top mutant 28 is proved on the derivative's copy. ``python3
tests/proofs/prove.py --rtl build/lp/src/rtl --out DIR mq_crossing_skip`` runs that proof
of ``make prove-survivors`` with the same change. On release 1.3's copy the MQ lane, with
the derivative's enables, was proved by 2-induction in 144 s, and the fault gave its
counterexample. Release 1.3's engine mutant 97 was proved the same way on its drain.

The raw lane mutants were applied by hand to copies of the patched sources, which are not
kept, and run in the raw lane's unit bench with a trace of every lane output in the cycles
where it is valid (write data only under its mask). Each ran with case seeds 1 to 3 (engine
mutant 103 with seeds 1 and 2), with 30% stalls and without. The bench's sequencer changes
the summaries of a granted stripe only by the lane's own reports, as the engine does. With
engine mutants 12, 20, 95 and 101 and top mutant 108 of that draw (released top mutant 107) the bench passed and every trace
matched the unmutated lane's in every cycle. Counters against a copy of the original
register showed each mutant at work (with mutant 20 or 95, ``stripe_summary`` differed in
18,111 to 26,730 ``COLUMNS`` cycles of each run that counted it, but never in the bit that
is read). The trace does fail on such a change. With ``new_groups_above`` loaded with every
group at a stripe's end, the bench passes and the trace differs. Engine mutant 103 fails
the unit bench, which reads the flag words back, on 434 words without stalls and 720 with
them (seed 1). Every wrong bit is a refined flag, and with stalls some writes of those
flags are dropped, which moves the lane's later bank requests. With engine mutant 109 the
MQ lane's unit bench (``lane_quick``, ``lane_full`` and ``lane_nostall``) passed with the
same trace, but the mutated load never happened there. That reason therefore rests on
reading, as do those of engine mutants 6 and 13 and top mutants 11 and 23.

====== ====== =================================================== ====================================================
level  mutant change                                              why the bench does not catch it
====== ====== =================================================== ====================================================
engine 6      sequencer ``slot_release`` loses its reset          cannot be seen: as released engine mutant 4
              (released engine 4)
engine 12     raw lane 0's branch gate takes 1 in place of        cannot be seen: ``busy`` is low exactly in ``IDLE``,
              ``busy``, so it never closes                        where every register behind the gate has its enable
                                                                  low (each loads only in ``STRIPE_WAIT``, at a
                                                                  group's entry or skip, or on a column); ``sig_set``,
                                                                  which loads at every edge, takes 0 outside
                                                                  ``COLUMNS`` and keeps the 0 it took in ``PASS_END``;
                                                                  only the power changes
engine 13     first stage of the engine's reset synchronizer      cannot be seen: as released engine mutant 12
              stuck at 1 (released engine 12)
engine 20     raw lane 0 copies the stripe's summaries into       cannot be seen: the copy is read only in
              ``stripe_summary`` in ``STRIPE_WAIT`` and           ``COLUMNS``, for the group after the current one;
              ``GROUP_START``, not in ``GROUP_START`` and         once a stripe is granted its summaries change only
              ``COLUMNS``                                         by the lane's own new samples, in the current group
                                                                  or an earlier one, so that bit is the same in the
                                                                  copy of the last ``GROUP_START`` cycle
engine 95     raw lane 0 copies the summaries in every state but  cannot be seen: in ``COLUMNS`` the copy holds the
              ``GROUP_START`` and ``COLUMNS``                     summaries of the grant cycle; the only other lane
                                                                  that reports, the MQ lane, has its last report for
                                                                  a stripe in the summaries at least a cycle before
                                                                  the sequencer grants that stripe to the next pass,
                                                                  so the reason of mutant 20 holds
engine 100    raw lane 0's ``STRIPE_END && writes_idle`` stuck    cannot be seen: a group enters ``new_groups`` at the
              at 1, on released engine mutant 98's line; in       edge after its column and the summaries at the next
              every cycle without a new sample it clears          edge, and is cleared no earlier; the groups passed
              ``new_groups`` and takes it as                      to ``new_groups_above`` are the lane's own, already
              ``new_groups_above``                                counted for its stripe, and those of the stripe
                                                                  above are in the summaries before the lane leaves
                                                                  that stripe's ``STRIPE_END`` (released top mutant
                                                                  107)
engine 102    raw lane 1 loads ``flag_pending_data`` at a word's  cannot be seen as a beat: the word then holds other
              last column in every cycle of its pass but          refined flags, the only bits that raw lane 1
              ``STRIPE_WAIT``, not only on a column (released     writes, which no pass reads after a raw pass
              engine 100)                                         (released engine mutant 100); a write of them that
                                                                  is not yet loaded can be dropped or made, which
                                                                  moves only cycles
engine 108    MQ lane's ``load_single`` leaves out ``run_kind``,  cannot be seen: as released engine mutant 104; the
              so it can load RR between stripes and passes        window reset before a stripe's first step clears
                                                                  both valid flags, so the window and the plan, which
                                                                  the derivative forms again on the load, are loaded
                                                                  again before that step
top    11     engine 3's segment store arbiter: ``last_lane[1]``  cannot be seen as a beat: as released top mutant 9
              stuck at 1 keeps a fixed order instead of round
              robin (released top 9)
top    23     ``u_count_reset_sync`` stuck in its test-mode       cannot be seen: in functional use that signal feeds
              bypass, so ``count_reset_n`` follows the raw        only ``u_count_clear_sync``, which then lets the
              resets                                              counters run two edges earlier after a core reset,
                                                                  and no record leaves within four edges of its
                                                                  release (``cs_ready`` rises 12 cycles later at the
                                                                  earliest); an AHB reset clears them through
                                                                  ``host_reset_n``, which the mutant leaves alone
top    28     engine 3's MQ lane takes group 0 as open when it    cannot be seen, proved: as released top mutant 28
              decides a jump (released top 28)
top    108    engine 1's drain asks the next stripe's gate only   cannot be seen as a beat: a stripe whose last group
              in plane-word cycles, not while it reads flag       has one plane word then waits a cycle in
              words                                               ``FRONT_GATE``, which moves only cycles; the drain
                                                                  rate bench catches it (the 2x64 record of one
                                                                  plane takes 40 cycles against its limit of 38)
====== ====== =================================================== ====================================================

Release 1.5's figures come from ``make signoff`` run 47, in which both new levels passed
sign-off with the release bars: 16.70 mW at ``t1_engine_lp`` and 74.80 mW for the whole
block at ``hinterland_t1_lp`` (run record *make signoff, run 47*).
