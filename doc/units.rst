Unit interfaces
===============

The engine is one flat module, ``dataout_engine``, built from nine units and the memory and clock-gate wrappers.
This note fixes the signals between the units, the header pipeline stage by stage, and the packing of the context
and of the header item. Port behaviour seen from outside the block is in the interface specification, and this
note does not repeat it.

Units
-----

``task_setup``
   Holds the setup channel port register and decodes each packet. A new task, an abort and an R2T entry grant
   each become an operation that takes a header slot. A SNACK goes to the recovery event queue, and a register
   write sets ``recovery_enable``. The unit runs the memory sweep after reset and keeps a new task's parameters
   until its operation leaves S6, so only one new task is in the pipeline at a time.

``task_lookup``
   Owns S1 and S2. It chooses between the S0 header and an operation for each slot, decodes the TTT, reads the
   four hash ways, compares the ways against the header's connection and ITT, and chooses a free way for a new
   task. It writes the hash ways on inserts and removals.

``context_store``
   Owns S3 and S4. It holds the four context banks with their input flops, decides when the S2 item may read its
   bank, selects the read bank before the S4 register, and keeps a second S4 register for the case where S5 is
   stalled.

``seq_check``
   Owns S5 and S6. S5 forwards the newest context written by the items in the S6 and S7 registers, checks the PDU
   or applies the operation and forms the new context. S6 is the only context writer and sends the placement command, the
   scheduler request, the gap event and the hash write.

``r2t_scheduler``
   The queue of ``R2T_DEPTH`` bursts, the waiting vector, grants and the ``r2t_`` port.

``recovery``
   The event queue of gap events and SNACKs, drained into reissue requests to the scheduler.

``ingress``, ``staging``, ``placement``
   The port registers of both receive channels, the payload staging buffer and the placement command FIFO with
   the ``place_`` port.

``dataout_engine``
   The top. It holds ``core_rst_n`` and wires the units, and contains no other logic.

Header pipeline
---------------

An item is a data header or an operation. An item enters S1 only when S1 is empty and S2 does not hold, so items
enter at most every second cycle and two items are always at least two stages apart. A header taken into S0 at
clock edge 0 presents its placement command in cycle 6 and gives its first placement write in cycle 9 when
nothing stalls.

=====  ====================  =====================================================================================
Stage  Unit                  Work
=====  ====================  =====================================================================================
S0     ``ingress``           Port registers with the hash set computed ahead of them. ``task_lookup`` takes the
                             header or an operation into S1
S1     ``task_lookup``       TTT decode. The hash input flops hold the read of this item's set, and the ways are
                             read at the edge that ends S1
S2     ``task_lookup``       Way compare on the hash read data, merged with the pending insert and removals.
                             ``context_store`` loads its bank input flops with the task's row when the item may read
S3     ``context_store``     The bank reads at the edge that ends S3
S4     ``context_store``     Bank read data, selected by bank, into the S4 register (or the second S4 register)
S5     ``seq_check``         Compares and offset arithmetic on the S4, S6 and S7 contexts, forwarding select, new
                             context, into the S6 register
S6     ``seq_check``         Context write (bank input flops loaded at the S5 to S6 edge), placement command,
                             scheduler request, gap event, hash write
S7     ``placement``         Command at the FIFO head, staging read of its beats. ``seq_check`` keeps the last
                             context that left S6 as the S7 bypass register
S8     ``placement``         Rotate and merge into the output register. ``place_valid`` is seen in cycle 9
=====  ====================  =====================================================================================

Stalls and holds
~~~~~~~~~~~~~~~~

Every stage holds while the stage ahead of it holds, with two exceptions that come from the SRAM read data being
valid for one cycle only.

- S1 moves to S2 only in the cycle after the hash ways were read for it. A hash write from S6 takes the hash input
  flops first, so the S1 item reads again one cycle later.
- S2 moves to S3 (the context read is launched) only when at most one item is in S3, S4 and the two S4 registers
  together, and no context write goes to the same bank at that edge. An S2 hash item whose way compare has not
  yet been registered is held on any context write, because its bank is not known early enough. An S2 item that
  is held keeps its compare result in the S2 register.
- S3 and S4 never hold. The read data is always captured, into the S4 register or, when S5 is stalled, into the
  second S4 register, which moves into the S4 register when S5 moves on.
