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

A fragment may lie anywhere in the flow's scanned bytes, in one frame or
across several, whatever the segment sizes (see `Carried bytes`_). Gaps may
span frames of the same flow.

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
received on the lane, those dropped at the receive path included (see
`Receive-path overload`_), in a session or not, from 0 after a reset of the
scan domain. A flow is identified by its lane and its
hash.

Flow life
~~~~~~~~~

A flow starts with the first frame of its lane and hash in a scan session (see
`Sessions and resets`_). It ends:

* 512 scan clocks (6.4 µs) after its last frame has ended in the flow
  tracker, once it is closing;
* when no frame of it has arrived for the idle timeout (register
  ``IDLE_TIMEOUT``), or for the blocked hold (register ``BLOCK_HOLD``) if it
  is blocked;
* after its only frame, for a one-frame flow;
* at the end of the scan session.

A frame with TCP FIN or RST makes a flow closing unless the flow is blocked.
Every frame of the lane and hash that arrives before a closing flow ends
belongs to it and continues its offset, so a retransmitted segment is scanned
and judged with its flow. A block that reaches a closing flow makes it live
again. Seen at the receive pins, from the last byte of the flow's last frame to
the first preamble byte of the next frame of its lane and hash, a gap below
4 µs keeps the frame in the flow and a gap above 8 µs starts a new flow. The
header parser and flow tracker document derives both figures (Flow end and
release). Test traffic keeps such gaps out of the range from 4 to 8 µs.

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

Each lane has 1,024 slots, of which slots 1,016 to 1,023 are reserved for the
overflow table (see `Overflow table`_) and never hold a flow, so 1,016 flows
fit per lane. A live flow holds a slot from its first frame to its end. A one-frame flow holds one while its frame is scanned. A slot that
is free again is reused only when its sweep rule allows it (see `Sweeps`_).
When a frame starts a flow and no slot is free, the frame is flagged with
cause FLOW_TABLE_FULL, is not chained, and is passed or dropped by the lane's
flag policy. A frame that finds no slot is flagged alone, and the next frame
of its lane and hash that finds one starts the flow at offset 0.

A flow that ends with its frame keeps its slot for 512 scan clocks in a
closing queue of 16 places per lane, so that a late verdict still finds it.
The flow tracker holds the frame stream for at most about one frame. A frame
whose lookup finds the closing queue full, a one-frame frame that finds fewer
than two places, and a one-frame frame whose lookup has held the next frame
of its lane at the receive path for 16 scan clocks get no slot and are flagged in the same way. A
refused frame of a five-tuple flow that holds a slot also flags that flow, so
the flow's later frames are flagged frames. At line rate this takes one-frame
frames shorter than 40 bytes, and five-tuple frames, which are 46 bytes or
longer, are not refused (doc/parser.rst, Refused lookups).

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
starting at flow offset s and ending at t. Every occurrence in the flow's
scanned bytes is a hit, overlapping ones too. A hit belongs to the frame that
holds the last byte of its fragment. The anchor end of a hit is
``s + anchor offset + 4``. Hits are applied frame by frame in the order of the
flow's frames. Within a frame they are applied in order of anchor end, hits
with equal anchor end in ascending signature identifier and, within one
signature, descending fragment number. Descending order lets a fragment that
repeats an earlier one of the same signature (``A*A``) advance a state before
it renews it.

Because hits go frame by frame, a hit whose fragment starts in an earlier
frame is applied after every hit of that frame, even one whose anchor end is
later. Two such hits always overlap, since the earlier frame's hit ends in
that frame and the later one starts before it ends and ends after it, so
neither can advance a state that the other left.

Carried bytes
~~~~~~~~~~~~~

The parser keeps each flow's last 31 scanned bytes, or all of them while the
flow has fewer, and sends them ahead of the scanned bytes of the flow's next
frame. The scanner and the verifier see them as the first bytes of that frame,
so a fragment that started in an earlier frame is found in the frame that
holds its last byte. A fragment has at most 32 bytes and at least one of them
lies in the new frame, so 31 carried bytes are enough for every split,
including a fragment spread over several frames shorter than itself: the
carried bytes are always the flow's last 31, whichever frames they came from.

