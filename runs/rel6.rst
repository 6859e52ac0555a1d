Run rel6
========

Run ``rel6`` lays out the three engine fixes at once. It is ``make signoff`` in a fresh clone of commit 4506caf,
with ``build/`` empty at the start, on the machine's 15 cores: placement, the tree and global route on 8 threads,
the detailed routes on 12 and sign-off with ``-j 12``.

What changed since rel5
-----------------------

- The expected DataSN is 17 bits, bit 16 in the spare context bit 255. After 65,536 PDUs of one sequence a PDU at
  E with DataSN 0 was accepted as if N were 0, and one with DataSN 65,535 was taken for a gap. ``+test=bursts``
  now sends both after a sequence of 65,536 PDUs.
- ``setup_abort_done`` waits until no free is in the R2T scheduler's request stage, so the abort's own free has
  released the task's entries first. A gap or SNACK step of the task taken just before the abort used to mark an
  entry that issue presented after the pulse. ``+test=abort`` sweeps the abort 1 to 14 edges behind a gap header
  and behind a SNACK.
- Every grant ends its entry reservation. A grant whose task was not live or was in its unsolicited phase sent no
  request, so its reservation, and one entry, was lost until reset. A sequence end that finds no entry of the
  task now also clears its waiting mark. ``+test=entries_full`` covers both.
- The workload figures count writes at ``place_valid`` over 26,214 cycles, and ``+test=workload`` adds the grant
  workload with 200 tasks for 32 entries. Power takes its activity from 4,000 cycles in the middle.
- The core is five sites wider, 294.030 x 181.980 um, the widest die inside the specification's die area.

Placement grew
--------------

Synthesis of the new RTL gave 52,500 cells and 8,351 um2, 190 cells and 30 um2 fewer than release 1.0's RTL
synthesized the same way in a scratch clone of fdc3c1c, whose core is five sites narrower. Placement grew it more than before. The scratch clone,
taken through placement on 2 threads beside the detailed route, shows why::

   fdc3c1c   [WARNING GPL-0999] Revert to iter:  687 overflow: 0.200 HPWL: 629077738
             [INFO RSZ-0038] Inserted 12 buffers in 7 nets.
   4506caf   [INFO GPL-1001] Global placement finished at iteration 725
             [INFO RSZ-0038] Inserted 941 buffers in 463 nets.

Release 1.0's global placement diverged near its end and went back to a snapshot at 20% overflow, which left the
cells closer together. This run's placement converged, with 6% more wire (732,485 um against 688,262 um after
detailed placement), and the repair before the tree buffered 463 nets. The growth lies in ``context_store``
(+93 um2), ingress (+53 um2) and the flow's port and repair buffers (+65 um2).

=======================================  ==================  ==================
Figure                                   fdc3c1c (scratch)   ``rel6``
=======================================  ==================  ==================
Synthesized cells, area                  52,690, 8,381 um2   52,500, 8,351 um2
Placed cells, area (taps included)       55,648, 9,784 um2   56,343, 9,959 um2
Cell area after global route                                 11,228 um2
Utilization after global route                               54.39%
=======================================  ==================  ==================

The die may grow no further, so the utilization limit of 54% is missed in this run (below). We did not change
the placement settings, since any change needs its own trial at placement and a full layout.

Stage times
-----------

============================================  ============
Stage                                         Time
============================================  ============
Synthesis                                     2 min 39 s
Floorplan                                     1 min 29 s
Placement                                     8 min 0 s
Clock tree                                    4 min 54 s
Global route with repair                      40 min 58 s
Detailed route and fill, 12 threads           57 min 2 s
Finish and GDS                                6 min 27 s
Clock screen                                  1 min 0 s
============================================  ============

The detailed route's passes went 31,483, 5,184, 4,401, 132, 4, 2, 2 and 0 violations, with a peak of 35.9 GB.

