Own measurement scripts seen to fail
====================================

The four measurement scripts of the Clocking notes (section Measurement) must judge the routed database, which
does not exist yet. We ran each of them on the placed database of run ``place_s5``
(``3_place.odb``, ``3_place.sdc`` and ``scan_chains.txt``, commit 3fb0748), then on bad copies and on missing
files. That database is placed and has no clock tree, and its RTL is older than the current one. The netlist for
the two simulations was written from it with ``write_verilog``, without the physical-only cells, as the flow's
final step writes ``6_final.v``. Every copy and log stayed in a scratch folder outside the repository, and
OpenROAD ran with 4 threads.

Faults found and fixed
----------------------

- ``cell_mix.tcl`` missed hold buffers. Hold repair names a buffer after the module that it lands in, for
  example ``staging/bank[0].ram/hold19052``, and the pattern ``^hold\d+$`` matched only the bare names. On the
  inflated copy below it counted 28,532 of 30,029 buffers (22.13% in place of 23.29%). The pattern is now
  ``(^|/)hold\d+$``.
- ``clock_report.tcl`` took the clock as the SDC left it. ``3_place.sdc`` leaves ``clk`` ideal, and the
  placement estimate then skips the clock nets, so the arrivals lacked their wires. The latest arrival at SS
  was 7,255.7 ps with the clock ideal and 18,550.6 ps with it propagated, on the same database. The script now
  propagates the clock after reading the SDC.
- ``clock_report.tcl`` read a SPEF without asking whether it covered the clock, and a net that it misses is
  timed as a wire of no delay. Every pin on each sink's clock path must now carry parasitics, and a
  ``read_spef`` error is reported with the file's name.
- ``scan_shift_sim.py`` now requires each chain to end at the ``scan_out`` bit of its own index, compares the
  chain ends with the chain report, names the first flop where the order differs, and counts asynchronous flops
  and latches as state off the chains.

Results
-------

On the placed database the figures of ``clock_report.tcl`` describe unbuffered clock nets (the port's net and
the 150 clock-gate outputs) to 15,208 flops and 18 SRAM clock pins, not a tree, so the script fails on every
figure. It has not yet been seen to pass.
The same figures came out with a SPEF written by ``estimate_parasitics -spef_file``, which exercises the SPEF
path but is not an extraction.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Script
     - Placed ``place_s5`` (pre-tree, older RTL)
     - Bad input
     - Line printed, exit 1
   * - ``clock_report.tcl``
     - ``insertion_delay 18550.6 ps limit 350.0 FAIL`` and ``skew 17714.6 ps limit 80.0 FAIL`` at slow,
       13,047.6 and 12,588.3 ps at fast, ``clock_report: FAIL``
     - Copy with the clock pin of ``context_store/g_bank[3].high/ram`` disconnected
     - ``clock_report slow: ERROR SRAM clock pin context_store/g_bank\[3\].high/ram/clk is not connected``
   * -
     -
     - SPEF of the ideal-clock estimate, without clock nets
     - ``clock_report slow: ERROR .../ideal_clock_SS.spef has no parasitics for 15527 pins of the clock
       network, context_store/back_context[0]$_DFF_P_/CLK among them``
   * -
     -
     - SPEF cut at 20 MB
     - ``clock_report slow: ERROR .../truncated_SS.spef: STA-1670``
   * - ``cell_mix.tcl``
     - ``hold_buffer_area_pct 0.00 PASS``, ``slvt_cell_pct 15.01 PASS``, ``utilization_pct 52.88 PASS``,
       ``cells 57419 PASS`` (7,883 taps not counted), ``cell_mix: PASS``
     - Copy after ``repair_timing -hold -hold_margin 120`` at FF
     - ``cell_mix: hold_buffer_area_pct 23.29 limit < 10.0 FAIL 30029 hold buffers, 3062.0 of 13148.7 um2``,
       also ``utilization_pct 58.66 FAIL``
   * - ``scan_shift_sim.py``
     - ``15208 flops on 16 chains, 0 flops off the chains (limit 0) PASS``, ``SCAN PASS 16 chains, 1048 bits
       checked at a 10.0 ns period``, ``PASS``
     - Netlist copy in which flops 10 and 500 of chain 0 exchange names, so the chain order differs from the
       chain report
     - ``scan_shift_sim: ERROR chain 0 differs from .../scan_chains.txt at flop 10: netlist
       context_store/s3_item[40]$_DFF_P_, report ingress/header_ttt[16]$_DFF_P_``
   * -
     -
     - Netlist copy with ``SE`` of flop 400 of chain 5 tied low
     - ``SCAN MISMATCH chain 5 cycle 950: scan_out x, expected 1`` and ``SCAN FAIL 65 of 1048 bits wrong``
   * -
     -
     - Netlist copy with ``SI`` of that flop tied low
     - ``scan_shift_sim: ERROR chain 5 after 400 flops: placement/_01932_ reaches nothing``
   * -
     -
     - Netlist copy with the buffers of ``scan_out[0]`` and ``scan_out[1]`` crossed
     - ``scan_shift_sim: ERROR chain 0 from scan_in[0] ends at scan_out[1], not scan_out[0]``
   * - ``xcheck_sim.py``
     - ``XCHECK PASS 8 control outputs known for 401 cycles from the first reset edge``, ``PASS``
     - Netlist copy in which the ``r2t_valid`` flop takes its own ``QN`` as ``D``, so reset never reaches it
     - ``XCHECK UNKNOWN r2t_valid = x in cycle 0`` and ``XCHECK FAIL 401 unknown control output samples``