A fragment that lies wholly inside the carried bytes ended in an earlier frame
and was reported with it, so the verifier does not report it again. The
number of carried bytes is ``c = min(31, o)``, where o is the flow offset of
the frame's first scanned byte. The carry therefore starts empty whenever a
flow starts at offset 0: on a new flow in the slot, in a new session and so
after a table load. A receive reset of the lane keeps the carry. The carried
bytes are still the flow's own last bytes, and the flow of the frame that the
reset cut is flagged with LINK_LOSS. A frame with no scanned bytes sends no
carried bytes and leaves the carry as it was. One-frame flows have no carry.

The carried beats follow the marker, which waits for the flow lookup. In a
frame whose scanned bytes have all arrived by then, a small frame of a
continuing flow, they add up to 16 scan clocks (0.20 µs) to the parser and
scanner stage, whose budget of 0.20 µs such frames already exceed by 0.05 µs.
These frames therefore pass their deadline more often (doc/rates.rst gives
the late share per profile), and a frame that does is a late frame.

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
marker carries the flow offset of the frame's first carried byte (``o - c``)
and the stamp of that offset, and the chaining unit derives the stamp of every
hit offset from them, adding one where the offset crosses a 2^18 boundary
inside the frame. When the carry crosses a boundary the marker's stamp is one
less than the slot's.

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
reads, and because the sweep rule below keeps every stored stamp within 1,024
of H. Within a frame an anchor end is never before an earlier one, and a
fragment reaches at most 28 bytes past its anchor end and starts at most
32 bytes before it. A hit of the next frame starts at most 31 bytes before the
end of the earlier frame, where every end written by that frame lies.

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
  cleared, and each far entry of the flow is rewritten with stamp ``S0 - 3``
  and its other fields kept. An entry is far when ``S0 - E``, read as a signed
  11-bit number, is 3 or more. Entries written after the sweep started have
  stamps at or after S0 and are kept.

A far entry must stay far for every later hit, and a hit that starts in the
carried bytes of the frame after the sweep can have ``H = S0 - 1``. An entry
rewritten to S0 - 2 would then read as d = 1 and give a gap modulo 2^19 for
an end that lies hundreds of epochs back, so the rewrite goes one stamp
further.

A slot is not reused, and a live slot does not start another sweep, until both
chaining units have returned the sweep. Each lane has at most one sweep out.
When a live sweep returns, the flow tracker sets the flow's start stamp F to
``F + 509``. That is ``S0 - 3``, the oldest stamp that the sweep left, when the
sweep left at the frame end at which S - F reached 512, and an older stamp
when it waited for the lane's sweep out. A flow therefore never meets its own
start stamp again when its stamp wraps after 2,048 epochs.

A slot is swept once its stamp has advanced R times since its last sweep, with
a live sweep if a flow holds it and otherwise with a release sweep before the
slot is used again. R depends on the slot and the lane (0 to 3):

