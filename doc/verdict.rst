Verdict unit
============

The verdict unit (``gw_verdict``) of a pair stores every frame of its two lanes
while the frame is scanned, waits for the frame's results from both chaining
units or for its deadline, and then forwards the frame to the partner port's
transmit FIFO or drops it. It writes the event of a flow's first match and a
flag report for every flagged frame, tells the flow tracker which slots to
block or flag, and pairs the units' SWEEP_DONE beats. A frame whose results
come after its deadline is decided at the deadline and keeps a late record
until they arrive. Everything runs in scan_clk, so the unit has no clock
crossing of its own.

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
   their causes, and the match with the lowest hit index. Results of frames
   already decided go to their late records.
4. The oldest frame is decided when its info and its copy are both in and it
   is not chained, both DONE beats are in, its deadline has passed, or the
   session has ended. The verdict and the report job are produced in that
   cycle, and the transmit queue entry, the counts, the pulses to the flow
   tracker and the late record of a late frame in the next.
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
LATE                a late frame (see `Late frames`_) that is not dropped for
                    an error, a blocked flow or a match, with the lane's
                    policy bit set
FRAME_BUFFER_FULL   the frame was not stored
FLOW_TABLE_FULL     ``no_slot`` in the frame info
QUEUE_OVERFLOW      ``dropped`` in the frame info of a chained frame or one
                    without a slot (see `Dropped frames`_)
STATE_DISCARD       a chained frame is decided outside a session
LINK_LOSS           ``truncated`` in the frame info
=================== ==========================================================

A frame is flagged when its info says so, when an earlier frame of its slot
flagged the flow while this one was waiting (see `Frames in flight`_), or
when any cause is set. A frame is unscanned when it is neither chained nor
short of a slot nor dropped. The drop rules of the specification ("Verdicts") are applied
in order, and the first that holds names the frame's count:

=============================================== ==================== ==========
Rule                                            Verdict              Count
=============================================== ==================== ==========
dropped at the receive path                     drop                 none
FCS bad, runt, oversize or truncated            drop                 each of 1
                                                                     to 4 whose
                                                                     condition
                                                                     holds
flow blocked, or a match in the frame           drop                 5
flagged and not stored, or flagged and policy   drop                 6
flagged, policy clear                           forward              7
=============================================== ==================== ==========

An unscanned frame is counted as such and is dropped when the lane's policy
bit is set. Every frame but a dropped one counts once as a frame. ``count_strobe`` bit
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

``late_strobe`` bit ``l`` pulses for every late frame of lane ``l`` but a
dropped one, in the same clock as its ``count_strobe`` bits.

The match of a frame is the one with the lowest hit index among the MATCH
beats of both units. When the flow was not blocked before, it gives the event
report, and ``block_valid`` pulses with the slot. ``flag_valid`` pulses with the
slot for every frame whose own causes are not zero, so the flow stays flagged.
Neither pulse is sent for a frame without a slot, or outside a session, when
the flow tables have been emptied.

Dropped frames
~~~~~~~~~~~~~~

A frame that the parser dropped at the receive path (specification,
Receive-path overload) arrives as an empty frame: one copy beat of two bytes
without a status bit and a frame info with ``dropped`` set, in its place among the lane's
frames. It is decided like any frame, after both DONE beats when it is
chained, and is never sent. It sets none of the count strobes, since the
parser's ``rx_drop`` pulse has counted it, not even ``late_strobe`` when it
is decided at its deadline, and no LATE cause. A chained one
and one without a slot take cause QUEUE_OVERFLOW, so the flag report names
its flow hash and the chained one's ``flag_valid`` flags its slot, and the
flow's later frames are flagged frames. One that arrives outside a session
takes no cause, and one in flight when a session ends takes STATE_DISCARD as
well.

Deadline
--------

