Anchor scanner and fragment verifier
====================================

Every lane has an anchor scanner (``gw_scanner``) that looks at the two bytes
of each scan beat, and each pair of lanes shares a fragment verifier
(``gw_verifier``) with one verifier lane per scan lane. The scanner marks
candidate anchors on the candidate stream. The verifier lane compares every
fragment of a candidate's bucket with the payload and sends the hit stream to
the hit router. Both run in scan_clk and follow the stream formats and table
images of the gateway specification (Scan and candidate, Hit and chain input,
Table images).

Anchor scanner
--------------

Pipeline
~~~~~~~~

The scanner keeps the last three bytes of the frame and forms, for each
valid byte of a DATA beat, the four-byte window that ends with it. The history
is cleared by every MARKER beat, so no window spans two frames. The carried
bytes are DATA beats after the MARKER like the frame's own bytes, so a window
may span the boundary between them. Words with ``keep`` 2'b10 or 2'b00 are
accepted, and only the valid bytes enter the history.

===== ===========================================================================
Stage Work
===== ===========================================================================
0     Accept the beat, form both windows and update the history.
1     Hash both windows (``anchor_hash``) and address both tables.
2     Table words arrive from the block RAM outputs and are registered.
3     Select the bitmap bit and set ``cand`` and ``cand_first0``/``cand_first1``.
      The beat enters an 8-entry output FIFO.
===== ===========================================================================

A beat leaves four clocks after it is accepted. ``in_ready`` is low only while
the output FIFO and the three stages hold eight beats, so the scanner takes
two bytes every clock unless ``out_ready`` holds it back. ``cand_first<k>`` is
zero when ``cand[k]`` is clear.

Bitmap and bucket memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ============== ======== ===================================
Table         Organisation   DP16KD   Ports
============= ============== ======== ===================================
Anchor bitmap 2,048 x 32     4        A: writes and byte 0, B: byte 1
Bucket table  4,096 x 12     3        A: writes and byte 0, B: byte 1
============= ============== ======== ===================================

The bitmap word is addressed by hash bits 15:5 and the bit by bits 4:0. The
bucket word is addressed by hash bits 11:0. Only bits 11:0 of a bucket word
are stored. Bit 12, the in-use flag, is not needed, because the bitmap bit of
a hash is set only for the anchor of a placed fragment, whose bucket is then
in use. Twelve bits fit three cells of 4,096 x 4, where thirteen took four.

A table write takes port A for one clock, so a lookup in that clock is wrong.
Tables are written only outside a scan session, when no beat flows.

False candidates on random payload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hash of a random window is uniform, so a window becomes a candidate with
the probability of its bitmap bit being set. A full table of 4,096 fragments
with distinct random anchors sets about 65,536 (1 - e^-1/16) = 3,970 bits, a
rate of 6.1% per byte or 0.12 candidates per clock on a lane. The 3,007 used
buckets of such a table hold 1.36 fragments on average, and a candidate, which
lands in a bucket in proportion to its fragments, walks 1.64 of them. Random
payload therefore loads a verifier lane with about 0.20 compares per clock.

The unit test measures 0.0599 candidates per window on 22,643 windows of
random payload against a table with 4,011 bitmap bits (0.0612).

Fragment verifier
-----------------

Memories
~~~~~~~~

The two lanes share the fragment store and its metadata. Port A of every block
RAM serves table writes and lane 0, port B serves lane 1.

==================== ================================ ======= ==============
Memory               Organisation                     DP16KD  Read by
==================== ================================ ======= ==============
Metadata, high bits  4,096 x 8 (last in bucket, last, 2       walker
                     signature bits 10:5)
Metadata, low bits   4,096 x 45 (the other fields)    10      stage 2
Fragment bytes       16 banks of 1,024 x 18           16      stage 4
==================== ================================ ======= ==============

