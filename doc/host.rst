Host port
---------

The host processor reaches the gateway through an SPI slave and an interrupt
output. Every register, the table port, the event queue, the flag bits and the
counters sit in one space of 65,536 word addresses with 32-bit words. SCLK
runs at up to 50 MHz and clocks the SPI shift registers, and every received
unit crosses into host_clk (50 MHz), where the rest of the host bus runs.

SPI transactions
~~~~~~~~~~~~~~~~

The port uses SPI mode 0 (SCLK idles low, MOSI is sampled on the rising edge,
MISO changes on the falling edge and is sampled by the host on the next rising
edge) with the most significant bit first. A transaction starts when CS_N
falls and ends when it rises.

=============== ======= =======================================================
Phase           Bits    Content
=============== ======= =======================================================
opcode          8       0x02 write, 0x0B read. Any other opcode is ignored up
                        to the rise of CS_N.
address         16      word address of the first data word
dummy           8       read only, ignored
data            32 each one word per 32 bits, then the address increments
=============== ======= =======================================================

A write takes effect when the 32nd bit of its word has been received, in
host_clk at most 105 ns after that rising edge. A word cut short by CS_N is
dropped. A read fetches each word while the previous one is shifted out. The
first word has the dummy byte for its fetch and the crossings both ways, and
the SPI timing in the rates document shows that 8 bits are enough at 50 MHz.
A read has a side effect only after the last bit of its word has been sent,
so a read that is cut short changes nothing. MISO is driven low whenever no
read data is being sent.

The address advances by one after every word. The event window and the table
data window are large enough that a burst never leaves them (see
`Register map`_).

SPI slave
~~~~~~~~~

The slave (``gw_spi_slave``) has a part in SCLK (``gw_spi_shift``) and a part
in host_clk. SCLK enters on the primary clock pin PCLKT6_0 and reaches its
flops over the global network. The SCLK part counts the bits of a transaction
and splits them into units: the header of opcode and address (24 bits), for a
read the dummy byte (8 bits), and the data words (32 bits each). On the rising
edge that completes a unit it copies the unit, with a header flag and a dummy
flag, into a handover register and inverts a toggle. host_clk passes the
toggle through ``gw_sync`` and acts on the unit when it sees the toggle
change.

=================== ===========================================================
Unit                Action in host_clk
=================== ===========================================================
header              sets the address, and for a read fetches the first word
                    in the same clock
dummy byte          fetches the second word
read word           commits the word's address and fetches the word after
                    the next
write word          writes the word and advances the address
=================== ===========================================================

The handover register keeps a unit for at least the 8 periods of the dummy
byte, and host_clk takes it within three host clocks of the toggle change. A
transaction is followed from its header, and a unit that arrives without one
is ignored. The fetch of the first word leaves in the clock in which the
header is seen, and every other action a clock later from registers.

CS_N high holds every SCLK flop except the handover register in reset,
asynchronously through the flops' LSR input. SCLK stops between transactions,
so no other reset can reach the domain. The reset clears the bit counter and
the send register, which drives MISO low, and it ends when CS_N falls, at
least 10 ns before the first rising edge. The handover register and its
toggle have no reset, because the last unit of a transaction must outlast the
rise of CS_N until host_clk has taken it. Every SCLK flop starts from its
configuration value, which is its reset value, so the domain is defined even
if CS_N never rises after power-up.

Read data returns through two 32-bit buffers in host_clk. Words 0, 2, 4 and
so on of a transaction go to the even buffer, and words 1, 3, 5 to the odd
one. The SCLK part loads the next word from the buffer of its parity into the
send register on the falling edge after each word, and after the dummy byte
for the first word. The last bit of the send register is the output register
of the MISO pad. A word is always fetched into the buffer that was loaded
last, because the word after the next is fetched at the rising edge before
the falling edge that loads the next one. With one buffer a slow SCLK would
load the wrong word.

host_clk follows CS_N through ``gw_sync`` and three more flops and drives
``selected`` for the event queue from them. CS_N rises at least 10 ns after
the last rising edge and so reaches its synchronizer after the unit toggle,
and the last word of a transaction is committed before ``selected`` falls.

