Clocking
========

``dataout_engine`` has one clock, ``clk``, which enters at a pin on M7 at the north-east corner of the
block. It runs at 1.111 ns in the functional and capture modes and at 10 ns in scan shift. The clock
reaches 15,205 flops in run ``rel7``, the clock gates in front of the gated registers, and 18 SRAM clock pins:
one on each of the eight context macros, the four hash ways and the two staging macros, and a read
and a write clock on each of the two event queue macros.

The tree is built by the flow's clock tree step with two hooks of our own, ``flow/cts_pre.tcl`` before
the tree builder and ``flow/cts_post.tcl`` after it. The routed tree is held to the specification's
limits on insertion delay and skew, and to two rules of the plan that the design review's clock
findings rest on:

===================================================  ==========  ===============
Figure                                               Limit       Source
===================================================  ==========  ===============
Insertion delay from the clock pin                   350 ps      Specification
Skew over all flops and SRAM clock pins              80 ps       Specification
Offset of any flop from the flops' mean arrival      30 ps       Plan
Offset of any SRAM clock pin from the flops' mean    20 ps       Plan
===================================================  ==========  ===============

The plan first split the skew as 35 ps of register spread and 15 ps of SRAM offset. The built tree
holds its flops closer than that and its SRAM pins a little farther: 24.8 ps of spread and 17.7 ps of
offset at SS in run ``rel4`` before its ECO, whose layout ``rel5`` repeated. We split the same 50 ps again as 30 ps and 20 ps. Two flops then lie at
most 60 ps apart, and a flop and an SRAM clock pin at most 50 ps, so the skew stays under 60 ps
against the specification's 80 ps, where the first split allowed 70 ps. The SRAM pins remain early
at FF (13.7 ps), which is the side on which the delay cells at the SRAM inputs close hold.

Tree as built
-------------

Before the tree
~~~~~~~~~~~~~~~

- Every SRAM clock pin on the clock port's net is taken off it. Left on, the tree builder would give
  the SRAMs a macro tree of their own and clock them well ahead of the flops that capture their read
  data.
- The clock wire estimate is set to the mean of M6 and M7 (about 12 ohm/um and 0.16 fF/um), where the
  tree's wires run, in place of the platform's clock value of 51 ohm/um.
- Each clock gate is cloned until every copy drives at most 16 flops within 30 um, and each copy is
  placed at the centre of its flops. Copies share the enable and test enable of their original, so
  the function is unchanged. All gates become SLVT ``ICGx4``. Left as synthesized, a gate drives up
  to 400 flops spread over 100 um, and the tree builder gave it a subtree of five levels and padded
  every ungated branch to match, far over the insertion delay limit (``runs/tree_trials.rst``).
- The trunk is a chain of SLVT ``BUFx16f`` buffers from the clock pin to the core centre: one at the
  pin and one every 120 um after it, on the straight line to the centre. Every sink moves to the last
  trunk net, ``clock_root``. The trunk nets get twice the usual spacing, and the trunk
  is ``dont_touch``, so that repair leaves it as placed.
- Copies of up to 24 flops within 30 um made the gate the slowest stage on the latest path, and
  copies within 20 um cost a third more gates and one more level of the gate tree than copies within
  30 um. We keep 16 flops within 30 um. Trunk nets of twice the width left rect-only markers on M5
  after detailed routing and are not kept. The trials are recorded in ``runs/tree_trials.rst``.
- The design's fanout limit is set to 8 for the tree builder, which splits its H-tree until no branch
  has more sinks than that limit, and without one allows 15.

The tree builder
~~~~~~~~~~~~~~~~

The tree builder is given ``clock_root`` alone (``CTS_ARGS``), so it builds no subtree below a clock
gate. It splits the sinks of ``clock_root`` into the flops and the clock gates and builds a tree for
each from the same root. The gates are clustered 16 to a leaf buffer within 40 um. Only SLVT
``BUFx12f`` and ``BUFx16f`` are used.

After the tree
~~~~~~~~~~~~~~

- The fanout limit is lifted again. OpenSTA has no command that removes it, so it is set to a
  million, which no net reaches.
- The tree builder starts each of its two trees with a root buffer beside the last trunk buffer. Both
  are taken out, and the trunk drives the trees' first branches itself, so every sink loses a stage.
- A flop behind a clock gate sees the gate's delay, about 35 ps at SS, which a flop on the register
  tree does not. Each leaf net of the register tree whose flops arrive more than 10 ps before the gated
  flops' mean therefore gets SLVT ``BUFx6f`` buffers between it and its flops, each driving at most 16
  flops within 20 um. A single buffer for a whole leaf, with its flops 40 um apart, broke the clock
  slew limit at TT in an earlier run.
