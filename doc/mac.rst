Ethernet MAC
============

Every port has one gigabit MAC (``gw_mac``). It receives RGMII in the PHY's
own clock, checks each frame and writes it as 16-bit beats into a crossing
FIFO that the parser reads in scan_clk. Frames from the verdict unit cross the
other way into tx_clk and leave through RGMII with preamble and SFD added. Only
1000 Mb/s is supported. The four instances share no logic, so a fault on one
port leaves the other lanes alone. The stream formats are those of the gateway
specification (Receive and frame copy).

============================ ======== ========= =================================
Port                         Dir      Clock     Use
============================ ======== ========= =================================
rgmii_rxc                    in       own       PHY receive clock, on a PCLK pin
rgmii_rx_ctl, rgmii_rxd[3:0] in       rgmii_rxc RX_CTL and RXD, both edges
rgmii_txc                    out      tx_clk    forwarded transmit clock
rgmii_tx_ctl, rgmii_txd[3:0] out      tx_clk    TX_CTL and TXD, both edges
tx_clk, tx_rst               in                 125 MHz board clock and its reset
scan_clk, scan_rst           in                 80 MHz scan clock and its reset
rx_valid, rx_ready, rx_beat  out, in  scan_clk  receive stream (``rx_beat_t``)
rx_backlog                   out      scan_clk  32 or more beats wait in the receive
                                                FIFO
tx_valid, tx_ready, tx_beat  in, out  scan_clk  transmit stream (``tx_beat_t``)
backlog_high                 in       scan_clk  shorten the inter-frame gap
link_up                      out      scan_clk  receive domain out of reset and
                                                its clock running
tx_strobe[1:0]               out      tx_clk    frame sent, frame lost
============================ ======== ========= =================================

======================= ========================================================
Module                  Contents
======================= ========================================================
``gw_rgmii_rx``         DELAYG and IDDRX1F on RX_CTL and RXD
``gw_mac_rx``           framing, CRC, status, beat writer (receive clock)
``gw_mac_link``         in-band status, clock-loss detector, receive resets
``gw_mac_rx_fifo``      receive crossing, LUT RAM, output register
``gw_mac_rx_out``       output register and truncation (scan_clk)
``gw_mac_tx_in``        transmit writer side and loss accounting (scan_clk)
``gw_mac_tx``           prefetch, sender, gap, counters (tx_clk)
``gw_rgmii_tx``         ODDRX1F on TX_CTL, TXD and TXC, DELAYG on TXC
======================= ========================================================

Receive path
------------

RX_CTL and RXD each pass through a DELAYG in SCLK_CENTERED mode into an
IDDRX1F clocked by RXC. Q0 holds the rising-edge sample and Q1 the
falling-edge sample after it, so one receive clock gives the byte
``{Q1, Q0}`` of RXD, RX_DV as Q0 of RX_CTL and RX_ER as Q0 xor Q1. The
receiver takes one byte per clock.

A burst starts with any number of 0x55 bytes followed by the SFD (0xD5). A
burst with another preamble byte or with RX_ER before the SFD is ignored up to
the end of RX_DV. Every byte from the destination address to the FCS is passed
on. A beat is written when the byte after it arrives, so the last beat of the
frame is still held when RX_DV falls and can carry ``last`` and the status.
Bytes after the 1,536th are counted and enter the CRC but are not written.
An SFD followed by no byte is ignored.

=========== =====================================================================
Status      Set on the last beat when
=========== =====================================================================
fcs_bad     the CRC-32 of every received byte, FCS included, does not leave the
            residue 0xDEBB20E3, RX_ER was asserted inside the frame, or the
            receive FIFO had no space for the rest of the frame
runt        the frame has fewer than 64 bytes
oversize    the frame has more than 1,522 bytes, which includes every frame cut at
            1,536 bytes
truncated   the status nibble after the frame reports link down, or the receive
            domain was reset inside the frame
=========== =====================================================================

A frame cut for lack of space is not marked truncated, which would report a
link loss (see `Receive FIFO`_).

The byte stream reaches the framer one clock after the link monitor, so a
frame whose RX_DV falls with the link is closed truncated.

Receive FIFO
~~~~~~~~~~~~