.. code-block:: text

   p = slot[7:2] ^ {slot[1:0], slot[9:8], 2'b00}
   R = 768 - 4 x p - lane                              (513 to 768)

The spread keeps slots that are used in turn from falling due together.
One-frame flows at minimum frames cycle through the 64 slots of one table and
way, which would otherwise send 64 release sweeps per lane within 64 frames.
Flows whose hashes share their four sets cycle through the 16 ways of those
sets, on every lane alike when the lanes carry the same traffic. The four
ways of a set lie 64 advances apart and the same slot of the four lanes one
apart. A live sweep is also started when S - F reaches 512.

A slot that falls due while its lane's sweep is out stays held until its
release sweep can leave, and a live sweep that finds the lane's sweep out
leaves at a later frame end of its flow. Either waits for a few sweeps at
most, and a sweep takes far less than one epoch, so every stored stamp stays
within about 772 of the slot's stamp, well inside the half range of 1,024 that
the comparisons need.

Stash
~~~~~

Each chaining unit has a stash of 512 sets of two ways for states whose
address holds a live entry of another signature of the flow. The set of a key
is ``sig[8:0] ^ {lane, slot[6:0]}``, and a way keeps the rest of the key (lane,
slot and sig[10:9]), the flow serial of its flow and the entry fields, 51 bits.
Each set also has a replacement bit. A hit whose word holds a live entry of
another signature takes the way of its key when that way belongs to its flow,
and otherwise inserts into a way that is empty or holds an entry of an older
flow of its own slot. When neither way is free in that sense, the hit goes to
the overflow engine, which also frees ways of other slots whose flows have
ended (see `Flow serials`_). A way is freed when its slot is released or when
a live sweep finds it belonging to another flow.

For one flow the set is a bijection of sig[8:0]. Every value of sig[8:0]
belongs to exactly two of the 1,024 signatures that a flow keeps in one unit,
because of the four groups that share group[6:0] two have the unit's parity.
Two ways per set therefore hold every state of one flow that its addresses
cannot, and a flow with all 2,048 signatures live needs no overflow entry
unless other flows hold ways of the same sets.

Flow serials
~~~~~~~~~~~~

A way or an overflow entry of another slot cannot be judged by rule 1,
because that slot's start stamp is not at hand. Without another test such an
entry would stay until its slot's next release sweep, up to 768 flows later,
and at minimum frames with hits on random signatures the stash would fill with
entries of ended flows within milliseconds. Each frame marker therefore
carries the flow serial, bits 2:0 of the flow's first stamp B, which stays the
same for the whole flow and changes with each new flow in the slot. The
parser computes it as ``S - offset[28:18]``, bits 2:0, with no storage.

Each chaining unit keeps the current serial of every lane and slot in the
three spare bits of its gap table words (4,096 entries of 36 bits, of which
the gap uses 33), written by every MARKER beat as it passes L1, where a marker
makes no gap table read. Ways and overflow entries store the serial of the
flow that wrote them. The overflow engine, which reads the serial table while
the pipeline holds, treats a way or entry of another slot as free when its
serial differs from the slot's current serial. An equal serial after a
multiple of eight new flows only keeps an ended flow's entry a while longer,
so the test can lose room but never a live state. The serial table starts
undefined at a session start, when every way and entry is empty.

Overflow table
~~~~~~~~~~~~~~

States that find their stash set full go to an overflow table in reserved
slots of the unit's SRAM. In each SRAM the 2,048 addresses
``{lane, 1016 + r, k}`` (r from 0 to 7, k from 0 to 255) are lane's overflow
region. It holds 1,024 entries of two words in 256 buckets of four. Bucket b
takes the eight words from ``{lane, 1016 + b[7:5], b[4:0], 000}`` on, and
entry i of the bucket takes the key word 2i and the state word 2i + 1.

=========== ======= ===============================================
Word        Bits    Field
=========== ======= ===============================================
key         35:24   zero
key         23:21   flow serial
key         20:10   signature
key         9:0     slot
state       35:0    an entry as at the key's address (progress, tag,
                    stamp, end)
=========== ======= ===============================================

The bucket of a key is ``b = sig[7:0] ^ slot[7:0] ^ {slot[9:8], sig[10:8], 000}``.
An entry holds the key when its key word names the slot and the signature and
its state belongs to the flow by rule 1 of `Reading an entry`_. An entry is
free for a new key when its progress is zero, when it names the same slot and
its state does not belong to the flow, or when it names another slot and its
flow serial differs from that slot's current one.

A hit uses the overflow table when its word holds a live entry of another
signature, its stash set holds no way of its key, and either the set has no
free way or the slot's overflow bit is set. The unit keeps one overflow bit
per lane and slot (4,096 bits). It is set when an entry of the slot is
inserted and cleared when a release sweep has cleared the slot's entries, so
a key whose slot bit is clear is not in the table. A key in the table stays
there for the life of its flow, because a way that frees later is taken only
by keys that are not in the table.

