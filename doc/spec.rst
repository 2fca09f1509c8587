Gateway specification
=====================

The gateway bridges two pairs of 1000BASE-T ports through an LFE5U-85F-8 in the
CABGA554 package. Ports 0 and 1 form pair A and ports 2 and 3 form pair B.
A frame received on a port is scanned and, unless its flow is blocked, sent on
the other port of its pair. Each direction is a lane, numbered after its
receiving port, so lane 0 transmits on port 1, lane 1 on port 0, lane 2 on
port 3 and lane 3 on port 2.

This document states the signature semantics, the table images that the host
loads, the internal streams between units, and the behaviour under overload,
errors and resets. The reference model (``model/``) implements the semantics
bit for bit and ignores capacity. doc/interface.rst gives what is seen at the
pins, the SPI port and the registers.

Signatures
----------

Syntax
~~~~~~

A signature file holds one signature per line as ``name: body``. Blank lines
and lines starting with ``#`` are ignored. The body is a sequence of fragments
separated by gaps. A fragment is 4 to 32 bytes written as hex pairs, where
``??`` matches any byte. A gap is written between two fragments as one of:

========= =================================== ==================
Form      Meaning                             Bounds
========= =================================== ==================
``{n}``   exactly n bytes                     min = max = n
``{n-m}`` between n and m bytes, inclusive    min = n, max = m
``{n-}``  at least n bytes                    min = n, unbounded
``*``     any number of bytes                 min = 0, unbounded
========= =================================== ==================

n and m are decimal, 0 to 65,535, with n not above m. Two adjacent fragments
without a gap are a syntax error, because the writer can join them into one.
A signature has 1 to 16 fragments.

A table holds up to 2,048 signatures and 4,096 fragments. Fragment bytes are
stored in byte pairs, so each fragment takes its length rounded up to an even
number of bytes, and the sum of these must not exceed 32,768 bytes. The
compiler rejects a file that breaks any limit, names the line and writes no
image.

Gap measure
~~~~~~~~~~~

Positions are flow offsets: the number of scanned bytes of the flow before the
byte, counted from the first scanned byte of its first frame. A fragment that
occupies offsets s to t - 1 starts at s and ends at t. The gap between a
fragment ending at e and the next starting at s is s - e. A gap holds when
min <= s - e and, for a bounded gap, s - e <= max. A negative gap never holds,
so consecutive fragments of a match never overlap.

Every fragment must lie within the scanned bytes of one frame. Gaps may span
frames of the same flow.

Anchors
~~~~~~~

The compiler chooses for each fragment an anchor: four consecutive bytes of the
fragment with no wildcard. A fragment with no four such bytes is rejected. The
anchor offset is the position of the anchor's first byte within the fragment.
Among the candidate windows the compiler takes the one with the lowest anchor
hash bucket load seen so far (the number of fragments already placed in the
bucket of its hash), then the lowest offset. Fragments are placed in file
order, signature by signature and fragment by fragment. A fragment equal to
one already placed (same bytes and wildcards) takes the same anchor offset, so
that the hits of both share an anchor end and the hit order of the chaining
rule applies to them. The choice is deterministic, so one file always yields
one image.

The anchor word of bytes b0 b1 b2 b3 (b0 first in the payload) is
``w = b0 << 24 | b1 << 16 | b2 << 8 | b3``. The anchor hash is the XOR of
``Q[i]`` over every bit i that is set in w, with the 16-bit constants:

.. code-block:: text

   Q[ 0.. 7] = 7928 dff9 2bb8 3ce0 210b def2 5ab9 862b
   Q[ 8..15] = 27af 24dc 404b b637 92fa 7451 1cdf 73ae
   Q[16..23] = f3d2 24d5 87b5 895e 29aa 0f97 bd04 fa3e
   Q[24..31] = 90e6 a4c4 3e68 ccd8 a437 d9f9 4fdd d09f

The bucket of an anchor is the low 12 bits of its hash.

Signature identifiers
~~~~~~~~~~~~~~~~~~~~~

