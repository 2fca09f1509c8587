Hit router
==========

The hit router (``gw_router``) takes the hit streams of the four verifier lanes
in scan_clk, sends every HIT to one of the two chaining units and every MARKER,
END and SWEEP beat to both, and carries the chaining units' results back into
scan_clk. It also runs the scan session: it clears both units before a session
starts and ends the session when ``SCAN_ENABLE`` falls or either domain is
reset.

Each lane has its own splitter (``gw_router_lane``) in scan_clk, behind a
two-place buffer (``gw_router_buffer``) that takes the verifier's beats. The
splitter writes into one asynchronous FIFO per unit, so the router holds eight
hit FIFOs and eight result FIFOs, all ``gw_router_fifo`` instances of 16
entries. Each hit FIFO is read through a second two-place buffer at the
chaining unit's side. The session controller (``gw_router_session``) has one
state machine in each domain.

Ports
-----

All stream ports follow the valid and ready rules of the specification
("Internal streams"). Two-dimensional ports are indexed ``[unit][lane]``.

=================== ========= ==========================================================
Port                Clock     Use
=================== ========= ==========================================================
``scan_enable``     scan_clk  ``CONTROL.SCAN_ENABLE``, already synchronized
``scan_active``     scan_clk  a session is running
``session_strobe``  scan_clk  one pulse as each session starts
``hit_*``           scan_clk  hit streams from the verifier lanes
``chain_*``         chain_clk chain input streams, per unit and lane
``result_*``        chain_clk result streams from the chaining units
``res_*``           scan_clk  result streams to the verdict units
``clear_req``       chain_clk clear request, one bit per unit
``clear_done``      chain_clk clear acknowledge, one bit per unit
``overflow_strobe`` scan_clk  one pulse per dropped hit, one bit per lane
=================== ========= ==========================================================

Splitting
---------

The splitter keeps the slot of the last MARKER of its lane and, for each HIT,
computes ``sel = parity(slot) ^ parity(sig[10:2])``, the unit rule of the
specification ("Partial-match state: Key and address"). The parity of the slot
is stored when the MARKER passes, so a HIT needs only the nine-bit group
parity.

A MARKER, END or SWEEP beat is written to each unit's FIFO as soon as that FIFO
has room, and leaves the input buffer once both have it. These beats are never
dropped, so each unit sees every lane's beats in their original order.

A HIT takes a place in its unit's FIFO only while the FIFO holds fewer than 12
beats (``HIT_LIMIT``), so the last four places (``CONTROL_RESERVE``) are kept
for MARKER, END and SWEEP beats. A HIT that finds 12 or more beats is dropped
in the same cycle, ``overflow_strobe`` pulses for the lane, and ``lost`` is
set in the END beat of the frame that goes to that unit only. The chaining
unit turns that ``lost`` into QUEUE_OVERFLOW in the frame's DONE beat, which
flags the flow. The other unit's END keeps the verifier's own ``lost`` bit. A
HIT therefore never holds the verifier, except at a FIFO that is not ready
because the other side is in reset, where it waits instead of being counted
as a drop.

The verifier is held only by a MARKER, END or SWEEP beat that finds its FIFO
full. Hits fill at most 12 places, so the FIFO then holds at least four
control beats that its unit has not taken. A hold therefore means that the
unit has taken none of the lane's beats for the time in which the lane sends
four control beats (see `Queue depths`_), and a unit stalled for longer holds
the scan stream behind it. The parser then drops whole frames at their first
beat and counts them (specification, "Receive-path overload").

Whether the splitter can take a beat depends on the synchronized read
pointers of both hit FIFOs of its lane. The input buffer keeps that path
inside the router, because its ``hit_ready`` follows from its own pointers
alone. A stall of the splitter reaches the verifier one clock later, and the
second place takes the beat that arrives in that clock, so the lane still
takes a beat in every clock in which the splitter does. The buffer keeps both
places in flops (184 FF and 92 LUT4 for the output multiplexer), where a
two-entry memory would take 23 ``DPR16X4`` blocks. Both two-place buffers
behave like a two-entry FIFO. They take a beat only while a place is free at
the start of the clock.

Queue depths
------------

The chaining unit reads its four lane FIFOs round robin, so these FIFOs are
the chaining queue of the latency budget (architecture, "Rates and latency").
The figures that size them are:

