Rates and latency
-----------------

Every lane carries at most one gigabit line, 125 million line bytes per
second, and a frame of N bytes takes N + 20 line bytes with its preamble, SFD
and inter-frame gap. The figures below follow from that line rate, from the
customer's hit rate of one confirmed fragment hit per 9 line bytes summed over
the four ports, and from the 2 µs forwarding bound. Figures that rest on a
device or board that the project does not fix are marked assumed. The
queueing figures come from ``tools/queue_model.py``, and each table names the
command that produced it.

Line and scan rates
~~~~~~~~~~~~~~~~~~~

The anchor scanner takes one scan beat of two bytes per scan clock, 160 MB/s
at 80 MHz, against at most 123.4 MB/s of frame bytes. A frame costs the scan
stream one beat per two bytes plus its MARKER and END beats, and only its
scanned bytes are sent as DATA beats, so the beat counts below are upper
bounds.

============= ========== =============== ============== =========== ========== =========
Frame (bytes) Line bytes Frames per lane Frame bytes    Scan clocks Scan beats Scan load
                                         per lane       per frame   per frame
============= ========== =============== ============== =========== ========== =========
64            84         1.488 M/s       95.2 MB/s      53.8        34         63 %
594           614        203.6 k/s       120.9 MB/s     393.0       299        76 %
1,518         1,538      81.27 k/s       123.4 MB/s     984.3       761        77 %
1,522         1,542      81.06 k/s       123.4 MB/s     986.9       763        77 %
============= ========== =============== ============== =========== ========== =========

Scan clocks per frame are ``(N + 20) * 8 ns / 12.5 ns``. The four lanes
carry at most 5.95 M frames/s together, at minimum frames. The parser's own
per-frame cost is not part of these counts.

Hit rate and SRAM budget
~~~~~~~~~~~~~~~~~~~~~~~~

Four ports give 500 M line bytes/s, so the stated rate is 500 / 9 =
55.6 M hits/s. The SRAM select ``parity(slot) ^ parity(group)`` gives each
flow exactly 256 of its 512 addresses in each SRAM, so hits spread over many
flows and groups load each SRAM with half, 27.8 M hits/s. Every hit that
misses the in-flight table costs one read and one write. The chain clock
gives 90 M access cycles per second, or 45 M updates at full use.

============================================ ============ ===============
Scheduler efficiency                          Updates/s    Load at 27.8 M
============================================ ============ ===============
100 % (no turnaround)                         45.0 M       61.7 %
80 %                                          36.0 M       77.2 %
70 %                                          31.5 M       88.2 %
============================================ ============ ===============

Scheduler efficiency
^^^^^^^^^^^^^^^^^^^^

The scheduler issues a run of reads and then a batch of writes, and a change
of direction can leave the data bus idle. With runs of n reads and batches of
n writes, t_rw idle clocks when it turns to writing and t_wr when it turns to
reading, the efficiency under load is

.. code-block:: text

   efficiency = 2 n / (2 n + t_rw + t_wr)

=================== ======= ======= ======== ========
Idle clocks per     n = 4   n = 8   n = 12   n = 16
round (t_rw + t_wr)
=================== ======= ======= ======== ========
1                   88.9 %  94.1 %  96.0 %   97.0 %
2                   80.0 %  88.9 %  92.3 %   94.1 %
4                   66.7 %  80.0 %  85.7 %   88.9 %
7                   53.3 %  69.6 %  77.4 %   82.1 %
=================== ======= ======= ======== ========

The architecture's 80 % with batches of eight corresponds to four idle clocks
per round. The chaining unit as built (``gw_chain_table``, batches of 8, a
write batch due at 8 writes or after 16 clocks) idles one clock at each turn,
two per round, because the bus hand-over in the SRAM budget below allows
neither turn in the next clock. That gives 88.9 % under load, 80.0 M
accesses/s per SRAM at 90 MHz. A turn to writes that does not follow a read
in the clock before issues its first write at once. Below saturation the
batch wait cuts batches short and the efficiency falls, but so does the load,
and the queueing model below measures the bus time that results.

Sweeps and the clear
^^^^^^^^^^^^^^^^^^^^

A slot is swept after R stamp advances, ``R = 768 - 4p - lane`` with
``p = slot[7:2] ^ {slot[1:0], slot[9:8], 2'b00}``, 513 to 768 (specification,
Sweeps). The fastest advance is the churn of one-frame flows at minimum
frames, one slot per frame, 1.488 M/s per lane, through the 64 slots of one
table and way, where p takes each value from 0 to 63 once. Each of these
slots is taken once per 64 frames and swept once per 64 R frames, so a lane
sends 1.488 M x mean(1 / R) release sweeps per second. With R = 768 - 4k -
lane for k = 0 to 63 that is 2,349 to 2,361 by lane, 2,355 on average (R
itself averages 640.5), and 1.488 M / 513 = 2,900 at most. Each unit receives
a sweep every 1 / (4 x 2,355) = 106 µs. A sweep takes the slot's 256
addresses in the unit's SRAM through the in-flight table, a read and a write
each, and then the 512 stash sets, so each SRAM sees 4 x 2,355 x 256 x 2 =
4.82 M sweep accesses per second (5.4 % of its clocks). A release sweep
writes zero whatever it reads, so writing without the read halves that, to
2.41 M. Epochs add at most 4 x 123.4 MB/s / 2^18 = 1,883 advances per second
over all lanes, which is negligible beside the churn.

With the sweeps the worst access load per SRAM at the stated rate is
55.6 M + 4.82 M = 60.4 M accesses/s, 67.1 % of the 90 M clocks and 75.5 % of
the 80.0 M accesses/s that 88.9 % efficiency offers. A sweep must be paced.
The front end gives the sweep engine every clock that the lanes leave free, so
an unpaced sweep adds up to 256 reads and 256 writes within a few
microseconds and stalls the hits behind it (see the results below). A live
sweep issues one word per 24 chain clocks, 256 x 24 / 90 MHz = 68 µs a sweep,
and a release sweep, which only writes, one per 8 clocks, 23 µs a sweep, a
fifth of the 106 µs between sweeps. The stash sets, which need no SRAM
access, follow unpaced, so a release sweep alone takes 255 x 8 + 512 = 2,552
chain clocks (28.4 µs) from its first word to its last stash set. Each lane
keeps one sweep out, so a unit's queue of eight sweeps never holds more than
four and no lane waits behind its SWEEP beat. A slot that falls due while its
lane's sweep is out waits in the flow tracker's due queue of 16, or for the
idle scan when that is full, where it only holds its slot.

The clear at a session start writes all 2^20 addresses of each SRAM in 2^20
chain clocks (11.65 ms). No hit is chained during it, so it takes no share of
the traffic budget.

Latency budget
~~~~~~~~~~~~~~

Forwarding may add at most 2 µs beyond a frame's own time, counted from the
last received bit to the first transmitted bit. For a frame that waits behind
the previous frame on its port, the bound counts from the end of that frame's
transmission when this is later than its own last received bit. The budget is
split by stage.

=========================== ======= ==========================================
Stage                       Budget  Figure behind it
=========================== ======= ==========================================
Receive path                0.10 µs 104.6 ns measured (MAC unit testbench),
                                    4.6 ns taken from the reserve
Parser and scanner          0.20 µs 0.25 µs at 64-byte frames, 0.04 µs at
                                    1,518 bytes (below)
Verifier                    0.25 µs 13 clocks mean measured, 56 clocks with a
                                    full candidate queue
Router                      0.10 µs splitter register and a Gray-pointer
                                    crossing, 2 to 3 chain clocks
Chaining queue and pipeline 0.60 µs queueing model below
Return and verdict          0.10 µs crossing and result classification
Transmit path               0.15 µs 91.8 to 92.8 ns measured
Reserve                     0.50 µs transmit lag from the clock offset
Total                       2.00 µs
=========================== ======= ==========================================

Deadline
^^^^^^^^

