Data-Out engine design specification
====================================

``dataout_engine`` is the iSCSI target Data-Out sequencing engine of the storage array front-end. The chip carries
four instances, one per 200GbE port, and this block is one of them, implemented flat in ASAP7 at 900 MHz with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating.

The engine sits between four neighbours:

- the SCSI command processor (north), which sets up write tasks and sends R2T SNACK requests, aborts and register
  writes on a 256-bit setup channel;
- the TCP receive engine (west), which delivers decoded Data-Out headers and their payload, 256 bits a beat;
- the transmit PDU builder (north), which takes R2Ts;
- the buffer manager (east), which takes 32-byte-aligned writes against credit.

What is seen at the ports is specified in the Data-Out engine interface, and the signals between units in the
note Unit interfaces. This document covers the design as implemented: units, pipeline, memories, floorplan,
clocking, power and the budgets behind them.

Design
------

Every Data-Out PDU passes through a header pipeline that reads the task's 256-bit context, checks the PDU against
its expected offset, DataSN and sequence length, and writes the context back. The context has one writer, stage
S6. A new task, an abort and the grant of an R2T entry travel the same pipeline as operations in a header slot, so
they are ordered against data headers and reach later items through the same bypasses. Payload runs beside the
pipeline into a staging buffer, and a command FIFO pairs each checked header with its beats at placement.

R2Ts come from a flop queue of ``R2T_DEPTH`` bursts, which issues within each task's MaxOutstandingR2T. Gaps and
SNACKs go through an event queue to the recovery unit, which marks entries for reissue.

Units
-----

One module per file. The memories and clock gates sit behind the wrappers ``sram_256x128``, ``sram_256x64``,
``sram_128x64_1r1w``, ``sram_64x256`` and ``clock_gate``.

===================  ==============================================================================================
Unit                 Function
===================  ==============================================================================================
``ingress``          Port registers of both receive channels, with the ITT hash set computed ahead of the header
                     port flop. Keeps the two-cycle header spacing and drives ``rx_hdr_ready``,
                     ``rx_data_ready`` and ``rx_active``. Passes one beat a cycle to staging.
``task_setup``       Setup port register and packet decode. Turns a new task, an abort or an entry grant into an
                     operation for a header slot, sends SNACKs to the event queue, holds the ``control``
                     register, and runs the memory sweep after reset. Only one new task is in the pipeline at a
                     time.
``task_lookup``      Stages S1 and S2. Chooses between the S0 header and an operation for each slot, decodes the
                     TTT, reads and compares the four hash ways, chooses the way for an insert, and writes the
                     ways on inserts and removals.
``context_store``    Stages S3 and S4. The four context banks with their input flops, the launch rule that keeps a
                     read off a bank being written, and the bank mux ahead of the S4 register.
``seq_check``        Stages S5 and S6. Forwarding from the S6 and S7 registers, the offset add and the compares,
                     the new context, and at S6 the write-back, placement command, scheduler request, gap event
                     and hash write.
``r2t_scheduler``    ``R2T_DEPTH`` entries of about 150 bits (task, tag, ITT, R2TSN, offset, length, EDTL,
                     MaxBurstLength, MaxOutstandingR2T, state), an age matrix for oldest-first issue by the time
                     each entry was made or rewritten, the 1,024-bit waiting vector with round-robin grants, and
                     the ``r2t_`` output registers.
``recovery``         The event queue of gap events and SNACKs (128 entries), drained into reissue requests to the
                     scheduler.
``staging``          Payload FIFO of 128 beats in two 64x256 banks, written two beats at a time in one phase and
                     read two at a time in the other.
``placement``        Command FIFO of 32 PDUs, address and byte enables, 256-bit byte rotator, credit counter, and
                     the ``place_`` registers. Drives ``setup_abort_done``.
``dataout_engine``   Top. Holds ``core_rst_n`` and wires the units.
===================  ==============================================================================================

Header pipeline
---------------

An item is a data header or an operation. An item enters S1 only when S1 is empty and S2 does not hold, so items
stay at least two stages apart, also after a hold, and enter at most every second cycle. Cycle n begins at edge n,
and a header taken at edge 0 is in S0 in cycle 0.

