Verdict unit
============

The verdict unit (``gw_verdict``) of a pair stores every frame of its two lanes
while the frame is scanned, waits for the frame's results from both chaining
units or for its deadline, and then forwards the frame to the partner port's
transmit FIFO or drops it. It writes the event of a flow's first match and a
flag report for every flagged frame, tells the flow tracker which slots to
block or flag, and pairs the units' SWEEP_DONE beats. Everything runs in
scan_clk, so the unit has no clock crossing of its own.

Each lane has its own pipeline (``gw_verdict_lane``). The two lanes share the
report block (``gw_verdict_report``), which keeps a flow record of each frame
and builds the reports. Lane 0 and lane 1 of unit ``PAIR`` are lanes
``2*PAIR`` and ``2*PAIR+1``.

Data path
---------

A lane works in these steps:

1. The copy writer puts each frame into the frame buffer as 18-bit words (two
   bytes and their ``keep`` bits) and, at the frame's last beat, queues the
   frame's end address, whether it was stored, and the time of the last byte.
2. The frame info goes to a queue of eight frames awaiting a verdict. Its seq,
   slot and flow hash are also written to the flow record.
3. Results are taken one at a time from the two units' streams and gathered
   for the oldest frame awaiting its verdict: the DONE of each unit, the OR of
   their causes, and the match with the lowest hit index.
4. The oldest frame is decided when its info and its copy are both in and it
   is not chained, both DONE beats are in, its deadline has passed, or the
   session has ended. The verdict and the report job are produced in that
   cycle, and the transmit queue entry, the counts and the pulses to the flow
   tracker in the next.
5. Decided frames that were stored go to the transmit queue in arrival order.
   The reader streams a forwarded frame to ``tx_*`` and releases a dropped
   one at once.

Verdicts
--------

A frame's causes are the OR of:

=================== ==========================================================
Cause               Set when
=================== ==========================================================
from the DONE beats the units' causes, with QUEUE_OVERFLOW for a ``lost`` END
DEADLINE            a chained frame is decided by its deadline
FRAME_BUFFER_FULL   the frame was not stored
FLOW_TABLE_FULL     ``no_slot`` in the frame info
STATE_DISCARD       a chained frame is decided outside a session
LINK_LOSS           ``truncated`` in the frame info
=================== ==========================================================

A frame is flagged when its info says so, when an earlier frame of its slot
flagged the flow while this one was waiting (see `Frames in flight`_), or
when any cause is set. A frame is unscanned when it is neither chained nor
short of a slot. The drop rules of the specification ("Verdicts") are applied
in order, and the first that holds names the frame's count:

=============================================== ==================== =========
Rule                                            Verdict              Count
=============================================== ==================== =========
FCS bad, runt, oversize or truncated            drop                 the error
flow blocked, or a match in the frame           drop                 5
flagged and not stored, or flagged and policy   drop                 6
flagged, policy clear                           forward              7
=============================================== ==================== =========

An unscanned frame is counted as such and is dropped when the lane's policy
bit is set. Every frame counts once as a frame. ``count_strobe`` bit
``9*l+k`` pulses for lane ``l``:

=== ==================
k   Count
=== ==================
0   frames
1   FCS bad
2   runt
3   oversize
4   truncated
5   dropped blocked
6   dropped flagged
7   passed flagged
8   unscanned
=== ==================

The match of a frame is the one with the lowest hit index among the MATCH
beats of both units. When the flow was not blocked before, it gives the event
report, and ``block_valid`` pulses with the slot. ``flag_valid`` pulses with the
slot for every frame whose own causes are not zero, so the flow stays flagged.
Neither pulse is sent for a frame without a slot, or outside a session, when
the flow tables have been emptied.

Deadline
--------

