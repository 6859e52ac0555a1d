ECO stage on the routed database
==============================

``flow/eco.tcl`` repairs the final database of a variant on sign-off's extracted parasitics and routes
only what it changed. We developed it on run ``close1`` with sign-off's ``SS.spef`` and ``FF.spef`` of that run,
into variants whose names begin with ``eco``, on 4 threads:

.. code-block:: sh

   make -f Makefile -f flow/eco.mk eco FLOW_VARIANT=close1 ECO_VARIANT=ecotest \
     ECO_SPEF_DIR=<sign-off output>/parasitics ECO_LOCK='flock <lock file>'

Before the change, on sign-off's parasitics, the stage reads the figures that sign-off gave for close1:
setup +6.92 ps, hold +2.13 ps, 18 pins over the 227 ps slew limit (worst ``ingress/wire28928/A``, 426.07 ps)
and 92.07 ps of clock slew at SS on the flops of ``leaf_balance_buffer_92``.

The change
----------

With margins of 5 ps for setup and hold, 5% for slew and 60 ps for clock slew at SS, the stage made a small
change:

==============================  =====================================================
Edit                            Count
==============================  =====================================================
Slew buffers (repair_design)    29 in 28 nets
Hold buffers (HB4xp67)          15
Setup repairs                   none needed
Clock buffers resized           1, ``leaf_balance_buffer_92`` from BUFx6f to BUFx12f
Nets routed again               89 in run 1, 782 in run 2 with those of 317 neighbouring cells
==============================  =====================================================

The legalizer, with every unchanged cell locked, moved one new cell 87.1 um. repair_design places its
buffers on the Steiner tree of the ingress nets, which crosses the context banks, so such a buffer is only
legal in the rows beyond them.

DRT-1231 on untouched nets
--------------------------

The first route (run ``ecotest`` 1), with the 89 changed nets' wires removed and every other net keeping its
wires and guides, stopped 13 minutes in, at 20% of its first pass::

   [ERROR DRT-1231] Pin context_store/check_context\[179\]$_DFF_P_/SE does not have access point