=====  ===================  ========================================================================================
Stage  Unit                 Work
=====  ===================  ========================================================================================
S0     ``ingress``          Port registers, hash set computed ahead of them. The S0 header or an operation is
                            chosen for S1
S1     ``task_lookup``      TTT decode. The hash ways are read at the edge that ends S1
S2     ``task_lookup``      Way compare on the hash read data, merged with the pending insert and the removals in
                            flight. The bank input flops take the task's row when the item may read
S3     ``context_store``    The bank reads at the edge that ends S3
S4     ``context_store``    Bank read data, after the bank mux, into the S4 register
S5     ``seq_check``        Forwarding mux, next-offset add, compares, new context
S6     ``seq_check``        Context write-back, placement command into the FIFO, scheduler request, gap event,
                            hash write
S7     ``placement``        Command at the FIFO head, staging read of its beats
S8     ``placement``        Rotate and merge into the output register, so ``place_valid`` is high in cycle 9
=====  ===================  ========================================================================================

Stalls:

- an S1 that is not yet empty or an S2 that holds, which keeps the next item out of S1, and a slot taken by an
  operation;
- a hash read that meets a hash write from S6 (the read is made again one cycle later);
- the context read launch at S2, held while more than one item is between S3 and S5 or while a write-back goes to
  the same bank at that edge;
- a command FIFO with fewer than two free entries, a full event queue or a busy scheduler, which hold S6 and
  everything behind it;
- at placement, payload not yet staged and missing credit, which hold the FIFO head.

S3 and S4 never hold. Read data is always captured, into the S4 register or, when S5 is stalled, into a second S4
register.

Bypasses. A header for the same task can follow two cycles behind, and its read can miss the write-back of the
item ahead. Because of the launch rule, at most one item ahead of a launching read has not yet reached S6, so when
the read reaches S5 that item is in S6 or is the last to have left it. S5 therefore takes the context from the S6
register or the S7 bypass register when the task matches, newest first. S2 likewise merges the pending insert and
the removals in flight into the way compare. These are the only bypasses.

A data item decides in S5 that it ends or breaks its task's unsolicited sequence, so S2 sees that removal only
once the item is in S6. A new task right behind it may therefore find the freed way still taken. It then takes
another free way or starts solicited, an outcome that the Data-Out engine interface leaves free (Requests that
meet). An abort right behind it may clear the freed way a second time. That is harmless, because no insert can
come between two adjacent items.

Slot order. A new task or abort goes ahead of the S0 header when its setup transfer was taken before the header
arrived. A grant and a header alternate when both want slots.

The latency of cycle 9 holds for a header whose payload arrives with it and when none of these stalls act.
Unaligned placement costs one extra write per PDU, so one payload beat per cycle is stated for PDUs whose buffer
address and length are multiples of 32 bytes.

Context
-------

A context is 256 bits per task, at bank = task[1:0] and row = task[9:2]. Compared with the field list of the
architecture plan, the next burst offset is replaced by the task's ITT, so that a waiting task can be granted an
entry later without its setup packet, and the 16-bit R2TSN field holds the R2TSN of the current solicited
sequence. The scheduler derives each new burst itself from its newest entry of the task, or from the context's
expected offset and R2TSN when the task holds none.

=======  ===========================================================  ======
Bits     Field                                                        Width
=======  ===========================================================  ======
0        Live                                                         1
1        Unsolicited phase                                            1
2        Recovering                                                   1
4:3      Hash way                                                     2
20:5     TTT tag                                                      16
52:21    Expected data transfer length                                32
104:53   Buffer base, address bits 63:12 (4 KiB aligned)              52
128:105  MaxBurstLength                                               24
134:129  MaxOutstandingR2T, 1 to 63                                   6
166:135  Expected offset                                              32
182:167  Expected DataSN, bits 15:0                                   16
206:183  Bytes left in the sequence (FirstBurstLength left when       24
         unsolicited)
238:207  ITT                                                          32
254:239  R2TSN of the current solicited sequence                      16
255      Expected DataSN, bit 16                                      1
=======  ===========================================================  ======