A host reset does not reach the SCLK part. The host side takes the toggle
that it finds after the reset as seen, and it follows no transaction until a
header arrives. The rest of a transaction that a host reset cuts therefore
writes nothing and reads as zero, and a transaction whose header ends after
the reset is carried out. A transaction may start in the first host clock
after the reset ends.

The pin timing and the crossing of the first read word are derived in the
rates document (External interface timing, SPI).

Register map
~~~~~~~~~~~~

Addresses not listed read as zero and ignore writes. Writes to read-only
registers are ignored. Reserved bits read as zero.

================ ============== ======== ============= ==========================
Address          Name           Access   Reset         Content
================ ============== ======== ============= ==========================
0x0000           ID             R        0x5341_5244   ASCII "SARD"
0x0001           VERSION        R        0x0001_0000   major 31:16, minor 15:0
0x0002           CONTROL        RW       0             bit 0 SCAN_ENABLE
0x0003           STATUS         R                      see below
0x0004           RESET          R, W1S   0             domain reset requests
0x0005           IRQ_ENABLE     RW       0             bit 0 EVENT, bit 1 FLAG
0x0006           IRQ_STATUS     R        0             bit 0 EVENT, bit 1 FLAG
0x0008           FLAG_POLICY    RW       0             bit n for lane n
0x0009           IDLE_TIMEOUT   RW       2,289         15:0, ticks of 2^20
                                                       scan clocks (30 s)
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

W1S bits are set by writing one, and W1C bits are cleared by writing one. A
zero written to either has no effect.

===== =============== ========================================================
Bit   STATUS field    Meaning
===== =============== ========================================================
0     SESSION         a scan session is active
1     CLEARING        SCAN_ENABLE is set, the scan and chain domains are out
                      of reset and the session has not started, so the SRAMs
                      are being cleared
2     TABLE_BUSY      table writes are still crossing to their holders
3     TABLE_ERROR     an error bit of TABLE_STATUS is set
4     CONFIG_BUSY     the settings have not yet reached scan_clk
8-11  LINK_UP         link of ports 0 to 3
12    SCAN_RESET      the scan domain is in reset
13    CHAIN_RESET     the chain domain is in reset
14    TX_RESET        the tx domain is in reset
===== =============== ========================================================

Settings
~~~~~~~~

CONTROL, FLAG_POLICY, IDLE_TIMEOUT, BLOCK_HOLD and DEADLINE are held in
host_clk and copied into scan_clk as one 45-bit bundle with a two-phase
handshake. The host side changes the bundle only while no request is open, and
the scan side copies it when it sees the request toggle, at least two scan
clocks after the bundle settled. The scan side therefore never sees a mix of an
old and a new value, within a register or between registers. A write made
while a copy is in flight is sent in the next copy. A write reaches scan_clk
within four scan clocks, and CONFIG_BUSY clears two to three host clocks
later.

The scan-side copy returns to the reset values while the scan domain or the
host domain is in reset. After a scan reset the host side sends the bundle
again, so the registers take effect again without a write. A host reset clears
SCAN_ENABLE in scan_clk as soon as it is asserted, which ends the session.

FLAG_POLICY bit n set drops the flagged frames of lane n and the frames that
lane n receives outside a scan session. DEADLINE resets to 100 scan clocks,
the value of the latency budget, and keeps bits 7:0 of a write.

Domain resets
~~~~~~~~~~~~~

RESET drives the four reset_request outputs: bit 0 scan, bit 1 chain, bit 2 tx
and bit 3 host. A bit written as one is held high for 128 host clocks
(2.56 us, at least 64 cycles of every domain clock) and then clears itself.
Bits written while others are held restart the hold for all of them. The top
level turns each bit into the reset of its domain. A host request resets the
register that drives it, so the top level must stretch that reset to 64 host
clocks itself.

Table port
~~~~~~~~~~

The host selects a table in TABLE_SELECT, sets the first word address in
TABLE_ADDRESS and writes the words into the TABLE_DATA window. Each word is
sent as one table_write_t beat with the table id, the address and the data,
and TABLE_ADDRESS then increments (modulo 32,768). Tables 1 to 4 go to scan_clk
and table 5 to chain_clk, each through its own 16-word asynchronous FIFO, in
address order. The holders take every beat. A burst into the window can carry
a whole table. At 50 MHz the bytes table (16,384 words) takes 10.5 ms and
all five tables (38,912 words) take 24.9 ms.

