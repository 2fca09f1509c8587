Chaining unit
=============

Each of the two chaining units applies the chaining rule to the hits that the
hit router sends it, keeps the partial-match entries of its half of the key
space in one external 1M x 36 NoBL SRAM, and returns match, frame-done and
sweep-done results per lane. The unit runs on chain_clk (90 MHz). It reads its
four lane streams round robin into one in-order pipeline. An in-flight table
holds every SRAM address whose write has not yet reached the SRAM, and a hit on
such an address takes its state from the table or from the op ahead of it
instead of the SRAM. Reads and writes go to the SRAM in runs that a scheduler
forms. The module is ``gw_chain``. Its parts are the in-flight table and
scheduler (``gw_chain_table``, with its read and write queues in
``gw_chain_index_queue``), the gap table with the flow serials
(``gw_chain_gap``, built from ``gw_chain_gap_ram``), the SRAM port
(``gw_sram_port``) and the overflow engine (``gw_chain_overflow``).

Ports
-----

======================= ====== ===========================================================
Port                    Dir    Use
======================= ====== ===========================================================
clk, rst                in     chain_clk and its reset, asserted asynchronously
tw_valid, tw            in     table writes; gap table (id 5) words are taken every beat
in_valid, in_beat       in     per lane: MARKER, HIT, END and SWEEP beats
in_ready                out    per lane; high in the cycle a beat is taken
out_valid, out_beat     out    per lane: MATCH, DONE and SWEEP_DONE beats
out_ready               in     per lane
clear_req               in     level, held for a session; a rise starts a clear
clear_done              out    high from the end of the clear while clear_req stays high
stat_strobe             out    one-cycle strobes, bits 0 to 7: hit, SRAM read, SRAM
                               write, bypass, stash insert, stash full, sweep done, idle
sram_*                  out/io clock, address, data, CE_N, ADV/LD, WE_N and OE_N
======================= ====== ===========================================================

Parameters are ``UNIT``, ``CLEAR_ADDRESSES`` (2^20, shortened in simulation),
``IO_CELLS`` (1 for the I/O cells, 0 for plain registers in the out-of-context
run), ``TABLE_LOG2`` and ``QUEUE_LOG2`` (5, for 32 in-flight entries and 32
queued ops), ``BATCH`` (8) and ``BATCH_WAIT`` (16 cycles).

Beats are taken only while ``clear_done`` is high. A lane is not read while its
result FIFO (16 beats) could not hold a result for every beat of the lane still
in the unit, so a stalled ``out_ready`` holds only its own lane. The idle strobe
is high in a cycle when no op, sweep or table entry is left in the unit.

Pipeline
--------

Every op passes the stages below in order, one stage per cycle. An op is a
frame marker, a hit, a frame end, or one access of a sweep (a word or a stash
set). Markers of frames that are not chained stop in D1.

====== ================================================================================
Stage  Work
====== ================================================================================
A      round robin over the four lanes and the sweep engine, one beat or access a cycle
D1     MARKER beats set the lane context, SWEEP beats join the sweep queue, hits get
       s mod 2^19, t, the address ``{lane, slot, sig[10:3]}`` and the stash set; the
       address is compared with the in-flight table
D2     stamps H and stamp(t) from the marker's stamp and the 2^18 crossings; in-flight
       table hit or allocation; the read-skip word is read
D3     the read-skip bit is tested and set, and a new entry marked blank or queued for
       its read; the op joins the queue
Q      the queue head leaves once its word has arrived; the stash set is read
K      the in-flight word is read
R      block RAM output and word registered; writes of W1 to W3 fixed in
L1     the op's state is predicted from its word and stash set; gap table addresses;
       a marker reads the gap table word of its lane and slot
L2     gap table output registered; writes of W1 and W2 fixed in; state of the same
       key taken from C2, W1 or W2; distance s - e and stamp difference; the
       slot's overflow bit read
C1     where the state is and where the new state goes; gap compares registered;
       sweep writes; a marker writes its flow serial; a hit or a sweep's last
       stash access may go to the overflow engine, which holds K to W3
C2     the chaining rule as a select of the C1 registers, results
W1     in-flight word write, stash write, result push, release of the table entry
W2, W3 copies of the writes for the fixes
====== ================================================================================

An op waits at the queue head while the op one stage ahead (in K) uses its
table entry or stash set, and while the op two stages ahead (in R) does so for
another key. A key is an address, a signature and a start stamp, so the state
of a key passes from hit to hit only within one flow. A hit on its own key can
therefore follow two stages behind and takes the state that C2 computes, and
every other op that shares an entry or a set is at least three stages behind.
Back-to-back hits on one key run at one per two cycles (45 M hits/s). A hit
also waits while a marker is in R, because the marker's serial write takes gap
port A in the cycle that the hit would read it. The head's kind, entry, set,
signature and start stamp are kept in a register beside the queue's LUT RAM,
loaded a cycle ahead from a second copy, so that the wait does not begin with
a LUT RAM read.

The reads of the word and the set miss the writes of the ops up to seven stages
ahead. Each write is fixed in at one place, so that the data that reach C1 are
current.

========= ============================= ==========================================
Distance  Write of the op ahead         Taken from
========= ============================= ==========================================
2         state of the same key         C2 output, into the C1 registers
3         word, set, state of same key  W1, in L2
4         word, set, state of same key  W2, in L2
5         word and set                  W1, in R
6         word and set                  W2, in R
7         set                           W3, in R
========= ============================= ==========================================

Gap table
---------

The gap table holds 4,096 words of 36 bits. Bits 32:0 of word c are the gap
entry c (min, max, unbounded), which the host writes as two words per entry.
Bits 35:33 of word ``{lane, slot}`` are the flow serial of that lane and slot.