The pin's net, ``net19139``, was not changed, and the nearest changed cell stood 2.5 um away. The stage then
also removed the wires of every net on a cell within 1 um and one row of a changed cell (317 cells, 782 nets
in all), and ``net19139`` was among them. The second route (run ``ecotest`` 2) passed that point, reached 30%
of its first pass with 1,592 violations (close1's full route had 5,676 there), and stopped at 50%::

   [ERROR DRT-1231] Pin r2t_scheduler/entry\[9\].length\[19\]$_DFF_P_/D does not have access point

That pin's net, ``net16587``, kept its wires, and the nearest changed cell, a hold buffer, stood 14.5 um
away, so the rule of neighbouring cells does not catch it. Removing the named nets' wires and routing again
is the cure we know of, at 20 minutes a round. The stage therefore does not yet route to a clean database,
and no GDS, DRC or timing after the change was produced.

Routing in rounds, run close3
-----------------------------

The stage now writes the edited database (``5_eco_edit.odb``) and routes it in sessions of its own
(``flow/eco_route.tcl``, ``make eco-route``). When a route stops with DRT-1231, ``flow/eco.mk`` takes the pin
from the log, adds it to ``eco_pins.txt`` and starts another round, in which that pin's net also loses its
wires. A pin that stops a round a second time, any other error, or a tenth round ends the stage. This follows
the closing notes of the sign-off command's documentation, where 40 hold buffers on a smaller block routed clean
once the named nets were routed again.

We ran it on run ``close3`` (commit 15d38d6) with sign-off's parasitics of that run, on 6 threads, at commit
57407dc and after. Before the change the stage read sign-off's figures: setup -19.56 ps, hold -1.15 ps and 59
slew violations over the three corners' view. The edit added 31 cells (29 hold buffers and 2 slew buffers),
resized one inverter and removed the wires of 558 nets, those of 187 neighbouring cells among them.

======  =====================================================================  ==========================
Round   End                                                                    Time
======  =====================================================================  ==========================
1       DRT-1231 at ``placement/entry[758]/D``, 10% into the first pass        1 min of routing
2       Passed that pin. First pass 3,148 violations, then 211 after the       41 min in all
        first optimization pass. DRT-1231 at
        ``context_store/check_context[238]/D`` in the second
3       Both nets routed again. No DRT-1231 in 48 passes, which went           60 min of routing
        3,148, 213, 112, 12, then between 6 and 22 violations, and ended
        at 6
======  =====================================================================  ==========================

A first try of round 2 was stopped in its second optimization pass to leave the memory to run ``rel1``'s
detailed route, and started again from the same database once that route had ended.

Round 3 ended with 6 router violations and wrote its database, and the flow's finishing steps and GDS ran on it.
On the stage's own extraction afterwards, read for both corners::

   ECO: after setup worst slack -106.15 ps
   ECO: after setup total negative slack -611.52 ps
   ECO: after hold worst slack 5.16 ps
   ECO: after max slew violations 43
   ECO: after max capacitance violations 2

Hold is met, but setup fell from -19.56 ps to -106.15 ps. We have not read those paths. Part of the gap may come
from the stage's single extraction model against sign-off's corner extractions, part from the 558 rerouted nets.
The rounds remove the DRT-1231 stops that ended every earlier trial, so the stage now runs from edit to GDS, but
its result is not fit for sign-off: 6 routing markers and the setup loss remain, and sign-off was not run on it.

The DRT-1231 stops are not confined to the first pass: the router also loses a pin's access point in its
optimization passes, where it reroutes neighbours of the changed nets. Each such stop costs the whole
session again, about 30 minutes, since a round starts from the edited database.

The clock slew ECO of run rel2
------------------------------

Run ``rel2`` failed sign-off on one class, the clock slew at TT behind three clock gate copies (72.1 ps against
60 ps, ``runs/rel2.rst``). ``make signoff`` now runs this stage where sign-off fails, and we ran it on that run's
routed database and sign-off parasitics in its clone, at commit 7191b0f, on 8 threads, into variant
``base_eco``.

The stage's clock resizing used to judge the slew at SS against the TT limit, and matched register clock pins by
OpenSTA's names, which drop the escapes that the database keeps, so it found no pin behind a bracketed instance.
A session of its own (``flow/eco_clock_slew.tcl``) now loads the TT libraries and sign-off's ``TT.spef`` alone,
and gives each gate or buffer over the limit the smallest larger cell of its kind that brings it 2 ps under.
Its figures at TT equal sign-off's (72.1 ps at the same pin)::

   ECO: clock slew 72.1 ps at TT behind r2t_scheduler/waiting_bank\[25\].group_gate/gate, 57.1 ps as ICGx8DC_ASAP7_75t_SL
   ECO: clock slew 62.6 ps at TT behind r2t_scheduler/entry\[5\].static_gate/gate_copy2, 51.3 ps as ICGx6p67DC_ASAP7_75t_SL
   ECO: clock slew 66.4 ps at TT behind placement/fifo_entry\[19\].entry_gate/gate_copy7, 56.9 ps as ICGx6p67DC_ASAP7_75t_SL

The first edit session stopped with ``FLW-0943``: reading the list of swaps as Tcl lists dropped the same
escapes. It now splits each line at its last space.

==============================  =====================================================
Edit                            Count
==============================  =====================================================
Clock gates enlarged            3, to ``ICGx8DC`` and ``ICGx6p67DC``
Slew buffers (repair_design)    2, for 3 pins within the 5% margin
Setup and hold repairs          none needed at 5 ps margins
Nets routed again               101, with those of 37 neighbouring cells
Largest move in legalization    4.6 um
==============================  =====================================================

One round of detailed routing took 25 min on 8 threads at a peak of 32.8 GB. Its passes went 887, 63, 46, 6, 3,
3 and 0 violations, with no ``DRT-1231`` stop. The stage's figures on the platform's extraction after the route::

   ECO: after, platform extraction, setup worst slack 20.40 ps
   ECO: after, platform extraction, hold worst slack 4.91 ps
   ECO: after, platform extraction, max slew violations 0

Setup stayed where sign-off had it (20.52 ps before). The -106 ps that the stage read after its route on
``close3`` did not recur here, and the cause of that figure was not found. Sign-off's run on ``base_eco`` is
in ``runs/rel2.rst``.

The clock gate split of run rel2
-------------------------------

The enlarged gates did not hold. The largest, ``ICGx8DC`` in place of ``ICGx4``, was to bring its flops from
72.1 to 57.1 ps on the old wiring, and sign-off read 76.0 ps once its leaf net was routed again. The leaf nets
below the gate copies route on M2 to M4 as signals, at 36 and 46 ohm/um on M3 and M2 by the platform's
values, and about 80 um of such wire reaches 16 flops. The wire sets the far flops' slew, and a stronger gate changes little of it.

The stage now splits the driver instead (commit cc4dea7). ``flow/eco_clock_slew.tcl`` lists every clock gate
or buffer whose flops see more than 56 ps at TT, 4 ps under the limit, since the change moves the routes of
nearby nets. ``flow/eco.tcl`` halves each one's flops across the longer side of their box, and a copy of the
gate, on the same clock, enable and test enable, takes the half farther from it, placed at that half's centre.
An ``ICGx4`` becomes two ``ICGx2``. In the TT tables at 10 ps of input slew, an ``ICGx2`` at 8 fF gives 29 ps
of output slew and 21 ps of delay, and an ``ICGx4`` at 16 fF, about a whole leaf's load, 30 ps and 24 ps. The
flops keep about their arrival, while the wire's share of the slew falls to about a quarter, with half the
resistance and half the capacitance. Two ``ICGx4`` would have taken 0.05 um2 more than the 1.82 um2
left under 54% utilization. A first try also moved the original gate to its half's centre, and detailed
placement left it off the site grid (DPL-0006), so the original now stays where it was.

On run ``rel2``'s routed database and sign-off parasitics (variant ``base_eco``, 4 threads)::

   ECO: clock slew 72.1 ps at TT behind r2t_scheduler/waiting_bank\[25\].group_gate/gate (ICGx4_ASAP7_75t_SL), split
   ECO: clock slew 58.3 ps at TT behind r2t_scheduler/entry\[8\].static_gate/gate_copy8 (ICGx4_ASAP7_75t_SL), split
   ECO: clock slew 62.6 ps at TT behind r2t_scheduler/entry\[5\].static_gate/gate_copy2 (ICGx4_ASAP7_75t_SL), split
   ECO: clock slew 66.4 ps at TT behind placement/fifo_entry\[19\].entry_gate/gate_copy7 (ICGx4_ASAP7_75t_SL), split
   ECO: 3 clock drivers over 60 ps at TT, 4 over 56 ps to split

==============================  =====================================================
Edit                            Count
==============================  =====================================================
Clock gates split               4, each ``ICGx4`` into two ``ICGx2``, halves of 8 and 8,
                                8 and 7, 3 and 4, 6 and 7 flops
Slew buffers (repair_design)    2, for 3 pins within the 5% margin
Hold buffers (``HB2xp67``)      8, on shift paths from the split gates' flops
Nets routed again               435, with those of 140 neighbouring cells
==============================  =====================================================

The new leaf nets have no parasitics in the edit session, which times them with no wire (EST-0027), so the split
flops' clock reads early there, and some of the hold buffers may not be needed. They cost 0.58 um2, and the edit
left 0.04 um2 under the 54% utilization.

We timed the eight hold buffers afterwards on rel4's ``base_eco``, in OpenSTA with the FF libraries (the clock
gate mended as in sign-off), sign-off's ``FF.spef``, the final SDC with its 5% derates, and ``scan_en`` held at
1. The worst hold path through each buffer runs from a flop's ``QN`` to the next flop's ``SI``. Its slack less
the buffer's own delay estimates the slack without the buffer, leaving aside the load that the buffer takes off
the driver:

