Placement: port flops at their pins
===================================

The plan registers every port at the block edge, with the port flop within about 20 um of its pin. In run
``same_rtl`` the placer had pulled the port flops towards their logic: 737 of 1,183 were more than 25 um from
their pins, the farthest 295 um, and the picture showed the west channel holding only the port buffers. The
``rx_data`` flops sat beside the staging macros in the south-east, so the whole crossing of the block lay on
the 581 ps input budget instead of inside the 1,081 ps cycle. ``scripts/check_floorplan.tcl`` now measures this
distance for every port flop:

::

  FAIL  port flops within 25 um of their pins (737 of 1183 beyond, worst 295.3 um: ...)

Inclusive regions (failed)
--------------------------

Run ``regions`` put each side's port flops into an inclusive region, a strip along that side (the 15 um west
channel, 20 um strips on the north and east edges). Global placement inflated the cells by 42% against the
strips and finished with 4.29% of its tiles overflowing, and detailed placement stopped:

::

  [INFO GPL-1012] Total routability artificial inflation: 4439.22 (+42.45%)
  [INFO DPL-0035]  input650
  [ERROR DPL-0036] Detailed placement failed.

The port buffers that the flow adds at global placement join no group, and the detailed placer would not place
them inside the strips, which is where their pins are.

Port flops moved after global placement
---------------------------------------

``flow/port_flops.tcl`` (``POST_GLOBAL_PLACE_TCL``) moves each port flop to its pin, 1 um inside the core, after
global placement; resizing and detailed placement then legalize them. A port flop is traced from its port
through buffers and inverters. Run ``portflops`` starts from the same netlist, floorplan and global placement
as ``same_rtl``:

=====================================  ============  =============
Figure                                 ``same_rtl``  ``portflops``
=====================================  ============  =============
Port flops beyond 25 um                737 of 1,183  0 of 1,168
Farthest port flop (um)                295.3         6.8
Setup WNS at SS (ps)                   -120.8        -116.3
Setup TNS (ps)                         -6,501.6      -14,004.2
Setup endpoints failing                103           279
Hold WNS, ideal clock (ps)             -14.9         -14.5
Cells (without taps)                   57,672        60,198
Cell area (um2)                        10,489.6      10,833.8
Utilization                            52.3%         52.9%
Routing overflow (GPL)                 1.07%         1.07%
=====================================  ============  =============

The 103 endpoints of ``same_rtl`` are all S5 paths from ``context_store`` into ``seq_check`` and stay as they
were. The 176 new ones are ``scan_en`` into the SE pins of the ingress port flops in the west channel, now 180 um
from the scan pins on the north edge. ``scan_en`` is free in the flow (the record "Placement: scan enable left
unbuffered") and was timed at the functional period, which no mode of sign-off does: the functional and
capture modes hold it at 0, and scan shift runs at 10 ns. The flow's SDC therefore gives ``scan_en`` a setup
multicycle of 9 (``flow/scan_swap.tcl``). The 2,526 added cells are buffers on the wires that now run from the
port flops to their logic (1,283 in ``ingress``, 1,134 flow buffers on ``scan_en`` and those wires). The largest
move by the detailed placer was 26.6 um.

Unchecked
---------

The ``scan_en`` multicycle exists only in the flow's own SDC. The S5 paths are left to timing repair after the
clock tree.
