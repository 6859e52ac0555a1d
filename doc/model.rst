Protocol models
===============

The ordering and replay rules of the Data-Out engine are its main job, so we checked them with two small Murphi
models before the RTL of ``seq_check``, ``r2t_scheduler`` and ``recovery`` was written. ``model/messages.m`` holds
the messages between the initiator, the command processor and the engine. ``model/pipeline.m`` holds the header
pipeline from S1 to S7, one rule per clock edge. Both are checked with rumur, which turns a model into a C checker.

``make -C model model`` generates each checker for four threads, compiles it with ``cc -O2 -mcx16 -lpthread``, runs
it under ``timeout 300`` and fails when the checker reports an error, runs out of time or cannot be built. The
checkers and their logs go to ``build/model/`` (``BUILD=`` moves them). The target is not part of CI.

Results
-------

Both checkers are built with stuck-state detection. A run passes only with "No error found", which also needs
every cover statement of the model to have been reached.

=============  ==========  ===========  ==================  =========  ==============
Model          State bits  States       Rules fired         Time       Memory (peak)
=============  ==========  ===========  ==================  =========  ==============
messages.m     417         12,578,326   47,686,192          69 s       about 1 GB
pipeline.m     514         12,063,958   27,897,300          94 s       about 1 GB
=============  ==========  ===========  ==================  =========  ==============

The times are the checkers' own, with four threads on a 15-core machine under other load. ``make model`` takes
about three minutes with generation and compilation.

Message model
-------------

The model has two task slots, the R2T scheduler with two entries, one hash set of one way, the event queue, the
placement command FIFO, the buffer of each task, and the initiator and command processor around the engine. The
engine takes one message at a time, so each header is checked atomically here. The pipeline model checks that the
pipeline gives the same result.

================================  =================================================================
Item                              Size
================================  =================================================================
Task slots                        2. Slot 0 is used twice, slot 1 once
R2T entries                       2, with their age order and the waiting vector
Hash table                        1 set of 1 way, so a second unsolicited task finds it full
ITTs, connections                 2 ITTs, taken lowest free, 1 connection
PDU                               1 unit; offsets and lengths count PDUs
EDTL                              3 PDUs
Ingress, setup channel            2 PDUs, 2 packets
Event queue, command FIFO         2 events, 2 commands
Faults per run                    at most two of: one lost PDU, one R2T SNACK, one abort
================================  =================================================================

Each new task takes one of four parameter sets. Slot 0 takes set 0 or 2 and slot 1 takes set 0, 1 or 3, so
both tasks can hold one entry and wait for a second, and two unsolicited tasks meet in the hash set.

===  ==========  =========  ================  ==============  =================  ===============================
Set  InitialR2T  Immediate  FirstBurstLength  MaxBurstLength  MaxOutstandingR2T  Bursts
===  ==========  =========  ================  ==============  =================  ===============================
0    Yes         0          n/a               1               2                  R2Ts at 0, 1 and 2
1    No          1          2                 2               1                  unsolicited at 1, R2T at 2
2    No          0          2                 2               2                  unsolicited at 0 and 1, R2T at 2
3    No          1          1                 2               2                  no unsolicited bytes, one R2T at 1
===  ==========  =========  ================  ==============  =================  ===============================

The initiator answers every R2T with its PDUs in order (DataSN from 0, F on the last) and handles its R2Ts in the
order received, as DataSequenceInOrder asks. It sends unsolicited data after the setup handshake. The receive
engine may drop any one PDU. The command processor may send a SNACK for any R2TSN of a live task and may abort a
live task at any time.

The model stops with an assertion on every message that its receiver does not expect, and checks:

- every write goes to a buffer that its task owns, carries that task's data at the right offset, places each byte
  once, and comes in increasing offset order, and ``place_last`` comes with every byte placed
- no write follows ``setup_abort_done``, and ``setup_abort_done`` comes only for an aborted task
- a task never holds more entries than its MaxOutstandingR2T, and entries belong to live tasks only
- the initiator sees R2TSNs in order, new R2Ts contiguous and within EDTL and MaxBurstLength, and
  ``r2t_recovery`` set exactly on an R2TSN that it has been sent before
