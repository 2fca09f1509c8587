Header parser and flow tracker
==============================

One ``gw_parser`` serves a pair of lanes in scan_clk. Parameter ``PAIR`` selects
the pair, and lane index 0 and 1 of its ports are lanes ``2*PAIR`` and
``2*PAIR + 1``. Each lane has its own classifier, frame buffer, flow engine and
scan stream. The two lanes share the slot table and the carry memory, with one
block RAM port each, and the tick counter.

A received beat is copied to the frame copy stream in the cycle that it is
accepted, written into the lane's frame buffer and decoded by the classifier.
The classifier asks the flow engine for the frame's flow once the class of the
frame is settled, and reports the frame end with its scanned range. The flow
engine returns the frame marker, which opens the frame on the scan stream, and
sends the frame info after the frame end. The scan stream then sends the
flow's carried bytes from the carry memory and reads the scanned bytes back
from the frame buffer.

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
``rx_backlog[i]``           in    32 or more beats wait in lane i's receive FIFO
``rx_drop[i]``              out   one pulse per frame dropped at the receive path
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
``6t+5:6t``. Slots 1,016 to 1,023, which are sets 62 and 63 of table 3, hold
the overflow table of the chaining units and are never given to a flow, so a
lane holds at most 1,016 flows. A slot word holds the hash without the set
bits of its table, so the set that a word was read from completes the hash. Table 0 keeps hash bits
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
tick        134:119 tick of the flow's last frame end, or while the slot is
                    held the clock count of its newest closing entry in bits
                    10:0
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
and compares each with the expected tag for its table. A live or held way
with an equal tag is the flow's slot, unless a release sweep is out for it.
Otherwise the new flow takes the first free way of the table whose set has the
most free ways, the lowest table on a tie, which is d-left placement with four
choices. A way of a reserved set never
counts as free, so a hash whose table 3 set is reserved has three choices. A
one-frame flow never matches and takes a slot the same way. A lookup takes 21 clocks from its request to
the frame marker, and the frame end takes 6 more, which leaves 5 clocks of a
64-byte frame at two bytes per clock, and 26 at line rate, for events and the
idle scan.

A frame finds no slot only when all of its candidate ways are taken. With
random hashes and flows only arriving, the first such frame comes after 891
flows in the median, 816 at the first percentile and never below 751 in 4,000
trials. With the table held at a fixed number of flows and one flow replacing
another, the share of new flows that find no slot is 0.014% at 704 flows,
0.30% at 768, 2.9% at 832 and 13% at 896. The reserved sets cost more than
their eight slots, because the hashes that fall into them run out of choices
first. Without them the same trials give 904, 850, 814, below 10^-5, 0.14%,
2.2% and 11%. Keys that differ only in a counting field spread more evenly
than random ones, because the CRC is linear. Counting source addresses fill
964 slots, and counting source ports 948, before a frame finds none.

Frame marker and end
--------------------

A new flow takes ``S + 1`` as its first stamp B, start stamp and slot stamp,
offset 0, and ``A + 1``. With o and S the slot's offset and stamp before the
frame, the marker holds the following fields. Frames outside a session and
frames that find no slot get a marker with only their sequence number.

=============== ================================================================
Field           Value
=============== ================================================================
``fresh``       the frame took its slot, as every frame of a one-frame flow does
``serial``      bits 2:0 of B, computed as ``S - o[28:18]``
``carry``       c, which is ``min(31, o)`` when the frame has scanned bytes and
                0 when it has none
``slot``        the flow's slot
``stamp``       the stamp of offset ``o - c``, which is S less one when
                ``o mod 2^18 < c``
``start_stamp`` the start stamp F
``offset``      ``o - c``, the flow offset of the first carried byte
``seq``         low 16 bits of the frame counter
``chained``     the frame has a slot and the session was active at the lookup
=============== ================================================================

The engine prepares ``min(31, o)`` with its offset and stamp at the lookup,
and the scan stream chooses between them and o and S when it sends the
marker. Only then is it known whether the frame has scanned bytes (see
`Carried bytes`_).