A host write reads the word on port B and writes the merged word on port A
from a register one cycle later, with a two-deep forward for writes to the
same word in the next two cycles. The merge keeps the serial bits. Only the
top column (bits 35:27) is merged: the low host word fills the three low
columns whole, and the high word writes the top column alone. Tables are
loaded outside a session, so the pipeline does not read the table while it
changes.

In a session, port B reads entry c + 1, the gap g_(j+1) before fragment
j + 1. Port A reads the gap after the progress p of the state that the hit
will use, g_p at entry c - j + p, with p taken from the predicted state three
stages before the rule. When p = j + 1 that gap is on port B, and port A reads
g_j instead, whose unbounded flag renew needs. When p = j, g_p is g_j itself.
Renew and restart judge the state by g_p, and every hit passes g_p on
with its state to the hits of the same key behind it: the g_(j+1) of port B
when the rule changed the state, and otherwise the g_p it had. A state that
comes from C2, W1 or W2 brings that gap along, and port A then reads g_j. The
table is read in L1 and its output is registered at the end of L2, because
the block RAM data arrive too late in the cycle for a compare.

A chained marker reads the word of its lane and slot on port B in L1, where it
makes no gap read, and two cycles later writes the column that holds bits
35:27 on port A with its serial and the gap bits it read. The gap bits do not
change in a session, so nothing is forwarded to these writes. The hit two
stages behind a marker waits at the queue head for a cycle, which costs a
cycle per frame that has hits. The serials are undefined at a session start,
when every stash way is empty.

The table uses eight DP16KD cells in the 2,048 x 9 mode, placed by hand as two
rows of 2,048 words and four 9-bit columns, because Yosys gives each read port
of an inferred memory its own copy.

Chaining rule and entries
-------------------------

C1 and C2 apply the rule of the specification (advance, renew, restart) with
the stamp arithmetic of "Reading an entry". A changed state is written back,
an unchanged one is not. A hit whose fragment completes its signature returns
a MATCH and leaves the entry at p = n - 1 (see Decisions).

Stash
-----

The stash has 512 sets of two ways and a replacement bit, 103 bits a set, in
three DP16KD cells of 512 x 36. The set of a key is
``sig[8:0] ^ {lane, slot[6:0]}``.

========= ======= ======================================================
Bits      Field   Use
========= ======= ======================================================
102       replace the way that a key moved out of the overflow table
                  takes when the set has no free way
101:51    way 1   as way 0
50:49     lane    key above the set index
48:39     slot
38:37     sig     bits 10:9 of the signature
36:34     serial  flow serial of the flow that wrote the way
33:30     p       progress, zero for an empty way
29:19     stamp   as in an SRAM entry
18:0      end
========= ======= ======================================================

A hit uses the stash when its word holds a live entry of another signature of
its flow. It takes the way of its key if that way belongs to its flow, and
otherwise inserts into the first way that is empty or holds an entry of an
older flow of its own slot. When neither way is free, or the slot's overflow
bit is set, the hit goes to the overflow engine. For one flow the set is a
bijection of sig[8:0], so the two ways of a set hold every state of one flow
that its words cannot, and a set fills only with ways of other flows.

In-flight table and scheduler
-----------------------------

The in-flight table has 32 entries, each with the address, the word, and the
flags ready (word at hand), dirty, queued, referenced and blank. A hit whose
address is in the table takes that entry and issues no read. A new address
takes a free entry and, a cycle later, joins the read queue, unless the entry
is blank: it is then ready with a zero word and issues no read (see Read skip
and Sweeps). The word changed in W1 marks the entry dirty and joins the write
queue once, so that a write always takes the newest word. Each op carries a
tag, and an entry stays referenced until the newest op that looked it up has
left W1. The address compare is made in D1, a cycle ahead of the allocation,
and an entry taken in that cycle is compared with the address it was given
instead. The entry for an allocation is the lowest or the highest free entry
of the cycle before, whichever the previous allocation did not take. An entry is
freed when it is ready, clean, not queued, not referenced, not looked up in
the same cycle, and three cycles have passed since its last write was issued.
The beats stop while fewer than five entries or four queue places are free,
which covers the beats in D1 and D2 and the counts that are a cycle old, and
leaves two free entries before every allocation. An op takes its queue place
in this count as it enters D3. The word that K reads, the returned one, the
written one or zero, is chosen while the op is at the queue head.

The read and write queues keep their heads in registers, with the SRAM
addresses of both heads read from a LUT RAM copy as the heads are loaded. The
scheduler issues reads while any wait, in runs of up to eight while writes
are due, and turns to writes when eight writes wait or no write has been
issued for 16 cycles while one waited. Writes then go in runs of up to eight
while reads wait, and go on while no read waits. The bus idles for one cycle
at each turn, which the bus hand-over needs (see SRAM port). A turn to writes
in the cycle after a read issues nothing, and the cycle that turns back to
reads issues nothing either. A round of eight reads and eight writes
therefore takes 18 cycles, 88.9 % of the bus, or 80.0 M accesses/s.

Read skip
---------

A hit of a frame whose marker has ``fresh`` set issues no read when its
address is not in the in-flight table and no earlier hit of the frame has used
the address. Every entry at such an address belongs to an older flow of the
slot and would read as empty, so the table entry starts blank. The unit keeps
a bit per lane and group pair (sig[10:3]), 1,024 in all, as 64 LUT RAM words
of 16 bits with a valid flop each. A fresh chained marker clears the valid
flops of its lane, and every chained hit sets its bit. D2 reads the word, and
D3 tests and sets the bit or clears the lane, with the op in D3 forwarded to
the read in D2. The table takes the result a cycle after the allocation.

Sweeps
------