Table writes are accepted only while CONTROL.SCAN_ENABLE is clear. A write that
is not delivered sets an error bit in TABLE_STATUS and still advances
TABLE_ADDRESS, so a load runs to its end and the host checks TABLE_STATUS once.

=== =========== ================================================================
Bit Field       Meaning
=== =========== ================================================================
0   BUSY        beats are still in a FIFO (read only)
8   REJECTED    a write arrived while SCAN_ENABLE was set, and it was dropped
9   SELECT      a write arrived with TABLE_SELECT not 1 to 5, and it was dropped
10  LOST        the destination domain was in reset when a write arrived, or
                entered reset before a beat reached its holder
=== =========== ================================================================

A beat reaches its holder within three clocks of its domain, and the host side
sees a domain reset within three host clocks. LOST is therefore set for every
beat pushed in the eight host clocks before the reset is seen, which covers
every beat that the reset can drop. A beat delivered just before a reset can
also set LOST. In either case the host loads the table again after the domain
is out of reset.

Event queue
~~~~~~~~~~~

The queue holds 512 events of 119 bits in four block RAMs. The verdict unit
writes an event for the first match of a flow. When the queue is full, the
event is lost, the events-lost counter and the lane's EVENT_LOST cause counter
count it, and the flow's flag bit is set. An event never waits for space.

The host reads the head event through a window of four words. Word k of the
head is at any address 0x4000 + 4m + k (m from 0 to 4,095), so a burst read
from 0x4000 takes one event after another. Reading word 3 to its last bit pops
the head. Word 0 carries VALID, which is clear when the queue had no event for
that read. The other words of such a read are zero, and its word 3 pops
nothing. Within a transaction the four words of one window always come from
one event, the one that was the head when its first word was fetched.

==== ======= ===============================================================
Word Bits    Field
==== ======= ===============================================================
0    31      VALID
0    29:28   lane
0    25:16   flow slot
0    10:0    signature identifier
1    31:0    flow hash 63:32
2    31:0    flow hash 31:0
3    31:0    flow offset of the end of the completing fragment
==== ======= ===============================================================

The flow hash identifies the flow even after its slot has been given to
another flow. EVENT_COUNT gives the number of queued events. A host can drain
the queue without it by reading until VALID is clear.

Sustained event rate
~~~~~~~~~~~~~~~~~~~~

An event takes 128 SCLK periods, 2.56 us at 50 MHz. A transaction adds 32
periods for the opcode, the address and the dummy byte, and 40 ns of CS_N high
time. Draining k events in one transaction takes (32 + 128k) x 20 ns + 40 ns.

========================= ============ ===============
Events per transaction    Time         Events per s
========================= ============ ===============
1                         3.24 us      308,600
16                        41.6 us      384,200
64                        164.5 us     389,000
limit                     2.56 us      390,625
========================= ============ ===============

The sustained rate is therefore 389,000 events per second with bursts of 64
or more. Faster arrivals fill the queue at their excess over that rate. A
burst of up to 512 events is absorbed whatever its rate, and the host needs
1.32 ms to empty a full queue.

=================================================== ===================
Arrival rate                                        Queue full after
=================================================== ===================
500,000 per s                                       4.61 ms
1,000,000 per s                                     838 us
5,950,000 per s (every 64-byte frame on four lanes) 92.1 us
=================================================== ===================

The host bus itself takes one report per host clock (50 million per second),
and each verdict unit may pass one report every second scan clock. Both are
far above the peak of one report per frame, 2.98 million per second for the two
lanes of a verdict unit.

Flag bits
~~~~~~~~~