Every signature gets an 11-bit identifier made of a 9-bit group and a 2-bit
tag, ``id = group * 4 + tag``. The compiler never puts two signatures whose
first fragments are equal (same bytes and same wildcards) in one group. It
assigns signatures in file order to the group with the fewest members that
holds no signature with an equal first fragment, lowest group first, and gives
the lowest free tag. A file with more than 512 signatures sharing one first
fragment is rejected. The compiler writes the map from identifier to name
beside the image.

Frames and flows
----------------

Frame checks
~~~~~~~~~~~~

The frame length counts the bytes from the destination address to the FCS.
The receive MAC cuts every frame at 1,536 bytes and discards the rest. A frame
is dropped after it has been scanned, and counted, when its FCS is wrong, when
it is shorter than 64 bytes (runt), when it is longer than 1,522 bytes
(oversize) or when the link dropped inside it (truncated). A frame cut at
1,536 bytes is oversize. The scanned bytes of a dropped frame count toward its
flow like those of any other frame.

Scanned bytes
~~~~~~~~~~~~~

The parser skips the 14-byte Ethernet header and up to two VLAN tags (type
0x8100 or 0x88A8). It then classifies the frame by its EtherType.

============================ ============================ =====================
Frame                        Scanned bytes                Flow
============================ ============================ =====================
IPv4, TCP, not a fragment    TCP payload                  five-tuple
IPv4, UDP, not a fragment    UDP payload                  five-tuple
IPv4 fragment (MF or offset) after the IPv4 header        one-frame
IPv4, other protocol         after the IPv4 header        one-frame
IPv6, next header TCP or UDP TCP or UDP payload           five-tuple
IPv6, other next header      after the 40-byte header     one-frame
Any other EtherType          after the Ethernet and VLAN  one-frame
                             headers
============================ ============================ =====================

The IPv4 header length is IHL * 4 and the TCP header length is the data offset
* 4. For IP frames the scanned bytes end at the IP length (IPv4 total length,
or IPv6 payload length plus 40) and never beyond the byte before the FCS, so
Ethernet padding is not scanned. Non-IP frames are scanned up to the byte
before the FCS. A frame whose headers do not fit in it, or whose IP length ends
before the payload, has no scanned bytes. Its flow is classified as above when
the five-tuple fields are present in the frame, and as one-frame otherwise.

Flow hash
~~~~~~~~~

The flow key is the byte string, in this order:

* IPv4: 0x04, protocol, source address (4 bytes), destination address
  (4 bytes), source port (2 bytes), destination port (2 bytes);
* IPv6: 0x06, next header, source address (16 bytes), destination address
  (16 bytes), source port, destination port.

The flow hash is the CRC-64 of the key with polynomial 0x42F0E1EBA9EA3693,
initial value all ones, bits fed most significant first, no reflection and no
final inversion. A one-frame flow has the hash
``0xFFFF000000000000 | lane << 32 | sequence``, where sequence is the frame's
32-bit sequence number on its lane. The sequence number counts every frame
received on the lane, in a session or not, from 0 after a reset of the scan
domain. A flow is identified by its lane and its
hash.

Flow life
~~~~~~~~~

A flow starts with the first frame of its lane and hash in a scan session (see
`Sessions and resets`_). It ends:

* after a frame with TCP FIN or RST, unless the flow is blocked;
* when no frame of it has arrived for the idle timeout (register
  ``IDLE_TIMEOUT``), or for the blocked hold (register ``BLOCK_HOLD``) if it
  is blocked;
* after its only frame, for a one-frame flow;
* at the end of the scan session.

A blocked flow is never ended by FIN or RST, because the sender retransmits
the unacknowledged segments after them. The blocked hold therefore defaults
to 120 s, the longest retransmission interval that common TCP stacks use.
The idle timeout defaults to 30 s. Both count in ticks of 2^20 scan clocks
(13.1072 ms), and a flow ends between the timeout and one tick later. Test
traffic keeps idle times at least two ticks away from a timeout.

The next frame with the same lane and hash after the end starts a new flow at
offset 0.

Flow table
~~~~~~~~~~

Each lane has 1,024 flow slots. A live flow holds a slot from its first frame
to its end. A one-frame flow holds one while its frame is scanned. A slot that
is free again is reused only when its sweep rule allows it (see `Sweeps`_).
When a frame starts a flow and no slot is free, the frame is flagged with
cause FLOW_TABLE_FULL, is not chained, and is passed or dropped by the lane's
flag policy.