A fragment entry is written as one 53-bit word. Its first table word is held
in a register until the second arrives, so the second word of an entry must be
the next metadata write after the first. Byte pair ``a`` is held in bank
``a[3:0]`` at row ``a[13:4]``. A read of the 16 pairs from ``a`` gives every
bank its own row, ``a[13:4] + 1`` in the banks below ``a[3:0]`` and
``a[13:4]`` in the others, so any 32-byte fragment is read in one clock. Bank
``b`` then holds fragment pair ``(b - a) mod 16``, and the pair is in use when
that number is at most ``len_m1[4:1]``. The wildcard flag that the table
image sets on the unused second byte of an odd fragment covers the last byte.

Lane pipeline
~~~~~~~~~~~~~

A lane registers each input beat and then writes DATA bytes into its payload
window, puts candidates and frame ends into the candidate queue, and puts
MARKER, END and SWEEP beats into a 16-entry control FIFO. The walker takes one
fragment index per clock from the queue head.

===== ===========================================================================
Stage Work
===== ===========================================================================
0     Choose the index: the next entry of the bucket list being walked, a
      list step held back by the output, or the first fragment of the next
      candidate. Address the high metadata bits.
1     The last-in-bucket flag decides the index of the next clock. Address the
      low metadata bits.
2     Register the low metadata bits.
3     Compute the fragment start ``s`` and end, test ``s >= 0``,
      ``end <= frame length`` and ``end > c``, test the age of the candidate,
      and register the rows and bank masks of both reads.
4     Read 32 window bytes and address the pattern banks.
5     Rotate the window bytes by whole pairs. The 16 pattern pairs arrive
      from the block RAMs.
6     Rotate by the last byte and compare the 32 bytes with wildcards.
7     Decide the hit and put it in a 16-entry result FIFO.
===== ===========================================================================

Only the two block RAMs of the high metadata bits sit in the clock-to-clock
loop of stage 1, which keeps the loop within one clock at 107 MHz. They are
used as 4,096 x 4 cells, so no multiplexer follows them, and the last-in-bucket
flag enters every walker decision in its last LUT. A walk issues only while
the result FIFO can take every operation in flight, so the pipeline never
stalls. When the output holds a walk in the middle of a bucket list, the next
list step is parked in the stage 1 registers and taken first once the output
frees.

Payload window
~~~~~~~~~~~~~~

Each lane keeps the last 512 scanned bytes in 32 byte banks of 16 rows of
distributed RAM, written at two bytes per clock at a lane byte position that
advances with every DATA byte of an open frame. A read of the 32 bytes from
the fragment start gives each bank its own row in the same way as the pattern
banks. The window bytes are then rotated by ``(start - 2a) mod 32``, which
lines byte ``k`` of the fragment up with the pattern bank that holds it.

Stage 5 rotates by whole byte pairs in four levels of 2:1 multiplexers, about
1,000 LUT4 per lane, and stage 6 moves the bytes by the last place, when the
rotation is odd, in the same LUTs as the byte compare. The DSP multipliers of
the device could hold the rotation by pairs, but the design uses none.

A candidate at anchor end ``E`` is walked once the frame has ``E + 28`` bytes,
because a fragment reaches at most 28 bytes past its anchor end, or once the
frame has ended. A candidate whose anchor end is 448 or more bytes behind the
write position when a fragment of it is compared may have lost its window
bytes. The compare is dropped and the frame is marked lost. This only happens
behind long bucket lists. In a run of candidates with one fragment each, the
candidate being walked is as many bytes old as there are candidates queued,
at most 48.

Positions are 16 bits wide. The control FIFO stops the input once 15 control
beats wait, and no MARKER after the frame of the oldest waiting candidate can
leave before that candidate, so at most about nine frames (14,103 bytes) enter
behind it and the 16-bit age never wraps.

Carried bytes
~~~~~~~~~~~~~