The verdict deadline counts from the frame's last byte written to the frame
buffer, after the receive path. The stages after that point take
0.20 + 0.25 + 0.10 + 0.60 + 0.10 = 1.25 µs, which is 100 scan clocks, the
default of ``DEADLINE``. A frame decided at its deadline leaves
0.10 + 1.25 + 0.15 = 1.50 µs after its last bit, and the 0.50 µs reserve is
left for the wait behind earlier frames. ``DEADLINE`` is 8 bits wide and
resets to 100, so the longest deadline is 255 clocks (3.19 µs). With a
deadline above 140 clocks (1.75 µs) a frame decided at it breaks the 2 µs
bound even without transmit lag. A frame whose DONE beats arrive after its
deadline is a late frame, and the deadline bounds its latency, not its scan.

Frame buffer
^^^^^^^^^^^^

A lane stores each frame until its verdict and until the transmitter takes it.
With N the longest frame written (1,536 bytes, the cut length), r = 125 bytes
per µs, L the verdict latency and D the transmit lag, the buffer holds at most
``N + r (L + D)``.

============================================ ======================= =========
Case                                         Sum                     Bytes
============================================ ======================= =========
Default deadline and the reserve             1,536 + 125 x 1.75      1,755
Longest deadline and the reserve             1,536 + 125 x 3.69      1,997
============================================ ======================= =========

One DP16KD per lane (1,024 words of two bytes) holds 2,048 bytes, which covers
the longest deadline with 51 bytes to spare. A lane also holds at most 32
frame records, the stored frames and the late frames that have left the
buffer while a DONE beat is still due. At minimum frames and the longest
deadline a lane stores (3.19 + 0.5 + 0.67) / 0.67 = 6.5, so seven frames,
and the limit is reached only when some 25 late frames still wait for their
results.

Clock offset
^^^^^^^^^^^^

Each lane is received on its link partner's clock and sent on the board
oscillator's. With each within 100 ppm, the receive clock can run 200 ppm
faster than the transmit clock, and a lane of back-to-back frames then gains
200 ns of transmit lag per millisecond, whatever the frame size. The 0.5 µs
reserve would be used after 2.5 ms. While ``backlog_high`` is set the
transmitter shortens the gap from 12 to 8 bytes, which gains 4 / (N + 20) of
the line.

============= ===================== ==========================
Frame (bytes) Gain of the short gap Against 200 ppm
============= ===================== ==========================
64            47,600 ppm            238 times
594           6,510 ppm             33 times
1,518         2,600 ppm             13 times
============= ===================== ==========================

The short gap therefore absorbs the offset at every size once it is on, and
the threshold that turns it on decides how much lag is left. A count of bytes
held stands for very different lags at different frame sizes, because it
includes the frame itself and the bytes that arrive during its verdict. A
threshold of 800 words (1,600 bytes) lets frames below about 1,470 bytes pass
the 2 µs bound after about 2 ms, and keeps the short gap on with no offset at
all from 1,470 bytes up (table below).

``backlog_high`` is therefore set on the lag of the oldest decided frame. The
waiting time in the lane alone is not enough. The output FIFO of the lane and
the MAC's FIFO hold up to 45 words, 0.72 µs of line time, so a frame can lag
by that much while its first word is still read at once. With a threshold of
50 ns on the waiting time alone the latency settles at 2.32 to 2.51 µs
(``--rule wait --limit 100``). The lane therefore adds the line time of the
words already handed to the MAC, which it takes from a model of the line
(verdict unit, Backlog). The lag is counted in sixteenths of a byte time, 25
to a scan clock, which is exact because tx_clk and scan_clk come from the
same oscillator.

The limit is 600 sixteenths, 0.30 µs. The estimate is held at the limit, and
the short gap takes 32 ns off per frame, so it overshoots by at most that
much.
The model runs ahead of the MAC by the four words and the clock crossing that
the MAC waits for before it starts a frame, and this lead cancels against the
same wait of a frame on an idle line. It grows only when the MAC waits for a
frame that the model has already started, by at most 0.1 µs, and the lag can
exceed the estimate by that much.
That gives at most 0.30 + 0.03 + 0.10 = 0.43 µs against the 0.5 µs reserve.
With no offset the estimate stays below 62 ns, so the limit leaves the short
gap off. It can be set for a frame or two when a frame waits behind an
earlier one that was held to its deadline.

The drift simulation plays one lane with the receive clock 200 ppm fast and
every verdict at the deadline, steps the lane's reader, its line model and the
MAC one scan clock at a time, and runs for 15 ms (120 ms at 64 bytes) with
``tools/queue_model.py drift --size N --ms 15``, ``--rule words`` for the
threshold on bytes held. Latency counts from the last received bit to the
first transmitted bit and is 1.61 µs without lag in this model.

============= ================= ========== ================= ==========
Frame         800 words held               Lag limit 0.30 µs
------------- ---------------------------- ----------------------------
(bytes)       2 µs bound passed Highest    Short gap first   Highest
              after             latency    on after          latency
============= ================= ========== ================= ==========
64            1.94 ms           4.61 µs    1.20 ms           1.85 µs
64, 120 ms    1.94 ms           17.47 µs   1.20 ms           1.85 µs
594           1.96 ms           4.61 µs    1.22 ms           1.86 µs
1,300         1.99 ms           3.59 µs    1.28 ms           1.86 µs
1,400         1.99 ms           2.79 µs    1.26 ms           1.86 µs
1,450         1.99 ms           2.39 µs    1.26 ms           1.86 µs
1,470         never             1.61 µs    1.24 ms           1.86 µs
1,518         never             1.61 µs    1.26 ms           1.86 µs
============= ================= ========== ================= ==========

With 800 words, the latency at 64 and 594 bytes still grows at 15 ms. At 64
bytes the threshold is first reached after 78.7 ms, when the lane holds 25
frames, and the latency settles at 17.5 µs. With the lag limit, 86 or 87
short gaps in 15 ms hold every size at 1.82 to 1.86 µs. With no offset
(``--ppm 0``) the lag limit gives no short gap at 64, 594 and 1,518 bytes,
where 800 words gave 502 of 1,258 gaps at 1,470 bytes and 827 of 1,219 at
1,518. A verdict latency of 0.6 µs (``--verdict-ns 600``) gives 1.20 µs at 64
and 1,518 bytes with the lag limit, against 2.07 µs at 1,490 bytes with 800
words.

The analysis takes the link partner's gap as 12 bytes. A partner or a
repeater that delivers shorter gaps (802.3 lets a receiver see 8) adds a
larger excess than the short gap can remove at minimum frames.

Queueing of the hit stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hit path is modelled as a network of servers and queues, in the manner of
the dissertation on input-dependent streaming pipelines on FPGAs (RapidScan
and RapidQ, Chapter 5). A workload model gives, once per trace, what each
frame asks of each server, and a timing model of the form alpha + n beta per
server turns that into time. The batched SRAM service, the bypass of the
in-flight table and the four-lane merge have no closed form, so the network is
simulated at the chain clock. ``tools/queue_model.py`` holds the model, and
every figure in this section comes from its runs of 10 ms of traffic on all
four lanes, with seed 1 where no other seed is named.

Model
^^^^^

=================== ====== ===================================================
Element             Kind   Timing or capacity
=================== ====== ===================================================
Lane source         source frames back to back at line rate, from a profile
Verifier lane       server alpha = 3 scan clocks per frame (MARKER, END and
                           the clock after the frame-end token), beta = 1 scan
                           clock per compare, n = hits plus false candidates
                           (0.10 per carried or scanned byte). A compare
                           starts once 28 bytes beyond its anchor end have
                           arrived or the frame has ended, and its hit leaves
                           8 clocks later
Candidate queue     queue  48 candidates
Flow tracker        source a slot table per lane (below), which sends a
                           lane's SWEEP beat between frames, at most one out
Router splitter     fork   each hit to one unit, MARKER, END and SWEEP to both
Lane FIFO           queue  16 beats per lane and unit, 3 chain clocks to
                           cross, 3 scan clocks for the free space to return
Front end           merge  round robin over the four lanes and the sweep
                           engine, one beat per chain clock, no grant while
                           the in-flight table or the in-order queue is full
In-flight table     queue  32 addresses, 29 usable in the model. A hit on an
                           address in flight needs no read, and neither does
                           a hit of a flow's first frame whose address is not
                           in flight and was not used by an earlier hit of
                           the frame
