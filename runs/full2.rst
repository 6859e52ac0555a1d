First full pass: routing, clock tree and sign-off
=================================================

Run ``full2`` took the design from synthesis to GDS at commit 32e5bc5 (``make -f flow/flow.mk finish
FLOW_VARIANT=full2``, 8 threads), on the outline of before RTL freeze (core 291.330 x 181.980 um). Sign-off ran
in full on it with ``signoff run signoff/dataout_engine.toml -D variant=full2 --out build/signoff/full2 -j 8``,
in func, shift and capture at SS, TT and FF. The project's own scripts ran with ``make checks
FLOW_VARIANT=full2`` on sign-off's extracted parasitics. The verdict was SIGNOFF FAIL, and every miss now stands
in ``signoff/pending``. The worst path of each mode is in ``runs/full2_paths.txt``.

Routing congestion
------------------

The placed design of the last runs did not route. A global route of two overflow iterations on it (script
``global_route -congestion_iterations 2``, run ``place_s5`` with the supply stacks below) left 42,334 overflows,
all but a few in the horizontal layers (M2 5,345, M4 16,776, M6 20,165) and all over the context banks:

::

  M4             1002431        313186           31.24%             5 /  0 / 16776
  M6              987319        327118           33.13%             9 /  0 / 20165

The fakeram macros block M1 to M4, so over the 84 um tall bank row M6 is the only horizontal layer. Four causes
added up there, and each was fixed in turn:

- The supply via stacks from the M2 rails to the M9 straps were as wide as the 1.6 um straps and took about 30% of
  the M3, M5 and M7 tracks. ``flow/pdn.tcl`` now makes each stack two cuts wide (``-max_columns 2``). The
  routing resources of M3 rose from 1,328,631 to 1,748,736 and of M5 from 1,233,482 to 1,550,327.
- The placer filled each context pair's 12 um pin channel with the read multiplexers, whose select and data nets
  then ran across the macros beside it. The global placer ignores placement blockages, soft or hard (2,786 cells
  inside hard ones), so ``flow/macro_place.tcl`` now cuts the rows across each context channel.
- ``flow/port_flops.tcl`` moved the port flops to their pins after global placement. Their buffers and scan
  neighbours stayed where the placer had put the flops, near the east edge, and rx_data nets ran from the west
  pins to x = 249 um and back. Removing all of global placement's buffers instead left the resizer to buffer
  ``scan_en`` as a chain of 25 buffers (-1,178 ps). The port flops now move to their pins before the rough
  placement that orders the scan chains, stay FIRM through global placement, and are released for the
  detailed placer.
- The ingress payload flops' ``scan_en`` buffers sat 120 um east of them for the same reason.

=============================================  ======================  =========================
Placement                                      Horizontal overflow     Global route
=============================================  ======================  =========================
``place_s5`` with narrow stacks                42,334 (2 iterations)   not converged
Soft blockages in the channels                 26,542 (2 iterations)   not tried
Port-net buffers removed after the move        18,036 (2 iterations)   not tried
Rows cut, port flops fixed before placement    661 (2 iterations)      0 overflow (``full2``)
=============================================  ======================  =========================

Detailed routing then started from 27,816 violations, mostly local on M2 and M3, and ended with none after 56
minutes. No antenna violation was found by the router.

Clock tree
----------

The clock tree trial had 541 ps of insertion delay at SS, because the tree builder gave each clock gate a
subtree of five levels and padded the ungated branches to match. ``flow/cts_pre.tcl`` now clones every gate
down to 24 flops within 30 um (1,006 copies of 150 gates), and the tree builder gets only the root net, so the
gates become leaf drivers. The gates' own tree is clustered 16 to a leaf buffer within 40 um.
``flow/cts_post.tcl`` adds one ``BUFx6f`` to each register-tree leaf that arrives more than 10 ps before the
gated flops' mean. Figures at SS from ``scripts/clock_report.tcl``:

==============================  ===============  ===============  ===============  =========
Tree                            Insertion (ps)   Skew (ps)        SRAM offset      Limit
==============================  ===============  ===============  ===============  =========
Trial, stock gates (estimate)   541              110              35               350 / 80
``full1``, every leaf buffered  384.2            111.6            8.9
``full2``, gates 16 to a leaf   374.3            89.7             9.5
``full2`` extracted             390.5            98.7             17.9
``full2`` extracted at FF       291.2            85.3             20.0
==============================  ===============  ===============  ===============  =========

The estimates are from the placement with the clock wires at M6 and M7 values. The latest flops lie near the
clock pin: their clock runs 121 ps down the trunk to the core centre and back up the tree. Port skew passed in
every mode and corner (40.4 ps at most, against 55.6 ps).

Sign-off
--------

=====================  ======================================================================================
Check                  Result in ``full2``
=====================  ======================================================================================
Setup, SS              -23.8 ps in func and capture, 4 of 33,587 endpoints: ``s4_select`` through a buffer
                       tree to ``check_context``; shift +5,442 ps
Setup, TT and FF       met in every mode (+183.7 ps and +302.3 ps)
Hold, FF               -2.8 ps in every mode, 7 endpoints, scan shift paths in ``placement``
Hold, SS and TT        met (+6.5 ps and +4.4 ps)
Slew                   107 pins over 227 ps at SS, worst 425 ps on ingress repeaters
Clock slew             81.5 ps at TT against 60 ps at 3 clock pins
DRC                    3 rules that stock blocks keep: M6.W.2 (60 markers), V8.S.1-2 (4), V8.W.1 (8), in
                       the 114 of 570 windows that the deck ran on
LVS                    passed (the kit has no LVS deck; wiring traced to the cell pins)
Grid                   3 clock trunk buffers with their supply pins on no net
IR drop                not computed, for the same buffers
Gate simulation        20 of 24 passed; test=reset and test=random seed 1 hang on both netlists
RTL against netlist    464 registers of the R2T scheduler's request stage and one staging write enable differ
Equivalence            synthesized and final netlists equal with scan_en at 0
Power                  121.1 mW in the workload
Bench, coverage        passed; mutants passed
=====================  ======================================================================================

The project's own scripts on the same database:

=============================  ===============  ================
Figure                         Result           Limit
=============================  ===============  ================
Hold-buffer area               6.29% (6,775)    under 10%
SLVT share of cells            15.67%           at most 28%
Utilization                    54.46%           54%
Cells without taps             64,673           100,000
Scan chains                    16, 15,208       every flop, each
                               flops, 1,048     bit right
                               bits right
Control outputs after reset    none unknown in  none unknown
                               401 cycles
=============================  ===============  ================

Causes and fixes
----------------

- The trunk buffers are ``dont_touch``, and ``global_connect`` left their supply pins alone.
  ``flow/cts_pre.tcl`` now ties them when it makes them (seen on the placement, not in a full run).
- M6.W.2: the macro grid's stacks from the M5 straps to the 1.6 um M8 straps left M6 pads 1.6 um tall.
  ``flow/pdn.tcl`` now limits them to two cuts (not yet seen in a full run). The V8 markers lie at x = 200 um,
  y = 80 um, between context bank 3 and the staging pair; their cause was not found.
- Structure: 27 constant outputs and 6 unread inputs follow from the interface, and stand under ``[[allow]]``
  with their reasons.
- The setup miss is the bank read select, which drives 1,024 multiplexer inputs north of the banks. The hold
  misses are under 3 ps. Both are left for the closing runs.
- The utilization miss is that of the outline before freeze; the frozen outline is sized from this run's
  routed area.

Unchecked
---------

The one-cycle reset hang at gate level and the RTL comparison's differing registers were not diagnosed in this
run. ``runs/signoff.csv`` was not recorded. The DRC ran on a sample of windows, as sign-off does by default.
