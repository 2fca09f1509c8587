Full-length runs, full-10
=========================

The 48 scenarios of the full set ran in Verilator 5.046 at commit
c75083c1b43e64aba59e94603ff363c57d74f329 in a clean working tree, started 2026-12-22T06:46:34. 45
passed their checks against the reference model and 3 failed.

.. code-block:: text

   python3 tb/run_scenarios.py --simulator verilator --set full --strict --jobs 7 --build build/full
   python3 tools/run_record.py write --build build/full --set full --tag full-10 --output runs/full-10.rst

Results
-------

Flags are the flag reports counted for every lane and cause, late frames the counters 95 to 98, and
dropped hits the QUEUE_OVERFLOW and STASH_FULL counts. The latency is from the last byte in to the
first byte out, in all and past a busy port. The fullest queue is the highest peak against its
capacity.

================= ==== ====== ===== ===== ======= ========== ============ ========================= ======
Scenario          Seed Frames Flags Late  Dropped Latency ns Busy port ns Fullest queue             Result
================= ==== ====== ===== ===== ======= ========== ============ ========================= ======
min_max_frames    1    208    0     0     0       12448      1112         verdict_words l3 791/1024 pass
fcs_errors        1    112    0     0     0       12384      1192         verdict_words l2 792/1024 pass
link_drop         1    165    3     0     0       12400      1184         verdict_words l0 784/1024 pass
interleave        1    76     0     0     0       7152       856          verdict_words l0 778/1024 pass
slot_reuse        1    1219   0     0     0       4480       880          verdict_words l3 321/1024 pass
hot_burst         1    216    0     0     0       5088       848          verdict_words l0 524/1024 pass
back_pressure     1    240    0     0     0       12472      1208         verdict_words l2 789/1024 pass
reset_scan        1    189    0     0     0       12384      1015         verdict_words l2 784/1024 pass
reset_chain       1    192    3     0     0       12392      1176         verdict_words l0 784/1024 pass
reset_tx          1    194    0     0     0       12392      1216         verdict_words l0 784/1024 pass
reset_host        1    182    1     0     0       12400      992          verdict_words l0 784/1024 pass
drift             1    160    0     0     0       828        823          verdict_words l0 786/1024 pass
drift_short       1    11936  0     0     0       1347       883          verdict_words l2 322/1024 pass
dense_anchors     1    52     24    0     24      12208      1312         candidates l1 47/48       pass
event_overflow    1    716    190   0     0       4480       896          events 512/512            pass
event_after_reuse 1    2216   0     0     0       960        912          router_hits l2u0 2/16     pass
blocked_fin       1    48     0     0     0       2112       784          verdict_words l1 321/1024 pass
overflow_flow     1    137    0     2     0       12432      952          verdict_words l0 791/1024 pass
split_fragments   1    199    0     0     0       12368      1056         verdict_words l1 783/1024 pass
chain_renew       1    88     0     0     0       -          -            chain_queue u1 8/32       pass
chain_false_match 1    64     0     0     0       1016       872          chain_queue u0 5/32       pass
chain_restart     1    116    0     0     0       -          -            router_hits l0u1 4/16     pass
fin_match         1    36     0     0     0       808        808          verdict_words l1 106/1024 pass
fin_follow        1    96     0     0     0       1080       808          chain_queue u0 8/32       pass
handover_block    1    4176   0     0     0       1048       1048         events 482/512            pass
handover_flag     1    1116   276   0     276     992        992          candidates l0 47/48       pass
reset_tx_room     1    28     0     0     0       800        784          verdict_words l0 784/1024 pass
reset_tx_sweep    1    384    0     0     0       1376       800          verdict_words l0 818/1024 pass
runts             1    12000  4000  0     0       1192       1192         stored_frames l0 5/32     pass
late_runts        1    401    360   360   0       560        560          events 203/512            pass
chain_behind      1    2800   7024  2792  4217    840        824          router_hits l0u0 16/16    pass
release_sweeps    1    20800  0     0     0       1008       864          sweep_queued u0 4/8       pass
full_table        1    206    0     0     0       11896      1104         verdict_words l0 789/1024 pass
sessions          1    124    0     0     0       4488       1112         verdict_words l0 322/1024 pass
overload          1    96     137   81    137     13112      1512         candidates l0 48/48       pass
slot_reuse_timers 1    95     0     0     0       4480       792          verdict_words l3 321/1024 pass
epochs            1    675    0     0     0       864        864          verdict_words l0 785/1024 pass
reference_rate    1    13600  0     0     0       12536      1008         verdict_words l0 793/1024 pass
rate_hot          1    8000   0     0     0       12472      1191         verdict_words l3 791/1024 pass
drift_long        1    1600   0     0     0       830        828          verdict_words l2 786/1024 pass
live_2048         1    13600  0     0     0       12680      1064         verdict_words l2 803/1024 pass
flows_24          1    15000  8     161   8       13112      1512         in_flight u0 30/32        fail
stash_churn       1    59524  5     1366  5       1512       1112         in_flight u0 30/32        fail
minimum           1    214400 0     1397  0       1512       1088         chain_queue u0 28/32      pass
minimum_tcp       1    59524  94598 59363 94594   1712       944          candidates l0 48/48       fail
maximum           1    10000  0     0     0       1120       984          verdict_words l0 804/1024 pass
hot               1    10000  0     0     0       5800       968          verdict_words l2 540/1024 pass
skew              1    13200  0     0     0       12624      1040         verdict_words l0 799/1024 pass
================= ==== ====== ===== ===== ======= ========== ============ ========================= ======