SRAM port           server runs of reads, then a run of up to 8 writes once
                           8 wait or the oldest has waited 16 clocks, one idle
                           clock at each turn (none before a write run that
                           follows no read), read data in the table 7 clocks
                           after issue
Chaining pipeline   server in order behind a 32-place queue (29 usable in
                           the model), 4 stages, one beat per clock once the
                           state of the beat at its head is present
Sweep engine        source 256 slot words and 512 stash sets per sweep, a
                           word every 8 chain clocks for a release sweep and
                           every 24 for a live sweep, the stash sets unpaced,
                           behind a queue of 8 sweeps that holds a lane's
                           SWEEP beat while it is full. A release sweep writes
                           each word without reading it. The sweep returns to
                           its flow tracker 3 scan clocks after the last stash
                           set of the later unit leaves the pipeline
Verdict unit        fusion waits for the DONE beats of both units. A frame
                           whose last DONE beat comes after its deadline is
                           late
=================== ====== ===================================================

The chaining unit's figures are those of the specification's chaining
pipeline. Its grant works from counts up to two clocks old and stops while
fewer than five table places or four queue places are free, whereas the model
counts an allocation in the clock of its grant. The model therefore stops at
29 entries in either, which stands for the 32. The receive path (0.10 µs)
lies before the parser and the return path (0.10 µs) after the chaining unit,
each taken at its full budget.

The parser sends a frame's marker 21 clocks after the frame's ports have
arrived (header parser and flow tracker document). The carried bytes and then
the scanned bytes follow, packed two to a beat at one beat per clock, a
scanned beat never earlier than 2 clocks after its arrival, and the scanner
adds 4 clocks. The last scanned byte of a 64-byte frame without carried bytes
therefore reaches the verifier 0.25 µs after the frame's last byte, 0.05 µs
more than the budget of the parser and scanner, and that of a 1,518-byte frame
0.04 µs after it. The 16 beats of 31 carried bytes come between the marker and
the first scanned beat. They add 0.20 µs at 64 bytes and nothing from 594
bytes up, where the scanned beats wait for their bytes to arrive in any case.

Each lane's flow tracker keeps the 1,024 slots of its table with the advances
A of each slot since its last sweep. A frame's lookup takes the first free way
of the table whose set has the most free ways, the lowest table on a tie, with
the one-frame hash ``0xFFFF000000000000 | lane << 32 | sequence`` for a
one-frame flow and a random hash for a continuing flow, and adds one to the
slot's A. A one-frame flow's slot is held from its frame end for 512 scan
clocks in the closing queue and then released, unless A has reached the slot's
release point R. Such a slot stays held and its release sweep leaves at once
when the lane has no sweep out, and otherwise waits in the due queue of 16
slots, which the next return serves, or for the idle scan when that queue is
full. The idle scan visits every slot once per tick of 2^20 scan clocks,
counted from the start of the run. A lookup that finds fewer than two free
closing places (one for a continuing flow) is refused. A SWEEP beat enters the
lane's beat stream ahead of the first frame whose lookup starts after the
sweep is made, 14 scan clocks after it at the earliest. A continuing flow's A
also counts its epochs, and its live sweep falls due when ``S - F`` reaches
512 epochs, 134 MB of the flow. The run starts long after a session start,
with each slot's A drawn uniformly from 0 to R - 1 from a random stream of its
own, so the frames and hits of a profile and seed are those of earlier runs.

``--design before`` gives the settings before the revision: 16 places with
three kept free (13 in the model), sweep words at every free grant that read
and write each word, 256 stash sets per sweep, a queue of 4 sweeps, the idle
clock before every write run and none after it, no carried bytes and no read
skip, and release sweeps drawn at random after one frame in 768, each right
behind its frame's END beat with no limit on a lane's sweeps out.
``--set NAME=VALUE`` changes one setting. The settings that the runs below
change are:

=================== ======= ======= ==========================================
Setting             Revised Before  Meaning
=================== ======= ======= ==========================================
``carry``           31      0       carried bytes per frame
``turn_read_write`` 1       1       idle clocks at a turn to writes
``turn_write_read`` 1       0       idle clocks at a turn to reads
``turn_after_read`` 1       0       the idle clock before writes only after a
                                    read in the clock before
``release_pace``    8       1       chain clocks per release sweep word
``live_pace``       24      1       chain clocks per live sweep word
``sweep_read``      0       1       a release sweep reads its words
``sweep_queue``     8       4       sweeps in a unit's queue
``stash_sets``      512     256     stash sets per sweep
``sweeps_out``      1       0       sweeps out per lane, 0 for no limit
``release_points``  1       0       release points, or a sweep after one
                                    frame in 768 drawn at random
``release_spread``  1       0       R spread by slot and lane, or 768 for
                                    every slot
``table``,          29      13      usable places of the in-flight table and
``queue``                           the in-order queue
``batch``           8       8       longest run of reads or writes
=================== ======= ======= ==========================================

``tools/queue_model.py check`` runs the model's own checks of the revised
settings: the release points and their spread, one idle clock at each turn and
16 accesses in 18 clocks on a saturated bus, no idle clock before writes that
follow no read, the pace and length of a release and a live sweep, and a burst
of 64 due slots per lane with one sweep out per lane. ``--plant NAME=VALUE``
changes a setting first, and each setting from ``turn_read_write`` to
``release_spread`` that differs from the design as built makes a check fail.

The profiles are:

============ ==================================================================
Profile      Traffic
============ ==================================================================
reference    frames of 64, 594 and 1,518 bytes at 7:4:1, each on one of 16
             continuing flows of its lane drawn at random, a Poisson number of
             hits per frame with mean (N + 20) / 9 at uniform positions of the
             scanned bytes (overlaps allowed), each hit on an address of its
             own, the SRAM chosen at random
minimum      64-byte frames, each a new one-frame flow, 9.3 hits on average in
             its 18 scanned bytes, and the release sweeps that the churn
             brings to the flow tracker's release points
minimum-tcp  64-byte TCP frames on 16 continuing flows per lane, 9.3 hits on
             average in the 6 scanned bytes behind a 54-byte header, no sweeps
maximum      1,518-byte frames on 16 continuing flows per lane
hot          frames of 400 to 1,000 bytes, half of them holding a hot flow that
             renews one key every 8 to 20 bytes (as in the ``hot_burst``
             case), cold hits filling up to the stated rate, all 18 hot flows
             of each lane sent to unit 0, and the other half on 16 continuing
             flows per lane
skew         reference with 55 % of the hits on unit 0
============ ==================================================================

Frames other than those of minimum-tcp have a 42-byte header (UDP over IPv4).
The 16 flows per lane follow the flow count of the functional model's reference
traffic profile. A frame carries ``min(31, o)`` bytes, o being its flow offset,
so every frame of a continuing flow after its first carries 31, and only a
flow's first frame skips its reads. In the minimum profile every frame is the
first of its flow, so no hit reads and no frame carries bytes. The minimum-tcp
profile is the opposite case at the same frame rate, with 31 carried bytes in
every frame and a read for every hit.

At minimum frames the 9.3 hits of a frame all become walkable when the frame
ends, so each lane sends a burst to both units every 54 scan clocks, and the
churn of one-frame flows brings the most sweeps. Before the revision this
made the minimum profile the hardest case.

The model leaves out the stash and the overflow engine, so it shows no
STASH_FULL flag and none of the clocks for which the engine holds the
pipeline. Its continuing flows start with the run, so no live sweep falls due
within 10 ms, and it has no match, so no LATE_MATCH flag. The result FIFOs
and their credits, the frame buffer, block and flag events, FIN and RST, and
the idle timeout are not modelled either.

Results
^^^^^^^

The command is ``tools/queue_model.py PROFILE --us 10000 --seed S``, with
``hot --hot-unit 0`` for the hot profile and ``reference --skew 0.55`` for the
skew profile, and every run of this section models the design of commit
9e2393e. Latencies count from the frame's last byte in the frame buffer, so
the deadline is 1,250 ns, and a frame is late when its last DONE beat and the
return path take longer. A flow is flagged when one of its hits is lost. SRAM
load counts the access clocks of the busier SRAM, and bus busy adds its idle
clocks.