A SWEEP beat joins an eight-entry sweep queue and the lane goes on. The flow
trackers keep at most one sweep of a lane out, so the queue holds four at
most and a SWEEP beat never waits for room, although the grant still checks
it. The sweep engine takes a turn in the round robin and issues 256 word
accesses (``{lane, slot, k}``), at most one per 24 cycles for a live sweep and
one per 8 for a release sweep, which only writes, and then 512 stash-set
accesses without a pause. Both kinds pass the pipeline and the in-flight table
like hits. The words of a live sweep therefore span at least 255 x 24 cycles
and those of a release sweep 255 x 8, and a sweep takes at least 6,632 cycles
(73.7 µs) or 2,552 cycles (28.4 µs).

A release sweep writes zero to every word of the slot without reading it. A
word in flight takes the zero word as a change, and any other word takes a
blank table entry. It also clears the slot's stash ways. A live sweep reads
each word, keeps an entry whose stamp is at or after S0, clears an entry of
another flow (rule 1 with H = S0), and rewrites a far entry (S0 - E, read as a
signed 11-bit number, is 3 or more) with stamp S0 - 3. A live sweep also
writes back a word whose table entry started blank, because the SRAM can still
hold an older flow's entry there that the in-flight word does not show. Its
stash accesses do the same to the slot's ways. The last stash access returns
SWEEP_DONE, unless the slot's overflow bit is set or another sweep waits in
the overflow engine, which then returns it (see Overflow engine). Hits that
follow the SWEEP beat overtake the sweep's accesses, so SWEEP_DONE can follow
the DONE beats of later frames.

Clear
-----

clear_done falls when clear_req is low. When clear_req is high and clear_done
low, the unit stops taking beats, lets every op and sweep in it finish, writes
zero to all ``CLEAR_ADDRESSES`` addresses, to the 512 stash sets and to the
1,024 words of overflow bits, waits 16 cycles for the last write to reach the
SRAM and raises clear_done. The clear therefore takes at least 1,024 cycles
even when ``CLEAR_ADDRESSES`` is shortened in simulation. A full clear
takes 2^20 cycles (11.65 ms). The read-skip bits and the flow serials are not
cleared: a fresh marker clears its lane's bits before a hit uses them, and a
serial only matters once its slot's marker has written it.

Overflow engine
---------------

The overflow engine (``gw_chain_overflow``) keeps the states that find no
room in their stash set in the lane's overflow region of the SRAM, 256 buckets
of four entries of two words from ``{lane, 1016 + b[7:5], b[4:0], 000}``, as
the specification lays out. It serves one hit at a time and passes the region
for sweeps between hits.

A hit goes to the engine when its word holds a live entry of another signature
of its flow, its set holds no way of its key, and either the set has no free
way or the slot's overflow bit is set. The request is formed in C1, and from
that cycle every stage from K to W3 holds until the engine returns. A held
stage keeps its registers and makes none of its writes (in-flight word, stash
set, result push, table release, serial write), so the writes of the ops ahead
stay at the distances at which the fixes of the ops behind take them. D1 to D3
go on into the queue behind the stopped grant. The queue head does not leave
during a hold or in the cycle after it, because its wait was worked out for
stages that move, and the stash read and K's choice of in-flight word copy are
held with K. The engine reads gap port B while both ports go on reading for
the op in L1, so the gap words of the op in L2 are kept from the first cycle
of the hold and go into C1 in place of the block RAM output when it ends. The
op in L1 reads its words again in the last cycle of the hold.

=========== ======= ==================================================================
Step        Cycles  Work
=========== ======= ==================================================================
read        8       the eight words of the bucket, from three cycles after the
                    engine's last write and a cycle after any write
wait        6       the read latency
serial      5       port B reads the current serial of the slot named by each key word
pick        1       the entry that holds the key, or else the first free entry
move        20      only for a found key whose set has no free way: read, wait,
                    serial and pick again for the bucket of the key in the way that
                    the replacement bit names
gap         3       port B reads g_p (g_j when p = j + 1) and g_(j+1), as L1 does
rule        2       the chaining rule, split as in C1 and C2
write       3       key word of a new entry, then state word, if the state changed
                    and the key stays; or the moved-out key's two words, then zero
                    over the moved key's state word; the overflow bit of the slot
                    whose entry is written is set
return      1       the held op enters C2 with the state and the rule's inputs
=========== ======= ==================================================================

A hit on an idle bus holds the pipeline for 29 cycles (0.32 µs), or 49 when a
key is moved out of its way. An entry holds the key when its key word names
the slot and the signature and its state belongs to the flow by rule 1. An
entry is free when its progress is zero, when it names the slot and its state
does not belong to the flow, or when it names another slot and its serial
differs from that slot's current serial. A state that changes and finds
neither is lost, and the frame's DONE carries cause bit 1 (STASH_FULL).

A key found in the table is moved into its stash set, whether or not the hit
changes it. It takes the free way when the set has one, which happens when
the slot's overflow bit sent the hit to the engine. Otherwise it takes the way
that the set's replacement bit names, and the key there moves into a free
entry of its own bucket in its own lane's region, which sets its slot's
overflow bit, and the replacement bit flips. That key's flow start is not at
hand, so an entry of its own slot counts as free for it when its serial
differs from the key's. When that key's bucket has no free entry, the found
key stays in the table. A moved key's entry is written empty.

The held op enters C2 with the engine's state and the rule's inputs in place
of its own, so C2 applies the rule as for a stash hit. For a moved key it
names the target way as free, so that W1 writes the way with the key's state,
changed or not, and the flipped replacement bit, and the ops behind take the
write through their usual fixes. A hit of the same key two stages behind
takes the moved state from C2. A key that stays in the table makes no write
in C2 and passes no state on, so the hits of the same key behind it go to the
engine too. The engine applies the rule itself as well, for the state word it
writes before it returns.