=================================== ===================================
Figure                              Value
=================================== ===================================
Hits, summed over four lanes        55.6 M/s
Hits per unit                       27.8 M/s
Hits per lane at line rate          13.9 M/s, 6.9 M/s per unit
Unit service at 80 % efficiency     36 M/s, load 77 %
Chaining queue and pipeline budget  0.60 µs, 21.6 hits at 36 M/s
Reserve of the budget               0.5 µs, 18 hits
=================================== ===================================

Hits may take 12 of the 16 places of a lane FIFO. The other four are the
reserve for control beats. A lane at line rate sends a MARKER and an END per
frame, at most one frame every 672 ns (84 byte times of a minimum frame with
its preamble and gap), and a SWEEP between frames, so four places hold the
control beats of two minimum frames and a sweep, 1.34 µs of the lane's
traffic. That is more than twice the chaining budget of 0.60 µs. A unit that
takes the lane's beats within that budget frees a place before the reserve
fills, and a lane is held only by a unit stalled well past it, whose hits
would miss their deadline anyway.

A lane FIFO of 12 hits drains in 0.33 µs at the full rate of its unit, and the
four lane FIFOs of a unit hold 48 hits, which take 1.3 µs. Beyond 16, a deeper
FIFO would only hold hits that cannot be chained before the verdict deadline
of their frame, so it would turn a QUEUE_OVERFLOW flag into a DEADLINE flag
and nothing more. Below 16 the FIFO starts to throttle. A pointer takes about
six cycles to cross and come back through the two-flop synchronizers, so eight
entries would only just keep a lane streaming at one beat a clock and leave no
room for a burst.

Hits arrive in bursts, because a frame's hits come together. Taken as an
M/D/1 queue at 77 % load, the probability that a unit has more than n hits
waiting falls as about 1.65^-n, so 12 waiting hits are exceeded for about 2.4
in 10^3 hits even if all of them came from one lane, and such hits are already
close to their deadline. Spread over four lanes, a lane holds 12 of them far
less often. A single hot key (one flow and one signature) always
goes to one unit. The chaining pipeline takes a hit on an address in flight
through its bypass at one per chain clock, faster than a verifier lane can
produce hits, so a hot-key burst does not build a queue. A hot signature seen
in many flows is spread over both units by ``sel``. The long Verilator runs at
the stated rate are meant to confirm these depths.

The result FIFOs carry one DONE per frame, a MATCH per completing signature and
the SWEEP_DONE beats, at most 1.5 M frames/s per lane. The verdict unit takes a
result every other scan clock per lane and holds a unit's results only while
its oldest frame waits for the other unit, at most one deadline (about two
minimum frames). Sixteen entries hold eight frames of a DONE and a MATCH. When
one is full the chaining unit's lane output waits, and nothing is lost.

Every FIFO is 16 entries of distributed RAM, 92 bits for hits and 77 bits for
results, which takes 23 or 20 ``TRELLIS_DPR16X4`` blocks. The router uses no
block RAM.

Sessions
--------

A session starts when ``scan_enable`` is high and both domains are out of
reset, in these steps:

1. The scan side raises its request, which crosses into chain_clk.
2. The chain side raises ``clear_req`` for both units.
3. Each unit clears its SRAM and stash and raises ``clear_done``. The router
   lowers that unit's ``clear_req`` when it sees ``clear_done``.
4. With both units cleared, the chain side raises its acknowledge, which
   crosses back into scan_clk.
5. The scan side raises ``scan_active`` and pulses ``session_strobe``.

``clear_done`` may be a pulse or a level that the unit holds until
``clear_req`` falls. A new clear is requested only once ``clear_done`` is low
again, so a level left over from the previous session is never taken as the
next acknowledge.

The session ends when ``scan_enable`` falls, when ``scan_rst`` is asserted,
when the synchronized ``chain_rst`` is seen in scan_clk, or when the
acknowledge drops. A chain reset ends ``scan_active`` within three scan clocks
of its assertion (two synchronizer stages and the state register). A new
session waits until the chain side has dropped its acknowledge, so every
session has a clear of its own.

All 16 FIFOs are held in reset on both sides while no session runs: the scan
side while ``scan_active`` is low and the chain side until its acknowledge is
up. Nothing queued in one session reaches the next, and no beat is forwarded
into chain_clk outside a session. While no session runs the router takes and
discards every hit beat at its input, so the verifiers never wait on a chain
domain in reset, and the chain side takes and discards every result. A beat
taken in the last clock of a session is still in the input buffer when the
session ends, and the splitter discards it. A frame whose MARKER was
discarded is discarded to its END, even if a session starts in the middle of
it.