The crossing is ``gw_mac_rx_fifo``: Gray pointers synchronized by
``gw_sync``, 64 places in LUT RAM, and each side held empty while the other is
in reset, as in ``gw_async_fifo``. It differs in two points. Its level is
registered on the write side, and its output is a register. The library FIFO
computes ``wr_ready`` from the synchronized read pointer and feeds it into the
RAM write enable, which limited the receive clock to 142 MHz at 128 places.

The storage is 24 DPR16X4 cells, six 4-bit columns of four 16-word rows,
written in the receive clock and read asynchronously in scan_clk. A word is
read only after its write pointer has passed the two-flop synchronizer, so the
write has long settled when the read data are taken. The read data load the
output register directly whenever it is empty or being read, so the FIFO
delivers one beat per scan clock while the parser is ready. The output stage
(``gw_mac_rx_out``) decides from that register and its own state, so none of
its enables depends on the RAM. The read side reports empty to the drain rules
(Link and clock loss) only when the output register is empty as well.

The beats arrive at 62.5 M/s (one per two receive clocks, 62.51 M/s at
+200 ppm), and the parser takes up to 80 M/s while it is ready. The writer
judges space from a level two clocks old, and at most two beats are written in
any three clocks, so a data beat is written only while the level is at most
60. That leaves a place for the last beat of every started frame, which is
written without a check.

The level that the writer sees lags the reads. A ready parser reads a beat at
most three scan clocks (37.5 ns) after it is written, because the write
pointer passes two flops and the clocks have any phase. The read pointer
reaches the writer's level register within three receive clocks (24 ns), and
the level and the space flag are registered once each (16 ns). A decision
therefore counts only the beats written between 77.5 ns and 24 ns before it,
at most four at one beat per 16 ns. With the parser taking every beat the
writer never sees a level above 4, and the other 56 places are left for the
parser's pauses.

======================================= ==========================================
Figure                                  Value
======================================= ==========================================
Places                                  64 beats (128 bytes)
Usable before a frame is cut            at least 60 beats
Level seen while the parser takes       at most 4 (3 measured)
every beat
Longest parser stall without loss       (60 - 4) / 62.51 M/s = 0.90 µs
Time to empty a full FIFO               60 / (80 - 62.5) M/s = 3.4 µs
======================================= ==========================================

The read side registers ``rx_backlog`` while 32 or more beats wait behind the
output register, as far as its synchronized write pointer shows. The parser
waits only at a frame's first beat, until it can take the whole frame without
a pause, and then reads it at one beat per clock. A first beat that still
waits when ``rx_backlog`` rises is dropped with the rest of its frame, which
the parser reads at one beat per clock and counts (header parser, Frame buffer
and throughput). From 32 beats seen, the pointer crossing, the registers of
``rx_backlog`` and of the parser and the beats held in the output registers
let about eight more in before the reads resume, so the writer sees at most
40 against its limit of 60 (36 measured). A frame is never cut while the
parser follows this rule.

