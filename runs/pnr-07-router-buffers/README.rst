Place and route with the router's hit buffers, and the floorplan
================================================================

Two runs from clean worktrees, side by side on one machine. The first takes
commit 39e6983 (the chaining unit's registered wide enables, after
``runs/pnr-06-six-seeds``) on seeds 1 to 4, once as before and once with the
MAC regions of ``flow/floorplan.py``. The second takes commit 6cacd23, which
adds the two-place hit buffers at the chaining unit's side of the router, on
seeds 1 to 3. Timing is not met on any seed.

.. code-block:: text

   make pnr-seeds SEEDS="1 2 3 4" BUILD=<folder>                (39e6983)
   make pnr-seeds SEEDS="1 2 3 4" BUILD=<folder> PNR_DIR=<folder>/pnr-fp \
        FLOORPLAN=flow/floorplan.py                            (39e6983)
   make pnr-seeds SEEDS="1 2 3" BUILD=<folder>                  (6cacd23)
   nextpnr-ecp5 0.11.1, --placer static --router router2

At 6cacd23 Yosys counted 37,632 LUT4 and 4,364 CCU2C (46,360 LUTs against the
52,700 estimate); nextpnr placed 58,060 LUT4 (69%), 61,714 TRELLIS_COMB cells
(73%), 37,441 flip-flops, 1,950 distributed RAM cells and 164 of 208 DP16KD.
Seed 1 took 616 s to place and 276 s to route with eleven nextpnr runs and a
CI run sharing the machine.

Clocks
------

Achieved frequency in MHz. Seed 1 of the floorplan variant was still routing
with 22 overused wires after 270 iterations and was stopped.

============ ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
                    39e6983                   39e6983, floorplan 6cacd23
------------------- ----------------------- ----------------- -----------------
Clock        Target 1     2     3     4     2     3     4     1     2     3
============ ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
chain_clk    90     84.1  86.1  81.5  83.8  87.8  81.4  89.3  77.4  89.8  86.6
scan_clk     80     77.7  66.9  73.0  67.1  74.9  75.0  78.0  83.0  76.3  75.0
tx_clk       125    131.4 114.7 137.5 133.4 138.7 134.0 128.2 142.7 148.3 132.4
host_clk     50     74.2  74.2  80.1  81.4  72.7  71.9  71.7  74.7  74.8  75.7
phy_rxc[0]   125    150.9 146.1 140.8 155.4 154.8 155.5 159.5 133.1 147.6 106.0
phy_rxc[1]   125    133.1 129.9 144.8 143.2 146.6 148.0 141.9 144.9 151.6 146.4
phy_rxc[2]   125    146.4 155.4 135.5 140.0 160.1 160.4 128.9 163.1 146.0 164.5
phy_rxc[3]   125    153.8 143.9 140.9 148.3 145.6 150.1 156.3 133.7 149.0 160.8
============ ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Seed 1 of 6cacd23 meets every clock but chain_clk (77.4 MHz), and seed 2
misses chain_clk by 0.2 MHz and scan_clk by 3.7 MHz. On the same seeds of
39e6983 the floorplan raised scan_clk on all three (74.9, 75.0 and 78.0 MHz
against 66.9, 73.0 and 67.1) and chain_clk on two. All four receive clocks
are met on every seed of 39e6983 with and without it; on seed 3 of 6cacd23,
which ran without it, phy_rxc[0] reaches 106.0 MHz. Every routed clock-to-clock path stays within the shorter period of
its pair on every seed of both runs. Hold is not reported by this
nextpnr-ecp5 and is unchecked.

.. code-block:: text

   Critical path report for clock '$glbnet$chain_clk'       (6cacd23, seed 1)
     Source chain_b.d1_grant_TRELLIS_FF_Q_2.Q
     Sink   chain_b.table_unit.early_match_TRELLIS_FF_Q_14.DI
     1.66 ns logic, 11.26 ns routing
   Critical path report for clock '$glbnet$chain_clk'       (6cacd23, seed 2)
     Source chain_b.c_target_way_..._TRELLIS_FF_DI.Q
     Sink   chain_b.l1_tests_TRELLIS_FF_Q_1.M
     2.41 ns logic, 8.74 ns routing
   Critical path report for clock '$glbnet$scan_clk'        (6cacd23, seed 2)
     Source pair_units[0].parser.lane[0].unit.engine.read_valid_..._TRELLIS_FF_Q_1.Q
     Sink   pair_units[0].parser.lane[0].unit.out.push_payload_..._TRELLIS_FF_Q_1.M
     2.63 ns logic, 10.46 ns routing

.. image:: placement.png

6cacd23, seed 2.

Causes and next steps
---------------------

The router's hit buffers removed the router from the chain_clk paths; the
worst are again inside chaining unit B, the D1 grant into the table's early
match (as at 516846d) and the C1 target way into the L1 tests, each with
9 to 11 ns of wire in a unit spread along the die's lower right edge. The
scan_clk paths on seeds 2 and 3 are a parser lane's flow engine read into its
output stage and a router pointer synchronizer into a verifier register.
What remains is wire rather than logic: 1.7 to 3.0 ns of cells against 9 to
11 ns of routing on every worst path, at 73% of the logic cells. The next
steps are a register on the D1 grant's path to the early match and on the
other chaining unit B paths, and fewer logic cells in the verifier and
parser so that the placer has room.

The floorplan on 6cacd23
------------------------

A third run took commit 6cacd23 with ``FLOORPLAN=flow/floorplan.py`` on seeds
1 to 3, from the same synthesized netlist, after the two runs above had
finished. A variant that also held each chaining unit to a band at its SRAM
bank did not get past the static placer's legalisation in 20 minutes and was
stopped.

============ ====== ===== ===== =====
Clock        Target 1     2     3
============ ====== ===== ===== =====
chain_clk    90     80.4  88.4  88.6
scan_clk     80     79.0  70.9  76.3
tx_clk       125    144.6 144.8 143.2
host_clk     50     71.0  63.4  75.1
phy_rxc[0]   125    142.2 137.0 154.9
phy_rxc[1]   125    140.8 142.5 162.5
phy_rxc[2]   125    143.0 142.7 159.5
phy_rxc[3]   125    151.2 152.1 124.6
============ ====== ===== ===== =====

The floorplan does not close the design on these seeds either: chain_clk and
scan_clk miss by 1.5 to 11% as without it, and every clock crossing stays
within its bound. It stays an option of the flow, not its default.