==============  ==========  ============  ======================
Buffer          Slack, ps   Delay, ps     Estimate without, ps
==============  ==========  ============  ======================
``hold29409``   58.69       40.71         +17.98
``hold29410``   34.77       30.73         +4.04
``hold29411``   53.03       34.45         +18.58
``hold29412``   48.12       37.16         +10.96
``hold29413``   43.88       27.63         +16.25
``hold29414``   56.29       35.95         +20.34
``hold29415``   58.48       38.68         +19.80
``hold29416``   26.90       26.20         +0.70
==============  ==========  ============  ======================

By this estimate no path would miss hold at FF without its buffer, but two would keep less than the stage's
5 ps margin. We did not take the buffers out, which would cost another ECO route, and did not run the same at
SS or TT or in the other modes.

One round of detailed routing took 52 min on 4 threads at a peak of 32.6 GB in ``rel2``. Its first optimization
pass ended at 2,531 violations and the last at 0, with no ``DRT-1231`` stop. That machine was not always so
quick: a repeat from a clean clone of 72f31ff took 52 min for the first pass alone on 4 threads. In release
run ``rel4``, on 12 threads, pin access took 7 min and the detailed route 39 min, of which the first pass took
18 min (2,122 violations) and the second 16 min, at a peak of 33.6 GB. Sign-off on the result is in
``runs/rel2.rst``: the clock slew at TT is 55.9 ps, with no flop over 60 ps.

The clock screen before sign-off
--------------------------------

