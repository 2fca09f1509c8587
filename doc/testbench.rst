Top-level testbench
===================

The top-level testbench (``gw_tb``) drives the whole gateway from its pins.
Four RGMII PHY models play the frames of a traffic file, two SRAM models hold
the partial-match state, and an SPI master loads the tables, sets the
registers and reads the match events. Transmit monitors collect the frames
that leave the ports. A checker then compares the forwarded frames and the
match events with the reference model on every flow that the design did not
flag, and checks that each flag was counted.

The same testbench runs in Verilator and in Icarus. ``tb/run_scenarios.py``
builds it once per simulator and runs the scenarios. ``make sim`` runs the CI
set in Verilator.

.. code-block:: text

   python3 tb/run_scenarios.py --simulator verilator --set ci --build build/sim
   python3 tb/run_scenarios.py --simulator icarus --scenario interleave
   python3 tb/run_scenarios.py --set full

Flow of a scenario
------------------

Each scenario is a case folder in ``tests/cases``. The runner takes these
steps in a work folder under ``build/sim/<simulator>/<scenario>``:

1. It compiles ``signatures.txt`` with ``gwmodel compile``.
2. It retimes ``traffic.txt`` for the shortened SRAM clear and writes the
   stimulus files that the SystemVerilog models read.
3. It runs the model on the retimed traffic with ``--clear-us`` set to the
   simulated clear.
4. It runs the simulation with a wall-clock time-out and a limit on simulated
   time.
5. It runs ``tb/compare.py`` on the results.

A scenario fails when any step fails, so a case that cannot be compiled,
converted or simulated is reported as a failure with its reason.

Clear and retiming
~~~~~~~~~~~~~~~~~~

A session starts 2^20 chain clocks after the enable or a scan or chain reset,
and simulating that wait for every session would cost about 12 ms each time.
The testbench builds the design with ``CLEAR_ADDRESSES`` set to 2^14, which
makes the clear 182.044 µs. The SRAM models wipe their whole contents when the
design raises ``clear_req``, so no address keeps state from an earlier session
although only part of the address space is written.

The cases are written for the full clear, with the first frame 13 ms after the
enable. The converter shortens the quiet time after every session start. The
first record after the clear is placed 1.02 ms after the new session start,
which is just past the model's window of doubt, and later records keep their
spacing. Records that arrive during the full clear are kept at their offset
when they fit into the short clear, and are otherwise compressed into it. The
model is then run on the retimed file, so the expected results always belong
to the traffic that the simulation plays. For every committed case, the model
gives the same results on the retimed traffic as on the original.

Models
------

Oscillator
~~~~~~~~~~

The 25 MHz oscillator takes its offset from ``+osc_ppb``. Edges are scheduled
on absolute times, so the offset does not drift by rounding.

RGMII PHY
~~~~~~~~~

Each port has its own PHY model on its own 125 MHz receive clock. Record times
count the PHY's own clock cycles of 8 ns from the traffic origin, so a port
with a ``P`` offset runs ahead of or behind the others as a real link partner
would. The data of each half cycle changes a quarter period before its clock
edge, which matches a PHY with its internal receive clock delay.

A frame is sent as seven bytes of 0x55, the SFD and the bytes of the record.
A frame with ``e`` asserts RX_ER on its middle byte. Between frames the PHY
sends in-band status for a full-duplex 1000 Mb/s link.

A link drop, from a ``t`` frame or an ``rx<n>`` reset record, is played in
three steps. The in-band status reports link down for four cycles, the clock
stops, and it restarts 2 µs before the port must receive again with the link
still down, after which the link is reported up. The converter stops the clock
for up to 40 µs and leaves 8.2 µs of running clock with the link up (1,024
cycles) plus a 12 µs margin before the next frame. It rejects traffic in which
a port must receive again sooner. An ``rx<n>`` reset inside a frame on the
wire cuts the frame at that time.