Every flag report, and every lost event, sets the sticky bit of its lane and
slot. The report of a frame that found no slot (FLOW_TABLE_FULL) has no slot
and sets no bit. The bit of slot s on lane l is bit s mod 32 of the word at
0x0100 + 32l + s div 32. Writing one clears a bit. Clears and reports are
applied one at a time in the order in which they arrive, so a report that
arrives after a clear leaves its bit set. FLAG_WORDS counts the words with a
bit set, so the host reads it first and scans the 128 words (330 us) only when
it is not zero. The flag bits are read apart from the event queue, and a full
queue never holds them back.

Counters
~~~~~~~~

All counters are 32 bits, read only, and wrap at 2^32. A host reset returns
them to zero. They are not cleared otherwise, so the host works with
differences. Counter i is at 0x0200 + i.

================ =================================================================
Counter i        Counts
================ =================================================================
9l + k           lane l (0 to 3), from the scan strobes: k = 0 frames, 1 FCS bad,
                 2 runts, 3 oversize, 4 truncated, 5 dropped blocked, 6 dropped
                 flagged, 7 passed flagged, 8 unscanned
36               scan sessions started
37 + 2l          frames sent on lane l
38 + 2l          frames lost at a tx reset on lane l
45 + 8u + k      chaining unit u: k = 0 hits, 1 reads, 2 writes, 3 bypasses,
                 4 stash inserts, 5 stash full, 6 sweeps, 7 idle
61 + 8l + c      flag reports of lane l with cause bit c (an event lost to a
                 full queue counts as cause 5, EVENT_LOST)
93               events written to the queue
94               events lost to a full queue
95 + l           lane l, from the scan strobes: late frames
99 + l           lane l, from the scan strobes: frames dropped at the receive path
================ =================================================================

Each strobe counts at most once per clock of its own domain. It first advances
a small front counter in that domain, whose value crosses to host_clk in Gray
code through a two-flop synchronizer. A sweep in host_clk visits one counter
per clock, adds the difference between the front value and the low bits of
the stored count, and writes the count back into LUT RAM. The flag-cause
and event counters have their front counters in host_clk.

A host read takes one extra visit. The densest reads at 50 MHz are
transactions of a header and a dummy byte alone, which fetch two words each
in 34 host clocks with the CS_N high time, so a pass over the 103 counters
takes at most 110 host clocks. With two clocks of sampling skew a front
counter must hold the strobes of 112 host clocks.

============ ========== ===================== ============ ===============
Source       Clock      Strobes in 112 clocks Front bits   Capacity
============ ========== ===================== ============ ===============
scan_clk     80 MHz     180                   8            255
chain_clk    90 MHz     202                   8            255
tx_clk       125 MHz    280                   9            511
host_clk     50 MHz     112                   7            127
============ ========== ===================== ============ ===============

A host read of a counter is a visit of its own. It returns the count of every
strobe up to one instant, about 40 ns before the word is fetched, and no later
strobe. The value is therefore the count before or after any one
increment, never a mix of two counts. The front value crosses as Gray code,
which changes one bit per strobe, and the 32-bit count is read and written in
one clock.

A scan, chain or tx reset does not touch the counters, and a strobe in the
first clock after such a reset counts. After a host reset the front counters
start again within three clocks of their domain, and strobes before that are
not counted.

Interrupt
~~~~~~~~~

IRQ_STATUS bit 0 (EVENT) is set while EVENT_COUNT is not zero and bit 1 (FLAG)
while FLAG_WORDS is not zero. IRQ_N is driven low, one host clock later, while
a status bit and its IRQ_ENABLE bit are both set. Both sources are levels, so
the host clears them by draining the queue and clearing the flag bits.

Resets of the host bus
~~~~~~~~~~~~~~~~~~~~~~

A host reset returns the host_clk part of the SPI slave, the registers, the
table port, the event queue, the flag bits and the counters to their reset
values. The SCLK part is reset by CS_N alone (see `SPI slave`_). The flag words are
cleared at once by a flag per word, which the reset clears and the first write
of the word sets; a word without its flag reads as zero. A transaction may
start in the first host clock after the reset ends.