At the frame end the engine reads the slot again, adds the scanned length to
the offset, advances the stamp when the offset crossed a multiple of 2^18
(once at most, since a frame is shorter than an epoch) and writes the tick.
Block, flag and sweep-done events work on the slot table alone, in the order
in which they arrive, and a frame end starts only when no event waits, so an
event that arrives between a frame's lookup and its end is seen by the end.
The frame info takes blocked and flagged from this read. A block or flag for
the frame's slot that arrives later, from the cycle in which the end starts,
is written to the table only after the end, so the end sets it in the info as
well. While the info waits for ``info_ready``, a block or flag for its slot
is set in it, unless the frame has no slot. The info therefore carries every
block and flag whose pulse came before the cycle in which the info is taken.
An info taken in the cycle of the pulse is marked by the verdict unit
(verdict unit, Frames in flight).

Carried bytes
-------------

The carry memory keeps the last 31 scanned bytes of the flow in each slot. It
has 2,048 words of 252 bits, lane 0 in the lower half on port A and lane 1 in
the upper half on port B. ``gw_parser_carry`` places its 28 DP16KD cells of
2,048 x 9 by hand, without their output registers, so that the mapping does
not rest on Yosys' choice of cell shape, and has a behavioural model of the
same timing for simulation. Bytes 0 to 30 of a word lie in bits 247:0, byte 30 the
newest, and bits 251:248 are not used. No length is stored. A frame carries
``c = min(31, o)`` bytes, and a flow takes its slot at offset 0, so the bytes
that an earlier flow left in the slot are never sent. This holds after a table
load and a scan_clk reset as well. A receive reset of the lane only cuts a
frame, whose scanned bytes count like those of any other frame, and leaves the
memory alone.

The scan stream reads the word of the marker's slot in the cycle in which it
sends the marker. It writes the frame's last bytes back two cycles after the
frame's END beat, and the next marker waits for the write. The read cannot be
made at the lookup, because the lookup of a flow's next frame can come before
the scan stream has finished the frame before it. A frame writes only when it
has scanned bytes and a slot, and its flow is not one-frame.

Each lane has a window register of 31 bytes. In the clock after a marker with
c above zero the window is loaded with the carry word, and it then turns, two
bytes a clock and one for an odd remainder, until the first carried byte is
in byte 0. Each carried beat takes bytes 0 and 1 and puts them back as bytes
29 and 30. After the last carried byte the window has turned exactly once and
holds the carry word again. Each beat of the frame's own bytes is shifted in
at byte 30 in the clock after it leaves the parser, from a register rather
than from the frame buffer's slow output, so after the END beat the window
holds the last 31 bytes of the carried and scanned bytes. A frame with no
carried bytes shifts its bytes into whatever the lane sent before, and the
flow's next frame uses no more of them than the frame has scanned.

The marker waits until the scanned range holds a byte or is final, because a
frame with no scanned bytes carries none. The range only grows as the frame
arrives, so one byte in it settles the question. When c is odd the frame's
own bytes sit one byte off the frame buffer's words, and each of their beats
takes the high byte of one word and the low byte of the next.

Flow end and release
--------------------

A flow ends when its hold runs out after a FIN or RST frame has made it
closing, after the only frame of a one-frame flow, after its idle timeout or
blocked hold, and at the end of the session.

A frame end that leaves a flow closing (specification, Flow life) or ends a
one-frame flow puts the slot in the held state and pushes an entry with the
slot and the clock count into a closing queue of 16 entries. The entry is
taken 512 clocks later, in a clock in which the engine has no event, frame end
or lookup to serve, and releases the slot. A verdict that arrives meanwhile
still finds the slot, so a block for a one-frame flow or a late block for the
FIN frame itself cannot land on a new flow. The whole forwarding budget of
2 µs is 160 clocks, under a third of the hold.

