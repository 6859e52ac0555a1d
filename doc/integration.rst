Integration notes
=================

``dataout_engine`` is hardened flat as one rectangular block with a single clock, ``clk``, and a synchronous
active-low reset, ``rst_n``. These notes are for the chip team that places four instances, one per 200GbE port.
Port behaviour is specified in the Data-Out engine interface, and the block's floorplan and budgets in the
Data-Out engine design specification.

Placement in the chip
---------------------

- The clock pin is at the north-east corner, on M7, where the chip's clock spine reaches the block. The block's
  own tree is balanced from that pin, so the chip balances to the pin, and the insertion delay below it is the
  block's.
- Port sides follow the neighbours:

  =======================  ===========  ==========================================================
  Ports                    Side         Neighbour
  =======================  ===========  ==========================================================
  ``rx_hdr_``              upper west   TCP receive engine, headers
  ``rx_data_``             lower west   TCP receive engine, payload
  ``rx_active``            west         TCP receive engine
  ``setup_``               north-west   SCSI command processor
  ``rst_n``, scan          north        Chip reset and test controller
  ``r2t_``                 north-east   Transmit PDU builder
  ``place_``               east         Buffer manager, the far neighbour
  ``clk``                  north-east   Clock spine
  =======================  ===========  ==========================================================

- West and east pins are on M4 and M6, north pins on M5 and M7. Signal routing uses M1 to M7, and M8 and M9 hold
  the power mesh, whose M9 straps are the supply pins.
- The port budgets outside the block are those of the specification: 500 ps on the west, 445 ps on the north,
  610 ps on the east, and 40% of the period for reset and scan. They count from the mean clock arrival at the
  block's port registers.

Obligations of the neighbours
-----------------------------

The interface lists every precondition. These are the ones that shape the neighbours' own design.

- The receive engine restarts when ``rx_active`` falls. It drops the payload of every header that the engine had
  taken and starts both channels again at the first PDU whose header was not taken, from that header and that
  PDU's first payload beat. It presents headers and payload independently, never making one channel wait for the
  other.
- The buffer manager gives credits only while ``place_active`` is high. It returns its initial credits (at most
  255) when ``place_active`` rises, one credit for each write afterwards, and takes all its credits back when
  ``place_active`` falls. Its initial credits must cover its own return latency plus three cycles to sustain one
  write per cycle.
- The command processor waits for ``setup_abort_done`` for an aborted task, or for the write with ``place_last``
  for a completed one, before it reuses the task slot or its buffer. It gives each reuse of a slot a new tag, sends
  a task's setup before any of its Data-Out reaches the receive engine's output, and treats every task as lost
  after a reset of the engine. Its task timer recovers a lost sequence tail with an R2T SNACK or an abort.
- A neighbour that is reset while the engine runs must either keep its side of the protocol across its reset or
  have the engine reset with it.

Scan
----

The netlist has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, each of about one sixteenth of the flops. Every
stage inverts, because the ASAP7 scan flops have only QN. ``scan_en`` high selects shift, at up to 100 MHz, and also
opens every clock gate. Capture runs at speed with ``scan_en`` low. The flow writes the order of each chain beside
its placement results. The SRAM macros are not on the chains.

Power and IR drop
-----------------

The block takes 3% of the supply per rail as its static IR drop, the specification's limit, measured from its M9
supply pins. In the chip the drops of the levels add, so the chip level must budget its own drop from the pads to
the block's pins on top of this 3%. The block's power at the workload is reported with its sign-off run.

Hand-off views
--------------

The Makefile builds the hand-off views into ``build/handoff/``:

====================  ===================================================================
View                  Use
====================  ===================================================================
GDS                   Layout for the chip assembly
LEF                   Abstract: size, pins and obstructions
Liberty               Timing abstract at the slow and fast corners
Netlist               Final Verilog netlist, scan included
SPEF                  Extracted parasitics of the routed block
SDC                   Constraints of the three modes (func, shift, capture)
====================  ===================================================================

A clock arrival report lists every SRAM clock pin against the flops that capture its read data. Figures that rest
on the abstract SRAM models, which have typical timing only, are estimates.