=========== ==== ====== ============== ====== ======= ====== ====== ======= =====
Profile     Seed Frames Late frames    Hits   Flows   SRAM   Bus    99.99 % Worst
                                       lost   flagged load   busy   (µs)    (µs)
=========== ==== ====== ============== ====== ======= ====== ====== ======= =====
reference   1    13,375 118 (8.8e-3)   0      0       61.6 % 67.7 % 1.44    1.44
minimum     1    59,524 0              0      0       33.6 % 36.9 % 1.00    1.05
minimum     2    59,524 0              0      0       33.7 % 37.1 % 0.96    1.03
minimum     3    59,524 0              0      0       33.5 % 36.8 % 1.01    1.12
minimum-tcp 1    59,524 284 (4.8e-3)   0      0       61.8 % 67.1 % 1.39    1.49
minimum-tcp 2    59,524 335 (5.6e-3)   0      0       61.8 % 66.6 % 1.38    1.47
minimum-tcp 3    59,523 22 (3.7e-4)    0      0       61.8 % 66.2 % 1.31    1.34
maximum     1    3,252  0              0      0       61.0 % 66.9 % 0.96    0.97
hot         1    6,961  0              0      0       53.4 % 58.9 % 0.97    0.99
skew        1    13,217 192 (1.5e-2)   0      0       67.8 % 74.7 % 1.59    1.67
=========== ==== ====== ============== ====== ======= ====== ====== ======= =====

Release sweep words go out one per 8 chain clocks and live sweep words one per
24. Only the minimum profile brings release sweeps, 90 to 96 in each run
(see Release sweeps below), and no run has a live sweep.

The highest levels of the queues in the same runs are below. The in-flight
table and the in-order queue count the model's 29 usable places, and a lane
FIFO at 16 has dropped hits.

=========== ==== ========= ======== ======== ========= =====
Profile     Seed In-flight In-order Lane     Candidate Sweep
                 table     queue    FIFO     queue     queue
=========== ==== ========= ======== ======== ========= =====
reference   1    29        22       9        28        0
minimum     1    12        0        10       26        2
minimum     2    12        0        10       27        3
minimum     3    12        0        12       27        4
minimum-tcp 1    29        24       10       30        0
minimum-tcp 2    29        21       10       34        0
minimum-tcp 3    29        22       9        29        0
maximum     1    29        21       8        16        0
hot         1    29        22       7        18        0
skew        1    29        23       9        28        0
=========== ==== ========= ======== ======== ========= =====

The runs below change settings of the revised design, with the same command
and commit. "1 idle" stands for ``--set turn_read_write=0``, one idle clock
per round after each write run as in the model's earlier runs, "no carry"
for ``--set carry=0``, "p24" for ``--set release_pace=24``, release words at
the pace of live words as the unit had it before, "drawn" for ``--set
release_points=0``, a release sweep after one frame in 768 drawn at random
as in the model's earlier runs, "any out" for ``--set sweeps_out=0``, no
limit on a lane's sweeps out, "q4" and "q256" for ``--set sweep_queue=4``
and ``256``, and "burst" for ``--sweep-burst 64``, which makes the slots of
64 frames in a row from 1 ms on due for their release sweeps, on all four
lanes at once. "drawn, any out, q4, p24" is the
sweep handling before each lane kept one sweep out. A frame with no result
when the run ends counts as late, 2,467 of them in the "burst, any out" run,
and the worst latency is that of the frames with a result.

=========== ==================== ==== =============== ======= ======= ===== =====
Profile     Options              Seed Late frames     Hits    Flows   Worst Sweep
                                                      lost    flagged (µs)  queue
=========== ==================== ==== =============== ======= ======= ===== =====
reference   1 idle               1    70 (5.2e-3)     0       0       1.38  0
skew        1 idle               1    107 (8.1e-3)    0       0       1.56  0
minimum-tcp 1 idle               1    134 (2.3e-3)    0       0       1.46  0
minimum-tcp 1 idle               2    232 (3.9e-3)    0       0       1.44  0
minimum-tcp 1 idle               3    9 (1.5e-4)      0       0       1.29  0
reference   no carry             1    1 (7.5e-5)      0       0       1.32  0
minimum-tcp no carry             1    1 (1.7e-5)      0       0       1.26  0
minimum-tcp no carry             3    0               0       0       1.13  0
minimum     p24                  1    0               0       0       1.09  4
minimum     p24                  2    0               0       0       1.05  4
minimum     p24                  3    0               0       0       1.11  4
minimum     drawn                1    0               0       0       1.10  2
minimum     drawn                2    0               0       0       1.06  3
minimum     drawn                3    0               0       0       1.03  3
minimum     drawn, p24           1    0               0       0       1.09  3
minimum     drawn, p24           2    0               0       0       1.01  4
minimum     drawn, p24           3    0               0       0       1.05  4
minimum     drawn, any out, q4,  1    0               0       0       1.22  4
            p24
minimum     drawn, any out, q4,  2    34 (5.7e-4)     305     32      22.1  4
            p24
minimum     drawn, any out, q4,  3    1,968 (3.3e-2)  18,401  1,961   497   4
            p24
minimum     burst                1    0               0       0       1.08  4
minimum     burst, p24           1    0               0       0       1.14  4
minimum     burst, any out       1    32,122 (5.4e-1) 300,042 32,117  8,373 8
minimum     burst, any out, q256 1    0               0       0       1.22  255
minimum     burst, any out,      1    559 (9.4e-3)    5,067   551     100   256
            q256, p24
=========== ==================== ==== =============== ======= ======= ===== =====

Release sweeps
^^^^^^^^^^^^^^

The flow trackers' side of the minimum runs is below, from the same runs. A
sweep is out from the clock in which its flow tracker makes it to its return,
and the due queue holds the slots that fell due while their lane's sweep was
out. No lookup was refused, and the closing queue of a lane held at most 10
slots.

=========== ========== ==== ======= ========== ========== ===== ==========
Profile     Options    Seed Release Per lane   Time out,  Due   Longest
                            sweeps  and second mean and   queue wait in
                                               longest    peak  it (µs)
                                               (µs)
=========== ========== ==== ======= ========== ========== ===== ==========
minimum                1    95      2,375      38, 67     1     27
minimum                2    96      2,400      40, 87     1     31
minimum                3    90      2,250      40, 111    1     52
minimum     p24        1    96      2,400      136, 249   2     371
minimum     p24        2    96      2,400      146, 316   2     287
minimum     p24        3    90      2,250      123, 315   2     220
minimum     drawn      1    67      1,675      38, 66     1     31
minimum     drawn      2    72      1,800      38, 88     1     63
minimum     drawn      3    71      1,775      44, 91     1     47
minimum     drawn, p24 1    67      1,675      109, 237   2     229
minimum     drawn, p24 2    72      1,800      116, 261   3     216
minimum     drawn, p24 3    71      1,775      146, 316   3     447
minimum     burst      1    140                97, 136    16    2,136
minimum     burst, p24 1    128                294, 317   16    5,028
=========== ========== ==== ======= ========== ========== ===== ==========

The release points give 2,250 to 2,400 sweeps per second per lane in 10 ms,
averaged over the four lanes, against the 2,355 derived above, and the random
draws of one frame in 768 give 1,675 to 1,800, against 1.488 M / 768 = 1,938.
A release sweep is out for at least 28.4 µs and for up to 111 µs when the
sweeps of other lanes are ahead of it in a unit's queue, so a slot that falls
due meanwhile waits in the due queue for at most 52 µs. Release words at one
per 24 clocks keep a sweep out for up to 316 µs and up to three slots in the
due queue.

Latency tail
^^^^^^^^^^^^

The revised design builds what the runs before it asked for: 32 places in the
in-flight table and the in-order queue, paced sweep words, release sweeps
that write without reading, and one sweep out per lane. It adds the read skip
and the carried bytes, and an idle clock at each turn of the bus, which the
SRAM hand-over needs. A late frame is decided at its deadline and counted
rather than flagged, so it still leaves within the 2 µs bound. The runs above
give these figures:

* No hit was dropped and no flow flagged in any profile and seed of the main
  table.
* The read skip takes every hit read off the minimum profile. Its busier SRAM
  is busy for 37 % of clocks against 69 % before the revision, the in-flight
  table holds at most 12 entries and no hit waits in the in-order queue. With
  no reads the bus never turns after a read, so the second idle clock costs
  this profile nothing, and "1 idle" gives the same figures.
* The carried bytes and the second idle clock make frames late. The 16
  carried beats delay the last scanned byte of a 64-byte frame by 0.20 µs.
  With both, 8.8 in 10^3 frames of the reference profile, 1.5 in 10^2 of the
  skew profile and 3.7 in 10^4 to 5.6 in 10^3 of the minimum-tcp profile are
  late. With one idle clock per round ("1 idle") these are 5.2 in 10^3, 8.1
  in 10^3 and 1.5 in 10^4 to 3.9 in 10^3, and without the carry one frame is
  late in the reference run and in the first minimum-tcp run and none in the
  third. The maximum and hot profiles, whose frames are 400 bytes or longer,
  have no late frame.
* One sweep out per lane keeps every SWEEP beat out of a full sweep queue.
  With the sweep handling before it ("drawn, any out, q4, p24") seed 3 of the
  minimum profile brings 14 sweeps within 0.5 ms, against 3.6 on average, the
  engine takes 74 µs or more for each, the queue fills, a lane waits behind
  its SWEEP beat, and its hits overflow the lane FIFO, so 18,401 hits are
  dropped in 1,961 flows. With one sweep out per lane and the queue of eight
  the same draws drop nothing at either pace ("drawn" and "drawn, p24"), and
  the sweep queue holds at most four sweeps.

Release sweeps also came in bursts that random draws do not show. When every
candidate set has the same number of free ways the flow tracker places a new
flow in the first free way of table 0, and the set of a one-frame flow in
table 0 is the low six bits of the lane's frame counter. At minimum frames
the one-frame flows of a lane therefore take the same 64 slots in turn, and
with one threshold of 768 advances they would fall due within 64 frames of
each other, 33 ms after a session starts. The release points spread the 64
slots of one table and way over 252 advances, 16,128 frames or 10.8 ms of a
lane, about one release sweep per 170 µs per lane. A point that depends on the
set alone brings the four ways of one set, and the same set on every lane,
due together when the flows of all four lanes hash to one set quadruple, which
sends 16 release sweeps to each unit within a few frames. The way and the lane
are therefore part of the point as well (specification, Sweeps).

The burst runs make 64 slots per lane due within 64 frames all the same.
Without a limit on the sweeps out ("burst, any out") the lanes' SWEEP beats
fill both sweep queues, frames wait behind them for up to 8.4 ms and
300,042 hits are dropped. With one sweep out per lane nothing is dropped and
the worst latency is 1.08 µs. The flow tracker holds the 64 slots instead.
One has its sweep out, 16 wait in the due queue, the last of them for
2.1 ms, and 47 per lane find the due queue full and stay held for the idle
scan, whose first tick falls after the end of the run. The idle scan sends a
held slot's sweep only while the lane has no sweep out. In the same run over
60 ms (``--us 60000``, four ticks) it frees three or four slots per lane,
about one a tick, so 43 or 44 are still held at the end, and the last one
sent had been held for 51 ms. Such a burst therefore costs a lane up to 64
of its 1,016 slots for about 47 ticks (47 x 13.1 ms = 0.6 s), and no
latency.

A flag at the stated rate now comes only from a dropped hit, a stash or
overflow shortage, which the model leaves out, or a match in a late frame. The
requirement that no flow be flagged at that rate is a statement about a tail
that no finite run can show. Ten thousand frames without a flag need a rate
below 10^-5 per frame to pass nine times in ten, and an hour of minimum frames
on four lanes is 2.1 x 10^10 frames.

An imbalance between the SRAMs costs more than any hit pattern. With 55 % of
the hits on one unit the busier SRAM is busy for 75 % of its clocks. The
parity select balances the units only over many flows and groups, so a
traffic mix whose hits concentrate on a few flows of one parity is the
remaining risk.

Hot signatures bunch hits on the same entries closer together than the SRAM
round trip. The in-flight table turns such a run into one read and one write,
so the hot profile loads the SRAM less than the reference profile although
all hot flows go to one unit, and the bypass rate of one beat per chain clock
stays above what a verifier lane can send.

Before the revision
^^^^^^^^^^^^^^^^^^^

The figures before the revision come from ``tools/queue_model.py PROFILE --us
10000 --design before`` with the options named in the second column, with
``--hot-unit 0`` for the hot profile and ``--skew 0.55`` on the reference
profile for the skew profile. Every row was run again on commit 9e2393e with
the model of the Results and gave the same figures. "32" stands for ``--set
table=29 --set queue=29`` (32 places with three kept free), "p24" for ``--set
release_pace=24``, "p32" for ``--set release_pace=32``, "q16" for ``--set
sweep_queue=16``, "write-only" for ``--set sweep_read=0``, "b16" for ``--set
batch=16``, "2 idle" and "4 idle" for ``--set turn_read_write=T --set
turn_write_read=T`` with T = 1 and 2, and "7 idle" for ``--set
turn_read_write=3 --set turn_write_read=4``. A frame that passed its deadline
then flagged its flow.

========= ================ ====== ===== ====== ======= ======= ================
Profile   Chaining unit    Bus    Table Front  Chain   Frames  Frames past
                           busy   peak  held   past            the deadline
                                               0.60 µs
========= ================ ====== ===== ====== ======= ======= ================
reference before           65.8 % 13    11.7 % 1.0e-2  13,375  179 (1.3e-2)
minimum   before           69.1 % 13    20.0 % 1.7e-1  59,524  20 %, and 4,770
                                                               hits dropped
maximum   before           65.6 % 13    12.1 % 3.8e-3  3,252   0
hot       before           57.7 % 13    5.1 %  2.2e-3  6,961   4 (5.7e-4)
reference 32, p24          65.8 % 29    0      0       13,375  1 (7.5e-5)
minimum   32, p24          69.5 % 29    0      7.6e-5  59,524  16 (2.7e-4)
maximum   32, p24          65.6 % 29    0      0       3,252   0
hot       32, p24          57.7 % 27    0      0       6,961   0
skew      32, p24          72.3 % 29    0      7.6e-5  13,217  0
minimum   32, p24,         67.5 % 29    0      4.2e-5  59,524  7 (1.2e-4)
          write-only
minimum   64, p24          69.5 % 33    0      7.6e-5  59,524  15 (2.5e-4)
reference 32, p24, b16     64.5 % 29    0      3.7e-5  13,375  1 (7.5e-5)
minimum   32, p24, b16     68.3 % 29    0      1.3e-4  59,524  20 (3.4e-4)
reference 32, p24, 2 idle  69.8 % 29    0      3.7e-5  13,375  1 (7.5e-5)
minimum   32, p24, 2 idle  73.4 % 29    0      3.0e-4  59,524  41 (6.9e-4)
maximum   32, p24, 2 idle  69.5 % 29    0      3.1e-4  3,252   0
reference 32, p24, 4 idle  77.5 % 29    0      7.5e-4  13,375  13 (9.7e-4)
minimum   32, p24, 4 idle  81.3 % 29    0.2 %  5.2e-3  59,524  531 (8.9e-3)
reference 32, p24, 7 idle  88.9 % 29    1.6 %  5.3e-2  13,375  699 (5.2e-2)
minimum   32, p32          69.0 % 29    0      2.8e-4  59,524  493 (8.3e-3), and
                                                               4,371 hits
                                                               dropped
minimum   32, p32, q16     69.5 % 29    0      8.4e-6  59,524  10 (1.7e-4)
========= ================ ====== ===== ====== ======= ======= ================