Transmit monitor
~~~~~~~~~~~~~~~~

Each port has a monitor that samples TX_CTL and TXD 1 ns after each TXC edge.
That point lies inside the data eye whether or not TXC carries its output
delay. It strips the preamble and SFD, keeps the bytes up to the FCS, and
records the start and end time of each frame and the idle cycles before it. A
wrong preamble, TX_ER inside a frame, or an unknown value on TX_CTL or TXD
after reset is recorded as an error.

SRAM
~~~~

The two SRAM models follow the SRAM port timing of the gateway interface
(SRAM ports). Every access is a single word with ADV/LD low. A read registered
at edge n drives its data from edge n+1 + t_CO until edge n+2 + t_DOH, and the
bus carries X between the hold of one word and the valid time of the next. A
write registered at edge n samples its data at edge n+2, and the part drives
nothing for it. OE_N removes the data at once. t_CO is 3.2 ns and t_DOH
1.5 ns, assumed figures of a 200 MHz part. Storage is an associative array in Verilator and a generation
array in Icarus, so an unused address costs nothing and a wipe is immediate.

The model reports an error on write data that meets read data on the bus,
read data that does not reach the bus unchanged 0.5 ns after t_CO or at the
controller's sampling edge (bus contention), unknown write data, an unknown
address or control input, a burst continue (ADV/LD high with CE_N low), and a
read of an address that was never written or wiped. At the end
it writes its cycle, read, write and read-after-write counts.

SPI master
~~~~~~~~~~

The SPI master runs in mode 0 at 50 MHz, at the pin limits of the interface:
MOSI is valid from 4 ns before to 1 ns after each rising edge and carries the
wrong bit otherwise, CS_N keeps exactly its setup, hold and high times, and
MISO must have settled 7.73 ns before each rising edge and change only while
SCLK is low, or the master prints an error. Transfers start 3.7 ns after the
caller asks, so SCLK has no fixed phase to host_clk. The tasks follow the
register map of the host bus:

================================ ===============================================
Task                             Use
================================ ===============================================
``write_register``, ``read``     one register
``load_table``                   TABLE_SELECT, then TABLE_ADDRESS and a burst to
                                 the table window for each run of words
``drain_events``                 EVENT_COUNT, then bursts of up to 32 events
``read_sticky``                  the 128 words of sticky flag bits
``read_counters``                the 103 counters
``reset_domain``                 one bit of RESET
================================ ===============================================

Three table load modes exist. ``sparse`` writes only the runs of nonzero
words over SPI and is the default in Verilator, whose memories start at zero.
``full`` writes every word of every table over SPI, as the host software
does, and takes about 100 ms of simulated time. ``direct`` drives every word
into the table loader's outputs at the clock rate of the holders and is the
default in Icarus, whose memories start unknown.

Stimulus
--------

The converter (``tb/top/stimulus.py``) writes these files:

================ ==============================================================
File             Records
================ ==============================================================
``port<n>.txt``  ``F time seq_index error_byte wire_bytes length bytes...``,
                 ``D time restart`` (link drop) and ``P time ppb``
``control.txt``  ``S time value``, ``R time domain``, ``W time register value``
                 and ``C time`` (read the counters before a host reset), then
                 ``E time``
``settings.txt`` ``W 0 register value`` written before the traffic starts
``frames.txt``   every received frame with its lane sequence, for the checker
``traffic.txt``  the retimed traffic that the model runs
================ ==============================================================