The lookup matches held slots as well as live ones, so a frame of a closing
flow that arrives during the hold continues the flow in its slot. Its end
keeps the slot held and pushes a new entry, and the hold therefore counts
from the flow's last frame. While a slot is held, bits 10:0 of its tick field
hold the clock count of its newest entry, and an older entry of the slot
finds another count and is dropped. An entry is also dropped while a frame of
its slot is between its lookup and its end, because that frame's end pushes
the slot again if it stays held. An entry whose slot has a live sweep out is
pushed again with a new count until the sweep returns. A one-frame flow never
matches, so its slot is always released.

A block that reaches a held FIN or RST flow makes it live and keeps its slot.
The end of the flow's next frame does this, or else the entry when it is
taken. The entry then writes the tick of that clock, so the blocked hold of
such a flow counts from up to about 7 µs after its last frame.

The bound at the pins in the specification (Flow life) follows from these
figures. A frame continues the flow when its lookup comes before the entry of
the flow's last frame is taken. That entry is taken no earlier than 511 clocks
(6.39 µs) after the frame's end in the engine, which comes after the receive
path (0.09 µs, MAC document). A lookup comes at most 2.0 µs after the first
preamble byte of its frame, after up to 98 bytes of preamble and headers
before the ports are confirmed (0.78 µs, with two tags and 40 bytes of IPv4
options), the receive path (0.10 µs) and up to 16 queued events and one
operation in progress (86 clocks, 1.08 µs). A gap below 4.5 µs therefore
always continues the flow. The end of a frame reaches the engine within about
0.25 µs of its last byte. At line rate the engine has at least 16 clocks of
every frame time left after lookups, frame ends and events, which is room for
three entries against at most one pushed, so an entry waits at most about one
time of a 64-byte frame (0.7 µs) beyond its 512 clocks. No lookup comes
earlier than 0.49 µs after its first preamble byte (50 bytes up to the TCP
ports, and the receive path), so a gap above 6.9 µs always starts a new flow.
These waits are worked out from the engine's priorities and were not
measured.

Only frame ends add entries to the closing queue, one each, and the place is
made sure of at the lookup, before a FIN is known. A five-tuple frame is
looked up only while the queue has a free place, and a one-frame frame only
while it has two, which keeps one for the FIN of a five-tuple flow. An entry
whose slot waits for its live sweep is pushed again into the place it was
popped from. A frame end therefore never waits for the queue. The other
frames are refused (see `Refused lookups`_). At line rate that takes frames
well below 64 bytes, because frames of 64 bytes hold at most ten entries at
a time.

A background scan visits every slot of each lane once per tick, starting at
the tick, and ends a live flow when the tick has advanced more than its idle
timeout (or its blocked hold) since its last frame. It skips the slot of the
frame in flight and any slot with a live sweep out. A flow therefore ends
between its timeout and one tick later, plus the scan time of at most about
6,000 clocks. A timeout of 65,535 ticks never expires.

On release the slot becomes free with its advances in y, unless A has reached
its release point R. Then the slot stays held, a release sweep is sent, and
the slot is free again with A at zero once the sweep returns. R spreads the
slots by set, table, way and lane:

.. code-block:: text

   p = slot[7:2] ^ {slot[1:0], slot[9:8], 2'b00}
   R = 768 - 4 x p - lane                              (513 to 768)

One-frame flows at minimum frames take the 64 slots of one table and way in
turn, whose points p spreads over 252 advances. The four ways of one set lie
64 advances apart, the tables of one set index 16, and the same slot of the
four lanes one, which is 64 frames of that churn. With one point for all of
them the release sweeps of a lane would fall due within 64 frames of each
other, and with a point per set the four ways of a set and the same set of
every lane would fall due together when the churn is held to one set
quadruple.

Each lane keeps at most one sweep out. A slot that reaches its release point
while the lane's sweep is out stays held and joins a due queue of 16 slots.
When the sweep returns, the engine reads the slot at the head of the due
queue and sends its release sweep. A slot that finds the due queue full is
found by the idle scan instead, which sends one only while the lane has no
sweep out, so after a burst that overflowed the due queue the held slots
are freed at about one per tick (a 60 ms burst in the queueing model left 43
to 44 slots per lane held at its end). Either way the cost of a late sweep
is a held slot, never a wait of the frame stream. The engine
counts a sweep as returned at its ``sweep_done_valid`` port, so an event lost
to a full event queue holds the slot, not the lane's sweeps.

Refused lookups
---------------

The engine takes 21 clocks for a lookup, 6 for a frame end and 5 for the
release of a one-frame flow's slot, 32 clocks in all. A one-frame frame at
line rate leaves that much only from 30 bytes on, and 18-byte runts back to
back come every 24.3 clocks. Rather than hold the frame stream, the engine
refuses a lookup when

* the closing queue has no free place, or fewer than two for a one-frame
  frame (see `Flow end and release`_), or
* the lookup is for a one-frame frame, and the receive front has held the
  next frame of the lane at its first beat for 16 clocks, or holds a dropped
  frame's stub, for the lookup register (``start_held``, registered in the
  front). A frame that waits 16 clocks at line rate has about 12 beats
  behind it in the receive FIFO, and the drop comes at 32.