The engine issues its SRAM accesses ahead of the scheduler, which issues
nothing while the engine has the bus, in the cycle after each engine access
and in the cycle before the engine's writes, so that a read and a write are
never issued in consecutive cycles.
Its reads come three cycles or more after its own last write, so the SRAM
applies them in order and no overflow word enters the in-flight table. The
4,096 overflow bits are a 1,024 x 4 LUT RAM. The pipeline reads the bit of
the op in L2 into C1 while the engine is idle, and the engine uses the same
read port for its read-modify-write of a bit while it holds.

A sweep's last stash access reads its slot's bit as a hit does. When the bit
is set, or a sweep still waits in the engine, the access joins the engine's
queue of four sweeps and returns no SWEEP_DONE from C2. For a sweep whose bit
was set the engine reads the key word of each of the region's 1,024 entries
and, for a key of the swept slot, its state word, one SRAM word per eight
cycles, and writes the state word when the sweep's rule changes it: a release
clears it, and a live sweep clears an entry of another flow and brings a far
entry to S0 - 3. It finishes each entry before it serves a hit, and a hit that
reaches C1 meanwhile holds the pipeline until the entry is done. The engine
then holds the pipeline for two cycles, pushes SWEEP_DONE into the lane's
result FIFO and, for a release, clears the slot's bit. A sweep that waited
behind a pass only has its SWEEP_DONE pushed, so SWEEP_DONE beats keep their
order. A pass takes at least 8,192 cycles (91 µs), the SWEEP beat keeps its
result place until its SWEEP_DONE is pushed, and a sweep that finds the queue
full holds the pipeline in C1 until there is room.

The engine does not free the stash ways of other slots' ended flows, which
the specification gives it, so a way of another slot stays until that slot's
sweep.

====================== ======== ===============================================================
Signal                 Dir      Use
====================== ======== ===============================================================
engine_request         to       C1 holds a hit that goes to the engine
scan_request           to       C1 holds a sweep's last stash access that goes to the engine
engine_hold            from     holds K to W3 and stops the grant and the queue head
engine_gap_read        from     reads gap table word engine_gap_entry on port B in place of
engine_gap_entry                the op in L1
engine_return          from     the held op enters C2 with the engine's state and rule inputs
engine_promote         from     the key moves into way engine_promote_way of its set, and the
engine_promote_way              replacement bit flips with engine_flip
engine_match           from     the op returns a MATCH
engine_lost            from     the op's frame gets STASH_FULL
engine_sweep_done      from     pushes SWEEP_DONE of engine_sweep_lane and engine_sweep_slot,
                                only while the engine holds
engine_pause           from     the scheduler issues nothing
====================== ======== ===============================================================

SRAM port
---------

The SRAM clock leaves through an ODDRX1F with D0 = 1 and D1 = 0, so it rises
with chain_clk. Address, CE_N, WE_N, OE_N and write data leave through
ODDRX1F cells that take the previous value on D0 and the new one on D1, so each
pin changes at the falling edge of chain_clk and is centred on the SRAM's
rising edge. The data bus is a tristate with its enable registered on the
falling edge. Read data are taken by the rising-edge register of an IDDRX1F.
ADV/LD is held low and OE_N is held low after reset.

A command issued by the scheduler in cycle c is registered at edge c + 1, the
ODDRX1F takes it at c + 2 and the pins change at c + 2.5, so the SRAM registers
it at its edge c + 3. The SRAM drives read data from its next edge (c + 4) to
the one after (c + 5). The IDDRX1F takes them at edge c + 5 and passes them to
the fabric at edge c + 6, so a read returns six cycles after its issue. Write
data of a write issued in c are on the pins from c + 4.5 to c + 5.5 and are
taken by the SRAM at its edge c + 5.

The timing budget of these paths and of the bus hand-over, with every assumed
figure of the SRAM, the I/O cells and the board, is kept in the rates document
(External interface timing, SRAM). Under those figures both turns of the bus
need an idle cycle, so neither the scheduler nor the overflow engine issues a
write in the cycle after a read or a read in the cycle after a write.

The half-cycle paths to the falling-edge registers hold no logic. The read
timing through the I/O cells is not analysed by nextpnr and rests on the
figures of the rates document.

Decisions
---------

These were taken where the specification was silent or could not be built as
written, or where the pipeline model forced them.

* The progress field has four bits but a 16-fragment signature reaches p = 16,
  and a fragment-0 hit cannot tell p = n from p < n without n. A completing hit
  therefore returns MATCH and leaves its entry at p = n - 1. The flow is blocked
  from its first match, so events and forwarded frames do not change, but a
  signature can return further MATCH beats in the same flow.
* Renew and restart read the gap after the state's progress, which is not
  known until the state is. Port A takes that entry from the predicted state
  for every hit, so that the state a hit passes on carries its own next gap,
  and forwarded states bring it along.
* A state passes from hit to hit only for the same address, signature and start
  stamp; a new flow in the slot must see the older flow's entry as empty.
* Ops that share a table entry or stash set are spaced by the queue-head wait,
  which the specification does not list as a stall. It stops no lane.
* A clear waits for the sweeps already taken and stops only the lanes; before
  this, a session restart during a sweep deadlocked.
* Sweeps run behind later hits, and SWEEP_DONE is not ordered with DONE beats.
* A live sweep keeps entries stamped at or after S0, which can fail rule 1 with
  H = S0 when the flow passed an epoch while the sweep waited in its queue.
* The stash is two-way set associative, so it is full for a key when its set
  is full.
