Chaining pipeline model
=======================

model/murphi/pipeline.m models the chaining unit cycle by cycle: two lanes read
round robin with the sweep engine, the in-flight table with its read and write
queues, the scheduler, the SRAM with its read and write latencies, the stash,
the queue-head wait, the stages K to W3 with their fixes and forwards, sweeps,
and the clear. Lane l owns SRAM address l. Data are abstract: an entry holds a
progress of 0 to 2, a tag and the generation of the flow that wrote it. A
reference applies the hits in order, and every hit checks at C2 that it got
the reference's state. When the unit is idle, the SRAM and stash must hold the
reference state, with no key both in its word and in the stash. Frame ends
check that every older hit of their lane has left C2, sweep ends that nothing
of another flow is left, and every cycle with work in the unit must make
progress within twelve cycles. A hit whose state did not come from the op
ahead must find the progress for which L2 read the gap table.

The runs were made with rumur v2025.02.02 through model/murphi/run_model.sh,
by ``make -f tb/unit/chain/Makefile model``, with rumur's default deadlock
detection. A clock that changes nothing is reported as a deadlock, so an idle
unit has a rule of its own that toggles one bit, and every other rule clears
that bit again. The project target ``make model`` gave the same result on the
committed model: no error, 24,921,389 states and 41,697,240 rules fired in
54 s.

Runs
----

The start states choose between four budgets of beats, because frame ends and
a clear together with more hits take the search past five minutes, and between
one or two stash ways held by a slot with no traffic, with or without lane 0's
word holding progress 2 of tag 0.

========================================= ============ ======= ============
Run                                       States       Time    Result
========================================= ============ ======= ============
pipeline, four budgets                    24,921,389   81 s    pass
drain check (liveness), smallest budget   575,943      21 s    pass
========================================= ============ ======= ============

The drain check asks that every state can reach an idle unit with no beat
waiting. Its proof covers about 7,000 states a second, so it is run on the
smallest budget only (two hits, at most one on lane 1, and one sweep). On the
budget with a frame end it was stopped by the time limit with 6.5 million
states left to prove, and on the two larger hit budgets with 9.2 million.

Each planted fault was caught:

===== ====================================================== ==================================
Fault Change                                                 Caught by
===== ====================================================== ==================================
1     no bypass while the address's write waits for a batch  hit read a stale or lost state
2     no fix from W3 for the stash write that lands as the   hit read a stale or lost state
      set is read
3     the issue of an older value clears the newer dirty bit final state
4     L2 ignores the state of the same key in C2, W1 and W2  hit read a stale or lost state
5     no queue-head wait                                     hit read a stale or lost state
6     a partial batch of writes is never issued              no progress
===== ====================================================== ==================================

Fault 6 was also run on the drain check with the progress assertion removed
and deadlock detection off, and the liveness property "drains" failed at
410,207 states.

Counterexamples
---------------

A release sweep right behind a hit failed the final-state check, and then two
hits ahead of a release sweep failed the state check. Both were errors of the
reference, which ended the released flow when the SWEEP beat was taken instead
of when the sweep's word access passed C2, behind the hits. The reference was
fixed. The cases release_after_hit and release_after_hits_in_flight in
tests/cases/chain test that the sweep clears state still in the in-flight table.

A session restart right after a SWEEP beat was taken stopped with no progress.
The clear waited for an empty unit, and the sweep engine waited for the
arbiter, which the clear had closed. The clear now stops only the lanes and
lets the sweeps already taken finish. Case clear_during_sweep.

When the rule was split over C1 and C2 and the state of a key was passed on
from C2, W1 and W2, a hit of a new flow in the slot took the state of the old
flow's hit on the same signature, which it must see as empty. The key that
allows the pass now includes the flow (the start stamp in the design). Case
same_key_new_flow.

Changes after the first passing run
-----------------------------------

The model was first checked for a pipeline with one rule stage and then
changed with the design to make timing: the rule over C1 and C2 with the
queue-head wait, the stash read as the op leaves the queue, the fixes in R and
L2, the in-flight word written in W1, and the scheduler that turns from writes
to reads after one idle cycle. Each version was checked with the faults above.

================================== ============ ========
Pipeline                           States       Time
================================== ============ ========
one rule stage, 1 budget           27,959,519   104 s
C1 and C2, stages K to W3          24,911,156   60 s
idle rule, deadlock detection on   24,921,389   81 s
================================== ============ ========

Not checked
-----------

The model leaves out the stamp arithmetic (entries of another flow are told by
generation), four lanes and the real table sizes (two table entries, a queue of
two ops, one stash set), latencies above two cycles, result back-pressure and
the lane credits, table writes, and the 256 addresses of a sweep, which the
model walks as one word and one set. The drain check runs on the smallest budget
only, and the other budgets rely on the progress assertion and deadlock
detection. The bit-level rule, the stamps, sweeps
over whole slots and the SRAM timing are covered by the unit testbench.

Overflow engine and read skip
-----------------------------

model/murphi/overflow.m checks the revised design's overflow engine, the read
skip of a flow's first frame and release sweeps that write without reading,
on the pipeline of pipeline.m with one lane, two slots, three tags per word, a
stash set of one way and an overflow bucket of two entries. It runs from the
project target ``make model`` and was run into the folder build/h-murphi:

.. code-block:: sh

   model/murphi/run_model.sh overflow build/h-murphi/std

::

   overflow: no error, 14106838 states, 23010077 rules fired in 35s.