The deadline is counted in scan clocks from the frame's last byte written to
the buffer. The frame's DONE beats leave the chaining units after the rest of
the scan path has seen the frame, and the latency budget (architecture, "Rates
and latency") gives these stages after the last byte has been copied:

=============================== ========
Stage                           Budget
=============================== ========
Parser and scanner              0.20 µs
Verifier                        0.25 µs
Router                          0.10 µs
Chaining queue and pipeline     0.60 µs
Return and verdict              0.10 µs
Total                           1.25 µs
=============================== ========

``DEADLINE`` therefore defaults to 100 scan clocks. With the receive path
(0.10 µs) ahead and the transmit path (0.15 µs) behind, a frame decided at its
deadline leaves 1.50 µs after its last bit arrived, and the 0.5 µs reserve is
left for the transmit lag. The testbench checks that a frame decided by the
default deadline leaves between 100 and 108 clocks after its last byte.

Frame buffer
------------

A lane stores and forwards, so at equal line rates the buffer holds at most a
frame of ``N`` bytes plus what arrives while the frame waits for its verdict
and for the transmitter: ``N + r (L + D)``, with ``r`` = 125 bytes/µs, ``L``
the verdict latency and ``D`` the transmit lag.

============================================================= =====
Case                                                          Bytes
============================================================= =====
1,536-byte frame, default deadline and the reserve            1,755
1,536-byte frame, largest ``DEADLINE`` (12.79 µs), reserve    3,197
============================================================= =====

One DP16KD holds 2,048 bytes, 293 bytes (2.3 µs) above the first case, which
is too little for the largest deadline or any stall of the transmitter. Two
per lane give 4,096 bytes. That covers the largest deadline and, at a 200 ppm
clock offset with no shortened gap, fills only after
(4,096 - 1,755) bytes / 25 kB/s = 94 ms, as design review finding 7 states.

A frame is not stored when, at its first word, the lane already holds 32
stored frames, or when the buffer fills before its last word. Its words are
given back at once, and the frame is decided as usual with FRAME_BUFFER_FULL.
The limit of 32 frames is the depth of the transmit queue. The reader keeps up
to four words ahead of ``tx_ready``, and those words release their frames, so
a stalled transmitter lets 36 one-word frames in before the limit takes
effect.

Backlog
-------

``backlog_high`` tells the MAC of the partner port to shorten the next
inter-frame gap to 8 bytes. It is set while the lag of the oldest decided
frame is above 0.30 µs (``LAG_LIMIT``, 600 sixteenths of a byte time). The
lag is the time by which the frame starts later than it would on an idle
line. The limit is derived from the 0.5 µs reserve in Rates and latency
(Clock offset).

The lane cannot see most of that lag by itself. Its output FIFO and the MAC's
FIFO hold up to 45 words, and the reader hands the next frame's first word to
them as soon as there is room, so a frame can be 0.72 µs late while its first
word leaves the buffer at once. The lane therefore keeps a model of its
transmit line. Time is counted in sixteenths of a byte time, 25 to a scan
clock, which is exact because tx_clk and scan_clk come from the same
oscillator.

=================== ===========================================================
Register            Use
=================== ===========================================================
``line_handed``     units handed to the output FIFO: 32 per word (16 per byte
                    by ``keep``) and 128 for the preamble before each frame
``line_sent``       units that the model has sent, 25 per scan clock, never
                    past ``line_handed`` or the next frame end
``line_ends``       ``line_handed`` at each frame's last word, four places
``lag``             lag of the oldest decided frame, in the same units
=================== ===========================================================

When the model reaches a frame end it moves ``line_sent`` back by the gap, 192
units or 128 while ``lag`` is above the limit, so that the gap is sent like
data. ``backlog_high`` takes its new value at that moment, or while the model
is idle, and at no other time. The MAC reaches the same frame end about 0.1 µs
later, sees the same value and sends the same gap. A model that chose its gaps
at another moment would drift from the MAC by 4 bytes for every gap that
differs. The model catches up with the MAC whenever both run dry.

Each transmit queue entry carries the scan clock of its verdict. While the
oldest decided frame waits for its first word to be read, ``lag`` is 25 times
its waiting clocks (at most 31) plus the units ahead of it in the model, with
a full gap for each frame end still ahead. The value is frozen when the
frame's first word is read, and it grows by 25 per clock only while the model
is idle under a started frame, which means that the MAC has stopped taking
words. ``lag`` returns to zero once the model is idle with no decided frame.

Only frames that wait behind others are affected. With no clock offset and
verdicts at a steady latency the lag stays below 62 ns and the gap is not
shortened. A stalled transmitter sets ``backlog_high`` within about 35
clocks.

Results
-------

A result beat is compared with the oldest frame awaiting its verdict by seq,
taken modulo 2^16 (the low 16 bits of the frame's seq). A beat for that frame
is gathered, a beat for a later frame waits, and a beat for an earlier frame
is late. When no frame is waiting, a beat whose seq is not past the last
decided frame is late. Each beat is classified in the cycle before it is
taken, and a take or a verdict voids the class, so a lane takes a result at
most every other scan clock. Results also wait in any cycle in which the
oldest frame can be decided. The oldest frame is held in flip-flops, and in
the cycle after a verdict no frame is waiting while the next one is copied in,
so a beat compared in that cycle waits for the next comparison unless it is
late.

A late DONE is discarded. A late MATCH still blocks the flow of its frame,
unless that frame was already dropped as blocked or matched, or the lane's
last block was for the same slot. The report block finds the frame's slot and
flow hash in its record, sends the event and asks the lane to pulse
``block_valid``. Records are kept for the last 64 seq values of each lane
(indexed by ``seq[5:0]``), and the record's seq must match, so a late match
older than that is discarded without a block.

Frames in flight
----------------

The flow tracker looks a frame up before the frame's verdict, so a block or a
flag sent for one frame misses the later frames of the same slot that are
already waiting. The lane keeps the slots of its eight waiting frames in
flip-flops and marks each frame of the blocked or flagged slot, including a
frame whose info arrives in the same cycle. A marked frame is treated as
blocked or flagged. Frames whose info is sent after the pulse rely on the flow
tracker, which must set ``blocked`` and ``flagged`` in the info from that
point.

Sessions, sweeps and reports
----------------------------

When ``scan_active`` is low, a chained frame is decided at once with
STATE_DISCARD. This covers the frames in flight when a session ends, because
the next session starts only after a clear of 11.65 ms.

SWEEP_DONE beats of each unit are queued per lane (four entries). When both
queues hold one, ``sweep_done_valid`` pulses with the slot of unit 0's beat and
both are removed. The units return sweeps of a lane in the same order.

A lane hands one report job at a time to the report block and decides no
further frame until the job is done. The block serves the lanes in turn. It
reads the frame's record (seq and slot, then the flow hash) and sends the event
report (``is_event``, lane, slot, signature, flow hash, end offset) and then
the flag report (lane, slot, flow hash, causes). A late job whose record holds
another seq is dropped. The record of a frame is written in three cycles while
its info is taken, and the reads follow in the same word order, so a late job
that races the write of a newer frame to the same record sees the newer seq.
``report_ready`` held low stops the verdicts of a lane once it has a job
waiting. While ``report_drop`` is high (the host bus is in reset) the block
drops each report instead of offering it, so the lane goes on deciding. A report counts as sent in the cycle after its handshake, and
``report_valid`` is low in that cycle, so ``report_ready`` drives a single
flip-flop. A unit offers at most one report every second scan clock, which is
the rate at which the host bus serves it.

Resources and timing
--------------------

``make -C tb/unit/verdict ooc`` synthesizes the unit alone with
``synth_ecp5`` and places and routes it with ``nextpnr-ecp5
--out-of-context`` on seed 1 at 107 MHz, a third above scan_clk. Seeds 2
to 5 were placed from the same netlist with the same options.

================================ ================ ================
Figure                           Bytes held       Lag limit
================================ ================ ================
LUT4 cells (synthesis)           1,808            2,190
Carry cells (``CCU2C``)          164              314
Distributed RAM (``DPR16X4``)    82               106
Flip-flops                       1,363            1,563
Block RAM (DP16KD)               5                5
Logic cells (nextpnr COMB)       2,738            3,652
Fmax, seed 1                     151.9 MHz        138.5 MHz
Fmax, seeds 2 and 3              141.9, 152.1 MHz 145.8, 139.4 MHz
Fmax, seeds 4 and 5              147.0, 149.0 MHz 148.5, 143.0 MHz
================================ ================ ================

The two columns are the lane with the threshold on bytes held and with the
line model and lag limit (Backlog), placed with the same tools. With the
copy port's ready taken from a registered flag instead of the reset, the
unit reaches 148.1 MHz on seed 1. The line model
and the lag take about 190 LUTs and 100 flip-flops per lane, and the verdict
time in the transmit queue 8 ``DPR16X4`` per lane. None of the new logic lies
on a critical path. Seeds 1, 3 and 5 end on the path from the retimed
``scan_active`` through the classification of a result and its take to the
enables of the report job, with 1.8 to 1.9 ns of logic and 5.1 to 5.4 ns of
routing, and seeds 2 and 4 on the block RAM read into the output FIFO. The
loss of 5 MHz on average comes from placement around the larger lane.

The block RAMs are two frame buffers of 2,048 x 18 per lane and one 512 x 36
block of flow records for both lanes. The logic is about 2.4 times the
1,500-LUT estimate. The parts that the estimate did not foresee are the slot
compare of the waiting frames, the late-match path with its records and
history, the ordered 16-bit seq compares of both result streams, the transmit
line model, and about 50 LUTs per block RAM that Yosys adds to give a read in
the same cycle as a write the old data.

The first version took each result in the cycle it was compared with the
waiting frame and kept the waiting frames in flip-flops. It routed at
70.5 MHz, with the seq compare, the pick between units and the match update
in one cycle. Classifying each beat a cycle ahead, and keeping the frame info
in distributed RAM with only the slots in flip-flops, brought it to 123.9 MHz
and from 3,712 to 2,664 logic cells.

In the whole device that version met only 60.9 to 68.1 MHz in scan_clk, and
the worst path of every seed ran through the verdict signal (``decide``) of a
lane. It was formed from the distributed RAM reads at the heads of the frame
info and outcome queues, and it drove the enables of the report job flops,
which placement pulls toward the report FIFO of the host bus, with 2.2 ns of
logic and up to 14.3 ns of routing. The lane is now arranged as follows:

* The heads of the frame info, outcome and transmit queues are copies in
  flip-flops (``gw_verdict_fifo``), and the queues test full and empty by
  pointer compares. A copy is empty for the cycle after each pop.
* While a lane holds no job, its job flops load the oldest frame's values,
  or the picked late match when no frame can be decided, in every cycle.
  ``decide`` or a late match only sets ``job_valid``.
* The transmit queue write, the block and flag pulses and the count strobes
  are registered in every cycle and applied in the cycle after a verdict. The
  gathered results are cleared in that cycle as well.
* ``scan_active`` is registered once in each unit, under the unit's reset,
  and the lanes and the report block use that copy. The unit therefore sees
  a session start or end one scan clock after the router.

``decide`` is now formed from flip-flops through four or five logic cells and
drives 18 cell inputs, against ten cells with a RAM read and 65 or 73 inputs
before. ``tb/unit/verdict/decide_cone.py``, given the ``gw_verdict.json``
written by the ``ooc`` target, fails when ``decide`` reads a RAM or drives
more than 24 inputs. The earlier netlist fails it on both counts.

The costs are 231 flip-flops and one scan clock between a verdict and the
first transmitted word. The first word of a frame decided by the default
deadline leaves 105 clocks after the frame's last byte, against 104 before
and within the 108 that the testbench allows.

A whole-device place and route of the design with the first three of these
changes (seeds 1, 3 and 4, same options as before) reached 74.9, 69.9 and
71.1 MHz in scan_clk. The worst paths of seeds 1 and 3 lie in the parser and
the verifier. That of seed 4 ran from the router's ``scan_active`` flop
(4.45 ns of routing) through the frame's ready test to the take of a result
and the enables of the gathered match, with 2.0 ns of logic and 12.0 ns of
routing. The retimed copy of ``scan_active`` removes that net from the path,
but the whole device has not been placed again since.

Verification
------------

The testbench (``tb/unit/verdict``) plans every frame in advance (bytes,
status, frame info, and for each unit its MATCH beats, DONE causes and
whether its results come on time, after the deadline or never) and predicts
the verdict, the reports, the pulses and the counts. It checks every
transmitted byte and frame length, every report field, every pulse and every
count, and that a frame decided by its deadline does not leave early. The
sequence is:

* random frames on both lanes under policies 00, 11 and 10, with errors,
  truncated frames ending in ``keep`` 00, blocked and flagged flows, missing
  slots, unchained frames with and without DONE beats, late and missing
  results, and sweeps in both units at different times;
* a block and a flag that reach a frame of the same slot already waiting;
* a stalled transmitter that fills the buffer, sets ``backlog_high`` and then
  hits the stored-frame limit;
* SWEEP_DONE beats of one unit waiting for the other's;
* a session end with chained frames in flight, and frames outside the session;
* one unit returning 80 frames' results after all their deadlines, so that
  late matches find their records only for the newest frames;
* a reset in mid-traffic and a frame offered in the first cycle after it;
* the default deadline.

``make -C tb/unit/verdict sim`` runs it in Verilator (seeds 1 to 3) and in
Icarus (seed 1). Each run passes with 946 frames, no unknown control output
and quiet ports in reset. ``make -C tb/unit/verdict faults`` plants each of
these faults in a copy of the design, and the testbench fails on every one:

=============================================== ============================================
Fault                                           First failure
=============================================== ============================================
the event taken from the highest hit index      wrong event report
STASH_FULL in place of DEADLINE                 wrong flag report
frames of a blocked slot not marked             unexpected block of the waiting frame
policy ignored for unscanned frames             frame transmitted that should be dropped
late matches ignored                            missing late event
stored-frame limit ignored                      frame transmitted that should be dropped
deadline at half its value                      frame sent before its deadline
late match accepted for a reused record         event with the wrong flow
=============================================== ============================================

Limits
------

* The line model assumes that the MAC sends every word it is given at line
  rate. A transmit reset or an underrun makes the model run ahead of the MAC
  until both run dry, and a frame end that meets four ends already held is
  not recorded. The lag is then misjudged for the rest of that busy period.
* A frame decided at once after an earlier frame that was held to its
  deadline waits behind it, and that wait counts as lag, so the short gap can
  be on for a frame or two with no clock offset.
* Two late matches of different frames of one flow, with a block of another
  flow between them, can give the flow a second event.
* The age of a waiting frame is counted in 16 bits. A frame whose info is
  held back for more than 65,536 clocks is not seen as past its deadline.
* The slot of a FLOW_TABLE_FULL flag report is whatever the frame info
  carries.