Times are in nanoseconds from the traffic origin, which the testbench sets 1
µs after the tables are loaded. ``S``, ``R`` and ``W`` writes start 1.2 µs
early, so that the write ends, and takes effect, at the record's time. The
event drain that runs in mid-traffic reads only as many events as fit before
the next record's write starts (a count read takes 1.4 µs of SPI time at 50
MHz, and a read of events 0.7 µs plus 2.6 µs per event), and a record whose
write starts more than 1 µs late is a testbench error, because the model
applies it at its own time. A record due before the testbench reads it, such
as the session start at time 0, is due when it is read; before that exemption
the check failed every scenario on that record, 3.5 µs late. Counters and
sticky bits return to zero at a host reset, so the counters are read before
it, at a time when the read delays no record that changes the session.
IDLE_TIMEOUT and BLOCK_HOLD come from the case's ``seed.txt`` in ticks, as the
model rounds them, and are written again after a host reset.

A case can set other registers in its ``seed.txt``. A ``registers NAME value
...`` line is written before the traffic, and a ``writes time NAME value ...``
line writes at traffic times. The writes are retimed with the traffic and
played from ``control.txt``, but they are left out of the traffic that the
model runs, because the model has no register timing. Only the writes before
the traffic are repeated after a host reset.

Sequence numbers count every frame of a port and restart at a scan reset, as
the model counts them.

Observation
-----------

The testbench writes these files into the output folder of the scenario:

====================== =========================================================
File                   Contents
====================== =========================================================
``transmitted<p>.txt`` ``X lane index start_ps end_ps gap flags hex`` per frame
``received<p>.txt``    ``Q seq_index start_ps end_ps`` per frame played
``events.txt``         ``E lane flow_hash signature end_offset`` read over SPI
``flags.txt``          ``G lane flow_hash causes`` per flag report
``reports.txt``        every report into the host bus, events (``V``) and flags
                       (``G``), with slot and time
``infos.txt``          ``I lane sequence slot flow_hash bits time`` per frame
                       info that leaves a parser, with bits ``chained``,
                       ``one_frame``, ``blocked``, ``flagged`` and ``dropped``
``counters.txt``       ``C id value`` per read, after an ``N`` line per read
``sticky.txt``         ``K lane slot`` per sticky bit set at the end
``resets.txt``         ``B domain asserted released valid...`` per domain reset
                       in the traffic, with the valids at the boundary
``clocks.txt``         the measured tx_clk period
``sram_<x>.txt``       SRAM access counts
``queues.txt``         peak queue levels (Verilator build only)
``forwarded.txt``      written by the checker in the model's format
====================== =========================================================

Reports are observed where they enter the host bus (``report_valid``,
``report_ready`` and ``report`` of ``gw_top``), so a flag is seen even when
the host bus drops the report. Each file ends with an ``end`` line, so a
simulation that stopped early leaves a file that the checker rejects.

The checker gives each transmitted frame its lane sequence by matching its
bytes with the next frame received on the lane's port that is neither
truncated nor already matched.

Checks
------

Flows are identified by lane and flow hash, computed with
``gwmodel.classify``. A flow is flagged when any flag report names it, or when
its event was reported to the host bus but never read from the queue. These
checks are made on every scenario:

* For every lane, the forwarded frames of unflagged flows equal the model's
  forwarded frames of those flows in order.
* For every lane, the events of unflagged flows equal the model's.
* Every cause of a flagged flow has a nonzero counter for its lane.
* Every flagged slot has its sticky bit set, and no sticky bit is set without
  a flag report.
* Every transmitted frame was received on its lane's port, once and in order.
* No frame leaves more than 2 µs after its last byte was received and the
  port was free. A frame that waits for the one before it to leave is
  charged from the end of that frame, and a frame that waits for the end of
  a tx_clk domain reset from the end of the reset (specification, Sessions
  and resets).
* No inter-frame gap is shorter than 8 bytes.
* The simulation log holds no ``ERROR`` line and the completion line.
* The frame infos of each lane are matched to its received frames in order,
  by flow hash. Every frame must get one, except a frame that a link drop cut
  or that lies in the loss window of a reset. The sequence number in an info
  must be its frame's own, and may move to another offset only after such a
  frame.
