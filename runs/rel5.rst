Release run rel5
================

Run ``rel5`` is the release run of release 1.0. It is ``make signoff`` in a fresh clone of the release commit
1d10b52, with ``build/`` empty at the start, on the machine's 15 cores. The flow ran placement, the tree and
global route on 8 threads, the detailed routes on 8 (``ROUTE_THREADS``) and sign-off with ``-j 12``.

What changed since rel4
-----------------------

Run ``rel4`` signed off ``base`` in full (35 min) only to learn the clock slew miss at TT that the ECO stage
then repaired. ``make signoff`` now reads that slew from the flow's own extraction first (``make clock-screen``),
whose SPEF equalled sign-off's in rel4 but for the date and the divider character, and sends a variant with a
flop over 60 ps straight to the ECO stage on that SPEF. Sign-off then runs once, on the repaired variant
(``runs/eco.rst``).

The detailed routes were set back from 12 threads to 8 at the same commit, on the strength of ``rel2``'s 60 min
on 8 against ``rel4``'s 92 min on 12. This run shows that reading to be wrong (below).

Restart
-------

We stopped the first ``make signoff`` 2 min into placement, during global placement (``3_3_place_gp``), by
ending its process group, and started it again in the same clone. The second run took synthesis and floorplan
as they were (3 s each, ``Nothing to be done``), kept ``3_1_place_gp_skip_io.odb`` and ``3_2_place_iop.odb``,
and went on from global placement. ``build/stage_times.txt`` holds both runs' lines.

Why the ECO stage stays
-----------------------

The aim was a main flow that meets the clock slew at TT by itself, so that neither the ECO route nor a second
sign-off is needed. We ranked rel4's 1,466 clock drivers of flops by three figures: the slew at TT on
sign-off's parasitics of the routed ``base``, the slew at SS on the placement estimate of ``4_cts.odb``, and the
slew at SS on a global route made again in a session of its own on ``5_1_grt.odb``
(``estimate_parasitics -global_routing``). Drivers and their flops' worst slew, with each figure's rank:

================================================  =====  ================  ==============  ==============
Driver                                            Flops  Routed, TT        Placed, SS      Global, SS
================================================  =====  ================  ==============  ==============
``r2t_scheduler/waiting_bank[25].group_gate``     16     72.1 ps, 1st      70.1 ps, 1st    88.9 ps, 1st
``placement/fifo_entry[19].entry_gate`` copy 7    13     66.4 ps, 2nd      51.4 ps, 140th  55.9 ps, 104th
``r2t_scheduler/entry[5].static_gate`` copy 2     7      62.6 ps, 3rd      41.1 ps, 449th  41.0 ps, 537th
``r2t_scheduler/entry[8].static_gate`` copy 8     15     58.3 ps, 4th      60.6 ps, 21st   68.6 ps, 12th
================================================  =====  ================  ==============  ==============

The leaf net of ``entry[5]`` copy 2 reaches its 7 flops over 48 um of half-perimeter, and the detailed router
laid 100 um of wire for it (6 um on M2, 21 on M3, 24 on M4, 39 on M5 and 9 on M6), where the global route saw
none of that detour. A split before detailed routing that catches all four drivers would have to take every
driver down to the 537th on the global route's figure, about 130 um2 of gates against the 1.8 um2 left under
54% utilization after the flow. Splits by the placement or global route figure would therefore leave the ECO
stage in place, and we did not add them. What changed instead is that the miss is found on the flow's own
extraction and sign-off runs once.

Stage times
-----------

``make signoff`` writes the start and end of each stage to ``build/stage_times.txt``:

============================================  ============
Stage                                         Time
============================================  ============
Synthesis                                     4 min 33 s
Floorplan                                     1 min 57 s
Placement, after the restart                  10 min 22 s
Clock tree                                    7 min 15 s
Global route with repair                      40 min 30 s
Detailed route and fill, 8 threads            121 min 17 s
Finish and GDS                                7 min 29 s
Clock screen                                  59 s
ECO edit, route on 8 threads and GDS          81 min 46 s
Sign-off of ``base_eco``, ``-j 12``               48 min 53 s
Release bars beside it, ``-j 8``                48 min 39 s
Own checks                                    6 min 26 s
Hand-off views                                15 min 29 s
============================================  ============

The detailed route gave the same result as in ``rel4``. The final DEF, netlist and SPEF of ``base`` equal
rel4's byte for byte (the SPEF but for its date line). It took 121 min on 8 threads against 92 min on 12 in
``rel4``, at the same CPU time: 4 h 13 min against 4 h 4 min in the first pass, 4 h 42 min against 4 h 45 min in
the second, and 13 h 42 min against 14 h 37 min in all. The router's time on this machine therefore falls with
the thread count up to 12, and ``rel2``'s 60 min on 8 came from a faster host or a quieter one. We did not
record rel2's CPU time. Commit 938998b, after the release commit, sets ``ROUTE_THREADS`` back to 12. The
thread count changes no result, as rel2 (8 threads), rel4 (12) and rel5 (8) show.

The clock screen read the same miss as sign-off had in rel4::

   clock screen: 3 clock drivers over 60 ps at TT, 4 over 56 ps to split

and the ECO stage made the same edit on the flow's SPEF::

   ECO: cells added 14, resized 4, removed 0, clock drivers split 4, nets routed again 435

