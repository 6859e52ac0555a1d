# Data-Out sequencing engine

`dataout_engine` is the iSCSI target Data-Out sequencing engine of one 200GbE port of the storage array
front-end. It takes write tasks from the SCSI command processor, checks every Data-Out PDU against its task's
sequence state, places the payload into the buffer manager in 32-byte-aligned writes, and issues R2Ts,
recovery R2Ts and reissued R2Ts to the transmit PDU builder. It is one flat block in ASAP7 at 900 MHz, with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating, and its clock enters at the
north-east corner.

**Status: not signed off.** Sign-off last ran in full on run `close1` (commit 602d5cb) in every mode at SS, TT
and FF, with the verdict SIGNOFF FAIL. Setup and hold were met in every mode and corner there. Since then the die
is 1.6:1 on the locked outline, the `rx_` pins lie above the context banks, the scan chains follow the clock
leaves, the gate copies are smaller and synthesis keeps every flop. Those changes have reached global route in
runs `close2` and `close3`, and `close3` was routed and partly signed off, with new misses (`runs/close3.rst`). Every item still
open stands in `signoff/pending` with its best figure and cause. The RTL is frozen at commit 3fb0748.

<img src="runs/routed.png" width="450" alt="routed layout">

Routed layout of run `close3`, which has not been through sign-off, drawn from its GDS by `flow/route_picture.py`,
M4 to M7 and the M9 straps: context banks along the south edge with M6 (red) running over them, staging in the
south-east, hash ways in the north-west, the event queue in the north centre.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup at SS | 1111 ps, 30 ps uncertainty | +6.9 ps in func and capture, +5,429.8 ps in shift | `close1`, sign-off |
| Setup at TT and FF | met | +229.6 ps and +316.2 ps | `close1`, sign-off |
| Hold at SS, TT and FF | closed | +23.4, +13.0 and +2.1 ps | `close1`, sign-off |
| Slew | 227 ps (SDC) | 18 pins over at SS, worst 426 ps | `close1`, sign-off |
| Clock slew | 60 ps at TT | 84.1 ps at 4 flops | `close1`, sign-off |
| Insertion delay | 350 ps | 353.0 ps at SS, 260.7 ps at FF (extracted) | `close1`, `scripts/clock_report.tcl` |
| Skew | 80 ps | 76.0 ps at SS, 65.7 ps at FF (extracted) | `close1`, `scripts/clock_report.tcl` |
| Hold buffers | under 10% of cell area | 8.66% | `close1`, `scripts/cell_mix.tcl` |
| SLVT share | at most 28% of cells | 15.24% | `close1`, `scripts/cell_mix.tcl` |
| Outline | 1.6:1, 54% | 54.55% of the frozen core 292.464 x 182.790 um; the die is now 298.08 x 186.30 um, 1.600:1 | `close1`, `scripts/cell_mix.tcl`; die from commit f8cff1c |
| Cells | about 50,000 | 52,526 synthesized at `R2T_DEPTH` 32; 67,416 routed without taps | `close1` |
| Static IR | 3% per rail | 2.29% VDD, 2.27% VSS | `close1`, sign-off |
| DRC | no class beyond a stock block's | 12 V8 markers in 114 of 570 windows | `close1`, sign-off |
| Scan chains | every flop, pattern shifted through | 16 chains, 15,202 flops, pass | `close1`, `scripts/scan_shift_sim.py` |
| Control outputs after reset | none unknown | none | `close1`, `scripts/xcheck_sim.py` |
| Gate simulation | all bench runs | 24 of 24 | `close1`, sign-off |
| RTL comparison | final netlist matches the RTL | 464 registers of the R2T request stage differ | `close1`, sign-off |
| Payload throughput | 1000 beats per kcycle | 1000 | `close1`, sign-off bench |
| Header rate | 500 per kcycle | 500 | `close1`, sign-off bench |
| Header to first write | at most 9 cycles | 8 (TTT and hash paths) | bench, `+test=same_task`, `+test=unsolicited` |
| Coverage | 90% lines and branches | passed | `close1`, sign-off |
| Mutants | 26 of 30, 14 of 20 | passed | `close1`, sign-off |
| Power | | 121.1 mW in the workload | `close1`, sign-off |
| Sign-off | SIGNOFF PASS at both corners | SIGNOFF FAIL | `close1` |

The table above is run `close1`'s, the last with sign-off. At the tree and at global route, on the placement and
global-route estimates, run `close3` (commit 15d38d6) gave insertion delay 345.4 ps at SS, skew 67.5 ps, register
spread 36.6 ps, SRAM offset 8.3 ps, 4,002 hold buffers (3.62% of cell area) and setup -1.2 ps in the flow
(`runs/close3.rst`).