The host bus takes no transfer from a domain in reset. report_ready stays low
while the host domain is in reset and for five scan clocks after it. It is
also low from two scan clocks after a scan reset starts until two scan clocks
after it ends, and a verdict unit in reset offers nothing before that.
report_drop, the host reset synchronized into scan_clk, is high from two scan
clocks after a host reset starts until two scan clocks after it ends, and the
verdict units drop the reports they make meanwhile instead of holding their
frames for the length of the reset. Reports taken before a scan reset are kept
and still reach the queue, the flag bits and the counters, because the write
side of their FIFO belongs to the host bus. Table beats into a domain in reset
are reported as described under `Table port`_.

Clock crossings
~~~~~~~~~~~~~~~

=========================== ============ ============ ===============================
Signals                     From         To           Synchronizer
=========================== ============ ============ ===============================
CS_N                        pin          spi_sclk     asynchronous reset, released
                                                      10 ns before the first edge
CS_N as a level             pin          host_clk     gw_sync and three flops,
                                                      for selected
unit toggle                 spi_sclk     host_clk     gw_sync, two flops
SPI unit, 34 bits           spi_sclk     host_clk     held for 8 SCLK periods or
                                                      more, taken on the toggle
read buffers, 2 x 32 bits   host_clk     spi_sclk     written a word before their
                                                      load, the first 24.6 ns
link_up[3:0], scan_active   scan_clk     host_clk     gw_sync, each bit alone
scan_rst, chain_rst, tx_rst various      host_clk     gw_sync, reset value one
host_rst                    host_clk     scan, chain, gw_reset_sync, asserted at once,
                                         tx           released on the third edge
scan_rst as a level         scan_clk     scan_clk     gw_sync, for report_ready
host_rst as a level         host_clk     scan_clk     gw_sync, report_drop
settings bundle, 45 bits    host_clk     scan_clk     two-phase handshake, request
                                                      and acknowledge through gw_sync
table_write_t, 50 bits      host_clk     scan, chain  gw_async_fifo, 16 words
report_t, 128 bits          scan_clk     host_clk     gw_async_fifo, 16 words
front counters, 65 words    scan, chain, host_clk     Gray code, gw_sync per bit
                            tx
=========================== ============ ============ ===============================

The routed delays of the crossings other than SPI, taken from the
out-of-context run, are 0.92 to 2.24 ns, far below one period of the
receiving clock. The settings bundle, which has no synchronizer of its own,
has at most 1.13 ns against the two scan clocks (25 ns) for which it is held.
The SPI unit reaches host_clk flops within 14.5 ns, through the header decode
into the first fetch, and it has been stable for two host clocks (40 ns) at
least when it is used. The read buffers reach the SCLK flops within 3.4 ns.

Implementation
~~~~~~~~~~~~~~

gw_host was synthesized alone with synth_ecp5 and placed and routed with
nextpnr-ecp5 --out-of-context on the LFE5U-85F-8 in the CABGA554 package, seed
1, with every clock constrained a third above its frequency. Yosys puts pads
on the four SPI ports, which are placed at their package pins, so that the
MISO register goes into its I/O cell.

The table compares the unit at commit b098ec4 with the unit as it stands,
both from ``make ooc`` at seed 1, and gives the packed count of the whole
design from ``make synth pack``. abc9 maps the flattened design for depth
first, so a change in one unit also moves the mapping of the others. A
32-LUT4 change in the sweep moved the whole-design count by 556 cells in one
run, and the whole-design figure carries a spread of that size.

=========================== ========= ========= ===============================
Resource                    b098ec4   Now       Note
=========================== ========= ========= ===============================
LUT4, total                 6,148     5,210     estimate 2,500
LUT4, logic                 3,932     3,616
LUT4, carry                 1,100     532       sweep, host-side front counters
LUT4, distributed RAM       1,116     1,062     FIFO storage, flag bits, counts
Flip-flops                  3,989     4,208     SPI slave 251
DP16KD                      4         4         event queue
Whole design, packed        84,558    82,947    TRELLIS_COMB of 83,640
=========================== ========= ========= ===============================

