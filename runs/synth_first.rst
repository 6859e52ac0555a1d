Synthesis, scheduler depth and core size
========================================

The whole design was synthesized with the flow's settings (``make synth``: slow corner, empty adder map,
``-noabc`` with the flow's own ABC pass, LVT, RVT and SLVT, hierarchical so that cells keep their unit) at the
default ``R2T_DEPTH`` of 32. The RTL changed several times during these runs; the table is from the netlist of
the reference placement (run ``base``), counted by ``flow/cell_report.tcl`` on ``1_synth.odb``.

==================  ======  ======  ==========
Unit                Cells   Flops   Area (um2)
==================  ======  ======  ==========
``r2t_scheduler``   22,591  6,954   3,807.4
``placement``       12,010  4,083   1,990.0
``seq_check``       6,877   664     839.2
``context_store``   3,698   1,087   559.3
``staging``         2,555   1,105   436.3
``task_lookup``     2,046   512     292.6
``task_setup``      1,631   280     208.7
``ingress``         929     440     155.2
``recovery``        708     232     104.0
top                 19      1       1.6
Total               53,064  15,358  8,394.4
==================  ======  ======  ==========

The flop column includes the 150 clock gates. SLVT is 22.5% of the cells (limit 28%), LVT 33.3% and RVT
44.2%. Yosys took 2 minutes 19 seconds.

Scheduler depth
---------------

==============  ================  =============  ==========
``R2T_DEPTH``   Scheduler cells   Design cells   Area (um2)
==============  ================  =============  ==========
16              15,102            45,410         7,020.8
24              18,739            49,128         7,690.3
32              22,591            53,064         8,394.4
==============  ================  =============  ==========

An entry costs 465 cells between 16 and 24 and 492 between 24 and 32, against the plan's 550. (The scheduler
alone, on its first RTL with 8,802 flops at 32, cost 588 and 678.) The design comes nearest 50,000 cells at a
depth of 26, about 50,100 by these slopes, where 25 gives about 49,600. SLVT stays between 22% and 23% at
every depth. The record "R2T scheduler depth" adds 20 and 28 and the bench's throughput at each depth.

Core size
---------

``flow/floorplan.tcl`` sizes the core from the netlist at 32:

::

  Core sizing: cells 8394 um2 with 15208 flops to swap (+1109 um2), routed estimate 10929 um2, macros 17719 um2
  Core sizing: 53050.6 um2 at 54%, core 291.330 x 181.980 um, utilization of that core 54.0%

The plan assumed 12,900 flops and 10,500 um2 of routed cells, and a core of about 289 x 181 um. The staging
channel, which takes what is left of the south edge, is 28.1 um (plan 25.9 um, at least 22 um). Each of the 16
chains holds 950 or 951 flops.

Unchecked
---------

The depth was not changed, and 26 was not synthesized. The run at 32 is from RTL about 20 minutes older than
the runs at 16 and 24. Synthesis at the chosen depth, on the frozen RTL, fixes the outline.