The deadline is counted in scan clocks from the frame's last byte written to
the buffer. A frame is not decided before its frame info has arrived, which
takes 10 scan clocks from the last byte for frames of 128 bytes or more and
up to 32 for short frames and runts (measured in the top-level testbench over
min_max_frames, interleave, fcs_errors, back_pressure and slot_reuse), so a
``DEADLINE`` below that delay acts as the delay. The frame's DONE beats leave the chaining units after the rest of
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

``DEADLINE`` therefore resets to 100 scan clocks. It is 8 bits wide, so the
largest deadline is 255 clocks (3.19 µs). With the receive path (0.10 µs)
ahead and the transmit path (0.15 µs) behind, a frame decided at its deadline
leaves 1.50 µs after its last bit arrived, and the 0.5 µs reserve is left for
the transmit lag. The testbench checks that a frame decided by the default
deadline leaves between 100 and 108 clocks after its last byte.

Late frames
-----------

A chained frame whose deadline passes before both DONE beats have arrived is
a late frame. It is decided at the deadline on what has arrived by then. It
is dropped for an error, a blocked flow or a match already gathered, and
otherwise the lane's ``FLAG_POLICY`` bit decides: with the bit clear it is
forwarded and lateness alone does not flag it, and with the bit set it is
dropped and flagged with LATE. Every late frame but a dropped one pulses
``late_strobe``.

The verdict of a late frame writes a late record with bits 7:0 of its seq.
Each lane keeps up to 64 records in the order of the verdicts, and for each
unit a pointer to the oldest record whose DONE from that unit is still due.
Because a unit returns its DONE beats in frame order, the records due from a
unit run from its pointer to the newest. A result that is older than the
frame awaiting its verdict is compared with the oldest record due from its
unit:

======================================= =====================================
Result                                  Action
======================================= =====================================
MATCH with the record's seq, frame not  report job: event, block and a flag
dropped as blocked or matched           report with LATE, or none when the
                                        lane's last block was of the same slot
DONE with the record's seq              the pointer moves on; with causes, a
                                        report job flags the flow with them
MATCH or DONE of a later frame          the record is given up, because its
                                        DONE will not come, and the result is
                                        classified again
anything else                           discarded
======================================= =====================================

