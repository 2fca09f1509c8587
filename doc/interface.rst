Gateway interface
=================

The gateway has five groups of pins: four RGMII ports to the copper PHYs, two
SRAM ports to the partial-match memories, the SPI host port with its interrupt,
the board clock and reset, and five status LEDs. The signature semantics, the
table images and the behaviour under overload and reset are stated in the
gateway specification, and the timing budgets of the external interfaces are
derived in its section on rates and latency.

Ports
-----

Every top-level port of ``gw_top`` is listed below by interface. Vectors are
packed by port, so bit ``4n + i`` of ``phy_rxd`` is RXD[i] of PHY n.

=================== ===== ====== ======== ========== ======================================
Signal              Width Dir    Standard Clock      Use
=================== ===== ====== ======== ========== ======================================
``phy_rxc``         4     in     LVCMOS25 own        receive clock of PHY n, 125 MHz
``phy_rx_ctl``      4     in     LVCMOS25 phy_rxc[n] RX_DV and RX_ER, both edges
``phy_rxd``         16    in     LVCMOS25 phy_rxc[n] RXD[3:0], both edges
``phy_txc``         4     out    LVCMOS25 tx_clk     transmit clock, 125 MHz, delayed 2 ns
``phy_tx_ctl``      4     out    LVCMOS25 tx_clk     TX_EN and TX_ER, both edges
``phy_txd``         16    out    LVCMOS25 tx_clk     TXD[3:0], both edges
``sram_a_clk``      1     out    LVCMOS33 chain_clk  SRAM A clock, 90 MHz
``sram_a_addr``     20    out    LVCMOS33 chain_clk  word address
``sram_a_dq``       36    inout  LVCMOS33 chain_clk  entry data
``sram_a_ce_n``     1     out    LVCMOS33 chain_clk  chip enable
``sram_a_adv_ld``   1     out    LVCMOS33 chain_clk  ADV/LD, low for every access (single
                                                     words, no bursts)
``sram_a_we_n``     1     out    LVCMOS33 chain_clk  write enable
``sram_a_oe_n``     1     out    LVCMOS33 chain_clk  output enable
``sram_b_*``        61    as A   LVCMOS33 chain_clk  SRAM B, same signals as SRAM A
``spi_sclk``        1     in     LVCMOS33 own        SPI clock, mode 0, up to 50 MHz
``spi_cs_n``        1     in     LVCMOS33 spi_sclk   SPI chip select, low for a transaction
``spi_mosi``        1     in     LVCMOS33 spi_sclk   data from the host
``spi_miso``        1     out    LVCMOS33 spi_sclk   data to the host
``irq_n``           1     out    LVCMOS33 host_clk   interrupt, low while an enabled cause
                                                     is pending
``clk25``           1     in     LVCMOS33 own        board oscillator, 25 MHz
``rst_n``           1     in     LVCMOS33 async      board reset, low resets every domain
``led``             5     out    LVCMOS33 async      bits 3:0 link up of ports 3:0, bit 4
                                                     scan session running
=================== ===== ====== ======== ========== ======================================

Lane n is received on port n and transmitted on its partner, port ``n ^ 1``.
The SRAM clocks and the RGMII transmit clocks are forwarded from the logic
clock through an ODDRX1F cell, so their pins carry the clock that times the
other outputs of the port. The LEDs and ``irq_n`` are quasi-static and have no
timing requirement.

Pin table
~~~~~~~~~

The pin table is generated from the pin plan by ``tools/pinplan.py``, which
also writes ``constraints/gw_top.lpf``. The CI target ``pins-check``
regenerates both and fails on any difference.

.. include:: pin_table.rst

Banks and I/O voltages
~~~~~~~~~~~~~~~~~~~~~~

The board places the PHYs on the left and right sides at 2.5 V and the SRAMs
on the top and bottom at 3.3 V. The CABGA554 package bonds 259 I/O in eight
banks, and the gateway uses 182 of them.

===== ============ ===== ============================================== ==== =====
Bank  Side         VCCIO Use                                            Used Pins
===== ============ ===== ============================================== ==== =====
0     top          3.3 V SRAM A address 9:0, data 17:0, clock, CE_N,    32   32
                         ADV/LD, WE_N