Chaining rule
-------------

State
~~~~~

For each flow and signature the chaining unit keeps the number of fragments
matched, p (0 to the fragment count), and the end e of the last matched
fragment. A new flow starts with p = 0 for every signature.

Hits
~~~~

A hit is one occurrence of fragment j (numbered from 0) of a signature,
starting at flow offset s and ending at t. Every occurrence within one frame's
scanned bytes is a hit, overlapping ones too. The anchor end of a hit is
``s + anchor offset + 4``. Hits of a lane are applied in order of anchor end;
hits with equal anchor end are applied in ascending signature identifier and,
within one signature, descending fragment number. Descending order lets a
fragment that repeats an earlier one of the same signature (``A*A``) advance
a state before it renews it.

Rule
~~~~

Let g_k be the gap before fragment k (k >= 1) and n the fragment count. A hit
of fragment j with start s and end t changes the state (p, e) of its flow and
signature by the first of these rules that applies, and otherwise leaves it:

1. Advance: j = p and either j = 0 or g_j holds for s - e. Then p = j + 1 and
   e = t.
2. Renew: j = p - 1, j is 0 or g_j is unbounded, p < n, and g_p has minimum 0
   or s - e > max of g_p. Then e = t.
3. Restart: j = 0, p >= 2, p < n and s - e > max of g_p (g_p bounded). Then
   p = 1 and e = t.

When p reaches n the signature matches. The flow's first match is the first
in hit order. It is reported, and the flow is blocked from the frame that
holds the completing hit (see `Verdicts`_). A state with p = n never changes.

Renew keeps the latest end of the last matched fragment when that end can
only help: the next gap has no minimum, or it has already failed with the
older end. Its own gap still holds at the later occurrence because that gap
is unbounded or absent. Restart starts over from a new first fragment once the
next bounded gap can no longer be met.

Differences from tracking every partial match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule that tracks every partial match finds a signature wherever a sequence
of occurrences meets all gaps. The single state above differs from it in these
cases. Each row is a test of the model (``tests/model``).

======================= ================================== ========= =========
Signature               Occurrences (start)                All       This rule
======================= ================================== ========= =========
A{2-3}B                 A@0, A@5, B@11                     match     no match
A{0-10}B{0-10}C         A@0, B@6, A@12, B@18, C@30         match     no match
A{0-10}B, A self-overl. A@0, A@2 (overlapping), B@4        match     no match
A{5-}B{0-3}C            A@0, B@10, B@20, C@26              match     match
======================= ================================== ========= =========

In the first row the second A is not renewed, because g_1 has a minimum and
has not failed. In the second the second B cannot renew, because g_1 is
bounded, and the second A cannot restart, because g_2 has not failed at 12. In
the third the renewing A ends after B starts. The fourth row is a case that
renewal recovers: B is renewed at 20 because g_1 is unbounded and g_2 has
minimum 0. The model tests carry the byte-level form of each row.

Partial-match state
-------------------

Key and address
~~~~~~~~~~~~~~~

The key of a state is the lane, the flow's slot and the signature. The SRAM
holding it is chosen by ``sel = parity(slot) ^ parity(group)``, where parity
is the XOR of all bits. The 20-bit address is ``{lane, slot, group[8:1]}``,
because group[0] follows from sel and the other bits. Each flow has 512
addresses, 256 in each SRAM, and every signature of a group shares one.

Entry
~~~~~

============= ====== ===================================================
Field         Bits   Meaning
============= ====== ===================================================
progress      35:32  p, zero for an empty entry
tag           31:30  signature tag
stamp         29:19  slot stamp of the epoch holding e
end           18:0   e modulo 2^19
============= ====== ===================================================

Slot stamps and epochs
~~~~~~~~~~~~~~~~~~~~~~