* A frame whose info has ``dropped`` set was dropped at the receive path.
  None may be unless the scenario allows it, and it must never be
  transmitted. When the model scans it, some flag report must name its flow
  with QUEUE_OVERFLOW or FLOW_TABLE_FULL. The frame is taken out of the
  model's forwarded frames, and every unflagged flow of the lane is still
  compared, one-frame flows included.
* Without a scan or host reset, the receive-drop counter of each lane
  (99 + l) equals its infos with ``dropped``, and its frame counter (9 l)
  equals the others.
* A lane counts no more LINK_LOSS flags than frames that a link drop cut.

A ``scenario.txt`` in the case folder adds expectations and settings:

=============================== ===============================================
Line                            Meaning
=============================== ===============================================
``expect_no_flags [lane n]``    no flow may be flagged, or none of lane n
``expect_flag CAUSE lane n``    some flow of lane n is flagged with CAUSE
``expect_boundary domain``      the domain was reset in the traffic, and a
                                frame was on the wire or a transfer waited
                                when its reset ended
``allow_loss domain [b a]``     frames received from b µs before the reset to
                                a µs after it may be missing (scan 40 and 20,
                                tx 20 and 10)
``allow_cut tx [b]``            frames received whole in the b µs (20) before
                                a tx reset may be missing, and the frame on
                                the wire may be cut, even in its preamble
                                (see below)
``expect_frames_counted``       every frame played is counted once in its
                                lane's frame counter (9 l) or receive-drop
                                counter (99 + l), and no flow is flagged with
                                LINK_LOSS. Every link must stay up
``expect_event_slot_reused``    a reported event's slot was taken by another
                                flow before the event was read
``allow_all_flagged``           every flow with a result may be flagged, so
                                that nothing is compared; needs an
                                ``expect_flag`` line
``allow_receive_drops``         frames may be dropped at the receive path
``expect_receive_drop lane n``  some frame of lane n is dropped at the receive
                                path, which implies ``allow_receive_drops``
``expect_clock_offset_ppm x``   the measured tx_clk offset is x within 5 ppm
``expect_dropped lane n s ...`` the frames of lane n with lane sequence s are
                                not forwarded, whatever their flow's flags
``expect_blocked_count``        the dropped-blocked counter of every lane
                                equals the frames that the model drops for a
                                blocked flow or a match, and fails on a lane
                                with a flagged flow or on frames outside a
                                session
``max_raw_latency_ns n``        last byte in to first byte out, no exception
``max_latency_ns n``            replaces the 2,000 ns limit
``drain during|end``            events are read every 40 µs, or only at the end
``table_mode mode``             sparse, full or direct
``osc_ppm x``                   oscillator offset
``max_time_us n``               limit on simulated time
=============================== ===============================================

The checker tells which frames the model scans by replaying the enable and
reset records of the retimed traffic with the model's session rules. Its
``--clear-us`` option gives the clear that the model was run with, 182.044 µs
by default, which ``run_scenarios.py`` passes.

Frames lost to a scan or transmit reset are counted by the design but not
modelled, so the scenarios that reset those domains allow frames near the
reset to be missing, and a frame on the wire at the reset to be aborted with
TX_ER. After a transmit reset, the missing frames of a lane must not outnumber
its count of frames lost at a tx reset. Every other frame of an unflagged flow
must arrive.

``allow_cut tx`` is the narrower form for a transmit reset. Only a frame
whose last byte arrived before the reset started can have been in the
transmit FIFO or on the wire, so only those may be missing. Every frame
received after that must leave, including those that wait in the frame
buffer while the reset lasts. The missing frames of a lane must not outnumber
its count of frames lost at a tx reset (counter 38 + 2 l), and its count of
frames sent (counter 37 + 2 l) must equal the frames that left whole.