1     top          3.3 V SRAM A OE_N, data 35:18, address 19:10         29   40
2     right, upper 2.5 V PHY 2 and PHY 3, receive clocks on PCLKT2_0    24   32
                         and PCLKT2_1
3     right, lower 3.3 V SRAM B address 19:14, control, data 35:0       47   48
4     bottom       3.3 V SRAM B address 13:0                            14   14
6     left, lower  3.3 V oscillator on LLC_GPLL0T_IN, reset, SPI        12   48
                         with SCLK on PCLKT6_0, interrupt, LEDs
7     left, upper  2.5 V PHY 0 and PHY 1, receive clocks on PCLKT7_0    24   32
                         and PCLKT7_1
8     bottom       3.3 V configuration flash                            \-   13
===== ============ ===== ============================================== ==== =====

Each SRAM port takes 61 pins: 20 address, 36 data, and clock, CE_N, ADV/LD,
WE_N and OE_N. Byte writes, sleep and burst mode are tied on the board,
because an entry is always written whole. The top edge has 72 pins in banks 0
and 1, so SRAM A fits there with 11 to spare. The bottom edge has only the
14 general-purpose pins of bank 4, because the 13 pins of bank 8 serve the
configuration flash. SRAM B therefore places 14 address pins in bank 4 and
continues with its other 61 - 14 = 47 pins in bank 3, at the lower right
corner next to bank 4, which has 48. Bank 3 can run at 3.3 V because the
right-side PHYs sit in bank 2 alone. The other candidate, bank 6, has only
48 - 12 = 36 pins left after the host port and the oscillator.

Each PHY takes 12 pins (RXC, RX_CTL, RXD[3:0], TXC, TX_CTL, TXD[3:0]), so a
2.5 V bank holds two PHYs in 24 of its 32 pins. Every receive clock enters on
a primary clock pin of its own bank, which reaches a global clock buffer
without fabric routing.

RGMII ports
-----------

Each port runs RGMII at 1000 Mb/s only. The PHY must add its receive clock
delay (RGMII-ID) and send in-band status between frames, and must not add a
transmit clock delay, because the gateway delays TXC itself. A port whose
status reports link down or a speed other than 1000 Mb/s, or whose receive
clock stops for 64 scan clocks, is held in reset until its clock has run for
1,024 cycles with the link up at 1000 Mb/s.

Every frame is sent with seven bytes of 0x55 and the SFD, then its bytes from
the destination address to the FCS unchanged. The gap between frames is 12
bytes, or 8 while the lane's backlog is high. A frame whose data runs out
during transmission is ended with TX_ER and counted as lost.

SRAM ports
----------

Each chaining unit owns one SRAM, a 1M x 36 pipelined NoBL part, and makes at
most one single-word access per chain clock. ADV/LD is always low and OE_N is
held low after reset, because a NoBL part turns its outputs off by itself for writes.
CE_N is low for every access, and WE_N is low for a write. Address, control
and write data change at the falling edge of the forwarded clock. Write data
follows its address by two clocks, and read data is taken two clocks after
its address. Each word holds one
partial-match entry in the format of the specification (Partial-match state,
Entry). A session starts by writing zero to all 2^20 addresses of both SRAMs,
which takes 11.65 ms.

Host port
---------

The host reaches every register, the table port, the event queue, the flag
bits and the counters over SPI, in one space of 65,536 word addresses with
32-bit words. SCLK clocks the shift registers of the slave and may run at up
to 50 MHz, and every received word crosses into host_clk (50 MHz).

SPI transactions
~~~~~~~~~~~~~~~~

The port uses SPI mode 0, most significant bit first. SCLK idles low, the
slave samples MOSI on the rising edge and changes MISO on the falling edge,
and the host samples MISO on the next rising edge. A transaction runs from the
fall of CS_N to its rise.

=============== ======= =======================================================
Phase           Bits    Content
=============== ======= =======================================================
opcode          8       0x02 write, 0x0B read, any other opcode is ignored up
                        to the rise of CS_N