A session that ends in the middle of a frame leaves the units with a MARKER
and no END. The clear at the start of the next session must drop such a frame
as well as the SRAM contents.

Clock crossings
---------------

============================ ========= ========= =====================================
Signal                       From      To        Synchronizer
============================ ========= ========= =====================================
hit beats, eight streams     scan_clk  chain_clk ``gw_router_fifo``, Gray pointers
result beats, eight streams  chain_clk scan_clk  ``gw_router_fifo``, Gray pointers
FIFO side resets             both      both      ``gw_sync`` inside ``gw_router_fifo``
session request              scan_clk  chain_clk ``gw_sync``
session acknowledge          chain_clk scan_clk  ``gw_sync``
``chain_rst`` indication     chain_clk scan_clk  ``gw_sync``, reset value 1
============================ ========= ========= =====================================

The data words of each FIFO are read only after their write pointer has
crossed, so they need no synchronizer. In the out-of-context runs below the
longest routed path between the domains is 2.41 ns (scan_clk to chain_clk) and
2.18 ns (chain_clk to scan_clk) over seeds 1 to 4, well inside one period of
either clock, so the skew between the bits of a Gray pointer stays below one
source cycle. The input buffers and the buffers at the chaining unit's side
each run in one clock and add no crossing.

Resources and timing
--------------------

``make -C tb/unit/router ooc`` synthesizes the router alone with ``synth_ecp5`` and
places and routes it with ``nextpnr-ecp5 --out-of-context`` on seed 1, with
scan_clk at 107 MHz and chain_clk at 120 MHz, a third above their clocks. Seeds
2 to 4 are run in the same way on the same netlist. LUT4 places count each
carry cell as two and each distributed RAM block as six. Packed cells are the
``TRELLIS_COMB`` cells that nextpnr reports after packing. Before is commit
b098ec4, and after is the router with its crossing FIFOs in
``gw_router_fifo`` and the splitter's decision written as a few terms.

================================ ============================= =============================
Figure                           Before                        After
================================ ============================= =============================
LUT4 cells (synthesis)           2,032                         2,083
Carry cells (``CCU2C``)          144                           0
Distributed RAM (``DPR16X4``)    344                           344
Flip-flops                       2,915                         2,915
Block RAM                        0                             0
LUT4 places                      4,384                         4,147
Packed cells                     4,578                         4,148
Fmax scan_clk, seeds 1 to 4      136.7, 131.5, 136.2, 130.6    148.4, 144.7, 136.6, 142.9
Fmax chain_clk, seeds 1 to 4     147.4, 145.1, 148.7, 146.6    181.7, 174.7, 185.5, 179.0
================================ ============================= =============================

The memories and the buffers' multiplexers follow from the queue depths and
the two-place buffers above, so only the control logic can be reduced without
a change of behaviour.

========================================== ============= ============ =====
Part                                       Places before Places after FF
========================================== ============= ============ =====
FIFO memories, 8 of 23 and 8 of 20 DPR16X4 2,064         2,064        0
Buffer multiplexers, 12 of 92 LUT4         1,104         1,104        2,208
Pointers, flags, splitters and session     1,216         979          707
========================================== ============= ============ =====

Each crossing FIFO had three five-bit carry chains, for its two pointer
increments and its level subtraction. nextpnr adds a feed-in and a feed-out
cell to every chain, so the 144 carry cells were packed as 240, which is 480
packed cells and a third of the control logic. ``gw_router_fifo`` keeps the
pointers, synchronizers and timing of ``gw_async_fifo`` and writes the
increments and the level as gates. Full is a compare of the Gray pointers, and
the compare of a hit FIFO's level with ``HIT_LIMIT`` sits inside the FIFO as
``wr_high``. Together with the splitter's decision, which was a priority chain
before, the change adds 51 LUT4 and removes the 144 carry cells, 237 places
and 430 packed cells in all. The LUT4 count is known to about 5 %, because
netlists of the same logic written in different ways gave between 2,083 and
2,194 LUT4 out of context. The carry cells are the certain part of the saving.

``make synth pack`` on the whole design:

================================ ================= =================
Figure                           Before (b098ec4)  After
================================ ================= =================
LUT4                             54,510            54,176
CCU2C                            5,280             5,137
DPR16X4                          2,504             2,504
Flip-flops                       45,791            45,791
DP16KD                           206               206
Packed cells, of 83,640          84,558            83,748
================================ ================= =================

