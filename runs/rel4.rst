Release run rel4
================

Run ``rel4`` is the release run of release 1.0. It is ``make signoff`` in a fresh clone of commit 9151348, with
``build/`` empty at the start, on the machine's 15 cores. The flow ran placement, the tree and global route on 8
threads, both detailed routes on 12 (``ROUTE_THREADS``, ``ECO_ROUTE_THREADS``) and sign-off with ``-j 12``.
We brought the clone forward twice while it ran, to commit 5527d0f during the ECO stage's route and to the
release commit 7de9a37 before the checks began. The commits in between change the view, picture and worst-path
scripts and documents only, which no stage before ``make checks`` reads, so the checks, views and pictures are
those of the release commit.

Stage times
-----------

``make signoff`` writes the start and end of each stage to ``build/stage_times.txt``:

==========================================  ==========
Stage                                       Time
==========================================  ==========
Synthesis                                   4 min 26 s
Floorplan                                   2 min 15 s
Placement                                   12 min 11 s
Clock tree                                  7 min 1 s
Global route with repair                    42 min 46 s
Detailed route and fill, 12 threads         91 min 41 s
Finish and GDS                              8 min 18 s
Sign-off of ``base``                        35 min 4 s
==========================================  ==========

The detailed route took longer on 12 threads than ``rel2``'s 60 min on 8, and gave the same result to the last
digit of sign-off's figures (below), so the thread count did not change the route here. The router reported 1 h 24 min and a peak of
34.5 GB.

The base flow
-------------

Sign-off of ``base`` failed only ``clocks``, as in ``rel2`` and ``rel3``, with the same figures::

   fail slew/func/TT: 72.084 ps (at most 60), r2t_scheduler/waiting_bank[25].bits[17]$_DFF_P_/CLK; 15 of 15204 pins over

Setup was +20.52 ps at SS, hold +6.03 ps at FF, and the wire length 1,017,408.6 um with 912,844 vias. The own
checks on ``base`` with its sign-off parasitics gave 335.4 ps of insertion delay, 24.8 ps of register spread and
17.7 ps of SRAM offset at SS, and 54.00% utilization, as in ``rel2``.

The main flow's tree leaves this clock slew miss at TT, behind gate copies whose leaf nets route on M2 to M4.
``make signoff`` therefore depends on the ECO stage (``runs/eco.rst``), which read ``before setup worst slack
20.52 ps`` and ``before hold worst slack 6.03 ps`` and made the same edit as in ``rel2``::

   ECO: cells added 14, resized 4, removed 0, clock drivers split 4, nets routed again 435

==========================================  ==========
Stage after sign-off of ``base``            Time
==========================================  ==========
ECO edit, route on 12 threads and GDS       64 min 14 s
Sign-off of ``base_eco``                    34 min 31 s
Own checks                                  7 min 49 s
Hand-off views                              17 min 24 s
Release bars, beside checks and views       46 min 50 s
==========================================  ==========

The ECO route was one round without a ``DRT-1231`` stop: pin access 7 min and a detailed route of 39 min, whose
first pass took 18 min and ended at 2,122 violations, the second 16 min, and five short passes to 0. Its memory
peaked at 33.6 GB.

Sign-off of base_eco
--------------------

Sign-off of ``base_eco`` gave SIGNOFF PASS with 28 checks passed and none pending. Its recorded figures equal
those of ``rel2``'s ``base_eco`` to the last digit, so ``runs/signoff.csv`` did not change:

============================================  ===========================
Figure                                        ``rel4``, ``base_eco``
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

The worst paths and pins, cut by ``scripts/worst_paths.py`` from sign-off's own
reports: the worst setup path at SS in func and capture (+20.4 ps, 22 cells from start to end) and in shift
(+5,443.7 ps), the worst hold path at FF in every mode (+5.9 ps) and at SS in func (+31.3 ps), the worst clock
slew pin at TT (55.9 ps at ``r2t_scheduler/waiting_bank[5].bits[16]``, x 55.8 um, y 121.8 um) and the worst slew
pins at SS and FF. Cut from ``rel5``'s reports, the same excerpts came out line for line, and they are kept as
``runs/rel5_paths.txt``.

Own checks and views
--------------------

``make checks`` passed on ``base_eco`` with sign-off's parasitics: insertion delay 335.1 ps at SS and 236.1 ps
at FF, skew 46.5 and 33.3 ps, register spread 24.0 and 17.7 ps, SRAM offset 18.6 and 14.6 ps, hold buffers
4.32% of the cell area (6,512), SLVT cells 14.15%, utilization 54.00% (53.99993% in sign-off), the scan shift of
all 16 chains and the unknowns after reset.

``make views`` built every view, and ``make views-compare`` passed at both corners (``runs/views.rst``):

- Each mode's boundary SDC gives the mode SDC's port slacks to 0.0 ps in func, shift and capture at SS and FF,
  and every session clocked all 15,220 register clock pins.
- No port figure of the late and early Liberty views is optimistic against the derated block. As read, each
  figure lies 1.0 ps on the safe side of the block's. With the 5% derates on the block's cell as well, the
  least margin of any port is 13.9 to 21.6 ps on the latest output change and 12.1 to 18.5 ps on the earliest.
- ``make views-compare`` on the model as ``write_timing_model`` wrote it, with no early view, failed at SS:
  ``views_compare SS: FAIL, the model is optimistic in 4752 port figures``.

Release bars
------------

``make release``, that is ``signoff run --release`` on ``base_eco``, ran beside the checks and views with
``-j 8`` and gave::

   SIGNOFF PASS dataout_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check matched all 20 figures of ``runs/signoff.csv``, which sign-off of ``base_eco`` had written with
the same values as in ``rel2``.

Whole run
---------

From the start of synthesis to the last view, ``make signoff`` took 5 h 27 min. Global route with repair and the
two detailed routes take 3 h 18 min of it. The detailed route was no faster on 12 threads than on 8, so the
run fits a working session of eight hours but not with much room. A ``make signoff`` started again takes each
flow stage whose result is newer than its inputs, a sign-off whose log is newer than its GDS, and the ECO stage
from its edited or routed database. We did not stop and restart this run to show it.

Unchecked
---------

- The DRC deck ran on 114 of the die's 570 windows. The SRAM views are typical only.
- The ECO's hold buffers come from an edit session that times the new leaf nets without wire. We did not check
  which of them sign-off needs.
- The Liberty views' margins are constants over each table, taken at the SDC's input drive and output loads.
- The restart of a stopped ``make signoff`` was not exercised in this run.