- Each SRAM clock pin gets an SLVT ``BUFx6f`` of its own, placed beside the pin. The pin's 25 fF
  stays off the tree, so the flops on the net that takes the buffer keep their arrival.
- The buffer joins a net of the register tree that is reached from the trunk without a clock gate.
  A first try on the nearest such net shows the delay that the buffer and the pin add. Up to seven
  more nets are then tried, each the one whose arrival best makes up for the delay seen on the last
  try, and the try with the smallest offset from the flops' mean is kept. Both choices count 0.2 ps
  for each um between the buffer and the nearest cell on the net, because a long tap loads the net
  and the tree below it. The arrivals are the late ones of the slower corner with the placement's
  wire estimate, and only the net under trial is estimated again. The flow log gives one line per
  SRAM clock pin with its net, distance and offset.
- Each scan chain is ordered again by clock leaf (``flow/scan_order.tcl``), so that shift neighbours
  share a leaf net and their paths need no hold buffer. Chains keep their flops and their ends.
- The SDC is read again with ``clock_tree_built`` set. The port budgets count from the mean clock
  arrival at the registers, which exists only now. The flow has unset ``SDC_FILE`` by this step, so
  the hook reads the path from ``CTS_SDC_FILE``. ``flow/scan_enable.tcl`` then frees ``scan_en``
  again, as after the floorplan, so that shift paths get hold repair.
- Setup and hold are repaired at both corners, with margins of 25 ps for setup and 14 ps for hold and
  the HB delay cells allowed, and the design is legalized again. The margins cover what sign-off's
  extraction took from the flow's estimate after global-route repair in the runs of
  ``runs/close1.rst`` and ``runs/close3.rst``, with about 3 ps to spare.

Routing
~~~~~~~

The tree's nets are routed on M6 and M7 (``MIN_CLK_ROUTING_LAYER``). The flow stores the layer range in
the database at the floorplan, so the setting must be in place from that stage on. On M5 to M7, the
range of earlier runs, the vertical runs lay on M5 at 19 ohm/um, and extraction read the trunk and leaf stages
well slower than the M6 and M7 estimate (``runs/close3.rst``).

Settings
~~~~~~~~

The hooks need these lines in the flow configuration:

================================  ============================================================
Setting                           Value
================================  ============================================================
``PRE_CTS_TCL``                   ``flow/cts_pre.tcl``
``POST_CTS_TCL``                  ``flow/cts_post.tcl``
``SKIP_CTS_REPAIR_TIMING``        1, since repair runs in ``cts_post.tcl`` after the SDC
``CTS_SDC_FILE``                  the SDC
``CTS_ARGS``                      ``clock_root`` only, gate clustering, SLVT buffers only
``HOLD_SLACK_MARGIN``             14 ps
``MIN_CLK_ROUTING_LAYER``         M6
================================  ============================================================

Results
~~~~~~~

Variant ``base_eco`` of run ``rel7``, the routed tree after the ECO, on sign-off's extracted parasitics, late
arrivals with the SDC's derates:

================================  ==============  ==============  ==============
Figure                            SS              FF              Limit
================================  ==============  ==============  ==============
Insertion delay                   348.4 ps        243.9 ps        350 ps
Skew                              51.3 ps         37.9 ps         80 ps
Register spread                   28.9 ps         21.4 ps         30 ps
SRAM offset                       16.2 ps         14.8 ps         20 ps
Clock slew at the flops, TT       54.5 ps                         60 ps
================================  ==============  ==============  ==============

The flops arrive from 297.1 to 348.4 ps at SS around their mean of 319.5 ps, and the latest sets the register
spread. Sign-off passed the port skew (17.4 ps at SS) and gives a skew of 47.7 ps by its own measure. Before the
ECO the clock slew at TT was 61.2 ps behind one gate. The leaf nets of the gates route on M2 to M4 as signals,
and the detailed router lays some of them much longer than their half-perimeter, so enlarging the gates did not
serve (``runs/rel2.rst``). The ECO splits each gate whose flops see more than 56 ps at TT into two ``ICGx2`` over
half the flops each (``runs/eco.rst``, ``runs/rel7.rst``).

The SRAM clock pins arrive from 303.3 to 325.5 ps at SS, within 16.2 ps of the flops' mean. Against the flops
that capture their read data, the staging pins are up to 12.5 ps early and the event queue pins up to 4.9 ps
early. Their buffers sit beside the pins, while the flops' leaf nets route on M2 to M4 as signals and do not
follow the placement estimate by which the buffers' tree nets were chosen.

