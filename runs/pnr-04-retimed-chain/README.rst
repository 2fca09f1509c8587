Place and route with the retimed chaining unit
==============================================

The whole design at commit 516846d was placed and routed on seeds 1 to 4
side by side from a clean worktree, and all four finished. It differs from
the previous run (``runs/pnr-03-reset-copies``) by the chaining unit's final
pipeline (stages R, L1 and L2, registered grant limits and in-flight address
compare), which reached 96.4 MHz out of context. Timing is not met.

.. code-block:: text

   make pnr-seeds BUILD=<folder>   (commit 516846d, nextpnr-ecp5 0.11.1,
                                    --placer static --router router2)

Yosys counted 35,683 LUT4 and 4,021 CCU2C (43,725 LUTs against the 52,700
estimate); nextpnr placed 54,129 LUT4 of 83,640 (64%), 57,591 TRELLIS_COMB
cells, 35,925 flip-flops, 1,734 distributed RAM cells and 164 of 208 DP16KD.
Seed 1 took 520 s to place and 344 s to route.

Clocks
------

Achieved frequency in MHz.

============ ====== ====== ====== ====== ====== ==================
Clock        Target Seed 1 Seed 2 Seed 3 Seed 4 Previous run, best
============ ====== ====== ====== ====== ====== ==================
chain_clk    90     70.3   57.5   66.8   77.0   48.6
scan_clk     80     63.9   63.2   68.1   60.9   76.5
tx_clk       125    119.0  116.2  118.0  117.0  112.2
host_clk     50     83.5   68.2   80.8   66.0   met
phy_rxc[0]   125    131.1  139.9  128.6  151.1  140.3
phy_rxc[1]   125    151.3  147.6  135.0  135.3  136.5
phy_rxc[2]   125    132.1  137.2  143.3  138.8  132.2
phy_rxc[3]   125    137.6  133.0  139.6  126.4  131.0
============ ====== ====== ====== ====== ====== ==================

All four receive clocks and host_clk are met on every seed. Every routed
clock-to-clock path stays within the shorter period of its pair on seeds 2
to 4; on seed 1 the scan_clk to phy_rxc[2] crossing takes 8.21 ns against its
8 ns bound. Hold is not reported by this nextpnr-ecp5 and is unchecked.

.. code-block:: text

   Critical path report for clock '$glbnet$scan_clk'        (seed 3)
     Source pair_units[1].verdict.g_lane[0].verdict.outcomes.rd_ptr_TRELLIS_FF_Q_2.Q
     ... verdict.decide (98,32) -> (98,57)   routing 3.02
     Sink   host.reports.report_fifo.wr_data_PFUMX_Z_7_C0_LUT4_Z_B_TRELLIS_FF_Q_1.CE
     2.15 ns logic, 12.55 ns routing
   Critical path report for clock '$glbnet$chain_clk'       (seed 3)
     Source chain_b.d1_grant_TRELLIS_FF_Q.Q
     ... chain_b.d1_address_LUT4_Z_1_D[3] (91,38) -> (91,77)   routing 4.77
     Sink   chain_b.table_unit.early_match_TRELLIS_FF_Q_13.DI
     2.21 ns logic, 12.78 ns routing
   Critical path report for clock '$glbnet$chain_clk'       (seed 4)
     Source chain_a.c_distance_TRELLIS_FF_Q_4.Q
     Sink   chain_a.c1_state_TRELLIS_FF_Q_25.DI
     3.20 ns logic, 9.81 ns routing
   Critical path report for clock '$glbnet$tx_clk'          (seed 1)
     Source mac[1].mac.transmitter.prefetch.wr_ptr_TRELLIS_FF_Q.Q
     Sink   mac[1].mac.transmitter.fifo_data_..._TRELLIS_FF_Q_DI (sender state)
     1.85 ns logic, 6.58 ns routing

.. image:: placement.png

Seed 4; chaining unit A is the orange block along the top edge, B the pink
block at the lower right, each beside its SRAM bank.

Causes and next steps
---------------------

The retimed chaining unit gains 18 to 28 MHz in the whole device but stays
13 MHz short on the best seed. Its worst paths are a D1 address mux that
feeds an early-match compare on the far side of the unit, and the C1 distance
sign that decides the next state; both need their compare or sign worked out
a stage earlier. On seed 1 the worst chain_clk path is a reset copy into the
negative-edge drive flip-flop of the SRAM port, a half-period path.

scan_clk fell from 76.5 to between 60.9 and 68.1 MHz. Every seed's critical
path is a verdict lane's decision: the outcome FIFO's LUT-RAM read feeds the
decide term, which then enables about a hundred registers, among them the
report job registers that feed the host bus's report FIFO. The decision needs
its inputs from registers and its fanout cut.

tx_clk runs from the prefetch FIFO pointers through the start condition into
the sender's registers; the start condition is registered in 70f8d98, after
this run.