* The unit takes table writes at any time, but a write during a session can
  disturb gap reads, and one in the cycle of a marker's serial write takes its
  place; tables are loaded outside sessions.
* Markers of chained frames pass the pipeline to write their serials, and take
  a queue place and a pipeline cycle each. A marker of a frame that is not
  chained writes none, because its slot field names no flow of the lane.
* A gap table column of 9 bits holds six gap bits beside the three serial bits,
  so a serial write reads the word and writes the column back, and the hit two
  stages behind the marker waits a cycle.
* An idle lane leaves its last beat in D1, and the table compares that beat's
  address every cycle. An entry is now held only by a lookup in the same cycle.
  Before, an END beat stood for an address of its slot, whose entry then stayed
  in the table while the lane was idle and kept a clear from starting.
* The write run's wait counts the cycles since the last write was issued while
  writes wait, as the queueing model of the rates document does, rather than
  the age of the oldest write.
* Every op passes D3 before the queue, and a read joins the read queue a cycle
  after its allocation, so that the table lookup ends at registers. Every op
  takes a cycle longer from its grant to its result than before.
* The held op leaves C1 with the engine's state and the rule's inputs, so
  that C2 applies the rule, and the engine also applies it for its own state
  word. A key that stays in the table passes no state on, so a hit of the same
  key behind it goes to the engine as well.
* A key moved out of its way into the table is tested for free entries of its
  own slot by flow serial, because its flow's start stamp is not at hand.
* D1 to D3 are not held. They drain into the queue behind the stopped grant,
  within the places that the grant keeps free, and only K to W3 hold.
* The overflow bit of the op entering C1 is read in L2 from a LUT RAM of
  1,024 words of four bits, whose one read port the engine also uses while it
  holds.
* A live sweep writes back a word whose table entry started blank, as the
  overflow model requires. The specification marks such an entry dirty from
  its allocation instead, which would need a second input to the write queue.
* A sweep whose SWEEP_DONE would pass one still in the engine waits in the
  engine's queue, so that each lane's SWEEP_DONE beats keep their order.
* The freeing of other slots' stash ways by flow serial is not built.

Resources and timing
--------------------

Figures are from Yosys (read_slang, synth_ecp5) and nextpnr-ecp5 out of context
(--85k, CABGA554, speed 8) on ``gw_chain`` with plain registers in place of the
I/O cells, against 120 MHz. The target is a third above chain_clk, because the
placement of the whole device takes about that much back. LUT4 totals count a
CCU2C as two and a DPR16X4 as six, as nextpnr does. Before is the unit of
commit 1f99d0e placed again with the same tools.

=================== =============== ================== ================= ==========================
Figure              Before          After              Overflow engine   Target
=================== =============== ================== ================= ==========================
LUT4, total         6,216           9,530              11,923            4,680 (5,200 less 10%)
of which logic      4,378           6,812              8,455
of which carry      806 (403 CCU2C) 864 (432 CCU2C)    1,158 (579 CCU2C)
of which RAM        1,032           1,854              2,310
DPR16X4             172             309                385
flip-flops          5,337           6,608              7,515
DP16KD              11              11                 11                11
Fmax, seeds 1 to 3  133.4, 133.5,   127.9, 127.2,      104.0, 103.6,     120 MHz
                    122.4 MHz       125.9 MHz          106.4 MHz
Fmax, seeds 4 to 6                  122.2, 127.5,                        120 MHz
                                    126.1 MHz
=================== =============== ================== ================= ==========================

The block RAMs are eight for the gap table and three for the stash (512 x 103
in 512 x 36 cells). The LUT RAM holds the op queue and its head fields (32
places), the four result FIFOs, the in-flight words, addresses and entry
queues, the read-skip words, the overflow bits and the engine's sweep queue. The unit takes about twice its old LUT
target. Against the resource table of the specification, the revision adds
about 2,490 LUT4 a unit in logic and carry where the table allows 1,280, so two
units come out about 2,400 LUT4 over its estimate of 12,200, and the LUT RAM
grows from 172 to 309 DPR16X4 a unit. Most of the growth is the doubled table
and queue, whose compares, flags and LUT RAM muxes scale with their size, and
the logic that works out the head's wait a cycle ahead.

Without the overflow engine each of six placer seeds met 120 MHz, from
122.2 MHz to 127.9 MHz. The worst paths of the six runs took 7.8 ns to 8.2 ns
and lay in different places: the next head's wait from the second copy of the
head fields, the entry tests in R, the sweep engine's window flag, the release of a table
entry in W1, the C1 target way into the sweep plan, and the gap table load
merge (4.3 ns of which is the block RAM output).

The lookup that allocates a table entry in D2 ends at registers: the op passes
D3 before the queue, the read joins its queue a cycle later, and the read-skip
test waits for D3. The allocation takes the lowest or highest free entry of
the cycle before, so no search of the free entries follows the lookup. The
queue head's wait, its word's readiness and the word K will read are each
worked out a cycle ahead for every head the queue can have then, and the pop
only picks one. The read and write queues keep their heads in registers, and
each half of the in-flight table compares its own copy of the D1 address.

The overflow engine adds 2,241 LUT4 and 870 flip-flops and takes the unit
below 120 MHz, to 101.8 MHz on seed 1, which is still above chain_clk. Its
worst path (9.8 ns, 8.0 ns of it routing) runs from the engine's phase
register through the scheduler's pause, the write pop and the release of an
in-flight entry. The pause is decoded from the phase and the engine's bus
checks in the cycle of its use, and the hold of K to W3 is formed from the
C1 registers in the cycle that it stops them, so both reach wide enables
through long routes. Registering the pause a cycle ahead of the engine's
accesses, and forming the engine request in L2, are the changes that the next
timing step needs.