Each script also failed on a missing input, with exit 1:

================================  ============================================================================
Missing input                     Line printed
================================  ============================================================================
Database, ``clock_report.tcl``    ``clock_report: ERROR REPORT_ODB: cannot read .../no_such.odb``
SDC, ``clock_report.tcl``         ``clock_report: ERROR REPORT_SDC: cannot read .../no_such.sdc``
SPEF, ``clock_report.tcl``        ``clock_report slow: ERROR REPORT_SPEF_SLOW: cannot read .../no_such_SS.spef``
Database, ``cell_mix.tcl``        ``cell_mix: ERROR REPORT_ODB: cannot read .../no_such.odb``
Netlist, ``scan_shift_sim.py``    ``scan_shift_sim: ERROR [Errno 2] No such file or directory: '.../no_such.v'``
Chain report, ``scan_shift_sim``  ``scan_shift_sim: ERROR [Errno 2] No such file or directory: '.../no_such_chains.txt'``
Netlist, ``xcheck_sim.py``        ``xcheck_sim: ERROR [Errno 2] No such file or directory: '.../no_such.v'``
================================  ============================================================================

A database cut at 5 MB failed both Tcl scripts with ``ORD-0054``. ``cell_mix.tcl`` printed its error line and
then OpenROAD crashed on exit (exit 139), which still fails.

Checks target
-------------

``scripts/checks.mk`` adds ``make checks``, which runs the four scripts on ``6_final.odb``, ``6_final.sdc``,
``6_final.v`` and ``scan_chains.txt`` of ``FLOW_VARIANT``, with sign-off's SPEF files when
``REPORT_SPEF_SLOW`` and ``REPORT_SPEF_FAST`` name them. Each script's output goes to
``checks/<script>.log`` in the variant's reports, and the clock arrival report to ``checks/clock_arrivals.slow``
and ``.fast``. We ran it on a scratch variant whose final files pointed at the ``place_s5`` inputs, with the
estimated SPEF files. It ran all four scripts in 3 minutes 20 seconds, printed the figures above and ended with
``checks: FAIL, 1 of 4 scripts failed`` (the clock report). With no results present it ended with
``checks: FAIL, 4 of 4 scripts failed``.

Unchecked
---------

- No script has run on a routed database, and no clock tree figure here means anything. The clock report has
  not been seen to pass.
- The SPEF path ran only on SPEF files from the placement estimate. The sign-off file names
  (``parasitics/SS.spef`` and ``parasitics/FF.spef``) are taken from the sign-off command's help and have not
  been seen on a sign-off run.
- The hold-buffer share on the placed database is 0%, since hold is repaired after the tree. The inflated copy
  came from hold repair on placement estimates with the ideal clock, not from the flow.
- Both simulations ran on the netlist of the older RTL.