The strobe front counters keep their count in Gray code alone. A parity flop
picks the bit to flip, so they need no carry chain and no binary copy of the
count. The sweep registers its select one-hot beside a copy of every front
value, and its next stage picks the value from registers alone. The 103-way
selection is therefore built from AND and OR terms instead of a multiplexer
tree, and it stays off the path of the first fetch's address decode. The copy
costs about 800 flip-flops and takes every front value in the clock of its
select. The counts sit in seven LUT RAM banks for the 103 counters. The event
queue RAM is declared without collision checking, because a read of the entry
being written only happens for an empty queue, whose word is replaced by zero.
This removes the read-before-write emulation. The chaining FIFO of the table
port leaves out the table id, which is always the gap table.

Each strobe may fire on every clock of its domain, so each needs a front
counter of its own. The largest parts left are the flag words and the counts
in LUT RAM with their read multiplexers, the 69 front counters and the
103-way selection.

=========== =========== =========== =========== ===========
Clock       Runs at     Target      b098ec4     Now
=========== =========== =========== =========== ===========
host_clk    50 MHz      67 MHz      81.7 MHz    99.7 MHz
spi_sclk    50 MHz      67 MHz      132.0 MHz   136.4 MHz
scan_clk    80 MHz      107 MHz     110.7 MHz   140.8 MHz
chain_clk   90 MHz      120 MHz     312.0 MHz   294.8 MHz
tx_clk      125 MHz     166 MHz     319.5 MHz   323.3 MHz
=========== =========== =========== =========== ===========

Over seeds 1 to 4, host_clk reaches 99.7 to 104.8 MHz against 81.1 to 86.0 MHz
at b098ec4, and tx_clk 278 to 323 MHz against 316 to 324 MHz, because the flip
logic of the Gray front counters is now its longest path. scan_clk misses its
target on seed 2 in both (101.0 and 103.8 MHz), on the path from the scan
reset synchronizer into the write side of the report FIFO. The critical path
in host_clk starts at the registered word select of the flag bits. Out of
context nextpnr builds no global network, so SCLK is routed through the
fabric, and its skew gives hold violations between the shift register and the
handover register that do not exist on the global network. Hold in host_clk is
not checked out of context.

``make ooc`` therefore also places and routes the SPI slave alone in the
package, with its pins at their package pins, where SCLK takes its clock pin,
a DCCA and the global network. That run reaches 165.2 MHz in SCLK, has no
hold violation, and gives the pin timing of the rates document (External
interface timing, SPI) through ``tb/unit/host/spi_timing.py``. nextpnr times
the MISO output register as a rising-edge flop, and the script sums the
paths into it from the rising edge, 3.3 ns against the half period.

Verification
~~~~~~~~~~~~

The unit testbench (``tb/unit/host``) drives the SPI port with a mode 0 master
at 50 MHz whose phase to host_clk is random for every transaction. It keeps
MOSI valid only for the setup and hold times of the interface, drives CS_N at
its setup, hold and high limits, and checks that MISO changes only on a
falling edge and has settled 7.73 ns before every sampling edge, the
clock-to-out, both board traces and the host setup time. A few transfers run
at 1, 7.1 and 21.7 MHz. It writes and reads every register, loads every table
and compares the beats in both destination clocks, drains events in single
reads, bursts and cut bursts,
fills the queue past 512 and checks the lost count, the EVENT_LOST counter and
the flag bits, checks the flag bits and cause counters against a model,
checks that reports of frames without a slot (FLOW_TABLE_FULL) set no flag
bit on any lane while their causes are counted, clears them, and runs every strobe on every clock to test the front widths. It
reads counters while they count and checks each value against the strobe
counts at the last address edge and the first data edge. Each domain is reset
alone in mid-traffic with a transfer in the first clock after the reset, and
the host domain also in the middle of a table burst, a register read and a
settings write, after which nothing more of the transfer may be written and
every word loaded after the reset must read zero. CS_N falls at four points
of the first host clock after a host reset, for reads and for writes, and
table writes are timed across the start and the end of scan and chain resets,
where each must arrive or set LOST. The settings seen in scan_clk are checked
on every clock against the bundles that the host wrote. ``make sim`` runs it
in Verilator and, shortened with +quick, in Icarus, where it also checks that
no output is unknown after reset. ``make ooc`` runs the synthesis and the
out-of-context place and route above and fails when a clock misses its target.

Simulation cannot show a bus crossing without Gray code or a handshake, so
those crossings rest on the structure listed above.