The overflow engine column is the unit as it stands, with every state's next
gap read on port A, the idle cycle at both turns of the bus and the overflow
bits' read port chosen from registers. The last of these took the engine's
phase decode and its scan queue's LUT RAM out of the pipeline's read of the
overflow bit, a path of 9.8 ns to 10.2 ns once the other two were in. Seed 1
then gives 104.0 MHz, and its worst path (9.6 ns) runs from the engine's phase
through the scheduler's pause and read pop to the read queue's next head and
the SRAM address that it reads.

Seed 1 of each step of this revision and of the work before it:

============================================================= ========= =====
Change                                                        Fmax      LUT4
============================================================= ========= =====
first RTL: rule in one stage, inferred gap table (19 BRAM)    57.3 MHz  8,870
in-flight words in LUT RAM, gap table in DP16KD cells         57.3 MHz  5,651
rule over C1 and C2 with the queue-head wait                  58.4 MHz  6,088
stash read as the op leaves the queue, stages R, L1 and L2    79.8 MHz  6,472
fixes from W1 moved from L1 to L2                             82.1 MHz  6,667
in-flight word written in W1                                  81.3 MHz  6,631
grant limits registered, all four beats registered in D1      94.1 MHz  6,426
boundary crossings added to the stamps in D2                  91.6 MHz  6,594
sweep writes worked out in C1                                 99.7 MHz  6,576
new stash way merged into the set in W1                       97.8 MHz  6,179
in-flight address compare made in D1                          96.4 MHz  5,970
gap comparisons in C1 (not kept)                              93.0 MHz  6,015
distance in L2, gap compares in C1, D1 address formed in A    91.7 MHz  6,328
gap table read from L1 and registered in L2, window compares  96.4 MHz  6,437
entry tests in R and L2 on the fixed word and set             90.2 MHz  6,506
scheduler keeps its own counts of the read and write queues   101.2 MHz 6,529
fix selects from K and L1, sweep write flags without compares 96.4 MHz  6,423
sweep queue counted, credit counters on late selects          104.2 MHz 6,337
sweep decisions made in L2                                    104.7 MHz 6,113
allocation from a kept hit net and the first free entry       100.7 MHz 6,120
round robin without the modulo adder, fix selects registered  109.0 MHz 6,217
gap table load merge registered before its write              109.7 MHz 6,148
small distances tested bit by bit                             123.7 MHz 6,091
sweep write flags combined in C1                              128.3 MHz 6,301
entry enables registered, end crossing formed in D2           124.4 MHz 6,233
stash way merge on registered selects for each way            129.8 MHz 6,271
table and queue of 32, read skip, 512 sets, serials, pacing   112.0 MHz 8,503
match index as an OR, idle strobe from the empty flag         107.6 MHz 8,506
queue head fields in a register, sweep request registered     117.9 MHz 8,520
drain from a registered empty, one-hot address pick           103.6 MHz 8,588
allocation from the free entries of the cycle before          102.0 MHz 8,648
read-skip forward as AND-OR, out of the LUT RAM read          106.6 MHz 8,672
lowest and highest free entries, queue flags without adders   114.9 MHz 9,010
D3 before the queue, K's word chosen at the head              112.8 MHz 9,197
head wait and readiness worked out a cycle ahead              125.1 MHz 9,320
index queues with registered heads, free search in groups     118.1 MHz 8,840
read queue joined a cycle after the allocation                121.0 MHz 9,167
a copy of the compare address for each half of the table      118.7 MHz 9,300
read skip in D2 and D3, head addresses read as heads load     122.0 MHz 9,227
table empty from the registered count of free entries         127.9 MHz 9,530
overflow engine, hold of K to W3, sweep pass, key moves       101.8 MHz 11,771
next gap read on port A for every hit                         101.7 MHz 11,883
idle cycle before writes                                      97.8 MHz  11,740
overflow bit port and its address from registers              104.0 MHz 11,923
release words every 8 cycles, sweep queue of eight            99.3 MHz  11,753
============================================================= ========= =====

The last step adds no logic to the worst paths, which still run through the
overflow engine, but it moves the placement enough to cost seed 1 ten
megahertz. Over seeds 1 to 8 the unit reaches 91.1 to 101.5 MHz (96.4 MHz on
average) against 91.2 to 101.8 MHz (96.5 MHz) before it.

Area revision
~~~~~~~~~~~~~

The whole design packs into 83,227 of the device's 83,640 logic cells at
commit b098ec4, so the unit was made smaller without a change of function,
queue depth or table size. After every step the Verilator runs of the unit
testbench gave the same counts of reads, writes, bypasses, inserts and engine
operations and the same rates as before, in all 72 scenarios. The figures are
from the ``ooc`` flow as above. The default placer seed is the one that
``make -f tb/unit/chain/Makefile ooc`` uses, and it is the seed 1 of the
earlier figures (99.3 MHz). ``--seed 1`` gives a different placement.

====================== ==================== ====================
Figure                 b098ec4              After
====================== ==================== ====================
LUT4, total            11,753               10,666
of which logic         8,287                6,936
of which carry         1,156 (578 CCU2C)    1,468 (734 CCU2C)
of which RAM           2,310 (385 DPR16X4)  2,262 (377 DPR16X4)
TRELLIS_COMB           12,237               11,250
carry feed cells       482                  582
flip-flops             7,519                7,137
DP16KD                 11                   11
Fmax, default seed     99.3 MHz             96.4 MHz
Fmax, seeds 1 to 3     98.4, 96.4, 98.7 MHz 96.2, 98.5, 96.6 MHz
Fmax, seeds 1 to 8     94.2 to 101.6 MHz,   96.2 to 105.4 MHz,
                       97.3 MHz on average  100.6 MHz on average
====================== ==================== ====================

