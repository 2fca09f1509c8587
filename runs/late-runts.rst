Late runts around a long flow
=============================

The scenario ``late_runts`` (tests/cases/late_runts, CI set) sends 400 frames
back to back at line rate on lane 0: 40 TCP frames of 658 bytes of one flow F,
with 600 payload bytes and no signature, and 360 non-IP runts of 26 bytes that
each hold signature 5a5b5c5d5e5f6061. ``DEADLINE`` is 24 scan clocks, below the
pipeline's latency, so every runt matches late, and each late MATCH sends the
flow tracker a flag and a block. Once the line is quiet ``DEADLINE`` returns to
100 and F sends one more frame with the signature at payload offset 50. The
model's event for F is at offset 24,058.

Cause
-----

The flow engine served every queued event before a lookup, and the receive
front took a frame's first beat only after the lookup before it had been
taken. The two events of each runt held the lookups back, a 658-byte frame of
F filled the 32-beat receive backlog with its own beats while it waited, and
it was dropped whole. A dropped frame took no sequence number and left no
flag, so F went on unflagged with 29 of its frames missing. The comparison of
that commit left out the flows of dropped frames and every one-frame flow of
their lane, and passed.

Fix
---

Commits b098ec4, d8fdb82 and eeb3d3f. A frame that the front drops is still
classified and leaves as an empty frame marked dropped, with its own sequence
number, lookup and frame info, and the verdict unit flags its flow with
QUEUE_OVERFLOW (specification, Receive-path overload). A one-frame lookup is
refused once the next frame has waited 16 clocks for the lookup register,
and such a lookup and the end of a frame without a slot go ahead of queued
events. A refused five-tuple lookup flags a slot that holds its flow. The
comparison now checks every flow that is not flagged, and every frame must
have a frame info with its own sequence number.

Runs
----

Verilator 5.046, ``python3 tb/run_scenarios.py --simulator verilator --set ci
--scenario late_runts``. The run at 93cb920 used that commit's RTL with the new
case and comparison, and the testbench logged the dropped bit as 0.

=================== ============ ============ ============ ===========================
Figure              93cb920      b098ec4      c75083c      Note
                    seeds 1, 2   seeds 1, 2   seed 1
=================== ============ ============ ============ ===========================
receive drops       29           0            0            all of them frames of F
F frames forwarded  11 of 40     40 of 40     40 of 40
F flagged           no           no           no
F's event offset    6,658        24,058       24,058       model 24,058
runts LATE          not compared 280          320
runts refused       not compared 80           40           FLOW_TABLE_FULL
comparison          8 problems   pass         pass
=================== ============ ============ ============ ===========================

Lines of the comparison at 93cb920:

.. code-block:: text

   lane 0: 102 frames got no frame info, the first frame 19 (position 19)
   lane 0: 73 frame infos match no received frame, the first with sequence 19 and flow ffff000000000013
   lane 0: 10 frame infos carry another sequence than their frame, the first frame 59 (position 59) with 55
   0 frame infos say dropped, 29 counted as receive drops

At c75083c (compare.log):

.. code-block:: text

   flags by cause, lanes 0/1/2/3: LATE 320/0/0/0, FLOW_TABLE_FULL 40/0/0/0
   late frames 360/0/0/0, dropped hits 0, receive drops 0/0/0/0
   compare passed

Not covered
-----------

With the new refusal rule no frame of this case, of the CI set or of the full
set (runs/full-10.rst) is dropped at the receive path, so the dropped-frame
path is exercised by the parser and verdict unit testbenches and by the
comparison's own tests, not by a top-level scenario. The case allows every
flow to be flagged, so a design that flagged F without cause would pass it.