Flags by cause
--------------

Each cell gives lanes 0/1/2/3.

================= ======================= ========== =============== =================== ================= =========== ============= =========
Scenario          QUEUE_OVERFLOW          STASH_FULL LATE            FLOW_TABLE_FULL     FRAME_BUFFER_FULL EVENT_LOST  STATE_DISCARD LINK_LOSS
================= ======================= ========== =============== =================== ================= =========== ============= =========
min_max_frames    0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
fcs_errors        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
link_drop         0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/1/0/2
interleave        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
slot_reuse        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
hot_burst         0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
back_pressure     0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
reset_scan        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
reset_chain       0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/1/1/1       0/0/0/0
reset_tx          0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
reset_host        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     1/0/0/0       0/0/0/0
drift             0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
drift_short       0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
dense_anchors     0/12/12/0               0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
event_overflow    0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           47/48/48/47 0/0/0/0       0/0/0/0
event_after_reuse 0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
blocked_fin       0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
overflow_flow     0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
split_fragments   0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
chain_renew       0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
chain_false_match 0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
chain_restart     0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
fin_match         0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
fin_follow        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
handover_block    0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
handover_flag     70/68/70/68             0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
reset_tx_room     0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
reset_tx_sweep    0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
runts             0/0/0/0                 0/0/0/0    0/0/0/0         1000/1000/1000/1000 0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
late_runts        0/0/0/0                 0/0/0/0    320/0/0/0       40/0/0/0            0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
chain_behind      1057/1051/1056/1053     0/0/0/0    702/701/703/701 0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
release_sweeps    0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
full_table        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
sessions          0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
overload          35/28/38/36             0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
slot_reuse_timers 0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
epochs            0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
reference_rate    0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
rate_hot          0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
drift_long        0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
live_2048         0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
flows_24          2/1/2/3                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
stash_churn       0/0/1/4                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
minimum           0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
minimum_tcp       24856/20056/23148/26534 0/0/0/0    1/1/1/1         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
maximum           0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
hot               0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
skew              0/0/0/0                 0/0/0/0    0/0/0/0         0/0/0/0             0/0/0/0           0/0/0/0     0/0/0/0       0/0/0/0
================= ======================= ========== =============== =================== ================= =========== ============= =========

Late frames, lanes 0/1/2/3:

================= =======================
Scenario          Late frames
================= =======================
min_max_frames    0/0/0/0
fcs_errors        0/0/0/0
link_drop         0/0/0/0
interleave        0/0/0/0
slot_reuse        0/0/0/0
hot_burst         0/0/0/0
back_pressure     0/0/0/0
reset_scan        0/0/0/0
reset_chain       0/0/0/0
reset_tx          0/0/0/0
reset_host        0/0/0/0
drift             0/0/0/0
drift_short       0/0/0/0
dense_anchors     0/0/0/0
event_overflow    0/0/0/0
event_after_reuse 0/0/0/0
blocked_fin       0/0/0/0
overflow_flow     2/0/0/0
split_fragments   0/0/0/0
chain_renew       0/0/0/0
chain_false_match 0/0/0/0
chain_restart     0/0/0/0
fin_match         0/0/0/0
fin_follow        0/0/0/0
handover_block    0/0/0/0
handover_flag     0/0/0/0
reset_tx_room     0/0/0/0
reset_tx_sweep    0/0/0/0
runts             0/0/0/0
late_runts        360/0/0/0
chain_behind      698/698/698/698
release_sweeps    0/0/0/0
full_table        0/0/0/0
sessions          0/0/0/0
overload          22/16/22/21
slot_reuse_timers 0/0/0/0
epochs            0/0/0/0
reference_rate    0/0/0/0
rate_hot          0/0/0/0
drift_long        0/0/0/0
live_2048         0/0/0/0
flows_24          52/39/34/36
stash_churn       323/354/333/356
minimum           338/349/356/354
minimum_tcp       14843/14835/14842/14843
maximum           0/0/0/0
hot               0/0/0/0
skew              0/0/0/0
================= =======================