In ``rel4`` the stage came after a full sign-off of ``base`` (35 min) whose only use was its ``TT.spef``. The
flow's final report extracts with the same rules and via resistances. We compared rel4's
``6_final.spef`` of ``base`` with sign-off's three files by ``cmp``. Sign-off's ``SS.spef`` and ``TT.spef`` are
the same file, and the flow's differs from them only in the ``*DATE`` line and the ``*DIVIDER`` character (``/``
against ``|``).

``make clock-screen`` now runs ``flow/eco_clock_slew.tcl`` on the flow's SPEF, and ``make signoff`` sends a
variant with any flop over 60 ps at TT to the ECO stage with that SPEF for every corner, and signs off only the
repaired variant. On rel4's ``base`` the screen printed the same five lines as the stage's own session on
sign-off's ``TT.spef`` (above), and an edit session on the flow's SPEF into a scratch variant wrote an
``eco.rpt`` equal to that of ``base_eco`` line for line, before the lines that the finishing steps append::

   ECO: cells added 14, resized 4, removed 0, clock drivers split 4, nets routed again 435

A variant that the screen passes goes to sign-off as before, and where sign-off fails, the stage repairs it on
sign-off's own parasitics. The route takes ``ECO_ROUTE_THREADS``, which follows ``ROUTE_THREADS`` (8).

Driver swaps after the route
----------------------------

The stage's slew repair sees a rerouted net only as an estimate. In run ``rel6`` a scan enable net of 60 SE
pins, driven by ``wire30310`` (``BUFx24_ASAP7_75t_R``), read 227.5 ps at FF in sign-off after the ECO route,
and the route's own extraction had read it at 227.2 to 227.5 ps. The route session now ends with
``flow/eco_driver_swap.tcl``. Every driver of a pin over the limit less ``ECO_SWAP_MARGIN`` (2 ps) takes its SLVT
twin, which shares the footprint and pins, so no wire changes, and the database is written again.

We ran the same file on ``base_eco2`` of ``rel6``, its routed database and its route's extraction, outside the
stage::

   ECO: before, max slew violations 3
   ECO: driver wire30310 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_SL, for a pin at 227.5 ps
   ECO: drivers swapped 1, for pins over 225.0 ps
   ECO: after driver swaps, max slew violations 0

It took 8 s and chose the driver that the by-hand swap of ``rel6`` had taken. Setup and hold slack were the same
before and after, at +4.87 and +6.44 ps. A driver with no SLVT twin of its footprint is reported and kept.

Time and memory
---------------

Detailed routing of a routed database takes the memory of a full route, however small the change, while
every net keeps its guides (754,389). On 4 threads pin access took 7 minutes, and the first pass held
12.5 GB at 10%, 23.9 GB at 20% and 31.8 GB at 40%, against 9.0, 17.7 and 23.9 GB in close1's full route on
8 threads. The two runs took 13:19 and 20:13 and peaked at 32.6 and 33.1 GB.

The earlier ECO that did not route
----------------------------------

The earlier attempt changed 2,555 nets and reached 1.25 million violations at 30% of its first pass. Its
memory (13.6, 27.6 and 36.7 GB at 10, 20 and 30% on 7 threads) is close to that of our change, so the
memory did not come from the size of the change. The violations did not come from routing 2,555 nets either:
our 782 nets gave 1,592 at the same point.

That attempt ran ``extract_parasitics`` in the routing session, before the edits and before detailed
routing. We compared every routed net's wire shapes in ``5_2_route.odb`` before and after
``extract_parasitics`` in one session. The extractor's wire ordering rewrote the wires of 13,686 of 69,834
nets, splitting segments at junctions (1,528,377 shapes became 1,559,248). The merged geometry was unchanged
except for an 18 by 6 nm sliver on M2 of ``net19139``, the net of the first DRT-1231 above. Reordered wires
are the one difference between that attempt's routed nets and ours that we found, so the stage reads
sign-off's parasitics and extracts only after it has written its database. Whether the reordering alone gives
the million violations is not proven.

Unchecked
---------

- The controlled test that would settle the cause, this stage's small change with the earlier attempt's
  extraction placed before detailed routing, was started and stopped before routing, since the lock was
  needed for the stage itself. The other candidates (many destroyed nets, buffers legalized far from their nets,
  routing without the incremental global route) were not tried.
- In run ``close1`` no route converged, so the stage's figures after the change, its GDS and sign-off's DRC and
  LVS on it are missing there. Clearing the guides of unchanged nets, which might lower the memory, was not tried.
