Run rel7
========

Run ``rel7`` lays out the engine of ``rel6`` again with global placement stopped earlier. It is ``make signoff``
in a fresh clone of commit 88f14ff, with ``build/`` empty at the start, on the machine's 15 cores: placement,
the tree and global route on 8 threads, the detailed routes on 12 and sign-off with ``-j 12``. Commit 38b38ee,
which changes only the bench, its notes and the documents, was pulled into the clone during the detailed route,
so sign-off ran the present bench.

What changed since rel6
-----------------------

- Global placement stops at 18% overflow (``GLOBAL_PLACEMENT_ARGS``), just after its second timing-driven repair.
- The ECO route ends with a driver swap. Every driver of a pin over the slew limit less 2 ps on the route's own
  extraction takes its SLVT twin, with no wire change (``runs/eco.rst``). ``make eco-swap`` is gone.
- The bench sweeps a resend behind a gap header with 8 R2Ts outstanding, and ends a solicited and an unsolicited
  sequence of exactly 65,536 PDUs on DataSN 65,535. The reference model lets a gap reissue an R2T made after its
  header within 20 edges of it.

The RTL, the constraints and the floorplan are those of ``rel6``.

Placement
---------

In ``rel6`` global placement ran to its default 10% overflow, and the cells spread after its second
timing-driven repair, at 19% overflow. The repair before the tree then found 481 slew violations and buffered
463 nets. Release 1.0's placement had stopped near the point of that repair, because it diverged and went back
to a snapshot.

We tried three settings on ``rel6``'s synthesis and floorplan, each taken through ``make place`` in a scratch
clone of 71b50a4 as a variant of its own:

=========================  ==========  ========  ==========  ===============  ===========  =========  ===========
Setting                    Stops at    Overflow  HPWL, um    Slew violations  Buffers in   WNS at     Placed area
                           iteration                         before the tree  nets         placement  um2
=========================  ==========  ========  ==========  ===============  ===========  =========  ===========
Default (``rel6``)         725         0.099     710,113     481              941 in 463   -7.0 ps    27,833
``-overflow 0.2``          676         0.198     620,800     782              1,704 in 751 -6.1 ps    27,874
``PLACE_DENSITY`` 0.56     739         0.099     684,847     445              905 in 442   +41.6 ps   27,809
``-overflow 0.18``         687         0.180     636,001     12               14 in 10     +61.9 ps   27,622
=========================  ==========  ========  ==========  ===============  ===========  =========  ===========

At 20% overflow placement stops before the second timing-driven repair, whose buffers suit the final
placement, so the repair before the tree has more to do. At 18% it stops eight iterations after that repair,
and the repair before the tree has almost nothing left, as in release 1.0 (12 buffers in 7 nets, +77.3 ps).
The higher density converges to 10% as before and spreads the cells less, but keeps most of the buffering. We
took 18%. ``rel7``'s own placement gave the trial's figures to the last digit.

Stage times
-----------

============================================  ============
Stage                                         Time
============================================  ============
Synthesis                                     2 min 26 s
Floorplan                                     1 min 29 s
Placement                                     7 min 47 s
Clock tree                                    5 min 3 s
Global route with repair                      33 min 12 s
Detailed route and fill, 12 threads           47 min 15 s
Finish and GDS                                5 min 28 s
Clock screen                                  36 s
============================================  ============

Global route found no overflow, and its repair inserted 2,717 slew buffers in 982 nets, against 2,800 in 1,007
in ``rel6``. The detailed route's passes went 30,900, 5,603, 4,350, 173, 13, 2, 2 and 0 violations, with a peak
of 34.9 GB. After global route the cells took 53.96% of the core, against 54.39% in ``rel6``.

The clock screen found one driver over the limit::

   ECO: clock slew 61.2 ps at TT behind r2t_scheduler/entry\[23\].static_gate/gate_copy5 (ICGx4_ASAP7_75t_SL), split
   ECO: 1 clock drivers over 60 ps at TT, 1 over 56 ps to split

and the ECO stage split that gate on the flow's SPEF into ``base_eco``::

   ECO: cells added 7, resized 5, removed 0, clock drivers split 1, nets routed again 271

Its route took 30 min 29 s for the whole stage on 12 threads, with 0 violations at the end. The route's own
extraction then read no pin over the slew limit less 2 ps, so no driver was swapped::

   ECO: after, platform extraction, setup worst slack 6.96 ps
   ECO: after, platform extraction, hold worst slack 5.77 ps
   ECO: after, platform extraction, max slew violations 0
   ECO: drivers swapped 0, for pins over 225.0 ps

Sign-off of base_eco
--------------------

::

   PASS  electrical   19 of 19 items passed, 303 s
   PASS  gatesim      24 of 24 items passed, 1166 s
   SIGNOFF PASS dataout_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================  ===========================  ===========================