A refused one-frame lookup reads no slot, and while the front holds a frame
it goes ahead of waiting block, flag and sweep-done events, as does the end
of any frame without a slot, since neither touches the table. Such a lookup
and its end take about 6 clocks, so the engine catches up within a few frames.
A refused five-tuple lookup still reads its sixteen ways. When one of them
holds the frame's flow, the engine flags that slot in its next operation,
ahead of waiting events, so that the flow's later frames are flagged frames.

A refused frame gets the marker and frame info of a frame whose candidate
sets are full (``chained`` clear, ``no_slot`` set), so the verdict unit flags
that frame alone with cause FLOW_TABLE_FULL, counts it in the lane's
FLOW_TABLE_FULL counter and passes or drops it by ``FLAG_POLICY``.

At line rate the closing-queue rule decides which frames are refused. A
one-frame flow holds a closing place for 512 clocks, and one-frame frames of
L bytes with 20 bytes of preamble and gap come every 0.64 (L + 20) clocks,
so they keep more than 14 places taken below about 37 bytes; the engine's
32 clocks fall behind such frames only below 30 bytes. Five-tuple frames are
46 bytes or longer, so at line rate their own closing entries take at most 13
places, and a five-tuple lookup is never refused for holding the next frame.

Sweeps
------

A live sweep is sent at the first frame end at which ``S - F`` has reached
512 and the lane has no sweep out, with the slot stamp as S0. When it returns
the start stamp becomes ``F + 509``. That is ``S0 - 3``, the stamp to which the
sweep rewrote the far entries, when the sweep left at once, and an older stamp
when it waited for another sweep, which every entry that the sweep kept
still follows. No record of S0 is needed. A release
sweep carries the slot stamp in both stamp fields. A slot with a sweep out is
never taken, and a flow starts no second live sweep until the first returns.

Sweep markers and frame markers leave the engine through one holding register
in the order in which they are made, and the scan stream puts a sweep only
between frames. A live sweep is made at its frame's end, before the next
lookup of the lane, so it always precedes the next frame of the flow.

At one 256-address sweep per R reassignments of a slot, 1.488 M new flows per
second on a lane cause about 2,355 release sweeps per second when they cycle
through the 64 slots of one table and way (1.488 M times the mean of 1/R over
the slots, whose R averages 640), and never
more than 1.488 M / 513 = 2,900. A chaining unit takes 28.4 µs for a release
sweep of a slot without overflow entries, so the one sweep out of each lane
keeps up with both. A flow has its first live sweep after 512 epochs and one
more every 509, which is once in 133 MB.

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

Each lane has a frame buffer of 1,024 beats in one block RAM, and the scan
stream returns the space behind its read position as it walks the scanned
range. The header of a frame is at most 142 bytes (71 beats) and the lookup
adds about 30 clocks, so the buffer holds a frame's header with a wide margin.