Peak queue levels
-----------------

Each level is sampled in every clock of its domain from the traffic origin to the end of the run.
Lane queues give lanes 0/1/2/3, router FIFOs lane 0 units 0/1 to lane 3 units 0/1, and the chaining
unit's queues units 0/1. The capacity follows each name. SRAM load is the share of SRAM clocks with
an access, for SRAM a/b.

================= =============== ================== ==================== ==================== ======================= ======================= ============== ================ ================ ================= ============ =========
Scenario          candidates (48) stored_frames (32) verdict_records (32) verdict_words (1024) router_hits (16)        router_results (16)     in_flight (32) chain_queue (32) sweep_queued (8) sweep_pending (8) events (512) SRAM %
================= =============== ================== ==================== ==================== ======================= ======================= ============== ================ ================ ================= ============ =========
min_max_frames    2/2/2/2         2/2/2/2            2/2/2/2              790/790/790/791      2/2/2/2/2/2/2/2         2/2/2/2/2/2/2/2         4/4            6/6              0/0              0/0               8            9.4/9.4
fcs_errors        2/2/2/2         7/9/3/7            7/9/3/7              783/783/792/783      2/2/2/2/1/2/1/1         1/1/2/2/1/2/1/1         2/2            2/2              0/0              0/0               5            10.7/10.7
link_drop         2/2/1/2         6/6/7/7            6/6/7/7              784/784/784/784      1/1/2/1/1/1/1/1         1/1/1/1/1/1/1/1         1/1            1/2              0/0              0/0               3            9.4/9.4
interleave        2/1/1/2         3/1/1/3            3/1/1/3              778/129/123/548      2/2/1/1/1/1/2/1         1/1/1/1/1/1/1/1         2/1            1/2              0/0              0/0               4            9.6/9.6
slot_reuse        2/2/1/2         2/2/1/4            2/2/1/4              203/80/93/321        3/2/3/3/1/1/2/1         2/2/2/2/1/1/2/2         1/1            3/3              0/0              0/0               6            8.2/8.2
hot_burst         4/4/4/4         2/2/3/2            2/2/3/2              524/502/523/520      4/3/3/4/4/4/4/4         2/2/2/2/2/2/2/2         5/5            6/6              0/0              0/0               7            8.7/8.7
back_pressure     7/7/7/7         5/6/6/9            5/6/6/9              788/788/789/788      4/4/4/4/3/4/4/4         1/1/1/1/1/1/1/1         14/14          12/11            0/0              0/0               2            12.1/12.0
reset_scan        2/1/2/2         9/6/6/6            9/6/6/6              783/783/784/784      2/2/1/2/2/1/1/2         1/1/1/2/1/1/1/1         2/2            2/2              0/0              0/0               2            12.7/12.7
reset_chain       2/2/2/2         5/6/6/5            5/6/6/5              784/783/784/784      2/2/2/2/3/1/2/2         1/1/2/1/2/1/2/1         3/2            3/2              0/0              0/0               5            12.5/12.5
reset_tx          2/2/1/2         6/8/9/6            6/8/9/6              784/784/784/783      2/2/2/1/2/1/2/1         1/1/2/1/1/1/1/1         3/2            2/2              0/0              0/0               2            10.5/10.5
reset_host        2/2/2/1         7/6/7/5            7/6/7/5              784/784/783/783      2/1/1/2/1/2/2/2         1/1/1/2/1/1/1/1         2/2            2/2              0/0              0/0               2            11.8/11.8
drift             2/2/2/2         1/1/1/1            1/1/1/1              786/785/786/786      1/1/1/1/1/1/1/1         1/1/1/1/1/1/1/1         2/2            2/1              0/0              0/0               8            9.4/9.4
drift_short       1/0/1/0         3/0/2/0            3/0/2/0              73/0/322/0           1/1/0/0/1/1/0/0         1/1/0/0/1/1/0/0         1/1            2/2              0/0              0/0               0            2.2/2.2
dense_anchors     35/47/47/2      2/2/3/5            2/2/3/5              800/818/817/784      1/1/1/2/1/1/1/1         1/1/1/1/1/1/1/1         1/1            1/2              0/0              0/0               1            10.8/10.8
event_overflow    1/2/2/1         2/2/2/3            2/2/2/3              320/321/95/321       1/1/1/1/1/1/1/1         1/1/1/1/1/1/1/1         4/4            1/1              0/0              0/0               512          6.1/6.1
event_after_reuse 1/1/2/1         2/2/2/2            2/2/2/2              124/124/124/100      1/1/1/1/2/2/1/1         1/1/1/1/2/2/1/1         4/3            1/1              0/0              0/0               60           8.0/8.0
blocked_fin       2/2/2/2         2/4/2/2            2/4/2/2              215/321/214/321      2/2/1/1/1/2/1/1         1/1/1/1/1/1/1/1         1/2            1/2              0/0              0/0               12           12.2/12.2
overflow_flow     8/5/7/5         5/6/5/6            5/6/5/6              791/784/790/787      4/3/2/1/3/3/1/1         2/1/1/1/1/1/1/1         10/9           7/6              0/0              0/0               3            9.7/9.6
split_fragments   2/2/2/2         6/12/6/7           6/12/6/7             322/783/783/783      2/2/2/2/2/2/1/2         2/2/2/2/2/1/1/2         2/2            3/3              0/0              0/0               30           11.0/11.0
chain_renew       2/3/3/2         1/1/1/1            1/1/1/1              144/144/144/144      2/2/2/2/2/2/2/2         2/2/2/2/2/2/2/2         3/4            7/8              0/0              0/0               74           11.0/11.0
chain_false_match 3/3/3/3         1/1/1/1            1/1/1/1              73/73/73/73          2/2/2/2/2/2/2/2         1/1/1/1/1/1/1/1         3/3            5/5              0/0              0/0               0            12.9/12.9
chain_restart     3/3/3/3         1/1/1/1            1/1/1/1              79/79/79/79          3/4/3/4/3/4/3/4         2/2/2/2/2/2/2/2         4/4            8/8              0/0              0/0               104          10.8/10.8
fin_match         1/1/1/1         2/2/2/2            2/2/2/2              105/106/106/106      1/1/1/1/1/1/1/1         1/1/1/1/1/1/1/1         3/2            3/2              0/0              0/0               8            13.0/13.0
fin_follow        3/3/3/3         2/2/2/2            2/2/2/2              111/111/111/111      2/2/2/2/2/2/2/2         1/2/2/1/1/1/1/1         4/3            8/7              0/0              0/0               20           12.4/12.4
handover_block    1/1/1/1         2/2/2/2            2/2/2/2              76/76/76/75          2/2/2/2/2/2/2/2         2/2/2/2/2/2/2/2         4/3            7/7              0/0              0/0               482          4.6/4.6
handover_flag     47/47/47/47     2/2/2/2            2/2/2/2              427/427/429/429      2/2/2/2/2/2/2/2         1/1/1/1/1/1/1/1         0/2            1/2              0/0              0/0               2            7.7/7.7
reset_tx_room     1/0/0/0         1/0/0/0            1/0/0/0              784/0/0/0            1/1/0/0/0/0/0/0         1/1/0/0/0/0/0/0         0/0            1/1              0/0              0/0               0            10.4/10.4
reset_tx_sweep    1/0/0/0         2/0/0/0            2/0/0/0              818/0/0/0            1/1/0/0/0/0/0/0         1/1/0/0/0/0/0/0         0/0            1/1              0/0              0/0               0            2.5/2.5
runts             0/0/1/0         5/5/5/5            5/5/5/5              65/65/65/65          2/2/2/2/2/2/2/2         1/1/1/1/1/1/1/1         0/0            1/1              0/0              0/0               0            7.7/7.7
late_runts        1/0/0/0         10/0/0/0           10/0/0/0             340/0/0/0            2/2/0/0/0/0/0/0         2/2/0/0/0/0/0/0         1/1            1/1              0/0              0/0               203          7.8/7.8
chain_behind      9/10/8/7        2/2/2/2            15/15/15/15          148/146/143/147      16/16/16/16/16/16/16/16 10/12/10/12/10/12/10/12 12/12          31/31            0/0              0/0               4            16.1/16.2
release_sweeps    1/1/2/2         2/2/2/2            2/2/2/2              71/70/70/70          3/2/2/2/3/2/2/2         1/1/1/1/1/1/2/1         6/7            3/3              4/4              4/4               0            4.5/4.5
full_table        8/7/8/9         5/4/6/5            5/4/6/5              789/786/785/787      3/2/1/2/2/2/2/2         2/2/1/2/1/1/2/2         3/3            3/1              0/0              0/0               11           0.7/0.7
sessions          2/2/2/2         3/3/3/3            3/3/3/3              322/321/322/322      2/1/1/2/2/1/1/1         2/1/1/2/2/1/1/1         4/3            2/1              0/0              0/0               7            12.0/12.0
overload          48/48/48/48     6/5/8/6            6/5/8/6              829/829/828/829      12/13/12/13/13/12/13/13 1/1/2/2/1/1/1/2         9/9            29/29            0/0              0/0               3            13.2/12.8
slot_reuse_timers 2/1/2/2         2/2/2/4            2/2/2/4              202/114/122/321      3/2/3/3/2/3/2/2         1/1/1/1/1/2/2/2         4/3            3/3              0/0              0/0               3            0.1/0.1
epochs            2/0/0/0         1/1/0/0            1/1/0/0              785/32/0/0           2/1/1/1/0/0/0/0         1/1/1/1/0/0/0/0         1/1            2/1              0/0              0/0               1            2.1/2.1
reference_rate    11/10/11/11     19/13/16/13        19/13/16/13          793/793/791/791      4/4/4/4/4/4/4/4         1/1/2/2/1/1/1/2         14/14          16/17            0/0              0/0               3            11.8/11.3
rate_hot          8/8/8/8         9/9/10/9           9/9/10/9             790/790/790/791      4/4/4/4/4/4/4/4         1/1/1/1/1/1/1/1         14/14          14/14            0/0              0/0               1            18.5/17.4
drift_long        2/2/2/3         1/1/1/1            1/1/1/1              785/785/786/786      1/1/1/1/1/1/1/1         1/1/1/1/1/1/1/1         3/4            1/1              0/0              0/0               8            2.9/2.9
live_2048         14/18/22/14     15/13/16/13        15/13/16/13          799/801/803/798      4/4/4/4/4/4/4/4         1/1/1/1/1/1/1/1         15/17          16/15            0/0              0/0               4            23.9/26.7
flows_24          14/16/15/14     16/16/13/16        16/16/13/16          827/829/828/828      12/12/12/10/12/12/12/12 1/1/1/1/1/1/1/1         30/30          25/28            0/0              0/0               4            38.8/39.0
stash_churn       22/22/23/23     3/3/3/3            4/4/4/4              92/92/92/92          9/12/11/12/10/13/12/14  2/1/2/2/1/1/1/1         30/30          19/17            0/0              0/0               0            28.5/28.4
minimum           19/19/18/17     3/3/3/3            4/3/4/3              92/92/92/92          8/12/9/9/11/11/10/10    2/2/2/2/2/2/2/2         24/26          28/23            4/4              4/4               4            20.6/20.6
minimum_tcp       48/48/48/48     3/3/3/3            4/4/4/5              96/96/96/96          4/5/5/5/5/4/4/4         2/2/2/2/2/2/1/2         23/24          16/17            0/0              0/0               4            39.2/38.7
maximum           11/11/11/11     2/2/2/2            2/2/2/2              804/804/804/803      4/4/4/4/4/4/4/4         1/1/1/1/1/1/1/1         14/13          16/13            0/0              0/0               3            24.5/20.0
hot               12/12/11/11     3/3/3/3            3/3/3/3              538/538/540/536      5/5/4/4/5/4/5/5         2/1/2/1/2/1/2/1         15/13          16/16            0/0              0/0               4            24.8/18.5
skew              12/11/11/11     15/15/15/15        15/15/15/15          799/793/798/797      4/4/4/4/4/4/4/4         1/1/1/1/1/1/1/1         8/8            13/13            0/0              0/0               1            19.1/17.9
================= =============== ================== ==================== ==================== ======================= ======================= ============== ================ ================ ================= ============ =========

Failures
--------

The first problems that the checker reported:

.. code-block:: text

   flows_24: 8 flows flagged on lanes [0, 1, 2, 3], none expected
   stash_churn: 5 flows flagged on lanes [2, 3], none expected
   minimum_tcp: 64 flows flagged on lanes [0, 1, 2, 3], none expected
   minimum_tcp: every flow with a result was flagged, so nothing was compared

Not checked
-----------

Strobes between the last counter read before a host reset and the reset itself are not in the
counts.

The in-flight count is taken from the table's registered free count and lags by one chain clock. A
router FIFO's level is its write side's, which sees reads two clocks late.