The clock screen found three drivers just over the limit, behind other gates than in rel5::

   ECO: clock slew 60.7 ps at TT behind placement/fifo_entry\[22\].entry_gate/gate_copy7 (ICGx4_ASAP7_75t_SL), split
   ECO: clock slew 60.1 ps at TT behind r2t_scheduler/entry\[10\].static_gate/gate (ICGx4_ASAP7_75t_SL), split
   ECO: clock slew 60.8 ps at TT behind r2t_scheduler/entry\[19\].static_gate/gate_copy7 (ICGx4_ASAP7_75t_SL), split
   ECO: 3 clock drivers over 60 ps at TT, 3 over 56 ps to split

and the ECO stage split the three gates on the flow's SPEF::

   ECO: cells added 15, resized 10, removed 0, clock drivers split 3, nets routed again 595

Its route took 47 min on 12 threads, with 0 violations at the end.

First ECO and its sign-off
--------------------------

Sign-off of ``base_eco`` passed 27 checks and failed one::

   FAIL  electrical   13 of 19 items passed, 676 s
           fail slew/func/SS: 4 pins over; worst ingress/place18806/A 0.3776 ns (at most 0.227), ingress/wire30683/Y 0.3744 ns (at most 0.227)
   SIGNOFF FAIL dataout_engine (not signed off): 27 passed; failed: electrical

The flow's ``base`` had eight scan enable pins of the FIFO entry gates between 227.3 and 230.8 ps at SS, and the
ECO's ``repair_design`` mended them with five buffers. It times a new net without wire (EST-0027), and with the
delay cells usable for hold repair it took ``HB1xp67_ASAP7_75t_L`` for ``ingress/wire30683`` and ``wire30684``.
After routing those two cells drove their nets at 374 and 362 ps. Commit fb6102c bars HB1xp67 and HB2xp67 from the
ECO's slew and setup repair and frees them again for its hold repair. We stopped ``make signoff`` before its own
checks, pulled fb6102c into the clone and ran ``make signoff ECO_VARIANT=base_eco2
SIGNOFF_ECO_OUT=build/signoff/dataout_engine_eco2``. It passed over every flow stage and the clock screen, and
the ECO stage made the same edit into ``base_eco2`` with ``BUFx2_ASAP7_75t_L`` in both places::

   ECO: cells added 15, resized 10, removed 0, clock drivers split 3, nets routed again 599

The other checks of ``base_eco`` passed, the gate-level runs with the longer workload among them (24 of 24, 27 min).

Second ECO and the driver swap
------------------------------

``base_eco2`` routed clean in 36 min and passed the four slew pins of ``base_eco``, but sign-off found three
others just over the limit at FF::

   FAIL  electrical   16 of 19 items passed, 337 s
           fail slew/func/FF: 3 pins over; worst placement/fifo_entry[31].entry_gate/gate_copy4/SE 0.2275 ns (at most 0.227), placement/fifo_entry[30].entry_gate/gate_copy3/SE 0.2273 ns (at most 0.227)

All three lie at the far end of one scan enable net of 60 SE pins, driven by ``wire30310`` (``BUFx24_ASAP7_75t_R``).
The ECO's own extraction had read them at 227.2 to 227.5 ps at SS. ``make eco-swap`` (commit dfa5011) swaps
that buffer for ``BUFx24_ASAP7_75t_SL``, which has the same footprint, so no wire changes, and runs the flow's
finishing steps and GDS into ``base_eco2_swap``::

   ECO: wire30310 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_SL

We stopped the sign-off of ``base_eco2`` once its electrical check had failed, and signed off ``base_eco2_swap``
by hand with ``--record``. Its own checks and views ran beside the end of that sign-off.

Sign-off of base_eco2_swap
--------------------------

::

   PASS  electrical   19 of 19 items passed, 294 s
   SIGNOFF PASS dataout_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================  ===========================  ===========================
