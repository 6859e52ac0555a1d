Data-Out engine interface
=========================

``dataout_engine`` is the iSCSI target Data-Out sequencing engine of one 200GbE port. It takes write tasks from
the SCSI command processor, checks every Data-Out PDU from the TCP receive engine against its task's sequence
state, places accepted payload into the buffer manager in 32-byte-aligned writes, and sends R2Ts, recovery R2Ts
and reissued R2Ts to the transmit PDU builder. This note specifies what is seen at the ports and in the
configuration register, fully enough to verify the block from it. The implementation is described in the
Data-Out engine design specification.

We support DataPDUInOrder=Yes and DataSequenceInOrder=Yes only, so a task's data arrives in increasing offset
order and one expected offset per task checks every sequence.

Ports
-----

There is one clock, ``clk``, at 900 MHz in functional mode. Every port is registered at the block edge. Every
output comes straight from a flop, so no output depends on an input in the same cycle.

=========================  =====  ====  ==========  ===================================================================
Port                       Width  Dir   Side        Meaning
=========================  =====  ====  ==========  ===================================================================
``clk``                    1      in    north-east  Clock, at the north-east corner
``rst_n``                  1      in    north       Synchronous reset, active low
``scan_en``                1      in    north       Scan shift enable, also the clock gates' test enable
``scan_in``                16     in    north       Scan chain inputs
``scan_out``               16     out   north       Scan chain outputs
``rx_hdr_valid``           1      in    west        A Data-Out header is presented
``rx_hdr_ready``           1      out   west        The engine takes a header at this edge
``rx_hdr_conn``            16     in    west        TCP connection the PDU came on
``rx_hdr_ttt``             32     in    west        Target Transfer Tag
``rx_hdr_itt``             32     in    west        Initiator Task Tag
``rx_hdr_datasn``          32     in    west        DataSN
``rx_hdr_offset``          32     in    west        Buffer offset
``rx_hdr_length``          24     in    west        DataSegmentLength, bytes
``rx_hdr_final``           1      in    west        F bit
``rx_data_valid``          1      in    west        A payload beat is presented
``rx_data_ready``          1      out   west        The engine takes a beat at this edge
``rx_data``                256    in    west        Payload beat, PDU byte 32b + k in bits 8k+7:8k of beat b
``rx_data_last``           1      in    west        Last beat of a PDU
``rx_active``              1      out   west        Low during reset and the sweep; its fall restarts both channels
``setup_valid``            1      in    north       A setup packet is presented
``setup_ready``            1      out   north       The engine takes the packet at this edge
``setup_data``             256    in    north       Setup packet
``setup_abort_done``       1      out   north       One-cycle pulse: an abort has completed
``setup_abort_task``       10     out   north       Task slot of that abort, valid with ``setup_abort_done``
``r2t_valid``              1      out   north       An R2T is presented
``r2t_ready``              1      in    north       The transmit PDU builder takes the R2T at this edge
``r2t_itt``                32     out   north       Initiator Task Tag
``r2t_ttt``                32     out   north       Target Transfer Tag, ``{6'b0, tag[15:0], task[9:0]}``
``r2t_sn``                 32     out   north       R2TSN, zero-extended from 16 bits
``r2t_offset``             32     out   north       Buffer offset of the requested range
``r2t_length``             24     out   north       Desired data transfer length, bytes
``r2t_recovery``           1      out   north       The R2T is a recovery R2T or a reissue
``place_valid``            1      out   east        One write this cycle
``place_addr``             64     out   east        Write address, 32-byte aligned (bits 4:0 zero)
``place_data``             256    out   east        Write data, byte at ``place_addr`` + j in bits 8j+7:8j
``place_byte_en``          32     out   east        Byte enables, bit j for byte j
``place_task``             10     out   east        Task slot of the write
``place_last``             1      out   east        Final write of the task; low whenever ``place_valid`` is low
``place_active``           1      out   east        High when the engine can count credits and place data
``place_credit``           1      in    east        One credit per cycle in which it is high
=========================  =====  ====  ==========  ===================================================================

Data and qualifier outputs (``place_addr``, ``place_data``, ``place_byte_en``, ``place_task``, the ``r2t_`` fields
and ``setup_abort_task``) carry meaning only while their valid or pulse is high. Bytes of ``place_data`` whose
enable is low carry no meaning. The control outputs (the three ready outputs, ``rx_active``, ``place_active``,
``place_valid``, ``place_last``, ``r2t_valid`` and ``setup_abort_done``) are known from the first edge that
samples ``rst_n`` low.

Handshakes
----------

The ``rx_hdr_``, ``rx_data_``, ``setup_`` and ``r2t_`` channels are valid/ready channels.

- A transfer takes place at a rising edge at which valid and ready are both high.
- Once the sender raises valid, it keeps valid high and the data unchanged until the transfer. The only exception
  is a reset, described under Reset.
- Ready may rise and fall in any cycle, whether or not valid is high. The engine's ready outputs do not depend on
  the valid inputs in the same cycle, and its ``r2t_valid`` does not depend on ``r2t_ready``.
- The engine may hold a ready output low for any number of cycles. It does so while the logic behind it cannot
  take a transfer, and during reset and the sweep (see Reset).

Placement has no ready. The engine writes only against credit that the buffer manager has given it (see
Placement). ``setup_abort_done`` is a pulse without handshake and must always be taken.

Below, edge n is a rising edge of ``clk`` and cycle n is the clock period that begins at edge n.

Setup channel
-------------

One packet is carried by each ``setup_`` transfer. Bits not listed are ignored.

Common fields:

=========  =======================================================================================
Bits       Field
=========  =======================================================================================
1:0        Kind: 0 new write task, 1 R2T SNACK, 2 configuration, 3 reserved (the packet is dropped)
3:2        Configuration op (kind 2 only): 0 task abort, 1 register write, 2 and 3 reserved (dropped)
13:4       Task slot
29:14      Tag, which becomes TTT bits 25:10
45:30      Connection
77:46      ITT
=========  =======================================================================================

New write task (kind 0):

=========  =======================================================================================
Bits       Field
=========  =======================================================================================
109:78     Expected data transfer length (EDTL), bytes
161:110    Buffer base, address bits 63:12
185:162    FirstBurstLength
209:186    MaxBurstLength
225:210    MaxOutstandingR2T. The engine takes 0 as 1 and values above 63 as 63
226        InitialR2T (1 = Yes)
227        ImmediateData (1 = Yes)
251:228    Immediate data length, bytes (0 when ImmediateData is No)
255:252    Reserved, zero
=========  =======================================================================================

R2T SNACK (kind 1) uses the task slot and tag, and bits 93:78 hold the R2TSN to reissue (BegRun, with RunLength
1).

Task abort (kind 2, op 0) uses the task slot, the connection and the ITT. The tag is not checked.

Register write (kind 2, op 1) takes the register address from bits 85:78 and the value from bits 117:86.

Configuration register
~~~~~~~~~~~~~~~~~~~~~~

The register can be written and not read. A write to any other address is ignored.

=========  ============  =====  ===================  ======================================================
Address    Register      Bit    Reset value          Meaning
=========  ============  =====  ===================  ======================================================
0x00       ``control``   0      1                    ``recovery_enable``. 0 for sessions at
                                                     ErrorRecoveryLevel 0: a gap only drops the PDU
0x00       ``control``   31:1   none (not stored)    Ignored
=========  ============  =====  ===================  ======================================================

A register write applies to every PDU whose header is taken at the edge of the write's ``setup_`` transfer or
later. A PDU whose header was taken earlier may see either value.

Task slots and tags
~~~~~~~~~~~~~~~~~~~

A task is named by its slot (0 to 1,023) and its 16-bit tag, and its TTT is ``{6'b0, tag, slot}``. The value
``0xFFFFFFFF`` marks unsolicited data and can never be a TTT, because its top six bits are not zero. The command
processor picks the slot and the tag, under the rules of Preconditions on the neighbours.

A slot is free after reset, after ``setup_abort_done`` for it, and after the write with ``place_last`` for its
task has been seen when no abort has been sent for the task. Once an abort has been sent, the slot is free only at
``setup_abort_done``, even when ``place_last`` for the task came first.

Header and payload channels
---------------------------

- ``rx_hdr_ready`` is low in the cycle after a header is taken, so headers are taken at most every second edge.
  It is also low while the header pipeline stalls. A header or operation enters the pipeline only when the item
  ahead of it has moved on from the first stage, so after a hold ``rx_hdr_ready`` stays low until it has.
- ``rx_data_ready`` is high while the payload staging buffer has room, and a beat can be taken at every edge.
- A PDU of length L carries ceil(L / 32) beats, and ``rx_data_last`` marks the last of them. Payload byte 0 is
  bits 7:0 of the first beat. The bytes of the last beat above the PDU's length carry no meaning.
- Headers and payload arrive in the same PDU order. A header may arrive before or after its payload, by any
  number of PDUs, and the engine pairs the n-th header with the n-th payload.
- A header with length 0 carries no beats.

The ITT hash set is the XOR of the six bytes of ``{connection[15:0], ITT[31:0]}``, 8 bits. The same function of
the setup packet's connection and ITT is used when a task is set up and when it is aborted.

Lookup
------

- When the TTT is not ``0xFFFFFFFF``, task = TTT[9:0] and tag = TTT[25:10]. A TTT whose bits 31:26 are not zero
  drops the PDU.
- When the TTT is ``0xFFFFFFFF``, the connection and ITT are looked up in the 4-way hash table. A miss drops the
  PDU.
- Every drop in this section and the next is silent: the payload is discarded, nothing is placed and no R2T
  results.

Sequence check
--------------

A PDU is dropped when its task is not live, its tag differs from the task's tag (TTT path), it came with TTT
``0xFFFFFFFF`` and the task is not in its unsolicited phase, it came with a TTT and the task is in its
unsolicited phase, its DataSN is 65,536 or more, or its length is 0.

Otherwise the engine compares the PDU with three values in the task's context: the expected offset E, the
expected DataSN N and the bytes left in the current sequence B.

==================  ============================================================  ===================================
Result              Condition                                                     Action
==================  ============================================================  ===================================
Accepted            offset = E, DataSN = N, length <= B, and F set exactly when   Payload placed. E += length,
                    length = B                                                    N += 1, B -= length
Duplicate           offset < E, or offset = E and DataSN < N                      Dropped, no event
Gap                 offset > E, or offset = E and DataSN > N, or offset = E and   Dropped, recovery as below
                    DataSN = N with length > B or a wrong F bit
==================  ============================================================  ===================================

A PDU with F that is accepted ends the sequence:

- Solicited sequence: the task's current R2TSN advances by one, N = 0, B = min(MaxBurstLength, EDTL - E), and the
  R2T of the old R2TSN is complete (see R2T issue).
- Unsolicited sequence: the unsolicited phase ends, the task's hash entry is removed, N = 0,
  B = min(MaxBurstLength, EDTL - E), and the task asks for its first R2T entry.

When E reaches EDTL, the task's final write carries ``place_last`` and the task stops being live.

A sequence cannot hold more than 65,536 PDUs, because a PDU with DataSN 65,536 is always dropped.

Task setup and the unsolicited phase
------------------------------------

A new write task makes the task live with its tag, N = 0 and the current R2TSN 0. Its parameters are stored in
its context, and FirstBurstLength, InitialR2T and ImmediateData are used at setup only. Immediate data goes to the
command processor and never reaches the engine, so the first expected offset is the immediate data length.

The task starts in its unsolicited phase when InitialR2T is No, min(FirstBurstLength, EDTL) is larger than the
immediate data length, and its hash set has a free way. The engine then inserts a hash entry (connection, ITT,
slot) in the lowest free way, and sets E = immediate length and B = min(FirstBurstLength, EDTL) - immediate
length. The task gets no R2T entry while the phase lasts.

Otherwise the task starts solicited at E = immediate length, with B = min(MaxBurstLength, EDTL - E), and asks for
R2T entries at once. When the hash set was full, the unsolicited PDUs of the task miss the hash and are dropped,
and the same range is asked for by ordinary R2Ts.

A gap during the unsolicited phase ends the phase and removes the hash entry. N = 0,
B = min(MaxBurstLength, EDTL - E), and the task asks for an ordinary R2T entry starting at E with R2TSN 0. No
recovery R2T is made for unsolicited data. The remaining unsolicited PDUs of the task miss the hash and are
dropped.

R2T issue
---------

The R2T scheduler holds up to ``R2T_DEPTH`` outstanding bursts (32 by default) for all tasks together. An entry is
outstanding from the moment it is made until the sequence of its R2TSN ends.

- A task wants entries while it holds fewer than its MaxOutstandingR2T (after the limits of the setup packet) and
  its newest burst ends before EDTL.
- A task that asks and holds entries gets a burst that starts at the end of its newest entry, with that entry's
  R2TSN + 1. A task that holds none starts at E with its current R2TSN.
- Every burst is min(MaxBurstLength, EDTL - offset) bytes long.
- A task that asks when no entry is free, or that still wants more after getting one, is marked waiting. Entries
  that become free are granted to waiting tasks round robin by slot number, one entry per grant. A grant clears
  the task's mark, and the ask that the grant makes marks the task again when it still wants more. A setup never
  waits for an entry.
- When a sequence ends, its entry is rewritten as the task's next burst, or freed when the task wants no more. A
  rewritten entry counts as newly made. It becomes the task's newest entry and takes a new age.
- A sequence end takes effect in the scheduler no later than 6 edges after the edge that samples the first write
  of the PDU that ends it. No presentation of its R2T begins later, and a SNACK of it transferred later is dropped.

An entry is presented on ``r2t_`` once when it is made. It counts as presented from the edge at which its R2T
appears on ``r2t_`` with ``r2t_valid`` high, and the R2T then stays there until it is taken. A mark for reissue
(SNACK or gap event) makes an entry that has been presented wait to be presented again. A mark that reaches an
entry that is still waiting, for its first presentation or for a reissue, adds no presentation.

Entries waiting to be presented go out one per transfer, oldest first by the age at which each was made or last
rewritten. A mark for reissue keeps the entry's age. A task's entries are made in R2TSN order, so the R2Ts of one
task that wait together come out in R2TSN order, first issues and reissues alike, and a recovery R2T goes out
ahead of the reissues of the task's later R2Ts. Between tasks the same age order holds. Entries take their ages in
the order in which the header pipeline handles the items that make or rewrite them: setups and headers in the
order given under Requests that meet, and grants anywhere among them.

A freed entry is never left unused while a task waits for one. Grants go out one at a time. While a task waits
and an entry is free, they come at most 20 cycles apart, unless a new task or abort is offered on ``setup_`` or
the header pipeline stalls, since both hold grants back. A task that waits alone sets this bound, because its
next grant follows its ask through the header pipeline. In simulation of the RTL at ``R2T_DEPTH`` 32 and 16,
that took 17 cycles from grant to grant while no headers arrived and 20 while headers took every other slot.
Grants to different tasks come closer together.

``r2t_recovery`` is 0 on an entry's first presentation and 1 on every presentation caused by a mark. An entry
marked before its first presentation is therefore presented once, with ``r2t_recovery`` = 0.

Recovery
--------

A gap in a solicited sequence, with ``recovery_enable`` = 1, puts the task in recovery with N = 0 and E and B
unchanged, and queues a recovery event with the task, tag, current R2TSN and E.

- The recovery event makes the entry of that R2TSN, when the task still holds it, a recovery R2T from E to the
  end of its sequence (length B) with the same R2TSN, and marks it for reissue.
- It also marks for reissue, unchanged, every entry of the task with a higher R2TSN that has been presented when
  the R2T scheduler takes the event, because their data is dropped while the task recovers. It does so even when
  the entry of its own R2TSN no longer exists, for example because a SNACK resend ended recovery and completed
  that sequence before the event was taken. The entry that such a sequence end makes next can then be presented
  and marked too, although it was made after the gap's header.
- A recovery event is dropped only when its tag differs from the tag of the task's entries.
- A task in recovery accepts only a PDU with offset = E and DataSN = 0. That PDU ends recovery and is then checked
  as in the table above. Every other PDU of the task is dropped with no new event, so a gap while the task recovers
  changes nothing.

With ``recovery_enable`` = 0, every gap, solicited or unsolicited, drops the PDU and changes nothing else. The
task keeps E, N, B and its phase, and only the command processor can end it.

Loss of the tail of a task's last outstanding sequence is not seen by the engine. The command processor's task
timer recovers it with an R2T SNACK or an abort.

R2T SNACK
---------

A SNACK is queued as an event. It marks the entry of its task and R2TSN for reissue, as the entry now stands, if
the task holds that entry and the tag matches. Otherwise it is dropped. A SNACK for an entry that has not yet been
presented changes nothing (see R2T issue). A SNACK does not change the task's context or recovery state.

Gap events and SNACKs are answered in queue order. With the engine otherwise idle and ``r2t_ready`` high, a
SNACK's reissue is presented within 15 edges of its transfer, and a recovery R2T within 20 edges of the gap's
header.

Abort
-----

An abort makes the task not live, frees every R2T entry of the task, clears its waiting mark and removes its hash
entry when it has one. Writes of PDUs whose headers were taken before the abort are still placed, with credit as
usual. ``setup_abort_done`` follows the placement or discard of every PDU whose header was taken before the
abort, dropped ones included, and pulses for one cycle with ``setup_abort_task`` = slot. It pulses in a cycle
later than every such write, and no write of the old task follows it. Aborts complete in the order of their
setup transfers.

The pulse also waits until the task's R2T entries are freed. A recovery R2T or reissue of a gap or SNACK taken
shortly before the abort may still be presented ahead of the pulse, and an R2T already on ``r2t_`` is still sent,
but no R2T of the task is newly presented on ``r2t_`` at or after the edge that samples ``setup_abort_done``.
With the engine otherwise idle, the pulse is sampled within 16 edges of the abort's transfer, also when a gap or
SNACK of the task was taken just before it.

An abort of a slot that is not live makes no change apart from the ``setup_abort_done`` pulse. This includes a
task that completed while the abort was on its way. Its final write with ``place_last`` is placed first, and the
slot is free only at ``setup_abort_done`` (see Task slots and tags).

An abort removes only its own task's hash entry, never an entry of another task.

Placement
---------

An accepted PDU of length L at offset O is written from address A = (buffer base << 12) + O, 64 bits wide.

- Byte j of the PDU goes to address A + j. The writes are 32-byte aligned, at (A & ~31) + 32i for
  i = 0 to ceil(((A mod 32) + L) / 32) - 1, and each write enables exactly the PDU's bytes within it.
- An aligned PDU of k beats makes k writes, an unaligned one k + 1 at most.
- The writes of a PDU come in increasing address order, and writes of different PDUs never interleave. PDUs are
  placed in the order in which their headers were taken.
- ``place_task`` is the task slot. ``place_last`` is high on the write that brings E to EDTL.
- A dropped PDU's beats are discarded and take no credit.

Credit
~~~~~~

- The credit counter is zero after reset. Each cycle with ``place_credit`` high and ``place_active`` high adds one
  credit, and each write takes one. A credit and a write in the same cycle are both counted. Credit pulses while
  ``place_active`` is low are ignored.
- Writes never outrun credit: from the edge at which ``place_active`` rises, the number of writes never exceeds
  the number of counted credits.
- The counter saturates at 255. The buffer manager never has more than 255 credits out.
- A write that waits only for credit is presented so that the buffer manager samples it no later than three edges
  after the edge that samples the credit pulse. To sustain one write per cycle, the buffer manager's initial
  credits must cover its own latency, in edges from the edge that samples a write to the edge that samples the
  credit returned for it, plus those three edges.

Throughput and latency
----------------------

- With PDUs whose buffer address and length are multiples of 32 bytes, enough credit (see Credit), ``r2t_ready``
  always high, and no setup traffic, the engine sustains one payload beat per cycle and one header every two
  cycles, as long as no task waits for an R2T entry. The workload run measures both (the specification's targets
  of 1,000 beats and 500 headers per 1,000 cycles).
- The rate is not met while tasks wait for R2T entries and grants go out. Each grant of a freed entry to a waiting
  task is an operation in a header slot, and grants alternate with headers, so a grant made while headers wait
  costs one header and, with 64-byte PDUs, its two beats. With 200 such tasks for 32 entries (the bench's grant
  workload), the worst 1,000 cycles carry 970 beats and 485 headers, and the window from 10% to 90% of the headers
  992 beats and 496 headers per 1,000 cycles. With 128-byte PDUs a header needs a slot only every fourth cycle,
  and the same workload keeps 1,000 beats in every 1,000 cycles.
- When the engine is otherwise idle, credit is available, and the PDU's beats are presented one per cycle from the
  cycle in which its header is presented, a header taken at edge 0 gives its first write in cycle 9, so the buffer
  manager samples it at edge 10 at the latest. This holds on the TTT path and on the hash path.

Reset
-----

``rst_n`` is synchronous and active low. Its minimum length is one cycle, that is, one rising edge of ``clk``
that samples it low, and there is no maximum. One edge is enough because the block has one clock and no handshake
that has to finish outside it. The edge that samples ``rst_n`` low clears the ready, valid and active outputs, and
a copy of ``rst_n`` one edge later resets every other flop at the next edge, with every clock gate held open,
whether ``rst_n`` is still low then or not. The ready outputs are thus low from one edge before the logic behind
them is reset, and no port takes a transfer while that logic is in reset.

Below, edge R is the first edge that samples ``rst_n`` low, edge H the first edge after it that samples ``rst_n``
high, and edge S the edge at which the sweep ends. The memories hold no reset state, so from edge H the engine
writes zero to all 256 rows of the context and hash banks. Edge S comes 256 to 260 edges after edge H. A reset
during the sweep starts it again from the new edge H.

A reset of the engine alone leaves its neighbours running, and each port behaves as follows.

===========================  ========================================================  =====================================
Port                         From edge R to edge S                                     From edge S
===========================  ========================================================  =====================================
``clk``                      Must run, since reset acts only at its rising edges
``rst_n``                    Low for edge R at least
``scan_en``                  Must be low. While it is high, the netlist's flops
                             shift, so ``rst_n`` has no effect. The RTL has no shift
                             path, and in it ``rst_n`` acts whatever ``scan_en`` is
``scan_in``                  Ignored
``scan_out``                 No meaning. The RTL ties it low, and in the netlist it
                             follows the last flop of its chain
``rx_hdr_ready``,            Low from edge R                                           High from edge S. Nothing is left to
``rx_data_ready``,                                                                     hold them low, so a transfer offered
``setup_ready``                                                                        in cycle S, or held since reset, is
                                                                                       taken at edge S + 1
``rx_active``                Low from edge R                                           High from edge S
``rx_hdr_valid`` and the     A header or beat taken at edge R is lost. From edge R     Taken as usual
``rx_hdr_`` fields,          the receive engine may withdraw or change what it
``rx_data_valid``,           presents. It discards the rest of the payload of every
``rx_data``,                 header taken up to edge R, and restarts both channels at
``rx_data_last``             the first PDU whose header was not taken, from its
                             header and its first beat, even when some of its beats
                             were taken
``setup_valid``,             A packet taken at edge R is lost. The command processor   Taken as usual. Every slot is free
``setup_data``               treats every task that it had set up as lost, since no    for a new task with any tag, and
                             task or event survives, and may withdraw or change what   ``recovery_enable`` is 1
                             it presents
``setup_abort_done``         Low from edge R. No abort sent before the reset           Low until an abort sent after reset
                             completes                                                 completes
``r2t_valid``                Low from edge R. An R2T whose transfer is sampled at      Low until a task set up after reset
                             edge R counts as sent. One presented and not taken is     asks for an R2T
                             withdrawn without a transfer
``r2t_ready``                Ignored
``place_valid``,             Low from edge R. A write sampled at edge R is whole,      Low until a PDU taken after reset is
``place_last``               since a write takes one cycle                             placed against new credit
``place_active``             Low from edge R. When it falls, the buffer manager takes  High from edge S. The buffer manager
                             back all its credits                                      then returns its initial credits
``place_credit``             Ignored, since every credit has been taken back           Counted from cycle S on
Data outputs of ``setup_``,  No meaning, as whenever their valid or pulse is low
``r2t_`` and ``place_``
===========================  ========================================================  =====================================

All in-flight work is lost with the engine's state: tasks, hash entries, R2T entries, events, staged payload,
queued writes and credit.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are ports of the RTL, where ``scan_out`` is tied low. The
flow replaces the flops with scan flops and stitches 16 chains, one from each ``scan_in`` bit to the same
``scan_out`` bit. The scan flops have only an inverted output, so each chain inverts its data once per flop.

=========  ==========  ===============  =========================================================
Mode       ``clk``     ``scan_en``      Use
=========  ==========  ===============  =========================================================
func       1.111 ns    0                Normal operation
shift      10 ns       1                Shift through the chains; every clock gate is open
capture    1.111 ns    0                One at-speed capture
=========  ==========  ===============  =========================================================

The SRAM macros are not on the chains.

Requests that meet
------------------

The header pipeline handles data headers and three operations in one order: a new task, an abort, and the grant
of an R2T entry to a waiting task. A new task or abort is ordered before a header when its ``setup_`` transfer is
at an earlier edge than the header's, and after it otherwise, so a header taken at the same edge goes first. Every
item then sees the effect of every item ordered before it. Grants are ordered with headers in a way that is free.

=============================================  ====================================================================
Case                                           Outcome
=============================================  ====================================================================
Two headers of one task two cycles apart       Checked in order. The second is checked against the context left by
                                               the first, exactly as if they were far apart
New task and a header of the same task         The header sees the task when the setup transfer is at an earlier
                                               edge. Unsolicited data one cycle after its setup finds the new hash
                                               entry
Abort and a header of the same task            A header taken at the same edge or earlier is checked and placed as
                                               usual, and ``setup_abort_done`` waits for its writes. A header taken
                                               later is dropped
Grant and a header of the same task            Order free. Both orders give the same R2Ts in the same order
Grant and an abort of the same task            The task holds no entry and no waiting mark after the abort, in
                                               either order
Hash insert and lookup of the same set         A lookup of a header taken after the insert's setup transfer finds
                                               the entry; one taken at the same edge or earlier does not
Two inserts to one set                         New tasks enter the pipeline one at a time, so the second sees the
                                               first's entry and takes the next free way. With no free way the
                                               second task starts solicited
Removal and an insert to one set               A new task may see a way as still taken while the item that frees it
                                               is in the pipeline: the PDU that ends or breaks another task's
                                               unsolicited sequence, or an abort. The task then takes another free
                                               way, or starts solicited when none is free. Order free. A setup
                                               transferred after the first write of the PDU that ends the sequence,
                                               8 or more edges after the header of the PDU that breaks it with the
                                               engine otherwise idle, or after the abort's ``setup_abort_done``,
                                               sees the way free
Abort right behind its task's unsolicited end  The abort may clear the way that the PDU has just freed. No insert
                                               can come between two adjacent items, so the way is still free and
                                               no entry of another task changes
Removal and a later lookup                     A lookup of a header taken after the PDU or abort that removes the
                                               entry misses, or hits a task that has left its unsolicited phase;
                                               either way the PDU is dropped
SNACK and the completion of the same R2T       Order free. If the sequence ends first, the SNACK is dropped.
                                               Otherwise the R2T is reissued and its duplicate data later dropped.
                                               R2T issue gives when the end takes effect
SNACK and an abort of the same task            Order free. The R2T is reissued before ``setup_abort_done`` or
                                               not at all, and any data for it is dropped because the task is not
                                               live
SNACK and the first issue of the same R2T      A SNACK transferred after the R2T was presented reissues it, unless
                                               its sequence has ended. For one transferred earlier the order is
                                               free: either the R2T is presented once with ``r2t_recovery`` = 0,
                                               or it is presented and then reissued with ``r2t_recovery`` = 1
SNACK and a gap event of the same task         Order free
Gap event and a resend that ends recovery      Order free for the gap's own R2T. If the resend completes the
                                               sequence first, no recovery R2T is made. Otherwise one is made and
                                               its data is later dropped as a duplicate. Every later R2T of the
                                               task that has been presented when the scheduler takes the event
                                               is reissued, in either order, and so can be one made after the
                                               gap's header
SNACK or gap event and slot reuse              An event of an earlier use of the slot carries an older tag and is
                                               dropped, because each use takes the next tag
Abort and ``place_last`` of the same task      The final write with ``place_last`` is placed, then
                                               ``setup_abort_done`` pulses. The slot is free only at
                                               ``setup_abort_done``
Gap while the task recovers                    The PDU is dropped with no new event
Abort with PDUs in flight                      As above. Headers taken later, and their payload, are dropped. An
                                               R2T already presented on ``r2t_`` is still sent; its data is dropped
Same-bank context read and write-back          The read waits; only latency changes
Credit returned in the cycle of a write        Both counted
Register write and headers in flight           Headers taken before the write may see either value
Reset in mid-transfer                          As under Reset
=============================================  ====================================================================

Preconditions on the neighbours
-------------------------------

The engine does not check these. A bench drives only traffic that meets them.

Command processor:

- A new task names a free slot, as Task slots and tags defines it.
- Each use of a slot takes the tag of its previous use plus one, modulo 65,536. A tag that differs only from the
  previous use is not enough, because a gap event or SNACK of the use before that may still be queued, carry the
  same tag and act on the new task.
- EDTL is larger than the immediate data length, MaxBurstLength and FirstBurstLength are at least 512, and the
  task needs at most 65,536 R2Ts, so its R2TSN fits 16 bits.
- A task's setup transfer comes before the transfer of its first Data-Out header, unsolicited data included.
- A new task's setup transfer comes only after ``rx_hdr_`` has taken every Data-Out header that the receive
  engine got on that connection before the task's command. Otherwise an unsolicited PDU of an earlier task with
  the same connection and ITT, such as an aborted one, finds the new task's hash entry, matches its expected
  offset and DataSN, and is placed in the new task's buffer. The engine cannot tell the two apart.
- An abort carries the task's slot, connection and ITT as set up, and is sent at most once for each use of a slot.

Receive engine:

- Headers and payload keep PDU order, the beat count matches each header's length, and digests are checked.
- Each channel is presented on its own. The receive engine never waits for a beat to be taken before presenting
  a header, nor the other way round.
- It delivers all the payload of every header taken, unless ``rx_active`` falls.

Buffer manager:

- It takes every write. It returns its initial credits, at most 255, when ``place_active`` rises, and one credit
  for each write afterwards.

Transmit PDU builder: none beyond the handshake. The engine keeps working while ``r2t_ready`` is low. The R2T on
``r2t_`` waits for its transfer, and no other entry is presented meanwhile.