The verifier treats the carried bytes as the first bytes of the frame.
Positions in a frame count from its first carried byte, and so does a hit's
``start``. A frame has up to 1,536 + 31 = 1,567 DATA bytes, which the 11-bit
frame byte count, anchor end and ``start`` cover.

A fragment that ends at or before byte c, the ``carry`` field of the frame's
MARKER, lies wholly in the carried bytes. It was reported with the frame that
held its last byte, so stage 3 drops it as it drops a fragment that runs past
the end of the frame. It sends no HIT beat and takes no ``index``. A fragment
that starts in the carried bytes and ends after byte c is reported. The input
side takes c from the MARKER and writes it with the frame length into the
length FIFO at the END beat. The walker reads c from the length FIFO once the
frame has ended and from the input side while it is open, as it does for the
length.

Candidate queue
~~~~~~~~~~~~~~~

The queue holds 48 candidates and the frame ends between them, one to a
place. Its 64 places alternate between two banks of distributed RAM, so both
candidates of a beat are written in the same clock. The first of two such
candidates is marked and waits until the frame has the reach of the second.
A candidate that finds 48 candidates waiting is dropped. The count is taken
at the start of the clock, so of two candidates that meet one free place the
first is kept. A drop sets ``lost`` in the END beat of the frame and asserts
``overflow_strobe`` for one clock. A compare dropped for age does the same.
Frames whose MARKER has ``chained`` clear put no candidate in the queue.

The depth follows from the dense-anchor case and from the latency budget.

* Random payload brings 0.12 candidates per clock. Each waits about 15 clocks
  for its 28 bytes of reach, so about two are queued on average and 48 are
  reached with a probability below 10^-40.
* In a run of consecutive candidates two arrive per clock. The first is
  walked after 14 clocks and then one leaves per clock, so the queue holds
  ``t + 14`` candidates after ``t`` clocks. A depth ``D`` absorbs a run of
  ``2 (D - 14)`` bytes.
* One candidate leaves the queue per clock, so the END of a frame that ends
  behind a full queue leaves about ``D + 8`` clocks after it enters. The
  verifier's 0.25 µs and the 0.5 µs reserve of the latency budget allow 60
  clocks, so ``D <= 52``.

With ``D = 48`` the queue absorbs a run of 68 anchor bytes, and the END of a
frame that ends with such a run leaves 56 clocks (0.70 µs) after it enters.
Longer runs, such as a long block of a byte whose anchor is in the table,
flag the flow. The window needs ``D + 32`` bytes behind the write position in
the dense case, well inside its 512.

Hit order and output
~~~~~~~~~~~~~~~~~~~~

