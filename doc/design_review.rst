Design review
=============

The architecture was reviewed against the requirements before design work,
and again after the first specification draft. Each row gives a case that
fails in the reviewed plan, its severity, the change that fixed it or the
reason there is none, and the test or run that covers it. Tests marked
planned do not exist yet and carry the name they will have. The known-issues
list in the README repeats every row that is still open.

First review of the architecture
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Signature F0 {0-16} F1 on lane 0. Flow X ends a frame with F0, flow Y
       sends 1,200 scanned bytes on the lane, X then starts a frame with F1.
       The gap in X is 0 but lane positions give 1,200, so X is forwarded.
     - high
     - Offsets count the scanned bytes of the flow. The flow tracker keeps
       each slot's offset and the frame marker carries it.
     - Model test ``test_interleaved_flows_gap`` (passes). Scenario
       ``interleave`` (passes).
   * - 2
     - A 2.9 s flow holding F0 * F1 has its entry read as stale by a
       modulo-2^29 position test, so F1 is missed. An old flow's fragment that
       ends where the next flow in the slot starts is inherited by it.
     - high
     - Staleness is decided by an 11-bit slot stamp advanced on reassignment
       and every 2^18 flow bytes, with sweeps before 1,024 advances.
     - ``make stamp-check`` (exhaustive at 6-bit stamps, plus simulated
       slot lives with sweeps; passes). Model tests ``test_epochs`` and
       ``test_slot_reuse_equal_position`` (pass). Scenario ``slot_reuse``
       (passes); ``epochs`` in the full set (fails).
   * - 3
     - A link drop restarts lane positions while SRAM entries survive, so a
       new flow in slot 9 sees a live entry and is blocked falsely.
     - high
     - Offsets and stamps live in the flow tracker, which a lane reset keeps.
       A scan or chain reset or a table load ends the session, and the next
       session clears both SRAMs first.
     - Scenarios ``link_drop``, ``reset_scan``, ``reset_chain``, ``reset_tx``
       and ``reset_host`` (pass), each in mid-traffic. A transfer is offered
       in the first cycle after the tx and host resets end. After a scan
       reset the receive MACs restart at the next preamble, and after a chain
       reset the session has ended, so nothing is offered in that cycle
       (README, known issues).
   * - 4
     - With the SRAM chosen by one signature bit, a 60/40 hit split loads one
       SRAM with 33.3 M updates/s against 31.5 M/s, and its backlog grows
       until deadlines flag flows.
     - high
     - The SRAM is chosen by the parity of slot and group. The scheduler must
       reach 80% efficiency under load with batches of eight or more.
     - Full-set run ``rate_hot`` (fails on the chaining faults); queueing
       analysis in the rates section of the specification.
   * - 5
     - With 128 entries per flow and SRAM and a stash freed only by expiry,
       43 flows with 60 live states, or one-frame UDP churn, fill the stash in
       about 15 ms.
     - high
     - 1,024 slots per lane give each flow 512 addresses. Signatures with
       equal first fragments never share a group. The stash frees a slot's
       entries on release and sweep.
     - Full-length run ``stash_churn`` (not built). The second review's
       case 5 below shows that the stash is still too small.
   * - 6
     - 64-byte one-frame flows on four lanes give 5.95 M events/s against
       under 0.8 M/s over SPI, and events and flags are lost silently.
     - high
     - Only a flow's first match is reported. A lost event flags its flow.
       Flags are sticky per-slot bits with per-cause counters outside the
       queue. Events carry the flow hash and flow offset.
     - Scenarios ``event_overflow`` and ``event_after_reuse`` (pass). Host
       unit testbench queue overflow case (passes).
   * - 7
     - Receive at +100 ppm and transmit at -100 ppm with back-to-back
       1,518-byte frames add 2.46 ns per frame, use the latency reserve in
       2.5 ms and overflow the frame buffer in 94 ms with no flag.
     - medium
     - The transmit MAC shortens the inter-frame gap to 8 bytes while the
       lane backlog is high. A full frame buffer flags the flow.
     - Scenario ``drift`` in CI (passes). Full-set run ``drift_long``
       (failed before the SRAM read timing fix, not rerun since). MAC unit testbench gap of 8
       bytes (passes).
   * - 8
     - Consecutive anchor positions whose fragments fail give two candidates
       per clock against one compare per clock, and a 1,460-byte payload
       leaves about 9 µs of backlog.
     - medium
     - A verifier lane sustains one candidate per clock and absorbs bursts in
       its candidate queue. A dropped candidate flags the flow.
     - Scenario ``dense_anchors`` (passes). Verifier unit case ``dense``:
       bursts up to 68 bytes absorbed, flagged from 70 (passes).

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A blocked TCP flow sends FIN. The flow ends, the sender retransmits
       the segment that completed the match, and the retransmission starts a
       clean flow that is forwarded with the rest of the file.
     - high
     - A blocked flow is never ended by FIN or RST. It keeps its slot until
       no frame has arrived for the blocked hold (default 120 s).
     - Model test ``test_blocked_flow_survives_fin``, parser unit test and
       scenario ``blocked_fin`` (all pass).
   * - R2
     - A 32-byte fragment at flow offset 1,450 of a flow with 1,460-byte
       segments is split over two frames and never found. A sender with short
       segments evades every fragment.
     - high
     - Each flow's last 31 scanned bytes are scanned ahead of its next frame
       (specification, Carried bytes). The 56 block RAMs come from the
       receive FIFOs, the bucket words, the frame buffers and the host's
       sticky bits and counters (specification, Resources).
     - Model tests ``test_fragment_across_frames`` and ``test_split.py``
       (pass). Scenario ``split_fragments`` in CI (passes).
   * - R3
     - A{0-10}B with A at 0, A at 8 and B at 20 is missed, because the second
       A cannot renew the state. A*C{0-3}D is missed in A, C, filler, C, D.
     - high
     - Rule 2 (renew) of the chaining rule keeps the later end when its own
       gap is absent or unbounded and the next gap has no minimum or has
       failed. The remaining differences are tabled in the specification.
     - Model tests ``test_renew_first_fragment``, ``test_renew_unbounded``
       and one per row of the differences table (pass).
   * - R4
     - A flow that lives 2,048 epochs (537 MB) meets its own start stamp
       again, and its partial matches are then read as empty.
     - high
     - A live sweep moves the flow's start stamp to the oldest stamp it left
       and clears entries of earlier flows.
     - ``make stamp-check`` catches the fault ``no-start-advance``. Chaining
       unit testbench case ``stamp_wrap`` (passes).
   * - R5
     - 2,048 two-fragment signatures whose first fragments all occur in one
       flow fill its 512 addresses and the 512-entry stash, so the flow is
       flagged at the permitted hit rate. 4,096 flows with 24 live states
       each need about 1,600 stash entries.
     - high
     - A stash of 512 sets holds every spilled state of one flow, and an
       overflow table in eight reserved slots per lane takes what the stash
       cannot (specification, Stash and Overflow table; rates, Partial-match
       capacity).
     - Pipeline model with the overflow engine (``make model``). Scenario
       ``overflow_flow`` in CI (passes). Full-length run ``live_2048``
       passes; ``flows_24`` and ``stash_churn`` fail with 8 and 5 dropped
       hits, because the engine does not yet free ways by serial (C2,
       ``runs/full-09.rst``).
   * - R6
     - A{0-200}B with A at offset 0 and B 260 bytes into a frame that starts
       at 524,140 and crosses 2^19. With the frame's stamp applied to the
       whole frame the gap reads 108 and a clean flow is blocked.
     - high
     - The stamp of every hit offset is derived from the frame's first
       offset, adding one where the offset crosses a 2^18 boundary. The
       entry takes the stamp of its end and the comparison uses the start.
     - Model test ``test_epoch_boundary_inside_frame`` (passes).
       ``make stamp-check`` catches the fault ``frame-stamp``. Chaining unit
       testbench case ``epoch_crossing`` (passes).