The widths total 256 and no bit is spare. A DataSN of 65,536 or more drops the PDU, and the setup rules keep the
R2TSN within 16 bits, as the interface specifies. The expected DataSN still needs 17 bits, because after a sequence
of 65,536 PDUs it is 65,536 and every later PDU at the expected offset must be judged a duplicate. Its bit 16 takes
the last bit of the context, so that no other field moves. In S5 this adds one bit to the DataSN compares and to
the increment, and no level to the forwarding mux.

A hash entry is 59 bits (valid, connection, ITT, task slot) in a 64-bit way, indexed by the 8-bit set.

Memories
--------

All 16 macros are the platform's abstract SRAMs. Every macro input is driven straight from a flop, and read data
passes at most one level of selection before its flop.

=========================================  =======================  =====  ==============  ======================
Use                                        Macro                    Count  Size (um)       Organisation
=========================================  =======================  =====  ==============  ======================
Task contexts, 1,024 x 256 bits            ``fakeram_256x128``      8      16.72 x 84.0    Four banks, two macros
                                                                                           side by side each
ITT hash, 4 ways x 256 sets                ``fakeram_256x64``       4      16.72 x 42.0    One macro per way
Recovery event queue, 128 x 128 bits       ``fakeregfile_128x64``   2      8.36 x 33.6     1R1W, both clocks on
                                                                                           ``clk``
Placement staging, 128 beats               ``fakeram7_64x256``      2      33.25 x 46.8    Two beats per row pair
=========================================  =======================  =====  ==============  ======================

The register file and the staging macro have models of our own in the testbench, because the kit ships the first
with the wrong ports and the second as an empty stub. The Liberty views are typical only (218 ps clock to output,
50 ps setup and hold), so the macros carry a 10% derate.

The macros hold no reset state. After reset a sweep writes zero to every row of the context and hash banks in 256
cycles, and the ready outputs stay low until it ends.

Floorplan
---------

Outline
~~~~~~~

The macro area comes from the LEF sizes:

=======================  =====  ===============  ==============
Macro                    Count  um x um          Area (um2)
=======================  =====  ===============  ==============
``fakeram_256x128``      8      16.72 x 84.0     11,235.8
``fakeram_256x64``       4      16.72 x 42.0     2,809.0
``fakeregfile_128x64``   2      8.36 x 33.6      561.8
``fakeram7_64x256``      2      33.25 x 46.8     3,112.2
Total                    16                      17,718.8
=======================  =====  ===============  ==============

The cell area is estimated at about 10,500 um2 after the clock tree and repair. About 12,900 flops become scan
flops (SDFHx1, 1.35 x 0.27 um, 0.36 um2), about 4,700 um2. The remaining 5,800 um2 covers the other 37,000 logic,
clock and repair cells at an average of about 0.16 um2.

- Core area = (17,719 + 10,500) / 0.54 = 52,257 um2.
- At 1.6:1, height = sqrt(52,257 / 1.6) = 180.7 um and width = 1.6 x 180.7 = 289.2 um.
- The estimate gives a core of about 289 x 181 um, with a margin of 2.16 um on every side to the die edge.

Before RTL freeze the floorplan script derived the outline from the synthesized netlist: the cell area with every
flop swapped for its scan twin, grown by 15% for the tree, hold buffers and repair, plus the macro area, at 54% and
1.6:1. The first full pass (run ``full2``) used that outline and measured the routed cell area.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 3fb0748. The freeze is declared with the commit that fixes the outline below in the
flow (``CORE_SIZE`` in ``flow/config.mk``). From there on an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI. Four changes have followed, each with its test: the command FIFO for the
setup path of run ``close3``, and, laid out together in run ``rel6``, the 17-bit expected DataSN, the abort that
completes only once the task's R2T entries are freed, and grants that always end their reservation.

The outline is derived from the routed database of run ``full2``:

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Synthesized cell area                    8,394 um2, 53,064 cells
Flops swapped for scan twins             15,208 (+1,109 um2)
Estimate before layout                   10,929 um2 of routed cells
Routed cell area, run ``full2``          10,997 um2 of cells and 155 um2 of taps
Macro area                               17,719 um2
Core area at 54%                         (10,997 + 155 + 17,719) / 0.54 = 53,465 um2
Die area at 54%, 2.16 um margin          about 55,531 um2
Die width x height at 1.6:1              298.080 x 186.300 um (55,532 um2)
Core width x height                      293.760 x 181.980 um (53,459 um2)
=======================================  =====================================