- a hash entry names a live task in its unsolicited phase
- a sequence never ends without its R2T entry

For deadlock, a rule lets the environment stop losing, aborting and asking at any point. From then on every rule
consumes a message or moves a task forward, and between two gap events of a task its expected offset grows, so
every run ends. A final state is accepted only when every task has completed or been aborted, or has lost the tail
of a sequence and is quiet, waiting for the command processor's task timer. Any other final state is a deadlock.

The checker also confirms that these cases were reached: the hash set full at setup, a gap in a solicited and in
the unsolicited sequence, a PDU dropped while its task recovers, a duplicate, a PDU of an earlier use of the slot,
an R2T SNACK for an outstanding R2T, for a completed one and during recovery, a later R2T reissued after a gap, a
gap event that finds its sequence completed, an entry rewritten while the task holds another, a grant with every
task waiting and a grant to a task that no longer wants one, an abort behind a write of its task, with a PDU in
flight and of a waiting task, and ``place_last`` of a task being aborted.

The model leaves out:

- a third task. With three slots the state count passed 39 million without finishing in five minutes
- the R2T path's delay. An R2T reaches the initiator as it is issued, and the initiator's list of R2Ts is the delay
- the task timer itself, ``recovery_enable`` = 0, DataSN and R2TSN limits, wrong F bits and re-segmented resends
- discard commands of dropped PDUs in the command FIFO, credit, staging and reset
- more than two faults in one run

Pipeline model
--------------

The model holds the context table, the hash set, S1 to S7 with one item per stage, and the port. Items are data
headers with a TTT or unsolicited, and the new-task, abort and grant operations in header slots. It has only the
stalls and bypasses that the Data-Out engine design specification names:

- the port takes an item into S1 only when S1 is empty and no hold is on
- the S1 hash read holds one cycle when S6 writes the hash, and the S3 context read holds one cycle when S6 writes
  back to the same bank. A hold at S3 also holds S1 and S2
- S2 lays the inserts and removals of the items in S3 to S6 over the set it read, oldest first, and a new task
  takes the lowest way free in that view
- S5 takes the context from S6 and then from S7 when the task matches, newest first

Every item, when it reaches S6, is also applied alone to the tables as S6 finds them. These hold exactly the items
ahead of it, so they give the result of running the items one at a time in order. The result, the context written
and the hash set after the write must equal that. This covers a header that must see a setup just ahead, an
abort that a later write-back would undo, and two setups claiming one way. The one allowed difference is a new
task that sees a way as taken that the item just ahead frees (see below). The model also checks that items stay
two stages apart and that an item reaches S7 at most two cycles late, which bounds the pipeline's latency and rules
out deadlock.

================================  =================================================================
Item                              Size
================================  =================================================================
Tasks                             2, in one context bank, so every write-back holds a read
Hash table                        1 set of 2 ways, 2 ITTs
Tags                              2, alternating per use of a slot
EDTL                              2 PDUs, unsolicited sequence of 1 PDU
Items in flight                   at most 3
================================  =================================================================

Three items in flight are enough because items are at least two stages apart. The S2 window then holds at most
two items and S5 has one item ahead of it in S6 or S7. The checker confirms that it reached the S7 bypass, both
holds alone and together, and an S2 view that differs from the S1 read for a lookup, a setup and an abort.

The model leaves out S0, S8, the payload side, credit and the R2T scheduler, whose answer to a grant is taken from
the context alone. The command FIFO drains at once, so ``setup_abort_done`` and ``place_last`` are seen as the item
leaves S7. A stall of S6 on a full command FIFO or event queue is left out. DataSN is not modelled, and a task in
recovery leaves it on a PDU at its expected offset. The model reads the SRAMs as if a read sees every earlier
write, so it shows that the holds happen but not the port conflict that they avoid.

Rules decided in writing the models
-----------------------------------

- A grant asks again for the task. A task that has completed, been aborted, is in its unsolicited phase or holds
  its MaxOutstandingR2T gets nothing, and the entry stays free. A stale waiting mark costs one grant.
