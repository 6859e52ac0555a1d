Third pass: 1.6:1 die, ingress pins above the banks, scan order by leaf
=======================================================================

Runs ``close2`` and ``close3`` took the design from synthesis to global route on the 1.6:1 die of
298.08 x 186.30 um (core 293.76 x 181.98 um). Both share synthesis, floorplan and placement. ``close3`` is the
code of commit 15d38d6 and starts from ``close2``'s placement. ``close2`` is that code with the gate copies and
trunk of ``close1``. We judged them at the tree and at global route, and routed ``close3`` in detail with
``make signoff FLOW_VARIANT=close3 FLOW_ARGS=NUM_CORES=10``. Sign-off did not run on either of them, so no
figure below is a sign-off figure. Run ``rtlkeep`` is a synthesis of commit 3d81f0d with the RTL comparison run
on its netlist.

Causes and fixes
----------------

- Slew across the context banks. In ``close1`` the ``rx_data`` pins and their port flops filled the west edge
  beside the bank row, and the payload ran east over the banks to the staging channel. All ``rx_`` pins now lie
  north of the bank row, and the port flops stand in up to seven columns under them. ``make bank-crossings``
  reads the global-route guides and lists nets without a bank pin that run more than 30 um across the bank row:

  ==========================  ================  ============================================
  Run                         Nets over 30 um   Longest
  ==========================  ================  ============================================
  ``close1``                  149               119.6 um, all 20 longest in ``ingress``
  ``close2``                  76                123.1 um, ``ingress/net18100``; 2 in ``ingress``
  ==========================  ================  ============================================

  The 74 others of ``close2`` are ``context_store`` nets between the bank pins and their drivers north of the
  banks, which we have not read further. The check fails on both, so it is a report, not yet a gate.
- Hold buffers. In ``close1`` 7,290 of the 9,579 hold buffers fed scan inputs (``make hold-report``), because
  chains were stitched by location before the tree existed. ``flow/scan_order.tcl`` now orders each chain by clock
  leaf after the tree, reading the chains from the netlist. In ``close3`` the 16 chains fall into 4,773 leaf
  groups. The hold margin stays at 10 ps: in ``close1`` the flow's worst hold after global-route repair was
  10.0 ps and sign-off read +2.1 ps at FF.
- Clock slew at balance buffers. Each balance buffer now drives at most 16 flops within 20 um. ``close3`` has
  194 of them.
- Insertion delay. In ``close2`` the latest flops were R2T scheduler entries near the clock pin, behind a leaf
  buffer that drove 17 gate copies and gate copies of 19 flops, 50 ps in the gate alone at SS. ``close3`` clones
  the gates to at most 16 flops within 20 um (1,674 copies against 932) and gave the trunk twice the width.
- DRC. ``flow/pdn_cleanup.tcl`` removed 9 single V8 cuts in the floorplan of ``close3``.
- RTL comparison. Yosys merged staging's two bank write enables, which always hold the same value, into one flop
  named ``bank_write[1]`` whose net is ``bank_write[0]``. The RTL's bank 0 enable then had no partner, and every
  register it feeds failed. Commit 3d81f0d keeps every flop cell in synthesis.

A first try took the trunk's last buffer away, since it stood beside the tree builder's root buffer and cost
21 ps. The tree builder's long-wire repair then stopped on the trunk net into its root driver
(``RSZ-3006 Failed to insert buffer before loads for net clock_trunk_0``), first because the net was
``dont_touch`` and then because the buffer was, and we went back to three trunk buffers.

Results
-------

