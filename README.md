# Data-Out sequencing engine

`dataout_engine` is the iSCSI target Data-Out sequencing engine of one 200GbE port of the storage array
front-end. It takes write tasks from the SCSI command processor, checks every Data-Out PDU against its task's
sequence state, places the payload into the buffer manager in 32-byte-aligned writes, and issues R2Ts,
recovery R2Ts and reissued R2Ts to the transmit PDU builder. It is one flat block in ASAP7 at 900 MHz, with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating, and its clock enters at the
north-east corner.

**Status: not signed off.** The design has been taken to GDS once (run `full2`) and sign-off has run in full
on it in every mode at SS, TT and FF; its verdict is SIGNOFF FAIL. Each miss stands in `signoff/pending` with its
figure. The RTL is frozen at commit 3fb0748, and the outline is fixed from the routed cell area of `full2`
(`doc/plan.rst`, RTL freeze).

<img src="runs/routed.png" width="450" alt="routed layout">

Routed layout of run `full2`, drawn from its GDS by `flow/route_picture.py`, M4 to M7 and the M9 straps: context banks along the south edge with M6 (red)
running over them, staging in the south-east, hash ways in the north-west, the event queue in the north centre.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup at SS | 1111 ps, 30 ps uncertainty | -23.8 ps in func and capture, 4 endpoints; shift met | `full2`, sign-off |
| Setup at TT and FF | met | met in every mode | `full2`, sign-off |
| Hold at FF | closed | -2.8 ps, 7 endpoints on scan shift paths | `full2`, sign-off |
| Hold at SS and TT | closed | met | `full2`, sign-off |
| Insertion delay | 350 ps | 390.5 ps at SS, 291.2 ps at FF (extracted) | `full2`, `scripts/clock_report.tcl` |
| Skew | 80 ps | 98.7 ps at SS, 85.3 ps at FF (extracted) | `full2`, `scripts/clock_report.tcl` |
| Hold buffers | under 10% of cell area | 6.29% | `full2`, `scripts/cell_mix.tcl` |
| SLVT share | at most 28% of cells | 15.67% | `full2`, `scripts/cell_mix.tcl` |
| Outline | 1.6:1, 54% | 54.46% of the pre-freeze core 291.3 x 182.0 um; frozen core 292.464 x 182.790 um | `full2`, `scripts/cell_mix.tcl` |
| Cells | about 50,000 | 53,064 synthesized at `R2T_DEPTH` 32; 64,673 routed without taps | `full2` |
| Static IR | 3% per rail | not computed (three trunk buffers off the supply nets) | `full2`, sign-off |
| DRC | no class beyond a stock block's | 3 rules, 72 markers in 114 of 570 windows | `full2`, sign-off |
| Scan chains | every flop, pattern shifted through | 16 chains, 15,208 flops, pass | `full2`, `scripts/scan_shift_sim.py` |
| Control outputs after reset | none unknown | none | `full2`, `scripts/xcheck_sim.py` |
| Gate simulation | all bench runs | 20 of 24; the one-cycle reset runs hang | `full2`, sign-off |
| Payload throughput | 1000 beats per kcycle | 1000 | `full2`, sign-off bench |
| Header rate | 500 per kcycle | 500 | `full2`, sign-off bench |
| Header to first write | at most 9 cycles | 8 (TTT and hash paths) | bench, `+test=same_task`, `+test=unsolicited` |
| Coverage | 90% lines and branches | passed | `full2`, sign-off |
| Mutants | 26 of 30, 14 of 20 | passed | `full2`, sign-off |
| Power | | 121.1 mW in the workload | `full2`, sign-off |
| Sign-off | SIGNOFF PASS at both corners | SIGNOFF FAIL | `full2` |

The run records are in `runs/` (`runs/runs.csv` holds the table of runs, `runs/full2.rst` the first full pass,
`runs/full2_paths.txt` the worst path of each mode).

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
| `make signoff` | The flow from a clean checkout to GDS, then `signoff` and `make checks` on it; fails if either fails. Hours long, not in CI |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from the committed files.