- S6 holds while a channel that its item needs is not ready (``command_ready``, ``schedule_ready``,
  ``gap_ready``). S5 then holds behind it.

The launch rule leaves at most one item ahead of a launching read that has not yet entered S6. When that read
reaches S5, the item is in S6 or is the last to have left it, so the S6 and S7 bypass registers cover every write
that the read missed. A read and a write of the same bank never meet at one edge. S5 takes the context from the S6
register when it holds the same task and its item writes the context, else from the S7 register under the same
condition, else from the S4 register. A grant and a header without a task write no context and are not
forwarded. A data header with a task always writes its context back, changed or not.

``seq_check`` makes this choice one stage early and keeps it in a register, so that the task compare is not part
of S5:

- At the edge that loads the S4 register, ``check_next_task`` is the task of the item that enters. The choice is
  made from the S6 and S7 registers as they stand after that edge, that is, with the item that leaves S5 at the
  same edge already in S6, and the S6 item already in S7 when S6 moves on.
- An item holds in S5 only while S6 holds. Neither bypass register changes then, so the choice is kept, and it
  stays right until the item leaves S5. This also covers an item that comes from the second S4 register.
- S5 runs the compares and the remaining-length arithmetic on all three candidate contexts at once, and the
  registered choice selects their results together with the context itself.

Operations
~~~~~~~~~~

=========  =========  ======================================================================================
Kind       Code       Effect at S5 and S6
=========  =========  ======================================================================================
Data       0          PDU check as in the specification; placement command write or discard
New task   1          New context from the held parameters; hash insert when the task starts unsolicited,
                      otherwise an entry request
Abort      2          Context cleared, abort marker to placement, scheduler free, hash removal when the task
                      is in its unsolicited phase
Grant      3          Ask when the task is live and solicited, otherwise a free; no context write
=========  =========  ======================================================================================

Hash table
----------

Each of the four ways is one ``sram_256x64`` indexed by the set. A header's set is computed ahead of the ingress
port flop, an operation's set by ``task_setup`` from its connection and ITT in the same way.

======  ==========
Bits    Field
======  ==========
63:59   zero
58      valid
57:42   connection
41:10   ITT
9:0     task slot
======  ==========

- The insert way is the lowest way that is not valid in the read set. A new task is taken into a slot only after
  the insert of the previous new task has been written, so no insert is in flight when the set is read. A way
  whose removal is still in S3 to S6 is seen as taken.
- From S2 until the insert is written, ``task_lookup`` keeps it as the pending insert. A lookup that matches the
  pending insert's connection and ITT finds its task.
- A removal is known at S6. A lookup whose hit is at the set and way of the removal in S6, or of the removal in the
  hash input flops, misses. A lookup that hits an entry whose removal is decided later, in S3 to S5, finds a task
  that has left its unsolicited phase by the time the lookup reaches S5 and is dropped there.
- An abort removes the way held in the context, at the set of the abort packet, when the context shows the task
  in its unsolicited phase.

Context
-------

A context is 256 bits, bank = task[1:0], row = task[9:2]. Each bank is two ``sram_256x128`` side by side, bits
127:0 in the first.

=======  ================================================================================
Bits     Field
=======  ================================================================================
0        live
1        unsolicited phase
2        recovering
4:3      hash way
20:5     tag (TTT bits 25:10)
52:21    expected data transfer length
104:53   buffer base, address bits 63:12
128:105  MaxBurstLength
134:129  MaxOutstandingR2T, 1 to 63
166:135  expected offset
182:167  expected DataSN, bits 15:0
206:183  bytes left in the sequence
238:207  ITT
254:239  R2TSN of the current solicited sequence
255      expected DataSN, bit 16
=======  ================================================================================

The expected DataSN counts the PDUs accepted in the current sequence and reaches 65,536 after a sequence of 65,536
PDUs. Every DataSN is then below it, so each PDU at the expected offset is a duplicate. ``seq_check`` compares,
increments and clears the 17 bits as one value in all three candidate contexts.

Header item
-----------

From S2 to S5 an item travels as ``*_task[9:0]`` and a 120-bit ``*_item`` vector. ``context_store`` carries the
vector without looking into it.

