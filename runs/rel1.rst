Fourth pass: full sign-off from a clean clone
=============================================

Run ``rel1`` is ``make signoff`` in a fresh clone of commit d441c98, with ``build/`` empty at the start. It took
2 h 28 min from synthesis to the sign-off verdict on the machine's 15 cores (the flow on 8 threads, sign-off
with ``-j 8``): detailed routing 70 min, global route with repair 30 min, sign-off 27 min. Sign-off gave
**SIGNOFF PASS** in func, shift and capture at SS, TT and FF. The project's own checks then failed on
insertion delay, skew, the plan's register spread and SRAM offset, and utilization. Every figure below is
from this run unless a column names another.

Causes and fixes
----------------

The classes that run ``close3`` failed at sign-off, each with the change that this run carries:

- Setup at SS, -19.6 ps in ``close3`` from ``placement/command_ready`` to
  ``placement/fifo_entry[30].entry_gate/gate/ENA``. The command FIFO's ready flag goes to S6 in the context
  store, S6's fire decision comes back as ``command_valid``, and the push and write-index decode then drive
  the enable of 32 entry clock gates, whose clock pins are early. The entry at the write index now takes the
  incoming command on every edge, pushed or not, so the gate enable depends on the write index alone. That
  entry is always free, since ``command_ready`` holds the count at 31 or below. All 12 bench runs pass at RTL
  with the change, and with the FIFO limit raised to 31, so that the entry at the write index can be the
  oldest, 9 of the 12 fail. The worst setup path at SS is now
  ``context_store/check_item[105]`` to ``seq_check/write_context[199]``, +18.1 ps.
- Slew, 16 pins over 227 ps at SS in ``close3``, worst 355 ps at ``context_store/wire25018/A``. Global
  placement put context read multiplexers (``AO22`` cells combining two banks' read data) over the context banks
  and in their channels, where the rows are cut. The detailed placer then moved them to the nearest rows,
  which for 20 of them lay 49 um east in the staging channel, and their outputs ran 190 um back to the
  multiplexer's second level without a repeater (``context_store/_3817_`` at 184.5, 8.5 um after global
  placement and 233.3, 8.4 um after detailed placement). ``flow/bank_row_cells.tcl`` now moves every movable
  cell whose centre lies in the context bank row to the first row above it before detailed placement: 1,691
  cells, 41.2 um on average, and the detailed placer's largest move fell to 25.9 um. No pin is over the limit at
  any corner now, and the worst is 220.4 ps at ``staging/bank[0].read_register[212]/SI``.
- Hold at FF, -1.1 ps in ``close3`` at one scan input. The flow's worst hold after global-route repair was
  +10.0 ps there, so extraction took 11.1 ps from it. The hold margin is now 14 ps, and the worst hold at FF is
  +0.2 ps, at ``context_store/s3_item[81]/D``.
- Equivalence and gate simulation of the final netlist. ``flow/scan_order.tcl`` moved each chain's last flop in
  ``close3``, and with it the input of a buffer that also fed functional loads. Each chain now keeps its last
  flop. Equivalence proves every register, output and macro input, and all 24 gate-level runs pass.
- RTL comparison. Every flop is kept in synthesis (commit 3d81f0d), and all registers, outputs and macro inputs
  compare equal to the RTL. Seven compare points, ``r2t_scheduler.decide_count`` among them, rest on 20,000
  random cycles rather than a proof. Sign-off passes the item and notes this.
- DRC and routing. The double-width trunk left 18 M5 rect-only markers and width markers on M4 to M7 in
  ``close3``. The trunk is at single width again, the route ended with no violation and the deck judged no
  marker, in the 114 of 570 windows that it ran on.

Results
-------

