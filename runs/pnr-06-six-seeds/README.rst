Place and route on six seeds with the MAC reset copies and the transmit lag
===========================================================================

The whole design at commit 6da54b5 was placed and routed on seeds 1 to 6
side by side from a clean worktree, and all six finished. It differs from
``runs/pnr-05-verdict-retimed`` by the host bus's report drop, a second level
of reset copies in each MAC, the registered receive FIFO output, the verdict
lane's transmit lag model and its registered reset flag. Timing is not met.

.. code-block:: text

   make pnr-seeds SEEDS="1 2 3 4 5 6" BUILD=<folder>
                   (commit 6da54b5, nextpnr-ecp5 0.11.1,
                    --placer static --router router2)

Yosys counted 37,895 LUT4 and 4,364 CCU2C (46,623 LUTs against the 52,700
estimate); nextpnr placed 57,315 LUT4 of 83,640 (68%), 60,969 TRELLIS_COMB
cells (72%), 37,363 flip-flops, 1,782 distributed RAM cells and 164 of 208
DP16KD. Seed 2 took 479 s to place and 376 s to route.

Clocks
------

Achieved frequency in MHz; all clocks of a seed are from the same routed
design.

============ ====== ====== ====== ====== ====== ====== ======
Clock        Target Seed 1 Seed 2 Seed 3 Seed 4 Seed 5 Seed 6
============ ====== ====== ====== ====== ====== ====== ======
chain_clk    90     77.7   84.3   92.8   79.7   79.4   74.0
scan_clk     80     68.8   76.6   74.1   72.0   72.2   76.4
tx_clk       125    134.3  147.7  143.3  144.6  138.2  145.3
host_clk     50     80.5   78.6   65.4   81.9   76.0   84.7
phy_rxc[0]   125    142.5  157.0  140.2  144.2  151.9  127.7
phy_rxc[1]   125    154.9  151.4  124.0  144.9  153.7  141.8
phy_rxc[2]   125    158.4  129.8  132.2  163.3  157.4  154.7
phy_rxc[3]   125    139.7  157.1  96.5   173.7  150.6  158.7
============ ====== ====== ====== ====== ====== ====== ======

tx_clk, host_clk and clk25 are met on every seed, chain_clk on seed 3, and
the four receive clocks on five seeds. No seed meets scan_clk. Every routed
clock-to-clock path stays within the shorter period of its pair on all six
seeds. Hold is not reported by this nextpnr-ecp5 and is unchecked.

.. code-block:: text

   Critical path report for clock '$glbnet$chain_clk'       (seeds 1, 2, 4, 6)
     Source router.g_lane[l].g_unit[u].hits.rd_bin_TRELLIS_FF_Q.Q
     Sink   router.g_lane[m].g_unit[u].hits.rd_bin or rd_gray ... .CE
     1.80 to 2.05 ns logic, 9.84 to 11.73 ns routing
   Critical path report for clock '$glbnet$scan_clk'        (seed 2)
     Source pair_units[1].verdict.g_lane[0].verdict.unscanned_..._TRELLIS_FF_Q_1.Q
     Sink   pair_units[1].verdict.g_lane[0].verdict.take_..._TRELLIS_FF_Q.CE
     1.84 ns logic, 11.24 ns routing
   Critical path report for clock '$glbnet$scan_clk'        (seed 1)
     Source scanner[2].scanner.s1_window0_TRELLIS_FF_Q_5.Q
     Sink   scanner[2].scanner.bitmap.storage.0.3.ADA4
     1.32 ns logic, 13.22 ns routing
   Critical path report for clock '$glbnet$phy_rxc[3]'      (seed 3)
     mac[3].mac.receiver ... (118,44) -> (65,44) -> (4,45)
     a receiver net crosses the die to a register at its far side

.. image:: placement.png

Seed 3.

Causes and next steps
---------------------

The reset copies in the MACs and the registered receive FIFO output removed
the tx_clk and MAC paths of the previous run: tx_clk now has 8 to 18% of
margin on every seed. The worst chain_clk path of four seeds is no longer in
the chaining unit but in the router's hit FIFOs, whose read sides sit at the
lanes across the die while the chaining unit's round robin reads all four;
6cacd23 puts a two-place buffer at the chaining unit's side. scan_clk misses
by 4 to 14% with a different unit on each seed (verdict lane, scanner
bitmap address, verifier bank address, flow engine write data), each a
register or two of logic with 10 to 13 ns of wire; the design at 72% of the
logic cells leaves the placer little room, and seed 3 shows a MAC's logic
pulled across the die, which flow/floorplan.py (39e6983) prevents.