=======  ========================================================================================
Bits     Field
=======  ========================================================================================
1:0      kind (0 data, 1 new task, 2 abort, 3 grant)
2        found: the task slot is valid (TTT form correct or hash hit; always set for an operation)
3        unsolicited: the header came with TTT 0xFFFFFFFF
19:4     tag from the TTT
27:20    hash set
59:28    DataSN
91:60    buffer offset
115:92   data length
116      F bit
117      insert: a new task that starts unsolicited, with its hash entry in the way below
119:118  hash way of the insert
=======  ========================================================================================

Signals between units
---------------------

Every valid/ready pair transfers at a rising edge where both are high. A ready named registered comes straight
from a flop. A valid may depend on the ready of another channel but never on its own.

Reset and sweep
~~~~~~~~~~~~~~~

====================  ==============  ===========================================================================
Signal                From            Meaning
====================  ==============  ===========================================================================
``rst_n``             port            Resets the port ready, valid and active flops, one edge before the rest
``core_rst_n``        top             ``rst_n`` one edge later; resets everything else
``sweep_active``      task_setup      The sweep writes zero at ``sweep_row`` of every context and hash macro
``sweep_row[7:0]``    task_setup      Row of the sweep write; the input flops take it at the next edge
``sweep_done``        task_setup      High once the sweep has ended. Reset by either reset, so a ready flop whose
                                      next value is ANDed with it goes low at the edge after ``rst_n`` is sampled
                                      low and stays low until the sweep ends
====================  ==============  ===========================================================================

Ingress to the header pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ===========  ====================================================================
Signal                               Direction    Meaning
===================================  ===========  ====================================================================
``header_valid``                     to lookup    S0 holds a header
``header_conn[15:0]``                to lookup    S0 port register fields
``header_ttt[31:0]``
``header_itt[31:0]``
``header_datasn[31:0]``
``header_offset[31:0]``
``header_length[23:0]``
``header_final``
``header_set[7:0]``                  to lookup    Hash set, computed ahead of the port flop
``header_take``                      to ingress   The header in S0 enters S1 at this edge. Combinational
``header_hold``                      to ingress   The pipeline takes no header in this cycle, because S1 is full,
                                                  S2 holds or an operation has the slot. Ingress keeps
                                                  ``rx_hdr_ready`` low in the next cycle
===================================  ===========  ====================================================================

Payload side
~~~~~~~~~~~~

=============================  =====================  ===============================================================
Signal                         Direction              Meaning
=============================  =====================  ===============================================================
``payload_valid``              ingress to staging     One beat this cycle
``payload_data[255:0]``        ingress to staging     The beat
``staging_room``               staging to ingress     Registered. Room for at least four more beats
``beat_valid``                 staging to placement   The oldest staged beat is available
``beat_data[255:0]``           staging to placement   The oldest staged beat
``beat_take``                  placement to staging   Placement takes the beat at this edge
=============================  =====================  ===============================================================

Operations from task_setup
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ==========  =============================================================================
Signal                    Direction   Meaning
========================  ==========  =============================================================================
``operation_valid``       to lookup   An operation waits for a slot
``operation_first``       to lookup   The operation goes ahead of the S0 header. High for a new task or abort
                                      whose transfer was at an earlier edge than the S0 header's, and for a grant
                                      when the last slot that both wanted went to a header
``operation_kind[1:0]``   to lookup   1 new task, 2 abort, 3 grant
``operation_task[9:0]``   to lookup
``operation_tag[15:0]``   to lookup
``operation_conn[15:0]``  to lookup
``operation_itt[31:0]``   to lookup
``operation_set[7:0]``    to lookup   Hash set of the connection and ITT
``operation_insert``      to lookup   New task wants a hash entry (InitialR2T No and unsolicited bytes left)
``operation_take``        to setup    The operation enters S1 at this edge. Combinational
``setup_retire``          to setup    The new task's operation leaves S6 at this edge; its parameters may go
========================  ==========  =============================================================================

A new task is offered only when no new task is in the pipeline, and its parameters stay in ``task_setup`` until
``setup_retire``. ``seq_check`` reads them at S5:

==================================  ==================================================================
Signal                              Meaning
==================================  ==================================================================
``new_task_itt[31:0]``              ITT
``new_task_edtl[31:0]``             Expected data transfer length
``new_task_base[51:0]``             Buffer base, address bits 63:12
``new_task_burst[23:0]``            MaxBurstLength
``new_task_outstanding[5:0]``       MaxOutstandingR2T, saturated at 63, 0 taken as 1
``new_task_offset[23:0]``           Immediate data length, the first expected offset
``new_task_first_left[23:0]``       min(FirstBurstLength, EDTL) - immediate length, for the unsolicited phase
``new_task_burst_left[23:0]``       min(MaxBurstLength, EDTL - immediate length), for the first solicited sequence
``recovery_enable``                 ``control`` bit 0
==================================  ==================================================================

S2 to S3 (task_lookup to context_store)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ==========  ==============================================================================
Signal                   Direction   Meaning
=======================  ==========  ==============================================================================
``lookup_valid``         to store    S2 holds an item
``lookup_task[9:0]``     to store    Task slot; from the way compare in the first S2 cycle of a hash item
``lookup_item[119:0]``   to store    Header item
``lookup_read``          to store    The item reads its context (found, and not a new task)
``lookup_write``         to store    The item writes its context at S6 (found, and not a grant)
``lookup_resolved``      to store    ``lookup_task`` comes from a register, so its bank may be used to check
                                     a same-bank write. Low in the first S2 cycle of a hash item
``lookup_advance``       to lookup   The item enters S3 at this edge
=======================  ==========  ==============================================================================

S4 to S5 and the write (context_store and seq_check)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ==========  ============================================================================
Signal                     Direction   Meaning
=========================  ==========  ============================================================================
``check_valid``            to check    The S4 register holds an item
``check_task[9:0]``        to check
``check_item[119:0]``      to check
``check_context[255:0]``   to check    Context as read; zero when the item did not read
``check_next_task[9:0]``   to check    Task of the item that enters the S4 register at this edge, when one does
``check_advance``          to store    The S5 item enters S6 at this edge. When the item writes, the bank input
                                       flops take the write at this edge
``write_context[255:0]``   to store    The S6 context register, wired to the write data of every context macro
=========================  ==========  ============================================================================

Hash write (seq_check to task_lookup)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ======================================================================================
Signal                   Meaning
=======================  ======================================================================================
``hash_valid``           The S6 item writes the hash (registered)
``hash_insert``          1 writes the pending insert, 0 removes the entry at the set and way below
``hash_set[7:0]``
``hash_way[1:0]``
``hash_commit``          S6 moves on this edge; the hash input flops take the write and the ways are written
                         at the next edge
=======================  ======================================================================================

Placement command (seq_check to placement)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ====================================================================================
Signal                         Meaning
=============================  ====================================================================================
``command_valid``
``command_kind[1:0]``          0 write, 1 discard, 2 abort marker
``command_task[9:0]``
``command_address[63:0]``      (buffer base << 12) + offset, write only
``command_length[23:0]``       Bytes; the PDU has ceil(length / 32) beats
``command_last``               The final write of the task
``command_ready``              Registered. Low when fewer than two entries are free
=============================  ====================================================================================

An abort marker and the scheduler free of the same abort leave S6 at one edge. The marker completes at the head
of the FIFO, and ``setup_abort_done`` pulses, only in a cycle in which no free is in the scheduler's request or
search stage. The abort's own free has then reached the write stage, where it blocks the issue of the task's
entries for one cycle and releases them, so no R2T of the task is presented after the pulse.

=====================  ====================  ======================================================================
Signal                 Direction             Meaning
=====================  ====================  ======================================================================
``free_request``       scheduler to          A free from S6 is in the scheduler's request register. Placement
                       placement             registers it, ORed with an abort marker taken from S6, as the wait
                                             for the free
=====================  ====================  ======================================================================

Header pipeline to r2t_scheduler and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler takes one request from S6 per transfer. All fields come from the S6 register.

===============================  ================================================================================
Signal                           Meaning
===============================  ================================================================================
``schedule_valid``
``schedule_kind[1:0]``           0 ask, 1 sequence complete, 2 free (abort, or a grant that finds no task to
                                 ask for), 3 not used