Findings from the derivations and the models
--------------------------------------------

The rates derivations, the Murphi models and the first runs of the design
found the following cases in the revised plan. Each changed the
specification or stands in the known issues.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A far entry is rewritten by a live sweep only when ``S0 - E >= 2``
       read modulo 2^11, so an entry written after the sweep started (E
       above S0) was read as far and pushed back, and a 35-byte gap then read
       as far.
     - high
     - Far is ``S0 - E`` read as a signed 11-bit number, 2 or more.
     - ``make stamp-check`` fault ``unsigned-far`` (caught).
   * - D2
     - The stamp of a hit offset was derived from the start stamp F, which a
       live sweep moves, so an old flow's entry was read as live by a new one.
     - high
     - Stamps of offsets count from the flow's first stamp B; F only bounds
       membership.
     - ``make stamp-check`` (passes).
   * - D3
     - A live sweep started only at S - F of 512 lets a slot reach about
       1,280 advances since its last sweep after many short flows.
     - medium
     - A slot is swept at 768 advances since its last sweep, live or
       released, and also at S - F of 512.
     - ``make stamp-check``; message model fault ``older sweep rule``.
   * - D4
     - Sweeps cost about 4 M accesses/s per SRAM against the 1.6 M assumed,
       and 80% scheduler efficiency leaves about 9 in 10^3 minimum frames past
       the deadline.
     - high
     - In-flight table and queue of 32, paced sweeps, release sweeps that
       write without reading, one idle clock after a write run, the read
       skip for a flow's first frame, and late frames that leave at their
       deadline without a flag (specification, Chaining pipeline and Late
       frames).
     - ``tools/queue_model.py`` runs in the rates section. Full-length runs
       of every profile: 44 of 47 scenarios pass, ``minimum`` among them
       (``runs/full-09.rst``).
   * - D5
     - At 200 ppm, frames below about 1,490 bytes pass the 2 µs bound after
       about 2.2 ms, because the backlog threshold counts bytes.
     - medium
     - ``backlog_high`` follows the lag of the oldest decided frame, its wait
       plus the line time ahead of it from a model of the transmit line,
       with a limit of 0.30 µs (rates, Clock offset).
     - ``tools/queue_model.py drift`` (at most 1.86 µs at every size at
       200 ppm). Scenario ``drift_short`` in CI (passes; fails with the
       threshold on bytes).
   * - D6
     - A MATCH that blocks the flow on arrival drops an older frame of the
       same flow that still waits for the other unit's DONE.
     - high
     - The flow is blocked when the frame holding the match is decided
       (specification, Hit-path protocol rules).
     - Message model fault ``block when the MATCH arrives`` (caught). The
       verdict lane raises the block at the decision (``mark_block``), read
       in the RTL; no testbench case yet holds an older frame of the flow
       waiting for the other unit's DONE when the MATCH arrives.
   * - D7
     - Three hits on one word back to back, the second needing the overflow
       engine. With only D1 to C1 held, the first hit's write leaves W2 and
       W3 while the third waits in R, so the third misses that fix and reads
       progress 1 instead of 2.
     - high
     - Every stage from K to W3 holds while the engine works, D1 to D3
       drain into the queue, and the ops in L1 and L2 take their gap entries
       again (specification, Overflow table).
     - Pipeline model ``overflow.m`` (passes; the D1 to C1 hold fails).
       Chaining unit cases ``hold_keeps_fixes`` and its idle variants
       (pass).
   * - D8
     - A new flow takes a slot without a release sweep, and its first frame's
       hit skips the read of a word that still holds the old flow's entry and
       leaves the state unchanged. A later live sweep takes the empty word
       from the in-flight table, clears nothing, and the old entry ages past
       the range that the sweeps keep.
     - high
     - A live sweep writes back every word whose table entry started
       blank, after a skipped read or as a release sweep's word
       (specification, Chaining pipeline).
     - Pipeline model ``overflow.m`` (passes; the unwritten word fails).
       Chaining unit case ``live_sweep_unread_word`` and its variants
       (pass; it failed before the write-back).