Each slot has an 11-bit stamp S. A flow that takes the slot gets the first
stamp B = S + 1, S becomes B, and the start stamp F is set to B. While the
flow lives, ``S = B + floor(offset / 2^18)`` modulo 2^11, where offset is the
flow offset of the next byte, so S advances by one every 2^18 scanned bytes
(an epoch). The stamp of a flow offset x is ``stamp(x) = B + floor(x / 2^18)``.
F starts equal to B and only moves when a live sweep returns. Each frame
marker carries the stamp and the flow offset of the frame's first scanned byte,
and the chaining unit derives the stamp of every hit offset from them, adding
one where the offset crosses a 2^18 boundary inside the frame.

A written entry takes ``stamp = stamp(e)`` and ``end = e mod 2^19``.

Reading an entry
~~~~~~~~~~~~~~~~

A hit with start s reads the entry at its address. Let ``H = stamp(s)`` and
E the entry's stamp, all differences modulo 2^11.

1. The entry belongs to the flow when progress is nonzero and
   ``(E - F) <= (H + 1 - F)``. Otherwise it is empty for the hit.
2. Let ``d = H - E`` taken in -1 to 2,046. For an entry of the flow:

   * d = -1: e lies in the next epoch, so s - e is negative and no gap holds;
   * d = 0: s - e is ``(s - e) mod 2^19`` read as a signed 19-bit number;
   * d = 1: s - e is ``(s - e) mod 2^19`` read as unsigned, and is at least 1;
   * d >= 2: the entry is far. s - e exceeds 2^18, so every minimum holds and
     every bounded maximum fails.

These are exact because e never exceeds s + 60 for a state that a later hit
reads (an anchor end is never before an earlier one, and a fragment reaches at
most 28 bytes past its anchor end and starts at most 32 bytes before it), and
because the sweep rule below keeps every stored stamp within 1,024 of H.

A tag that differs from the hit's tag in an entry of the flow belongs to
another signature of the group. The hit then uses the stash.

Sweeps
~~~~~~

The flow tracker sweeps a slot before its stamp has advanced 1,024 times since
the slot's last sweep. It sends a sweep marker with the slot, the current
stamp S0, the start stamp F and a mode:

* release (the slot is free): both chaining units clear the slot's 256
  addresses and its stash entries;
* live (a flow holds the slot): each entry of another flow (rule 1 above) is
  cleared, and each far entry of the flow is rewritten with stamp ``S0 - 2``
  and its other fields kept. An entry is far when ``S0 - E``, read as a signed
  11-bit number, is 2 or more. Entries written after the sweep started have
  stamps at or after S0 and are kept.

A slot is not reused, and a live slot does not start another sweep, until both
chaining units have returned the sweep. When a live sweep returns, the flow
tracker sets the flow's start stamp F to ``S0 - 2``, the oldest stamp that the
sweep left. A flow therefore never meets its own start stamp again when its
stamp wraps after 2,048 epochs.

A slot is swept once its stamp has advanced 768 times since its last sweep,
with a live sweep if a flow holds it and otherwise with a release sweep before
the slot is used again. A live sweep is also started when S - F reaches 512.
A sweep takes far less than one epoch, so every stored stamp stays within
about 771 of the slot's stamp, well inside the half range of 1,024 that the
comparisons need.

Stash
~~~~~

Each chaining unit has a 512-entry stash for states whose address holds a live
entry of another signature of the group. A stash entry has the full key (lane,
slot, signature) and the entry fields. It is freed when its slot is released or
when a live sweep finds it belonging to another flow. A hit that needs a new
stash entry when the stash is full is lost and flags its flow with cause
STASH_FULL.

Table images
------------

The host writes each table through the table port of the register map
(doc/interface.rst) as 32-bit words. The compiler writes every table as a text
file of hex words, one per line, in address order, after a first comment line
starting with ``//`` (``bitmap.hex``, ``bucket.hex``, ``meta.hex``,
``bytes.hex``, ``gap.hex``). It also writes ``sigmap.txt``, one line per
signature with its decimal identifier and its name. A wildcard byte is stored
as zero with its wildcard flag set.

================= ===== ======== ========= ====================================
Table             Id    Entries  Words     Holder
================= ===== ======== ========= ====================================
Anchor bitmap     1     65,536   2,048     every anchor scanner
Bucket table      2     4,096    4,096     every anchor scanner
Fragment metadata 3     4,096    8,192     every fragment verifier
Fragment bytes    4     16,384   16,384    every fragment verifier
Gap table         5     4,096    8,192     every chaining unit
================= ===== ======== ========= ====================================