Bus busy counts the access and idle clocks of the busier SRAM. The chain
figure is the share of DONE beats that leave the chaining unit more than
0.60 µs after their END beat was written into the lane FIFO. "64" stands for
``--set table=61 --set queue=61``. Beyond the measured range the tail of the
frame latency with 32 places and paced sweeps falls by a factor of 6 to 9 per
100 ns, and fitted to the tail the share past the deadline is about 6 x 10^-5
for the reference and skew profiles, below 10^-6 for the maximum profile and
2 x 10^-4 for the minimum profile.

Before the revision the in-flight table was the limit. Each of its entries
lives from allocation through the read wait, the 7 clocks of read latency, the
pipeline and the wait for a write batch to the completion of its write, about
35 to 40 chain clocks, and the stated rate allocates 0.31 entries per clock in
each unit. Little's law gives 11 to 12 entries on average, so the 13 usable
places filled at every burst and held the front end for 12 % of clocks. The
lane FIFOs then carried the queue, and 1.3 in 10^2 frames of the reference
profile passed the deadline. At minimum frames the unpaced sweeps added their
reads and writes, hits were dropped and 20 % of frames passed the deadline.

With 32 places in the table and the queue and sweep words paced to one per 24
clocks, no frame passed the deadline in the maximum, hot and skew runs, one
of 13,375 did in the reference run and 16 of 59,524 (2.7 in 10^4) in the
minimum run. Of those 16, three took longer than 1.30 µs and one longer than
1.35 µs (1.56 µs). Write-only release sweeps halve the minimum figure, while
64 places and batches of 16 do not help. One idle clock at each turn, which
the SRAM hand-over asks for, raises the minimum figure to 6.9 in 10^4. With
four idle clocks per round, the architecture's 80 %, the reference profile
passes the deadline for 1 in 10^3 frames and the minimum profile for 9 in
10^3. At 70 % the chaining budget is passed for 5 % of frames, not the one hit
in 10^4 that the architecture expected.

Pacing the sweep words to one per 32 clocks with the four-place sweep queue
fails in another way. Sweeps then arrive faster than the engine finishes them
often enough that the queue fills. A lane then waits behind its SWEEP beat,
its frames are held for up to 126 µs, and its hits overflow the router FIFO.

With seeds 2 and 3 the "minimum, 32, p24" row drops 13 and 15,596 hits and
passes the deadline for 8 and 1,685 frames, because random sweeps fill the
four-place sweep queue, as in the "drawn, any out, q4, p24" rows of the
Results.

Queue depths
^^^^^^^^^^^^

================== ========== ================ ================================
Queue              Unit depth Peak in the      Finding
                              model
================== ========== ================ ================================
Candidate queue    48         16 to 34         agrees, the depth is set by
                                               dense anchor runs (below)
Router lane FIFO   16         7 to 12          agrees on the depth, not on the
                                               reason (below)
In-flight table    32         29 of 29 usable, agrees, 64 places gained nothing
                              12 at minimum    before the revision
                              frames
In-order queue     32         24 of 29 usable  agrees
Sweep queue        8          4 of 8           agrees, never full while each
                                               lane keeps one sweep out
Due queue          16 per     16 of 16 in the  a burst fills it, and the idle
                   lane       burst runs, 3    scan takes the rest, about one
                              otherwise        a tick
Result FIFO        16         not modelled     agrees, one DONE per frame
================== ========== ================ ================================

The hit router's document treats its lane FIFOs as the chaining queue and
sizes them from an M/D/1 tail. In the pipeline the front end takes a beat
every chain clock until the in-flight table is full, so waiting hits sit in
the chaining unit, and the lane FIFOs fill only once the table holds the
input or a lane waits behind its SWEEP beat. Sixteen places are therefore
enough while the table and the sweep queue have room, and no FIFO depth helps
once they have not.

Partial-match capacity
^^^^^^^^^^^^^^^^^^^^^^

A state needs a stash way or an overflow entry only when its address holds a
live entry of another signature of the same flow. Each group holds four
signatures, so of two live signatures of a flow chosen at random, 3 / 2,047
share a group. A flow with k live signatures chosen at random therefore
spills about ``k (k - 1) / 2 x 3 / 2,047`` states, 0.40 for k = 24.

========================================= ============ ============ ==========
Case                                      States       Stash ways   Overflow
                                          per unit     per unit     entries
========================================= ============ ============ ==========
one flow, all 2,048 signatures live       768          1,024        none
4,064 flows, 24 live signatures each      about 820    1,024        about 167
========================================= ============ ============ ==========

The first row needs no overflow entry because two ways per set hold every
state of one flow (specification, Stash). In the second, 820 states fall on
512 sets at 1.6 a set. With Poisson arrivals a set receives more than two with
probability 0.21, and the excess averages 0.33 states a set, about 167 in a
unit, or 42 per lane region. A region has 256 buckets of four entries, so at
0.16 entries a bucket a bucket overflows with probability below 10^-6. The
case is limited by the flow count, not by the tables. Eight of the 1,024 slots
of each lane hold the overflow region, so 4,064 flows can be live, not 4,096.

Hits on overflow states go through the engine, which holds the pipeline for
29 chain clocks each on an idle bus (eight reads, six clocks of read latency,
the serial, pick, gap and rule steps, up to three writes and the return, as
the chaining unit document gives them) and moves the key into its stash set,
so a key costs the engine once and later hits run at the pipeline's rate. In
the second case 167 of about 49,000 live states per unit are in the table,
0.3 % of the hits if hits fall evenly on live states. At 27.8 M hits/s per
unit that is 83,000 engine operations a second, which hold the pipeline for
83,000 x 29 = 2.4 M of the unit's 90 M clocks (2.7 %) and take about eight
reads and one or two writes each, 0.8 M accesses/s.

Verifier candidates
~~~~~~~~~~~~~~~~~~~

A verifier lane walks one fragment compare per scan clock, so it sustains one
candidate per clock when each candidate's bucket holds one fragment. On random
payload a full table makes 6.1 % of windows candidates, and a candidate walks
1.64 fragments on average (scanner and verifier document). At line rate a lane
carries at most 123.4 / 80 = 1.54 frame bytes per scan clock, so false
candidates cost 1.54 x 0.061 x 1.64 = 0.155 compares per clock. The stated
rate adds 13.9 M hits/s per lane if all four lanes share it evenly,
0.174 compares per clock. Together they use a third of the lane's compare
rate, and the queueing model sees at most 28 of the 48 candidate places in use
at the stated rate.

Bursts come from runs of consecutive anchors whose fragments fail. Two
candidates then arrive per clock and one leaves, so after the 14 clocks that
the first candidate waits for its 28 bytes of reach the queue grows by one per
clock. A depth D absorbs a run of 2 (D - 14) bytes, 68 bytes for D = 48, and
the END beat of a frame that ends with such a run leaves D + 8 = 56 clocks
(0.70 µs) after it enters. That is 0.45 µs above the verifier's share of the
budget. The deadline does not contain the reserve, so such a frame keeps its
deadline only when the router and chaining stages together take at most
0.25 µs. In the runs of the Results that holds for 79 to 85 % of the DONE
beats of the reference, maximum and skew profiles, 71 to 94 % of those of the
minimum-tcp profile and nearly all at minimum frames. The rest are late
frames, counted and decided at their deadline by ``FLAG_POLICY``, rather than
flagged with QUEUE_OVERFLOW. The depth of 48 is right for the drop
limit, and the scanner and verifier document's allowance of 60 clocks, which
counts the reserve as the verifier's, holds only while the reserve is not
needed for the transmit lag.

Host event rate
~~~~~~~~~~~~~~~

An event is four 32-bit words, 128 SCLK periods or 2.56 µs at 50 MHz. A read
transaction adds 32 periods of opcode, address and dummy byte and 40 ns of
CS_N high time. CS_N falls half a period before the first rising edge and
rises half a period after the last (see SPI below), so k events in one
transaction take (32 + 128 k) x 20 ns + 40 ns.

====================== ============ ===============
Events per transaction Time         Events per s
====================== ============ ===============
1                      3.24 µs      308,600
16                     41.6 µs      384,200
64                     164.5 µs     389,000
limit                  2.56 µs      390,625
====================== ============ ===============

