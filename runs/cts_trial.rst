Clock tree trial on the placed database
=======================================

We ran the clock tree step once on a copy of an early placed database of the whole design (run ``base``,
``3_place.odb``, ``R2T_DEPTH`` 32), in a scratch work area with 4 threads, using ``flow/cts_pre.tcl`` and
``flow/cts_post.tcl`` as committed. The figures are placement estimates before timing repair, measured by
``scripts/clock_report.tcl``.

==========================  ==========  ==========  ========
Figure                      Slow (SS)   Fast (FF)   Limit
==========================  ==========  ==========  ========
Insertion from ``clk``      541 ps      359 ps      350 ps
Skew, flops and SRAM pins   110 ps      85 ps       80 ps
Flop spread around mean     +/-56 ps    +/-47 ps
SRAM clock pin offset       35 ps       24 ps       15 ps
==========================  ==========  ==========  ========

The hooks worked at this size. They took 18 SRAM clock pins off the net, built a trunk of four SLVT buffers
over 243 um, and the tree builder found and balanced 150 clock-gate nets. The post hook took about three
minutes.

Cause of the long insertion delay:

- Each SLVT buffer stage costs about 30 ps at SS, and the trunk alone took about 130 ps against the plan's
  100 ps.
- The clock gates get a five-level tree of their own before their branches start. To match them, the tree
  builder pads the ungated branches with about seven delay buffers (about 130 ps).
- Allowing only the BUFx12f and BUFx16f buffers cut the latest arrival from 529 to 473 ps and the skew from
  150 to 125 ps in OpenSTA's latency report on the same estimate.
- ``-no_insertion_delay`` made the skew worse (286 ps).
- The buffer that hangs each SRAM clock pin adds 30 to 60 ps, so only tree nets 15 to 107 um away give offsets
  within 15 ps.

Next: fewer levels above the clock gates (clone the gates nearer their registers and let them share the leaf
level), a wider trunk buffer only at the corner, and the clock wire estimate checked against M5 values. The
tree was not routed, and hold was not repaired, so the hold-buffer share is not known.
