The CI scenarios in Icarus Verilog
==================================

The 16 scenarios of the CI set at commit 551fe06 ran in Icarus Verilog 13
from a clean worktree, five at a time, with the tables driven straight into
the table loader's outputs (``direct``), which is the Icarus default because
its memories start unknown. All 16 passed the same checks against the
reference model as in Verilator. No Verilator run of this exact commit was
made for a side-by-side comparison of the figures.

.. code-block:: text

   python3 tb/run_scenarios.py --simulator icarus --set ci --jobs 5 --build <folder>
   16 of 16 scenarios passed in 8799 s (icarus, ci)

================== ====== ======
Scenario           Wall s Result
================== ====== ======
fcs_errors           1610 pass
interleave           1760 pass
min_max_frames       1878 pass
link_drop            2052 pass
slot_reuse           2218 pass
hot_burst            1942 pass
back_pressure        1983 pass
reset_tx             1660 pass
reset_scan           2287 pass
reset_chain          2361 pass
drift                1619 pass
dense_anchors        1589 pass
reset_host           2584 pass
blocked_fin          1708 pass
event_after_reuse    2671 pass
event_overflow       4627 pass
================== ====== ======

A scenario takes 26 to 77 minutes in Icarus against 30 to 100 seconds in
Verilator, so the CI job runs Verilator only. drift_short, added to the CI
set after this run, has not been run in Icarus.