Candidates are walked in the order of their anchor ends, and each bucket list
in index order, which the compiler sorts by ascending signature and descending
fragment number. Hits therefore leave in hit order. A HIT beat carries the
metadata fields, ``start`` (offset of the fragment's first byte from the
frame's first carried byte) and ``index``, which counts the hits of the frame
from 0.

MARKER and SWEEP beats leave as soon as every earlier beat has left. An END
beat leaves after the frame-end token of the queue has passed the pipeline, so
after every hit of its frame, with ``lost`` set when the input or the walker
dropped a candidate of the frame. The walker takes no candidate in the clock
after a frame-end token, while the frame length and the lane position of the
next frame are updated. ``in_ready`` is low while 15 control beats
wait. Hits wait in the result FIFO while ``hit_ready`` is low, and the queue
fills behind them.

Resources and timing
--------------------

Each unit was synthesised alone (``synth_ecp5``) and placed and routed with
``nextpnr-ecp5 --out-of-context`` on the LFE5U-85F-8 in CABGA554 against
107 MHz (80 MHz plus a third), as ``make ooc`` does at seed 1. LUT4 counts are
taken from nextpnr before packing and include carry and distributed RAM cells,
six LUT4 per 16 x 4 RAM. Packed is the TRELLIS_COMB count after packing.
Before is commit b098ec4, after is the version described here. Neither unit
uses a multiplier.

=========== ====== ====== ===== ===== ====== ====== ====== ===========
Unit                LUT4   of which     Packed FF     DP16KD Fmax seed 1
                    total  carry RAM                         (MHz)
=========== ====== ====== ===== ===== ====== ====== ====== ===========
gw_scanner  before 719    0     204   721    579    7      179.4
gw_scanner  after  575    0     204   577    579    7      172.9
gw_verifier before 7,088  688   1,572 7,386  3,928  28     118.6
gw_verifier after  6,720  640   1,572 7,010  3,771  28     120.2
=========== ====== ====== ===== ===== ====== ====== ====== ===========

The verifier was placed and routed on seeds 1 to 8 and the scanner on seeds 1
to 4, in MHz:

=========== ====== ===== ===== ===== ===== ===== ===== ===== =====
Unit               1     2     3     4     5     6     7     8
=========== ====== ===== ===== ===== ===== ===== ===== ===== =====
gw_scanner  before 179.4 174.2 168.2 180.0
gw_scanner  after  172.9 173.9 172.1 168.0
gw_verifier before 118.6 120.2 120.7 99.4  115.0 119.2 101.4 100.5
gw_verifier after  120.2 125.0 119.8 121.0 124.1 130.2 124.8 115.2
=========== ====== ===== ===== ===== ===== ===== ===== ===== =====

Before the changes the verifier missed 107 MHz on seeds 4, 7 and 8, each time
on the loop of lane 0 from the high metadata block RAMs through the list step
decision and the table write select back to their own address. Lane 0 now puts
the write address on that port itself and the last-in-bucket flag enters the
last LUT, so the remaining critical paths are the walker decisions from the
same block RAMs to the queue and credit registers and the bounds tests of
stage 3. The scanner's critical path is, before and after, the route from a
bitmap block RAM output to its stage 3 register, or on seed 4 after the change
the hash into the bucket address, so its figures move with the placement.

The changes keep every output of both units the same in every clock. This was
checked by running every case of the unit testbench with the previous scanners
and verifier beside the new ones and comparing all their outputs in every
clock, in Verilator with testbench seeds 1 to 5 and 7 and in Icarus with
seeds 1 and 7. Yosys counts the changes in the order they were made as follows, with
carry cells as two LUT4 and each 16 x 4 RAM as six.

=============================================================== ====== =====
Change                                                          LUT4   FF
=============================================================== ====== =====
Verifier: a parked list step stays in the stage 1 registers,    -115   -82
which hold while nothing issues, so no copy and no three-way
select is needed
Verifier: window rows chosen from a 16-bank mask and the half   -42    -30
of the start, not a 32-bank mask
Verifier: metadata split as 8 and 45 bits, the 8 in 4,096 x 4   -14    -3
cells with no output multiplexer
Verifier: window bank enables decoded from a group of four      -53
banks and a place in the group
Verifier: walker decisions formed without the last-in-bucket    +24
flag, which selects in their last LUT
Verifier: the next list index formed as the stage 1 index       -63    -24
plus one, not kept in a register of its own with two sums
Verifier: byte compare kept as one LUT per bit, which stops     -84
the synthesis from spreading it
Verifier: queue places hold the frame byte count and a          -20    -18
second-byte flag, so the two anchor ends need no sum and no
select on the write side
Verifier: carry test on the low five bits of the end            -6
Verifier: other small rewrites of sums                          -13
Verifier: lane 0 puts the table write address on its metadata   +18
port ahead of the flag
Scanner: the candidate bits kept, which stops the synthesis     -144
from copying the 32-way bit select into each bucket field bit
=============================================================== ====== =====

Counts from single runs of Yosys move by a few LUT4 with the order of the
logic, so the small entries are approximate. In the whole design, with two
verifiers and four scanners, ``make synth pack`` gives the following.

========== ====== ====== ======= ====== ====== ============
Commit     LUT4   CCU2C  DPR16X4 FF     DP16KD TRELLIS_COMB
========== ====== ====== ======= ====== ====== ============
b098ec4    54,510 5,280  2,504   45,791 206    84,558
changed    53,320 5,222  2,504   45,481 206    83,230
========== ====== ====== ======= ====== ====== ============

The design takes 1,306 LUT4 places fewer, counting a CCU2C as two, and packs
into 1,328 TRELLIS_COMB cells fewer. At b098ec4 the packed design exceeded the
83,640 cells of the device, and it now fills 99.5 % of them.

What remains of the verifier is mostly fixed by its organisation: the rotation
by pairs (1,024 LUT4 a lane), the byte compare with the last rotation step
(352 a lane, 11 a byte), the row selects of the window reads (124 a lane) and
of the pattern banks (340), and distributed RAM (window 768, candidate queue
336, control FIFO 276, result FIFO 144, length FIFO 48). A version that
rotated by pairs in 32 MULT18X18D multipliers took 5,533 LUT4 and reached
111.3 to 115.7 MHz on seeds 1 to 4, but the design uses no multipliers, so
the rotation stays in LUTs.

The verifier needs close to three times its estimate of 2,400 LUTs, because
32-byte alignment for two lanes alone takes about 2,000 LUT4 in multiplexers.

Verification
------------

The unit testbench (``tb/unit/scan``) connects two scanners to the two lanes
of one verifier, loads the tables one word per clock, drives both lanes at
once with random gaps and back-pressure on every stream, and compares every
candidate and every output beat with a reference computed from the table
images. Every fragment occurrence within a frame's DATA bytes that ends after
its carried bytes must give exactly one hit, in hit order, with its start
counted from the first carried byte, and a frame marked lost must give a
subsequence of its hits. ``make sim`` runs every case in Verilator and in
Icarus, and ``make ooc`` gives the figures above.

The carry case cuts the scanned bytes of each flow into frames as the parser
does, each frame starting with the flow's last 31 bytes or all of them while
the flow has fewer, and loads the bucket words with bit 12 clear. It fails
unless its frames reach every carry from 0 to 31, a hit for every cut point of
four planted fragments (lengths 32, 4, 13 and 7, the last with wildcards at
both ends), fragments wholly inside the carry, some ending exactly at byte c,
and anchors across the carry boundary. A scanner that tests an in-use bit, a
verifier without the carry limit or with ``end >= c`` in its place, and one
that takes c from the open frame after the frame has ended all fail it.

========= ===================================================== ==============
Case      Content                                               Result
========= ===================================================== ==============
small     85 fragments, 240 frames of planted occurrences,      501 hits, none
          wildcards, frame edges, anchors and fragments split   lost
          over frames, unchained and empty frames, sweeps,
          odd ``keep``
full      4,096 fragments on 16,384 pairs loaded in reverse     149 hits, none
          table order, 150 frames up to 1,500 bytes, random     lost
          payload on lane 1, lane positions past 2^16
dense     runs of 40 to 1,000 candidate bytes                   68 absorbed,
                                                                70 flagged
stall     bucket lists with ten hits each, hit_ready low 85%    walks parked
          of the clocks                                         and resumed
expiry    21 fragments behind one anchor, runs of up to 600     compares
          bytes                                                 dropped, lost
compiled  20 signatures compiled by ``gwmodel compile``,        759 hits, none
          160 frames                                            lost
carry     83 fragments, 428 frames of 10 flows with carried     211 hits, none
          bytes, 52 cut points, 286 occurrences wholly in the   lost, no hit
          carry (30 ending at byte c), 74 candidates across     inside the
          the carry boundary, frames of up to 1,567 bytes with  carry
          a hit starting at byte 1,563
========= ===================================================== ==============

The mean frame-end latency through the verifier is 13 clocks (0.16 µs) when
the output is not held. The unit test does not reset the units during
traffic and does not check timing across the scan_clk domain of the whole
design.
