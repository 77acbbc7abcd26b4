=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and a second time from the plan alone. Each row below is a failing case that
held for the plan, the fix now in the specification, and the test or run that covers it.
Bench runs are named by their plusargs (for example ``test=errors``). Severity is high
where the case loses or corrupts data or hangs the block, medium where it costs
throughput or breaks a rule only in an unusual sequence.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A refinement pass over a stripe whose samples are all significant reads and writes
       each of its 64 columns, 128 bank cycles, so a single-port bank gives half a column
       a cycle.
     - high
     - Each stripe holds 16 flag words of four columns and 48 plane words of 16 columns,
       written through the bit mask. A lane needs about 0.56 accesses a column.
     - Assertion in ``t1_bank_store`` that no bank takes two accesses in a cycle;
       ``test=errors`` streams the ``bank_conflict`` case, whose raw refinement passes
       meet the MQ lane and the drain at one bank; ``test=workload`` throughput figure.
   * - R2
     - A record with no passes leaves the banks unwritten, so the drain waits forever or
       sends the previous block's coefficients.
     - high
     - Such a record gives all-zero beats without reading the banks. Stale plane words are
       masked by decoded plane, and summaries are cleared at each block start.
     - ``test=corners``: a 0-pass record after a dense block, a 1-plane record after a
       12-plane one.
   * - R3
     - The sum of 34 pass lengths is known 8 to 10 cycles after the header, so the parser
       cannot check it within the 4-cycle latency. A wrong ``cs_last`` was not checked.
     - high
     - The parser checks the header word only. The engine checks the sum and the position
       of ``in_last``, writes at most the reserved words and emits the skipped beat.
     - ``test=errors``: bad sum, early and late ``cs_last``, 2 planes with 34 passes;
       latency simulation.
   * - R4
     - With a synchronizer in front of the AHB slave, a transfer in the first ``hclk``
       cycle after ``hresetn`` rises is lost.
     - high
     - The slave is reset by ``hresetn`` directly, timed as an AHB input. Only the copy
       toward ``core_clk`` is synchronized.
     - ``test=reset_ahb``: a write and a read in the first cycle after the reset.
   * - R5
     - Cleanup spends a symbol on every run-mode column, so 12-plane blocks with few
       significant samples need 15,600 to 16,300 MQ symbols against 16,384 cycles.
     - high
     - The budget is counted in MQ symbols and column visits from the reference model's
       report on the workload, and the shortfall is reported against the target.
     - ``model/cycles.py`` report; ``test=workload`` figure.
   * - R6
     - The next record overwrites segment bytes that the current block still reads.
     - medium
     - The store takes a record only when dispatch holds word credits for all of it, and
       words come back only when every pass of the block has ended.
     - ``test=same_engine``: two 2,048-byte records in a row on one engine.
   * - R7
     - Runs in one context put the Qe table back into the MQ symbol loop.
     - medium
     - Each state row holds Qe and the shifts of the state and both successors, selected
       by the decision.
     - MQ lane placed timing at the slow corner; ``test=corners`` long runs.
   * - R8
     - The group summary alone cannot decide a significance propagation skip across a
       group or stripe edge.
     - medium
     - SP skips a group only when it, its two neighbours and the same groups of the stripe
       above hold no significant sample.
     - ``test=corners``: isolated samples on group and stripe corners.
   * - R9
     - A 64x8 block cannot reach one coefficient a cycle on one engine.
     - medium
     - None in the engine. The workload follows a frame's sub-bands, and small blocks are
       reported beside the target.
     - ``test=workload`` prints both figures.
   * - R10
     - After a core reset, ``cs_ready`` rises before the configuration is back.
     - medium
     - ``cs_ready`` stays low until the core holds CONTROL again.
     - ``test=reset_core``: a record in the first cycle that ``cs_ready`` allows, with a
       non-default CONTROL.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Dispatch checks only segment space, so several short records overfill an engine's
       header and pass tables.
     - high
     - An engine holds two record slots. Dispatch needs a slot credit as well as word
       credits, and the slot comes back after the block's last beat.
     - ``test=same_engine``: eight tiny or empty records in a row on one engine.
   * - S2
     - A lane that waits for data past the end of its segment hangs the block when an
       encoder dropped a trailing 0xFF.
     - high
     - Past its segment, every lane reads 0xFF without waiting, also in a zero-length
       segment. The reference encoder can drop trailing 0xFF bytes.
     - ``test=corners``: shortened segments, including a raw SP pass and a zero-length
       segment.
   * - S3
     - A record longer than its header says overwrites the unread segments of the block
       before it.
     - high
     - The writer stores at most the words that the header's byte count needs and discards
       the rest up to ``in_last``.
     - ``test=same_engine``: an overlong record while the previous block is unread.
   * - S4
     - The header check rejects empty blocks with zero planes, and lets a zero width
       through.
     - high
     - Zero passes are good with 0 to 12 planes. Otherwise planes must be 1 to 12 and
       passes at most 3 x planes - 2. Width and height must be 1 to 64.
     - ``test=errors``.
   * - S5
     - After a core reset in mid-record, the block and its neighbours disagree on where
       records start.
     - medium
     - On ``core_rst_n`` both neighbours abandon any partial record or block. The first
       word accepted or sent afterwards starts a new one.
     - ``test=reset_core``.

