Place and route at 27b74ee: the design still does not route
===========================================================

Commit 27b74ee, which adds to ``runs/pnr-09-fixes`` the area changes of the
hit router, host bus, verifier, scanner and chaining unit, the dropped-frame
stub of the receive path and the refusal of one-frame lookups after a
16-clock wait, on seeds 1 to 4 side by side from a clean worktree. Every
seed placed, and no seed finished routing. router2's overuse fell for six or
seven iterations and then grew on all four, and the runs were stopped after
17 to 25 iterations (69 minutes of routing). No routed timing, hold figure
or bitstream exists from this run.

.. code-block:: text

   make synth pack BUILD=<folder>                                   (27b74ee)
   make pnr-seeds SEEDS="1 2 3 4" BUILD=<folder>
   nextpnr-ecp5 0.11.1, --placer static --router router2

Yosys counted 50,889 LUT4 and 5,133 CCU2C (61,155 LUTs, 2,588 fewer than at
dc06c15), 2,479 DPR16X4, 44,564 flip-flops and 206 of 208 DP16KD. nextpnr
packed them into 80,241 of 83,640 TRELLIS_COMB cells (95.9 %, against 98 %
in ``runs/pnr-09-fixes`` and 91 % in ``runs/pnr-08-revised``). Placement took
15 to 17 minutes per seed (simulated annealing 623 to 740 s) with a CI run,
the Murphi models, the coverage and four-state runs and a unit testbench
sharing the machine.

Routing
-------

Overused wires after each router2 iteration:

====== ======= ====== ====== ====== ====== ====== ====== ======= =========
Seed   1       3      5      6      7      9      13     17      last
====== ======= ====== ====== ====== ====== ====== ====== ======= =========
1      116,964 60,487 49,450 49,251 50,358 57,592 80,223 101,478 101,478 (17)
2      112,948 56,022 43,166 42,673 42,793 48,205 68,757 91,449  95,305 (18)
3      114,604 57,088 44,160 42,996 43,278 48,761 68,943 91,106  102,506 (20)
4      111,753 52,217 37,631 35,190 34,476 36,263 50,167 70,484  101,455 (25)
====== ======= ====== ====== ====== ====== ====== ====== ======= =========

The lowest overuse, 34,476 on seed 4, lies between the 20,502 of 91 % and the
58,386 of 98 %. The placer's estimate before routing, in MHz:

====== ======== ========= ====== ======== ===== =========================
Seed   scan_clk chain_clk tx_clk host_clk SCLK  phy_rxc[0..3], clk25
====== ======== ========= ====== ======== ===== =========================
Target 80       90        125    50       50    125, 25
1      41.8     53.1      154.5  64.2     63.5  pass
2      28.4     39.7      144.0  43.0     54.5  pass
3      35.4     58.4      156.6  78.0     67.3  pass
4      41.3     72.4      138.6  87.8     67.8  pass
====== ======== ========= ====== ======== ===== =========================

Cause
-----

Density is still the cause. The last design that routed, 6cacd23 in
``runs/pnr-07-router-buffers``, filled 73 % of the logic cells and routed in
276 s; at 91 %, 98 % and now 95.9 % router2 finds no way out of its
congestion. The area changes took back 2,588 LUTs but the design stays
8,455 LUTs above the customer's estimate of 52,700. The picture, drawn from
seed 4's ``--placed-svg`` with ``tools/placement_png.py --svg`` because the
stopped runs wrote no design file, shows occupied bels over the whole die
and a denser band in the middle columns. The fix is more logic out of the
design before another run, down to about the 73 % that routed: the parser's
carry window as a RAM-based shift, the chaining unit's table copies and
overflow engine, and the verdict unit's late records, which together hold
most of the revision's 11,800 LUTs.

Not run: routing to the end, the report script's verdict and the hold check,
which need a routed design. Stopping the runs also stopped the make step that
draws each seed's picture, so seed 4's was drawn after the stop with the same
script.