- A request that finds a free entry takes it, even while other tasks wait.
- A gap in the unsolicited phase leaves N = 0 and B = min(MaxBurstLength, EDTL - E), as the end of the
  unsolicited sequence does.
- A recovery event rewrites its entry to cover E to the end of the sequence. A SNACK reissues the entry unchanged.
- A final state in which a task lost the tail of a sequence and nothing of it is in flight waits for the task
  timer. The engine must recover every loss that it has seen.
- Hash and context reads take their data in the cycle that the item leaves S1 or S3.
- S2 sees a removal by a data item only when the item is in S6, because S5 decides it.
- With items two stages apart, S5 never finds an item of its task in S6. The S6 bypass is never selected (the
  model checks the spacing), and only the S7 bypass carries data.

Counterexamples
---------------

Each case below was found by a run of a model that followed the earlier rule, and the rule that settled it is now
in the model. ``tests/cases/`` holds each as a directed test.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Rule that settles it
     - Test
   * - An R2T SNACK for an R2TSN whose entry was not yet presented made its first R2T go out with
       ``r2t_recovery`` = 1
     - A mark for reissue applies only to an entry that has been presented. An entry waiting for its first issue
       is presented once with ``r2t_recovery`` = 0. Data-Out engine interface, R2T issue
     - ``snack_before_first_issue.txt``
   * - An abort sent while the task's final write was in the command FIFO. The slot was freed at ``place_last``,
       and ``setup_abort_done`` then came for a slot already in use again
     - After an abort is sent, the slot is free only at ``setup_abort_done``. Data-Out engine interface, Task
       slots and tags
     - ``abort_racing_place_last.txt``
   * - A slot used with tags 0, 1 and 0 again. A gap event of the first use, still queued, acted on the third use
       and issued an R2T above MaxBurstLength
     - Each use of a slot takes the next tag, modulo 65,536. Data-Out engine interface, Preconditions on the
       neighbours
     - ``slot_tag_recurrence.txt``
   * - A SNACK resend ended recovery and completed the sequence before its gap event was taken. The event was
       dropped, and the later R2T, whose data had been dropped during recovery, was never reissued
     - A gap event reissues every presented entry of the task from its R2TSN on, even when the named sequence has
       completed. Data-Out engine interface, Recovery
     - ``gap_event_after_resend.txt``
   * - An unsolicited PDU of an aborted task, still in the receive path, was taken after the setup of a new task
       with the same connection and ITT and placed in the new task's buffer
     - A setup is taken after every Data-Out header that came before its command on that connection. Data-Out
       engine interface, Preconditions on the neighbours
     - ``stale_unsolicited_same_itt.txt``
   * - A completed entry rewritten as R2TSN 2 kept its age and went out before R2TSN 1
     - A rewritten entry becomes the newest. Data-Out engine interface, R2T issue
     - ``rewrite_takes_newest_age.txt``
   * - With entries issued in the order they became waiting, a SNACK reissue of R2TSN 2 went out before the
       recovery R2T of R2TSN 1. Its data was dropped during recovery and never asked for again
     - Entries go out oldest first by the time they were made or rewritten, and a mark keeps the entry's place.
       Data-Out engine interface, R2T issue
     - ``reissue_keeps_entry_age.txt``
   * - With the port counting two cycles from the last header, a header followed an item held in S1 one stage
       behind it
     - The port takes an item only into an empty S1. Data-Out engine interface, Header and payload channels
     - ``header_spacing_after_hold.txt``
   * - A setup two stages behind the PDU that ended another task's unsolicited sequence saw that way as taken and
       chose another way than a one-at-a-time order gives
     - The setup may see such a way as taken and then takes another free way or starts solicited. The outcome is
       free. Data-Out engine interface, Requests that meet
     - ``setup_way_freed_just_ahead.txt``
   * - An abort two stages behind the end of its task's unsolicited sequence removed the already freed way again
     - A removal of a way that is already free is allowed, since no insert can come between two adjacent items.
       Data-Out engine interface, Abort
     - ``abort_after_unsolicited_end.txt``