The checker's own tests (``tests/tb``) plant faults in the outputs of a design
that behaves exactly like the model: a missing, altered, extra or reordered
frame, a wrong or missing event, an uncounted flag, a missing sticky bit, a
missing or unfinished output file, an error in the log, an unknown value on
a transmit pin, a late frame, a short gap, a frame without a frame info, a
frame info with another sequence number or without the ``dropped`` bit, a
frame dropped at the receive path without its count, without its flag or
transmitted all the same, a one-frame flow after a receive drop that differs
from the model, a frame counted twice and a LINK_LOSS flag with no link drop.
Each fault must fail the comparison, and a frame dropped outside a session
must pass without a flag. They also check the converter on truncated frames,
receive resets inside frames, link drops too close to the next frame,
malformed records and register settings, register writes in the retimed
traffic and the retiming of every committed case with a session start.

Queue probes and run records
----------------------------

The Verilator build of ``run_scenarios.py`` defines ``GW_TB_PROBES``, which
includes ``tb/top/tb_probes.svh`` in the testbench. The probes read internal
levels through hierarchical references in every clock of their domain from
the traffic origin on, and after a normal end they write ``queues.txt``. The
gate-level, four-state and Icarus builds leave the define out, so they do not
depend on internal names. Lane l is lane l mod 2 of pair l / 2 (``p`` and
``k`` below), and ``u`` is the chaining unit.

================ ============================================================ ========= ========
Group            Level                                                        Clock     Capacity
================ ============================================================ ========= ========
candidates       ``pair_units[p].verifier.lanes[k].lane_unit.queued``         scan_clk  48
stored_frames    ``pair_units[p].verdict.g_lane[k].verdict.stored_frames``    scan_clk  32
verdict_records  ``stored_frames`` plus ``held_late`` of the same lane         scan_clk  32
verdict_words    ``used`` of the same lane, words in the frame buffer         scan_clk  1,024
router_hits      ``router.g_lane[l].g_unit[u].hit_level``                     scan_clk  16
router_results   ``router.g_lane[l].g_unit[u].results.wr_used``               chain_clk 16
in_flight        entries less ``chain_a.free_count`` (``chain_b`` for unit 1) chain_clk 32
chain_queue      ``chain_a.queue_level``                                      chain_clk 32
sweep_queued     ``chain_a.sweep_queued``                                     chain_clk 8
sweep_pending    ``chain_a.sweep_pending``                                    chain_clk 8
events           ``host.events.count``                                        host_clk  512
================ ============================================================ ========= ========

Every name is below ``gw_tb.dut``, and each capacity is read from the
parameters or the level's width. The file holds ``S domain clocks`` for the
clocks sampled in each domain, then ``L group place peak capacity time_ns``
per level, with place ``l<lane>``, ``l<lane>u<unit>``, ``u<unit>`` or ``-``
and the time at which the peak was first reached (-1 if the level stayed at
zero), and an ``end`` line. The router FIFO levels are the write side's view,
which sees reads two clocks late. In the clock in which a reset of the read
side reaches the write side, the write level is taken from a cleared read
pointer, so that clock is not sampled. The in-flight count lags by a chain
clock, because ``free_count`` is registered.

After its summary, ``tb/compare.py`` prints the flag reports counted for each
cause and lane, the late frames (counters 95 to 98), the dropped hits (the
QUEUE_OVERFLOW and STASH_FULL counts) and the peaks. Counters return to zero
at a host reset, so the last read before each host reset is added to the last
read of the run. Strobes between that read and the reset are not counted.

``make full-runs`` runs the full set in Verilator, as many scenarios at a time
as the machine has cores, in ``build/full``, and writes a run record to
``runs/full-<date>.rst``. ``tools/run_record.py start`` first notes the
commit, the number of changed files, a hash of the tracked changes and the
command. ``tools/run_record.py write`` then reads every scenario's outputs and
writes the record, with the seed, the frames received, the flags, late frames,
dropped hits, the worst latency, the fullest queue and the result of each
scenario, and tables of the flags by cause and lane and of the peak levels.