The overflow engine serves these hits one at a time. When such a hit reaches
C1, every stage from K to W3 holds until the engine has returned, because
the ops in K to L2 take their fixes from the writes that are still in C2 to
W3. The grant stops, and D1 to D3, which make no fix, drain into the queue. The hit reads its slot's overflow bit in C1 and then leaves C1 with the
engine's result, and the ops in L1 and L2 read their gap entries again before
the pipeline moves on, because the engine used the gap table's ports. The
engine reads the eight words of the bucket, finds the key or a free entry, applies the
chaining rule with the gap entries that it reads through the gap table while
the pipeline holds, writes the state word (and the key word of a new entry),
sets the slot's overflow bit, and returns the result as C2 would. Only the
engine reads or writes the overflow regions, and it issues the reads of its
next operation no earlier than three clocks after the last write of its
previous one, so the SRAM applies them in order and the overflow words never
enter the in-flight table. When the bucket holds
neither the key nor a free entry, the hit is lost and flags its flow with
cause STASH_FULL.

A key found in the table is moved into its stash set, so that a hot key costs
one engine operation and then runs at the pipeline's rate. The engine puts it
into a free way when the set has one. Otherwise it swaps it with the way that
the set's replacement bit names, moves that way's key into a free entry of its
own bucket and flips the bit, and it leaves the key in the table when that
bucket has no free entry. The stash write goes out through W1 as the result of
the held op, so the ops behind it take it through the usual fix-ins. A hit
that misses the stash and whose slot's overflow bit is set goes to the engine
as before. Only three or more hot keys of one stash set keep costing engine
operations, at most one per hit.

A sweep whose slot has its overflow bit set when the sweep's last stash
access passes C2 also passes the lane's overflow region through the engine,
reading the key words and the state words of the slot's entries and applying
the sweep's rule to them, at one word per eight chain clocks. The engine
finishes each entry (its read, and its write if the rule changes it) before
it serves a waiting hit. SWEEP_DONE follows the last write of the pass, and a
release sweep then clears the slot's overflow bit. The region takes 1,024 key reads,
about 91 µs. The session's clear writes the regions with the rest of the SRAM
and clears every overflow bit.

Chaining pipeline
~~~~~~~~~~~~~~~~~

The chaining unit (doc/chain.rst) reads its four lanes round robin into one
in-order pipeline and keeps every address whose write has not reached the SRAM
in an in-flight table. The figures that the rate and latency budgets rest on
are fixed here.

* The in-flight table and the in-order queue have 32 places each. The input
  stops while fewer than five table places or four queue places are free.
* Reads and writes go in runs. A write run starts when eight writes wait or
  the oldest has waited 16 clocks, and takes up to eight. The bus idles for
  one clock at each turn, from writes to reads and from reads to writes, so a
  round of eight reads and eight writes takes 18 clocks (88.9 %, 80.0 M
  accesses/s). A turn to writes that does not follow a read in the clock
  before issues its first write at once.
* A hit of a frame whose marker has ``fresh`` set (the frame started its
  flow) issues no read when its address is not in the in-flight table and no
  earlier hit of the frame has used the address.
  Its table entry starts ready with an empty word and marked blank. Every
  entry at the address belongs to an earlier flow of the slot, so rule 1 of
  `Reading an entry`_ would find it empty, but it must not stay in the SRAM
  unseen: a live sweep that takes the in-flight word would find nothing to
  clear, and the old entry would age past the range that the sweeps keep. A
  live sweep therefore writes back every word whose entry started blank, and
  a word that has left the table is read from the SRAM as usual. The unit keeps a bit per lane and group pair (256 per
  lane), cleared at such a marker and set by each hit of the frame.
* A live sweep issues a word access at most once per 24 chain clocks and a
  release sweep at most once per 8, behind a queue of eight sweeps. Each lane
  has at most one sweep out, so the queue holds four sweeps at most and a
  SWEEP beat never waits for room. A release
  sweep writes zero to each word of the slot without reading it. An address
  in flight takes the zero word as a change, and any other address takes a
  table entry that starts ready with the zero word and dirty, so that it is
  written.
