CI flow and its checks
======================

``make ci-flow`` (``flow/ci_place.sh``) builds a clean variant ``ci`` from synthesis through global placement and
then checks the global placement in a fresh OpenROAD session (``flow/ci_checks.tcl``):

- The committed SDC is read afresh on the placed netlist. Any STA warning while it is read, such as a port or
  pin that matches nothing, fails.
- ``check_setup -verbose`` must print nothing: no unconstrained endpoint, no input or output without a delay,
  no unclocked register.
- Each macro is fixed, inside the core, on the manufacturing grid, R0 or MY, and overlaps no other.
- After ``global_connect`` every supply pin is on VDD or VSS. The cells are then legalized in the session only,
  and ``check_placement`` and ``check_power_grid`` on VDD and VSS must pass.
- ``scripts/check_floorplan.tcl`` runs on that legalized database.

From a clean checkout the whole of it took 10 minutes 20 seconds on 8 threads (synthesis 1:42, global
placement 4:08, the check session about 1:30), within the 20 minutes that CI allows.

First run: an SRAM off the grid
-------------------------------

The first full CI run failed on the supply check:

::

  [WARNING PSM-0039] Unconnected instance recovery/queue_high/ram/VDD at location (166.571um, 167.472um).
  [ERROR PSM-0069] Check connectivity failed on VDD.
  FAIL  check_power_grid VDD: PSM-0069

The event queue macros are 8.36 um wide and the M9 straps of each supply come every 10.8 um. At 55% of this
core's width, ``queue_high`` fell between two VDD straps, so its M8 straps reached no VDD strap above. The
reference placement of the same core had the same fault, unseen because ``make place`` does not run
``check_power_grid``. ``flow/macro_place.tcl`` now starts each event queue macro 1.2 um into a strap pitch, so
that it covers one strap of each supply, and the pair spans two pitches (channel 13.24 um). The next run
passed:

::

  CI FLOW PASSED

The reference placement was then run again with the fix (``make place``, run ``place_eq_grid``).
``check_power_grid`` passes on its placed database, and timing at SS moved within the placer's noise:

=====================================  ============  =================
Figure (SS, func, ideal clock)         ``base``      ``place_eq_grid``
=====================================  ============  =================
Setup WNS (ps)                         +12.6         +26.1
Setup TNS (ps)                         0.0           0.0
Hold WNS before the tree (ps)          -14.0         -14.0
Hash read and way compare slack (ps)   +19.9         +26.1
S5 slack (ps)                          +12.6         +32.7
Routing overflow (GPL)                 1.13%         1.26%
Cells without taps                     57,419        57,400
``check_power_grid`` VDD               fails         passes
=====================================  ============  =================

Each check failing once
-----------------------

Each bad input was given to the same script on the ``ci`` global placement, with ``CI_ODB`` naming the database
and ``CI_SDC`` the constraints. The bad copies were made in a scratch folder outside the repository.

- Constraint matching nothing: an SDC copy whose ingress input delays name
  ``[get_ports {rx_hdr_nosuch rx_hdr_valid}]``. CI printed ``[WARNING STA-0366] port 'rx_hdr_nosuch' not found.``
  and ``CI: the SDC names objects that don't exist``.
- Unconstrained endpoints: an SDC copy without the two ``set_output_delay`` lines of the placement outputs. CI
  printed ``Warning: There are 360 unconstrained endpoints.``
- Illegal macro: context bank 1's high macro moved 12 um west with odb, onto bank 0's low macro. CI printed
  ``FAIL  macro context_store/g_bank\[0\].low/ram overlaps context_store/g_bank\[1\].high/ram``.
- Unconnected supply: every VDD shape but M9 over context bank 0's high macro removed with odb (its M5 and M8
  straps and their vias). CI printed ``FAIL  check_power_grid VDD: PSM-0069``.

Each run ended with ``CI FLOW FAILED`` and exit code 1. The overlap also failed the floorplan check, which
found the moved macro's supply straps away from any macro.

The floorplan check failed once of its own on a real placement: run ``same_rtl`` had 737 of 1,183 port flops
more than 25 um from their pins (the record "Placement: port flops at their pins").

Unchecked
---------

CI stops at global placement, so the timing it sees is not judged, only whether the constraints apply.
A global route of ``place_eq_grid`` (``make congestion``) ran 20 of its overflow iterations in about 40
minutes without finishing and was stopped, so the routing overflow before the tree is known only from the
placer's estimate (1.26% of tiles). The
flow's own SDC, which leaves ``scan_en`` free, is not what CI reads: it reads the committed SDC.
