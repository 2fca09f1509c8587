Header parser and flow tracker
==============================

One ``gw_parser`` serves a pair of lanes in scan_clk. Parameter ``PAIR`` selects
the pair, and lane index 0 and 1 of its ports are lanes ``2*PAIR`` and
``2*PAIR + 1``. Each lane has its own classifier, frame buffer, flow engine and
scan stream. The two lanes share the slot table, one block RAM port each, and
the tick counter.

A received beat is copied to the frame copy stream in the cycle that it is
accepted, written into the lane's frame buffer and decoded by the classifier.
The classifier asks the flow engine for the frame's flow once the class of the
frame is settled, and reports the frame end with its scanned range. The flow
engine returns the frame marker, which opens the frame on the scan stream, and
sends the frame info after the frame end. The scan stream then reads the
scanned bytes back from the frame buffer.

Ports
-----

=========================== ===== ============================================
Port                        Dir   Use
=========================== ===== ============================================
``clk``, ``rst``            in    scan_clk and its domain reset
``scan_active``             in    a scan session is running
``idle_timeout``            in    idle timeout, in ticks of 2^20 clocks
``block_hold``              in    blocked hold, in ticks
``rx_*[i]``                 in    receive stream of lane i
``scan_*[i]``               out   scan stream of lane i
``copy_*[i]``               out   frame copy of lane i, every beat unchanged
``info_*[i]``               out   one ``frame_info_t`` per frame of lane i
``block_valid[i]``, slot    in    the flow in this slot is blocked
``flag_valid[i]``, slot     in    the flow in this slot is flagged
``sweep_done_valid[i]``     in    both chaining units have returned the sweep
=========================== ===== ============================================

No port accepts or offers a transfer while ``rst`` is asserted, and
``rx_ready`` stays low in the first cycle after it. The three event inputs
have no ready signal. The events of one clock take one entry of a 16-entry
queue per lane, and each event takes five clocks of the flow engine. An entry
that finds the queue full is lost.

Classifier
----------

The classifier works on beat positions and never holds more than the current
beat. A beat counter finds the EtherType at byte 12, 16 or 20, so that up to
two tags of type 0x8100 or 0x88A8 are skipped. A third tag is taken as any
other EtherType. From the layer-3 start a relative counter picks the fields of
the IPv4 or IPv6 header, and a second counter starts at the transport header,
whose position is the IPv4 header length or 40 bytes on.

Every header length is a multiple of two, so the scanned range starts on a
beat boundary and only its last beat can be partial. The start of the range
is set as soon as it is known: at the layer-3 start for other EtherTypes, at
the transport header for IPv4 fragments and other protocols, eight bytes
later for UDP, and at the data offset for TCP. The end of the range is the
smaller of the IP length and the position four bytes behind the newest
received byte. This keeps the FCS out without knowing in advance where the
frame ends, and the limit reached at the last beat is the frame's scanned
end. Candidates for that position are kept in counters, so the last beat
needs only a compare and a multiplexer.

Three cases are not settled by the class table, and are decided as follows.

* An IPv4 header length below 5 makes the frame one-frame with no scanned
  bytes, because its fixed fields would overlap the transport header.
* A TCP data offset below 5 leaves the frame with no scanned bytes. The frame
  still belongs to its five-tuple flow.
* Fields count as present when they lie before the last four bytes of the
  frame. The ports therefore need eight bytes after the transport header start,
  and a FIN or RST flag needs eighteen.

A frame asks for its flow at the first of these points: the five-tuple is
confirmed, a field rules it out, or the frame ends. A frame that ends before
its ports are confirmed is a one-frame flow.

Flow hash
---------