address         16      word address of the first data word
dummy           8       read only, ignored
data            32 each one word per 32 bits, after which the address
                        increments
=============== ======= =======================================================

A written word takes effect when its 32nd bit has been received, within
105 ns of that rising edge, and a word cut short by CS_N is dropped. A read
has a side effect only once the last bit of its word has been sent, so a read
cut short changes nothing. MISO is low whenever no read data is being sent.

The figures below hold at the FPGA pins.

=============================================== ========= ==============
Parameter                                       Minimum   Maximum
=============================================== ========= ==============
SCLK frequency                                            50 MHz
SCLK high time, SCLK low time                   9 ns
CS_N falling to the first SCLK rising edge      10 ns
Last SCLK rising edge to CS_N rising            10 ns
CS_N high between transactions                  40 ns
MOSI setup before an SCLK rising edge           4 ns
MOSI hold after an SCLK rising edge             1 ns
MISO change after an SCLK falling edge          4.31 ns   4.73 ns
=============================================== ========= ==============

With 0.5 ns of board delay each way, MISO is valid 3.27 ns before the host's
rising edge at 9 ns low time, which leaves a host with 2 ns of setup 1.27 ns.
The budget is in the specification's section on external interface timing.

Register map
~~~~~~~~~~~~

Addresses not listed read as zero and ignore writes, writes to read-only
registers are ignored, and reserved bits read as zero. W1S bits are set and
W1C bits cleared by writing one.

================ ============== ======== ============= ==========================
Address          Name           Access   Reset         Content
================ ============== ======== ============= ==========================
0x0000           ID             R        0x5341_5244   ASCII "SARD"
0x0001           VERSION        R        0x0001_0000   major 31:16, minor 15:0
0x0002           CONTROL        RW       0             bit 0 SCAN_ENABLE
0x0003           STATUS         R                      see below
0x0004           RESET          R, W1S   0             bit 0 scan, 1 chain, 2 tx,
                                                       3 host
0x0005           IRQ_ENABLE     RW       0             bit 0 EVENT, bit 1 FLAG
0x0006           IRQ_STATUS     R        0             bit 0 EVENT, bit 1 FLAG
0x0008           FLAG_POLICY    RW       0             bit n drops lane n's
                                                       flagged and unscanned
                                                       frames
0x0009           IDLE_TIMEOUT   RW       2,289         15:0, ticks of 2^20 scan
                                                       clocks (30 s)
0x000A           BLOCK_HOLD     RW       9,155         15:0, ticks (120 s)
0x000B           DEADLINE       RW       100           7:0, scan clocks
0x0010           TABLE_SELECT   RW       0             2:0, table id 1 to 5
0x0011           TABLE_ADDRESS  RW       0             14:0, next table word
0x0013           TABLE_STATUS   R, W1C   0             see below
0x0018           EVENT_COUNT    R        0             9:0, events queued
0x0019           FLAG_WORDS     R        0             7:0, flag words not zero
0x0100 - 0x017F  FLAGS          R, W1C   0             sticky flag bits
0x0200 - 0x0266  COUNT          R        0             counters
0x4000 - 0x7FFF  EVENT          R                      event window
0x8000 - 0xFFFF  TABLE_DATA     W                      table data window
================ ============== ======== ============= ==========================

``DEADLINE`` resets to 100 scan clocks (1.25 µs), the value of the latency
budget. Values above 140 clocks break the 2 µs forwarding bound. A frame is
not decided before its frame info has arrived, 10 scan clocks after its last
byte for frames of 128 bytes or more and up to 32 for short frames, whose
flow lookup ends later, so smaller values act as that delay.

===== =============== ========================================================
Bit   STATUS field    Meaning
===== =============== ========================================================
0     SESSION         a scan session is active
1     CLEARING        SCAN_ENABLE is set, the scan and chain domains are out
                      of reset and the session has not started (SRAM clear)
2     TABLE_BUSY      table writes are still crossing to their holders
3     TABLE_ERROR     an error bit of TABLE_STATUS is set
4     CONFIG_BUSY     the settings have not yet reached scan_clk
11:8  LINK_UP         link of ports 3 to 0
12    SCAN_RESET      the scan domain is in reset
13    CHAIN_RESET     the chain domain is in reset
14    TX_RESET        the tx domain is in reset
===== =============== ========================================================

