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
scheduler (``gw_chain_table``), the gap table (``gw_chain_gap``, built from
``gw_chain_gap_ram``) and the SRAM port (``gw_sram_port``).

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
run), ``TABLE_LOG2`` and ``QUEUE_LOG2`` (16 in-flight entries and 16 queued
ops), ``BATCH`` (8) and ``BATCH_WAIT`` (16 cycles).

Beats are taken only while ``clear_done`` is high. A lane is not read while its
result FIFO (16 beats) could not hold a result for every beat of the lane still
in the unit, so a stalled ``out_ready`` holds only its own lane.

Pipeline
--------

Every op passes the stages below in order, one stage per cycle. An op is a hit,
a frame end, or one access of a sweep (a word or a stash set).

====== ================================================================================
Stage  Work
====== ================================================================================
A      round robin over the four lanes and the sweep engine, one beat or access a cycle
D1     MARKER beats set the lane context, SWEEP beats join the sweep queue, hits get
       s mod 2^19, t, the address ``{lane, slot, sig[10:3]}`` and the stash set; the
       address is compared with the in-flight table
D2     stamps H and stamp(t) from the marker's stamp and the 2^18 crossings; in-flight
       table hit or allocation; the op joins the queue
Q      the queue head leaves once its word has arrived; the stash set is read
K      the in-flight word is read
R      block RAM output and word registered; writes of W1 to W3 fixed in
L1     the op's state is predicted from its word and stash set; gap table addresses
L2     gap table output registered; writes of W1 and W2 fixed in; state of the same
       key taken from C2, W1 or W2; distance s - e and stamp difference
C1     where the state is and where the new state goes; gap compares registered;
       sweep writes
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
Back-to-back hits on one key run at one per two cycles (45 M hits/s).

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

The gap table holds 4,096 entries of 33 bits (min, max, unbounded), written by
the host as two words per entry. A write reads the entry on port B and writes
the merged entry on port A from a register one cycle later, with a two-deep
forward for writes to the same entry in the next two cycles. Tables are loaded outside a session, so the
pipeline does not read the table while it changes.

In a session, port B reads entry c + 1 (g of fragment j + 1) and port A reads
entry c (g_j), except for fragment 0, where it reads entry c + p for the
predicted progress p. The restart rule needs the gap after the state's
progress, which only a fragment-0 hit can use, and which the predicted state
gives three stages before the rule. The table is read in L1 and its output is
registered at the end of L2, because the block RAM data arrive too late in the
cycle for a compare. A state that comes from C2, W1 or W2 brings
its own next gap along, because the op that wrote it had read that entry on
port B.

The table uses eight DP16KD cells in the 2,048 x 9 mode, placed by hand,
because Yosys gives each read port of an inferred memory its own copy.

Chaining rule and entries
-------------------------

C1 and C2 apply the rule of the specification (advance, renew, restart) with
the stamp arithmetic of "Reading an entry". A changed state is written back,
an unchanged one is not. A hit whose fragment completes its signature returns
a MATCH and leaves the entry at p = n - 1 (see Decisions).

Stash
-----

The stash has 256 sets of two ways in three block RAMs (98 bits a set). A way
holds the key above the set index (lane, slot and sig[10:8]), the progress, the
stamp and the end. The set of a key is
``sig[7:0] ^ slot[7:0] ^ {lane, slot[9:8], sig[10:8], 0}``. A hit uses the stash
when its word holds a live entry of another signature of its flow. It takes the
way of its key if that way belongs to its flow, and otherwise inserts into the
first way that is empty or holds an entry of an older flow of its own slot.
When neither way is free the hit is lost and the frame's DONE carries cause
bit 1 (STASH_FULL). The stash is therefore full for a key when both ways of its
set hold live entries of other keys.

In-flight table and scheduler
-----------------------------

The in-flight table has 16 entries, each with the address, the word, and the
flags ready (read returned), dirty, queued and referenced. A hit whose address
is in the table takes that entry and issues no read. A new address takes a free
entry and joins the read queue. The word changed in W1 marks the entry dirty
and joins the write queue once, so that a write always takes the newest word.
Each op carries a tag, and an entry stays referenced until the newest op that
looked it up has left W1. The address compare is made in D1, a cycle ahead of
the allocation, and an entry taken in that cycle is compared with the address
it was given instead. An entry is freed when it is ready, clean, not queued,
not referenced, and three cycles have passed since its last write was issued.
The beats stop only when fewer than five entries or four queue places are
free, which covers the beats in D1 and D2 and the counts that are a cycle old.