The check took 35 s at a load average of 12 and 77 s at 53, from other jobs on
the machine, and generating and compiling the checker took about two minutes
more. Every one of the eleven cover properties was reached, from 8,244 states
(a new flow's hit on an old flow's write in flight) to 2,023,252 (a live
scan). A hold with the in-flight table full was reached in 42,330 states,
with a sweep open in 942,247 and with every result place taken in 1,185,867,
and none of them stopped the unit.

Counterexamples
~~~~~~~~~~~~~~~

Both were faults of the design as specified, and the model now checks the
design with the change that the report proposes for each. The constants
``HOLD_ALL`` and ``WRITE_UNREAD`` set back to 0 give the specified design.

A hold of D1 to C1 while the older ops drain failed with a hit that read a
stale state (11,448 states). Three hits on one word went back to back: tag 0
advancing from 1 to 2, tag 2 needing the engine, tag 0 again. The third hit
was in R, and had not yet taken the write of the first from W2, when the
second stopped at C1. The first then left W3 while the third stood in R, so
the third took progress 1. The fixes in R and L2 assume that the stages move
together, so the whole pipeline from D1 to W3 now holds while the engine
works, and the held hit leaves C1 with the engine's result. Case
hold_keeps_fixes in tests/cases/murphi/overflow_cases.py.

A live sweep behind a first frame failed with a word left (6,038,691 states).
A new flow took slot 0 without a release sweep while the SRAM still held the
old flow's entry in its word. The first frame's hit of tag 0 (a restart on an
empty state) took the word without a read, and the live sweep's word access
found the address in flight and took the empty word as its content, so it
cleared nothing. The entry is now marked unread, and a live sweep access that
takes an unread entry writes its word back. Case live_sweep_unread_word.

Planted faults
~~~~~~~~~~~~~~

Each fault is set by ``FAULT`` in a copy of the model, and each must fail:

.. code-block:: sh

   sed "s/^  FAULT: 0;/  FAULT: 3;/" model/murphi/overflow.m > build/h-murphi/faults/fault3.m
   model/murphi/run_model.sh build/h-murphi/faults/fault3.m build/h-murphi/faults/fault3

===== ================================================ ================================ ==========
Fault Change                                           Caught by                        States
===== ================================================ ================================ ==========
1     a first-frame hit skips the read of an address   one table entry per address      81,327
      in flight
2     the group pair bit is not consulted              hit read a stale or lost state   3,796,816
3     the engine leaves its write waiting for the bus  final state                      1,515,176
      and its next read goes first
4     a release writes zero only over a live word      sweep done with a word left      269,342
5     the overflow bit is ignored                      hit read a stale or lost state   188,726
6     a sweep does not scan the overflow region        sweep done with an overflow      115,973
                                                       entry left
7     no result place is kept for a beat               result FIFO overflow             701,517
8     the engine takes any entry not of the key's      other slot's entries             5,262
      flow
===== ================================================ ================================ ==========

Three faults were first missed, and the model was changed until each was
caught. Fault 1 gave correct data in every run, because the second entry of
the address only ever held an older flow's word or the new flow's own, so the
table invariant was added. Faults 3 and 5 were missed while run 2 put the
older flow's overflow entry ahead of the flow's own and held the stash way
with another slot. The scan then always passed the older entry before a hit
could take it, and no way was ever free while the bit was set. Run 2 now has
the older entry second and its stash way free. A first form of fault 3, in
which the engine's read waited only for its last write to be issued, was not
caught: between a write of the engine and its next read the hit leaves C1,
the next hit reaches C1 and the bus turns, which takes longer than the write
latency, so the model cannot tell the specification's rule (reads issued
after the writes) from the stricter one it follows.

=========================================== ========================= =========
Design                                      Result                    States
=========================================== ========================= =========
as specified (HOLD_ALL 0, WRITE_UNREAD 0)   hit read a stale state    11,448
hold of D1 to W3 only                       sweep done with a word    6,038,691
                                            left
hold of D1 to W3 and unread words written   pass                      14,106,838
=========================================== ========================= =========

Not checked
~~~~~~~~~~~

The model has one lane, two slots with one word each, a stash set of one way
and one bucket of two entries. Entries belong to a flow by generation, with
one new flow per run, so far entries, stamp rewrites and stamp wrap are left
to the unit testbench. The engine reads a bucket and writes an entry in one
access each, and neither it nor the held ops read the gap table, so the gap
reads that the ops in L1 and L2 must repeat after a hold are not checked.
Sweep and scan pacing, the sweep queue, the clear, the second unit, table
writes and the STASH_FULL cause in DONE are not modelled. Runs 3 and 4 keep
three hits each: with a fourth, run 3 alone was stopped by the time limit past
20 million states, and run 4 alone took 263 s for 16,695,958 states on the
loaded machine. The test descriptions in
tests/cases/murphi/overflow_cases.py need an overflow table in the unit
testbench's reference and an SRAM word check, and were not run.

Rerun at 27b74ee
----------------

``make model`` on commit 27b74ee with rumur v2025.02.02 from Debian's
packages, four place-and-route runs sharing the machine. The model files are
unchanged since the figures above, and every run ends without an error.

.. code-block:: text

   messages: no error, 4678998 states, 15680837 rules fired in 7s.
   pipeline: no error, 24921389 states, 41697240 rules fired in 46s.
   overflow: no error, 14106838 states, 23010077 rules fired in 20s.

The planted faults of the models were not rerun.
