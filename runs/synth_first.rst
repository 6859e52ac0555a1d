First synthesis and core size
=============================

The first synthesis of the whole design ran with the flow's settings (``make synth``: slow corner, empty
adder map, ``-noabc`` with the flow's own ABC pass, LVT, RVT and SLVT, hierarchical so that cells keep their
unit) at the default ``R2T_DEPTH`` of 32. The RTL was the first complete set of units, and it kept changing in
the hours after. The table is from the netlist that the placement runs below used
(``flow/cell_report.tcl`` on ``1_synth.odb``).

==================  ======  ======  ==========
Unit                Cells   Flops   Area (um2)
==================  ======  ======  ==========
``r2t_scheduler``   26,019  8,802   4,540.2
``placement``       12,010  4,083   1,990.0
``seq_check``       4,878   661     609.1
``context_store``   3,698   1,087   559.3
``staging``         2,555   1,105   436.3
``task_lookup``     2,046   512     292.6
``task_setup``      1,735   280     219.8
``ingress``         929     440     155.2
``recovery``        708     232     104.0
top                 19      1       1.6
Total               54,597  17,203  8,908.3
==================  ======  ======  ==========

The flop count includes 150 clock gates. SLVT is 21.1% of the cells (limit 28%), LVT 35.4% and RVT 43.4%.
Yosys took 1 minute 41 seconds.

Per-entry cost of the scheduler
-------------------------------

The scheduler was synthesized alone at three depths, from the RTL of an hour earlier (its total at 32 was
28,652 cells then, against 26,019 in the table):

=============  =======  ==========
``R2T_DEPTH``  Cells    Area (um2)
=============  =======  ==========
16             19,242   2,993.6
32             28,652   4,733.4
48             39,499   6,667.1
=============  =======  ==========

An entry costs 588 cells between 16 and 32 and 678 between 32 and 48, against the plan's 550. At 32 the block
is about 4,600 cells over the planned 50,000. With the rest of the design at 28,578 cells, about 21,400 are
left for the scheduler, which gives a depth of 19 to 20. That figure rests on the older scheduler RTL and
must be measured again on the frozen RTL before the depth is set.

Core size
---------

``flow/floorplan.tcl`` sizes the core from this netlist:

::

  Core sizing: cells 8908 um2 with 17053 flops to swap (+1243 um2), routed estimate 11674 um2, macros 17719 um2
  Core sizing: 54431.4 um2 at 54%, core 295.110 x 184.410 um, utilization of that core 54.0%

The plan assumed 12,900 flops and 10,500 um2 of routed cells, and a core of about 289 x 181 um. The measured
17,053 flops make the core 2% wider and taller. The staging channel, which takes what is left of the south
edge, grows from 25.9 to 31.8 um. Each of the 16 chains holds 1,065 or 1,066 flops.

Unchecked
---------

The depth was not changed. Synthesis at the chosen depth, on the frozen RTL, fixes the outline.