Both pack into more cells than the device's 83,640, so the whole design still
needs reductions in other units before it can be placed.

Every seed is faster than before and above both targets. The scan_clk paths
that limit these runs go from an input buffer's read pointer through the
splitter's decision to a hit FIFO's write enable or write pointer. The
chain_clk paths go from the chain side's session register or a result FIFO's
read-reset synchronizer to the result FIFOs' write pointers. Out of context
Yosys merges the synchronizers of one reset in several FIFOs into one flop,
which the whole design keeps apart, so these chain_clk paths carry a larger
fanout here. Out of context the unit's inputs come straight from the pins, so
the figures leave out the path from the verifier's output register that the
whole design has. Each buffer's free place loads in every clock, so the wide
enables depend on the buffer's pointers and not on ``in_valid``,
``scan_active`` or a reset.

The change keeps every register of the router and its behaviour in every
clock. ``make -C tb/unit/router fifo-equiv`` proves with SymbiYosys
(``abc pdr``) that ``gw_router_fifo`` and ``gw_async_fifo`` give the same
outputs and levels at 4 and at 8 entries, from reset, with both clocks free and
every reset held for six edges of both clocks. At 16 entries the same proof did
not end within 50 minutes, and a bounded run of 40 steps found no difference.
The splitter was proven equal to the one before
with Yosys ``equiv_induct``. In Icarus every port of the unit testbench shows
the same values as before in every clock of seeds 1 to 3.

Verification
------------

The testbench (``tb/unit/router``) runs scan_clk at 80 MHz and chain_clk at
90 MHz, each half period drawn with up to 4 % jitter. Every lane source sends
frames of a MARKER, up to 12 HITs and an END, with SWEEP beats between frames
and random gaps. The sinks stall at random, and the results flow back with
random stalls on both sides. The checks are:

* every unit receives each lane's beats in order, and every HIT arrives at the
  unit that ``sel`` names;
* a missing HIT shows as ``lost`` in that unit's END of the frame, and the
  drops of each lane equal its ``overflow_strobe`` pulses (one unit slowed to
  4 % ready forces drops);
* a HIT never waits at the splitter while its FIFO's far side runs, and a
  MARKER, END or SWEEP that waits eight scan clocks at a full FIFO finds at
  least four control beats queued for that unit and lane;
* results arrive complete and in order per unit and lane;
* ``scan_active`` rises only after both units have acknowledged a clear since
  the last session, with one ``session_strobe`` each time;
* no chain input is forwarded outside a session, and ``scan_active`` falls
  within two scan clocks of ``SCAN_ENABLE`` and within four of a chain reset;
* ports are quiet in reset, no control output is unknown, and a beat offered
  in the first cycle after each reset is taken.

The sequence covers a steady session, drops, unit 1 stopped for 1,500 scan
clocks with frames of up to 64 hits, ``SCAN_ENABLE`` falling in mid-traffic, a
chain reset and a scan reset in mid-traffic, and a chain reset during the
clear. ``make -C tb/unit/router sim`` runs it in Verilator (seeds 1 to 3) and
in Icarus (seed 1). Each run passes five sessions and forwards about 26,000
hits and 61,000 results. Without the reserve the stopped unit fills a FIFO
with hits, and seeds 1 to 3 hold a control beat with one to three control
beats queued.

``make -C tb/unit/router faults`` plants each of these faults in a copy of the
design, and the testbench fails on every one:

============================================== =============================================
Fault                                          First failure
============================================== =============================================
``sel`` without the slot parity                beat at the wrong unit
unit 1's END without the dropped-hit ``lost``  END without lost
drop without ``overflow_strobe``               drop count differs from the strobes
no places kept for control beats               control beat held with one control
                                               beat queued
a HIT waits for a full FIFO                    HIT held instead of dropped
session with one unit cleared                  session did not start
session kept through a chain reset             session still up 50 scan clocks later
FIFOs not flushed between sessions             stale result after the next session start
============================================== =============================================

A session's expectations are reset at the falling edge in the clock of its
``session_strobe``, so that a beat taken at the next rising edge, the first
one the input buffer can take in the session, is checked against the session.

Not covered here: the rate and latency of the full chaining path, which need
the long Verilator runs of the whole design, and the timing of the router's
paths to the verifiers and the chaining units, which only the whole design
has.