Words that the table does not use are written as zero. A table load writes
every word of every table, so no word keeps a value from an earlier table.

Anchor bitmap
~~~~~~~~~~~~~

Bit h of the bitmap is set when some fragment's anchor has hash h. Word w
holds hashes 32w (bit 0) to 32w + 31 (bit 31).

Bucket table
~~~~~~~~~~~~

Word b: bit 12 is set when bucket b holds a fragment, and bits 11:0 give the
index of its first fragment. The fragments of a bucket have consecutive
indices in hit order (ascending signature identifier, then descending fragment
number), and the last of them has its last-in-bucket flag set. Fragment
indices are assigned bucket by bucket in ascending bucket order.

Fragment metadata
~~~~~~~~~~~~~~~~~

Fragment f takes words 2f and 2f + 1.

====== ======= ========================================================
Word   Bits    Field
====== ======= ========================================================
2f     31:21   signature identifier
2f     20:17   fragment number j
2f     16      last fragment of its signature
2f     15      last in bucket
2f     14      zero
2f     13:0    pair address of the fragment's first two bytes
2f+1   31:20   chain index
2f+1   19:15   fragment length - 1
2f+1   14:10   anchor offset
2f+1   9:0     zero
====== ======= ========================================================

Fragment bytes
~~~~~~~~~~~~~~

Word a holds byte pair a: bits 7:0 the first byte and bit 8 set when it is a
wildcard, bits 16:9 the second byte and bit 17 its wildcard flag. Fragments are
stored from pair address 0 in fragment index order, each starting on a pair.
A fragment of odd length leaves the second byte of its last pair as a
wildcard, which the length excludes anyway. A fragment of equal bytes and
wildcards to an earlier one may share its pairs.

Gap table
~~~~~~~~~

Each signature takes one entry per fragment at consecutive chain indices,
fragment 0 at the signature's chain base. Entry c takes two words.

====== ======= ========================================================
Word   Bits    Field
====== ======= ========================================================
2c     15:0    minimum of the gap before the fragment
2c     31:16   maximum of the gap before the fragment
2c+1   0       gap before the fragment is unbounded (maximum ignored)
2c+1   31:1    zero
====== ======= ========================================================

Fragment 0 has no gap before it and its entry is written as zero. The field
upgrade uses that entry for the offset range of the first fragment.

Internal streams
----------------

Every stream between units uses a valid and ready pair, and a beat passes on a
clock edge where both are high. The types are declared in ``rtl/gw_pkg.sv``.
Words carry two bytes, the first in bits 7:0.

================== =============== ============ ===============================
Stream             Type            Clock        From, to
================== =============== ============ ===============================
receive            rx_beat_t       scan_clk     MAC (FIFO read side), parser
scan               scan_beat_t     scan_clk     parser, anchor scanner
candidate          scan_beat_t     scan_clk     anchor scanner, verifier lane
hit                hit_beat_t      scan_clk     verifier lane, hit router
chain input        hit_beat_t      chain_clk    hit router, chaining unit lane
result             result_beat_t   chain_clk    chaining unit lane, hit router
result (crossed)   result_beat_t   scan_clk     hit router, verdict unit
frame copy         rx_beat_t       scan_clk     parser, verdict unit
frame info         frame_info_t    scan_clk     parser, verdict unit
transmit           tx_beat_t       scan_clk     verdict unit, MAC (FIFO write)
report             report_t        scan_clk     verdict unit, host bus
table write        table_write_t   scan, chain  host bus, table holders
================== =============== ============ ===============================

Receive and frame copy
~~~~~~~~~~~~~~~~~~~~~~

A frame is a run of beats from ``first`` to ``last``, with every byte from the
destination address to the FCS. ``keep`` marks the valid bytes and is 2'b11
except possibly on the last beat. The status bits are valid on the last beat.
A truncated frame ends with a last beat whose ``keep`` may be 2'b00.

Scan and candidate
~~~~~~~~~~~~~~~~~~