Figure                                        ``rel6``, ``base_eco2_swap`` ``rel7``, ``base_eco``
============================================  ===========================  ===========================
Setup, func and capture at SS                 +4.9 ps                      +7.0 ps
Setup at TT and FF                            +256.8 and +345.4 ps         +280.4 and +345.8 ps
Setup in shift at SS                          +5,505.0 ps                  +5,491.3 ps
Hold at SS, TT and FF                         +29.6, +19.1 and +6.4 ps     +29.3, +18.6 and +5.8 ps
Worst slew, SS and FF                         216.3 and 225.7 ps           214.8 and 207.9 ps
Clock slew at TT                              53.3 ps                      54.5 ps
Port skew at SS, sign-off's clock skew        37.0 and 59.6 ps             17.4 and 47.7 ps
Static IR drop, VDD and VSS                   2.29% and 2.27%              2.29% and 2.27%
Power in the workload, TT                     122.9 mW                     121.9 mW
Cells placed, cell area                       67,497, 11,230.2 um2         66,492, 11,001.3 um2
Utilization                                   54.39%                       53.96%
Wire length                                   1,089,246 um                 1,043,047 um
Router violations, judged DRC markers         0, 0 in 114 of 570 windows   0, 0 in 114 of 570 windows
============================================  ===========================  ===========================

The worst setup path at SS runs from ``seq_check/source_select[1]``, the S5 context choice, through a buffer of
33 loads to ``seq_check/write_context[186]`` (``runs/rel7_paths.txt``). The earlier placement gave +61.9 ps at
placement against -7.0 ps, but the margin at sign-off grew by 2.1 ps only: the flow repairs setup to its margins
of 25 ps before global route and 5 ps in the ECO, and the ECO's edit session read -13.8 ps on the flow's SPEF in
both runs. The gate-level runs passed 24 of 24 with the bench of 38b38ee, whose longest run, ``+test=bursts``,
now has 316,689 cycles.

Own checks
----------

``make checks FLOW_VARIANT=base_eco`` on sign-off's parasitics passed all four scripts::

   clock_report slow: insertion_delay        348.4 ps  limit 350.0  PASS  latest arrival, from the clock edge at the pin
   clock_report slow: skew                    51.3 ps  limit  80.0  PASS  flops and SRAM clock pins, 297.1 to 348.4 ps
   clock_report slow: register_spread         28.9 ps  limit  30.0  PASS  flops from their mean of 319.5 ps
   clock_report slow: sram_offset             16.2 ps  limit  20.0  PASS  SRAM clock pins from the flops' mean
   cell_mix: utilization_pct             53.96  limit <= 54.0  PASS  cells, taps and macros over a core of 53507.6 um2
   checks: PASS

Hold buffers are 4.40% of the cell area (6,639) and SLVT cells 13.90%. The scan shift through all 16 chains and
the unknowns after reset passed. The utilization and register spread rows left ``signoff/pending``. The
insertion delay is 1.6 ps under its limit at SS.

Views
-----

``make views`` ran inside ``make signoff`` on sign-off's parasitics and passed. ``make views-compare``, run after
it on the same parasitics, passed at both corners::

   views_compare SS: PASS, no port figure of the model is optimistic
   views_compare FF: PASS, no port figure of the model is optimistic

Release bars
------------

``make release`` on ``base_eco``, in the same clone pulled to 102cdd2, passed in 22 min::

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS dataout_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command does not judge the project's own row in ``signoff/pending``, so ``throughput_grants``
remains a miss of the specification's throughput while tasks wait for R2T entries.

Stage times
~~~~~~~~~~~

============================================  ============
Stage                                         Time
============================================  ============
ECO stage into ``base_eco``, 12 threads       30 min 29 s
Sign-off of ``base_eco``, ``-j 12``           19 min 57 s
Own checks                                    3 min 38 s
Hand-off views                                8 min 27 s
============================================  ============

From the start of synthesis to the end of the views, ``rel7`` took 2 h 46 min, against 4 h 35 min for ``rel6``
with its two ECO rounds, the swap and three sign-offs.

Unchecked
---------

Local CI (``.ci/run`` on a clean clone of adae1f0 with an empty ``HOME``) passed, rc=0, in 11 min 8 s. The
commits after it change documents only.


- The DRC deck ran on 114 of the die's 570 windows.
- The driver swap did not act in this run, so it has been seen to work only on ``rel6``'s ``base_eco2`` outside
  the stage.
- The setting of 18% overflow rests on where the second timing-driven repair of global placement falls for this
  netlist, at 19%. A netlist whose repair falls below 18% would stop before it, as the trial at 20% did.
- The placement trials ran in a scratch clone at 71b50a4, from ``rel6``'s synthesis and floorplan, which equal
  ``rel7``'s, since neither changed between the two commits.
