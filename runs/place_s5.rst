Placement with the S5 selects registered early
==============================================

Run ``base`` placed the first complete RTL and missed setup at SS in func by 106 ps. The 100 worst endpoints
were all ``seq_check/write_context``, on one path:

::

  context_store/check_task[4] (S4 register)  ->  XOR2 task compare with the S6/S7 bypass task
  -> AND4 match -> buffers (fanout 12, then 18) -> bypass select -> offset add and compares
  -> new-context select -> seq_check/write_context[197]          arrival 1163.2, required 1056.8, slack -106.4

The task compare and its fan-out took the first 300 ps. We register the bypass selects at the S4 to S5 edge
from the task that S4 takes (``check_next_task``), and run the tag, offset, DataSN and length compares and the
remaining-length arithmetic on all three candidate contexts in parallel, so that the select comes last. On the
synthesized netlist the worst path into ``seq_check`` fell from 917.8 to 735.1 ps. The twelve bench runs give
the same output cycle for cycle.

Run ``place_s5`` (``make place FLOW_VARIANT=place_s5``, commit 3fb0748 with the flow of a7f1027, which also moves
the port flops to their pins after global placement and buffers ``scan_en``) then placed the design:

::

  worst slack max 12.6
  tns max 0.0
  worst slack min -14.0
  setup violations: 0
  hold violations: 970
  Design area 28035 um^2 53% utilization.

=====================================  ==========  ============
Figure (SS, func, ideal clock)         ``base``    ``place_s5``
=====================================  ==========  ============
Setup WNS (ps)                         -106.4      +12.6
Setup TNS (ps)                         -5,868.6    0.0
Setup endpoints failing                101         0
Hold WNS before the tree (ps)          -14.4       -14.0
Synthesized cells                      55,900      53,064
Placed cells without taps              not read    49,536
SLVT share of placed cells             not read    15.0%
Utilization (cells, taps and macros)   52%         52.9%
=====================================  ==========  ============

The paths that the plan budgets, at placement:

==========================================================  ==========
Path                                                        Slack (ps)
==========================================================  ==========
S5 (now from ``task_setup/packet`` into ``write_context``)  +12.6
Hash read and way compare (to ``rx_hdr_ready``)             +19.9
Rotator and merge into ``place_data``                       +211.1
Farthest context bank (bank 0) read into S4                 +649.6
==========================================================  ==========

``scripts/check_floorplan.tcl`` passed on the placed database: core 291.3 x 182.0 um (1.601), 16 macros in R0 or
MY, none within 15 um of the west edge, every pin on its side, port flops within 6.7 um of their pins, 16 chains
of 950 or 951 flops.

Unchecked: hold (before the tree the SRAM inputs miss by 14 ps, as the plan expects), the fast corner, the
shift and capture modes, and everything after placement. The worst S5 path now starts at the new-task
parameters that ``task_setup`` holds, so a setup operation in S5 is the next path to watch.

``runs/place_s5_report.txt`` is an excerpt of the reports that ``make place`` wrote for this run, from
``flow/placed_report.tcl``, ``scripts/check_floorplan.tcl`` and ``flow/cell_report.tcl``.

The floorplan check was also run on this run's ``2_floorplan.odb``, where no standard cell is placed yet and no
chain is stitched, and failed as it must:

::

  FAIL  every instance is placed (53057 unplaced)
  FAIL  port flops within 25 um of their pins (1118 of 1183 beyond, worst 478.8 um: ...)
  FAIL  every chain runs from scan_in to scan_out (broken: 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15)
  FAIL  chains hold every scan flop (0 of 15208)
  FLOORPLAN CHECK FAILED: 4