The scheduler issues reads while any wait, in runs of up to eight while writes
are due, and turns to writes when eight writes wait or the oldest has waited
16 cycles. Writes then go in runs of up to eight while reads wait. The bus
turns from reads to writes without a gap and from writes to reads after one
idle cycle (see SRAM port).

Sweeps
------

A SWEEP beat joins a four-entry sweep queue and the lane goes on. The sweep
engine takes a turn in the round robin and issues 256 word accesses
(``{lane, slot, k}``) and then 256 stash-set accesses, which pass the pipeline
and the in-flight table like hits. A release sweep clears every word of the slot
and its stash ways. A live sweep keeps an entry whose stamp is at or after S0,
clears an entry of another flow (rule 1 with H = S0) and rewrites a far entry
with stamp S0 - 2. The last stash access returns SWEEP_DONE. Hits that follow
the SWEEP beat overtake the sweep's accesses, so SWEEP_DONE can follow the DONE
beats of later frames. A full sweep takes at least 512 cycles (5.7 us).

Clear
-----

clear_done falls when clear_req is low. When clear_req is high and clear_done
low, the unit stops taking beats, lets every op and sweep in it finish, writes
zero to all ``CLEAR_ADDRESSES`` addresses and to the 256 stash sets, waits 16
cycles for the last write to reach the SRAM and raises clear_done. A full clear
takes 2^20 cycles (11.65 ms).

SRAM port
---------

The SRAM clock leaves through an ODDRX1F with D0 = 1 and D1 = 0, so it rises
with chain_clk. Address, CE_N, WE_N, OE_N and write data leave through
ODDRX1F cells that take the previous value on D0 and the new one on D1, so each
pin changes at the falling edge of chain_clk and is centred on the SRAM's
rising edge. The data bus is a tristate with its enable registered on the
falling edge. Read data are taken by the rising-edge register of an IDDRX1F.
ADV/LD is held low and OE_N is held low after reset.

The figures below are assumed: the board and the SRAM part are not fixed here.

================================= =========== ========
Figure                            Value       Status
================================= =========== ========
SRAM clock to data valid, tCO     3.2 ns      assumed
SRAM data hold after clock, tDOH  1.5 ns      assumed
SRAM clock to high impedance      3.0 ns      assumed
SRAM input setup / hold           1.5 / 0.5   assumed
FPGA output delay, ODDRX1F        1.5-2.5 ns  assumed
skew between SRAM pins            0.3 ns      assumed
IDDRX1F setup / hold              0.5 / 0.5   assumed
board flight time, each trace     0.5 ns      assumed
================================= =========== ========

A command issued by the scheduler in cycle c is registered at edge c + 1, the
ODDRX1F takes it at c + 2 and the pins change at c + 2.5, so the SRAM registers
it at its edge c + 3. Address and control have T/2 - skew - tS = 3.7 ns of
setup and T/2 - skew - tH = 4.7 ns of hold there.

The SRAM drives read data from tCO after its next edge (c + 4) to tDOH after
the one after (c + 5). At the FPGA pins, with the clock and the data each
delayed by up to 3.0 ns and 0.5 ns, the data are valid from 6.7 ns after edge
c + 4 to 4.0 ns after edge c + 5. The IDDRX1F takes them at edge c + 5 with
3.9 ns of setup and 3.5 ns of hold, and passes them to the fabric at edge
c + 6, so a read returns six cycles after its issue. Write data of a write
issued in c are on the pins from c + 4.5 to c + 5.5 and are taken by the SRAM
at its edge c + 5.

A read issued in the cycle after a write would have the SRAM drive the bus
from shortly after edge c + 5, while the write data stay on the pins until
after c + 5.5, so one idle cycle separates a write from a following read. A
write issued in the cycle after a read drives the bus from 7.1 ns after edge
c + 5 at the earliest, and the SRAM has let go 6.5 ns after that edge at the
latest, which leaves 0.6 ns at the FPGA pins and needs no idle cycle.

The half-cycle paths to the falling-edge registers hold no logic. The read
timing through the I/O cells is not analysed by nextpnr and rests on the
figures above.

Decisions
---------

These were taken where the specification was silent or could not be built as
written, or where the pipeline model forced them.

* The progress field has four bits but a 16-fragment signature reaches p = 16,
  and a fragment-0 hit cannot tell p = n from p < n without n. A completing hit
  therefore returns MATCH and leaves its entry at p = n - 1. The flow is blocked
  from its first match, so events and forwarded frames do not change, but a
  signature can return further MATCH beats in the same flow.
* The restart rule reads the gap after the state's progress, which is not known
  until the state is. Port A takes that entry for fragment-0 hits from the
  predicted state, and forwarded states bring it along.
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
  disturb gap reads; tables are loaded outside sessions.