* Stash sets and the overflow engine are described above. Stash set accesses
  of a sweep cost no SRAM access and are not paced.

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
``frame_marker_t``), then the frame's carried bytes and its scanned bytes as
DATA beats, packed two bytes a beat with no gap between the two, then an END
beat (payload a ``frame_end_t``). The marker's ``carry`` field gives the
number of carried bytes c, and its ``offset`` is the flow offset of the first
of them. ``serial`` is the flow serial (see `Flow serials`_), and ``fresh`` is
set when the frame started its flow. A frame with no scanned bytes sends no DATA beat. A frame that is not chained (``chained`` clear in its marker) is still
sent, with its DATA beats, so that the verifier can see it, and produces no
hits. SWEEP beats (payload a ``sweep_marker_t``) are sent between frames.

The anchor scanner passes every beat on in order. On DATA beats it sets
``cand[k]`` when the four scanned bytes that end with byte k of the beat have
a hash whose bitmap bit is set and whose bucket is in use, and puts the
bucket's first fragment index in ``cand_first<k>``. An anchor may span the
carried bytes and the frame's own bytes, but never two markers. On other beats
``cand`` is zero. The scanner ignores bit 12 of the bucket table and keeps
bits 11:0 only, because a set bitmap bit already implies that the bucket of
its hash bits 11:0 is in use.

Hit and chain input
~~~~~~~~~~~~~~~~~~~

A verifier lane sends, for each frame, the MARKER beat, one HIT beat per
confirmed hit in hit order, and the END beat. SWEEP beats pass in order. The
hit's ``start`` is the offset of the fragment's first byte from the frame's
first carried byte, and ``index`` numbers the frame's hits from 0. A fragment
that ends at or before byte c lies wholly in the carried bytes and is not
sent. When the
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
buffer of 2,048 bytes per lane as it is scanned. It decides the frame once both
chaining units have returned its DONE beat, or once its deadline has passed,
whichever comes first. The deadline is ``DEADLINE`` scan clocks after the
frame's last byte has been written (see the latency budget). ``DEADLINE`` is
8 bits wide and resets to 100.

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

Late frames
~~~~~~~~~~~

The deadline bounds the latency, not the scan. A frame whose deadline passes
before both DONE beats have arrived is a late frame, and it is counted in the
lane's late-frame counter unless it was dropped at the receive path. It is decided at the deadline on what is known
then. It is dropped for a bad FCS or length, or when its flow is already
blocked. Otherwise the lane's ``FLAG_POLICY`` bit decides, as for a frame
whose hits exceeded capacity:

* clear (pass): the frame is forwarded and the flow is not flagged. Lateness
  alone is then not a flag, so at the stated rate late frames raise none;
* set (block): the frame is dropped and the flow is flagged with cause LATE,
  so that no frame leaves before its scan has finished.

The late frame's record stays in the unit until both DONE beats have arrived,
and its hits are chained as for any frame. When its result arrives:

* with no MATCH and no flag cause, nothing more happens, and the flow stays
  unflagged;
* with a MATCH, the flow is flagged with LATE, the first match writes its
  event, and the flow is blocked from the next frame that is decided;
* with a flag cause in a DONE beat (a lost hit, a full stash), the flow is
  flagged with that cause as for any frame.

A late frame leaves the frame buffer at its deadline, and its record, which
holds no bytes, stays until its DONE beats arrive. A lane holds at most 32
frames that await a decision or transmission, and a frame that finds 32 is
not stored and is flagged with FRAME_BUFFER_FULL.

A later frame of the same flow waits for its own DONE beats, which follow
those of the late frame, so it is decided with the late result known unless
it is late as well. A late frame that holds a match has left, and the flow is
flagged so that its events and forwarded frames are not compared with the
model.

Flags
-----

A flow is flagged when one of its hits is lost or cannot be chained. The frame
in which that happens and every later frame of the flow are flagged frames.
Flagged frames are still scanned, and a match still blocks the flow.