The run records are in `runs/` (`runs/runs.csv` holds the table of runs, `runs/full2.rst` the first full pass,
`runs/close1.rst` the second, `runs/close3.rst` the third, `runs/close1_paths.txt` the worst path of each mode,
`runs/close1_clock_arrivals.txt` each SRAM clock pin against its capturing flops, `runs/views.rst` the hand-off
views and `runs/eco.rst` the ECO stage).

## Open items

Each stands in `signoff/pending`, with its figure and run:

- Setup at SS: met in `close1` (+6.9 ps); -19.6 ps at 2 endpoints in `close3`'s partial sign-off, on the same
  path from `placement/command_ready` across the die. Hold at FF: -1.1 ps at one scan input in `close3`.
- Equivalence and gate simulation of the final netlist failed in `close3`: the scan reorder likely moved a buffer
  shared with functional loads on the way to `scan_out`. Each chain now keeps its last flop; not yet run.
- Slew across the context banks, clock slew at one balance buffer, 12 V8 cuts, insertion delay, register spread,
  SRAM offset and utilization: each has a fix in the flow that is not yet seen at sign-off.
- RTL comparison: passes on the synthesized netlist with every flop kept (run `rtlkeep`), not yet in a layout run.
- `runs/signoff.csv` is not recorded.
- The ECO stage (`make eco`) does not route: both trial routes stopped on DRT-1231 at pins that it had not
  touched (`runs/eco.rst`).

The block is not signed off, and release 1.0 has not been made.

## Documents

- `doc/plan.rst`: the design specification, with the pipeline, memories, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, packets, registers and the outcome wherever requests meet.
- `doc/units.rst`: the signals between the units.
- `doc/model.rst`: the two Murphi protocol models and what they found.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/clocking.rst`, `doc/integration.rst`: the clock tree and the notes for chip integration.

## Tools

The project needs the installed `signoff` command (sign-off of RTL, bench, timing and layout; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD, Python 3, the KLayout Python module for the layout picture, and
rumur (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage and mutants, the flow through global placement with its checks, and the early sign-off of the placed database. `.ci/run` calls it |
| `make bench` | The testbench alone through signoff |
| `make model` | Both protocol models under rumur, outside CI (about three minutes) |
| `make synth`, `make place`, `make cts`, `make global-route`, `make route`, `make finish` | The flow to each stage in `build/flow` (set `FLOW_VARIANT` for a separate run) |
| `make checks` | The project's own measurements on the final results of `FLOW_VARIANT` |
| `make bank-crossings`, `make hold-report` | Nets that cross the context bank row at global route; hold buffers by what they feed |
| `make views` | The hand-off views of a routed `FLOW_VARIANT` (below) |
| `make eco` | The ECO stage on a routed `FLOW_VARIANT` (`runs/eco.rst`; it does not yet route) |
| `make signoff` | The flow from a clean checkout to GDS, then `signoff`, `make checks` and `make views` on it; fails if any fails. Hours long, not in CI |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from the committed files.

## Hand-off views

`make views FLOW_VARIANT=<run>` builds the views of a routed run into `build/views/<run>/` in about 6 minutes on
4 threads (`VIEWS_THREADS`). The timing views and the SPEF take sign-off's extracted parasitics from
`build/signoff/dataout_engine/parasitics`, or from the folder that `VIEWS_PARASITICS` names. None is committed.

| View | Command | File in `build/views/<run>/` |
|---|---|---|
| GDS | `make views-gds` | `dataout_engine.gds` |
| LEF abstract | `make views-lef` | `dataout_engine.lef` |
| Liberty timing abstract, func, SS and FF | `make views-liberty` | `dataout_engine_SS.lib`, `dataout_engine_FF.lib` |
| Extracted parasitics, SS and FF | `make views-spef` | `dataout_engine_SS.spef`, `dataout_engine_FF.spef` |
| Netlist, and netlist with supplies | `make views-netlist` | `dataout_engine.v`, `dataout_engine.pg.v` |
| Boundary SDC, func, shift and capture at SS and FF | `make views-sdc` | `dataout_engine_<mode>_<corner>.sdc` |
| LEF and Liberty read back and timed against the block | `make views-compare` | `logs/compare_<corner>_abstract.log` |

The views of run `close1` were built and compared (`runs/views.rst`). The Liberty abstract leaves out the SDC's
derates and the early clock-to-output, so it is 10 to 37 ps optimistic at the ports; integration should time hold
on the netlist with the SPEF.
