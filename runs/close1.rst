Second full pass: reset at gate level, state encoding and repair margins
=====================================================================

Run ``close1`` took the design from synthesis to GDS at commit 602d5cb on the frozen outline, with
``make signoff FLOW_VARIANT=close1 FLOW_ARGS=NUM_CORES=7``. That target ran sign-off in full in func, shift
and capture at SS, TT and FF, then the project's own scripts on sign-off's extracted parasitics. The verdict was
SIGNOFF FAIL. Every item that failed stands in ``signoff/pending``, or was a row of it under which nothing
failed any more. The worst path of each mode is in ``runs/close1_paths.txt`` and the layout in
``runs/routed.png``.

Changes since run full2
-----------------------

- The gate-level runs of ``test=reset`` and ``test=random,seed=1`` hung because the bench never reset the
  netlist. Sign-off starts those runs from random values, so ``clk`` could start high, and the bench's
  ``initial`` block then made it fall at time 0. The bench drove its inputs on that edge, and a one-cycle reset
  ended before the first rising edge (``SIGNOFF reset`` in the run's log showed ``rst_n`` high for the whole
  run). The bench now drives nothing at time 0. The RTL was never at fault, and no RTL changed.
- Yosys recoded the R2T scheduler's step state machine from three bits to five one-hot bits, and sign-off's RTL
  comparison then found no partner for it. ``flow/synth_canonicalize.tcl`` sets ``fsm_encoding`` to ``none``
  on every wire. The unmatched registers fell from 14 to 5, and the netlist from 53,064 to 52,526 cells.
- Repair now keeps margins of 25 ps for setup, 10 ps for hold and 20% for slew, for what extraction added to
  the global-route estimate in run full2.
- The clock trunk buffers are tied to the supplies, and the macro grid's stacks to M8 are two cuts tall. Both
  were committed after full2 and are seen here in a full run for the first time.

Results
-------

==========================  ==============================  ===============================
Figure                      ``full2``                       ``close1``
==========================  ==============================  ===============================
Setup, SS, func/capture     -23.8 ps, 4 endpoints           +6.9 ps
Setup, SS, shift            +5,442 ps                       +5,429.8 ps
Setup, TT / FF              +183.7 / +302.3 ps              +229.6 / +316.2 ps
Hold, SS / TT / FF          +6.5 / +4.4 / -2.8 ps           +23.4 / +13.0 / +2.1 ps
Slew over 227 ps, SS        107 pins, worst 425 ps          18 pins, worst 426 ps
Clock slew, TT              81.5 ps, 3 pins                 84.1 ps, 4 pins
DRC, sampled windows        72 markers in 3 rules           12 markers in 2 rules (V8)
Supply pins                 3 trunk buffers on no net       all connected
Static IR, VDD / VSS        not computed                    2.29% / 2.27%
Gate simulation             20 of 24 runs                   24 of 24 runs
RTL comparison              464 registers differ            464 registers differ
Power, workload             121.1 mW                        121.1 mW
Cells / cell area           64,673 / 10,997 um2             67,416 / 11,289 um2
Hold buffers                6,775, 6.29% of cell area       9,579, 8.66%
SLVT share                  15.67%                          15.24%
Utilization                 54.46% of the old core          54.55% of the frozen core
Insertion delay SS / FF     390.5 / 291.2 ps                353.0 / 260.7 ps
Skew SS / FF                98.7 / 85.3 ps                  76.0 / 65.7 ps
Register spread SS          50.6 ps                         47.7 ps
SRAM offset                 20.0 ps                         26.3 ps
==========================  ==============================  ===============================

Setup, hold, IR drop, grid, equivalence, LVS, bench, coverage, mutants, crossings, structure and port skew
passed. The global-route stage, with its repair, took 27 minutes and ended with no overflow, and detailed
routing ended with no violation after 51 minutes.
The scan flush passed on 16 chains of 15,202 flops, and no control output was unknown after reset.

Causes of what is left
----------------------

- Slew. The 18 pins over the limit are inputs of ingress repeaters whose nets cross the context banks. For
  ``ingress/wire28928/A`` the driver stands at x = 15.5 um and the load at x = 233.3 um, both at y = 2.2 um,
  with only macros between them, so repair put repeaters at the two ends alone. The global-route estimate did
  not show it, and the margin of 20% did not reach it.
- Clock slew. ``leaf_balance_buffer_92``, a ``BUFx6f``, drives 12 flops spread over 40 um, the farthest of them
  ``placement/command_ready``.
- DRC. Rows north of the staging pair begin at x = 199.92 um, inside the M9 strap at 198.46 to 200.06 um, and
  pdngen put single V8 cuts on that sliver of rail beside the bank 3 macro grid's arrays. The GDS shows them at
  x = 199.96 um, three beside each of three arrays. Commit 20bda65 removes them after pdngen.
- Insertion delay. The latest flops lie near the clock pin and pay the trunk to the core centre and back.
- Utilization. The hold margin of 10 ps added about 2,800 hold buffers over full2.

The RTL comparison's differing registers are all in the R2T scheduler's request stage. We compared the RTL
module with its synthesized module in a scratch Verilator bench (not in the repository), cell models taken
from the Liberty functions, with random inputs after reset: four seeds of 200,000 cycles and one of
2,000,000. Only ``grant_task`` differed, and only in the first 40 cycles, while it is not valid and holds its
random start value. That does not explain the check's result, which remains open.

An ECO that did not route
-------------------------

On a copy of the routed database we tried an ECO stage: the slews and slacks on OpenRCX's extraction (setup
+6.92 ps and 426.07 ps at ``ingress/wire28928/A``, as sign-off had them), buffers at the corners of a detour
north of the banks for the 31 loads over 90% of the slew limit, a ``BUFx12f`` for the balance buffer, and
removal of the nine V8 cuts. Detailed routing of the 2,555 changed nets reached 1.25 million violations and
38 GB at 40% of its first pass, both with the routed database's guides kept and with only the changed nets'
guides, and was stopped. We did not find why, and the stage is not in the flow.

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit 602d5cb with an empty ``HOME``, on 8 threads (run ``clean2``,
variant ``base``). It was started through global routing, held there while run close1 routed, since two
detailed routes at 30 GB each do not fit in memory together (one was killed for it), and then run again in the
same tree. It rebuilt the design to GDS, ran sign-off and the own scripts, and exited non-zero. Its sign-off
verdict, failing items and own figures equal those of close1 above (insertion 353.0 ps, skew 76.0 ps, hold
buffers 8.66%, utilization 54.55%). Its stale pending rows are those of commit 602d5cb.

Unchecked
---------

The V8 fix is seen on a floorplan only (variant ``pdncheck``). The DRC ran on 114 of 570 windows, as sign-off
does by default. ``runs/signoff.csv`` was not recorded.