Bursts of 64 events sustain 389,000 events/s, and a full queue is emptied in
eight of them, 1.32 ms. The queue holds 512 events, so a burst of 512 is
absorbed at any rate, and arrivals at a rate a above the drain rate d fill it
in 512 / (a - d).

==================================================== =================
Event arrivals                                       Queue full after
==================================================== =================
500 k/s                                              4.61 ms
1 M/s                                                838 µs
5.95 M/s (a first match in every 64-byte frame of     92.1 µs
four lanes)
==================================================== =================

Only a flow's first match writes an event, so the event rate is the rate at
which matching flows start, which no hit rate bounds. To keep up the host must
read events at least as fast as they arrive on average, with a poll interval
short enough that the events arriving between polls fit in 512 (10 ms at
50 k/s). A host that also scans the 128 flag words (82.6 µs) and the 103
counters ((32 + 32 x 103) x 20 ns + 40 ns = 66.6 µs) spends that SPI time
outside the event drain. Counters wrap
at 2^32, after 48 minutes for the frame counter of a lane at minimum frames,
which bounds how long the host may leave them unread.

External interface timing
~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr does not time the pins of the RGMII, SRAM and SPI ports, so each is
budgeted by hand. Every assumed figure must be checked against the parts
chosen for the board.

RGMII receive
^^^^^^^^^^^^^

The PHY delays RXC internally (RGMII-ID), so the clock arrives centred in each
4 ns half period. A DELAYG in SCLK_CENTERED mode balances the insertion delay
of the primary clock (MAC document).

======================================== ======= ========= =================
Figure                                   Value   Source    Margin
======================================== ======= ========= =================
Half period of RXC (DDR bit time)        4.0 ns  derived
PHY delay of RXC                         2.0 ns  assumed
Setup at the FPGA pins, minimum          1.0 ns  assumed
                                                 (RGMII
                                                 2.0)
Hold at the FPGA pins, minimum           1.0 ns  assumed
                                                 (RGMII
                                                 2.0)
Board skew, RXC to RXD                   0.1 ns  assumed
IDDRX1F setup and hold window            0.52 ns assumed
Setup and hold left                                        0.38 ns each side
======================================== ======= ========= =================

RGMII transmit
^^^^^^^^^^^^^^

The PHY is assumed to add no transmit clock delay, so TXC leaves an ODDRX1F
in step with the data and passes through a DELAYG of 80 steps.

======================================== ======= ========= =================
Figure                                   Value   Source    Margin
======================================== ======= ========= =================
Data to TXC skew at the pins             0.5 ns  assumed
DELAYG step                              25 ps   assumed
TXC delay, 80 steps                      2.0 ns  derived
Setup seen by the PHY (2.0 - 0.5)        1.5 ns  derived
Hold seen by the PHY (4.0 - 2.0 - 0.5)   1.5 ns  derived
PHY setup and hold, minimum              1.0 ns  assumed
                                                 (RGMII
                                                 2.0)
Setup and hold left                                        0.5 ns each side
======================================== ======= ========= =================

The step of the DELAYG is not calibrated. Both margins stay positive while the
80 steps give between 1.5 and 2.5 ns, that is while the step lies between 19
and 31 ps. A PHY that adds its own transmit delay needs the 80 steps set to 0.

SRAM
^^^^

Each SRAM is a 1M x 36 pipelined NoBL part. It registers an address at a
rising edge of its clock, drives read data from the next edge plus t_CO until
the edge after that plus t_DOH, and samples write data two edges after the
write address. The port (``gw_sram_port``) forwards chain_clk through an
ODDRX1F that drives one then zero, and sends address, control and write data
through ODDRX1F cells that change at the falling edge, so each is centred on
the rising edge of the forwarded clock. Read data is taken by an IDDRX1F on
the rising edge of chain_clk two clocks after the edge that sent the address.
The device figures are those of a 36-Mbit part of the 166 MHz class or
faster, all assumed, and the FPGA figures are assumed until the ECP5 data
sheet values for LVCMOS33 at 8 mA and fast slew are checked.

======================================== ============ ========= ===============
Write of address, control and data       Value        Source    Margin
======================================== ============ ========= ===============
Half period of chain_clk at 90 MHz       5.56 ns      derived
Skew between ODDRX1F outputs, data to    0.5 ns       assumed
clock
Board skew, SRAM clock to data           0.2 ns       assumed
SRAM setup (t_AS, t_DS, t_WES)           1.4 ns       assumed
SRAM hold (t_AH, t_DH, t_WEH)            0.4 ns       assumed
Setup left (5.56 - 0.5 - 0.2 - 1.4)                             3.46 ns
Hold left (5.56 - 0.5 - 0.2 - 0.4)                              4.46 ns
======================================== ============ ========= ===============

======================================== ============ ========= ===============
Read data                                Value        Source    Margin
======================================== ============ ========= ===============
Period of chain_clk                      11.11 ns     derived
ODDRX1F to pin, SRAM clock               3.0 to 4.5   assumed
                                         ns
Board, SRAM clock                        0.2 to 0.5   assumed
                                         ns
SRAM clock to data valid (t_CO)          3.0 ns       assumed
SRAM data hold after clock (t_DOH)       1.3 ns       assumed
Board, read data                         0.2 to 0.5   assumed
                                         ns
IDDRX1F setup and hold window            0.52 ns      assumed
Setup left                                                      2.09 ns
(11.11 - 4.5 - 0.5 - 3.0 - 0.5 - 0.52)
Hold left (3.0 + 0.2 + 1.3 + 0.2 - 0.52)                        4.18 ns
======================================== ============ ========= ===============

The setup of the read path is the tightest figure of the port. It spends the
whole round trip of the forwarded clock, so a slower ODDRX1F or a longer
board than assumed comes straight out of the 2.09 ns.

The data bus changes hands whenever the SRAM port turns between reads and
writes. The FPGA enables its DQ drivers at the falling edge before the SRAM
samples the write data and disables them at the falling edge after it. The
SRAM turns its drivers on after the edge that follows a read address and off
after the edge that ends the last read word. Times below count from the
rising edge of chain_clk inside the FPGA that the SRAM receives as the edge
that samples the last write word or ends the last read word. They take the
clock and board delays of the read data table at whichever end narrows the
margin, and a driver that turns on is compared with the other driver's
release as it arrives one board trace later.

======================================== ============ ========= ===============
Bus hand-over                            Value        Source    Margin
======================================== ============ ========= ===============
FPGA driver on after its falling edge    2.0 ns       assumed
(t_on), at least
FPGA driver off after its falling edge   4.0 ns       assumed
(t_off), at most
SRAM clock to low-Z (t_CLZ), at least    1.3 ns       assumed
SRAM clock to high-Z (t_CHZ), at most    3.0 ns       assumed
SRAM off after a read, at the FPGA pins  8.5 ns       derived
(4.5 + 0.5 + 3.0 + 0.5)
FPGA on for a write in the next clock    7.56 ns      derived   -0.94 ns
(5.56 + 2.0)
FPGA on for a write one idle clock later 18.67 ns     derived   10.17 ns
FPGA off after a write, at the SRAM pins 10.06 ns     derived
(5.56 + 4.0 + 0.5)
SRAM on for a read in the next clock     4.5 ns       derived   -5.56 ns
(3.0 + 0.2 + 1.3)
SRAM on for a read one idle clock later  15.61 ns     derived   5.55 ns
======================================== ============ ========= ===============

Neither turn can be made in the next clock. From reads to writes both sides
drive the bus for up to 0.94 ns, and even with the board traces left out the
FPGA would come on only 0.06 ns after the SRAM lets go. From writes to reads
they overlap for up to 5.56 ns. One idle clock at each turn leaves 10.17 ns
and 5.55 ns. The chaining unit therefore issues nothing in the clock between
a read and a write in either order, whichever of the scheduler and the
overflow engine issues them, and the unit testbench's SRAM model flags both
cases. A round of eight reads and eight writes takes 18 clocks, so the bus
runs at 16 / 18 = 88.9 % under load and offers 80.0 M accesses/s per SRAM at
90 MHz. The worst load at the stated rate with the sweeps, 60.4 M
accesses/s, is 75.5 % of that.