=== ==================== ======================================================
Bit Cause                Raised when
=== ==================== ======================================================
0   QUEUE_OVERFLOW       a verifier candidate queue or router queue drops a
                         candidate or hit of the frame, the receive path
                         leaves bytes of the frame unscanned, or the frame
                         was dropped at the receive path (see
                         `Receive-path overload`_)
1   STASH_FULL           a state needs a stash entry and the stash is full
2   LATE                 a late frame was dropped under FLAG_POLICY, or its
                         result holds a MATCH
3   FLOW_TABLE_FULL      the frame gets no slot: none is free, or its
                         lookup is refused (`Flow table`_)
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

Receive-path overload
~~~~~~~~~~~~~~~~~~~~~

A lasting stall of a chaining unit or of the flow tracker ends in dropped
hits, flags and counts. No stall of the scan or chain side reaches the wire as
LINK_LOSS. A frame received with the link up goes uncounted only when the MAC
drops it whole (below).

The hit router keeps 4 of the 16 places of each lane FIFO for MARKER, END and
SWEEP beats, which are never dropped. A hit that finds 12 or more beats in its
FIFO is dropped, and its flow is flagged with QUEUE_OVERFLOW. The router holds
the verifier only when a stalled unit leaves no place for a control beat, and
the scan stream then stops behind it.

The parser takes a frame at its first beat only when no later beat of the
frame will have to wait. Otherwise the first beat waits, and once 32 beats
wait in the lane's receive FIFO the frame is dropped: none of its bytes are
stored, copied, scanned or sent, but its header is still read for its flow.
It counts in the lane's receive-drop counter (counter 99 + l) and not in its
frame counter. It then goes on as an empty frame marked dropped: it takes a
sequence number (see `Flow hash`_) and a lookup like any other frame, and in
a session the verdict unit flags it with QUEUE_OVERFLOW, so that its flow is
a flagged flow. A one-frame frame is the whole of its flow. A dropped frame
whose lookup is refused is flagged with FLOW_TABLE_FULL as well (see
`Flow table`_).

The empty frame waits in one place until the flow tracker has taken the
lookup of the frame before it. A frame that backs up while the place is still
taken is not dropped but waits at its first beat, and the receive FIFO then
fills beyond 32 beats (MAC document, Receive FIFO).

A frame whose bytes outgrow the parser's frame RAM is decided and counted like
any other, but none of its bytes are scanned, and a chained one flags its flow
with QUEUE_OVERFLOW. The receive FIFO overflows only while a dropped frame's
place is taken. A frame that the MAC then cuts counts as an FCS error, and a
chained one flags its flow with QUEUE_OVERFLOW. A frame that the MAC drops
whole, because its FIFO is full when the frame starts, is neither counted nor
flagged.

Every frame that reaches the parser therefore counts once, in the lane's frame
counter or its receive-drop counter, and LINK_LOSS is raised only for a frame
that a link or receive clock loss cut.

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
tx_clk          The reset lasts 16 clk25 cycles (640 ns). The transmit MACs
                and the read sides of their FIFOs are reset. Frames in the
                transmit FIFOs and the frame cut on the wire are lost and
                counted per lane. A frame counts as sent only once its last
                byte has left, so a cut in the last byte is a loss. The rest
                of a cut frame is dropped at the FIFO input at one word per
                scan clock, from the start of the reset to the frame's last
                word. Frames decided meanwhile wait in the frame buffers,
                which have room for them (`Queue sizes`_), and leave when the
                reset has ended and that rest has been dropped. For them the
                2 µs forwarding bound counts from the later of the two, as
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
   at the deadline flags the flow with LATE, blocks it at once and writes
   the event.
4. A FIN or RST marks the flow as closing, and later frames with its hash
   belong to it until it ends. The flow ends only when none of its frames
   awaits a DONE and it is not blocked, and `Flow life`_ gives the bound at
   which the flow tracker ends it. A blocked flow ignores the FIN.
5. Each chaining unit returns exactly one SWEEP_DONE for every SWEEP, even
   when it holds no entry of the slot. At most one sweep of a lane is
   outstanding. A return with no sweep outstanding, a second one from the
   same unit, or one of the wrong mode is a protocol error.
