Design review
=============

Before any design work the architecture plan was reviewed against the requirements, by working concrete cases
through it, and reviewed a second time once its fixes were in. Every fault shown is listed below with its fix and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 8 KiB PDUs of one task, headers two cycles apart. The second header reaches placement while the first
       PDU's beats are still being written, and nothing holds it. A header ahead of its payload finds nothing
       staged.
     - Critical
     - Command FIFO of 32 PDUs between S6 and placement. The head waits for its beats and holds until its last
       beat is placed. A full FIFO stalls S6.
     - ``+test=long_pdus``, ``+test=backpressure``
   * - R2
     - An abort written after a header of the same task read its context is undone by that header's write-back,
       and its payload goes to a released buffer. Unsolicited data right after its setup misses the pending hash
       insert and context write.
     - Critical
     - One context writer, S6. Setup, abort and grants are pipeline operations reaching later items through the
       S6 and S7 bypasses. S2 merges hash inserts in flight. Events carry the tag.
     - ``+test=abort``, ``+test=unsolicited``, ``+test=recovery``, ``model/pipeline.m``, ``model/messages.m``
   * - R3
     - Two connections use the same ITT in one set. The lookup picks the wrong task, whose offset and DataSN also
       match, and data lands in the wrong buffer.
     - Critical
     - Hash key is connection and ITT. Port ``rx_hdr_conn`` and a connection field in the setup packet.
     - ``+test=unsolicited``
   * - R4
     - InitialR2T=No, hash set full, MaxOutstandingR2T 2. Rewriting a completed entry at a fixed stride leaves a
       range never solicited and makes two R2Ts overlap.
     - Serious
     - Each new burst starts where the task's newest burst ends. The R2T for the unsolicited range counts against
       MaxOutstandingR2T.
     - ``+test=bursts``, ``model/messages.m``
   * - R5
     - A header on the wrong phase of a fixed read/write schedule, or on the hash path, takes 10 to 11 cycles to
       its first write, against 9.
     - Serious
     - Reads in any cycle without a same-bank write. Hash set computed ahead of the port flop, way compare in S2.
     - ``+test=same_task``, ``+test=unsolicited``
   * - R6
     - All R2T entries are held by one initiator whose connection dropped. A new task waits for an entry at the
       head of the setup channel, and the aborts behind it never arrive.
     - Serious
     - Setup never waits. A task without an entry is marked in a 1,024-bit waiting vector, and freed entries are
       granted round robin.
     - ``+test=entries_full``, ``model/messages.m``
   * - R7
     - The engine alone is reset while it holds credits, and the first PDU after the sweep waits for credit for
       ever. Ready flops still high at the reset edge take a transfer that is then wiped.
     - Serious
     - Output ``place_active``: credits are taken back when it falls and returned when it rises. Ready outputs
       low from the first edge that samples ``rst_n`` low.
     - ``+test=reset``
   * - R8
     - Early SRAM clock pins plus the register tree's spread break the 80 ps skew limit, and SRAM-input hold still
       fails at FF.
     - Serious
     - SRAM clock pins within 20 ps of the flops' mean, gated branches balanced, register tree within 30 ps
       (first 15 ps and 35 ps, split again from the built tree in the clocking notes).
       Delay cells close SRAM-input hold within the 10% budget.
     - Clock tree run with the project's skew and insertion scripts, routed run
   * - R9
     - With the bank mux inside S5, the stage from the farthest bank misses the period at SS.
     - Serious
     - Bank mux and its wire move ahead of the S4 register.
     - Placed timing report
   * - R10
     - The fields each task needs come to 297 bits, more than the 256-bit context.
     - Serious
     - A 256-bit field table with 16-bit tag and R2TSN and a 17-bit expected DataSN. Out-of-range values have
       stated outcomes.
     - ``+test=bursts``
   * - R11
     - From the north-east clock pin to the farthest registers, RVT clock cells give about 440 ps of insertion
       delay, against 350 ps.
     - Serious
     - SLVT clock cells, clock wires estimated at M6 and M7 values, 100 ps for the trunk and 250 ps below it.
     - Clock tree run with the project's skew and insertion scripts
   * - Case 1
     - An abort completes at S6 while writes of the task wait in the command FIFO without credit. The slot and
       buffer are reused, and the old writes land in the new task's buffer.
     - Critical
     - The abort pushes a marker into the command FIFO, and ``setup_abort_done`` pulses when it leaves the head.
       A slot is reused only after that pulse.
     - ``+test=abort``, ``model/messages.m``
   * - Case 2
     - InitialR2T=No and MaxOutstandingR2T 1, and an unsolicited PDU is lost. No R2T entry covers the unsolicited
       range, so recovery cannot make an R2T and the task stalls.
     - Serious
     - A gap in the unsolicited phase ends the phase and removes the hash entry. The task asks for an ordinary R2T
       from its expected offset with R2TSN 0.
     - ``+test=unsolicited``, ``model/messages.m``
   * - Case 3
     - The engine alone is reset in mid-PDU. The receive engine carries on, and the next header is paired with
       the rest of a lost PDU's payload.
     - Critical
     - Output ``rx_active``. When it falls, the receive engine drops the payload of every header taken and
       restarts both channels at the same PDU.
     - ``+test=reset``
   * - Case 4
     - A task marked waiting is granted an entry later, but its ITT was only in the setup packet, so its R2T has
       no ITT.
     - Serious
     - The context keeps the ITT in place of the next burst offset. The scheduler derives each burst itself.
     - ``+test=entries_full``
   * - Case 5
     - Two setups to one set, close together, both read the set before either insert is written and claim the
       same way. The first task's entry is lost.
     - Serious
     - Only one new task is in the pipeline at a time, and the insert takes the lowest way free in the set.
     - ``+test=unsolicited``, ``model/pipeline.m``
   * - Case 6
     - An abort in the unsolicited phase leaves the task's hash entry behind. The slot's next task inherits it,
       and the old task's unsolicited data reaches the new buffer.
     - Critical
     - The abort removes the entry at the set of its connection and ITT and the way held in the context.
     - ``+test=abort``, ``model/pipeline.m``, ``model/messages.m``
