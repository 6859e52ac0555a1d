Integration notes
=================

``dataout_engine`` is hardened flat as one rectangular block with one clock, ``clk``, and a synchronous
active-low reset, ``rst_n``. These notes are for the chip team that places its four instances, one per 200GbE
port. What is seen at the ports is specified in the Data-Out engine interface, and the floorplan and budgets are
derived in the Data-Out engine design specification.

Measured figures come from variant ``base_eco`` of run ``rel7``, the routed run with its ECO (``runs/rel7.rst``).

Outline
-------

The block is a rectangle with its origin at the south-west corner of the die and a margin of 2.16 um from every
die edge to the core.

==================  ========================  ========================
Outline             Die (um)                  Core (um)
==================  ========================  ========================
``rel7``            298.35 x 186.30           294.03 x 181.98
==================  ========================  ========================

The die is 55,583 um2 at a width to height ratio of 1.601.

Pins
----

Pins are placed by ``flow/pins.tcl``. West and east pins alternate between M4 and M6, north pins between M5 and
M7, and each group is spread evenly over its span in the dictionary order of the port names (``rx_data[0]``,
``rx_data[1]``, and so on, then ``rx_data_last``, ``rx_data_ready``, ``rx_data_valid``), from south to north on
the west and east edges and from west to east on the north edge.

=====================  =======  ==========================================  ========================================
Ports                  Edge     Span                                        Neighbour
=====================  =======  ==========================================  ========================================
``rx_data``,           west     From 2 um above the context bank row        TCP receive engine, payload
``rx_data_*``                   upward, lowest on the edge
``rx_active``          west     One slot between payload and headers        TCP receive engine
``rx_hdr_*``           west     Above ``rx_active``, up to 2 um below the   TCP receive engine, headers
                                die's north edge
``setup_*``            north    From 1 um east of the hash ways to 1 um     SCSI command processor
                                west of the event queue
``rst_n``, ``scan_*``  north    Over the event queue                        Chip reset and test controller
``r2t_*``              north    From 1 um east of the event queue to 4 um   Transmit PDU builder
                                west of the north-east corner
``place_*``            east     From 2 um above the staging macros to 2 um  Buffer manager, the far neighbour
                                below the die's north edge
``clk``                north    2 um west of the north-east corner, on M7   Chip clock spine
=====================  =======  ==========================================  ========================================

The 431 ``rx_`` pins lie on the west edge above the context banks, whose top is at 86.16 um. An earlier pin plan
put ``rx_data`` beside the bank row, and its nets ran east over the banks, where no repeater can stand, and
broke the slew limit.

Pin positions of run ``rel7``:

==================  ==========================  ==========
Ports               Position (um)               Layers
==================  ==========================  ==========
``rx_data*``        y = 88.28 to 145.84         M4, M6
``rx_active``       y = 146.03                  M4
``rx_hdr_*``        y = 146.27 to 184.19        M4, M6
``setup_*``         x = 109.16 to 164.27        M5, M7
``rst_n``, scan     x = 165.80 to 194.90        M5, M7
``r2t_*``           x = 196.62 to 294.01        M5, M7
``place_*``         y = 51.13 to 184.14         M4, M6
``clk``             x = 296.34                  M7
==================  ==========================  ==========

Inside the block, signals are routed on M2 to M7, M1 and M2 carry the follow-pin rails, M8 holds supply straps
over the macros and M9 the supply mesh. The LEF abstract obstructs M1 to M7 over the whole outline and M8 only
under the M9 straps, where the via stacks land. The chip may therefore route over the block on M8 outside those
obstructions and on M9 between the supply pins. The block was signed off with no wire above M7, so a chip that
routes over it must time the block with those wires in its extraction.

Clock
-----

``clk`` enters at the north-east corner, where the chip's clock spine reaches the block, and the block's own
tree is balanced from that pin. The chip balances its tree to the pin, counting the block's insertion delay below
it:

===========================================  ===========  ===========
Insertion delay from the ``clk`` pin         SS           FF
===========================================  ===========  ===========
Latest sink, extracted                       348.4 ps     243.9 ps
Mean at the port registers, sign-off         295.1 ps     206.0 ps
===========================================  ===========  ===========

``scripts/clock_report.tcl`` measures the latest sink on sign-off's extracted parasitics, as a late arrival with
the SDC's 5% derate, against the specification's limit of 350 ps. The chip balances to the mean at the port
registers, which the port budgets count from. The figure includes the SRAM clock pins, whose loads come from the typical-only macro views (see Estimates).

