Isar-Demod design review
========================

The plan of Isar-Demod was reviewed before design work by reading it against
the requirements: ordinary operation, limits and mode changes, and budgets. A
second reading of the plan added DR14 to DR18, the first layout runs
DR19 and DR20, a count of the model's decisions against the transmitted bits
DR21, and a check of the start spacing behind a long payload DR22. The
clock gating of release 1.1 was reviewed in the same way, against the
requirements and the plan, and gave DR23 to DR30. The plan for the start
slip and a possible metal revision was reviewed in the same way, with the
reference model and a timing estimate of the base layout, and gave DR31 to
DR38. The proofs of the surviving mutants found DR39 and DR40, and an
earlier draw of the credits bench run found DR41. Five defects seen at the
ports of release 1.1 gave DR42 to DR44 and the fixes of DR21 and DR39, and
the review of the mended plan, in the same way as the first, gave DR45 to
DR48. Clean payloads of whole raised-cosine pulses gave DR49, the
hysteresis revision's jump DR50, the payloads that the selection by jump
score still released wrongly DR51, and payloads that the steps released
wrongly at a low input level DR52. Each row
gives the failing case as found, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named
by their plusargs in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - An idle lane's clock gate closed, and its enable depended on state
       behind the gate, so the first sample of the next payload was never
       written and the lane never woke. Disabling a lane mid-packet froze a
       half-done read-modify-write.
     - serious
     - The enable is formed on the ungated clock one cycle ahead. The write
       FIFO runs on the ungated clock. A disable aborts the payload and
       clears the lane synchronously with its clock on.
     - bench run ``test=lanes``: lanes 3 to 5 wake after 30 silent frames with
       0, 2 and 12 samples before the start flag; lane 2 is disabled
       half-way through a payload (aborted, LANE_BUSY clear) and enabled
       again, and its next packet is exact; lanes 4 and 5 are enabled 9 and
       10 samples before a start flag, which lane 4 passes over and lane 5
       decides exactly; lane 2 is disabled in the flush steps of a payload
       while a start waits, which gives an aborted packet of the decisions
       released so far and one zero byte with TLAST and TUSER for the
       waiting payload
   * - DR2
     - A core reset one cycle after a write was handed to the core left
       ``bvalid`` low for ever. An AXI4-Lite reset alone left a core-side
       completion that answered the next read with stale data. The core
       reset reached the front end unsynchronized.
     - serious
     - Either reset clears both halves of the hand-off. Each reset enters
       each domain through its own synchronizer. A cut-off access gets
       SLVERR. The AXI4-Lite readies fall as soon as either reset falls and
       stay low until both are released, and ``bvalid`` and ``rvalid`` fall
       with ``axil_rst_n``. Minimum reset length is eight ``axil_clk``
       cycles.
     - bench run ``test=resets``: each reset alone and both in the middle of
       every lane's payload, at the minimum length, then every register and
       the next packets; each reset swept over every cycle of a write and a
       read, with SLVERR, lost and OKAY outcomes and HYP_CTRL judged, and an
       access in the first cycle after release; sign-off crossings check.
       DR44 covers the readies in reset
   * - DR3
     - The first packet after reset added window metrics to SRAM words never
       written and released unwritten decisions. Later packets mixed in the
       previous packet's metrics, decisions and phases.
     - serious
     - Valid bits and fill counts in flip-flops, cleared by reset and payload
       start. The first update adds to zero, short windows are masked, and
       the lane releases exactly the payload's symbols.
     - bench runs ``test=dqpsk`` (short payloads, back-to-back starts and
       modulation changes, every byte exact) and ``test=workload``; the
       gate-level runs of sign-off from random and all-ones starts on the
       synthesized and final netlists, which pass in the whole sign-off
       runs of both revisions (signoff-03, eco-03)
   * - DR4
     - With the best timing near 0.94 symbol, hypotheses 7 and 0 of the next
       frame see the same symbol, so a change between them doubled or lost
       a symbol.
     - serious
     - A change across the 7/0 boundary skips one release or releases two.
       The first frame is placed so that the marked timing falls on
       hypothesis 4.
     - bench run ``test=wrap``: timing offsets up to 1.5 samples drifting
       across the wrap and back, every byte exact; the bits against the
       transmitted ones are in DR21
   * - DR5
     - With a 19-bit metric and a leak up to 15, the average wrapped or
       froze, and one full-scale window metric overflowed.
     - serious
     - Window metric of 12 bits, leak 0 to 7, saturating update, so the
       steady state stays below 2^19. The late change's margin counts in
       units of 2^9.
     - bench run ``test=leak``: leak codes 0 and 7 at full-scale input, each
       packet and STATUS exact; a change from 7 to 1 in the middle of every
       lane's payload (length, TLAST and TUSER checked) and the next packets
       exact
   * - DR6
     - A registered ``m_axis_dec_tready`` made the packer see ready a cycle
       late, so a byte was sent twice or lost. The same held for ``bready``
       and ``rready``.
     - serious
     - Each output register loads on ``ready or not valid``, one gate from
       the pin. Incoming valid and data land in two-entry skid buffers.
     - bench run ``test=ready``: TREADY high 15 to 90% of cycles at random,
       BREADY and RREADY at random with background AXI4-Lite traffic, and a
       hold check on every channel; ``test=mixed`` at 70%
   * - DR7
     - Six sample buffers in one row needed more width than the core had, and
       seven lanes did not fit at all.
     - serious
     - Rows alternate large and small macros, so each row holds 3,489 um of
       macros with channels of about 125 um. ``LANES`` is chosen among values
       whose macros fit.
     - floorplan run, held by the floorplan check
   * - DR8
     - The middle band held most of the logic at 65 to 73% while the channels
       beside the hypothesis SRAMs sat at 32%.
     - serious
     - Hypothesis selection and the phase array are placed beside the
       hypothesis SRAM and the write FIFO beside the sample buffer, so no
       region starts above about 60%.
     - placement run with the per-region utilization of the floorplan check
   * - DR9
     - Selection on the cycle of hypothesis 7's write read a stale metric.
     - minor
     - Selection and release at a fixed cycle early in the next frame, after
       that write. The port 0 schedule is given cycle by cycle.
     - bench runs ``test=workload`` and ``test=wrap``, every decision byte
       and STATUS against the model
   * - DR10
     - A two-entry write skid overflowed on a legal burst to one lane, and a
       stall from a lane 2 mm away arrived four cycles late.
     - minor
     - Four-entry write FIFO, ring reads 26 cycles apart, drop and count when
       full. The stream never stalls on a lane.
     - bench run ``test=lanes``: bursts of 4, 12 and 14 beats to an idle lane
       drop beats 8, 10, 12 and 14 exactly (DROPS read back), and the next
       payload's load frames read burst samples; ``test=counters``: DROPS
       saturates at 0xFFFF on a flood of a disabled lane, and PACKETS and
       ABORTS of lane 1 at 0xFFFF on 65,540 start flags, each of which
       aborts the payload before it
   * - DR11
     - Macros flush with the die edge left unused port-1 inputs unreachable.
     - minor
     - Core at least 10 um inside the die, port-1 inputs tied, each from
       a tie cell of its own beside the pin.
     - routing run: the global route stage stops on an open SRAM input,
       and sign-off's macro and routing checks pass on the final layout
   * - DR12
     - A tree across 4.4 mm was estimated at 3.9 to 4.8 ns of insertion
       against 4.5 ns.
     - minor
     - Trunk on met4 and met3 at double width and spacing. The first
       budgets of 1.8 ns to a lane gate and 1.7 ns below it could not be
       met and became 2.40 ns and 2.50 ns from the measured tree, with the
       insertion limit binding their sum. The balance is trimmed on
       extracted wires after routing.
     - clock check on the closed base at ss_100C_1v60 with the maximum
       extraction rules: insertion 4.359 ns, skew 0.345 ns, every lane
       within both budgets
   * - DR13
     - The SRAM read window was quoted without its derate.
     - minor
     - 0.34 to 0.58 ns after the falling edge, with the 10% derate.
     - placed timing run at ss
   * - DR14
     - A change of hypothesis from 6 to 0 (or 7 to 1) crosses the 7/0
       boundary as surely as 7 to 0, but only 7 to 0 was corrected, so a
       symbol was doubled. Changes 0 to 6 and 1 to 7 lost one.
     - serious
     - Every change whose shorter way round crosses the boundary skips one
       release (upward) or releases two (downward). A change of four steps
       takes the way that does not cross.
     - bench run ``test=wrap``, where the model steps from 7 to 0 12 times
       and from 0 to 7 7 times in payloads that drift across the wrap, and
       every packet is exact. A step comes from frame 13 on, after four wins,
       and the jump after frame 9 never crosses the boundary, so a step from
       0 to 7 comes after the first release and the release pointer needs
       no floor.
   * - DR15
     - Frames started two samples before the start mark gave the first
       payload symbol no earlier phase, so N payload symbols gave N - 1
       decisions.
     - serious
     - The start flag marks the first payload symbol. A reference frame four
       samples earlier stores the reference symbol's phases and releases
       nothing.
     - every bench run; the case generator prints the model's bit errors
       against the transmitted bits for each run
   * - DR16
     - ``axil_rst_n`` alone, asserting just before a core clock edge, cleared
       the hand-off asynchronously, so a write to a running lane's register
       could land half done.
     - serious
     - Flip-flops that drive the other domain are cleared only
       synchronously, from a reset whose assertion is synchronized in their
       own domain. The minimum reset length includes that delay. The
       readies in front of them are cleared asynchronously, so no beat is
       taken before that reset asserts.
     - bench run ``test=resets``, which asserts ``axil_rst_n`` in each cycle
       of a write and a read and checks HYP_CTRL and every register
       afterwards; a write taken 0 or 1 ``clk`` cycles before the reset
       falls must not reach HYP_CTRL
   * - DR17
     - Nothing said what a lane does when its decision FIFO is full, so
       decisions could vanish and TLAST be lost under a long TREADY stall.
     - serious
     - A frame starts only when the lane holds credits for three FIFO
       entries. The ring absorbs the wait, about 120 symbol periods.
     - bench run ``test=stall``: TREADY low for 120 symbol periods (the FIFOs
       fill and nothing is lost) and for 150 (lanes 0 to 3 fill their
       rings, drop, abort and count it), then exact packets
   * - DR18
     - A dropped sample that carried the payload end left the packet open,
       and the next start joined two packets.
     - serious
     - A sample dropped during a payload aborts it. The packet ends with
       TLAST and TUSER, and samples are passed over until the next start.
     - bench runs ``test=stall`` (ring full), ``test=lanes`` (a start flag
       before the end flag, and a drop while a start waits: the payload
       before it ends whole and the waiting one ends at once with TLAST and
       TUSER) and ``test=mixed`` (start flags that cut payloads)
   * - DR19
     - The first global route overflowed by 78,425 tracks. The phase array
       and the write FIFO sat in the channels, as DR8 placed them, while their
       multiplexers stayed in the band, so every flip-flop had a net of its
       own through a channel mouth (62 wires on 5 tracks in the worst gcell
       column).
     - serious
     - Each array and all the logic that writes and reads it form one module
       (``isar_phase_history``, ``isar_write_fifo``), which the floorplan
       places by instance path, so only narrow buses cross the mouths.
     - global route runs route-07 to route-18 on the regrouped netlist,
       the last with no overflow; the closed layouts route with no overflow
       and no router violation, at a quarter of the room reserved for pin
       access
   * - DR20
     - The first clock tree met insertion (4.47 ns) and skew (0.25 ns) but not
       the plan's split: 2.3 ns to a lane gate and 2.0 to 2.1 ns below it,
       against 1.8 and 1.7 ns. Each buffer stage costs about 0.26 ns, and the
       3.9 mm to lane 0 about 1.4 ns of wire and buffers.
     - minor
     - The split was revised from measured stage delays to 2.40 ns to a
       gate and 2.50 ns below it, with the insertion limit of 4.5 ns
       binding their sum. Branches have two stages instead of three.
     - clock report at ss, tt and ff on the closed layouts, which fails on
       any budget or limit (4.359 ns at ss on the base)
   * - DR21
     - The model and the RTL agreed, but their decisions slipped against the
       transmitted bits: 164 symbols lost or doubled over the ten runs
       (``test=wrap`` 881 of 8,808 bits wrong, ``test=leak``
       1,139 of 9,630, ``test=mixed`` 621 of 5,225). The window metric is
       flat away from the true timing (a sample half-way between symbols
       scores at least 2,207 against 2,295 on the true timing for 8DPSK),
       so the best single hypothesis was often far off. In the first frames, whose metrics
       differ by a few LSBs, the lowest index among equals often made
       hypothesis 0 the best, four steps from 4, and the lane stepped up
       toward it. The lane walked past the point half a
       symbol from the true timing, and its steps across the 7/0 boundary
       then shifted the released index. The window metric never saturates.
     - serious
     - The interpolator's cutoff rises from 0.75 to 1.25 MHz, which takes
       the intersymbol interference on the true timing from about 20 phase
       units to 1. The selection sums the window metrics of the acquisition
       without the leak, jumps once after it, and then steps only after
       four wins in a row (DR42 gives the carrier offset's part, DR49 the
       jump score).
     - bench run ``test=leak``: 30 noiseless 200-symbol payloads, 8DPSK
       at ±1.25 and ±1.5 samples with leak 0, 3 and 7 and at ±10 kHz, and
       π/4-DQPSK at ±1.5 samples and ±10 kHz, each checked against its
       transmitted bits, eight of them draws that release 1.1 decided
       wrongly; the case generator stops if the model decides any
       of them unlike its bits. The slip study's noisy population at 1.25
       to 1.5 samples and leak 3 has no slip in 4,000 payloads (run record
       *Hypothesis selection by jump score*)
   * - DR22
     - Behind a payload that had waited itself, and so finished late, a
       start flag 48 samples after a waiting one replaced it, and the
       waiting payload vanished without an end entry, so the 48-sample
       spacing in the plan did not protect it.
     - serious
     - Only one start waits. A start flag that arrives while another one
       waits is passed over and gives no packet. The plan and the interface
       state the spacing that keeps every payload: no start flag while
       another one waits, met by 64 samples after the end flag of the
       payload two before, when that payload did not wait and made at most
       one net step from 7 to 0, and by 4 samples more for each further
       net step.
     - bench run ``test=lanes``: on lane 1, behind a 100-symbol payload that
       waited, a start flag 48 samples after a waiting one is passed over
       and the waiting payload decides exactly; the same pair 112 samples
       apart decides both. With the old lane sequencer the run fails on the
       missing packet.
   * - DR23
     - The three ``HYP_CTRL[6:4]`` flops of the hysteresis ECO could land
       behind a bank gate. The clock buffer of lane 3's sample SRAM stands
       beside the north centre channel, where the register block is, so a
       new flop hung on the nearest leaf would load only in the 8 of 105
       cycles in which that SRAM is selected, and never while lane 3 is
       idle. A write of margin 5 would then read back 0, and the ECO
       revision would behave as the base.
     - serious
     - A new flop takes the clock leaf of its neighbouring bit of
       ``HYP_CTRL``, not the nearest one, and the ECO's edit script stops
       with an error if the clock of that anchor passes any gate.
     - ``make eco``: the edit script traces each anchor's clock to the
       port; the ECO bench runs (``test=leak`` writes the margin and reads
       it back) on the routed ECO netlist
   * - DR24
     - Read literally, the CORDIC bank of 422 flops put the 14
       ``stage_valid`` bits behind their own stage gates. A valid bit then
       could never fall, since its gate opens only while the stage ahead is
       valid, and ``restart`` could not clear it. A copy of the RTL built
       that way aborted every packet of ``test=workload``.
     - minor
     - The plan counts 408 flops and keeps the valid chain on the lane
       clock, where its synchronous clear acts.
     - every bench run; the gate check below
   * - DR25
     - "A bank gate replaces the bank's load condition" was false for the
       interpolator window, where only the entry at ``write_entry`` loads. A
       copy that loaded all eleven entries failed ``test=workload`` at its
       first byte.
     - minor
     - The window has one gate per entry, whose enable is ``window_valid``
       and the entry's decode, so each gate is again the whole load
       condition.
     - every bench run; the gate check below
   * - DR26
     - The plan counted 24 bank gates a lane and 144 new gates, where its
       own table gave 25 and 150.
     - minor
     - Counts corrected. With one gate for each window entry the block has
       216 gates, 36 in each lane.
     - synthesis count of ``sdlclkp`` cells; the clock-tree stage log
   * - DR27
     - The stop rates and flop counts did not follow from the bank table
       (1,072 flops a lane, not 5,100 in the block; the hypothesis SRAM is
       stopped 83% of the time, not over 90%), the power arithmetic gave
       164.5 mW where the plan said 160, and 4.1 uW a flop disagreed with
       73.7 mW for 15,794 flops. The SRAMs appeared twice, by their views and
       at 5 mW each, and only the first can fall.
     - minor
     - Figures recomputed. The plan states that the goal is judged on the
       sign-off's ``power_mw``, which holds both SRAM terms.
     - the sign-off power runs of the gated layout (``runs/power.rst``)
   * - DR28
     - The write FIFO was said to run on the ungated clock in one paragraph
       and on the lane clock in another.
     - minor
     - It runs on the ungated clock, as the RTL has it.
     - text only
   * - DR29
     - The clock budgets had no row for the bank gates or the SRAM gates,
       although the clock check fails on any budget. With the delay buffers
       after a bank gate, the bank path's second part came to about 2.45 ns
       against 2.50 ns.
     - minor
     - The clock check reports every gate with its own budgets (to the
       gate, and below it), and the SRAM clock pins with their arrival.
     - ``make clock-report`` at ss, tt and ff
   * - DR30
     - The testbench reports BENCH PASS with no packets when its stimulus
       files are missing, so a run that cannot read its input passes.
     - minor
     - The case generator closes every stimulus and expected file with a
       count line, the number of words before it, after the file's end
       word. The testbench stops with an error when that line is missing or
       disagrees, so a run whose file is missing, empty or cut short fails.
     - every bench run, on its own files, which also close with a digest
       line (the CRC-32 of the words before the count line, whose top four
       bits an expected file keeps in a high digest line after it) that the
       bench checks, together with array entries left unread after it;
       ``make bench-selftest``, in which copies of the ``ready`` case that
       are missing, empty, cut in half, cut by their count and digest lines,
       cut by their digest lines alone or short of one line fail on the count
       or digest line, copies with one hex digit changed in a middle line,
       two middle lines swapped or one line appended fail on the digest,
       copies with the bench's fill word appended fail on the count of the
       file's lines, in both the stimulus and the expected file, expected
       copies without the high digest line or with a word changed and the
       digest line rewritten to match fail on the high digest line, and an
       unchanged copy passes
   * - DR31
     - A spare-built change of the reach or of the frame decodes fails setup
       in lanes 1, 4 and 5. The decodes and their loads lie 160 to 410 um
       from the lane's spare cluster, and a cluster ``xor2`` and ``nand2``
       with wires of 300 um each way take about 2.4 ns at ss, with their
       slew near the 1.5 ns limit, against +0.6 to +0.8 ns at the
       ``best_pair`` registers. The netlist has merged the reach decodes, so
       ``all6`` has no free form that ties a mux input.
     - serious
     - The specification counts timing through the cluster as a condition
       of a metal fix and gives ``all6`` its four gates. No rule is built,
       since none meets the acceptance conditions either.
     - the review's timing estimate of the base layout at ss, through the
       reach inputs and the ``best_pair`` loads of every lane; its run and
       reports were not kept, so the figures above are estimates, and no
       edited layout was made
   * - DR32
     - The condition on the other slips is decided by payloads beyond the
       specified 1.5 samples: 1,231 of the base's 1,352 lie at ±1.75 and
       ±2 samples. Within the bound ``all6`` has 126 against 121.
     - minor
     - The specification and the run record give the slips within the
       bound beside the total. The condition stays on the total.
     - ``python3 model/slip_study.py --rules candidates``, the run record's
       base table by offset
   * - DR33
     - The specification described the closest rule beyond the spares
       wrongly at hypothesis 4, where both opposite pairs compete, and
       applied its margin of 96 to every step, where the model applies it
       only in the wide reach (at c = 5 in frame 20, pair 6 at 1,100
       against 1,060 and 1,040, the model steps and the text held).
     - minor
     - Text corrected to the model's rule.
     - the model's rule ``all_o5g96n16`` in ``model/slip_study.py``
   * - DR34
     - The closest rule's side compare, add and second compare cannot follow
       the present compare in the selection cycle, which already takes
       about 6.9 ns at ss, so its cost of 265 gates and 23 flip-flops was
       low.
     - minor
     - The specification says that each side's best pair must be
       registered during the writes, at some more flip-flops. The rule is
       not built.
     - not run: the rule was neither synthesized nor timed
   * - DR35
     - The payload end text gave eight flush steps for every payload, the
       last push 1,043 cycles after frame N, release by flush steps alone
       below eight symbols, and samples read up to five after the end flag.
       A payload of N ≤ 8 symbols makes N flush steps, its last push comes
       105 N + 203 cycles after frame N, and frame N waits for samples up to
       nine after the end flag.
     - minor
     - Text corrected.
     - the flush check of the testbench, in the project's bench runs of
       both revisions (not in sign-off's): in each payload that completes,
       frames end at k = N, and the flush steps and the cycle of the last
       push match the figures above, with steps across the 7/0 boundary
       replayed and flush steps that wait for packer credits timed from
       the credits (408 payloads in the eleven runs, 45 of them with a
       step across the boundary, 36 shorter than eight symbols in
       ``test=dqpsk`` and 28 in ``test=credits``). ``test=credits``
       holds TREADY low from end flags through its case files and checks
       24 payloads whose flush steps wait for credits, on all six lanes.
       Sign-off runs it too, without the flush check. In ``make
       flush-check-selftest`` five lane sequencers that flush wrongly each
       fail the check, while the bench's own checks pass all but one of
       them, ``flush_due`` fails on ``test=credits`` as it is, and
       ``test=wrap`` with TREADY held from each end flag checks 29
       payloads held by credits
   * - DR36
     - The slip rates in *Hypothesis selection* (one in 50, one in 100 closer
       in) disagreed with the run record (90 of 4,000, and 7 of 1,800 within
       one sample).
     - minor
     - The record's figures are quoted.
     - ``python3 model/slip_study.py --rules candidates``
   * - DR37
     - The metal revision's ID did not say which database it marks. The
       hysteresis revision reads the same ID as the base, so a fix of both
       would read one ID on both.
     - minor
     - The metal revision would be made on the base revision only. The
       hysteresis revision is told from the base by ``HYP_CTRL[6:4]``.
     - text only; the revision is not made
   * - DR38
     - The ``farop`` rows read as if the opposite pairs stayed out of reach,
       but they compete. With a metric of 1,000 on hypothesis 0 alone at
       c = 4, ``farop6`` steps from 4 to 3 in frame 6.
     - minor
     - Rows reworded: every pair competes but those 1.5 steps away.
     - ``python3 model/slip_study.py --list-rules``
   * - DR39
     - A start that waits, or a start flag that arrives then, begins in
       the cycle in which the payload before it completes. In the next
       cycle the lane's ``frames_done`` still
       holds the old payload's value, so a beat for the lane that is
       dropped there (write FIFO or ring full) aborts
       nothing. The new payload runs without that sample (past its end,
       if that beat held the end flag) and gives no aborted packet, where
       the interface specification gives an abort.
       Found by the proof of mutant 95, whose lane simulation reaches it
       through a waiting start. The proof of 95 with the fix reaches it
       through a start flag that begins at once.
     - serious
     - The abort term of the lane sequencer takes a drop also while
       ``payload_begin`` is high, the cycle in which the frame state is
       still the old payload's. The other terms that read the old state in
       that cycle are the frame, flush step and stop decisions and the ring
       reads, which ``restart`` holds off, and the last-release compare,
       whose old release count meets no push there. The layouts of release
       1.1 keep the defect.
     - bench run ``test=handover`` (``make handover``), which the RTL
       passes. Its 25 attempts drop the waiting payload's end flag from 12
       cycles before to 12 after its begin. A copy of the RTL with the new
       term taken out (``tests/cases/mutants/begin_drop.patch``) fails
       attempt 14, in the cycle after the begin, where the payload runs
       on and is not aborted. ``make survivor-proof-95-fixed`` proves
       mutant 95 on the RTL and fails on that copy. In sign-off, bench run
       ``test=counters`` ends with ten such attempts on lane 0, from a
       waiting start and from a start flag that begins at once, dropped
       from two cycles before to two after the begin
   * - DR40
     - A start flag arrives in the cycle in which a waiting start begins.
       It waits in its turn, and the payload that begins has not yet seen
       its end flag. The new start is neither passed over, as a start
       that arrives while another one waits is, nor does it abort the
       payload that began, as a start before the end flag does. If the
       beat also carries the end flag (a payload of one symbol), mutant
       95 reads that flag in the next cycle as the running payload's end.
       Found by the proof of mutant 95 with the fix of DR39.
     - minor
     - The interface specification (*Sample stream*) forbids a start
       flag while another one waits, and now says that a flag that breaks
       this rule can reach the lane in the cycle in which the waiting
       payload begins, with no specified outcome. A source that keeps its
       start spacing never sends one in that cycle. The RTL is not
       changed.
     - ``make survivor-proof-95-fixed``: the lane simulation of
       ``tests/formal/lane_start_stimulus.sv`` shows the case, and the
       proof of 95 assumes the start rule
   * - DR41
     - The last flush step of a payload, held by packer credits until the
       step before it is no longer due, starts a cycle after the credit rule
       allows. The lane sequencer registers ``steps_left`` from the release
       count plus the releases still due, and both count a step's release
       in its cycles 152 and 153. The last step therefore cannot start from
       a decision in cycle 153 or 154 of the step before it, and it starts
       two cycles late when the lane regains its third credit in that cycle
       153. No byte changes. Found by an earlier draw of ``test=credits``,
       in which flush step 8 of lane 0's 16-symbol payload 1 starts 942
       cycles after the start of frame 16, where the rule gives 941.
     - minor
     - None in the layouts of release 1.1, which are kept. A later
       revision should form the step's go condition in its own cycle from
       the release count and the releases still due, less one while a
       release is counted but its step is still due. A copy of the RTL
       with that change (a trial, not kept) passes ``test=credits_late``,
       the same case with TREADY forced high two cycles before the case
       raises it, and the eleven bench runs. The unregistered sum alone
       still starts the step a cycle late in the second case.
     - open: bench run ``test=credits_late`` (``make credits-late``), the
       failing draw kept in the case generator with its own seed. The RTL
       fails the flush check there at flush step 8 of lane 0's payload 1
       and nowhere else, and the target fails with ``DR41 open`` while it
       does
   * - DR42
     - A clean 8DPSK payload at a carrier offset of ±10 kHz, within the
       bound of the design specification, had 1 to 6 of 200 symbols decided
       wrongly. Each term of the window carries the offset's turn times its
       age (3.6 degrees a symbol at 10 kHz), on top of the interpolator's
       interference. Even the hypothesis nearest the true timing decided
       wrongly whenever that timing lay a quarter of a sample from it, and
       the flattened metric drew the selection away from the true timing.
     - serious
     - Each hypothesis keeps an estimate of the turn a symbol from its
       newest term and removes age times the estimate from every term from
       frame 4 on, together with the wider interpolator and the selection
       of DR21.
     - bench run ``test=leak``: noiseless 8DPSK at +10 and -10 kHz, on
       time and at ±1.25 samples, and π/4-DQPSK at ±10 kHz, checked against
       their transmitted bits, and six payloads of whole pulses within
       ±10 kHz (DR49)
   * - DR43
     - A full 2-DH3, 3-DH3, 2-DH5 or 3-DH5 packet was aborted after 253
       bytes (π/4-DQPSK) or 380 bytes (8DPSK). The lane's 12-bit sample
       count wrapped at 4,096 samples, the frames then waited for samples
       that were never counted, the ring filled and a drop aborted the
       payload.
     - serious
     - Every count that a payload's length bounds is widened in the lane
       sequencer (samples since the start flag 14 bits, symbol index 12
       bits, release count 13 bits), and a payload holds up to 4,096
       symbols.
     - bench run ``test=dqpsk``: one full packet of each of the four types
       on lanes 0 to 3, 1,484 to 2,734 symbols, checked against the
       transmitted bits, then PACKETS and ABORTS read exactly
   * - DR44
     - The AXI4-Lite port took AW, W and AR beats at the first two
       ``axil_clk`` edges after either reset fell, because the readies were
       cleared from synchronizers that assert at the first edge. After
       ``axil_rst_n`` those beats were never answered. A response held by
       BREADY or RREADY stayed valid for two edges into the reset.
     - serious
     - The readies of the three skid buffers and the response valids clear
       from synchronizers that assert at once and release synchronously,
       so nothing is taken while either reset is low, and BVALID and RVALID
       are low during ``axil_rst_n``. The hand-off halves stay cleared
       synchronously (DR16).
     - bench run ``test=resets``: each reset alone, a write and a read
       presented at the fall and one ``axil_clk`` cycle later, held until
       taken, taken only after the release and answered OKAY; a response
       held by BREADY or RREADY low as ``axil_rst_n`` falls; from then on in
       that run, readies low from each fall and responses low from the first
       edge
   * - DR45
     - Review of the mended selection: when the best pair after frame 8 was
       one of the two that hold hypothesis 4, the lane stayed at 4 even if
       the pair's other member was stronger. With noise 12 at leak 7 and the
       timing half a sample off, 30 of 40 payloads stayed one step off, some
       for the whole payload.
     - minor
     - The steps compare the metrics of the current hypothesis's two
       neighbours with its own, so the lane moves to the stronger member of
       its own pair (DR49).
     - bench run ``test=leak``: whole-pulse payloads half a sample off,
       which the lane decides as sent only when it leaves hypothesis 4 for
       the nearer one
   * - DR46
     - Review of the mended selection: payloads of 1 to 5 symbols make
       their jump from nearly equal metrics, and a 1-symbol payload gives
       every hypothesis the metric 63. In the model, without noise, within
       the start and carrier bounds, 5 and 3 of 100 8DPSK payloads of one
       and two symbols and 6, 5 and 1 of 100 π/4-DQPSK ones of one to three
       symbols are released wrongly, and none of 4 symbols or more.
     - minor
     - None in the RTL. The design specification says that only payloads
       of 6 symbols or more are covered, and why. An EDR payload is longer.
     - run record *Selection by metric and magnitude*
   * - DR47
     - Review of the mended selection: the frame count of the rotation
       estimate could be read as counting the load frames, and the order
       of equal step pairs that wrap round the eight was open. Two correct
       readings would differ.
     - minor
     - The design specification names the frame index k and the pair
       number 0 to 7.
     - design specification; the model's self-test and the RTL agree in
       every bench run
   * - DR48
     - Review of the mended selection: the hysteresis revision's document
       patch no longer applied to the new text, so ``make eco-src`` and
       everything behind it failed.
     - serious
     - The revision's patches are written against the mended base.
     - ``make eco-src``, the revision's twelve bench runs including
       ``test=margin``, which fails when the margin is ignored (DR50)
   * - DR49
     - Clean 8DPSK payloads of whole raised-cosine pulses (roll-off 0.4,
       neither cut nor tapered) within both input bounds were released
       wrongly: 131 of 40,000 at leak 3 without a carrier offset, 14 of them
       a symbol off, and 145 of 40,000 within ±10 kHz. After frame 8 the
       pair sums could rank the flank half a symbol away above the true
       timing, the jump then went to the wrong side, and the steps reached
       the true timing across the 7/0 boundary, which moved the release
       index. Neither the jump nor a step moved the lane to the stronger
       member of its own pair. The case generator's transmitter cut the
       pulse at three symbols with a Hann taper, which hid the defect.
     - serious
     - The acquisition is frames 1 to 9. The jump after it takes the
       hypothesis of 1 to 7 with the largest acquisition sum, whose terms
       carry a magnitude penalty (DR51), and from frame 10 the steps compare
       the two neighbours' metrics with the current one (design
       specification, *Selection*).
     - bench run ``test=leak``: twelve noiseless 200-symbol payloads of
       whole pulses at leak 3, each decided wrongly by the selection on
       pair sums, checked against their transmitted bits; the populations
       of DR51
   * - DR50
     - The hysteresis revision's jump changed the hypothesis without the
       margin. With ``HYP_CTRL`` = 0x73 and payloads of eight symbols 1 to
       1.5 samples off, whose last selection is the jump, ``STATUS`` showed
       hypothesis 1, 2, 6 or 7 although the best candidate led by 258 to
       1,251.
     - serious
     - The margin is added to the lane's own score or metric in every
       compare, the jump's as well as the steps'.
     - ``test=margin`` of the revision: six clean eight-symbol payloads 1
       to 1.5 samples off at margin 7, in which the lane must stay at
       hypothesis 4; with the margin taken from frame 10 only, the run fails
   * - DR51
     - Review of the selection by jump score (the metric plus 16 for each
       frame of agreement of neighbouring decisions on either side and 8
       one pair farther out): without noise, within both input bounds, the
       reference model released 3 payloads of whole raised-cosine pulses
       wrongly, 2 of 80,000 of 200 symbols at leak 3 (seeds 61,006,711 and
       71,036,243) and 1 of 28,000 of 6 to 40 symbols at leak 0 (seed
       81,005,964, 20 symbols). Each jumped to a hypothesis about 1.2
       samples off that won by 8 or 9 points. The window metric, from the
       phases alone, is nearly flat across the symbol, and in nine frames
       the agreement does not always tell the flank from the true timing:
       none of 720 rules built from these inputs (weights, and the first
       frames of the sums) jumped right on all of 114,000 payloads.
     - serious
     - The phase unit gives each slot's magnitude. In frames 1 to 9 each
       hypothesis adds its window metric less 16 times the change of its
       magnitude since its previous slot, at least 0, and the jump takes
       the largest sum of hypotheses 1 to 7. On the true timing whole
       pulses meet the Nyquist condition and the magnitude stays constant
       from symbol to symbol. The agreement counters are gone (design
       specification, *Phase unit*, *Hypothesis selection*).
     - bench run ``test=leak``: the three payloads, which the RTL of
       release 1.3 releases wrongly, checked against their transmitted
       bits, and 42 nine-symbol payloads whose jump the magnitude penalty
       decides by less than 128 points. In the reference model none of
       the 178,000 such payloads within both bounds, 8DPSK and
       π/4-DQPSK at amplitudes of 250 to 1,800, is released wrongly at any
       leak (run record *Selection by metric and magnitude*)
   * - DR52
     - Review of the steps of release 1.3: clean 8DPSK payloads within both
       bounds at an amplitude of 100 and leak 0 were released wrongly, 2 of
       200,000 of 200 symbols (seeds 61,001,734 and 61,042,805, one symbol
       each). Within about half a sample of the true timing the window
       metrics lie within a few points of each other, at leak 0 each is one
       frame's, and a neighbour that led by 1 to 8 points in four frames in
       a row moved the lane half a sample or more off the true timing.
     - serious
     - A frame counts as a step's win only when the neighbour's metric
       exceeds the lane's own by more than 8. The lane's own metric is
       raised by 8 in the step's compare, not at the jump, and the
       hysteresis margin adds to it (design specification, *Selection*).
     - bench run ``test=leak``: the two payloads at leak 0, which the RTL
       of release 1.3 releases with one wrong byte each. In the reference
       model none of 458,000 payloads within both bounds at amplitudes of
       40 to 1,800 is released wrongly at any leak (run record *Release
       1.4*)