For the three fixes of run ``rel6`` the core is five sites wider, 294.030 x 181.980 um (53,508 um2), and the die
298.350 x 186.300 um (55,583 um2, 1.601:1). That is the widest die inside the specification's die area of 55,475
to 55,587 um2 at this height, and it gives the cells about 26 um2 more at 54%.

Integration sees the die, so the die is the 1.6:1 rectangle. Its width less the margins is a whole number of
sites (5,440 of 0.054 um) and its height less the margins a whole number of rows (674 of 0.270 um). Runs
``close1`` and before used a core of 292.464 x 182.790 um at 1.6:1, whose die was 1.586:1. Run ``full2`` itself
was built on the earlier outline of 291.330 x 181.980 um, where its routed cells and macros fill 54.46%.

Placement
~~~~~~~~~

The layout follows the data flow: ingress on the west edge, the header pipeline west to east through the middle,
placement out on the east edge, and setup and R2Ts on the north edge.

- No macro touches the west edge. A channel of 15 um along it holds the ingress port flops under the 431 ``rx_``
  pins on M4 and M6. The pins lie north of the context bank row, payload nearest the middle band and headers
  beside the hash ways. Where the payload pins stood beside the bank row, as up to run ``close1``, its nets ran
  east over the banks, where no repeater can stand, and broke the slew limit.
- South edge, west to east from the channel: context banks 0 to 3 as four mirrored pairs, each 16.72 + 12 + 16.72
  = 45.44 um wide with the pins of both macros facing the 12 um channel between them. The four pairs end
  15 + 4 x 45.44 = 196.8 um from the core's west edge. The channels have no rows, so the read multiplexers and
  the SRAM input drivers sit north of the banks. With logic in the channels, its wires crossed the macros, where
  M6 is the only horizontal layer, and global routing overflowed. The global placer still puts some cells over
  the bank row, so every cell there moves to the first row north of it before detailed placement. Left to the
  legalizer, some went to the staging channel, and their wires back across the die broke the slew limit.
- South-east: the staging pair abuts bank 3 and ends at the east edge. Its channel takes what is left,
  289.2 - 196.8 - 66.5 = 25.9 um, and must stay at 22 um or more because it carries 1,042 pins north. The rotator
  and the ``place_`` registers sit above it against the east edge.
- North-west: the four hash ways as two mirrored pairs flush with the north edge from the west channel, with the
  lookup logic south of them beside the ``rx_hdr_`` pins.
- North: the event queue pair starts at 55% of the width. The setup port flops lie between the hash ways and the
  event queue, and the R2T scheduler fills the north-east under the ``r2t_`` pins.
- The middle band between the context banks (84 um high) and the hash ways (42 um high) is 181 - 84 - 42 = 55 um
  high on the west side and carries the pipeline from ingress past the context read data to S5 and S6.
- Pins: ``rx_hdr_`` and ``rx_data_`` west above the context banks, ``setup_`` north-west, ``rst_n`` and scan above the event
  queue, ``r2t_`` north-east, ``place_`` east above the staging macros, ``clk`` at the north-east corner. West and
  east pins use M4 and M6, north pins M5 and M7.
- Macros have halos of 1 um and are placed R0 or MY only, so their pins stay on M4 in the track direction.

Clocking
--------

There is one clock, ``clk``, with no asynchronous inputs and no crossings.

=========  ==========  =============  ============================================
Mode       Period      ``scan_en``    Timing
=========  ==========  =============  ============================================
func       1.111 ns    0              Functional paths
shift      10 ns       1              Scan shift paths
capture    1.111 ns    0              At-speed capture
=========  ==========  =============  ============================================

Clock tree plan:

- The clock enters at the north-east corner. A trunk on M6 and M7 carries it to the die centre, and a balanced tree
  fans out from there. The nets between clock buffers use M6 and M7, and the leaf nets to the flops route as
  signals.
- Clock buffers and clock gates are SLVT, and the clock wire estimate is set to M6 and M7 values, the layers the
  tree's nets use.