Functional ECO review (release 1.1)
===================================

The plan of release 1.1's carry change, in the specification's *MQ decoder*, was reviewed
twice before its RTL was written, each time by a reviewer who had only the requirements,
the plan and the reference model. The first review read a version with a stall rule and
two mark registers, and the second read the revision that the first led to. Both reviews
found the arithmetic of the carry right in every case that they ran. Cases are named by
their segment bytes in hexadecimal, and unit cases by the make target of the MQ lane's
unit tests.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan held that only a damaged segment carries a byte of 0x80 to 0x8F after
       0xFF. The encoder writes one whenever a carry reaches the bit that it stuffed (3.1%
       of the 0xFF bytes in 3,000 encoded segments), as in 00 FF 87 BF, whose symbol 8 is
       wrong without the carry.
     - medium
     - The specification says that such carries occur in valid segments, and the cost
       statement no longer rests on their absence.
     - ``review_cases`` (00 FF 87 BF); ``lane_model`` and the top bench's encoded cases.
   * - E2
     - With two mark registers and no rule for when a marked chunk enters the stream, 00
       FF 80 FF 80 ... at full rate reaches three marks and loses a carry.
     - high
     - The revision drops the stall and keeps up to four marks in a queue, a bound that
       the second review confirmed and the RTL asserts.
     - ``review_cases`` (00 FF 80 repeated); the queue assertion in every run.
   * - E3
     - The plan did not say when INITDEC clears the marks. Cleared late, two marks left by
       one pass stall the next (12 FF 85 33), since INITDEC waits for 32 bits.
     - medium
     - Everything is cleared in the cycle that takes the lane command.
     - ``review_cases`` (a pass with marks left, then 12 FF 85 33).
   * - E4
     - A first chunk that took a leading 0xFF alone without its carry would load 7F85 for
       FF 85 33 44, where the standard loads 8005.
     - low
     - The first chunk adds INITDEC's carry from the second byte, behind a leading 1, and
       the second byte gets no mark.
     - ``review_cases`` (FF 85 33 44); ``lane_carry``.
   * - E5
     - The wait for a mark 16 or more bits deep served no bound.
     - low
     - The revision has no wait at all.
     - Not applicable.
   * - F1
     - The plan was silent on bytes that the window offers between a pass's end and the
       next pass's command. A lane that took them would lose the next segment's first
       bytes.
     - medium
     - The specification states that the sequencer raises ``seg_start`` in the cycle of
       the lane command, to an idle lane only, as the engine's sequencer does.
     - The top bench's cases, which run every pass through the sequencer. No test holds
       the command back on its own.
   * - F2
     - The plan gave no condition for INITDEC or a decision to run.
     - low
     - The specification gives both (32 and 16 stream bits).
     - ``lane_damaged`` with window stalls.
   * - F3
     - The argument for a queue of four counted five entries.
     - low
     - The argument now counts three marks in the stream and one joining with a chunk.
     - The queue assertion; ``review_cases`` (00 FF 80 repeated).
   * - F4
     - The flag that spares the second byte its mark was not among the flags cleared at a
       pass start. A pass that ends after its first chunk on FF 85 would cost the next
       pass (12 34 FF 85 33) its mark.
     - low
     - The flag is cleared with the rest.
     - ``review_cases`` (FF 85 10 20, then 12 34 FF 85 33).
   * - F5
     - Two figures were wrong: a chunk holds at most 16 bits, and the earliest mark is the
       18th bit of the pass, one bit deep after INITDEC.
     - low
     - Both figures corrected; the RTL asserts that no mark lies within INITDEC's bits.
     - ``review_cases`` (12 FF 85 55).
   * - F6
     - The one-byte first chunk costs a cycle a pass, which the cost statement left out.
     - low
     - The statement names it; release 1.0.1 takes the same cycle.
     - Bench throughput figures of the new levels.

