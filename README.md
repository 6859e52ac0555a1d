# Data-Out sequencing engine

`dataout_engine` is the iSCSI target Data-Out sequencing engine of one 200GbE port of the storage array
front-end. It takes write tasks from the SCSI command processor, checks every Data-Out PDU against its task's
sequence state, places the payload into the buffer manager in 32-byte-aligned writes, and issues R2Ts,
recovery R2Ts and reissued R2Ts to the transmit PDU builder. It is one flat block in ASAP7 at 900 MHz, with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating, and its clock enters at the
north-east corner.

**Status: not signed off.** Run `rel6` lays out commit 4506caf, which mends three engine faults of release 1.0:
the expected DataSN wrapped after 65,536 PDUs, an aborted task's R2T could appear after `setup_abort_done`, and a
grant to a completed task lost an R2T entry until reset. Sign-off of its final variant `base_eco2_swap` gave
SIGNOFF PASS in func, shift and capture at SS, TT and FF. Three of the project's own figures miss and stand in `signoff/pending`: utilization is 54.39% of
the core against the specification's 54%, throughput falls to 970 beats and 485 headers per 1,000 cycles while
tasks wait for R2T entries, and the register spread of the clock tree is 40.6 ps against the plan's 30 ps.
Release 1.0 (commit 1d10b52, run `rel5`) is the last build that passed with nothing pending, and it carries the
three faults.

<img src="runs/placed.png" width="450" alt="placement by unit">

Placement of run `rel6` by unit, with the 16 SRAM macros outlined and named, drawn from the final database of
`base_eco2_swap` by `make pictures`. The context banks lie along the south edge, staging in the south-east corner, the
hash ways in the north-west and the event queue in the north centre. `runs/clock_tree.png` shows the clock tree
and `runs/routed.png` the routing over the same floorplan.

## Build

| Item | Value |
|---|---|
| Commit | 4506caf for the RTL, the flow and the first ECO; fb6102c for the ECO stage as run; dfa5011 for the driver swap. The commits after dfa5011 change documents and records |
| Run | `rel6` (`runs/rel6.rst`): `make signoff` in a fresh clone of 4506caf with `build/` empty, then at fb6102c `make signoff ECO_VARIANT=base_eco2 SIGNOFF_ECO_OUT=build/signoff/dataout_engine_eco2`, then at dfa5011 `make eco-swap FLOW_VARIANT=base_eco2 ECO_SWAP=wire30310` and sign-off of `base_eco2_swap` |
| Variant | `base_eco2_swap`: the routed `base`, with three clock gates split by the ECO stage (`base_eco2`) and one scan enable buffer swapped for its SLVT twin |
| Sign-off | SIGNOFF PASS, 28 checks passed |
| Own checks | `make checks`: FAIL on utilization (54.39%) and the plan's register spread (40.6 ps at SS); the scan shift and the unknowns after reset pass |
| Views | `make views` and `make views-compare`: PASS; no port figure of the Liberty views is optimistic against the derated block |
| Release bars | not run, since `signoff/pending` is not empty |

To build the same database, clone dfa5011 and run `make signoff`, which gives the ECO variant as `base_eco`, then
`make eco-swap FLOW_VARIANT=base_eco ECO_SWAP=wire30310` and `signoff run signoff/dataout_engine.toml -D
variant=base_eco_swap`. The swap is not yet a stage of `make signoff`. A stopped `make signoff` starts again from
the last result that it saved. On this machine's 15 cores `rel6` took 4 h 35 min from synthesis to the last view, with two ECO rounds, the swap and three sign-offs, stage by stage in `runs/rel6.rst`.

Two sign-offs of `rel6` failed on slew alone, each mended by a scripted ECO on the routed database:

- `base_eco` (commit 4506caf): the ECO's slew repair put the delay cell HB1xp67 on two new scan enable nets,
  which then drove their routed wire at 378 ps at SS. Commit fb6102c bars the delay cells from the ECO's slew and
  setup repair, and `base_eco2` is that ECO run again.
- `base_eco2`: three SE pins of FIFO entry gates at the far end of one scan enable net read 227.5 ps at FF against
  227 ps. `make eco-swap` swaps the net's driver, `wire30310`, from `BUFx24_ASAP7_75t_R` to its SLVT twin.

The margins are thin in three places:

- Setup at SS is +4.9 ps in func and capture, against 20.4 ps in release 1.0. Global placement spread the
  cells further than before (`runs/rel6.rst`), and the worst path (`runs/rel6_paths.txt`) lies in the R2T
  scheduler's search stage.
- Hold at FF is +6.4 ps, the clock slew at TT 53.3 ps against 60 ps, and the insertion delay at SS
  346.9 ps against 350 ps.
- The main flow's tree leaves flops over the clock slew limit at TT (60.8 ps in `rel6`), behind gate copies whose
  leaf nets the detailed router lays longer than their half-perimeter. `make signoff` reads the miss from the
  flow's own extraction and sends the variant to the ECO stage, which splits those gates, before its only
  sign-off. A build that stops after the flow's own GDS is not signed off.

## Targets and results

Every figure is from variant `base_eco2_swap` of run `rel6`, sign-off's and the own checks'.

| Item | Target | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every corner | **SIGNOFF PASS**, 28 checks passed | sign-off |
| Setup at SS | 1111 ps, 30 ps uncertainty | +4.9 ps in func and capture, +5,505.0 ps in shift | sign-off |
| Setup at TT and FF | met | +256.8 ps and +345.4 ps | sign-off |
| Hold at SS, TT and FF | closed | +29.6, +19.1 and +6.4 ps | sign-off |
| Slew and capacitance | 227 ps and the library's limits | 0 pins over, worst 216.3 ps at SS and 225.7 ps at FF | sign-off |
| Clock slew | 60 ps at TT | 53.3 ps, 0 of 15,205 flops over | sign-off |
| Port skew | 55.6 ps in func | 37.0 ps at SS | sign-off |
| Insertion delay | 350 ps | 346.9 ps at SS, 245.4 ps at FF (extracted) | `scripts/clock_report.tcl` |
| Skew | 80 ps | 65.4 ps at SS, 46.7 ps at FF (extracted, with the 5% derate); sign-off's own figure is 59.6 ps | `scripts/clock_report.tcl` |
| Register spread, the plan's share of the skew | 30 ps | **not met**: 40.6 ps at SS, 25.6 ps at FF | `scripts/clock_report.tcl` |
| Hold buffers | under 10% of cell area | 4.28%, 6,594 buffers | `scripts/cell_mix.tcl` |
| SLVT share | at most 28% of cells | 13.71% | `scripts/cell_mix.tcl` |
| Outline | 1.6:1, 54% | die 298.35 x 186.30 um, 1.601:1, 55,583 um2; **54.39%** of the core | sign-off, `scripts/cell_mix.tcl` |
| Cells | about 50,000 | 52,500 synthesized; 67,497 placed without fill and taps | sign-off |
| Static IR | 3% per rail | 2.29% on VDD, 2.27% on VSS | sign-off |
| DRC | no class beyond a stock block's | none, in 114 of 570 windows | sign-off |
| LVS, equivalence, RTL comparison | pass | pass; 7 of 48,421 RTL compare points rest on random cycles | sign-off |
| Gate simulation | all bench runs | 24 of 24, the reset runs among them | sign-off |
| Scan chains | every flop, pattern shifted through | 16 chains, 15,205 flops, pass | `scripts/scan_shift_sim.py` |
| Control outputs after reset | none unknown | none | `scripts/xcheck_sim.py` |
| Payload throughput | 1000 beats per kcycle | 1000 writes | sign-off bench |
| Header rate | 500 per kcycle | 500 | sign-off bench |
| Throughput while tasks wait for R2T entries | 1000 beats and 500 headers per kcycle | **not met**: 970 writes and 485 headers in the worst 1000 cycles, 992 and 496 over the window, as grants take header slots | bench, grant workload |
| Coverage, mutants | 90% lines and branches; mutant limits | 100% and 100%; passed | sign-off |
| Power | | 122.9 mW in the workload at TT, 98.9 mW of it the SRAMs' assumed power | sign-off |

`runs/signoff.csv` holds sign-off's recorded figures of `base_eco2_swap` in `rel6`. `runs/rel6_paths.txt` gives its
worst setup and hold paths and its worst clock slew and slew pins, cut from sign-off's reports by
`scripts/worst_paths.py`. `runs/tree_trials.rst` gives the clock tree trials behind the tree.

## Open items

`signoff/pending` lists three misses of the project's own figures:

- `utilization`: 54.39% of the core against 54%. Synthesis gave 30 um2 less than release 1.0's RTL, but global
  placement converged where release 1.0's had reverted to a snapshot at 20% overflow, and the repair before the
  tree buffered 463 nets. The die is already at the largest area that the specification allows (`runs/rel6.rst`).
- `throughput_grants`: while tasks wait for R2T entries, each grant of a freed entry takes a header slot, and
  the bench's grant workload of 200 tasks with 64-byte PDUs gets 970 writes and 485 headers in its worst 1,000
  cycles (the Data-Out engine interface, Throughput and latency). Meeting it needs a change to the header
  pipeline, which was not made.
- `register_spread`: 40.6 ps at SS against the plan's 30 ps, the share of the skew that the plan gives the flops.
  The skew itself is 65.4 ps against the specification's 80 ps.

What remains unchecked or weak:

- The release bars were not run on `rel6`, and the driver swap is a stage run by hand.
- The DRC deck ran on 114 of the die's 570 windows. The SRAM views are typical only, so their timing, power and
  clock loads are estimates.
- The ECO stage adds hold buffers from an edit session that times the new leaf nets without wire (`runs/eco.rst`).
- The Liberty views' margins are constants over each table, taken at the SDC's drive and loads.
- A gap event may reissue an R2T made after its gap header, when a resend ends the sequence first.
  `+test=recovery` reaches this by sweeping the resend 2 to 11 edges behind the gap header, and the reference
  model allows such a reissue within 20 edges of the header, the interface's bound for a recovery R2T with the
  engine otherwise idle. The interface states no bound under load, so the model could reject a legal late event
  there, and a model that accepted any reissue would still pass every bench run and the mutant draw.
- `+test=bursts` and `+test=unsolicited` each end a sequence of exactly 65,536 PDUs with F on DataSN 65,535, and
  the next sequence must be accepted from DataSN 0. A scratch copy of the RTL that keeps the expected DataSN's
  bit 16 after a sequence end failed both runs.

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
| `make eco`, `make eco-route` | The ECO stage on a routed `FLOW_VARIANT`, and its route rounds alone (`runs/eco.rst`) |
| `make eco-swap` | Swaps the drivers named in `ECO_SWAP` for their SLVT twins on a routed `FLOW_VARIANT`, into `<variant>_swap`, with no wire change |
| `make clock-screen` | The clock slew at TT of a routed `FLOW_VARIANT` on the flow's own extraction, by clock gate and buffer |
| `make signoff` | The flow from a clean checkout to GDS and the clock screen, then `signoff --record`. Where the screen finds a flop over 60 ps of clock slew at TT, `make eco` on the flow's extraction into `base_eco` and sign-off of that alone; otherwise sign-off of `base`, and where that fails, `make eco` on its parasitics and sign-off again. Then `make checks` and `make views` on the variant signed off last; fails if any fails. Starts again from the last saved stage, and writes each stage's time to `build/stage_times.txt`. Hours on 15 cores, not in CI |
| `make release` | `signoff run --release` on the variant that `make signoff` judged last |
| `make pictures` | Placement, clock tree and routing pictures of a routed `FLOW_VARIANT` |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from the committed files.

## Hand-off views

`make views FLOW_VARIANT=<run>` builds the views of a routed run into `build/views/<run>/`. The timing views and
the SPEF take sign-off's extracted parasitics from `build/signoff/dataout_engine/parasitics`, or from the folder
that `VIEWS_PARASITICS` names. None is committed. `doc/integration.rst` says how the chip team reads them.

| View | Command | File in `build/views/<run>/` |
|---|---|---|
| GDS | `make views-gds` | `dataout_engine.gds` |
| LEF abstract | `make views-lef` | `dataout_engine.lef` |
| Liberty timing model, func, SS and FF, late and early | `make views-liberty` | `dataout_engine_SS.lib`, `dataout_engine_SS_early.lib`, and the same at FF |
| Extracted parasitics, SS and FF | `make views-spef` | `dataout_engine_SS.spef`, `dataout_engine_FF.spef` |
| Netlist, and netlist with supplies | `make views-netlist` | `dataout_engine.v`, `dataout_engine.pg.v` |
| Boundary SDC, func, shift and capture at SS and FF | `make views-sdc` | `dataout_engine_<mode>_<corner>.sdc` |
| Boundary SDCs against their modes, and the Liberty views against the block at every port | `make views-compare` | `logs/compare_<corner>_*.log` |