Figure                                        ``rel5``, ``base_eco``       ``rel6``, ``base_eco2_swap``
============================================  ===========================  ===========================
Setup, func and capture at SS                 +20.4 ps                     +4.9 ps
Setup at TT and FF                            +262.8 and +348.5 ps         +256.8 and +345.4 ps
Setup in shift at SS                          +5,443.7 ps                  +5,505.0 ps
Hold at SS, TT and FF                         +31.3, +18.4 and +5.9 ps     +29.6, +19.1 and +6.4 ps
Worst slew, SS and FF                         216.5 ps at SS               216.3 and 225.7 ps
Clock slew at TT                              55.9 ps                      53.3 ps
Port skew at SS, sign-off's clock skew        17.2 and 42.1 ps             37.0 and 59.6 ps
Static IR drop, VDD and VSS                   2.84% and 2.27%              2.29% and 2.27%
Power in the workload, TT                     121.6 mW                     122.9 mW
Cells placed, cell area                       66,390, 10,993.5 um2         67,497, 11,230.2 um2
Wire length                                   1,017,448 um                 1,089,246 um
Router violations, judged DRC markers         0, 0 in 114 of 570 windows   0, 0 in 114 of 570 windows
============================================  ===========================  ===========================

The worst setup path at SS runs from ``r2t_scheduler/request_task[9]`` to ``search_entry_length[5]``
(``runs/rel6_paths.txt``). The power figure now comes from 4,000 cycles in the middle of the longer workload, so
it is not measured over the same window as rel5's. The gate-level runs passed 24 of 24 with the longer workload.

Own checks and views
--------------------

``make checks FLOW_VARIANT=base_eco2_swap`` on sign-off's parasitics failed two of its four scripts::

   clock_report slow: register_spread         40.6 ps  limit  30.0  FAIL  flops from their mean of 322.1 ps
   cell_mix: utilization_pct             54.39  limit <= 54.0  FAIL  cells, taps and macros over a core of 53507.6 um2

The insertion delay is 346.9 ps at SS against 350 ps and the skew 65.4 ps against 80 ps, so the register spread
misses only the plan's split of the skew. Hold buffers are 4.28% of the cell area (6,594) and SLVT cells 13.71%.
The scan shift through all 16 chains and the unknowns after reset passed. Both misses stand in
``signoff/pending``. ``make views`` passed, and ``make views-compare`` passed at both corners after the sign-off::

   views_compare SS: PASS, no port figure of the model is optimistic
   views_compare FF: PASS, no port figure of the model is optimistic

Stage times
~~~~~~~~~~~

============================================  ============
Stage                                         Time
============================================  ============
ECO stage into ``base_eco``, 12 threads       47 min 16 s
Sign-off of ``base_eco``, ``-j 12``           31 min 21 s
ECO stage into ``base_eco2``                  44 min 48 s
Driver swap, finish and GDS                   about 6 min
Sign-off of ``base_eco2_swap``                18 min 17 s
Own checks                                    4 min 8 s
Hand-off views                                10 min 6 s
============================================  ============

The ECO of ``base_eco2`` began while sign-off of ``base_eco`` ran, and checks and views ran beside the last
sign-off. From the start of synthesis to the end of the views, ``rel6`` took 4 h 35 min.

Unchecked
---------

Local CI (``.ci/run`` on a clean clone of f9616ed with an empty ``HOME``) passed, rc=0, in about 17 min.


- ``signoff run --release`` was not run. The release bars would fail on the rows of ``signoff/pending``.
- The DRC deck ran on 114 of the die's 570 windows.
- The sign-off of ``base_eco2`` was stopped after its electrical check, so its other checks were not seen. Those
  of ``base_eco``, which differs in two buffers, and of ``base_eco2_swap``, which differs in one cell's threshold
  voltage, all passed.
- The swap is a stage run by hand after ``make signoff``, with the driver named on the command line.
- The growth at placement was traced to the end of global placement only in this scratch comparison. We did not
  try to make placement stop at release 1.0's density again.
