Clocks and resets
=================

Clocks
------

Two PLLs take the 25 MHz board oscillator on the LLC_GPLL0T_IN pin (W2). Every
PHY drives its own receive clock into a primary clock pin of its bank.

============== ========= ====================== ===============================
Clock          Frequency Source                 Logic
============== ========= ====================== ===============================
clk25          25 MHz    oscillator, pin W2     reset controller, PLL inputs
tx_clk         125 MHz   PLL A CLKOP            transmit MACs, RGMII output
host_clk       50 MHz    PLL A CLKOS            SPI slave, registers, loader,
                                                event queue, counters
scan_clk       80 MHz    PLL B CLKOS            parsers, flow trackers,
                                                scanners, verifiers, router
                                                scan side, verdict units
chain_clk      90 MHz    PLL B CLKOP            router chain side, chaining
                                                units, SRAM ports
phy_rxc[0..3]  125 MHz   PHY, pins N6, K4,      receive MAC of the port
                         N21, K23 (PCLKT7_0,
                         PCLKT7_1, PCLKT2_0,
                         PCLKT2_1)
spi_sclk       up to     host, pin H2           SPI shift registers
               50 MHz    (PCLKT6_0)
============== ========= ====================== ===============================

PLL A runs its VCO at 500 MHz (CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 4,
CLKOS_DIV 10). PLL B runs its VCO at 720 MHz from a 5 MHz phase detector
(CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 8, CLKOS_DIV 9). Both feed back from
CLKOP. The two SRAM clocks are forwarded from chain_clk through ODDRX1F cells
and the four RGMII transmit clocks from tx_clk in the same way.

All clocks are unrelated for timing. Every signal that crosses between them
goes through a Gray-pointer FIFO (``gw_async_fifo``) or a two-flop
synchronizer (``gw_sync``) on a level that stays stable for many destination
cycles. The spi_sclk flops are held in reset while CS_N is high. Each SPI unit
that they receive is held in a register and announced to host_clk by a toggle
through ``gw_sync``, and read data returns through two buffers that host_clk
writes before spi_sclk loads them (host port document, SPI slave). The
crossings are listed per unit in the unit documents and collected with their
routed delays in the place-and-route records.

Resets
------

The reset controller (``gw_reset_ctrl``) runs on clk25, which has no PLL in
its path, so it can reset any PLL domain, the host domain that asked for the
reset included. It holds every domain in reset after power-up, while the
board reset pin (rst_n) is low and until both PLLs have locked. Each bit of
the RESET register starts a pulse of clk25 on one domain, 128 cycles
(5.12 µs) for the scan, chain and host domains and 16 cycles (640 ns) for the
tx domain, whose frames wait in the frame buffers while it lasts.
The pulse is registered, so no asynchronous reset sees a glitch.

Every domain reset is asserted asynchronously and released on the third edge
of the domain's own clock by ``gw_reset_sync``. The shortest reset pulse lasts
at least 64 cycles of the fastest clock, which the FIFOs rely on: a FIFO side
samples the other side's reset through a synchronizer and holds its own
pointers at zero while it is asserted.

The receive domain of each port is reset by its MAC alone, when the receive
clock stops or the in-band status reports the link down or a speed below
1000 Mb/s, and is released after 1,024 cycles of a running clock with the
link up. What each domain reset does to the traffic is stated in the
specification (Sessions and resets).

================ ======================== ======================================
Reset            Source                   Held until
================ ======================== ======================================
scan_rst         power-up, rst_n, lock,   128 clk25 cycles after the request,
                 RESET.SCAN               then three scan_clk edges
chain_rst        same, RESET.CHAIN        same, in chain_clk
tx_rst           same, RESET.TX           16 clk25 cycles after the request,
                                          then three tx_clk edges
host_rst         same, RESET.HOST         same, in host_clk
rx_rst[n]        MAC of port n            1,024 receive clock cycles with link
spi_cs_n high    SPI host                 CS_N falls, asynchronously, at least
                                          10 ns before the first SCLK edge
================ ======================== ======================================

Hold
----

Hold is checked on every routed seed by ``tools/hold_check.py`` from the
SDF that nextpnr writes with ``--sdf``. The SDF carries the routed delay of
every net arc at the minimum and maximum of the speed grade, the cell delays,
the clock-to-output delays and the setup and hold times. nextpnr takes the
cell values from the Trellis timing database of speed grade 8 (fixed values
for the I/O registers), and the check compares every flip-flop value in the
SDF with the SLOGICB entries of that database before it uses them. For each
register input whose launching register is clocked from the same source (a
PLL output or a clock pin) the check computes

.. code-block:: text

   slack = (launch clock + clock-to-output + data path) - (capture clock + hold)

once with every minimum value and once with every maximum value. A register
input with a negative slack in either corner is a violation. Clock arrivals
are traced from the source through every routed net, LUT and DCCA on the way,
so a clock that passes through logic is seen with its full delay.

The primary clock network is modelled by nextpnr with zero delay, so
registers on one global clock see no skew. The worst slack found on such
paths, in the test design and in a routed full design alike, is +0.394 ns
(329 ps clock-to-output, 261 ps of the shortest route, 196 ps hold, minimum
corner), and that margin is all that covers the skew of the primary network
itself.
The following are not checked and are counted in the result instead:

* register inputs fed only from a clock source other than their own, which
  are the synchronizer, FIFO and reset crossings of the sections above
* register inputs with no clocked launch, which are pins and constants
* I/O timing against the PHYs, the SRAMs and the SPI master
* the path from a LUT RAM write through its read port, for which neither
  nextpnr nor the check has an arc
* a clock generated by a register output, which counts as its own source

A launch and a capture on opposite edges get no half-period credit, which is
pessimistic.

nextpnr 0.11.1 runs a hold analysis of its own after routing
(``TimingAnalyser`` with ``setup_only`` cleared in ``timing_analysis``) and
prints a ``Hold/min time violations`` line only when it finds one. It is not
used, because the delay between two related clocks enters its slack with the
wrong sign, is built from cell delays alone (``identify_related_domains``),
and every routed delay it uses is a maximum value. The test designs in
``tests/cases/hold`` show this (``make hold-check-selftest``). Their capture
or launch registers are clocked through four buffer LUTs.

================== ========================== ==========================
Design             nextpnr's hold analysis    ``hold_check.py``
================== ========================== ==========================
late capture clock no violation listed        violated, -6.965 ns
no delay           no violation listed        met, +0.394 ns
late launch clock  6 violations listed        met, +6.998 ns
================== ========================== ==========================

``tools/report.py pnr`` writes the hold result of a seed to ``hold.txt`` in
the seed folder and fails the seed unless hold is met. A seed without an SDF
or with one the check cannot read is reported as unchecked.