TRELLIS_COMB is the packed count of logic cells, the figure that fills the
device. Besides the LUT4 total it holds the CCU2C that nextpnr adds in front
of every carry chain, and behind every chain whose carry-out feeds logic
(the feed cells above, two logic cells each). A magnitude compare on a chain
therefore costs two CCU2C more than its width needs.

The steps, each on top of the one before:

== ======================================================================== ====== ============
#  Change                                                                   LUT4   TRELLIS_COMB
== ======================================================================== ====== ============
0  commit b098ec4                                                           11,753 12,237
1  one result beat for the four result FIFOs                                11,643 12,127
2  queue entries without window_end, end_stamp and the unused base          11,424 11,900
3  sweep stash writes carried in the C2 set register                        11,403 11,883
4  free entries counted in groups of four                                   11,321 11,805
5  last op tags in LUT RAM                                                  11,271 11,751
6  in-flight address compares on carry chains                               10,945 11,553
7  engine rule 1 tested as words arrive, one dirty and queued flag,         10,765 11,349
   write settling as a shift
8  host high word writes the top gap column only, shared maximum tests      10,700 11,284
9  serial read address without the hold, port B entry c + 1 registered      10,650 11,230
== ======================================================================== ====== ============

Synthesis scatters by about 50 LUT4 between netlists that differ in nothing
but their structure, so a step smaller than that is not resolved. The
source as committed, with comments and one declaration moved after step 9,
gives the After column (10,666 LUT4).

At the top, ``make synth pack`` gives 51,609 LUT4, 5,588 CCU2C, 2,488
DPR16X4, 44,999 flip-flops and 206 DP16KD, packed into 82,381 logic cells
(TRELLIS_COMB) against 83,227 before, 846 fewer for the two units. The top
synthesis scatters far more than the unit's: the same pair of netlists with
and without step 6 came out 1,029 logic cells apart in one direction at
step 8 and 363 apart in the other direction at step 9.

* Step 1 uses the rule that the engine pushes a SWEEP_DONE only while it
  holds W1, so no FIFO takes a W1 result in that cycle.
* Step 2 uses the rule that a hit crosses at most one 2^18 boundary after its
  frame's first byte. The queue keeps a flag for an end one stamp on, and R
  forms window_end (stamp + 1) and end_stamp again. Markers and sweep ops
  take other values in these fields, which they never read.
* Step 5 writes the tag at ``lookup_index``, the one entry that a lookup
  touches.
