# Data-Out sequencing engine

`dataout_engine` is the iSCSI target Data-Out sequencing engine of one 200GbE port of the storage array
front-end. It takes write tasks from the SCSI command processor, checks every Data-Out PDU against its task's
sequence state, places the payload into the buffer manager in 32-byte-aligned writes, and issues R2Ts,
recovery R2Ts and reissued R2Ts to the transmit PDU builder. It is one flat block in ASAP7 at 900 MHz, with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating, and its clock enters at the
north-east corner.

**Status: not signed off.** The design is synthesized and placed on its own floorplan with setup met at the
slow corner. The clock tree, hold repair, routing, GDS and the full sign-off run are not done yet; each open
item stands in `signoff/pending` with its figure.

<img src="runs/placed.png" width="450" alt="placed layout">

Placed layout of run `place_s5`: context banks along the south edge, staging in the south-east, hash ways in
the north-west, the event queue in the north centre, the R2T scheduler (orange) in the north-east.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 1111 ps, 30 ps uncertainty | +12.6 ps WNS, 0 failing, ideal clock at placement | `place_s5` |
| Hold at SS and FF | closed | -14.0 ps at the SRAM inputs before the tree; not repaired yet | `place_s5` |
| Cells | about 50,000 | 53,064 synthesized at `R2T_DEPTH` 32; 49,536 placed without taps | `place_s5`, `runs/depth.rst` |
| Outline | 1.6:1, 54% | core 291.3 x 182.0 um (1.601), 52.9% placed | `place_s5` |
| SLVT share | at most 28% of cells | 15.0% | `place_s5` |
| Payload throughput | 1000 beats per kcycle | 1000 | bench, `+test=workload` |
| Header rate | 500 per kcycle | 500 | bench, `+test=workload` |
| Header to first write | at most 9 cycles | 8 (TTT and hash paths) | bench, `+test=same_task`, `+test=unsolicited` |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage at 2bff89d |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants at 2bff89d |
| Insertion delay | 350 ps | 541 ps at SS (trial, no repair) | `cts_trial` |
| Skew | 80 ps | 110 ps at SS (trial, no repair) | `cts_trial` |
| Hold buffers | under 10% of cell area | not measured | |
| Static IR | 3% per rail | not measured | |
| Sign-off | SIGNOFF PASS at both corners | not run in full | |

The run records are in `runs/` (`runs/runs.csv` holds the table of runs). The figures of the bench come from
`signoff run signoff/dataout_engine.toml --only lock,design,bench,coverage,mutants` at commit 2bff89d.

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
read_slang, Verilator, Icarus Verilog, OpenROAD, Python 3, and rumur (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage and mutants, the flow through global placement with its checks, and the early sign-off of the placed database. `.ci/run` calls it |
| `make bench` | The testbench alone through signoff |
| `make model` | Both protocol models under rumur, outside CI (about three minutes) |
| `make synth`, `make floorplan`, `make place` | The flow to each stage in `build/flow` (set `FLOW_VARIANT` for a separate run) |
| `make signoff` | The full sign-off run; it fails until the flow reaches GDS |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from the committed files.