``schedule_task[9:0]``
``schedule_tag[15:0]``
``schedule_itt[31:0]``           Ask only
``schedule_edtl[31:0]``          Ask and complete. Entries do not store it, so a rewrite takes it from here
``schedule_burst[23:0]``         MaxBurstLength, ask and complete
``schedule_outstanding[5:0]``    MaxOutstandingR2T, 1 to 63, ask only
``schedule_offset[31:0]``        Ask: start offset of a first burst (the context's expected offset)
``schedule_r2tsn[15:0]``         Ask: R2TSN of a first burst. Complete: R2TSN of the completed sequence
``schedule_ready``               Registered
===============================  ================================================================================

- Ask: the task wants entries. The scheduler makes one burst by the rules of the interface specification (R2T
  issue), or marks the task waiting when no entry is free, and also marks it waiting when it still wants more
  after this one.
- Sequence complete: the entry of (task, R2TSN) is rewritten as the task's next burst or freed. The waiting bit is
  cleared when the task wants no more, also when the task holds no entry of that R2TSN.
- Free: every entry of the task is freed and its waiting bit cleared.

A grant reserves one free entry for its task until an ask or a free of that task reaches the write stage. S5 turns
every grant into one of the two, so every reservation ends. A grant to a task that is not live or is in its
unsolicited phase becomes a free, so the task gets nothing and its waiting bit is cleared.

Grants come back as operations:

====================  ====================  ====================================================================
Signal                Direction             Meaning
====================  ====================  ====================================================================
``grant_valid``       scheduler to setup    A waiting task has been given a free entry and asks again
``grant_task[9:0]``   scheduler to setup
``grant_ready``       setup to scheduler    Registered. ``task_setup`` has room for the grant
====================  ====================  ====================================================================

Recovery events enter the event queue from two sources. SNACKs come straight from the setup register, so a full
queue stalls the setup channel and never the header pipeline.

======================  ====================  ==================================================================
Signal                  Direction             Meaning
======================  ====================  ==================================================================
``gap_valid``           check to recovery     A solicited sequence has a gap and the task entered recovery
``gap_task[9:0]``       check to recovery
``gap_tag[15:0]``       check to recovery
``gap_r2tsn[15:0]``     check to recovery     R2TSN of the sequence
``gap_offset[31:0]``    check to recovery     Expected offset, the start of the recovery R2T
``gap_ready``           recovery to check     Registered. The queue can take an event
``snack_valid``         setup to recovery     An R2T SNACK request
``snack_task[9:0]``     setup to recovery
``snack_tag[15:0]``     setup to recovery
``snack_r2tsn[15:0]``   setup to recovery     BegRun
``snack_ready``         recovery to setup     Registered
======================  ====================  ==================================================================

Recovery hands each event to the scheduler, which holds the entries and does the matching:

========================  =====================================================================================
Signal                    Meaning
========================  =====================================================================================
``reissue_valid``
``reissue_kind``          0 gap, 1 SNACK
``reissue_task[9:0]``
``reissue_tag[15:0]``     Compared with the tag of the task's entries
``reissue_r2tsn[15:0]``
``reissue_offset[31:0]``  Gap only: the expected offset, start of the recovery R2T
``reissue_ready``         Scheduler to recovery, registered
========================  =====================================================================================

- Gap: the entry of (task, R2TSN), when held, takes the range from ``reissue_offset`` to its end. Then that entry
  and every later entry of the task (R2TSN greater) are marked for reissue in R2TSN order. The later entries are
  marked even when the gap's own entry is no longer held, because its sequence may have completed meanwhile.
- SNACK: the entry of (task, R2TSN), when held, is marked for reissue as it stands.
- A mark applies only to an entry that has already been issued. An entry still waiting for its first issue keeps
  that ordinary issue (``r2t_recovery`` = 0), so the initiator never sees a recovery R2T for an R2TSN it has not
  been sent.
- An event whose tag differs from the tag of the task's entries is dropped, and so is an event that finds no entry
  to change.

R2T output
~~~~~~~~~~

``r2t_scheduler`` drives ``r2t_valid``, ``r2t_itt``, ``r2t_ttt``, ``r2t_sn``, ``r2t_offset``, ``r2t_length`` and
``r2t_recovery`` from its own output flops and takes ``r2t_ready``. ``r2t_valid`` resets on ``rst_n``.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Every unit takes ``scan_en`` for the test enable of its ``clock_gate`` instances. A gated register's enable is
forced high while ``core_rst_n`` is low.