Low-power derivative review
===========================

The plan's section on the low-power derivative of release 1.2 was reviewed once before
design work, from the requirements and the plan alone. The specification's *Low-power
derivative* holds the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - sg13g2_slgcp_1, the kit's only clock gate, reaches the 150 ps clock slew limit at
       about 35 fF at the typical corner (167 ps at 39 fF). Eight read-data flops at the
       SRAM pins load it with 36 fF (12.5 fF of wire and 23.5 fF of clock pins), so a gate
       that drives its flops directly fails sign-off's clock check.
     - high
     - Every gate drives a buffer tree sized to its load (sg13g2_buf_2 stays under 150 ps
       up to about 69 fF). The gain is counted from fewer gates on the always-on tree, not
       from removing the buffers behind them.
     - Sign-off's clock check on ``t1_engine_lp`` and ``hinterland_t1_lp``; the counts
       of gates, buffers behind gates and always-on buffers in the run records *Workload
       power by clock group, release 1.1.1 baseline* and *Low-power derivative layouts*.
   * - L2
     - The first budget took its groups from the frozen engine on the old wire
       capacitance, and its gains added up to 24.9 mW against the 25.0 mW target. On
       ``t1_engine_eco2`` the buffers behind gates draw only 1.1 mW, because they toggle
       only while their gate is open, and the always-on tree draws 10.4 mW.
     - high
     - The baseline is release 1.1.1 on the updated kit. The gains are counted without
       overlap (about 7.5 mW an engine and 1 mW in the top), the margin of about 1 mW an
       engine is stated, and the first trial layout must show at least 4 mW.
     - The run record *Workload power by clock group, release 1.1.1 baseline*;
       ``make power-estimate`` on the clock-tree database of each trial; sign-off's power
       check.
   * - L3
     - With every output credit out at the end of a block (``cf_ready`` low), a drain
       whose branch gate closes a cycle after its last beat never counts the credits that
       come back. The next block on that engine sends no beat, and the in-order merge
       waits forever.
     - high
     - A branch gate closes only over registers that its unit alone loads. A register
       loaded from another unit, such as a credit counter or a notice from the
       sequencer, stays on its own gate under the always-on tree. Only the raw lanes get
       a branch gate, and the drain none.
     - The credit stall bench (``tests/credit_stall``), which holds ``cf_ready`` low
       across the ends of engine 0's blocks and then sends the next block, and fails on
       the derivative with the drain's credit count behind a branch gate.
       ``stream +case=credit_stall +control=31`` on both new levels, which holds an
       engine's beats in the merge across the end of its block and then sends it a
       second block. It fails on release 1.1.1 with a planted fault that keeps the
       drain's credit count from counting returned credits.
   * - L4
     - The equivalence miter starts from zero with the SRAMs cut out, so ``A_DOUT`` is a
       free input. In cycle 0 there is no read and ``A_DOUT`` is nonzero. Release 1.1.1's
       capture flops load it and the derivative's do not, so the outputs differ in cycle
       1.
     - medium
     - The proofs assume that ``A_DOUT`` changes only after an access with ``A_MEN`` and
       ``A_REN`` high, as the macro's model does, and compare outputs in the cycles where
       they are valid. The capture enable is ``A_MEN`` and ``A_REN`` together.
     - ``make prove-lp``, each proof seen to fail on a planted wrong enable.

