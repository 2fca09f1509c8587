Place and route with the retimed chaining and verdict units
===========================================================

The whole design at commit b93e783 was placed and routed on seeds 1 to 4
side by side from a clean worktree. Seeds 1 and 2 finished; seeds 3 and 4
were still in the router when this record was written, with 65 and 291
overused wires after 260 and 148 iterations, and are not part of it. The
run differs from ``runs/pnr-04-retimed-chain`` by the chaining unit at
128.3 MHz out of context, the verdict unit's registered decision path, the
registered transmit start condition, and the receive clock-loss hold.
Timing is not met.

.. code-block:: text

   make pnr-seeds BUILD=<folder>   (commit b93e783, nextpnr-ecp5 0.11.1,
                                    --placer static --router router2)

Yosys counted 37,761 LUT4 and 4,071 CCU2C (45,903 LUTs against the 52,700
estimate); nextpnr placed 56,307 LUT4 of 83,640 (67%), 59,793 TRELLIS_COMB
cells (71%), 36,727 flip-flops, 1,734 distributed RAM cells and 164 of 208
DP16KD. Seed 1 took 563 s to place and 570 s to route.

Clocks
------

Achieved frequency in MHz.

============ ====== ====== ====== ========================
Clock        Target Seed 1 Seed 2 Previous run, best seed
============ ====== ====== ====== ========================
chain_clk    90     85.7   88.0   77.0
scan_clk     80     79.4   69.2   68.1
tx_clk       125    105.1  116.8  119.0
host_clk     50     69.5   85.9   met
phy_rxc[0]   125    148.4  102.5  151.1
phy_rxc[1]   125    136.6  151.3  151.3
phy_rxc[2]   125    155.2  157.4  143.3
phy_rxc[3]   125    157.6  143.8  139.6
============ ====== ====== ====== ========================

Every routed clock-to-clock path of seed 1 stays within the shorter period
of its pair; on seed 2 a tx reset copy reaches the scan_clk synchronizer of
MAC 2 in 8.34 ns against 8 ns. Hold is not reported by this nextpnr-ecp5 and
is unchecked.

.. code-block:: text

   Critical path report for clock '$glbnet$tx_clk'          (seed 1)
     Source tx_reset_fanout.copies[1].reset_copy_TRELLIS_FF_Q.Q
     Sink   mac[1].mac.transmitter...TRELLIS_FF_CE.LSR
     0.69 ns logic, 8.83 ns routing
   Critical path report for clock '$glbnet$scan_clk'        (seed 1)
     Source scan_reset_fanout.copies[8].reset_copy_TRELLIS_FF_Q.Q
     Sink   pair_units[0].parser.lane[1].unit.descs.wr_ptr_TRELLIS_FF_Q_3.CE
     1.30 ns logic, 11.30 ns routing
   Critical path report for clock '$glbnet$scan_clk'        (seed 2)
     Source mac[0].mac.rx_fifo.memory.storage.0.0.DOA5
     Sink   mac[0].mac.receive_out.rx_beat_TRELLIS_FF_Q_8.CE
     4.64 ns logic, 9.81 ns routing
   Critical path report for clock '$glbnet$chain_clk'       (seed 1)
     Source chain_b.table_unit.same_last_TRELLIS_FF_Q.Q
     Sink   chain_b.table_unit.last_tag_TRELLIS_FF_Q_43.CE
     1.66 ns logic, 10.00 ns routing
   Critical path report for clock '$glbnet$phy_rxc[0]'      (seed 2)
     ... mac[0].mac.receiver LUT placed at (63,18), the rest at x = 3 to 9
     9.76 ns in all

.. image:: placement.png

Seed 1.

Causes and next steps
---------------------

chain_clk is within 2 to 5% of its target, and scan_clk within 1% on seed 1.
What is left is routing: every worst path is a short cone of logic with 8 to
11 ns of wire. On seed 1 the scan_clk path is the verdict unit's reset copy
used as data (the verdict lane's copy_ready is gated by its reset) into the
parser's FIFO enables; on seed 2 it is the block RAM output of a MAC's
receive FIFO feeding the output stage's enables. The tx_clk paths are
top-level reset copies into a MAC's transmitter and FIFO, which span the pins
and the fabric. The chain_clk paths are a wide register enable and a D1 to
D2 term inside chaining unit B. The next run takes a second level of reset
copies in each MAC (c1876b1), the registered reset flag in the verdict lane,
the registered receive FIFO output, and the chaining unit's wide enables.

Seeds 3 and 4 did not finish routing: router2 kept a few dozen to a few
hundred wires overused for over a hundred iterations at 71% of the logic
cells, so the next run uses more seeds.
