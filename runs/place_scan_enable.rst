Placement: scan enable left unbuffered
======================================

The first placement of the whole design (``make place``, run ``place_base1``) reached detailed placement with a
setup slack of -5.7 ps and passed ``scripts/check_floorplan.tcl``. A global route of that placement, started to
read its congestion, stopped making progress in its overflow iterations and was ended after 16 of them. Its log
named the cause:

::

  [WARNING GRT-0281] Net clk has a large fanout of 1759 terminals.
  [WARNING GRT-0281] Net scan_en has a large fanout of 17183 terminals.

The clock is left to the tree. ``scan_en`` drives the SE pin of every scan flop and clock gate, and no stage had
buffered it. The committed SDC sets ``set_case_analysis 0`` on ``scan_en`` in the functional mode, and the flow
reads it in that mode. The resizer treats a net held at a constant as needing no repair, so the net stayed one
driver with 17,183 loads, and the shift paths through SI and SE were not timed at all, so hold repair would not
have seen them either.

Fix
---

``flow/scan_swap.tcl`` now ends with ``unset_case_analysis [get_ports scan_en]``. The hook runs before the
floorplan step writes the SDC that every later stage reads, so from there on the flow times ``scan_en`` as an
ordinary input with its 40% budget. Sign-off still reads the committed SDC in each mode. In run ``place_base2``
the timing-driven global placement buffered the net, and the floorplan check traces ``scan_en`` through those
buffers to all 17,182 SE pins.

===========================  ===============  ===============
Figure                       ``place_base1``  ``place_base2``
===========================  ===============  ===============
``scan_en`` loads per net    17,183           buffered
Setup WNS at SS (ps)         -5.7             -106.4
Setup TNS (ps)               -38.0            -5,868.6
Setup endpoints failing      12               101
Routing overflow (GPL)       1.04% of tiles   1.24% of tiles
Cells (without taps)         58,881           58,641
===========================  ===============  ===============

The RTL of ``seq_check`` and ``r2t_scheduler`` changed between the two runs, so the slack columns do not
compare. In both runs the worst paths end in ``seq_check/write_context``, the S5 forwarding, add and compare
(the record "Placement: port flops at their pins" compares runs on one netlist).

Unchecked
---------

The clock tree stage reads the committed SDC again (``flow/cts_post.tcl``), which puts the case analysis back,
so shift-path hold repair after the tree still needs ``scan_en`` left free there too.