Resources and timing
--------------------

Figures are from Yosys (read_slang, synth_ecp5) and nextpnr-ecp5 out of context
(--85k, CABGA554, speed 8) on ``gw_chain`` with plain registers in place of the
I/O cells, against 120 MHz. The target is a third above chain_clk, because the
placement of the whole device takes about that much back.

=================== ========= =========================
Figure              Result    Target
=================== ========= =========================
LUT4, total         6,271     4,680 (5,200 less 10%)
of which logic      4,433
of which carry      806
of which RAM        1,032
flip-flops          5,337
DP16KD              11        about 10
Fmax, chain_clk     129.8 MHz 120 MHz
=================== ========= =========================

The block RAMs are eight for the gap table and three for the stash (256 x 98 in
512 x 36 cells). The LUT RAM holds the op queue (16 x 201 bits), the four result
FIFOs (16 x 77 bits each) and the in-flight words. The unit is over its LUT
estimate by 1,591 and meets 120 MHz with 0.6 ns to spare. Placer seeds 2 and 3
give 127.2 MHz and 127.1 MHz on the same netlist.

The rule loop from C2 back into the C1 registers now carries only flags and a
select. L1 sends the gap table addresses, with the test for a state passed on
from the ops ahead made in R, and the table output is registered at the end of
L2, so C1 compares the distance s - e with registered gaps. The distance and
the stamp difference are worked out in L2, once against the state that C2 may
still change and once against every other state, and the rule picks one of the
two. The entry tests of the lookups and the sweep decisions are made a stage
ahead, in R and L2, on the fixed word and set, and which write to fix in is
decided a stage before that.

Three paths limited chain_clk in the whole device, and each is cut as follows.

* The in-flight address of D1 is formed in A for every lane, with a marker in
  D1 taken over, and D1 picks one of five registered addresses on a registered
  select that is kept apart from the grant, so the table compare no longer
  follows the lane decode.
* The chaining rule starts from registered compares (c_negative, c_far and the
  three gap tests) instead of the distance c_distance and its carry chains.
* The bus enable flop on the falling edge has no reset. It follows drive_q,
  which the reset clears, at the next falling edge, so no reset copy reaches it
  in half a cycle.

On seeds 1 to 3 the worst path is now the gap table load, from the port B
output through the merge into its register (7.7 ns to 7.9 ns, of which 4.3 ns is
the block RAM output). Figures move by several MHz from seed to seed, so a single
change below can look worse than it is.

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
============================================================= ========= =====

Combining the sweep write flags added about 200 logic LUTs through a different mapping by ABC
rather than through new logic. The unit remains over its LUT estimate by about a
third.

Verification
------------

The pipeline was model checked before this RTL was written, and the stalls,
fixes and forwards above are the ones the model holds (see the run record
"Chaining pipeline model").

The unit testbench drives directed cases from tests/cases/chain and generated
traffic into ``gw_chain`` with a behavioural SRAM written from the assumed
figures of the SRAM port. The SRAM drives X outside the valid window of its read
data and flags a bus driven from both sides. A flow-level reference of the
chaining rule gives the result beats and sweep ends of every lane, which must
match exactly. The testbench also checks that the gap entry read at L2 was the
one for the state that C2 finds. The gap table cells have no simulation model
in the tools used, so the testbench runs the inferred branch of the gap RAM,
and the DP16KD wiring was compared with Yosys's own mapping of a 2,048 x 9
memory. ``make -f tb/unit/chain/Makefile sim`` runs the following, and ``ooc``
runs synthesis and the out-of-context place and route.

============================ ===================================== ==========
Run                          Scenarios                             Result
============================ ===================================== ==========
Verilator, I/O cells         19 directed, 16 random, 2 rate        37 pass
Verilator, plain registers   19 directed, 2 random, 2 rate         23 pass
Verilator, clear of 2^20     stash_full                            pass
Icarus, I/O cells            19 directed, 16 random, 2 rate        37 pass
============================ ===================================== ==========

The random scenarios mix frames, ends, live and release sweeps, stash
collisions and epoch crossings over four lanes with random back-pressure. The
rate scenarios give hits without gaps in the input. On a hot address, every hit
after the first takes the bypass, and on random addresses every hit needs a
read and a write.

================ ===== ===== ====== ==============
Stream           Hits  Reads Writes Rate at 90 MHz
================ ===== ===== ====== ==============
hot address      4,000 1     445    45.1 M hits/s
random addresses 4,032 4,012 4,032  39.6 M hits/s
================ ===== ===== ====== ==============

Both are above the 27.8 M hits/s that one SRAM must carry. The random stream
keeps the bus busy 88% of the cycles.
