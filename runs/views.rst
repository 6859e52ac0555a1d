Hand-off views of run close1
============================

We built the hand-off views from the routed results of run ``close1`` (commit 602d5cb) and sign-off's extracted
parasitics of that run, with ``make views FLOW_VARIANT=close1`` and ``VIEWS_PARASITICS`` naming sign-off's
``parasitics`` folder, then read the LEF and Liberty views back with ``make views-compare``. Every OpenROAD session
ran on 4 threads. ``make views`` took 5.5 minutes and ``make views-compare`` about 4 minutes more. The views land in
``build/views/close1``:

=======  ====================================  ===========================================================
View     Files                                 Contents
=======  ====================================  ===========================================================
GDS      ``dataout_engine.gds``                A copy of ``6_final.gds`` (123 MB), which the flow streamed
                                               from ``6_final.def`` with the platform's KLayout layer map.
                                               One top cell with 191,203 cell instances, the 16 SRAMs among
                                               them as empty cells
LEF      ``dataout_engine.lef``                296.784 x 187.11 um, 1,256 signal pins (400 on M4, 230 on M5,
                                               397 on M6, 229 on M7), ``VDD`` and ``VSS`` with 27 M9 straps
                                               and 94 or 96 M8 straps each, obstructions on M1 to M8 (214 kB)
Liberty  ``dataout_engine_SS.lib``,            Mode func. 1,256 pins and two ``pg_pin`` groups, 698 setup
         ``dataout_engine_FF.lib``             and 698 hold arcs, 523 clock-to-output arcs, and the tree's
                                               early and late latency on ``clk`` (1.0 MB each)
SPEF     ``dataout_engine_SS.spef``,           Copies of sign-off's extraction (142 MB each)
         ``dataout_engine_FF.spef``
Netlist  ``dataout_engine.v``,                 A copy of ``6_final.v`` without fill, tap and decap cells
         ``dataout_engine.pg.v``               (12 MB), and every one of the 191,203 instances with its
                                               supply pins on ``VDD`` and ``VSS`` (22 MB)
SDC      ``dataout_engine_MODE_CORNER.sdc``    func, shift and capture at SS and FF, each with 2,510 port
                                               delays against the clock at the ``clk`` port
=======  ====================================  ===========================================================

Supply shapes in the LEF
------------------------

``write_abstract_lef -bloat_occupied_layers`` wrote one obstruction per layer from y = 0.085 um to the top edge,
on M8 and M9 as on M1 to M7, so the M9 supply pins lay under an obstruction of their own layer and nothing could
be routed over the block. The supplies got their M9 straps only, and the M8 straps over the macros were part of
the obstruction. Without the option it wrote 293 merged M8 obstructions and repeated the 54 M9 straps as
obstructions. ``flow/views_lef.tcl`` now rewrites the abstract from the database:

- M1 to M7 are obstructed over the whole outline, from y = 0.
- The M8 straps of each supply join its pin beside the M9 straps.
- M8 is obstructed under each of the 54 M9 straps, where the via stacks from M2 land, and at 69 stack shapes of
  ``VSS`` beside the strap at x = 199.96 um. These are the single V8 cuts named in the record of the second full
  pass, which commit 20bda65 removes.
- M9 carries the supply pins alone.

The Liberty written by ``write_timing_model`` listed ``VDD`` and ``VSS`` as signal inputs of no capacitance.
``flow/views_liberty.tcl`` turns them into ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage.

Boundary constraints
--------------------

The mode SDC counts every port budget from the clock pin of the register nearest the mean arrival, which exists
only in the routed block. ``flow/views_boundary.tcl`` reads the mode SDC on the routed database with sign-off's
parasitics, writes it out, and moves each port delay to the clock at the ``clk`` port by that register's arrival.
The SRAM derates are left out, since no SRAM path reaches a port. The reference registers match sign-off's in
func and capture:

::

  views_boundary func SS: reference pin r2t_scheduler/entry[5].tag[8]$_DFF_P_/CLK, arrival in ps early 273.8 late 325.0
  views_boundary func FF: reference pin r2t_scheduler/decide_tag[15]$_DFF_P_/CLK, arrival in ps early 196.0 late 231.7

The first boundary SDC moved each output delay by the arrival on the side of the capturing edge, early for the
maximum. OpenSTA takes the reference pin's late arrival for a maximum delay and its early arrival for a minimum,
on outputs as on inputs, so every output slack came out low by the gap between the two. The script now follows
OpenSTA. We then removed the clock port's driving cell from the boundary SDC as well, and every port slack moved
by that cell's share of the clock arrival. The boundary SDC now keeps it, and only the Liberty session drops it.
Worst slack of the func ports of the block, boundary SDC against the mode SDC:

=====================================  =================  =================
Boundary SDC                           SS                 FF
=====================================  =================  =================
Outputs moved by the capture side      -51.2 ps           -35.7 ps
Clock port without driving cell        -11.6 or +15.8 ps  -5.7 or +7.4 ps
Driving cell kept, late for maximum    0.0 ps             0.0 ps
=====================================  =================  =================

A first Liberty view was written while the driving cell was still on the clock port, because its filter missed
the line. Its early clock latency was 12.2 ps longer at SS (249.2 against 237.0 ps, rise) and 6.0 ps longer at FF,
which a chip timing run would have added to its own clock driver.

Abstract against the block
--------------------------

``flow/views_compare.tcl`` reads the platform's Liberty and LEF, the LEF and Liberty views, and a wrapper module
that instantiates the block as a macro, and times its ports under the SDC that the model was written from. The
block is timed flat under the same SDC with sign-off's SPEF. Port delays and uncertainty are set to zero, so each
figure is in ps from the clock edge at the ``clk`` pin: the setup and hold time that an input needs, and the
latest and earliest output change. The wrapper's inputs are left undriven, because the model's arcs already hold
the SDC's ``BUFx2`` input drive. The table gives the worst port of each group in func with the SDC's 5% derates:

============  ==========================  ========  =========  ========  =========
Group         Figure                      SS flat   SS model   FF flat   FF model
============  ==========================  ========  =========  ========  =========
``rx_``       Input setup                 215.5     178.1      33.0      11.4
``rx_``       Input hold                  199.1     177.6      167.2     153.0
``rx_``       Clock to output, latest     426.1     425.7      281.0     280.6
``rx_``       Clock to output, earliest   356.2     374.3      237.6     249.1
``setup_``    Input setup                 43.0      20.3       -31.6     -45.6
``setup_``    Input hold                  201.1     183.3      166.0     152.9
``setup_``    Clock to output, latest     509.4     508.8      328.9     328.4
``setup_``    Clock to output, earliest   354.1     370.9      232.1     241.9
``r2t_``      Input setup                 226.8     194.2      61.8      42.0
``r2t_``      Input hold                  105.7     79.9       115.2     98.2
``r2t_``      Clock to output, latest     484.5     484.2      312.3     312.0
``r2t_``      Clock to output, earliest   360.3     383.8      242.6     257.5
``place_``    Input setup                 -63.6     -85.3      -100.5    -114.3
``place_``    Input hold                  161.6     140.7      157.3     143.0
``place_``    Clock to output, latest     470.3     469.4      312.7     312.2
``place_``    Clock to output, earliest   373.1     395.1      249.6     263.9
============  ==========================  ========  =========  ========  =========

With the derates unset in both sessions, setup and hold agree to 0.0 ps and the latest output change to within
0.8 ps, the rest being the model's interpolation in load. Two differences remain, both optimistic:

- ``write_timing_model`` sets the SDC's derates aside, and the derate of a cell delay does not reach a setup or
  hold arc. The model's setup and hold times are 13 to 37 ps short of the derated block's. The latest output
  change still agrees, because the derate does reach the clock-to-output arc.
- The model has one clock-to-output arc per output, from the late paths. The earliest output change of the model
  is 10 to 24 ps later than the block's, so hold at a neighbour's input is that much optimistic.

Hold at the block's boundary and at its neighbours should therefore be timed on the netlist and SPEF views, or
with these margins on the model.

Unchecked and open
------------------

- The SS, FF and TT SPEF files of sign-off are one extraction, byte for byte, so the two SPEF views are equal.
- In shift, the mode SDC's mean arrival covered 1,630 of the 15,202 registers in our session at SS, and it picked
  ``r2t_scheduler/age[339]`` at SS and ``r2t_scheduler/reserve_task[0][7]`` at FF. Sign-off's own constraints of
  run close1 name the func registers in every mode. The shift boundary SDCs therefore move the port delays by
  arrivals 12.8 ps (early) and 16.9 ps (late) smaller than those of sign-off's register at SS, and 8.2 and
  12.6 ps smaller at FF. We did not find why the two sessions measure different registers.
- Only func has a Liberty view. ``scan_en`` has no arcs in it, since the mode holds it low. The boundary SDCs of
  shift and capture were not compared with their modes.
- The GDS was read with KLayout for its top cell, instances, layers and pin labels only. DRC and LVS were not run
  on the copy, nor LVS with ``dataout_engine.pg.v``.