CONTROL, FLAG_POLICY, IDLE_TIMEOUT, BLOCK_HOLD and DEADLINE reach scan_clk as
one bundle, within four scan clocks of the write, so scan_clk never sees a
mix of old and new values. A scan reset returns the scan-side copy to the
reset values until the host side has sent the bundle again, which it does
without a write.

Domain resets
~~~~~~~~~~~~~

A one written to a bit of RESET requests a reset of that domain. The request
is held for 128 host clocks, and the reset controller, which runs on clk25,
turns its rising edge into a reset of 128 clk25 cycles (5.12 µs), or 16
(640 ns) for the tx domain, asserted at once and released on the third edge of the domain's own clock. A host reset
requested this way completes although it resets the register that asked for
it. What each domain reset does to the traffic is given in the specification
(Sessions and resets). The receive domain of a port has no bit, because its
MAC resets it on link or clock loss.

Ports at a reset
~~~~~~~~~~~~~~~~

Every unit port is a valid and ready stream, a table-write input without a
ready, or a level that crosses between clocks. A port takes no transfer while
the logic behind it is in reset. A unit takes nothing into a crossing once it
sees the far side in reset, which is two or three of its own clocks after that
reset starts, because the reset reaches it through a synchronizer. A unit that
has to keep its neighbour moving takes the beat and discards it instead, which
the table calls taken and discarded.

The first clock after a reset is the first edge at which the unit's own reset
input is low, or for a reset across a crossing, the first edge of the port's
clock after that reset ends. A beat held valid from inside the reset into that
clock is either taken at that edge or waits, as the last column states.