* Step 6 instantiates CCU2C in ``gw_chain_equal``, two bits to each half and
  the carry shown on the sum of a last half, so the chain has a feed cell in
  front only. Simulation takes the ``==`` branch of the module, and
  ``make -f tb/unit/chain/Makefile equal`` proves the cells equal to ``==``
  for 20 and 19 bits with Yosys's own CCU2C model. The proof failed, as it
  must, with the LUT function of the pairs swapped and with the carry taken
  one half early. The flow's cell list (``flow/ecp5_blackbox.sv``) has no
  CCU2C, so the file carries the cell's port list for read_slang inside
  ```ifdef SYNTHESIS``. A CCU2C added to that list later must be taken out
  of this file.
* Step 8 merges only the top column, bits 35:27, because the low host word
  fills the three low columns whole and the high word touches the top column
  only. In the cycle after a high-word write, port A of the low columns
  reads the written entry instead of holding its last output, one more way
  in which a table write disturbs a session's gap reads.
* Step 9 picks the serial word's address on port B for a marker in L1
  whether or not the pipeline moves, so a held marker reads its word again,
  which nothing uses. The entry c + 1 of port B is registered in R.

By block, synthesized with the hierarchy kept (figures larger than flat,
because nothing is shared across the boundaries):

=============================================== ====== =====
Block                                           Before After
=============================================== ====== =====
pipeline (``gw_chain`` itself)                  5,941  5,500
in-flight table and scheduler, with compares    2,975  2,344
overflow engine                                 2,207  1,946
gap table                                       470    238
four result FIFOs                               608    608
read and write queues                           162    162
sweep FIFO                                      76     76
=============================================== ====== =====

The worst paths stay where they were: the overflow bits' LUT RAM read into
C1 (its 64:1 read mux maps to a chain of LUTs), the engine's phase through
the scheduler's pause to the next head's SRAM address, and the hold into the
stage enables. Step 9 takes the hold and an adder off the gap table's port B
address, which had become the worst path of three seeds out of four. Over
seeds 1 to 8 the unit is 3.3 MHz faster on average and its slowest seed is
2.0 MHz faster, but the default seed and seeds 1 and 3 come out 1.9 to
2.9 MHz slower, on paths that none of the steps touch. Two
further changes, port B of the engine reading g_(j+1) first and the fix
selects of R and L2 kept as numbers, saved no LUT4 and left the unit at
95.2 MHz on average over seeds 1 to 8, so they were taken out again, and so
was a bit-by-bit form of the compares against constants, which saved 32
logic cells and cost 10 LUT4.

The overflow bits (1,024 x 4 in 64 DPR16X4) take about 480 LUT4 places with
their read. A DP16KD would hold them, but the device has two left (206 of
208), and the read in L2 would have to be moved to L1 with a forward for
the engine's writes during a hold.

Verification
------------

The pipeline was model checked before this RTL was written, and the stalls,
fixes and forwards above are the ones the model holds (see the run record
"Chaining pipeline model"). The D3 stage, the wait behind a marker and the
read skip came after that model and rest on the testbench alone.

The unit testbench drives directed cases from tests/cases/chain and generated
traffic into ``gw_chain`` with a behavioural SRAM written from the assumed
figures of the rates document. The SRAM drives X outside the valid window of
its read data, and flags a bus driven from both sides, a read in the clock
after a write and a write in the clock after a read. A flow-level reference of
the chaining rule gives the result beats and sweep ends of every lane, which
must match exactly. The testbench also checks that the gap entry read at L2 was
the one for the state that C2 finds, that the next gap that C2 hands on with a
state, changed or not, is g_p of that state, that the overflow bits' read port
belongs to the engine exactly while it serves a hit or pushes a SWEEP_DONE,
that every allocation takes a free entry, that sweep words are granted at least
24 cycles apart in a live sweep and 8 in a release sweep, that a SWEEP beat
never waits for the sweep queue while no lane has more than one sweep out, and
at the end that the gap table holds the loaded gaps and, in the word of each
lane and slot, the serial of its last chained marker. It also checks that the
overflow engine issues no read within three cycles of its own last write. A
case can state the SRAM reads, writes and bypasses and the engine operations
it must count, and an SRAM word or the state word of an overflow entry that it
must hold at the end. The reference keeps the overflow table, the overflow
bits and the replacement bits as the unit does. The gap table cells have no
simulation model in the tools used, so the testbench runs the inferred branch
of the gap RAM, and the DP16KD wiring was compared with Yosys's own mapping of
a 2,048 x 9 memory. ``make -f tb/unit/chain/Makefile sim`` runs the following,
and ``ooc`` runs synthesis and the out-of-context place and route.

============================ ========================================== ==========
Run                          Scenarios                                  Result
============================ ========================================== ==========
Verilator, I/O cells         44 directed, 16 random, 4 crowded, 3 rate  67 pass
Verilator, plain registers   44 directed, 2 random, 4 crowded, 3 rate   53 pass
Verilator, clear of 2^20     stash_full                                 pass
Icarus, I/O cells            44 directed, 16 random, 4 crowded, 3 rate  67 pass
============================ ========================================== ==========

The random scenarios mix frames, ends, live and release sweeps, stash
collisions and epoch crossings over four lanes with random back-pressure, and
the first frame of every flow is fresh. The crowded scenarios give each lane
four slots with one slot[6:0] and run twice as many frames, so that flows
share stash sets and spill into the overflow table, with up to 89 engine
operations in one scenario. The rate scenarios give hits without
gaps in the input. On a hot address, every hit after the first takes the
bypass. On random addresses of continuing flows every hit needs a read and a
write, and in the fresh stream every frame starts a new flow in its slot.

================ ===== ===== ====== ============== ==============
Stream           Hits  Reads Writes Rate at 90 MHz Reads a hit
================ ===== ===== ====== ============== ==============
hot address      4,000 1     667    43.7 M hits/s  0.000
random addresses 4,032 3,956 4,002  40.7 M hits/s  0.981
fresh frames     4,032 47    4,023  74.8 M hits/s  0.012
================ ===== ===== ====== ============== ==============

All three are above the 27.8 M hits/s that one SRAM must carry. The reads of
the fresh stream come from hits whose group pair an earlier hit of the same
frame used after that hit's entry had left the table.

The directed cases for this revision cover a fresh frame in a reused slot whose
old entries are in the SRAM and whose old writes are still in flight
(fresh_reused_slot, three reads for nine hits), a release sweep that writes the
slot's 256 words without a read (release_sweep_writes), a far entry rewritten
to S0 - 3 and read from carried bytes one epoch back (sweep_far_carry), a host
write that keeps a serial (serial_kept), and a session clear of all 512 stash
sets (stash_clear_restart). Each of the following faults, planted one at a
time, fails the run: a read in the clock after a write, a write in the clock
after a read, port A reading g_j for every hit of a fragment other than 0 (in
each random and crowded scenario), sweep words 23 cycles apart, a read skip
that ignores the used bits, no forward of the used word from D3, no wait behind
a marker, a host write that clears the serial bits, a serial write that clears
the gap bits, an allocation of the entry just taken, the far rule of S0 - 2,
and a clear of 256 stash sets.

Two generated scenarios (sweep_lanes1 and sweep_lanes2) send a sweep on every
lane at once, first live sweeps and then release sweeps, between frames of
hits on all four lanes. The words of each release sweep must span at most
255 x 12 cycles, which leaves a word four cycles past its pace for the round
robin. A sweep queue of four, which keeps the fourth lane's SWEEP beat
waiting for 6,600 cycles, live words 23 cycles apart and release words 7
cycles apart each fail them, and so does the pacing of release words at 24
cycles.

The overflow engine has the seven cases of the overflow model
(hold_keeps_fixes, live_sweep_unread_word, first_frame_second_hit,
release_word_not_in_flight, overflow_key_stays, release_scans_overflow,
scan_after_insert), eight of them again with other beat spacing, and four of
its own. In overflow_one_flow six keys of one flow spill past full stash sets
into one bucket, the fifth and sixth are lost, and the four that fit are moved
back into their sets in place of other flows' keys, which move into the table
and back again. overflow_same_key moves a key whose state does not change with
a hit of the same key two stages behind it, overflow_pass_busy runs a release
pass while every other hit waits for the engine, and stash_full now fills a
bucket before it loses a state. Each of the following faults, planted one at a
time, fails the run: the gap words of L2 not kept over a hold, the overflow bit
ignored, no pass over the region, an engine read one cycle after a pass write,
the queue head leaving in the cycle after a hold, K's word copy not held, no
write of a blank word by a live sweep, a moved key's entry not emptied, the
replacement bit not flipped, a moved key's state not passed from C2, the
overflow bit of a moved-out key not set, and the overflow bits' read port given
back to the pipeline before SWEEP_DONE is pushed. A held op that passes its
state on although its key stays in the table is not caught, because C2 then
forwards the same state that the engine found and only the target way differs.