With the tree's nets on M5 to M7, as in earlier runs, the M6 and M7 wire values read low against extraction.
The trials of ``runs/tree_trials.rst`` therefore judge the tree at global route, whose estimate lies closer to
extraction.

Measurement
-----------

Scripts
~~~~~~~

Each script prints one line per figure with its limit and PASS or FAIL, and a last line with the
verdict. It exits non-zero on a miss, and also when it can't read its input or a section of its
report is empty.

================================  ==============================================================  =====================
Script                            Figures                                                         Limit
================================  ==============================================================  =====================
``scripts/clock_report.tcl``      The four clock figures above, at the slow and the fast corner   as above
``scripts/cell_mix.tcl``          Hold-buffer share of the cell area                              under 10%
                                  SLVT share of the cells                                         at most 28%
                                  Utilization, cells, taps and macros over the core               at most 54%
                                  Cells                                                           at most 100,000
``scripts/scan_shift_sim.py``     Flops off the scan chains, and a pattern shifted through
                                  every chain                                                     0, every bit right
``scripts/xcheck_sim.py``         Control outputs unknown after reset                             none
================================  ==============================================================  =====================

The two Tcl scripts run in ``openroad -exit -no_init`` and take their inputs from the environment:
``REPORT_ODB`` and ``REPORT_SDC``, and ``REPORT_SPEF_SLOW`` and ``REPORT_SPEF_FAST`` for extracted
parasitics. The Python scripts take the netlist as their argument, and ``--help`` lists the rest.

Clock arrivals
~~~~~~~~~~~~~~

``clock_report.tcl`` measures each corner in an openroad session of its own, with that corner's
Liberty only, so that no arrival mixes the two. The clock is propagated whatever the SDC says. Without
a SPEF it estimates the wires from the placement, with the clock wires at the M6 and M7 values that
the tree was built with, and says so. A SPEF must give parasitics for every pin on each sink's clock
path, since a net that it misses would count as a wire without delay. The arrival at a pin is the late arrival of the rising edge, with the SDC's
derates. Clock gates are not sinks, and the SRAM clock pins are found by their Liberty clock
attribute, so a pin that has lost its net fails the report.

The clock arrival report lists every SRAM clock pin against its capturing flops, which are the flops
that its read data reaches through logic. For each pin it gives the pin's arrival, the number of
capturing flops, their earliest, mean and latest arrival, and the pin's arrival less their mean.
With ``REPORT_ARRIVALS`` set it also writes every pin and capturing flop pair, with both arrivals and
the difference, to that file with the corner's name appended.

Cell mix
~~~~~~~~

``cell_mix.tcl`` counts every standard cell other than fill, decap and tap cells. Hold repair names
its buffers ``hold`` and a number, under the path of the module that they land in, and the
hold-buffer share is their area over the cell area. SLVT
cells are those whose master ends in ``_SL``. The outline is sized for 54% at RTL freeze, so the
routed database must not exceed it.

Scan shift
~~~~~~~~~~

``scan_shift_sim.py`` reads the chain order from the netlist itself. From each ``scan_in`` bit it
follows the net through buffers and inverters to exactly one scan flop's ``SI`` pin, and from that
flop's ``QN`` on, until it reaches a ``scan_out`` bit, which must be the bit of the chain's own index. A fork, a loop or
a dead end fails. Each scan
flop inverts, since the ASAP7 scan flops have only ``QN``, and so does each inverter on the way, so a
chain inverts when the count of both is odd. Every flop must lie on a chain. Given the chain report
that the flow writes with its placement results (``--chains``), the script also checks that each
chain holds the same flops in the same order.

The bench ``tb/scan_shift_tb.sv`` then holds ``scan_en`` high and shifts a random pattern into every
chain at the shift period of 10 ns, and checks each bit at ``scan_out`` once it has passed the whole
chain, 64 bits a chain by default. Unknown values count as wrong.

Unknowns after reset
~~~~~~~~~~~~~~~~~~~~

``xcheck_sim.py`` runs the bench ``tb/xcheck_tb.sv`` in Icarus from an unknown state: every flop and
SRAM word starts as X. ``rst_n`` is low for the specification's minimum of one cycle, and every
other input is held low. Every output whose name ends in ``ready``, ``valid``, ``active`` or
``done`` is sampled in each cycle from the first edge that samples ``rst_n`` low until 400 cycles
after reset ends, which covers the memory sweep. One unknown sample fails.

Both simulations take the standard cells from Liberty through Yosys, without delays, the clock
gates from the testbench's clock-gate model under each gate's name, and the SRAMs from the
testbench's models. Timing is not simulated, so the shift period only sets the pace of the bench.