For every frame of the lane the parser sends a MARKER beat (payload a
``frame_marker_t``), then the frame's scanned bytes as DATA beats, then an END
beat (payload a ``frame_end_t``). A frame with no scanned bytes sends no DATA
beat. A frame that is not chained (``chained`` clear in its marker) is still
sent, with its DATA beats, so that the verifier can see it, and produces no
hits. SWEEP beats (payload a ``sweep_marker_t``) are sent between frames.

The anchor scanner passes every beat on in order. On DATA beats it sets
``cand[k]`` when the four scanned bytes that end with byte k of the beat have
a hash whose bitmap bit is set and whose bucket is in use, and puts the
bucket's first fragment index in ``cand_first<k>``. Anchors never span two
frames. On other beats ``cand`` is zero.

Hit and chain input
~~~~~~~~~~~~~~~~~~~

A verifier lane sends, for each frame, the MARKER beat, one HIT beat per
confirmed hit in hit order, and the END beat. SWEEP beats pass in order. The
hit's ``start`` is the offset of the fragment's first byte within the frame's
scanned bytes, and ``index`` numbers the frame's hits from 0. When the
verifier had to drop a candidate of the frame it sets ``lost`` in the END
beat.

The hit router sends a HIT beat to the chaining unit given by ``sel`` of its
slot and group, and every MARKER, SWEEP and END beat to both. When it must drop
a hit it sets ``lost`` in the frame's END beat. Beats of one lane keep their
order at every stage.

Results
~~~~~~~

For each frame a chaining unit lane returns one MATCH beat per signature that
completes in the frame, then one DONE beat after every hit of the frame. The
DONE beat carries the flag causes that arose in the unit or were marked
``lost`` in the END beat. For each sweep it returns a SWEEP_DONE beat after
the sweep has finished on every address of the slot.

Verdicts
--------

The verdict unit of a pair writes each frame of its two lanes into a frame
buffer of 4,096 bytes per lane as it is scanned. It decides the frame once both
chaining units have returned its DONE beat, or once its deadline has passed,
whichever comes first. The deadline is ``DEADLINE`` scan clocks after the
frame's last byte has been written (see the latency budget).

A frame is dropped when any of these hold, and otherwise forwarded unchanged:

* its FCS is bad, or it is a runt, oversize or truncated;
* its flow is blocked, or a match completes in it;
* its flow is flagged and the lane's bit in ``FLAG_POLICY`` is set;
* it arrived outside a scan session and the lane's bit in ``FLAG_POLICY`` is
  set.

The first match of a flow blocks the flow and writes one event to the host
event queue: lane, slot, signature, flow hash, and the flow offset of the end
of the completing fragment. The verdict unit tells the flow tracker, which
keeps the flow blocked until it ends.

Flags
-----

A flow is flagged when one of its hits is lost or cannot be chained. The frame
in which that happens and every later frame of the flow are flagged frames.
Flagged frames are still scanned, and a match still blocks the flow.

=== ==================== ======================================================
Bit Cause                Raised when
=== ==================== ======================================================
0   QUEUE_OVERFLOW       a verifier candidate queue or router queue drops a
                         candidate or hit of the frame
1   STASH_FULL           a state needs a stash entry and the stash is full
2   DEADLINE             the frame's deadline passes before both DONE beats
3   FLOW_TABLE_FULL      the frame starts a flow and no slot is free
4   FRAME_BUFFER_FULL    the frame does not fit in the lane's frame buffer
5   EVENT_LOST           the flow's event finds the event queue full
6   STATE_DISCARD        the frame was in the scan or chain pipeline at a
                         reset or at the end of a scan session
7   LINK_LOSS            the link dropped inside the frame
=== ==================== ======================================================

For every flagged frame the verdict unit sends the host a flag report with the
lane, slot, flow hash and causes. The host bus keeps a sticky bit per lane and
slot, set by any flag report, and a counter per lane and cause. The host reads
and clears the sticky bits apart from the event queue.

Sessions and resets
-------------------