- The LEF was read back and linked against the Liberty view (all 1,256 signal pins found), but no placement or
  routing used it, so pin access from above the block was not tried.
- The checks of ``flow/views_compare.tcl`` were seen to fail once: a Liberty copy without ``rx_hdr_valid`` stopped
  it with ``LEF pin rx_hdr_valid has no port in the Liberty view``, and ``make views-sdc`` with a parasitics folder
  that does not exist stopped at ``cannot read file .../SS.spef``.

Views of run rel1
-----------------

``make signoff`` built the views of run ``rel1`` (commit d441c98) into ``build/views/base`` of its clone, and
``make views-compare`` then timed them against the block, with the sessions above. The LEF holds 1,256 signal
pins and both supplies on 298.08 x 186.30 um, and each Liberty view 1,256 pins and 1,921 timing groups. Worst
port of each group in func with the 5% derates, in ps from the clock edge at ``clk``:

============  ==========================  ========  =========  ========  =========
Group         Figure                      SS flat   SS model   FF flat   FF model
============  ==========================  ========  =========  ========  =========
``rx_``       Input setup                 207.0     173.9      42.6      23.2
``rx_``       Input hold                  180.9     158.7      163.7     148.9
``rx_``       Clock to output, latest     494.9     494.5      341.7     341.2
``rx_``       Clock to output, earliest   385.9     409.7      270.4     287.0
``setup_``    Input setup                 14.0      -10.4      -49.5     -64.8
``setup_``    Input hold                  191.1     172.6      159.5     147.2
``setup_``    Clock to output, latest     484.7     484.4      319.9     319.6
``setup_``    Clock to output, earliest   373.9     393.8      256.4     267.8
``r2t_``      Input setup                 199.9     166.5      50.5      31.0
``r2t_``      Input hold                  75.3      49.5       94.2      77.3
``r2t_``      Clock to output, latest     513.8     513.6      341.2     340.9
``r2t_``      Clock to output, earliest   368.8     388.8      243.4     256.6
``place_``    Input setup                 -67.7     -88.6      -97.6     -110.7
``place_``    Input hold                  164.6     144.8      150.6     137.1
``place_``    Clock to output, latest     500.3     499.8      327.4     327.0
``place_``    Clock to output, earliest   367.2     383.2      245.3     255.4
============  ==========================  ========  =========  ========  =========

Without the derates, setup and hold agree to 0.0 ps and the latest output change to within 0.5 ps. The model's
setup and hold times are 12 to 34 ps short of the derated block's, and its earliest output change 10 to 24 ps
late, the same two optimistic differences as in ``close1``. The boundary SDCs give the mode SDCs' port slacks to
0.0 ps in func at both corners.

Views of release run rel4
-------------------------

``make signoff`` built the views of variant ``base_eco`` of release run ``rel4`` into ``build/views/base_eco`` of
its clone, with sign-off's parasitics of that variant, and ``make views-compare`` then ran once a corner. Two
changes since ``rel1`` stand behind the figures below.

Shift sessions clock every register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift sessions of ``rel1`` measured their mean arrival over about 1,630 registers, because the kit's clock
gate disables its default arc by a condition on its falling arc, and with ``scan_en`` held high OpenSTA then
passes no rising edge through the gate. Sign-off reads a copy of the library without that condition.
``flow/views_libraries.tcl`` now makes the same copy for each view session, in the session's own folder, and
the boundary session stops where any register clock pin has no arrival. With the kit's library, on the clock
tree database of a clone of commit 72f31ff with estimated parasitics, shift stopped at ``13573 of 15220 register
clock pins have no clock arrival``. In
``rel4`` every session clocked all 15,220 register clock pins, and each mode took the same reference register
as sign-off's own constraints at each corner: ``r2t_scheduler/entry[12].length[11]`` at SS and
``placement/entry[1893]`` at FF.

Model margins
~~~~~~~~~~~~~

``write_timing_model`` leaves the derates out of the model, and keeps one clock-to-output arc per output. The
view script now times every port of the derated block and of the model as written, and
``flow/views_margin.py`` adds each port's difference to its arcs, with 1 ps more (``doc/integration.rst``).
Largest margin of any port, in ps:

=========================  =========  =========
Figure                     SS         FF
=========================  =========  =========
Setup time                 32.3       19.8
Hold time                  26.2       17.0
Latest output change       25.6       16.2
Earliest output change     44.5       29.0
=========================  =========  =========

Each table of a port's arcs moves by its margin, 681 setup and 681 hold arcs and 507 clock-to-output arcs at each
corner.