============================================  ===========================  ===========================
Figure                                        ``close3``                   ``rel1``
============================================  ===========================  ===========================
Setup, func and capture at SS                 -19.6 ps                     +18.1 ps
Setup at TT and FF                            +219.8 and +329.3 ps         +214.7 and +304.4 ps
Setup in shift at SS                          +5,418.9 ps                  +5,437.8 ps
Hold at SS, TT and FF                         +24.5, +10.0 and -1.1 ps     +29.1, +15.4 and +0.2 ps
Pins over the slew limit, SS / TT / FF        16 / 19 / 59                 0 / 0 / 0
Clock slew at TT                              51.2 ps                      50.2 ps
Port skew at SS                               39.6 ps                      38.7 ps
Router violations, judged DRC markers         18, 34                       0, 0
Equivalence with synthesis                    6 registers, 1 macro input   pass
Gate-level runs                               16 of 24                     24 of 24
RTL comparison                                469 registers, 2 inputs      pass
Static IR drop, VDD and VSS                   2.29% and 2.27%              2.85% and 2.27%
Power in the workload, TT                     124.1 mW                     123.3 mW
Insertion delay SS / FF                       398.4 / 295.0 ps             378.5 / 277.3 ps
Skew SS / FF                                  87.6 / 73.6 ps               87.6 / 75.5 ps
Register spread SS / FF                       47.2 / 37.7 ps               46.2 / 37.9 ps
SRAM offset SS / FF                           16.6 / 13.3 ps               12.4 / 20.1 ps
Hold buffers                                  not counted at the end       5,975, 5.41% of cell area
Utilization                                   54.52%                       54.51%
Cells placed, wire length                     65,080, 1.088 m              66,275, 1.003 m
Sign-off                                      FAIL, 6 failed, 3 open       SIGNOFF PASS
============================================  ===========================  ===========================

Slack, slew, IR, power and the sign-off figures are sign-off's. The clock figures are from
``scripts/clock_report.tcl`` on sign-off's extracted parasitics, as late arrivals with the SDC's 5% derate,
and the hold buffers and utilization from ``scripts/cell_mix.tcl``. ``close3``'s sign-off was read in part at
the end of the previous pass and is in ``runs/close3.rst``.

The flow's own figures after global-route repair were setup +27.7 ps and hold +13.7 ps (the repair stopped
with ``RSZ-0064`` just short of the 14 ps margin), so extraction took 9.6 ps of setup at SS and 13.5 ps of hold
at FF.

Hold buffers by what they feed (``make hold-report``)::

   hold_report: 5975 hold buffers, 609.8 um2, 5.41% of 11268.4 um2 of cells
   hold_report: scan       3740 buffers    381.7 um2
   hold_report: flop        677 buffers     69.1 um2
   hold_report: sram         24 buffers      2.4 um2
   hold_report: logic      1974 buffers    201.4 um2

The tree step's hold repair inserted 5,499 of them at the 14 ps margin and global-route repair 7 more. The
share stays well under the 10% limit. ``close3``'s final count was not taken, since its sign-off stopped
short of the own checks.

What still misses
-----------------

- Insertion delay, 378.5 ps at SS against 350 ps. The trunk is at single width again and the latest sink is
  20 ps earlier than in ``close3``, but the tree below the trunk still has five levels of ``BUFx16f`` and a
  leaf that drives up to 16 gate copies over 20 um. In ``close3`` the leaf stage alone took 58.6 ps at SS
  extracted against 44.4 ps on the placement's estimate, and the trunk 138.2 ps against 105.9 ps: the M6 and
  M7 wire values that the tree is built with are 20 to 30% optimistic against extraction, so the tree stage
  reads low. This is the third pass that misses (353.0, 398.4 and 378.5 ps).
- Skew, 87.6 ps at SS against 80 ps, from 290.9 to 378.5 ps. Sign-off's own ``clock_skew_ns`` figure for this
  run is 78.5 ps. Ours takes the late arrival with the 5% derate at every sink, which scales the spread by
  1.05, and counts the SRAM clock pins. We keep our measurement and list the miss. Staging's read registers,
  behind their gate copies, have a mean of 360 ps, and ``task_lookup``'s earliest flops arrive at 300 ps.
- Register spread, 46.2 ps at SS against the plan's 35 ps, and SRAM offset, 20.1 ps at FF against the plan's
  15 ps. The SRAM offset at SS is 12.4 ps and within it.
- Utilization, 54.51% of the frozen core against 54%. Cells, taps and macros are 29,141 um2 of the
  53,458 um2 core. The outline is frozen, so the 0.51 points must come from cells: the 1,974 hold buffers on
  logic and the 2,459 slew buffers of global-route repair are where we would look first.
- ``make bank-crossings`` still lists 42 nets that run more than 30 um across the bank row at global route, the
  20 longest of them in ``ingress`` (up to 79.2 um). None breaks the slew limit at sign-off.
- The static drop on ``VDD`` rose to 2.85%, at ``ingress/place18870`` (180.9, 86.7 um), just north of the bank
  row, where the cells moved out of the row now stand. It is within the 3% limit, with 0.15 points left.

Unchecked
---------

- The DRC deck ran on 114 of the die's 570 windows, as in every earlier run. Other windows were not drawn.
- The SRAM models are typical only, so the SRAM clock pins' loads, their read paths and their power are
  estimates at every corner.
- No ECO stage ran on this run: it closed without one.