.. list-table::
   :header-rows: 1
   :widths: 20 28 28 24

   * - Port
     - In its own reset
     - In the reset across its crossing
     - First clock after the reset
   * - MAC rx (out, scan_clk)
     - rx_valid low. The receive domain is held in reset with scan_rst, so
       the frame on the wire is cut and the receive FIFO is emptied.
     - Receive domain (link or clock loss). A frame that the parser has seen
       start is closed by an empty beat with last and truncated.
     - rx_valid low. Frames return after the link has been good for 1,024
       receive clocks, from the next preamble, each starting with first.
   * - MAC tx (in, scan_clk)
     - tx_ready low. The frame on the wire ends with TX_ER and is counted
       lost, and the frames in the transmit FIFO are dropped.
     - tx_rst. The rest of a frame cut by the reset is taken and discarded up
       to its last beat, and the next frame waits with tx_ready low. Frames
       accepted and not sent are counted lost when the reset ends.
     - Not taken. After scan_rst the beat is taken by the fourth clock, after
       tx_rst within six scan clocks.
   * - Parser rx[i] (in)
     - rx_ready low.
     - None.
     - Not taken. Taken at the second edge.
   * - Parser scan[i], copy[i], info[i] (out)
     - Valid low. Nothing of a frame cut by the reset is sent after it.
     - None.
     - Valid low. The first frame after the reset has sequence number 0.
   * - Parser block, flag, sweep_done (in, no ready)
     - Ignored.
     - None.
     - Taken and dropped while the flow table is cleared (1,024 clocks).
   * - Anchor scanner in (in)
     - in_ready low.
     - None.
     - Taken.
   * - Anchor scanner out, verifier hit[i] (out)
     - Valid low.
     - None.
     - Valid low.
   * - Verifier in[i] (in)
     - in_ready low.
     - None.
     - Taken.
   * - Scanner, verifier and chaining unit table write (in, no ready)
     - The write is dropped, and the host bus sets TABLE_STATUS.LOST.
     - None.
     - The write is taken.
   * - Router hit[l] (in, scan_clk)
     - hit_ready low.
     - chain_rst. scan_active falls within three scan clocks. Hits taken
       before then enter the crossing and are lost with it, and later hits
       are taken and discarded.
     - Taken and discarded, because no session runs until the next clear.
   * - Router res[u][l] (out, scan_clk)
     - Valid low.
     - chain_rst. Valid low from three scan clocks after the start of the
       reset until the next session.
     - Valid low.
   * - Router chain[u][l] (out, chain_clk)
     - Valid low.
     - scan_rst. Valid low from three chain clocks after the start of the
       reset until the next session.
     - Valid low.
   * - Router result[u][l] (in, chain_clk)
     - result_ready low.
     - scan_rst. Taken and discarded once the end of the session has reached
       chain_clk.
     - Taken and discarded.
   * - Router clear_req (out, chain_clk)
     - Low.
     - scan_rst. Falls with the end of the session.
     - Low. The next session requests a new clear.
   * - Chaining unit in[l] (in)
     - in_ready low.
     - None.
     - Not taken. Beats wait until the clear of the next session has ended
       (clear_done high).
   * - Chaining unit out[l], clear_done (out)
     - Low.
     - None.
     - Low. Results are returned only for beats taken after the clear.
   * - Chaining unit SRAM pins
     - No access from the second chain clock of the reset.
     - None.
     - No access until clear_req rises.
   * - Verdict copy[i], info[i] (in)
     - Ready low.
     - None.
     - Not taken.
   * - Verdict res[u][i] (in)
     - res_ready low.
     - None.
     - Not taken. A result is taken only after the info of its frame.
   * - Verdict tx[i], block, flag, sweep_done (out)
     - Valid low.
     - None.
     - Valid low. Only frames received after the reset are sent.
   * - Verdict report (out, scan_clk)
     - Valid low. A report not yet taken is lost.
     - host_rst, seen as report_drop. Reports made while report_drop is high
       are dropped without being offered, and their frames are decided and
       sent.
     - Valid low. The first report made after report_drop falls is offered.
   * - Host report[u] (in, scan_clk, its FIFO side reset by host_rst)
     - host_rst. report_ready low, and for at least five scan clocks after
       the reset.
     - scan_rst. report_ready low from two scan clocks after the start of the
       reset until two after its end. Reports taken before the reset still
       reach the queue, the flag bits and the counters.
     - Not taken after either reset.
   * - Host report_drop (out, scan_clk)
     - Low.
     - host_rst. High from two scan clocks after the start of the reset until
       two after its end.
     - After a host reset, high for up to three more scan clocks.
   * - Host tw_scan (out, scan_clk), tw_chain (out, chain_clk)
     - Valid low. A word pushed while the host bus sees the domain in reset
       is dropped and sets TABLE_STATUS.LOST.
     - host_rst. Valid low, because no word is pushed.
     - A word pushed before the host bus sees the domain out of reset, two or
       three host clocks after the release, is dropped and sets LOST. Every
       later word is delivered.
   * - Host settings bundle (out, scan_clk)
     - The reset values (SCAN_ENABLE clear, DEADLINE 100).
     - host_rst. The reset values.
     - The reset values. The host side sends the bundle again without a
       write, and it arrives within twelve scan clocks.
   * - Host scan, chain and tx strobes (in)
     - Counted, because the counters belong to the host bus.
     - host_rst. The counters restart from zero.
     - A strobe in the first clock after a scan, chain or tx reset counts.

The unit testbenches in ``tb/unit/reset`` check every row except the parser's
block, flag and sweep_done inputs (``make reset-units``). Each resets its unit
in mid-traffic, holds a transfer valid through the reset and offers it again in
the first clock after it.

Table port
~~~~~~~~~~

The host loads a table by writing its id to TABLE_SELECT, the first word
address to TABLE_ADDRESS and the words into the TABLE_DATA window, one burst
or several. TABLE_ADDRESS increments after every word, modulo 32,768. The
words and their bit fields are the table images of the specification (Table
images), which the signature compiler writes.

===== ================= ======== ================= ==============================
Id    Table             Words    Holder clock      Holders
===== ================= ======== ================= ==============================
1     Anchor bitmap     2,048    scan_clk          every anchor scanner
2     Bucket table      4,096    scan_clk          every anchor scanner
3     Fragment metadata 8,192    scan_clk          every fragment verifier
4     Fragment bytes    16,384   scan_clk          every fragment verifier
5     Gap table         8,192    chain_clk         every chaining unit
===== ================= ======== ================= ==============================