SPI
^^^

SCLK enters on the primary clock pin PCLKT6_0 (H2) and reaches the SPI flops
through a DCCA and the global network, and CS_N, MOSI and MISO sit in the same
I/O tile (host port document). MOSI is taken by fabric flops on the rising
edge, and MISO leaves the output register of its pad on the falling edge, so
the host samples it at the next rising edge. The FPGA figures come from the
SPI slave placed and routed alone in the package with its pins at their
package pins (``make ooc`` in ``tb/unit/host``, seed 1), and from the pad and
I/O register delays of the Trellis database for LVCMOS33 at speed grade 8.
The host's and the board's figures are assumed. The host is a mode 0 master
that changes MOSI 0 to 2.0 ns after its falling edge and samples MISO on its
rising edge.

nextpnr models the global network with 50 ps per switch and leaves out the
spine and the taps, so the 1.37 to 1.45 ns from the SCLK pin to a flop is a
lower bound. Every further nanosecond of clock delay comes off the MISO
margin and adds to the MOSI setup margin. The MOSI flops were placed 2.8 to
3.3 ns of routing from their pad. The full design places them again, so the
interface asks 4 ns of MOSI setup, 1.2 ns more than the routed need.

======================================== ============ ========= ===============
Figure                                   Value        Source    Margin
======================================== ============ ========= ===============
SCLK period                              20 ns        required
SCLK high time, low time, minimum        9 ns         assumed
Board skew between SCLK, MOSI and MISO   0.5 ns       assumed
traces
SCLK pin to flop clock                   1.37 to      routed
                                         1.45 ns
MOSI setup at the pin, needed            2.82 ns      routed    3.68 ns
                                                                (9 - 2.0 - 0.5
                                                                - 2.82)
MOSI hold at the pin, needed             -2.07 ns     routed    10.57 ns
                                                                (9 - 0.5
                                                                + 2.07)
MOSI setup and hold, required            4 ns, 1 ns   required  2.5 ns, 7.5 ns
SCLK falling to MISO at the pins         4.31 to      routed
                                         4.73 ns
Board, SCLK to the FPGA and MISO back    0.5 ns each  assumed
MISO valid before the host's rising      3.27 ns      derived
edge (9 - 0.5 - 4.73 - 0.5)
Host setup on MISO                       2.0 ns       assumed   1.27 ns
Host hold on MISO                        1.0 ns       assumed   13.31 ns
                                                                (9 + 0.5 + 4.31
                                                                + 0.5 - 1.0)
Rising edge to the MISO output register  3.29 ns      routed    5.71 ns
(half a period)
CS_N falling to the first rising edge,   3.45 ns      routed    6.55 ns
needed                                                          against 10 ns
Last rising edge to CS_N rising, needed  2.42 ns      routed    7.58 ns
                                                                against 10 ns
CS_N high between transactions           40 ns        required  19 ns over one
                                                                host clock
======================================== ============ ========= ===============

The pin-to-pin figure from the falling edge to MISO adds the SCLK input pad
(0.92 to 0.97 ns), the clock path (0.45 ns), the output register (1.02 ns),
its route to the pad (0.10 ns) and the output pad (1.82 to 2.19 ns). The MISO
margin is the tightest figure of the port. At a 50 % duty cycle (10 ns low) it
is 2.27 ns.

CS_N must fall before the first rising edge by the reset recovery of the
farthest SCLK flop. It must rise after the last rising edge by the time the
unit toggle takes to reach its synchronizer, so that host_clk sees the last
unit before the end of the transaction, and it must stay high for more than a
host clock so that host_clk sees the transaction end. The interface asks
10 ns, 10 ns and 40 ns.

The first read word has the dummy byte to be fetched in host_clk and to cross
both ways. The host sees the header toggle within three host clocks (two
synchronizer flops, one of them possibly metastable), issues the fetch in
that clock, and the counters, its slowest source, return the word four host
clocks later into a read buffer. The SCLK part loads it on the falling edge
after the last dummy bit.

============================================== ========= =========
First read word, from SCLK rising edge 24      Time      Source
============================================== ========= =========
Unit toggle at its synchronizer                2.42 ns   routed
Toggle seen in host_clk, three clocks at most  62.42 ns  derived
Word in the read buffer, four clocks later     142.42 ns derived
Buffer to the send register                    145.78 ns routed,
                                                         3.36 ns
Load, falling edge after rising edge 32        170.37 ns derived
(8 x 20 + 9 + 1.37)
Margin                                         24.59 ns
============================================== ========= =========

The buffer path is 2.83 ns in the package run and 3.36 ns out of context, and
the larger is used. The dummy byte therefore leaves 24.6 ns, more than a host
clock. Seven dummy bits would leave 4.6 ns, so the transaction format stays as
it is. Every later
word is fetched a whole word ahead, into the other buffer, and has 32
periods.

Figures that disagree
~~~~~~~~~~~~~~~~~~~~~

Where a figure stated elsewhere differs from the derivation above, the
customer's figure is kept and the arithmetic is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Figure
     - Stated
     - Derived here
   * - Sweep accesses per SRAM
     - under 1.6 M/s (architecture, a sweep per 1,000 reassignments)
     - 2.41 M writes/s with the specification's release points of 513 to
       768 advances: 4 x 1.488 M x mean(1 / R) x 256. The specification's
       rule stands.
   * - Scheduler efficiency needed at the stated rate
     - 80 % with batches of eight (architecture)
     - at 80 % the deadline is passed by 1 in 10^3 frames of the reference
       profile and 9 in 10^3 at minimum frames. The unit as built idles one
       clock at each turn and reaches 88.9 %.
   * - Tail at 70 % efficiency
     - budget passed for one hit in 10^4 (architecture)
     - chaining budget passed for 5.3 % of frames, deadline for 5.2 %
   * - In-flight table and in-order queue
     - 16 places each, 3 kept free (chaining unit before the revision)
     - 11 to 12 entries in use on average at the stated rate and up to 29 in
       bursts, so 32 places each
   * - Sweep words
     - at every free grant (chaining unit before the revision)
     - one per 24 chain clocks for a live sweep and one per 8 for a release
       sweep, which only writes, with one sweep out per lane
   * - Idle clock of the SRAM bus
     - before a write batch only (chaining unit before the revision)
     - at each turn, because a turn in the next clock drives the bus from
       both sides for up to 0.94 ns from reads to writes and 5.56 ns from
       writes to reads
   * - Parser and scanner latency
     - 0.20 µs (latency budget)
     - 0.25 µs at 64-byte frames, because the flow lookup takes 21 clocks
       after the ports have arrived
   * - ``DEADLINE`` reset value
     - 128 scan clocks (host port)
     - 100 scan clocks from the budget. At 128 (1.60 µs) a frame decided at
       its deadline leaves 1.85 µs after its last bit and leaves 0.15 µs of
       the reserve.
   * - Verifier allowance for a full candidate queue
     - 60 clocks, counting the 0.5 µs reserve (scanner and verifier)
     - the deadline holds no reserve, so the 20 clocks of the verifier's
       budget apply, and a frame ending in a 68-byte anchor run relies on
       slack in the later stages
   * - Transmit lag covered by ``backlog_high``
     - the flag is set before the lag passes the reserve (verdict unit)
     - with the threshold on bytes held, only for frames of about 1,490 bytes
       and more; the lag limit of the Clock offset section covers every
       size.
   * - Chaining queue
     - the lane FIFOs, M/D/1 tail 1.65^-n (hit router)
     - the in-flight table and in-order queue hold the waiting hits, and the
       FIFOs fill only when the table is full
   * - Pins of the two SRAMs and the total
     - about 128 and about 190 of 259 (requirements)
     - 2 x 61 = 122 with byte writes, sleep and burst mode tied, and
       122 + 48 + 12 = 182 in all. The customer's figures are estimates, and
       the pin plan keeps every port they name.
   * - SRAM updates at 70 %
     - 31.5 M/s per SRAM, one hit per 9 bytes (requirements)
     - the same arithmetic, and the stated rate of 55.6 M/s is kept. Only
       the efficiency behind it must rise above 70 %.