Review of the carry, overflow and late-frame change
---------------------------------------------------

The revised specification (carried bytes, stash and overflow table, late
frames, chaining figures and budgets) was reviewed against the requirements
before its RTL was written. The review recomputed the budgets and found the
cases below, and the specification was changed as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A live sweep at S0 = 512 rewrites a far entry of A{0-100}B (end
       1,048,516, stamp 3) to stamp S0 - 2 = 510. The next frame carries 31
       bytes across the epoch boundary, so a B that starts in them has
       H = 511, reads d = 1 and a gap of 50, and a clean flow is blocked.
     - high
     - Far is ``S0 - E >= 3`` and far entries are rewritten to S0 - 3, which
       the live sweep's return also gives F. Stored stamps stay within 772 of
       the slot's stamp.
     - ``make stamp-check`` with hits that start in the carried bytes, which
       catches the fault ``rewrite-s0-2`` (CI). Chaining unit case
       ``sweep_far_carry`` (passes).
   * - C2
     - Seven short flows in slots whose keys share stash set 13 each spill
       one state and end. Ways and overflow entries of other slots were free
       only after those slots' release sweeps, so the seventh is lost with
       two states live. At minimum frames with random hits the stash fills in
       about 5 ms and 6 % of frames are flagged.
     - high
     - Each marker carries the flow serial (B bits 2:0), the unit keeps each
       slot's current serial in the gap table's spare bits, and the overflow
       engine frees ways and entries of other slots whose serial is not
       current (specification, Flow serials).
     - Pipeline model with serials (``make model``). The engine's freeing by
       serial is not built, so chaining unit case ``dead_ways`` is planned
       and full-length run ``stash_churn`` fails with 5 dropped hits
       (``runs/full-09.rst``).
   * - C3
     - A hot key in the overflow table, one hit per 8 bytes of a 1,460-byte
       flow, costs one 25-clock engine operation per hit, 4.1 times the
       unit's clock, and every lane of the unit then drops hits.
     - high
     - A key found in the table is moved into its stash set, by a swap with
       the way that the set's replacement bit names when no way is free.
     - Chaining unit cases ``overflow_key_stays`` and ``overflow_same_key``
       (pass). Full-length run ``hot`` with all hot flows on one unit
       (planned).
   * - C4
     - With FLAG_POLICY set to block, a late one-frame flow whose frame
       completes a match is forwarded at its deadline before its MATCH
       arrives, so the register cannot block what exceeds capacity.
     - high
     - A late frame follows FLAG_POLICY: with the lane's bit set it is
       dropped and its flow flagged with LATE; with it clear it is forwarded
       unflagged and a late MATCH flags the flow with LATE.
     - Verdict unit cases ``late_pass``, ``late_block`` and ``late_match``
       (pass).
   * - C5
     - A UDP flow of 64-byte frames sends 25 DATA beats a frame instead of 9
       from its second frame on. The 16 carried beats add 0.20 µs to a stage
       that the budget gives 0.20 µs and that already takes 0.25 µs, and the
       budget did not show it.
     - medium
     - The carried beats are in the latency budget (specification, Carried
       bytes), and such frames become late frames. The late share of a
       profile of continuing 64-byte flows is measured. No change wins the
       16 clocks back.
     - ``tools/queue_model.py`` profile ``minimum_tcp``. The full-length run
       of the same profile fails: the verifiers walk the carried anchors
       again and drop 94,594 hits (``runs/full-09.rst``, README known
       issue 2).

