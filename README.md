# Data-Out sequencing engine

`dataout_engine` is the iSCSI target Data-Out sequencing engine of one 200GbE port of the storage array
front-end. It takes write tasks from the SCSI command processor, checks every Data-Out PDU against its task's
sequence state, places the payload into the buffer manager in 32-byte-aligned writes, and issues R2Ts,
recovery R2Ts and reissued R2Ts to the transmit PDU builder. It is one flat block in ASAP7 at 900 MHz, with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating, and its clock enters at the
north-east corner.

**Status: not signed off.** The design has been taken to GDS twice (runs `full2` and `close1`), and sign-off has
run in full on run `close1` in every mode at SS, TT and FF; its verdict is SIGNOFF FAIL. Setup and hold are met in
every mode and corner. The misses left are slew on nets across the context banks, clock slew at four flops,
single V8 cuts beside the macro grid, the RTL comparison of the R2T request stage, and four of the project's own
figures. Each stands in `signoff/pending` with its figure. The RTL is frozen at commit 3fb0748, and the outline is
fixed from the routed cell area of `full2` (`doc/plan.rst`, RTL freeze).

<img src="runs/routed.png" width="450" alt="routed layout">

Routed layout of run `close1`, drawn from its GDS by `flow/route_picture.py`, M4 to M7 and the M9 straps: context
banks along the south edge with M6 (red) running over them, staging in the south-east, hash ways in the north-west,
the event queue in the north centre.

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
| Outline | 1.6:1, 54% | 54.55% of the frozen core 292.464 x 182.790 um | `close1`, `scripts/cell_mix.tcl` |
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

The run records are in `runs/` (`runs/runs.csv` holds the table of runs, `runs/full2.rst` the first full pass,
`runs/close1.rst` the second, and `runs/close1_paths.txt` the worst path of each mode).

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