Its route took pin access 8 min and a detailed route of 57 min on 8 threads, whose passes went 2,531, 150, 65,
5, 3, 3 and 0 violations, as in rel2 and rel4.

A second stop
-------------

When the ECO stage ended, sign-off of ``base_eco`` and ``make release`` started without the specification's
lock beside the clone, and both printed ``N/A lock there is no ../shared/lock, so nothing was compared``. We
stopped both after a few seconds, removed their output, linked the lock beside the clone as in CI, and started
``make signoff`` again. It passed over every flow stage, the clock screen (``clock screen: base read before``)
and the ECO stage (``ECO: base_eco is up to date``) in 2 min 21 s and began sign-off of ``base_eco`` with the
lock compared. The stage lines of this restart are in ``build/stage_times.txt`` too.

Sign-off of base_eco
--------------------

Sign-off of ``base_eco`` gave::

   SIGNOFF PASS dataout_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of its 105 figures in ``report.json``, 104 equal ``rel4``'s ``base_eco`` to the last digit; the other is the RTL
simulation's run time (10.0 s against 9.6 s). ``--record`` wrote ``runs/signoff.csv`` with the committed values,
so the file did not change. The figures in the README's table therefore stand for ``rel5``:

============================================  ===========================
Figure                                        ``rel5``, ``base_eco``
============================================  ===========================
Setup, func and capture at SS                 +20.4 ps
Setup at TT and FF                            +262.8 and +348.5 ps
Setup in shift at SS                          +5,443.7 ps
Hold at SS, TT and FF                         +31.3, +18.4 and +5.9 ps
Worst slew, SS                                216.5 ps, no pin over 227 ps
Clock slew at TT                              55.9 ps, no flop over 60 ps
Port skew at SS, sign-off's clock skew        17.2 and 42.1 ps
Static IR drop, VDD and VSS                   2.84% and 2.27%
Power in the workload, TT                     121.6 mW, 98.8 mW of it the SRAMs
Utilization                                   53.99993%
Cells placed, wire length                     66,390, 1,017,448 um
Router violations, judged DRC markers         0, 0 in 114 of 570 windows
============================================  ===========================

The sign-off and the release bars ran side by side, so each took 49 min where sign-off alone took 35 in
``rel4``. ``make release`` (``signoff run --release`` on ``base_eco``) gave::

   SIGNOFF PASS dataout_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its record check matched all 20 figures of ``runs/signoff.csv``. ``runs/rel5_paths.txt`` holds the worst
paths and pins, cut by ``scripts/worst_paths.py`` from this sign-off's reports. They equal rel4's line for line.

Own checks, views and pictures
------------------------------

``make checks`` passed on ``base_eco`` with sign-off's parasitics, and its four logs (cell mix, clock report,
scan shift and unknowns after reset) equal rel4's but for paths and times: insertion delay 335.1 ps at SS and
236.1 ps at FF, skew 46.5 and 33.3 ps, register spread 24.0 and 17.7 ps, SRAM offset 18.6 and 14.6 ps, hold
buffers 4.32% of the cell area (6,512), SLVT cells 14.15%, the scan shift of all 16 chains and the unknowns
after reset.

``make views`` built every view, and each file (LEF, both netlists, the late and early Liberty views and the
six boundary SDCs) equals rel4's byte for byte. ``make views-compare`` ran after ``make signoff`` ended, one
corner at a time beside the other, and passed at both::

   views_compare SS: PASS, no port figure of the model is optimistic
   views_compare FF: PASS, no port figure of the model is optimistic

Whole run
---------

From the start of synthesis to the end of ``make views``, ``rel5`` took 5 h 52 min, with the two stops and with
the sign-off and the release bars side by side. The detailed routes on 8 threads took 3 h 11 min of it. With
them on 12 threads, at rel4's pace, and sign-off alone, the same run comes to about 4 h 55 min, against
``rel4``'s 5 h 27 min. That fits a working session of eight hours, but with little room on a slow day.

Unchecked
---------

- The DRC deck ran on about 180 of the die's 570 windows over two draws. The SRAM views are typical only.
- The ECO's hold buffers were timed at FF in shift only (``runs/eco.rst``).
- The Liberty views' margins are constants over each table, taken at the SDC's input drive and output loads.
- Sign-off of ``base`` was not run in ``rel5``; its clock slew comes from the flow's SPEF, which equals
  sign-off's only as far as rel4 showed.

``make pictures`` on rel5's ``base_eco`` drew ``runs/placed.png``, ``runs/clock_tree.png`` and
``runs/routed.png`` byte for byte as they were committed from rel4.

A second DRC draw
-----------------

Sign-off's DRC deck runs on 114 of the die's 570 windows, and ``--seed`` draws others. We ran
``signoff run --only drc --seed 2 -D variant=base_eco`` on rel4's ``base_eco``, whose DEF equals rel5's byte for
byte, on 7 threads while rel5's global route ran::

   PASS  drc          3 of 3 items passed, 1167 s
           note: 57343 markers lie in 16 rules that stock blocks break too, and are not judged

Matched by the box of the first layer that each window's GDS holds, 45 of its 114 windows were also in the first
draw, so the two draws judged about 180 distinct windows. The match by box is ours and not sign-off's, and
390 windows were judged by neither.