A frame is taken at its first beat only when none of its later beats can
wait: the flow engine has taken the lookup of the frame before, the
descriptor queue has a free entry, and the buffer held fewer than 1,019 beats
a clock earlier. That flag is registered to keep the buffer's subtraction off
the ready, and since a lane stores one beat a clock at most, the buffer never
holds more than 1,020. The engine takes a lookup only after the end of the frame before it,
so at most one frame end is pending then, and it waits in a spare register in
front of the one that the engine reads. A taken frame is read at one beat per
clock while the frame copy is ready. The verdict unit's copy port only waits
at a first beat, because its queue of frames takes an entry at a frame's last
beat, so once the first beat has gone the frame streams to its end.

Otherwise the first beat waits, and the MAC's receive FIFO fills behind it.
Once ``rx_backlog`` reports 32 beats waiting there, the frame is dropped and
``rx_drop`` pulses once, which the host bus counts per lane. Its beats are
read at one per clock and classified as usual, but none is stored or copied,
and the classifier keeps its state, the hash included, after its last beat.
Once the lookup register is free, the descriptor queue has a place and the
spare end register is empty, the frame leaves as an empty frame (the stub) in
one clock: a lookup marked ``lookup_dropped`` with the kept hash, a
descriptor with an empty range and no beats, a frame end with an empty range,
length 0 and no FIN or status, and one copy beat (``first`` and ``last``,
``keep`` 2'b11, no status bit, whatever data is on the input). The engine
gives it a sequence number, a slot and a marker like any frame, and sets
``dropped`` in its frame info. The verdict
unit never sends it, counts it only as a receive drop and flags it with
QUEUE_OVERFLOW (verdict unit, Dropped frames), so a flow that loses a frame
is flagged from that frame on.

The next frame waits at its first beat while the stub is there. A frame that
backs up meanwhile is not dropped, because the stub has one place; it waits,
and the receive FIFO fills beyond the level that the MAC document (Receive
FIFO) bounds for the drop rule. The stub waits for the lookup of the frame
before it, which waits for that frame's predecessor to end, and a frame end
with a slot waits for queued events. A one-frame lookup in front of a stub is
refused (`Refused lookups`_) and then goes ahead of the events.

A frame that fills the buffer part way through keeps the beats it has
stored, and the rest are copied but not stored. Its scanned range is empty
and its END beat carries ``lost``, which the chaining units return as
QUEUE_OVERFLOW. The flow offset still advances by the frame's whole scanned
range. A frame has at most 768 beats, so the buffer is full only while the
scan stream is on an earlier frame, and it has sent nothing of the cut one. An empty last beat without ``truncated``, the MAC's mark of a
frame cut for lack of space, also sets ``lost``.

A lane accepts a beat every clock with the frame copy stream ready, both lanes
at once. A frame costs the scan stream its marker and END beats, one clock in
which the stream waits for the carry memory and two for the carry's write, at
most 16 clocks for the window's turn and the carried bytes together, and its
own beats. A frame with a five-tuple has at least 46 bytes of headers and FCS,
23 beats that are not scanned, so the scan stream gains at least two clocks on
the receive stream with every frame. The carried bytes delay a frame's own
bytes by at most 16 clocks, and the write delays the next marker by two. A
frame of a one-frame flow carries nothing.

======================================= ======================== ==============
Test (both lanes at once)               Result                   Required
======================================= ======================== ==============
64-byte TCP frames back to back         1.000 beats per clock    0.595 (line)
64-byte UDP frames back to back         1.000 beats per clock    0.595 (line)
64-byte frames at line rate             200 frames in 10,801     10,800 clocks
1,518-byte frames back to back          1.000 beats per clock    1.0
======================================= ======================== ==============

The frames of the first two tests belong to 50 flows a lane and carry 31
bytes from the seventh frame of their flow on (TCP, 6 bytes each) or from the
third (UDP, 18 bytes each).

Resources and timing
--------------------

Yosys with ``synth_ecp5`` and nextpnr-ecp5 out of context for the
LFE5U-85F-8 in CABGA554, against 107 MHz, which is 80 MHz with a third in
hand, give the following for one pair (``make ooc``, seed 1). The first column
is the same run on the sources before the carried bytes were added.

===================== ============== ==============
Resource              Without carry  With carry
===================== ============== ==============
LUT4                  4,327          5,848
CCU2C                 635            740
TRELLIS_COMB          6,339          8,130
Distributed RAM       46 cells       46 cells
Flip-flops            3,255          4,015
Block RAM             17             45
===================== ============== ==============

The block RAMs are the 15 of the slot table, one frame buffer per lane and the
28 of the carry memory. The slot table cannot be smaller: two lanes of 1,024
slots at 135 bits are 276,480 bits, which 15 block RAMs of 18,432 bits hold
exactly. The frame buffers could share one block RAM in 512 x 36 mode with
alternate cycles per lane, at the cost of pairing beats. The distributed RAM
holds the frame descriptor, event and closing queues.

Synthesized alone, a lane's scan stream takes 906 LUTs, against 243 before
the carry, and its flow engine 1,476 against 1,427. About 500 of the scan
stream's LUTs are the window, each of whose 248 bits chooses between the carry
word, a shift by two bytes and a shift by one. A first version that read the
carried beats out of the memory word through two 31-to-1 byte multiplexers
and kept the window for the written bytes only took about 100 LUTs more per
lane. Counted as LUT4 plus two per CCU2C, the pair grows from 5,597 to 7,328
LUTs.

Timing closed after four changes, each found from the critical path of the
run before it (seed 1).

====================================================== =========== ==========
Critical path                                          Fmax before Fix
====================================================== =========== ==========
classifier, frame length to scanned length             87.2 MHz    FCS position counters, length subtracted in the engine
scan stream, descriptor queue to output enable         88.6 MHz    geometry registered
flow engine, slot word update to write data enable     102.9 MHz   write data loaded every cycle
flow engine, slot word update to marker field enables  101.3 MHz   separate apply step
scan stream, marker's carry to its offset and stamp    100.4 MHz   offset and stamp of ``min(31, o)`` prepared at the lookup
scan stream, frame buffer output into the window       103.2 MHz   window fed a clock later from a register
====================================================== =========== ==========

The frame buffer's block RAM has a clock-to-output of 4.26 ns, so its bytes
now reach only the output port and one register. The window's turn enable was
also cut down to registers and ``scan_ready``, after seed 2 had found it at
the end of the carried beat's choice (101.4 MHz). With the carry's final
sources, seeds 1 to 4 gave 109.9, 114.7, 113.6 and 113.8 MHz, so every seed
passed at 107 MHz. With the handover, hold, sweep and receive-path changes
seed 1 gives 111.7 MHz (commit 8f623a4 and its testbench). At seed 1 the critical path runs from the engine's frame info state
through the scan stream's choice of its next beat into the marker payload,
with 0.25 ns to spare. The sources without the carry give 110.4, 112.2, 106.7
and 108.6 MHz with the same tools.

The receive-path rules of `Frame buffer and throughput`_ (the admission at a
first beat, the drop and the cut, the spare end register and the lost bit in
the descriptor queue) take 60 LUT4, 5 carry cells, 112 flip-flops and 2
DPR16X4 more for the pair. Seeds 1 to 4 then give 111.2, 115.9, 112.9 and
110.5 MHz, against 111.9, 111.7, 110.6 and 108.8 MHz for the sources just
before them. A first version that compared the buffer's level in the ready
itself reached 109.2 MHz at seed 1, on a path from the write pointer through
that compare and the descriptor queue's write enable.

Verification
------------

The unit testbench drives both lanes and checks every scanned byte, marker,
frame end, sweep, frame info and frame copy against its own classifier, a
bit-serial CRC-64 checked against the catalogue value for ``123456789``, and a
model of the slot table that predicts the slot of every new flow whenever no
candidate way is changing. The model keeps each flow's last 31 bytes and
checks every carried byte and every marker field, including the stamp of the
first carried byte, the serial and ``fresh``. It covers every class of the
scanned-bytes table, VLAN and Q-in-Q tags, IPv4 options and fragments, IPv6,
headers cut at every third byte, Ethernet padding, IP lengths shorter and
longer than the frame, stalls on every stream, FIN and RST, a blocked flow
that keeps its slot through FIN and RST, a block that arrives while a FIN flow
is held, frames in the hold of a FIN or RST flow (a retransmitted FIN with a
block after it, a hold renewed by each frame, and a hold that runs out while a
long frame of the flow is in flight), a FIN and a block while a live sweep is
out, block and flag pulses at every cycle from before a frame end to after its
info is taken (with the info taken at once or held back), the same pulses on a
frame that joins a held FIN flow, slot reuse, a release sweep, three epochs
and a live sweep that waits for a release sweep of its lane across one more
epoch boundary, a full table, frames outside a session, idle expiry and the
blocked hold. The info of a frame must carry a pulse exactly when the pulse
came before the info's handshake. The end of a frame with a slot must never
start while an event waits in the engine's queue, and a lookup may start with
an event waiting only when it is a one-frame lookup that is refused for a held
frame. A block on a frame that joined a held flow
must leave the flow live in its slot after the hold, also when it came after
the frame's end had kept the slot held.

The testbench allows each lane one sweep out, and its scan sink takes a SWEEP
beat only while fewer than four sweeps of the pair are out, which is the two
lanes' share of a chaining unit's eight places. Two runs load the engine. In
the first, FIN frames arrive at line rate, each with its own five-tuple, since
frames of one five-tuple would join the held flow. Their hashes share table 0
set 63, table 1 set 0, table 2 set 32 and table 3 set 61, whose 16 ways they
take in turn. The tuples differ in source address bits 23:0 and source port by
flips that leave hash bits 23:0 unchanged, which the testbench finds by
elimination because the hash is affine in the key. The ways start at 530
advances, and each release sweep returns 2,500 clocks after it leaves. In the
second, 18-byte runts arrive back to back at line rate with a 76-byte UDP
frame in every thirtieth place, once alone and once with a flag event every 48
clocks, which the engine serves first. Both must keep the line rate, the first
with no frame left without a slot and the second with one-frame lookups
refused. One-frame flows of 64 bytes at line rate must have no lookup
refused. The testbench prints how many refused lookups and ends without a
slot went ahead of a waiting event in the second run, but does not check the
count.

The testbench decides for every lookup whether it must be refused. It reads
the closing queue's level in the clock in which the engine takes the lookup,
and it keeps its own copy of ``start_held``, which it forms a clock earlier
from the lookup register, the first beat at the front and a waiting stub. A
frame must get no slot exactly when `Refused lookups`_ says so. When a refused
five-tuple frame belongs to a flow that holds a slot, the model marks the flow
flagged, and its later frames must carry ``flagged``. A directed case fills the
closing queue with 15 one-frame flows and a FIN flow, 28 clocks apart, and
then sends a frame of a live flow and a frame of a new flow. Both must be
refused, the live flow's slot must have its flagged bit set when it is read
back, and the flow's next frame must be flagged while the new flow's first
frame with a slot is not.

One-frame frames of 28 to 44 bytes, 200 of each size on lane 0, are sent at
line rate (a start every 0.64 (L + 20) clocks for L bytes) under a flag event
every 48 clocks, followed by 200 64-byte FIN frames of new five-tuples. In
``make -C tb/unit/parser sim-verilator`` on the RTL of 27b74ee every refusal came from
the closing queue and none from a held frame, and every size finished within
one clock of line rate.

================================ ======================== ==================
Frames                           Refused lookups          Clocks (line rate)
================================ ======================== ==================
28 bytes, one-frame              49 of 200                6,128 (6,127)
32 bytes, one-frame              39 of 200                6,639 (6,638)
36 bytes, one-frame              23 of 200                7,151 (7,150)
40 bytes, one-frame              0 of 200                 7,662 (7,661)
44 bytes, one-frame              0 of 200                 8,174 (8,173)
64 bytes, FIN of new five-tuples 0 of 200                 10,731 (10,730)
================================ ======================== ==================

The testbench fails when a one-frame frame of 40 bytes or more or a
five-tuple frame is refused in these runs, when no 28-byte frame is refused,
or when a size is more than 100 clocks behind line rate.

Of the 13 planted faults of the overload rules in ``faults.txt`` (``stub_*``,
``drop_backlog``, ``held_front``, ``refuse``, ``own_flag``, ``quick_*`` and
``late_*``), each built and run alone on the RTL of 27b74ee, 11 were caught.
``late_lookup`` and ``late_end``, which stop a refused lookup or an end
without a slot from going ahead of waiting events, were not caught, because
no check counts such passes. ``make -C tb/unit/parser faults`` therefore
fails, and the 28 earlier rows were not rerun.

The testbench also drives ``rx_backlog``, either from a case or once a first
beat has waited 32 clocks at the front. Each ``rx_drop`` pulse must come one
clock after the front read the first beat of a frame, with the backlog raised
in the clock before that beat, and it marks the frame dropped. A dropped
frame must copy exactly one beat (``first`` and ``last``, keep 2'b11, no
status bit, any data), after its last beat has been read and before the next
frame starts, and it must send a marker and an END beat with no data between
them. Its info must carry ``dropped``, length 0 and no status bit.
It takes a sequence number, a lookup and a slot like any frame, carries no
bytes and leaves its flow's offset unchanged, so every later marker and info
checks them as well. Three directed cases stop a lane's engine by holding
``info_ready``, so that a third frame waits in the lookup register and a
fourth at its first beat.

* With four one-frame frames and no backlog, the third is refused once the
  fourth has waited 16 clocks.
* With five one-frame frames and the backlog raised throughout, the fourth
  is dropped, the fifth waits behind the stub for 400 clocks without being
  dropped and is dropped once the stub has left.
* A five-tuple frame of a flow in its slot, and one of a new flow, is dropped
  with the backlog raised. The stub continues the flow in its slot, and the
  flow's next frame waits behind the stub until the backlog falls and is then
  taken in the same slot.

Under a flag event for a reserved slot every eight clocks for 6,000 clocks,
with frames at line rate, 53 of 150 frames a lane are dropped, 32 of them
five-tuple frames. Such a load leaves the engine no idle clock to release
closing slots, so the model takes a slot held during the load as unknown
until 4,512 clocks after the lanes have gone quiet. The testbench fails when no port of either lane moves
for 100,000 clocks while frames are still to be finished, which catches a
stub that never leaves.

For the carried bytes it sends flows of 1 to 33 bytes a frame, which take the
carry through every count from 0 to 31 with the frame's bytes at both
alignments, once at full speed and once with stalls, and interleaves them with
other flows of the lane. Frames with no scanned bytes come between frames of
a flow, also right after another flow's frame, and a frame cut by the link
lies inside a flow. A flow that ends with FIN is followed by a new flow in the
same slot, whose frames must carry only their own bytes. The frames of the
epoch test end 10 bytes past the first multiple of 2^18 and on the second, so
that the carry of the next frame starts in the epoch before, and 31 bytes past
the third, where it does not. The run ends with a check that every carry count was seen on
both lanes, that an empty frame kept a full carry, and that the lookup turned
new flows away from the reserved sets. The slot table is set directly to
bring a flow close to its live sweep and free slots close to a release sweep,
and the tick prescaler is moved on while the lanes are idle.

The crosscheck reads every frame and every scan stream that the testbench
saw and checks them against the reference model's classifier and its carry
rule, following each slot's flow from its ``fresh`` marker. A dropped frame
must have the flow hash of its bytes and scan none of them.

========================= =========================================================
Make target               Result
========================= =========================================================
``sim``                   lint clean, 12,691 frames pass in Verilator and Icarus, and
                          in Verilator with the DP16KD cells and their model,
                          with the listed miss ``runts_flag_events``
``crosscheck``            12,691 frames and scan streams agree with the reference model
``faults``                all 28 planted faults fail the testbench
``ooc``                   111.7 MHz at seed 1 against 107 MHz, 45 DP16KD
========================= =========================================================

Rates are measured only over these short runs. The chaining units, the
verdict unit and the SRAM clear are not part of this testbench, so sweeps
return and verdicts arrive from the testbench itself. Frames cut in a full
buffer are exercised only by the top-level testbench.
