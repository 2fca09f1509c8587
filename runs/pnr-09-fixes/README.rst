Place and route at 475aff7: the design does not route
=====================================================

Commit 475aff7, which adds to the revised design the overflow engine, the
next-gap fix, the idle clock at each SRAM bus turn, the shorter transmit
reset, the block and flag handover and the overload handling of the receive
path, on seeds 1 to 4 side by side from a clean worktree. Seeds 1 to 3
placed and were stopped after 9 to 12 router2 iterations, with overuse
growing again on each since its fifth or sixth iteration. Seed 4 spent 55
minutes in the static placer's strict legalisation of 73,586 cells and was
stopped there. No routed timing, hold figure or bitstream exists from this
run.

.. code-block:: text

   make synth pnr-seeds BUILD=<folder> PNR_DIR=<folder>/pnr        (475aff7)
   nextpnr-ecp5 0.11.1, --placer static --router router2

Yosys counted 52,761 LUT4 and 5,244 CCU2C (63,249 LUTs, 5,100 more than at
31c324e), 2,492 DPR16X4, 45,243 flip-flops and 206 of 208 DP16KD. nextpnr
packed them into 82,605 of 83,640 TRELLIS_COMB cells (98 %, against 91 % at
31c324e in ``runs/pnr-08-revised``). Placement took 1,177 to 1,501 s per
seed with a full-length simulation set and unit testbench runs sharing the machine.
The current main (dc06c15), with the sweep and FIN changes as well, packs
into 83,227 of 83,640 cells (99.5 %) from 63,743 LUTs.

Routing
-------

Overused wires after each router2 iteration:

====== ======= ====== ====== ====== ====== ====== ====== ====== ====== ======
Seed   1       3      4      5      6      7      8      9      10     12
====== ======= ====== ====== ====== ====== ====== ====== ====== ====== ======
1      126,571 75,213 70,417 71,280 74,530 80,258 86,878 93,913
2      122,763 68,310 60,440 58,386 59,553 62,571 67,115 72,770 78,408 92,201
3      122,898 68,474 61,629 60,198 61,970 65,315 69,730 75,895 81,684
====== ======= ====== ====== ====== ====== ====== ====== ====== ====== ======

The lowest overuse, 58,386 on seed 2, is about twice the 20,502 to 29,898
of the previous run, which did not converge either. The placer's estimate
before routing:

====== ======== ========= ======== =========
Seed   scan_clk chain_clk tx_clk   host_clk
====== ======== ========= ======== =========
1      38.5     40.7      112.5    45.0
2      52.0     53.1      86.1     55.9
3      33.2     60.2      119.2    53.7
====== ======== ========= ======== =========

Frequencies are in MHz, against 80, 90, 125 and 50. The receive clocks,
SCLK and clk25 pass on every seed.

Cause
-----

The design fills the device. The revision and its fixes take 63,743 LUTs
against the customer's 52,700, and the LUT RAM (2,504 DPR16X4) and carry
chains take whole slices, so the packed design uses 99.5 % of the logic
cells and the router has no room to resolve congestion. The fixes add 637
LUTs at 475aff7 and 1,131 at dc06c15 to the 62,612 of 674d8ec. The largest parts are the two chaining units (about
9,400 LUTs each with their overflow engines, from a synthesis of 9e46cfe
with the hierarchy kept), the parsers' carry windows and the verdict units'
late records. Cutting logic is the next step before another run: the carry
window as a RAM-based shift, the chaining table back to fewer LUT copies, the
overflow engine's scan logic, and the verifier and parser reductions that
the earlier runs asked for.

``placement.png`` is drawn from seed 1's ``--placed-svg`` output with
``tools/placement_png.py --svg``, because the stopped runs wrote no design
file; it shows occupied bels only, with no unit colours.

Not run: routing to the end, the report script's verdict and the hold check,
which need a routed design.