Port budgets
------------

Every port is registered at the block edge, and every budget counts from the mean clock arrival at the block's
registers. A neighbour's input must arrive at the pin no later than the budget after that edge, and no earlier
than the edge itself. An output leaves the block so that the neighbour has the budget for its wire and its own
setup. The budgets come from the specification's locked limits and are set in ``constraints/dataout_engine.sdc``.

====================================  ===================  ===================  ========================
Ports                                 func and capture     shift                Driver and load
                                      (1,111 ps)           (10,000 ps)
====================================  ===================  ===================  ========================
``rx_*``, west                        500 ps               4,000 ps             ``BUFx2_ASAP7_75t_R``,
                                                                                5 fF
``setup_*``, north                    445 ps               4,000 ps             ``BUFx2_ASAP7_75t_R``,
                                                                                5 fF
``r2t_*``, north                      445 ps               4,000 ps             ``BUFx2_ASAP7_75t_R``,
                                                                                5 fF
``place_*``, east                     610 ps               4,000 ps             ``BUFx2_ASAP7_75t_R``,
                                                                                10 fF
``rst_n``, ``scan_en``, ``scan_in``,  445 ps (40%)         4,000 ps (40%)       ``BUFx2_ASAP7_75t_R``,
``scan_out``                                                                    5 fF
====================================  ===================  ===================  ========================

Each neighbour must meet the following.

- A neighbour's clock is balanced to the block's registers, so that its launch and capture edges line up with the
  mean arrival that the budgets count from.
- Every input is driven at least as strongly as a ``BUFx2_ASAP7_75t_R`` at the pin, and no output sees more than
  its load, wire included. A longer wire takes a repeater of the chip's own, whose delay counts in the budget.
- The buffer manager is the far neighbour on the east. Its wire and setup fit in 610 ps, and the block keeps the
  remaining 471 ps after 30 ps of uncertainty by placing its ``place_`` flops at the east edge.
- Hold is met by the block with no delay outside it, so a neighbour may launch at the edge itself.

The protocol that each neighbour keeps is listed under Preconditions on the neighbours in the Data-Out engine
interface.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and its supply pins are the vertical M9 straps of its mesh
(``flow/pdn.tcl``): 1.6 um wide, one ``VDD`` and one ``VSS`` strap in every 10.8 um, 5.4 um apart. In run
``rel7`` each net has 27 straps, ``VSS`` centred at x = 4.86 um and every 10.8 um after, ``VDD`` at x = 10.26 um
and every 10.8 um after, from y = 2.15 to 184.15 um. Inside the block, via stacks join the straps to the M1 and M2
follow-pin rails. Over the macros, horizontal M8 straps 1.6 um wide at the same 10.8 um pitch, 94 of ``VDD`` and
96 of ``VSS``, join the M9 straps to the M5 straps on the macros' M4 supply pins.

The straps stop at the core edge, 2.16 um inside the die. The chip's grid joins them from above, with vias along
each strap, or by continuing its own M9 straps onto them across the margin at the north and south edges. Every
strap is fed in sign-off's drop analysis, so the chip should reach all of them.

========================================  ======================================================
Power figure                              Value
========================================  ======================================================
Power in the workload, run ``rel7``       121.9 mW at TT in func, of which 98.9 mW is counted
                                          for the macros (estimate)
Macro power assumed, per macro            4 mW for ``fakeram_256x128`` and ``fakeram7_64x256``,
                                          2 mW for ``fakeram_256x64`` and ``fakeregfile_128x64``,
                                          52 mW for the 16 macros
Static IR drop, run ``rel7``              2.29% on ``VDD`` and 2.27% on ``VSS`` (estimate),
                                          worst on both at the event queue macro
                                          ``recovery/queue_low``, against 3% per rail
========================================  ======================================================

The workload is the bench's sustained run at one payload beat per cycle, and its activity is counted over 4,000
cycles in the middle of the window in which traffic is steady. The drop is computed with ideal supplies at the block's M9 straps. In the chip
the drops of the levels add, so the chip's own drop from its supply pads to these straps must be budgeted on top, within
the chip's limit.

Reset
-----

``rst_n`` is synchronous to ``clk`` and the block has no synchronizer on it, so the chip drives it from a flop on
the same clock, within the budget above. One rising edge of ``clk`` that samples it low is enough, and the clock
must run during reset. The Reset section of the Data-Out engine interface gives, in one table, what the reset does
at every port, during reset, the sweep of the memories that follows it, and afterwards.

Two outputs carry the reset to the neighbours that must take part in it:

- ``rx_active`` falls at the first edge that samples ``rst_n`` low, and the receive engine then restarts both
  channels at the first PDU whose header was not taken. It rises when the sweep ends.
- ``place_active`` falls at the same edge, and the buffer manager takes back all its credits. It rises with
  ``rx_active`` when the sweep ends, and the buffer manager then returns its initial credits.

The command processor sees ``setup_ready`` low through reset and the sweep, and treats every task that it had set
up as lost. A neighbour that is reset while the engine runs must keep its side of these handshakes across its
reset, or have the engine reset with it.

Scan
----

The flow swaps every flop for an ``SDFH`` scan flop and stitches 16 chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. ``flow/scan_stitch.tcl`` writes the order of every chain to ``scan_chains.txt`` with the placement
results of the run: a line ``chain i scan_in[i] scan_out[i] length`` for each chain, followed by its flops one a
line, from ``scan_in`` to ``scan_out``. In run ``rel7`` the chains held 15,205 flops, 950 in each of 11 chains and
951 in the other 5. The SRAM macros are not on the chains.

- ``SDFH`` has only the inverted output ``QN``, so every flop of a chain inverts the data it passes on. The test
  program takes each chain's polarity from the final netlist, where any inverter that the flow put on the way also
  counts. ``scripts/scan_shift_sim.py`` reads the chains that way and shifts a pattern through all of them.
- ``scan_en`` high selects shift at up to 100 MHz (10 ns) and also opens every clock gate. Capture runs at speed,
  1.111 ns, with ``scan_en`` low.
- Sign-off holds ``scan_en`` at 1 in shift and at 0 in func and capture, so no change of ``scan_en`` is timed
  there. The flow times it as an input at the functional period with no delay outside
  (``flow/scan_enable.tcl``), so that its tree is buffered and the shift paths get hold repair. In run ``rel7``
  the tree reaches 16,506 pins, 15,205 scan flops and 1,301 clock gates. The chip's test controller changes
  ``scan_en`` at the shift pace, within the 40% budget above.
- In the netlist, ``rst_n`` acts only while ``scan_en`` is low. While ``scan_en`` is high every flop takes its scan
  input, so ``rst_n`` has no effect. The RTL has no shift path, and in it ``rst_n`` acts whatever ``scan_en`` is.

Estimates
---------

The SRAMs are the kit's abstract macros, with typical-only Liberty views that carry a 10% derate in timing, and
LEF abstracts without their inner layout. These figures rest on them and are estimates:

- the power in the workload and the macros' share of it, and the static IR drop computed from that power;
- the insertion delay, as far as the SRAM clock pins count in it;
- every slack on a path into or out of a macro. The ports are registered, so no port budget rests on them;
- DRC and LVS inside the macros, which see only the abstracts.

Hand-off views
--------------

The hand-off of a routed run is its GDS, a LEF abstract, a timing model in Liberty at the slow and fast corners,
the final netlist, the extracted parasitics, the boundary SDC of the three modes at both corners, and the clock
arrival report of ``scripts/clock_report.tcl``, which lists every SRAM clock pin against the flops that capture
its read data. ``make views`` writes them, and the README lists the files.

Each corner has two Liberty views of func, a late one, ``dataout_engine_SS.lib``, and an early one,
``dataout_engine_SS_early.lib`` (and the same at FF). A chip timing run reads the late view for maximum delays and
the early view for minimum delays, in OpenSTA with ``read_liberty`` and ``read_liberty -min``. Both views hold the
same setup and hold arcs and differ only in the clock-to-output arcs.

- ``write_timing_model`` writes the model without the SDC's 5% derates, and a derate on the cell would reach only
  its clock-to-output arcs, never its setup and hold arcs. We therefore time every port of the routed block with
  the derates and every port of the model without them, and ``flow/views_margin.py`` adds the difference at each
  port to that port's arcs, with 1 ps more for the digits that the Liberty keeps.
- Setup and hold times grow by their port's margin in both views. The late view's clock-to-output arc grows to
  the block's latest output change, and the early view's arc drops below its earliest one. OpenSTA keeps only the
  last of two timing groups between the same pins, so the two arcs need two views.
- ``make views-compare`` reads both views back around a wrapper and fails where any port's figure is optimistic
  against the derated block, read as written and with the 5% derates applied to the block's cell. The margins are
  constants over each table, taken at the SDC's input drive and output loads. At other slews and loads the
  derates' share changes a little, which the constant does not follow.

The views of run ``rel7`` and their comparison are described in its run record.