6. When a flow ends while its live sweep is outstanding, the slot becomes
   free but is neither reused nor release-swept until both units have
   returned the sweep, and F is not changed on that return. The point counted
   as the slot's last sweep is S0 - 3 after a live sweep and S0 after a
   release sweep.
7. The blocked and flagged bits of a slot are cleared when the slot is freed.

Resources
---------

Queue sizes
~~~~~~~~~~~

================== ======================== ============ ============
Queue              Place                    Before       After
================== ======================== ============ ============
receive FIFO       MAC, per port            512 words    64 words
frame RAM          parser, per lane         1,024 words  1,024 words
candidate queue    verifier, per lane       48           48
lane FIFO          router, per lane, unit   16 beats     16 beats
in-flight table    chaining unit            16           32
in-order queue     chaining unit            16           32
sweep queue        chaining unit            4, unpaced   8, one word
                                                         per 24 clocks
                                                         (live) or 8
                                                         (release), at
                                                         most one sweep
                                                         out per lane
result FIFO        chaining unit, per lane  16 beats     16 beats
frame records      verdict, per lane        32           32
frame buffer       verdict, per lane        4,096 bytes  2,048 bytes
event queue        host bus                 512          512
================== ======================== ============ ============

The receive FIFO only crosses from rx_clk to scan_clk. The parser lane reads
it at up to one word per scan clock into its frame RAM, which is the lane's
elastic store, so 64 words cover the read side's pauses many times over. The
frame buffer holds a frame from its first byte until its last word has
been handed to the MAC. It needs ``N + r (L + D + T)`` bytes: the longest
frame written (N = 1,536 bytes) and what arrives at r = 125 bytes/µs while
that frame waits for its verdict (L), for the transmit lag (D, the 0.50 µs
reserve) and for the end of a transmit reset (T, the 640 ns reset and 80 ns
for its end to reach the MAC's writer side). At the default deadline that is
1,536 + 125 x (1.25 + 0.50 + 0.72) = 1,845 bytes. The 2,048 bytes keep every
frame through a transmit reset up to a deadline of 230 clocks (2.88 µs),
beyond the 140 clocks (1.75 µs) that the 2 µs bound allows, and the largest
deadline of 255 clocks (3.19 µs) only without a reset. The verdict unit
document (Frame buffer) gives the cases. The report
queue crosses into host_clk, where the host bus takes a report every four host
clocks (12.5 M/s), against at most 2 x 1.488 M flagged frames a second from
one verdict unit.

Block RAMs
~~~~~~~~~~

The carry needs 2,048 slots of 31 bytes per parser, 507,904 bits, in 28 cells
of 2,048 x 9 (252 bits a slot). The room comes from memories that were larger
than their use.

=========================== ======= ====== ============================================
Unit                        Before  After  Change
=========================== ======= ====== ============================================
MAC (4)                     4       0      receive FIFO of 64 words in LUT RAM
Header parser (2)           34      90     carry, 28 per parser
Anchor scanner (4)          32      28     bucket words of 12 bits, 3 cells each
Fragment verifier (2)       56      56
Hit router                  0       0
Chaining unit (2)           22      22     stash of 512 sets in the same 3 cells each,
                                           flow serials in the gap table's spare bits
Verdict unit (2)            10      6      frame buffers of 2,048 bytes; the flow
                                           records keep their cell
Host bus                    6       4      sticky bits and counters in LUT RAM
Total                       164     206    of 208
=========================== ======= ====== ============================================

The candidates that were weighed and not taken are a gap table shared by the
two chaining units through its two ports, which would put a block RAM read
across the die inside the pipeline's L1 to L2 step, and narrower verifier
metadata, which would need 8 of its 53 bits moved into the chaining units'
tables at a cost of the same cells there.

LUTs
~~~~

Before is the synthesis of the whole design at commit 5587bf1 and after that
of commit 31c324e, which has every change of this revision except the
overflow engine. LUTs are counted as LUT4 plus two per CCU2C and LUT RAM cells
(DPR16X4) apart. A DPR16X4 takes three slices, six LUT4 places, when it is
packed.

=========================== ============== ========= ============== ========= ==========================================
Unit                        Before, LUTs   DPR16X4   After, LUTs    DPR16X4   Change
=========================== ============== ========= ============== ========= ==========================================
MAC (4)                     2,819          60        2,842          156       receive FIFO in LUT RAM
Header parser (2)           10,699         92        14,431         92        carry window and beats, marker fields,
                                                                              reserved slots
Anchor scanner (4)          1,507          128       1,463          136       12-bit bucket words
Fragment verifier (2)       11,001         560       10,939         524       carry limit on hits, smaller queue
Hit router                  1,753          496       3,272          344       flop buffers at both sides
Chaining unit (2)           9,639          344       13,931         618       32-place table and queue, read skip bits,
                                                                              512-set stash, serials, paced sweeps,
                                                                              an extra stage for timing
Verdict unit (2)            4,629          212       6,292          280       late frames and records, late counts
Host bus                    4,094          58        4,845          186       sticky bits and counters in LUT RAM, late
                                                                              counters, SPI in its own clock
Top level                   219            0         134            0
Total                       46,360         1,950     58,149         2,336
=========================== ============== ========= ============== ========= ==========================================

The change costs 11,800 LUTs against the 2,300 estimated when it was
reviewed, most of it in the parser's carry window (about 1,000 per lane), the
chaining unit's larger table and the stages added to keep it at 120 MHz, and
the verdict unit's late records. The LUTs now exceed the customer's 52,700 by
5,449, and with every DPR16X4 counted as six LUT4 the design takes 72,165 of
the device's 83,640 LUT4 places before the overflow engine.

SRAM accesses
~~~~~~~~~~~~~

Per SRAM at the stated rate (27.8 M hits/s), counting every hit as if it
missed the in-flight table, which only the bypass improves on. The bus idles
one clock at each turn, so a round of eight reads and eight writes takes 18
clocks and the bus offers 16 / 18 x 90 M = 80.0 M accesses/s. Before the
revision it idled once a round, 16 / 17 x 90 M = 84.7 M accesses/s. Each
column's shares are of its own figure.

================================= ================ ================
Access                            Before, M/s      After, M/s
================================= ================ ================
hit reads, one-frame flows        27.8             0 (read skip)
hit reads, continuing flows       27.8             27.8
hit writes                        27.8             27.8
sweeps, minimum-frame churn       3.97             2.41 (release
                                                   sweeps write only)
overflow engine, 0.3 % of hits    not built        0.8
Sum, one-frame flows              59.6 (70 %)      31.0 (39 %)
Sum, continuing flows             55.6 (66 %)      56.4 (70 %)
================================= ================ ================

Before the revision a slot was swept after 768 advances, 4 x 1.488 M / 768 =
7,752 sweeps a second in each unit at minimum-frame churn, of 256 words each,
read and written. The release points R = 768 - 4p - lane (513 to 768, see
`Sweeps`_) sweep each of the 64 slots that the churn of a lane cycles through
once per 64 R of its frames, 1.488 M x mean(1 / R) = 2,355 sweeps a second per
lane on average (2,349 to 2,361 by lane), 4 x 2,355 = 9,420 a second in each
unit. A release sweep writes its 256 words without reading them, 9,420 x 256 =
2.41 M writes/s, and 4.82 M accesses/s if it read them too. The 0.3 % of hits
for the overflow engine is the share of a table of 4,096 flows with 24 live
signatures each (see the Overflow table estimate in doc/rates.rst), each
engine operation reading eight words and writing one or two. While the engine
works the pipeline holds for 29 clocks on an idle bus, 2.7 % of the unit's
clocks at that share. At minimum-frame churn the engine also frees the ways of
ended flows by their serials, which costs it no SRAM access, and a slot's
overflow region pass at its sweep happens only when the slot's overflow bit is
set.

.. include:: rates.rst