The host writes every word of every table, zeros included. Table writes are
accepted only while ``CONTROL.SCAN_ENABLE`` is clear. The two words of a
fragment metadata entry (2f and 2f + 1) must be written one after the other,
because the verifier holds the first until the second arrives. At 50 MHz
the five tables (38,912 words) take 24.9 ms.

=== ============ ===============================================================
Bit TABLE_STATUS Meaning
=== ============ ===============================================================
0   BUSY         beats are still in a crossing FIFO (read only)
8   REJECTED     a write arrived while SCAN_ENABLE was set and was dropped
9   SELECT       a write arrived with TABLE_SELECT not 1 to 5 and was dropped
10  LOST         the holder's domain was in reset when the write arrived or
                 before the beat reached the holder
=== ============ ===============================================================

A dropped or lost write still advances TABLE_ADDRESS, so a load runs to its
end and the host checks TABLE_STATUS once, and loads the table again if an
error bit is set.

Event queue
~~~~~~~~~~~

The verdict unit writes one event for the first match of a flow. The queue
holds 512 events. The host reads the head event through a window of four
words. Word k of the head is at every address 0x4000 + 4m + k, so a burst from
0x4000 reads one event after another. Reading word 3 to its last bit pops the
head. Within a transaction the four words of a window come from the event
that was the head when the first of them was fetched.

==== ======= ===============================================================
Word Bits    Field
==== ======= ===============================================================
0    31      VALID, clear when the queue was empty (the other words are
             then zero and the read pops nothing)
0    29:28   lane
0    25:16   flow slot
0    10:0    signature identifier
1    31:0    flow hash 63:32
2    31:0    flow hash 31:0
3    31:0    flow offset of the end of the completing fragment
==== ======= ===============================================================

The flow hash and the flow offset identify the flow and the match even after
the slot has been given to another flow. An event that finds the queue full is
lost. It counts in the events-lost counter and in the lane's EVENT_LOST cause
counter, and it sets the flow's flag bit. The sustained drain rate over SPI is
about 389,000 events per second (see the specification's section on the host
event rate).

Flag bits and counters
~~~~~~~~~~~~~~~~~~~~~~

Every flag report and every lost event sets the sticky bit of its lane and
slot, which is bit s mod 32 of the word at 0x0100 + 32 l + s div 32 for slot s of lane
l. Writing one clears a bit. FLAG_WORDS counts the words with a bit set. The
causes are those of the specification (Flags), where bit 2 is LATE: a late
frame dropped under ``FLAG_POLICY``, or a late frame whose result holds a
MATCH.

All counters are 32 bits wide, read only and wrap at 2^32. Only a host reset
clears them, so the host works with differences. Counter i is at 0x0200 + i.

================ =================================================================
Counter i        Counts
================ =================================================================
9 l + k          lane l (0 to 3): k = 0 frames, 1 FCS bad, 2 runts, 3 oversize,
                 4 truncated, 5 dropped blocked, 6 dropped flagged, 7 passed
                 flagged, 8 unscanned
36               scan sessions started
37 + 2 l         frames sent on lane l
38 + 2 l         frames lost at a tx reset on lane l
45 + 8 u + k     chaining unit u: k = 0 hits, 1 reads, 2 writes, 3 bypasses,
                 4 stash inserts, 5 stash full, 6 sweeps, 7 idle
61 + 8 l + c     flag reports of lane l with cause bit c
93               events written to the queue
94               events lost to a full queue
95 + l           late frames of lane l, decided at their deadline
99 + l           frames of lane l dropped at the receive path (specification,
                 Receive-path overload)
================ =================================================================

A frame with several errors is counted in each of counters 9 l + 1 to
9 l + 4 whose condition holds, and once in 9 l. A frame dropped at the
receive path counts in 99 + l alone, and its flag report in 61 + 8 l.

The fastest counter, frames of a lane at minimum frames (1.488 M/s), wraps
after 2^32 / 1.488 M = 48 minutes, so the host reads the counters at least
that often.