- SRAM clock pins are disconnected before the tree is built and hung on the register tree afterwards, at points
  within 20 ps of the flops' mean arrival. Every clock-gate output net is in the tree's net list, so gated branches
  are balanced.
- The register tree is held to plus or minus 30 ps of its mean. Port registers sit within 30 ps of the mean
  arrival, which meets the sign-off rule for registers on port paths under either of its ASAP7 figures (5% of the
  period, 55 ps, or 30 ps).
- An early SRAM clock cannot close the SRAM inputs' 50 ps hold within the skew limit, because the offset shrinks
  at FF. Hold at the SRAM inputs is closed by delay cells, budgeted below.
- ``rst_n`` forces every clock gate open while reset acts, and ``scan_en`` is the gates' test enable.

Power
-----

- M1 and M2 follow-pin rails, tied by via stacks to the mesh of M9 straps (1.6 um at a 10.8 um pitch). The M9
  straps are the block's supply pins. Each stack is two cuts wide, because a stack as wide as the strap blocked
  about 30% of the M3, M5 and M7 tracks.
- Each SRAM has its supply as M4 stripes. M5 straps over the macro reach them and are tied to M8 straps above
  the macro, which join the M9 mesh. M8 runs only over the macros: pdngen could not join the M2 rails to M9
  through a block-wide M8 layer.
- M3 to M7 carry signals only, apart from the via stacks.
- Where a row begins under an M9 strap beside a macro's halo, as north of the staging pair, pdngen drops single
  V8 cuts on the sliver of rail under the strap, within the V8 spacing of the macro grid's arrays.
  ``flow/pdn_cleanup.tcl`` removes them after pdngen, and the rail reaches its net at the next strap.

Static IR budget
~~~~~~~~~~~~~~~~

The specification allows a static drop of 3% per rail, which is 21 mV at the typical corner's 0.70 V, where the
drop is computed. The macro powers of the specification give the fixed part of the current:

- 8 x 4 mW (context) + 2 x 4 mW (staging) + 4 x 2 mW (hash) + 2 x 2 mW (event queue) = 52 mW, or 74 mA at 0.70 V;
- the eight context macros along the south edge draw 32 mW, 46 mA, the densest load in the block, and each one
  draws 4 mW / 0.70 V = 5.7 mA through its M4 pins.

We give half of the drop, 10.5 mV, to the M8 and M9 mesh from the pins to the strap above a load, and half to the
straps, vias and rails below it. Each context macro's M5 straps and vias must therefore stay under
10.5 mV / 5.7 mA = 1.8 ohm from M8 to its pins. The standard-cell power comes from the workload run and is to be
measured, and with it the drop.

Scan
----

The flow swaps every flop for its scan twin after floorplan and stitches 16 chains after a rough placement. The
flops are cut into 16 vertical strips of equal count, west to east, and each chain runs south down the west half of
its strip and back north, so both ends lie near the scan pins on the north edge. Run ``rel6`` has 15,205 flops, 950 or
951 to a chain. ASAP7 scan flops have only QN, so every stage inverts.

Once the clock tree is built, each chain is ordered again by clock leaf, before timing repair. It keeps its flops
and its ends, and the flops on one leaf net follow one another, so that most shift paths launch and capture on the
same leaf and need no hold buffer. In run ``close1``, stitched by location only, 7,290 of the 9,579 hold buffers
fed scan inputs (``make hold-report``). The flow writes the chain order with the results, once after placement and again
after the tree.

Budgets
-------

Ports
~~~~~

Every port is registered at the block edge, and budgets count from the mean clock arrival at the registers. A
budget is the period less the outside delay and 30 ps of setup uncertainty. The port flop's setup and the 5% derate
come out of what remains.

=========================================  ===============  ===================================================
Ports                                      Outside (ps)     Inside (ps)
=========================================  ===============  ===================================================
``rx_`` inputs and outputs, west           500              1,111 - 500 - 30 = 581, about 550 after setup and
                                                            derate
``setup_`` inputs and outputs, north       445              1,111 - 445 - 30 = 636
``r2t_`` outputs and ``r2t_ready``, north  445              1,111 - 445 - 30 = 636, about 630 to the pin
``place_`` outputs and ``place_credit``    610              1,111 - 610 - 30 = 471, so the output flops sit at
                                                            the east edge