A scenario whose check fails is kept in the record as failed, and a listed
miss is marked. A scenario whose simulation did not finish, whose checker gave
no verdict, or whose ``counters.txt``, ``queues.txt``, ``resets.txt`` or
``frames.txt`` is missing, incomplete or older than the start of the run
stops the recorder. No record is then written and the target fails.
``FULL_SET``, ``FULL_BUILD``, ``FULL_JOBS``, ``FULL_TAG`` and ``FULL_RECORD``
override the set, the build folder, the number of scenarios at a time, the tag
in the record's name and the record's path.

.. code-block:: text

   make full-runs
   make full-runs FULL_SET=ci FULL_BUILD=build/ci-record FULL_RECORD=build/ci-record/record.rst

Scenarios
---------

The CI set runs in ``make sim``. The full set adds long runs outside CI.

================== ======= =====================================================
Scenario           Set     Covers
================== ======= =====================================================
min_max_frames     CI      64-byte and 1,518/1,522-byte frames back to back,
                           VLAN and QinQ, padding, fragments at the edges of
                           the scanned bytes
fcs_errors         CI      bad FCS, RX_ER, runts, oversize and cut frames, a
                           match that completes in a dropped frame
link_drop          CI      link drops inside frames on ports 1 and 3 while the
                           other ports carry traffic, LINK_LOSS flags
interleave         CI      two flows interleaved on one lane with bounded and
                           minimum gaps across frames (review finding 1)
slot_reuse         CI      a five-tuple ended by FIN and RST and reused 10 µs
                           after each, 1,100 short flows on one lane, so slots
                           are taken again
hot_burst          CI      one signature renewed about 100 times in each of 72
                           flows on all four ports
back_pressure      CI      one hit per 9 line bytes, half of them on one
                           signature, so the chaining units stall the router
                           while the host drains events
reset_scan         CI      scan reset in mid-traffic, transfer at its end
                           (review finding 3)
reset_chain        CI      chain reset in mid-traffic, transfer at its end
reset_tx           CI      transmit reset in mid-traffic, transfer at its end
reset_host         CI      host reset in mid-traffic, an SPI access in the
                           first host cycle after it
drift              CI      receive clocks at +100 ppm and the oscillator at
                           -100 ppm with 1,518-byte frames back to back
                           (review finding 7)
drift_short        CI      the same offsets with 64-byte frames on port 0 and
                           594-byte frames on port 2 back to back for 7 ms.
                           A threshold on bytes held passes the 2 µs bound
                           after 5.3 and 6.3 ms, and the lag limit holds the
                           lanes to 1.11 and 0.99 µs
dense_anchors      CI      runs of consecutive failing anchors, short ones
                           absorbed, a full payload flagged with
                           QUEUE_OVERFLOW (review finding 8)
event_overflow     CI      702 first matches with the queue read only at the
                           end, EVENT_LOST flagged and counted (finding 6)
event_after_reuse  CI      events read after their slots were taken again
blocked_fin        CI      a blocked flow that sends FIN, RST and a
                           retransmission of the matching segment stays
                           blocked (second review R1)
overflow_flow      CI      700 two-fragment signatures live in one flow, 188
                           of them in the stash, two more flows whose spilled
                           keys meet the first one's in one stash set, so the
                           third key goes to the overflow table, and a
                           completion on each spilled key (second review R5)
chain_renew        CI      a hit that leaves its state alone right ahead of a
                           renewing hit of the same key: c at 120 - k and d at
                           120 in a * b {10-} c * d {41} e for k = 6 to 16,
                           and the same in a second signature, on every lane
chain_false_match  CI      F2 starting in the carried bytes right ahead of an
                           F0 that must not renew in F0 {6-25} F1 {0-} F2,
                           8 flows a lane
chain_restart      CI      B at k right ahead of an A that must not restart in
                           A {0-5} B * C {0-60} D, k = 40 to 68, on every lane