Interrupt
~~~~~~~~~

IRQ_STATUS.EVENT is set while EVENT_COUNT is not zero and IRQ_STATUS.FLAG while
FLAG_WORDS is not zero. ``irq_n`` is low, one host clock later, while a status
bit and its IRQ_ENABLE bit are both set. Both causes are levels, which the host
clears by draining the queue and clearing the flag bits.

Requests that meet
------------------

The table below gives, for every address or resource that two requests can
reach at once, the outcome seen at the pins and registers, or states that the
order is free. Each row names the document that settles it.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Requests
     - Outcome
     - Settled by
   * - Hits on one SRAM entry
     - The address holds the lane, so only hits of one lane meet on an entry.
       They are applied in the lane's hit order, each to the state that the
       one before it left. A hit on an address whose write has not completed
       takes that state through the bypass, and only the newest pending write
       of the address is issued. Signatures of one group share the address,
       and a hit that finds a live entry with another tag uses the stash. The
       result equals applying the hits one at a time in hit order.
     - specification (Key and address, Hits), architecture (chaining unit),
       pipeline model
   * - A slot released while its hits are in flight
     - Beats of one lane keep their order at every stage, so the hits of the
       old flow's frames are chained before anything that follows the
       release. A new flow in the slot starts with a new stamp, so every
       entry of the old flow reads as empty for it. A slot is not reused
       before both units have returned its sweep, when one is due.
     - specification (Internal streams, Slot stamps and epochs, Sweeps)
   * - A sweep and hits of the same slot
     - A release sweep meets no hit, because the slot is free until both
       units return it. For a live sweep, hits of frames before the SWEEP
       beat are chained first. Later hits and sweep words share the chaining
       pipeline and the in-flight rule. An entry written by such a hit has a
       stamp at or after the sweep stamp S0 and is kept, and a far entry
       rewritten to S0 - 2 stays far, so either order gives the same gap
       decisions. The order is free.
     - specification (Sweeps)
   * - A table load during traffic
     - Table writes are dropped, with TABLE_STATUS.REJECTED, while
       SCAN_ENABLE is set. Clearing SCAN_ENABLE ends the session, and chained
       frames still in the pipeline are decided at once with STATE_DISCARD.
       Frames received outside a session are not chained, so a table word
       that changes under them changes no verdict. The next session clears
       both SRAMs before any frame is chained. A write into a domain in reset
       sets TABLE_STATUS.LOST.
     - specification (Sessions and resets), host port, verdict unit, router
   * - A counter read while it counts
     - The read returns the count of every strobe up to one instant, about
       40 ns before the word is fetched, and of no later strobe. The value is
       the count before or after any one increment, never a mix.
     - host port (Counters)
   * - A flag-bit clear and a flag report for the same word
     - Applied one at a time in arrival order. A report that arrives after
       the clear leaves its bit set.
     - host port (Flag bits)
   * - An event read while events are written
     - The four words of one window come from the event that was the head
       when its word 0 was fetched. A read of an empty queue returns VALID
       clear and pops nothing. An event that finds the queue full is lost and
       flags its flow, and never waits.
     - host port (Event queue)
   * - Events for a reused slot
     - The event carries the flow hash and the flow offset, so it names its
       flow after the slot has been reused. A result that reaches the verdict
       unit after its frame was decided still blocks the flow and gives the
       event only while the verdict unit's record of that frame (the last 64
       frames of the lane) still holds its sequence number. Flag bits are kept
       per lane and slot, so a bit set for an earlier flow of the slot cannot
       be told from one set for the current flow.
     - host port, verdict unit (Results, Sessions, sweeps and reports)
   * - A block, flag or sweep return for a slot while a frame of it is
       between its lookup and its end
     - The frame info carries every block and flag of its slot that the
       verdict unit sent before the clock in which it takes the info. A
       block or flag sent in that clock marks the info in the verdict unit,
       and every later one marks the frame while it waits, so the frame is
       dropped or flagged whatever the gap to the frame before it.
     - header parser and flow tracker (Frame marker and end), verdict unit
       (Frames in flight)
   * - A verdict or a later frame for a flow held after its frame (FIN, RST
       or a one-frame flow)
     - The slot is held for 512 scan clocks after the end of the flow's last
       frame, so a block or flag in that time lands on that flow. A frame of
       the same five-tuple that arrives in the hold belongs to the flow and
       starts the hold again. A FIN or RST flow blocked in the hold becomes
       live and keeps its slot, so its later frames are dropped. The
       specification (Flow life) gives the bound at the pins.
     - specification (Flow life), header parser and flow tracker (Flow end
       and release)
   * - Two matches of one flow in one frame, one from each chaining unit
     - The verdict unit takes the match with the lowest hit index among the
       MATCH beats of both units, which is the first in hit order, and writes
       one event for it. Frames of the flow already waiting are marked
       blocked and give no further event.
     - verdict unit (Data path, Frames in flight)
   * - A flag and an event for one flow
     - A frame can carry both. The event report goes to the host bus first
       and the flag report after it. The event enters the queue (or is lost,
       which adds EVENT_LOST), and the flag report sets the slot's sticky bit
       and the cause counters. A match found in a flagged frame still blocks
       the flow. A late frame is flagged with LATE only when the lane's
       ``FLAG_POLICY`` bit drops it. A MATCH that arrives after its frame was
       decided flags the flow with LATE, blocks it and writes the event, and
       a DONE that arrives then with causes flags the flow with them.
     - specification (Flags), verdict unit (Results)
   * - Two verdict units reporting at once
     - The host bus takes the two units on alternate scan clocks, and each
       report waits for its turn.
     - host port (Event queue)
   * - A settings write while a copy is crossing
     - The write is sent in the next copy. scan_clk sees either the old or the
       new bundle, never a mix.
     - host port (Settings)
   * - A reset of one domain while its neighbour sends
     - No port accepts a transfer while the logic behind it is in reset.
       Hit and result FIFOs of the router are held while no session runs, so
       the verifiers never wait on a chain domain in reset. No report is
       taken while the host domain is in reset and for five scan clocks after
       it; the verdict units drop the reports they make while the host
       domain is in reset, like the events queued when it starts. Reports
       taken before a scan reset still reach the host. Table beats
       sent towards a domain in reset set TABLE_STATUS.LOST. The transmit
       side of a MAC counts the frames that a tx reset loses. What each
       domain reset does to the traffic is given in the specification.
     - specification (Sessions and resets), router, host port, MAC
   * - A ``DEADLINE`` or ``FLAG_POLICY`` write while frames wait
     - A waiting frame is decided with the values in force in scan_clk in the
       clock of its decision. Its age still counts from its last byte in the
       buffer, so a lower ``DEADLINE`` can decide waiting frames at once.
     - verdict unit (Deadline), host port (Settings)
   * - A one written to a RESET bit while the same domain's request is held
     - The reset controller acts on the rising edge of the request, so the
       write gives no second reset and does not lengthen the reset. The
       request is held for 128 host clocks from the last such write.
     - host port (Registers), reset controller
   * - The flag report of a frame that found no slot
     - The report adds to the cause counters and sets no flag bit, because
       the frame has no slot.
     - host port (Flag bits)
   * - Events queued when the host domain is reset
     - The reset empties the event queue. The events in it are lost and no
       EVENT_LOST is counted, because the reset clears the counters and flag
       bits as well.
     - host port (Event queue)
   * - Two states of one chaining unit that need the same stash set
     - The state that finds its set full goes to the overflow table. When its
       bucket there holds neither its key nor a free entry, the hit is lost
       and flags its flow with STASH_FULL, whatever room other sets have.
     - specification (Stash, Overflow table)
   * - SWEEP beats of several lanes at one chaining unit's sweep queue
     - The sweeps are queued in the order in which the router delivers them,
       and the order between lanes is free, because sweeps of different
       slots act on different entries. While the queue is full, the lane
       whose next beat is a SWEEP waits, and the hits behind it are dropped
       with QUEUE_OVERFLOW. What a lasting wait does to the lane's frames is
       stated in the specification (Receive-path overload).
     - chaining unit (Sweeps), router, specification (Receive-path overload)