``rst_n`` and scan, func and capture       40%, 445         1,111 - 445 - 30 = 636
Every port in shift                        40%, 4,000       10,000 - 4,000 - 30 = 5,970
=========================================  ===============  ===================================================

Internal paths
~~~~~~~~~~~~~~

The period less 30 ps of uncertainty leaves 1,081 ps.

- SRAM read to flop: 218 ps clock to output x 1.10 derate = 240 ps, plus about 90 ps of wire and 80 ps of bank mux
  from the farthest bank, and the flop's setup, about 440 ps. An SRAM clock up to 20 ps late against flops up to
  30 ps early costs 50 ps more, so the path has about 590 ps in hand.
- S2, hash read and way compare: 240 ps read, about 160 ps of compare, 60 ps of select and 200 ps of wire to the
  context address flops, about 700 ps with setup.
- S5, forwarding, add, compare and update: with the bank mux and 163 um of wire inside S5 the stage came to about
  1,077 ps. Moving the mux and wire ahead of the S4 register takes out about 80 + 90 ps, leaving about 900 ps.
  Against 1,081 ps less the 5% late derate on that path (about 45 ps) and the capturing flop's setup, about
  1,010 ps are available, so S5 has about 110 ps in hand.

Clock
~~~~~

- Insertion delay is at most 350 ps from the pin. The trunk from the north-east corner to the centre runs about
  289 / 2 + 181 / 2 = 235 um and gets 100 ps. The tree below it reaches the south-west corner over a similar
  distance, about 456 um from the pin in all to bank 0's registers, and gets 250 ps including the clock gate. With
  RVT clock cells the same route is about 440 ps, which is why the clock cells are SLVT (about 2% of the cells,
  inside the 28% SLVT limit).
- Skew is at most 80 ps. The register tree spans 2 x 30 = 60 ps, and the SRAM clock pins lie within 20 ps of its
  mean, inside that span, so the spread is about 60 ps with 20 ps in hand. The first split, 35 ps and 15 ps, is
  set again from the built tree in the clocking notes.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of the cell area, 1,050 um2 of the 10,500 um2 estimate.

- The SRAMs have 8 x 138 + 4 x 74 + 2 x 144 + 2 x 264 = 2,216 inputs besides their clocks. The wrapper ties the
  128 write-mask pins of the register files high, which leaves 2,088 timed inputs.
- At three delay cells of 0.27 x 0.27 um (0.073 um2) each, they take 2,088 x 3 x 0.073 = 457 um2, 4.4%.
- Scan shift hold takes about 3% more, about 315 um2.
- Together 7.4%, leaving about 280 um2 in hand. Should the SRAM inputs need five of the smallest delay cell
  (HB1xp67, 0.058 um2) each, their share would be 5.8% and the total 8.8%, still under the limit.

Size and R2T_DEPTH
~~~~~~~~~~~~~~~~~~

The estimate before synthesis is about 51,000 cells: ``r2t_scheduler`` 23,000 at 32 entries with its waiting
vector, ``seq_check`` and ``context_store`` 8,000, ``placement`` and ``staging`` 8,000, ``task_setup`` 4,000,
``ingress`` 3,000, ``task_lookup`` 3,000 and ``recovery`` 2,000.

``R2T_DEPTH`` moves the size most, and concurrent solicited bursts scale with it. Trial syntheses at 20, 24 and 28
entries cost about 490 cells an entry, and the workload lost throughput at every depth from 26 to 30 (996 to 998
beats per 1,000 cycles), because its 16 tasks want 32 bursts at once and each grant to a waiting task takes a
header slot. Throughput is a target of the specification and the cell count an estimate, so we keep 32 entries.
The run record R2T scheduler depth gives both trials.

===========================================  ==============================================
Figure                                       Value
===========================================  ==============================================
Cells at ``R2T_DEPTH`` = 32 (N)              52,500 synthesized, run ``rel6``
Depth nearest 50,000 cells                   27 (N - 5 x 490, about 50,050 cells)
Chosen ``R2T_DEPTH``                         32
SLVT share of placed cells                   13.90%, run ``rel7``
===========================================  ==============================================