Clock figures are from ``scripts/clock_report.tcl`` at the tree stage, with wires estimated from the placement
(``close1``'s estimate there was 358.4 ps against 353.0 ps extracted). Slack is the flow's own after global-route
repair.

===============================  ==================  ==================  ==================
Figure                           ``close1``          ``close2``          ``close3``
===============================  ==================  ==================  ==================
Insertion delay SS / FF, tree    358.4 / 252.9 ps    365.0 / 259.2 ps    345.4 / 238.9 ps
Skew SS / FF, tree               77.4 / 60.0 ps      75.7 / 57.7 ps      67.5 / 53.2 ps
Register spread SS, tree         43.8 ps             39.2 ps             36.6 ps
SRAM offset SS, tree             16.5 ps             8.8 ps              8.3 ps
Hold buffers after global route  9,579, 8.66%        3,509, 3.26%        4,002, 3.62%
Of those on scan inputs          7,290               1,234               1,662
Cell area after global route     11,288.9 um2 (GDS)  10,965.5 um2        11,271.6 um2
Setup slack, flow, global route  26.3 ps             26.2 ps             -1.2 ps
Global-route overflow            0                   0                   0
===============================  ==================  ==================  ==================

At the tree stage ``close3``'s hold repair ended with ``RSZ-0064 Unable to repair all hold checks within
margin`` at +0.4 ps, and the global-route repair then reached the 10 ps margin with 411 more buffers. Its setup
fell from +26.8 ps after setup repair to -1.2 ps after hold repair. The worst path on the placement estimate runs
from the read data of ``task_lookup/g_way[0].ram`` through the hit logic to ``task_lookup/s1_valid``. In ``close1``
sign-off read setup 19.4 ps below the flow's figure, so ``close3`` is expected to miss setup at SS by some 20 ps.

The detailed route of ``close3`` took 98 minutes on 10 threads at 34.4 GB. It went from 31,134 violations after
the first pass to 18 to 31 from the 8th iteration on, and ended with 18, all of them
``violation type: Rect Only`` on M5 on the trunk nets ``clock_trunk_0`` and ``clock_trunk_1``, where their
double-width rule meets the vias. Run ``close1`` routed the same trunk at single width with no violation, so the
trunk's width is single again since the commit that follows this record, and the effect of the width on the
insertion delay was not measured apart from the gate copies. ``runs/routed.png`` is drawn from ``close3``'s GDS.
Sign-off ran on ``close3`` through ``make signoff`` and had not finished when this record was written. What it
had printed by then:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 332 s
         fail registers: 6 of 15202 registers' next states differ from the synthesised netlist: task_lookup.hash_enable[0], ...
         fail macros: 1 of 2234 macro inputs differ from the synthesised netlist: task_lookup.g_way[1].ram.ram/ce_in
   OPEN  electrical   10 of 19 items passed, 415 s
         fail slew/func/SS: 16 pins over; worst context_store/wire25018/A 0.3551 ns (at most 0.227)
   FAIL  slack        49 of 54 items passed, 418 s
         fail setup/func/SS: -0.019557 ns (at least 0), placement/command_ready$_SDFF_PN0_/QN to placement/fifo_entry[30].entry_gate/gate/ENA; 2 of 34243 endpoints miss
         fail hold/func/FF: -0.001146 ns (at least 0), task_lookup/pending_itt[22]$_DFFE_PP_/QN to context_store/back_item[26]$_DFF_P_/SI; 1 of 34243 endpoints miss
   FAIL  gatesim      16 of 24 items passed, 1197 s

Design, size, structure, grid, crossings, bench, coverage, LVS, parasitics, corners, macros, power and IR drop
passed. The eight gate-level runs that fail are those of the final netlist, so the layout changed the function.
Reading ``flow/scan_order.tcl``, the likely cause is its last step, which moved the input of the cell that drives
a chain's ``scan_out``. Where that cell is a buffer that placement repair shared with functional loads, those
loads then read another flop. We have not proved this on the netlist. Since the commit that follows this record,
each chain keeps its last flop, and nothing on the way to ``scan_out`` moves. It has not been run.

The setup miss is the path of ``close1``'s worst slack (+6.9 ps there), from ``placement/command_ready`` to a
gate copy's enable across the die. The slew misses are no longer ingress nets.

With every flop kept, the RTL comparison of the synthesized netlist passed its registers and macro inputs
(run ``rtlkeep``, ``signoff run ... --only rtl``, 145 s). It failed only on the stale pending rows, and noted that
7 of 48,418 compare points, ``r2t_scheduler.decide_count``, rest on 20,000 random cycles. The netlist has 52,356
cells against 52,526.

Unchecked
---------

Sign-off of ``close3`` was not complete when recorded: DRC, clock slew, gate-level figures after the fix, the
project's own checks on extracted parasitics and the views were not read. Utilization on the frozen core is known
only after global route. The RTL fix is
seen on a synthesized netlist, not in a layout run.