The CRC-64 register starts at all ones and takes a key word in the cycle in
which its bytes arrive. Because every header starts on an even byte, the key
arrives in aligned 16-bit words: 0x04 with the protocol byte (IPv4) or 0x06
with the next header (IPv6), then the addresses, then the ports. The update is
``{crc[47:0], 16'b0}`` XORed with a fixed remainder for each set bit of
``crc[63:48] ^ word``, and takes about 185 LUTs a lane. The hash is complete
two beats before the ports are confirmed. The flow engine forms the one-frame
hash from its own frame counter, which counts every frame of the lane from
reset, in or outside a session.

Slot table
----------

Each lane has 1,024 slots in four tables of 64 sets with four ways. The slot
number is ``{table, set, way}``, and the set of table t is hash bits
``6t+5:6t``. A slot word holds the hash without the set bits of its table, so
the set that a word was read from completes the hash. Table 0 keeps hash bits
``63:6``, and table t keeps bits 5:0 in place of its own set bits. Both lanes
share one true dual-port memory of 2,048 words of 135 bits, lane 0 on port A
and lane 1 on port B, which maps to 15 block RAMs of 2,048 x 9.

=========== ======= ========================================================
Field       Bits    Meaning
=========== ======= ========================================================
tag         57:0    hash bits that the set does not imply
state       59:58   free, live, or held (closing or waiting for a sweep)
blocked     60      flow is blocked
flagged     61      flow is flagged
swept       62      the flow has had a live sweep
sweep       64:63   none, live sweep out, release sweep out
offset      96:65   flow offset of the next scanned byte
stamp       107:97  slot stamp S
y           118:108 see below
tick        134:119 tick of the flow's last frame end
=========== ======= ========================================================

The start stamp F, the slot stamp S and the advances A since the slot's last
sweep are stored in two fields. Until its first live sweep a flow has
``S = F + offset[28:18]``, so F is derived and y holds A as it was when the
flow took the slot. After a live sweep A is ``S - F``, so y holds F. A free
slot keeps A in y.

================ ========================= ===========================
Slot             F                         A
================ ========================= ===========================
live, not swept  ``stamp - offset[28:18]``  ``y + offset[28:18]``
live, swept      ``y``                      ``stamp - y``
free             none                      ``y``
================ ========================= ===========================

Lookup
------

A lookup reads the sixteen candidate ways, one per clock on its lane's port,
and compares each with the expected tag for its table. A live way with an
equal tag is the flow's slot. Otherwise the new flow takes the first free way
of the table whose set has the most free ways, the lowest table on a tie,
which is d-left placement with four choices. A one-frame flow never matches
and takes a slot the same way. A lookup takes 21 clocks from its request to
the frame marker, and the frame end takes 6 more, which leaves 5 clocks of a
64-byte frame at two bytes per clock, and 26 at line rate, for events and the
idle scan.

A frame finds no slot only when all 16 candidate ways are taken. With random
hashes and flows only arriving, the first such frame comes after 906 flows
in the median, 849 at the first percentile and never below 812 in 4,000
trials. With the table held at a fixed number of flows and one flow replacing
another, the share of new flows that find no slot is below 10^-5 at 704
flows, 0.15% at 768, 2.1% at 832 and 11% at 896. Keys that differ only in a
counting field spread more evenly than random ones, because the CRC is
linear, and fill all 1,024 slots before a frame finds none.

Frame marker and end
--------------------

A new flow takes ``S + 1`` as its start stamp and slot stamp, offset 0, and
``A + 1``. The marker carries the slot stamp, start stamp and offset as they
are before the frame, the low 16 bits of the frame counter, and ``chained``
when the frame has a slot and the session was active at the lookup. Frames
outside a session get no slot and a marker with only their sequence number.

At the frame end the engine reads the slot again, adds the scanned length to
the offset, advances the stamp when the offset crossed a multiple of 2^18
(once at most, since a frame is shorter than an epoch) and writes the tick.
The frame info takes blocked and flagged from this read, so they stand as at
the frame end. Block, flag and sweep-done events work on the slot table alone,
so an event that arrives between a frame's lookup and its end is seen by the
end.

Flow end and release
--------------------

A flow ends after a frame with FIN or RST unless it is blocked, after the only
frame of a one-frame flow, after its idle timeout or blocked hold, and at the
end of the session.

A flow that ends with its frame is held for 512 clocks in a closing queue of
16 entries before its slot is released. A verdict that arrives meanwhile still
finds the slot, so a block for a one-frame flow or a late block for the FIN
frame itself cannot land on a new flow. When the hold runs out a FIN or RST
flow that was blocked in the meantime becomes live again and keeps its slot.
The whole forwarding budget of 2 µs is 160 clocks, under a third of the hold.
A frame of the same flow that arrives during the hold starts a new flow in
another slot. Should the held flow then be restored by a block, two live slots
carry the same hash and lookups take the one in the lower table.

A background scan visits every slot of each lane once per tick, starting at
the tick, and ends a live flow when the tick has advanced more than its idle
timeout (or its blocked hold) since its last frame. It skips the slot of the
frame in flight and any slot with a live sweep out. A flow therefore ends
between its timeout and one tick later, plus the scan time of at most about
6,000 clocks. A timeout of 65,535 ticks never expires.

On release the slot becomes free with its advances in y, unless A has reached
768. Then a release sweep is sent and the slot stays held until the sweep
returns, after which A is zero.

Sweeps
------

A live sweep is sent at the frame end at which ``S - F`` reaches 512, so its
stamp S0 is always ``F + 512``. When it returns the start stamp becomes
``F + 510``, which is ``S0 - 2``, and this needs no record of S0. A release
sweep carries the slot stamp in both stamp fields. A slot with a sweep out is
never taken, and a flow starts no second live sweep until the first returns.

Sweep markers and frame markers leave the engine through one holding register
in the order in which they are made, and the scan stream puts a sweep only
between frames. A live sweep is made at its frame's end, before the next
lookup of the lane, so it always precedes the next frame of the flow.

At one 256-address sweep per 768 reassignments of a slot, 1.488 M new flows
per second on a lane cause at most about 1,940 release sweeps per second. A
flow has its first live sweep after 512 epochs and one more every 510, which
is once in 134 MB.

Sessions and reset
------------------

When ``scan_active`` falls, each lane's engine writes every slot of its half
of the table free with stamp and advances at zero, one slot per clock in the
background, which takes 1,024 clocks. Frames keep arriving meanwhile and are
handled as frames outside a session: their lookups and ends do not read or
write the table, so they leave without waiting for the clear. Block, flag and
DONE requests and closing slots of the ended session are taken and dropped
while the clear runs, and idle scans wait for its end. A frame that is in
flight when the session ends still gets its frame info but writes nothing.
The same clear runs after reset. A lookup during the clear is outside a
session even if ``scan_active`` has risen again, which cannot happen in a
device, because a session starts only after the SRAM clear of 2^20 chain
clocks.

Frame buffer and throughput
---------------------------

Each lane has a frame buffer of 1,024 beats in one block RAM. Beats are
accepted while fewer than 1,020 are held, and the scan stream returns the
space behind its read position as it walks the scanned range. The header of a
frame is at most 142 bytes (71 beats) and the lookup adds about 30 clocks, so
the buffer holds a frame's header with a wide margin.

A lane accepts a beat every clock with the frame copy stream ready, both lanes
at once. The scan stream is never slower than the receive stream, because it
skips the header beats and a frame gives at most as many scan beats as it has
beats, minus five. The classifier blocks a beat only when its flow request or
frame end would overwrite one that the engine has not taken yet.

======================================= ======================== ==============
Test (both lanes at once)               Result                   Required
======================================= ======================== ==============
64-byte frames back to back             1.000 beats per clock    0.595 (line)
64-byte frames at line rate             200 frames in 10,800     10,800 clocks
1,518-byte frames back to back          1.000 beats per clock    1.0
======================================= ======================== ==============

Resources and timing
--------------------

Yosys with ``synth_ecp5`` and nextpnr-ecp5 out of context for the
LFE5U-85F-8 in CABGA554, against 107 MHz, which is 80 MHz with a third in
hand, give the following for one pair.

===================== ================================ ==================
Resource              Used                             Plan
===================== ================================ ==================
LUT4                  4,148                            2,500
TRELLIS_COMB          6,170 (with carry and RAM slots) none
Distributed RAM       46 cells of 16 x 4               none
Flip-flops            3,257                            none
Block RAM             17                               12 to 14
===================== ================================ ==================

The block RAMs are the 15 of the slot table and one frame buffer per lane. The
slot table cannot be smaller: two lanes of 1,024 slots at 135 bits are 276,480
bits, which 15 block RAMs of 18,432 bits hold exactly. The per-slot state of
the plan, with the full hash and separate stamps and advances, comes to 149
bits a slot, or 17 block RAMs for the table alone. The frame buffers could
share one block RAM in 512 x 36 mode with alternate cycles per lane, at the
cost of pairing beats.

The LUT count is 1.7 times the plan. Synthesized alone, a lane's flow engine
takes 1,267 LUTs (the 58-bit tag compare, the slot word update with its adders
for stamps, offset and advances, the marker fields and two queues), its
classifier 620 and its scan stream 221. The distributed RAM holds the frame
descriptor, event and closing queues.

Timing closed after four changes, each found from the critical path of the
run before it (seed 1).

====================================================== =========== ==========
Critical path                                          Fmax before Fix
====================================================== =========== ==========
classifier, frame length to scanned length             87.2 MHz    FCS position counters, length subtracted in the engine
scan stream, descriptor queue to output enable         88.6 MHz    geometry registered
flow engine, slot word update to write data enable     102.9 MHz   write data loaded every cycle
flow engine, slot word update to marker field enables  101.3 MHz   separate apply step
====================================================== =========== ==========

With the final sources, seeds 1 to 4 give 112.5, 113.4, 112.7 and 115.1 MHz,
so every seed passes at 107 MHz. At seed 1 the critical path now runs from
the engine's operation state through the slot word update into the write data
register, with 0.46 ns to spare. Seeds 2 to 4 end it in the engine's choice
of its next operation.

Verification
------------

The unit testbench drives both lanes and checks every scanned byte, marker,
frame end, sweep, frame info and frame copy against its own classifier, a
bit-serial CRC-64 checked against the catalogue value for ``123456789``, and a
model of the slot table that predicts the slot of every new flow whenever no
candidate way is changing. It covers every class of the scanned-bytes table,
VLAN and Q-in-Q tags, IPv4 options and fragments, IPv6, headers cut at every
third byte, Ethernet padding, IP lengths shorter and longer than the frame,
stalls on every stream, FIN and RST, a blocked flow that keeps its slot
through FIN and RST, a block that arrives while a FIN flow is held, slot
reuse, a release sweep, three epochs and a live sweep, a full table, frames
outside a session, idle expiry and the blocked hold. The slot table is set
directly to bring a flow close to its live sweep and free slots close to a
release sweep, and the tick prescaler is moved on while the lanes are idle.

========================= =================================================
Make target               Result
========================= =================================================
``sim``                   lint clean, 3,232 frames pass in Verilator and Icarus
``crosscheck``            3,232 frames agree with the reference model's classifier
``faults``                all five planted faults fail the testbench
``ooc``                   112.5 MHz at seed 1 against 107 MHz
========================= =================================================

Rates are measured only over these short runs. The chaining units, the
verdict unit and the SRAM clear are not part of this testbench, so sweeps
return and verdicts arrive from the testbench itself.