fin_match          CI      a FIN or RST frame that completes the match, its
                           retransmission and the frames after it, in the
                           512-clock hold and after it, dropped as blocked
                           and counted, on every lane
fin_follow         CI      frames of a five-tuple 12 bytes, 3 µs and 19.2 µs
                           after a FIN or RST frame that matched nothing, with
                           a pair and a fragment across the close
handover_block     CI      a match in frame k and frame k + 1 of the flow
                           after a gap of 12 to 272 bytes, TCP and UDP, each
                           gap on two lanes, with the dropped-blocked count
handover_flag      CI      FLAG_POLICY set, QUEUE_OVERFLOW from a 700-byte run
                           of one anchor in frame k, and frame k + 1 after a
                           gap of 12 to 80 bytes, TCP and UDP, each gap on two
                           lanes, with frames k to k + 2 dropped
reset_tx_room      CI      1,518-byte frames of one flow back to back on port
                           0 with FLAG_POLICY set, and a transmit reset that
                           starts 0.6 µs before one frame's last byte. That
                           frame waits out the reset beside the next one, and
                           no frame after it may be lost or flagged
reset_tx_sweep     CI      the same at 1,518, 1,480, 1,440 and 1,400 bytes,
                           with the reset start stepped by 0.2 µs from 1 µs
                           before the frame's last byte to 1.2 µs after it,
                           past the moment the frame starts to leave
runts              CI      18-byte runts back to back on every port, each a
                           one-frame flow, with a 76-byte UDP frame in every
                           thirtieth place. Every frame must be counted, the
                           UDP frames forwarded within 2 µs, and no flow
                           flagged with LINK_LOSS
late_runts         CI      400 frames back to back on port 0 with DEADLINE
                           at 24 and FLAG_POLICY clear, a 658-byte frame of
                           TCP flow F (600 payload bytes) in every tenth place
                           and 26-byte non-IP runts (EtherType 0x88B5) that
                           carry the only signature, 5a5b5c5d5e5f6061, right
                           after the EtherType in the others. Every runt that
                           gets a slot matches after its deadline. Once the
                           line is quiet, DEADLINE returns to 100 and F
                           completes the signature at offset 24,058 in a
                           158-byte frame. Frames may be dropped at the
                           receive path, and F must match the model unless it
                           is flagged
chain_behind       CI      700 one-frame TCP flows (FIN) back to back on every
                           port, FLAG_POLICY set, each frame with the first
                           fragments of eight signatures ``A * B {0-400} C``
                           in groups 5 and 133 (every tag), one hit per 19
                           line bytes. Every five-tuple names sets 9, 41, 9
                           and 41, so way w of all four tables meets in one
                           stash set. Every twentieth flow completes a
                           signature. Every frame must be counted and no flow
                           flagged with LINK_LOSS
release_sweeps     CI      5,200 one-frame TCP flows (FIN) of 64 to 76 bytes
                           back to back on every port, every five-tuple on
                           table 0 set 63, table 1 set 0, table 2 set 32 and
                           table 3 set 61, two frames in three with one
                           fragment of a pair that never completes, so the
                           release sweeps of each set fall due together. No
                           flag, every frame counted and forwarded within
                           2 µs
full_table         full    2,048 signatures loaded over SPI word by word
sessions           full    enable writes and every domain reset between traffic
overload           full    one hit per 1.3 line bytes
slot_reuse_timers  full    idle timeout and blocked hold
epochs             full    one flow across three epoch boundaries, 600 frames
reference_rate     full    the reference profile, 13,600 frames (10 ms)
rate_hot           full    8,000 frames at the stated rate with a hot signature
                           (review finding 4), with SRAM load reported
drift_long         full    1,600 full-size frames at ±100 ppm
live_2048          full    one flow with all 2,048 signatures live at the
                           stated rate, the reference profile on the other
                           lanes, 13,600 frames (10 ms)