Release 1.3 review
==================

The changes of release 1.3 were reviewed after they had been made and laid out, from the
requirements, the plan, the interface and the RTL of the low-power copy, by working cases
through them cycle by cycle and in simulation. The review came after the layout of run
42. Its faults in the RTL (R1, R2, R3 and R6) were not mended in release 1.3, since a
layout with the mend of R3 and R6 missed hold at the top's ``cs_data`` pins (run record
*Run 42*, section "A layout not kept"). Release 1.4 mends all four (*Specification*,
"Release 1.4").

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 64x64 record of 9 decoded planes, held behind ``cf_ready`` low for 30,000
       cycles and then released, sends its 1,024 beats in 1,085 cycles, one idle cycle a
       group, where the plan said that only ten or more planes leave gaps.
     - medium
     - Release 1.4: two receive slots, so the next group is read while one waits and
       one is sent, and the next stripe's gate asked ahead. A group of 16 columns leaves
       a beat a cycle up to 12 planes.
     - ``tests/drain_rate``, with 64x64 records of 9 and 12 planes; fails on release
       1.3.
   * - R2
     - A one-column record of 2 planes, decoded and then released, sends one beat in
       every 7 cycles, and a 4x64 record of 2 planes 64 beats in 102 cycles, where the
       interface said that decoded beats leave in every cycle.
     - high
     - Release 1.4, as R1. A group whose ceil(c/4) + P words are no more than its c
       beats leaves a beat a cycle, and a group with more words (one column) leaves at
       the bank store's read rate, which the interface gives.
     - ``tests/drain_rate``, with a 4x64 record of 2 planes (64 beats in 63 cycles) and
       one-column and 24-column records against the read bound.
   * - R3
     - In test mode, a skipped record's last beat is taken at an edge, and ``hresetn``
       (or a 2 ns ``core_rst_n`` pulse) falls and rises before the next edge. The
       counters clear at once, but ``record_sent`` and ``skipped_sent``, which have no
       reset, still hold 1 and count at the next edge, so BLOCKS and SKIPPED read 1
       after the reset.
     - high, in test mode only
     - Release 1.4 resets both flags and the snapshot's counts with the counters'
       reset, without a change in functional use, where the counters' reset is
       ``host_reset_n``, held for two edges after ``hresetn`` rises.
     - The test-mode run of ``tests/counter_clear``, in CI, which fails on release
       1.3.
   * - R4
     - A core reset asserted 0.5 ns after an edge T: ``count_run`` falls at T+2, and the
       counters and the snapshot first hold 0 at T+3, the third edge after the reset,
       where the plan said the second.
     - low
     - The plan and the interface say the third edge.
     - ``tests/counter_clear``, which checks that the counters change only at edges.
   * - R5
     - The interface's "Where requests meet" and the plan's module table still gave the
       beat buffer 4 places.
     - medium
     - Both give 6 for release 1.3.
     - Reading.
   * - R6
     - In test mode at power-up, with both resets pulsed low and no ``core_clk`` edge in
       the pulse, ``u_config_valid_sync``, which has no reset, has never been clocked,
       and the first snapshot shows CORE_DOWN unknown for about 6 ``hclk`` cycles.
     - low
     - Release 1.4 resets that synchronizer with the core reset.
     - The test-mode run of ``tests/counter_clear`` (release 1.3's STATUS reads X after
       the release); the four-state reset simulation, whose reset sequence runs the
       clocks, sees no unknown value on either release.