The writer still guards its places against a reader that does not. When a data
beat finds no space, a frame the parser has seen start is ended at once with
an empty last beat (``keep`` 2'b00) that carries ``fcs_bad`` and not
``truncated``, and a frame with no beat written yet is dropped whole. The rest
of the burst is ignored. The parser takes an empty last beat without
``truncated`` as a frame cut for lack of space, which the gateway
specification counts as an FCS error and flags with QUEUE_OVERFLOW
(Receive-path overload), so that LINK_LOSS stays with link and clock loss.

Link and clock loss
-------------------

Between frames (RX_CTL low on both edges) the PHY drives the in-band status
on RXD: bit 0 link, bits 2:1 speed, bit 3 duplex. The link monitor counts
receive clocks while the last status seen reports link up at 1000 Mb/s
(speed 2'b10). After 1,024 such clocks the link is good. Any other status
clears the count at once, and the duplex bit is not used. The PHY must be
configured to send in-band status.

A clock-loss detector in scan_clk watches bit 2 of a counter that runs on the
receive clock, which toggles every 32 ns. When it has not changed for 64 scan
clocks (800 ns) the clock is lost. The counter is reset only by scan_rst.
The bit may last have changed 24 ns before the final receive clock edge, and
its synchronizer, the comparison and the ``link_up`` register add four scan
clocks, so ``link_up`` falls at most 874 ns after that edge. The testbench
allows 900 ns.

The loss is held in scan_clk until the receive domain is seen in reset. A
clock that returns before the parser has read the FIFO is therefore still a
loss. The held loss is synchronized into the receive clock, where the link
monitor takes it as bad status, so the receiver closes the open frame
truncated when RX_DV falls and the domain is reset once the FIFO is empty,
as on link down.

============================= ===================================================
Event                         Sequence
============================= ===================================================
Link down or wrong speed      A frame whose RX_DV falls with the link down is
                              closed truncated by the receiver. Once the parser
                              has read every beat, the receive domain is reset.
Receive clock stops           Once the parser has read every beat the stopped
                              domain wrote, the receive domain and its link
                              monitor are reset asynchronously. The scan side
                              then ends a frame that the parser has seen start
                              with an empty beat carrying ``last`` and
                              ``truncated``.
Clock returns before the      The held loss reaches the link monitor as bad
reset                         status. The receiver closes the open frame
                              truncated, and the receive domain is reset once
                              the parser has read every beat, as on link down.
Clock and link return         The reset is released in the receive clock after
                              1,024 clocks with good status. The receiver waits
                              for RX_DV low and starts at the next preamble.
scan_rst                      The receive domain is reset with it, and released
                              as above.
============================= ===================================================

Waiting for the parser to empty the FIFO keeps every complete frame. The scan
side also drops a beat that arrives with no frame open and without ``first``,
so a cut frame never continues into the next. ``link_up`` is low while the
receive domain is in reset or a clock loss is held.

Transmit path
-------------

The writer side (``gw_mac_tx_in``) passes beats into a ``gw_async_fifo`` of
32 places. In tx_clk an 8-place ``gw_fifo`` and a register for the beat being
sent follow it, so the sender knows how much of the frame has arrived. The
sender starts a frame when the gap has passed and it holds four beats of it or
its last beat, sends seven bytes of 0x55 and the SFD, then the frame bytes
unchanged. A last beat with ``keep`` 2'b00 ends the frame after the beat
before it. TXD and TX_CTL leave through ODDRX1F cells, with TX_EN on the rising
edge and TX_EN xor TX_ER on the falling edge.

The verdict unit releases a frame at one beat per scan clock (160 MB/s), which
is faster than the line, so transmission is cut-through. Let the first beat be
written at t0. Beat k is written by t0 + 12.5k ns and reaches the sender at
most L_max later, and the start comes no earlier than beat 3 reaches it,
t0 + 37.5 ns + L_min. Beat k must be there when its first byte goes out, at
the start plus 64 ns of preamble and SFD plus 16k ns. Underrun is therefore
impossible while L_max - L_min <= 101.5 ns + 3.5k ns. The difference is the
uncertainty of the pointer synchronizer, at most two tx_clk and one scan_clk
periods (28.5 ns), so at least 73 ns of margin remain, which is also the total
time the writer may pause inside a frame. A frame that does run dry sends one
byte with TX_ER, is counted lost, and its remaining beats are dropped.

The 32 places, the prefetch and the beat register hold 41 beats. They fill by
17.5 M beats/s while a frame is released faster than it is sent, so
``tx_ready`` throttles the writer to line rate after 2.3 µs. No
more depth is needed, because the frame stays in the verdict unit's buffer.

Inter-frame gap
~~~~~~~~~~~~~~~

The gap is 12 byte times. While ``backlog_high``, synchronized into tx_clk, is
set, the next gap is 8 byte times. At 1,518-byte frames this gains 4 of
1,538 byte times, 2,600 ppm, against 400 ppm for two clocks at 200 ppm
(design review, row 7).

Counters
--------

The MAC counts nothing itself. Receive errors travel as status bits, and the
transmit side reports through ``tx_strobe``, one tx_clk cycle per frame.

====== ===========================================================================
Bit    Strobe
====== ===========================================================================
0      A frame was sent whole.
1      A frame was lost: aborted with TX_ER by an underrun or a scan reset, or
       accepted and not sent when tx_rst came. The latter are strobed after the
       reset ends, one per clock.
====== ===========================================================================

A frame counts as sent at the tx_clk edge at which the ODDRX1F cells take its
last byte from ``rise`` and ``fall``, which is the edge after the byte is
loaded, or after an empty last beat the edge at which the sender finds it.
tx_rst clears ``rise`` and ``fall`` asynchronously, so a frame that it cuts
before that edge, in its last byte as well, is not sent whole and counts as
lost.

The writer side counts frames whose first beat it accepted, and the sender
counts frames sent or aborted, on a counter that tx_rst does not clear and that
crosses back in Gray code. When the writer side sees tx_rst end, the
difference is the number lost. It then passes that number to tx_clk as a
Gray-coded total that advances by one per scan clock. The frame that the
writer was in the middle of when tx_rst was seen has its remaining beats
accepted and dropped at once, one per scan clock up to its last beat, during
the reset and after it if the reset ends first. The frame behind it leaves as
soon as both are over. A frame that starts while tx_rst is seen waits, and
tx_ready stays low for it.

Resets
------

The MAC registers tx_rst and scan_rst once more, one kept copy for each side
(sender and transmit FIFO read side in tx_clk, receive side and transmit
input in scan_clk), so that each copy is placed beside its own flip-flops.
Each side therefore leaves reset one clock after the copy that the top level
gives the MAC.

================ ===============================================================
Reset            Effect on the MAC
================ ===============================================================
receive domain   Generated inside the MAC (Link and clock loss).
tx_rst           Sender, prefetch and FIFO read side are reset, and TX_EN drops
                 at once. Frames accepted and not sent, the frame cut in its
                 last byte included, are counted on ``tx_strobe[1]``. The
                 receive side is not touched.
scan_rst         The receive domain is held in reset. The sender aborts a frame
                 on the wire with TX_ER and counts it. Frames still in the
                 transmit FIFO are dropped without a count, and the transmit
                 counters restart.
================ ===============================================================

Clock crossings
---------------

====================== ============ ============ ===============================
Signal                 From         To           Method
====================== ============ ============ ===============================
receive beats          rgmii_rxc    scan_clk     ``gw_mac_rx_fifo``
receive reset          rgmii_rxc    scan_clk     ``gw_sync`` in the FIFO
heartbeat bit          rgmii_rxc    scan_clk     ``gw_sync``, toggles every
                                                 32 ns
scan_rst, hold         scan_clk     rgmii_rxc    ``gw_reset_sync``
held clock loss        scan_clk     rgmii_rxc    ``gw_sync``
transmit beats         scan_clk     tx_clk       ``gw_async_fifo``
scan_rst               scan_clk     tx_clk       ``gw_sync``, ``gw_reset_sync``
backlog_high           scan_clk     tx_clk       ``gw_sync``
lost total, 8 bits     scan_clk     tx_clk       Gray, ``gw_sync``, one step
                                                 per scan clock at most
tx_rst                 tx_clk       scan_clk     ``gw_sync``
retired count, 8 bits  tx_clk       scan_clk     Gray, ``gw_sync``, one step
                                                 per frame at most
====================== ============ ============ ===============================

The longest routed cross-domain path in the out-of-context runs is 1.82 ns
(scan_clk to rgmii_rxc), well under any destination period, so a Gray word is
never seen with two bits in flight. The receive FIFO's LUT RAM is written in
rgmii_rxc and read in scan_clk. A word enters the output register no earlier
than two scan clocks after its write, because its write pointer must first
pass the synchronizer, so that path needs no constraint.

RGMII timing
------------

nextpnr does not time the RGMII pins, so both directions are budgeted by hand.
Figures marked assumed must be checked against the PHY chosen for the board.

The PHY adds its receive clock delay (RGMII-ID), so RXC arrives centred in
each 4 ns bit. The DELAYG in SCLK_CENTERED mode (39 steps) balances the
primary clock insertion delay from the PCLK pin, as the ECP5 high-speed I/O
technical note sets out for a centred generic DDR input.

====================================== ========== ==============================
Receive figure                         Value      Source
====================================== ========== ==============================
Bit time                               4.0 ns     125 MHz, both edges
PHY delay of RXC                       2.0 ns     assumed
Setup at the FPGA pins, minimum        1.0 ns     assumed (RGMII 2.0, TsetupR)
Hold at the FPGA pins, minimum         1.0 ns     assumed (RGMII 2.0, TholdR)
Board skew, RXC to RXD                 0.1 ns     assumed
IDDRX1F window, setup and hold         0.52 ns    assumed, ECP5 data sheet
                                                  figure for a centred input
Margin, each side                      0.38 ns    1.0 - 0.1 - 0.52
====================================== ========== ==============================

The PHY is assumed strapped without its transmit clock delay, so the MAC
delays TXC itself. TXC comes from an ODDRX1F that drives 1 then 0, in step
with the data cells, and passes through a DELAYG of 80 steps.

====================================== ========== ==============================
Transmit figure                        Value      Source
====================================== ========== ==============================
Data to TXC skew at the pins           0.5 ns     assumed, before the delay
TXC delay, 80 steps of 25 ps           2.0 ns     step size assumed
Setup seen by the PHY                  1.5 ns     2.0 - 0.5
Hold seen by the PHY                   1.5 ns     4.0 - 2.0 - 0.5
PHY setup and hold, minimum            1.0 ns     assumed (RGMII 2.0, TsetupR,
                                                  TholdR)
Margin, each side                      0.5 ns
====================================== ========== ==============================

The DELAYG step is not calibrated and varies with process, voltage and
temperature. A PHY that adds its own transmit delay needs the 80 steps set to
0 (``TXC_DELAY_TAPS`` of ``gw_rgmii_tx``).

Latency
-------

The testbench measures the receive path from the end of a frame's last byte at
the pins to its last beat leaving the MAC, with the parser ready, and the
transmit path from the first beat taken to the first preamble bit at the pins,
on an idle line. The cell models include the IDDRX1F's one clock and the
ODDRX1F's two clocks of pipeline.

=========== ============ ======================================================
Path        Measured     Share in the architecture's latency budget
=========== ============ ======================================================
Receive     92.1 ns      0.10 µs
Transmit    99.8 ns      0.15 µs
=========== ============ ======================================================

The receive figure is Verilator's, and Icarus gives 92.6 ns. With the block
RAM and its read register the receive path took one scan clock more
(104.6 ns), 4.6 ns past its share. The LUT RAM's asynchronous read feeds the
output register directly and leaves 7.9 ns of the share.

Verification
------------

The unit testbench (``tb/unit/mac``) runs two MACs side by side. Lane 1 carries
steady traffic in both directions while lane 0 takes the faults, and the two
receive clocks sit at +200 and -200 ppm, then swap. Each PHY model plays a
queue of byte times on its own receive clock, with the offset in ppm, and can
stop the clock, for a set time or until the testbench restarts it, or change
the in-band status between any two byte times. A parser model drops
``rx_ready`` on one clock in ten at random, can pause after the first and the
last beat of each frame, and can stall. A monitor records the highest receive
FIFO level that the writer sees and fails the run if the FIFO ever holds more
than 64 words. The transmit writer
sends one beat per scan clock and can pause once inside a frame. A monitor in
the PHY model takes TXD and TX_CTL on the TXC edges and records each frame's
bytes, TX_ER, preamble and the gap before it. The I/O cells are simulated by
models written from the ECP5 high-speed I/O technical note. ``make sim`` lints
the RTL with Verilator and runs the testbench in Verilator (``--timing``) and
Icarus, each run passing only on its final PASS line.

=============================================== ==================================
Scenario                                        Checked
=============================================== ==================================
40 frames of 64 bytes and 6 of 1,518 bytes,     every byte and status bit in both
back to back with 12-byte gaps, +200 and        directions, smallest transmit gap
-200 ppm, both directions                       exactly 12
Odd lengths, FCS error, RX_ER, 60 and 9 bytes,  ``keep`` on odd frames, fcs_bad,
1,522, 1,523, 1,536 and 1,601 bytes             runt, oversize, cut at 1,536
``backlog_high`` set, then cleared              smallest gap exactly 8, then 12
Link drop inside a frame                        one truncated frame, ``link_up``
                                                falls once and returns
Receive clock stops for 3 µs inside a frame     truncated beat from the scan side,
                                                resume at the next preamble
Receive clock stops inside a frame while the    ``link_up`` down within 900 ns with
parser stalls, parser resumes, clock returns    beats still in the FIFO, earlier
                                                frames intact, cut frame ends with
                                                an empty truncated beat and is
                                                counted, ``link_up`` low until
                                                1,024 clocks after the clock
                                                returns, then frames intact
Receive clock returns before the stalled        ``link_up`` stays low, earlier
parser has read the FIFO                        frames intact, cut frame truncated,
                                                ``link_up`` back only after the
                                                reset and 1,024 clocks
In-band status reports 100 Mb/s                 link down, then up again
8 back-to-back frames of 1,522 and 1,536        every byte, level seen by the
bytes at +200 ppm, parser always ready          writer at most 4 (3 reached)
16 such frames, parser dropping one clock in    every byte, level at most 60
ten and pausing up to 32 clocks after the       (39 and 45 reached)
first and the last beat of each frame
Parser stalls of 0.7 µs and 2 µs                no loss at 0.7 µs (level 38), at
                                                2 µs the FIFO fills (level 63) and
                                                a frame is cut with an empty
                                                ``fcs_bad`` beat, none is
                                                truncated, the FIFO never holds
                                                more than 64 words, later frames
                                                intact
Parser waiting up to 100 clocks at every first  each frame whole or dropped at its
beat and dropping frames on ``rx_backlog``      first beat (22 and 25 of 60
                                                taken), none cut, level at most 40
                                                (36 reached), ``rx_backlog`` set
                                                only with 31 or more words held
                                                and clear with 37 or fewer
Empty last beats, writer pause of 2.5 µs        frames intact, one underrun, one
                                                lost strobe
tx_rst with frames queued on both lanes         lost strobes equal the frames lost,
                                                sent strobes equal frames sent
tx_rst at each tx clock from 240 ns before to   at every step the frame is whole
232 ns after the end of a 273-byte frame at     with one sent strobe, or cut with
the pins, and from 80 ns before to 80 ns after  one lost strobe; the latest cut is
for 274 bytes with and without an empty last    32 ns before the end, in the last
beat, 3 ns after a tx_clk edge                  byte
scan_rst with frames arriving                   both lanes resume, no stray beat
Whole run                                       lane 1 never loses its link
=============================================== ==================================

Both simulators pass. Lane 0 received 168 and 171 whole frames, 4 truncated,
1 cut for space, 3 lost and 38 and 35 dropped at their first beat, and sent 154
whole and 43 lost. Lane 1 received 122 whole and 3 lost, all at the scan reset,
where the testbench allows losses, and sent 158 whole and 2 lost. Where two
figures are given above, the first is Verilator's and the second Icarus's.

``make faults`` plants each of sixteen faults in a copy of the RTL and
requires the testbench to fail: a gap one byte short, a wrong CRC residue,
keep 2'b11 on odd frames, the oversize limit one byte high, no FIFO space
check, a FIFO data limit three places high, no truncated beat after clock
loss, 100 Mb/s taken as link up, ``link_up`` blind to clock loss, a clock loss
dropped when the clock returns, a held loss not seen by the link monitor, no
count of frames lost at a transmit reset, a frame counted sent when its
last byte is loaded, a frame cut for space closed truncated,
``rx_backlog`` raised eight beats late, and ``rx_backlog`` never raised. All
sixteen are caught, the data limit by the FIFO monitor at 65 words.

Implementation
--------------

``make ooc`` synthesizes ``gw_mac`` alone with ``synth_ecp5`` and places it
twice. The out-of-context run has no pins for the I/O cells, so it replaces
them with fabric registers of the same function. A second run places the real
cells on port 0's pins from the pin table, with the other ports on spare pins,
to show that the IDDRX1F, ODDRX1F and DELAYG cells pack and the receive clock
reaches a global buffer. Both runs constrain rgmii_rxc and tx_clk to 166.7 MHz
and scan_clk to 107 MHz, a third above their own frequencies, and fail unless
every clock meets its target.

=================== ========= ====== ====== ======= ============= ============= =============
Run                 LUT4      FF     DP16KD LUT RAM rgmii_rxc     tx_clk        scan_clk
=================== ========= ====== ====== ======= ============= ============= =============
Out of context      1,054     532    0      39      194.9-215.1   174.9-212.4   144.4-150.8
On pins, seed 1     1,034     495    0      39      179.5         198.8         145.0
=================== ========= ====== ====== ======= ============= ============= =============

Frequencies are in MHz over seeds 1 to 4, and for the run on pins on seed 1
only. LUT4 is nextpnr's count of used logic cells, which includes the carry
chains and the LUT RAM. The run on pins also uses 11 IOLOGIC cells and 3
DCCA. Before ``rx_backlog`` and the cut beat marked ``fcs_bad``, the same
runs took 1,029 and 1,008 logic cells and 531 and 494 FF, and reached
175.8-193.6, 179.5-206.7 and 145.0-153.8 MHz out of context and 197.9, 176.8
and 147.2 MHz on pins at seed 1. The receive FIFO's 24 DPR16X4 take the place
of the DP16KD. With the block RAM the out-of-context run took 860 LUT4, 559 FF
and 15 DPR16X4 and reached 180.0-191.8, 177.0-196.7 and 142.8-145.1 MHz under
the same constraints. Counted as the gateway specification counts LUTs (LUT4
plus two per CCU2C, LUT RAM apart), one MAC takes 742 LUTs and 39 DPR16X4, so
the four take 2,968 LUTs and no block RAM, 18 above the specification's
2,950. ``rx_backlog`` and the marked cut beat add 21 of them.

The first runs missed the targets. Each step below fixed the limiting path
of the one before (seed 1, MHz).

=============================================== ========= ======= ==================================
Step                                            rgmii_rxc tx_clk  Limiting path after the step
=============================================== ========= ======= ==================================
First run                                       127.4     152.3   level sum and compare (receive),
                                                                  Gray count increment (transmit)
Space flags registered, Gray conversion as      146.3     147.7   ``wr_ready`` to RAM write enable
reductions                                                        inside ``gw_async_fifo``, Gray
                                                                  count increment
Counter events registered, binary counters      142.6     160.9   sender reading the prefetch
                                                                  LUT RAM
``gw_mac_rx_fifo``, registered beat in sender   194.7     199.8   none below the targets
Final design                                    190.5     203.4   none below the targets
=============================================== ========= ======= ==================================

The scan_clk limit in every run is the transmit writer's space count into
``tx_ready``. When the receive FIFO was a block RAM whose read register
(4.1 ns clock to output) drove the receive output stage directly, the whole
device had its scan_clk limit on the path from the RAM through the load logic
to the clock enables of ``rx_beat``, at 69.2 MHz with 9.8 ns of routing. The
FIFO's output register, which the LUT RAM now loads, still ends that path at a
register with no logic before it.

The transmit logic is sensitive to small changes elsewhere in the MAC, since
``synth_ecp5`` maps the flattened netlist as one. The run on pins reached
tx_clk 166.5 MHz at seed 3, and an earlier form of the receive output stage
failed it at seed 1 (163.1 MHz) with no change to the transmit side.

Limitations
-----------

* Frames waiting in the transmit FIFO when scan_rst comes are dropped without
  a strobe.
* The RGMII budgets rest on assumed PHY and board figures and are not checked
  by any tool. The DELAYG step size is uncalibrated.
* A PHY that reports link down later than the status nibble right after the
  frame leaves that frame closed with fcs_bad instead of truncated, unless its
  clock also stops inside the frame.
* A receive clock that returns within about 40 ns of being found lost, with
  RX_DV low, can leave the open frame closed with fcs_bad instead of
  truncated, because the held loss reaches the link monitor after the framer
  has closed the frame. The receive domain is still reset.
* The testbench does not run a scan reset while a frame is being sent.
* The parser's pauses in the testbench are a model (one clock in ten, up to
  32 clocks after a frame's first and last beat, and the wait at a first beat
  with the drop on ``rx_backlog``), not taken from the parser itself. A pause
  inside a frame that leaves more than 56 beats unread, 0.90 µs at line rate,
  cuts or drops a frame.