flows_24           full    4,064 flows with 24 live signatures each, which
                           fill every slot that a lane can give, 15,000 frames
                           (10.4 ms)
stash_churn        full    64-byte one-frame flows with 9.3 hits a frame on
                           random signatures, 0.065 same-group pairs a frame
                           (review C2), 59,524 frames (10 ms)
minimum            full    64-byte one-frame flows at the stated rate, 214,400
                           frames (36 ms), through the first release sweeps
                           of the churn from 22 ms on
minimum_tcp        full    64-byte frames of 64 continuing TCP flows, 9.3 hits
                           a frame behind 31 carried bytes (review C5), 59,524
                           frames (10 ms)
maximum            full    1,518-byte frames at the stated rate, 10,000 frames
                           (30.8 ms)
hot                full    a signature renewed every 8 to 20 bytes in 18 flows
                           a lane, all on chaining unit 0 (review C3), 10,000
                           frames (14.5 ms)
skew               full    the reference profile with 55 % of the hits on
                           chaining unit 0, 13,200 frames (10 ms)
================== ======= =====================================================

Cases that the reference model generates keep their ``gwmodel`` profiles. The
testbench's own cases are written by ``tb/top/cases.py``, whose first output
line names it, and can be rewritten with ``python3 tb/top/cases.py``. A case
whose row in the scenario runner gives a frame count (drift_short,
release_sweeps and the long runs) is generated from its ``seed.txt`` in the
run folder, so only its seed, scenario and signatures are committed.

Limits
------

* The EHXPLLL model derives its half periods from the measured input period,
  4,000.4 ps for tx_clk at -100 ppm. Rounded to 1 ps they would lose any
  oscillator offset below 125 ppm, so the primitive models are compiled with
  a time precision of 1 fs. Both drift scenarios split their 200 ppm into
  +100 ppm on the receive clocks and -100 ppm on the oscillator, measure
  tx_clk (8,000.8 ps in Verilator) and fail if the offset is lost. The PLL
  model alone gives the same period in Icarus.
* The SRAM models wipe their contents at every clear request in place of the
  2^20 - 2^14 addresses that the shortened clear does not write.
* The sparse table load relies on memories that start at zero. The full load
  over SPI runs only in the full set.
* Back-pressure comes from the traffic alone. No stall is forced on an
  internal stream, because forcing a ready or valid of one unit would also
  change what the unit itself sees.
* The board reset pin is used at power-up only.
* Flags raised between the counter read before a host reset and the end of
  that reset are not checked against the counters, and sticky bits are checked
  only after the last host reset.
* A slot is not reused across its sweep threshold of 768 reassignments in any
  CI scenario.
* No CI scenario drops a frame at the receive path. In late_runts at seeds 1
  and 2, 80 runts get no slot and none is dropped, so the checks on dropped
  frames run only in the checker's own tests.

Run times
---------

The figures below were measured on a 15-core machine with eight scenarios
in parallel. Verilator builds with ``-O2`` for Verilator and the C++ compiler.

================================= ===================== ========================
Run                               Simulated time        Wall time
================================= ===================== ========================
Verilator build                                         45 s
Icarus build                                            5 s
One CI scenario, Verilator        2.6 to 4.5 ms         15 to 80 s
CI set, Verilator                 32 scenarios          271 s after the build
                                                        with 8 jobs, load
                                                        average 64 (drift_short
                                                        196 s)
One scenario, Icarus              2.6 to 4.5 ms         26 to 43 min
================================= ===================== ========================

Each scenario spends about 1 ms loading the tables over SPI, 1.2 ms waiting
for its first session, then its traffic, and 0.6 ms reading the flags and
counters at the end. Verilator runs at 100 to 120 µs of simulated time per
second and Icarus at about 3 µs. The full set has not been run to its end,
because the long cases need a working chaining unit to mean anything.

