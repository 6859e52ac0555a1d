R2T scheduler depth
===================

The requirements size the block mostly through ``R2T_DEPTH`` and allow 16 to 48 entries after trial synthesis.
We synthesized the whole design with the flow's settings (``make synth R2T_DEPTH=N FLOW_VARIANT=depthN``) at three
depths, on the RTL of commit c8ff788 with the S5 change of the next commit in the working tree. Cells are
counted by ``flow/cell_report.tcl`` on ``1_synth.odb``.

=============  =================  ==============  =============
``R2T_DEPTH``  ``r2t_scheduler``  Whole design    SLVT share
=============  =================  ==============  =============
20             16,718             47,117          23.3%
24             18,739             49,128          22.9%
28             20,636             50,913          22.7%
=============  =================  ==============  =============

An entry costs about 490 cells, so 26 entries would come nearest 50,000 cells (about 50,020).

We then ran the bench's workload at 26, 28, 30 and 32 entries (``signoff run ... --only bench`` on copies of
the tree with the top's default and the bench's entry count changed):

=============  ==============================  =========================
``R2T_DEPTH``  ``payload_beats_per_kcycle``    ``headers_per_kcycle``
=============  ==============================  =========================
26             996                             498
28             997                             498
30             998                             499
32             1000                            500
=============  ==============================  =========================

The workload keeps 16 tasks with MaxOutstandingR2T 2, so it wants 32 bursts at once. With fewer entries the
waiting tasks get their entries through grant operations, and each grant takes a header slot, which the
header stream fills completely at full rate. The specification's throughput is a locked goal, while the cell
count is an estimate, so we keep ``R2T_DEPTH`` at 32. The design is then about 2,800 cells (6%) over the
planned 50,000.

A workload with more tasks than entries loses header slots to grants at any depth. The bench's grant workload
(200 tasks, 64-byte PDUs) gets 970 writes and 485 headers in its worst 1,000 cycles at 32 entries, and 976 and 488
at 16 on a copy of the tree with the top's default changed. Over its window from 10% to 90% of the headers both
depths give 992 and 496.

Unchecked: the depth was not tried against other workloads.