A report job of a late result reads the frame's flow record (see `Sessions,
sweeps and reports`_) and is dropped when the record holds another seq. The
block of a late MATCH acts at once, and the flag of a late result marks the
waiting frames of the slot as a verdict does (`Frames in flight`_). A verdict
that has a unit's DONE moves that unit's pointer past every record, so a
record whose DONE never comes is given up at the next frame with that DONE.
A record leaves once neither unit has a DONE due for it, one record a clock.
A late frame that finds all 64 records taken gets none, and its results are
discarded. The end of a session gives up every record, because the router
drops the results that were still due.

The seq of each unit's oldest due record is read from distributed RAM into
flops, so a unit classifies no result in the clock after its pointer moves or
a verdict writes a record.

Frame buffer
------------

A lane stores and forwards, so at equal line rates the buffer holds at most a
frame of ``N`` bytes plus what arrives while the frame waits for its verdict,
for the transmitter and for the end of a transmit reset:
``N + r (L + D + T)``, with ``r`` = 125 bytes/µs, ``L`` the verdict latency,
``D`` the transmit lag and ``T`` the time for which a transmit reset stops the
reader.

The worst reset starts just as the oldest decided frame would be handed to
the MAC, after it has waited ``L`` and ``D``. ``tx_ready`` then stays low for
the 640 ns of the reset and about 80 ns more while its end passes the reset
synchronizer, the two reset copies and the writer side's synchronizer
(3 tx clocks, 2 tx clocks and up to 3 scan clocks), so ``T`` = 0.72 µs.
The rest of a frame that the reset cuts is read out and dropped at one word
per scan clock (160 MB/s), faster than the line fills the buffer, so it adds
nothing.

============================================================= =====
Case                                                          Bytes
============================================================= =====
1,536-byte frame, default deadline and the reserve            1,755
1,536-byte frame, default deadline, reserve, transmit reset   1,845
1,536-byte frame, ``DEADLINE`` 140 (1.75 µs), reserve, reset  1,907
1,536-byte frame, largest ``DEADLINE`` (3.19 µs), reserve     1,997
1,536-byte frame, largest ``DEADLINE``, reserve, reset        2,087
============================================================= =====

One DP16KD per lane holds 1,024 words of two bytes and their ``keep`` bits,
2,048 bytes. That is enough through a transmit reset for ``DEADLINE`` up to
230 clocks (2.88 µs), with 203 bytes to spare at the default deadline and
141 bytes at 140 clocks, the longest deadline that keeps the 2 µs bound.
Above 230 clocks a reset that meets a full transmit lag can leave a long frame
unstored with FRAME_BUFFER_FULL. The sum holds for one transmit reset at a
time. Its pause stays in the lane as transmit lag until the shortened gaps or
an idle line take it back, so a second reset before then adds its pause
again. The shortened gap (`Backlog`_) keeps the transmit lag within the
reserve. With no shortened gap, a 200 ppm clock offset would fill the buffer
after (2,048 - 1,755) bytes / 25 kB/s = 11.7 ms.

The reset testbench ``transmit`` (``tb/unit/reset``) runs this unit with a MAC
and the reset controller. It requests a transmit reset in bursts of four
frames at line rate with 12-byte gaps, at 24 points from 1.0 µs before to
1.6 µs after the end of the third frame, with frames of 64 to 1,518 bytes and
both DONE beats 90 scan clocks after each frame. Every frame that the MAC had
not taken before a reset leaves whole, no flow is flagged, and the buffer
holds at most 1,702 bytes. Its planted fault holds the reset for 128 clk25
cycles (5.12 µs), and nine 1,518-byte frames are then not stored and are
flagged with FRAME_BUFFER_FULL.

A lane holds at most 32 frame records. They are the stored frames, from
their last word until a clock after they leave the buffer, and the late
frames that have left the buffer, or were never stored, while a DONE beat is
still due (`Late frames`_). A late frame still in the buffer counts once. A
frame is not stored when, at its first word, the lane holds 32 records, or
when the buffer fills before its last word. Its words are given back at once,
and the frame is decided as usual with FRAME_BUFFER_FULL. The limit of 32 is
the depth of the transmit queue. The reader keeps up to four words ahead of
``tx_ready``, and those words release their frames, so a stalled transmitter
lets 36 one-word frames in before the limit takes effect.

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
taken, and a take, a verdict or the cycle after a verdict voids the class, so
a lane takes a result at most every other scan clock. Results also wait in
any cycle in which the oldest frame can be decided. The oldest frame is held
in flip-flops, and in the cycle after a verdict no frame is waiting while the
next one is copied in and the frame's late record is written.

A late beat goes to the late records (`Late frames`_). The report block
finds the frame's slot and flow hash in its flow record, sends the event or
the flag report and asks the lane to pulse ``block_valid`` or ``flag_valid``.
Flow records are kept for the last 64 seq values of each lane (indexed by
``seq[5:0]``), and the record's seq must match, so a late result older than
that is discarded.

Frames in flight
----------------

The flow tracker reads a frame's slot at the frame end, before the frame's
verdict, so a block or a flag sent for one frame misses the later frames of
the same slot whose ends have already been read. The lane and the tracker
divide these frames between them at the cycle in which ``block_valid`` or
``flag_valid`` is high.

The lane keeps the slots of its eight waiting frames in flip-flops. In the
cycle before the pulse it marks each waiting frame of the blocked or flagged
slot, and it marks a frame info of that slot that it takes in that cycle or
in the cycle of the pulse. A marked frame is treated as blocked or flagged.

The tracker sets ``blocked`` and ``flagged`` in every frame info that it
offers after the cycle of the pulse. Its frame end never starts while an
event waits in its queue, so a pulse that arrived before the end started is
in the slot word that the end reads. A pulse for the frame's slot that
arrives from the cycle in which the end starts until the cycle in which the
info is loaded is set in the info by the end, and one that arrives while the
loaded info waits for ``info_ready`` is set in the waiting info. A frame
without a slot is never marked by the tracker.

The lane's pulse registers drive the tracker's inputs, and the tracker's info
register drives the lane's info input, with no stage between them. Every info
is therefore taken either by the cycle of the pulse, and marked by the lane,
or after it, and marked by the tracker, whatever the gap between the frames.
Both sides compare the slot alone, as the slot table does, so a frame is
marked exactly when its frame end would have read the block or flag had the
tracker written the pulse to the table at once.

Sessions, sweeps and reports
----------------------------

When ``scan_active`` is low, a chained frame is decided at once with
STATE_DISCARD and is not a late frame, and every late record is given up.
This covers the frames in flight when a session ends, because the next
session starts only after a clear of 11.65 ms.

SWEEP_DONE beats of each unit are queued per lane (four entries). When both
queues hold one, ``sweep_done_valid`` pulses with the slot of unit 0's beat and
both are removed. The units return sweeps of a lane in the same order.

A lane hands one report job at a time to the report block and decides no
further frame until the job is done. The block serves the lanes in turn. It
reads the frame's flow record (seq and slot, then the flow hash) and sends the
event report (``is_event``, lane, slot, signature, flow hash, end offset) and
then the flag report (lane, slot, flow hash, causes). A late job whose flow
record holds another seq is dropped, and so is a late MATCH when the lane's
last block was of the same slot, because the MATCH that blocked the flow gave
the event and the LATE flag. The record of a frame is written in three cycles while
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
and 3 were placed from the same netlist with the same options.

================================ ================ ================
Figure                           Before            Late frames
================================ ================ ================
LUT4 cells (synthesis)           2,198            3,028
Carry cells (``CCU2C``)          314              436
Distributed RAM (``DPR16X4``)    106              140
Flip-flops                       1,563            1,864
Block RAM (DP16KD)               5                3
Logic cells (nextpnr COMB)       3,660            5,066
Fmax, seeds 1, 2 and 3           148.1, 144.5,    124.5, 131.1,
                                 146.4 MHz        126.2 MHz
================================ ================ ================

Before is the unit with frame buffers of 4,096 bytes and the DEADLINE flag,
and the second column is the unit described here. The late records, their
pointers and compares, the count of records held and the wider transmit queue
take about 830 LUT4, 120 carry cells, 34 ``DPR16X4`` and 300 flip-flops, and
the smaller frame buffers free two block RAMs. The worst paths of seeds 1
and 2 run from the head of the frame info through the classification and take
of a result to the enables of the report job, with 1.9 ns of logic and 5.8 to
6.2 ns of routing, the path that limited the unit before at 6.8 ns. That of
seed 3 runs from the record test of the transmit head through the count of
records held. With the oldest due record read combinationally into the
classification instead of from flops, seed 3 reached only 116.5 MHz.

Earlier figures, for the lane with the threshold on bytes held against the
line model and lag limit (Backlog), both with the old frame buffers:

================================ ================ ================
Figure                           Bytes held       Lag limit
================================ ================ ================
LUT4 cells (synthesis)           1,808            2,190
Carry cells (``CCU2C``)          164              314
Distributed RAM (``DPR16X4``)    82               106
Flip-flops                       1,363            1,563
Logic cells (nextpnr COMB)       2,738            3,652
Fmax, seed 1                     151.9 MHz        138.5 MHz
Fmax, seeds 2 and 3              141.9, 152.1 MHz 145.8, 139.4 MHz
Fmax, seeds 4 and 5              147.0, 149.0 MHz 148.5, 143.0 MHz
================================ ================ ================

With the copy port's ready taken from a registered flag instead of the
reset, that unit reached 148.1 MHz on seed 1. The line model
and the lag take about 190 LUTs and 100 flip-flops per lane, and the verdict
time in the transmit queue 8 ``DPR16X4`` per lane. None of the new logic lies
on a critical path. Seeds 1, 3 and 5 end on the path from the retimed
``scan_active`` through the classification of a result and its take to the
enables of the report job, with 1.8 to 1.9 ns of logic and 5.1 to 5.4 ns of
routing, and seeds 2 and 4 on the block RAM read into the output FIFO. The
loss of 5 MHz on average comes from placement around the larger lane.

The block RAMs are one frame buffer of 1,024 x 18 per lane and one 512 x 36
block of flow records for both lanes. Before the late frames the logic was
about 2.4 times the 1,500-LUT estimate. The parts that the estimate did not
foresee are the slot compare of the waiting frames, the late-match path with
its records and history, the ordered 16-bit seq compares of both result
streams, the transmit line model, and about 50 LUTs per block RAM that Yosys
adds to give a read in the same cycle as a write the old data.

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
  results, late MATCH beats and late DONE causes, frames dropped at the
  receive path, and sweeps in both units at different times;
* dropped frames in directed cases (see below);
* a block and a flag that reach a frame of the same slot already waiting;
* a stalled transmitter that fills the buffer, sets ``backlog_high`` and then
  hits the record limit;
* SWEEP_DONE beats of one unit waiting for the other's;
* a session end with chained frames in flight, and frames outside the session;
* one unit returning 80 frames' results after all their deadlines, so that
  the first 32 frames hold every record and the rest are not stored, only the
  first 64 get a late record, and late matches find their flow records only
  for the newest of those;
* a reset in mid-traffic and a frame offered in the first cycle after it;
* the default deadline.

Results that never come hold their late records until a later frame shows
the unit's DONE or the session ends, so the cases that count records start
from a new session (``restart_session``). A late unit returns its results
``plan_late`` clocks after the deadline, and the prediction takes unit 0's
late results before unit 1's. A further case is a task that plans its frames
with ``new_frame``, ``add_match`` and the plan arrays and runs them with
``run_frame``, which predicts every output, followed by ``check_drained``.

A dropped frame is planned with ``new_dropped``. It is copied as one word of
two zero bytes, and its info has ``dropped`` set and the received length. The
random traffic makes one frame in 20 a dropped frame, chained or without a
slot, with no status bit and no MATCH. The prediction follows `Dropped
frames`_. Each directed case runs on lane 0 with its policy bit clear and on
lane 1 with it set (``FLAG_POLICY`` 10), and checks its own outputs besides
the prediction:

================ ========================================= ==========================================
Case             Frames                                    Checked
================ ========================================= ==========================================
dropped_chained  a chained dropped frame whose DONE from   not sent, one flag pulse between its
                 unit 1 comes 45 clocks after its last     last DONE and its deadline, one flag
                 byte, then an ordinary frame              report with QUEUE_OVERFLOW alone and its
                                                           flow hash, no block, no count or late
                                                           strobe, the next frame sent and counted
dropped_no_slot  a dropped frame without a slot, then an   not sent, one flag report with
                 ordinary frame                            QUEUE_OVERFLOW and FLOW_TABLE_FULL, no
                                                           flag or block pulse, no count strobe
dropped_outside  outside a session a dropped and an        dropped frames not sent, no report for
                 unscanned frame, then a chained dropped   the one outside the session,
                 frame in flight at the end of a session   QUEUE_OVERFLOW and STATE_DISCARD for
                                                           the one in flight, no pulse, the
                                                           unscanned frame alone counted
dropped_late     a chained dropped frame whose DONE from   decided at its deadline, QUEUE_OVERFLOW
                 unit 1 comes 20 clocks after its          without LATE, one late strobe, no count
                 deadline with STASH_FULL                  strobe, a second flag report and pulse
                                                           with STASH_FULL after the late DONE
dropped_between  frames a, d (dropped), b and c of one     a forwarded unflagged, one flag pulse,
                 flow and slot, where b waits in the lane  b and c flagged with a flag report
                 at the flag pulse of d and the info of c  without causes, forwarded and counted
                 is offered after it with ``flagged`` set  7 under a clear policy, dropped and
                                                           counted 6 under a set one
================ ========================================= ==========================================

A dropped frame decided at its deadline is a late frame (`Late frames`_), so
the testbench expects its ``late_strobe``. Note that the gateway interface
document (Flag bits and counters) counts a frame dropped at the receive path
in counter 99 + l alone, which would leave it out of the late-frame counter.
A chained dropped frame in flight at the end of a session is expected to take
QUEUE_OVERFLOW as a chained frame and STATE_DISCARD as one decided outside
the session.

Each of the 100 checks of these cases was seen to fail. The faults below were
planted one at a time in a copy of ``gw_verdict_lane.sv`` (the flow hash in
``gw_verdict_report.sv``) and the testbench was run on seed 1:

================================================== ====================================
Fault                                              Cases with a failed check
================================================== ====================================
QUEUE_OVERFLOW never set for a dropped frame       all five
dropped frame counted as a frame                   all five
dropped frame not an error                         all five
dropped frame never dropped                        all five
flow hash of a dropped frame recorded as zero      all five
dropped frame counted as unscanned                 dropped_outside
QUEUE_OVERFLOW for a dropped frame outside a       dropped_outside
session
flag pulse outside a session                       dropped_outside
unscanned frames dropped under a clear policy      dropped_outside (clear)
policy ignored for unscanned frames                dropped_outside (set)
decided without its DONE beats                     dropped_chained, dropped_late,
                                                   dropped_between
LATE for a dropped frame under a set policy        dropped_late (set)
no late record for a dropped frame                 dropped_late
unit 1 results held while a dropped frame is the   dropped_late
oldest
late strobe for every dropped frame                all but dropped_late
no flag pulse for a dropped frame                  dropped_chained, dropped_late,
                                                   dropped_between
flag pulse for a dropped frame without a slot      dropped_no_slot
block pulse for a dropped frame                    dropped_chained, dropped_late,
                                                   dropped_between
waiting frames of a flagged slot not marked        dropped_between
waiting frames marked when a dropped info arrives  dropped_between
dropped frame never decided, on every lane, on     all five
lane 1 only, or for slot 34 only
================================================== ====================================

``make -C tb/unit/verdict sim`` runs the testbench in Verilator (seeds 1 to
3) and in Icarus (seed 1). Each run passes with 1,213 frames, no unknown
control output and quiet ports in reset. In Verilator 452 to 483 frames are
late, and 46 to 53 are dropped frames, 12 of them in the directed cases.
``make -C tb/unit/verdict faults`` plants each of the 24 faults of the unit in
``tb/unit/router/faults.py`` in a copy of the design, and the testbench fails
on every one. It excuses the cases listed in ``tests/listed_misses.txt`` as
the ``sim`` target does, because such a case fails every run. Among the
faults are:

=============================================== ============================================
Fault                                           First failure
=============================================== ============================================
the event taken from the highest hit index      wrong event report
STASH_FULL in place of LATE                     wrong flag report
LATE set under a clear policy                   unexpected flag
frames of a blocked slot not marked             unexpected block of the waiting frame
policy ignored for unscanned frames             frame transmitted that should be dropped
late matches ignored                            missing late block
late DONE causes ignored                        missing late flag
record limit ignored                            frame transmitted that should be dropped
late records that left the buffer not counted   frame transmitted that should be dropped
late frames not counted                         wrong late-frame count
records of results that never come kept         frame transmitted that should be dropped
deadline at half its value                      frame sent before its deadline
late match accepted for a reused record         event with the wrong flow
no QUEUE_OVERFLOW for a dropped frame           no flag pulse for the dropped frame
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
* A late record is matched by seq bits 7:0, and a result of a later frame
  gives up the records before it. A stray result that is 128 or more frames
  away from the oldest due record is misjudged.
* A late frame that finds all 64 late records of its lane taken keeps none,
  so its late MATCH gives no event or block and its late causes no flag.
* Records given up at once, by a verdict that has a unit's DONE, leave one a
  clock, and those that had left the buffer count towards the 32 records
  until then.
* The age of a waiting frame is counted in 16 bits. A frame whose info is
  held back for more than 65,536 clocks is not seen as past its deadline.