A scan session starts when ``CONTROL.SCAN_ENABLE`` is set, the scan and chain
domains are out of reset, and both SRAMs and stashes have been cleared. The
clear writes every SRAM address with zero and takes 2^20 cycles of chain_clk
(11.65 ms). A session ends when ``SCAN_ENABLE`` is cleared or when the scan or
chain domain is reset. At its end every flow ends and every slot is freed, and
frames in the scan and chain pipeline are flagged with STATE_DISCARD. The next
session clears the SRAMs again, so no state survives from one session to the
next. Frames that arrive outside a session are not scanned. They are counted
per lane as unscanned and passed or dropped by ``FLAG_POLICY``. The end of a
session does not delay them: the flow tables are cleared in the background.

A table load is done outside a session: the host clears ``SCAN_ENABLE``, writes
the tables and sets it again.

Each clock domain has its own reset, asserted asynchronously and released in
its own clock after at least 64 cycles. A unit that crosses into another domain
accepts no transfer while that domain is in reset.

=============== ================================================================
Domain reset    Effect
=============== ================================================================
rx_clk[n]       The receive MAC of port n and the write side of its FIFO are
                reset. A frame in progress ends truncated, is dropped and
                counted, and flags its flow with LINK_LOSS. Lanes other than n
                and every flow and state are kept. The lane receives again
                from the next preamble after its clock and link return.
tx_clk          The transmit MACs and the read sides of their FIFOs are reset.
                Frames in the transmit FIFOs are lost and counted per lane,
                and the rest of a frame cut by the reset is dropped at the
                FIFO input while the reset lasts. Frames decided meanwhile wait
                in the frame buffers and leave when it ends; for them the
                2 µs forwarding bound counts from the end of the reset, as
                from the end of the frame before them. No flow or state
                changes.
scan_clk        The session ends. Parsers, flow tables, scanners, verifiers,
                verdict units and their frame buffers are reset, and the
                frames in them are lost and counted.
chain_clk       The session ends. The chaining units, the chain side of the
                router and the SRAM ports are reset. Frames awaiting results
                pass their deadline and are flagged with STATE_DISCARD.
host_clk        The SPI slave, registers, table loader, event queue, sticky
                bits and counters return to their reset values, which clears
                SCAN_ENABLE and so ends the session. Tables are kept. Event
                and flag reports made while the host domain is in reset are
                dropped, and the frames they belong to are not held.
=============== ================================================================

A receive clock that stops for 64 scan clocks, or in-band status that reports
link down or a speed below 1000 Mb/s, resets its lane until the clock has run
for 1,024 cycles with link up at 1000 Mb/s.

Hit-path protocol rules
-----------------------

The message model of the hit path (``model/murphi/messages.m``, record in
``runs/model-messages.rst``) fixed the following rules, which the units
follow.

1. A slot is freed only when its flow has ended and every frame of the flow
   has both DONE beats back, frames already decided at their deadline
   included.
2. The verdict unit keeps each frame's record in arrival order per lane until
   both DONE beats have arrived, even after a deadline decision. A MATCH or
   DONE of a unit applies to the oldest record of its lane that lacks that
   unit's DONE and carries its sequence number; any other is a protocol error.
   Frames are decided in arrival order.
3. A MATCH blocks the flow when its frame is decided, not when the beat
   arrives, so that an older frame of the flow that still waits for the other
   unit's DONE is not dropped. A MATCH that arrives after its frame was decided
   at the deadline blocks the flow at once and writes the event, and the
   decided frame stays flagged with DEADLINE.
4. A FIN or RST marks the flow as closing, and later frames with its hash
   belong to it. The flow ends only when none of its frames awaits a DONE and
   it is not blocked. A blocked flow ignores the FIN.
5. Each chaining unit returns exactly one SWEEP_DONE for every SWEEP, even
   when it holds no entry of the slot. At most one sweep of a slot is
   outstanding. A return with no sweep outstanding, a second one from the
   same unit, or one of the wrong mode is a protocol error.
6. When a flow ends while its live sweep is outstanding, the slot becomes
   free but is neither reused nor release-swept until both units have
   returned the sweep, and F is not changed on that return. The point counted
   as the slot's last sweep is S0 - 2 after a live sweep and S0 after a
   release sweep.
7. The blocked and flagged bits of a slot are cleared when the slot is freed.

.. include:: rates.rst