The review also corrected figures of the Resources section (the carry's bits,
the LUT rows, which left 2,262 LUTs of the top level and glue unassigned, the
verdict unit's flow-record cell, the overflow excess of 0.33 states a set)
and named three lesser weaknesses. The renew rule can keep a different end
when a cut falls inside overlapping hits, so A{0-10}B with B = b1 b2 b3 b4 A
b9 matches in one frame and at every cut but one, which a sender can choose.
The model applies the same rule, so the design and the model agree, and the
case stands in the known issues. A flow beyond 2^32 bytes has its offset wrap,
which shortens its carry once per wrap; the read skip tests the marker's
``fresh`` bit and not the offset, so it is unaffected. When the 32 records of
a lane are held by late frames, a new frame is flagged with
FRAME_BUFFER_FULL.

Defects found in the built design
---------------------------------

The regression cases and runs of the built design found the faults below.
Each case was added to the testbench named in the last column and seen to
fail on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A hit that leaves its state alone hands the hit of the same key behind
       it its own g_j as the next gap. ``a * b {10-} c * d {41} e`` with c at
       120 - k ahead of a renewing d misses the match, ``F0 {6-25} F1 {0-}
       F2`` with F2 in the carried bytes gives a false match, and a B ahead
       of an A in ``A {0-5} B * C {0-60} D`` restarts the state wrongly.
     - high
     - Port A of the gap table reads g_p of the predicted state for every
       hit that does not take a forwarded one, and the overflow engine reads
       the same entry, so a state always carries its own next gap.
     - Scenarios ``chain_renew``, ``chain_false_match`` and
       ``chain_restart`` in CI, chaining unit cases ``next_gap_*`` and the
       unit testbench's check of the gap handed on from C2 (pass).
   * - E2
     - A frame of a five-tuple that arrives in the 512-clock hold after its
       FIN or RST frame misses the held slot and starts a new flow, so the
       retransmission of a matching FIN segment matches again and the ACK
       after it passes.
     - high
     - The lookup finds held ways, a frame in the hold joins the flow and
       renews the hold, and a block makes the flow live again. The
       specification (Flow life) states the bound at the pins.
     - Scenarios ``fin_match`` and ``fin_follow`` in CI, parser unit case
       ``run_fin_hold`` and model tests (pass).
   * - E3
     - A frame end that read its slot word before a block or flag was
       applied sends its info unmarked after the verdict lane's pulse, so the
       next frame of a matching flow passes for gaps of 15 to 42 bytes.
     - high
     - The flow tracker sets pulses of the frame's slot in the info from the
       start of the frame end until the info is taken, and the verdict lane
       marks an info taken in the pulse's own clock.
     - Scenarios ``handover_block`` and ``handover_flag`` in CI, parser and
       verdict unit handover sweeps with four planted faults (pass).
   * - E4
     - A transmit reset of 5.12 µs leaves the frame buffer too little room
       for the next long frame, which is lost and flags its clean flow, and
       a frame cut in its last byte counts as sent.
     - high
     - The tx reset lasts 640 ns, which the buffer derivation now includes,
       and a frame counts as sent at the edge where the output cells take
       its last byte.
     - Scenarios ``reset_tx_room`` and ``reset_tx_sweep`` in CI, the MAC
       unit testbench's 8 ns steps and the reset-unit bench ``transmit``
       (pass).
   * - E5
     - The place-and-route report had no planned SCLK frequency, so no seed
       could pass and hold was never written, and the release target could
       not fail on the seed rule or on a failed full-length scenario.
     - high
     - SCLK is planned at 50 MHz, each seed leaves a verdict, the seed report
       fails without the committed seed and one other, and the full-length
       target fails after writing its record.
     - ``make report-selftest`` (``runs/signoff-gates.rst``).
   * - E6
     - Release sweeps of one set fall due together on every lane, and a
       lasting stall of a chaining unit or of the flow tracker reaches the
       receive FIFOs, so frames are lost uncounted or cut as LINK_LOSS with
       the link up.
     - high
     - Release points spread over lane, table and way, one sweep out per
       lane, an eight-place sweep queue, release words every 8 clocks, a
       closing-queue place reserved at the lookup, hits dropped before
       control beats in the router, and frames dropped whole at their first
       beat and counted (specification, Receive-path overload).
     - Scenarios ``release_sweeps``, ``chain_behind`` and ``runts`` in CI
       (pass), router, MAC and parser unit checks with planted faults.
   * - E7
     - A lasting stream of late-result events holds the flow tracker's
       lookups back, so a long frame that waits fills the receive backlog
       with its own beats and is dropped whole. Its flow keeps no flag, and
       its later frames are scanned with the dropped bytes missing, so a
       match names the wrong offset (6,658 against 24,058).
     - high
     - A dropped frame leaves the parser as an empty frame with its own
       sequence number and lookup, and the verdict unit flags its flow with
       QUEUE_OVERFLOW. A refused five-tuple lookup flags the slot that holds
       its flow. The top-level comparison covers every unflagged flow.
     - Scenario ``late_runts`` in CI (fails at 93cb920, passes since
       b098ec4, ``runs/late-runts.rst``), verdict unit dropped-frame cases
       with planted faults (pass).
