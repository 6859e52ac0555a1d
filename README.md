# Data-Out sequencing engine

`dataout_engine` is the iSCSI target Data-Out sequencing engine of one 200GbE port of the storage array
front-end. It takes write tasks from the SCSI command processor, checks every Data-Out PDU against its task's
sequence state, places the payload into the buffer manager in 32-byte-aligned writes, and issues R2Ts,
recovery R2Ts and reissued R2Ts to the transmit PDU builder. It is one flat block in ASAP7 at 900 MHz, with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating, and its clock enters at the
north-east corner.

**Status: signed off by the sign-off command, with one target of the specification missed.** Run `rel7` lays
out commit 88f14ff, the engine of `rel6` (which mended three faults of release 1.0) with global placement stopped
at 18% overflow. Sign-off of its ECO variant `base_eco` gave SIGNOFF PASS in func, shift and capture at SS, TT and
FF, and the project's own checks pass. One row stands in `signoff/pending`: while tasks wait for R2T entries,
throughput falls to 970 beats and 485 headers in the worst 1,000 cycles of the bench's grant workload, against
the specification's 1,000 and 500. Release 1.0 (commit 1d10b52, run `rel5`) is the last build that passed with
nothing pending, and it carries the three faults.

<img src="runs/placed.png" width="450" alt="placement by unit">

Placement of run `rel7` by unit, with the 16 SRAM macros outlined and named, drawn from the final database of
`base_eco` by `make pictures`. The context banks lie along the south edge, staging in the south-east corner, the
hash ways in the north-west and the event queue in the north centre. `runs/clock_tree.png` shows the clock tree
and `runs/routed.png` the routing over the same floorplan.

## Build

| Item | Value |
|---|---|
| Commit | 88f14ff for the RTL, the flow and the ECO stage; 38b38ee for the bench that sign-off ran. The commits after 38b38ee change documents and records |
| Run | `rel7` (`runs/rel7.rst`): `make signoff` in a fresh clone of 88f14ff with `build/` empty, with 38b38ee pulled into the clone during the detailed route |
| Variant | `base_eco`: the routed `base`, with one clock gate split by the ECO stage |
| Sign-off | SIGNOFF PASS, 28 checks passed |
| Own checks | `make checks`: PASS |
| Views | `make views` and `make views-compare`: PASS; no port figure of the Liberty views is optimistic against the derated block |
| Release bars | `make release`: SIGNOFF PASS, 29 checks passed, the record check matching 26 figures of `runs/signoff.csv`. The sign-off command does not judge the row of `signoff/pending`, which stays a miss of the specification |

To build the same database, clone 38b38ee or later and run `make signoff`. A stopped `make signoff` starts again
from the last result that it saved. On this machine's 15 cores `rel7` took 2 h 46 min from synthesis to the last
view, stage by stage in `runs/rel7.rst`.

The margins are thin in three places:

- Setup at SS is +7.0 ps in func and capture, against 20.4 ps in release 1.0. The worst path
  (`runs/rel7_paths.txt`) runs through the S5 context choice of `seq_check`. The flow repairs setup to a margin of
  5 ps in the ECO stage.
- Hold at FF is +5.8 ps, the clock slew at TT 54.5 ps against 60 ps, and the insertion delay at SS 348.4 ps
  against 350 ps.
- The main flow's tree leaves flops over the clock slew limit at TT (61.2 ps in `rel7`), behind gate copies whose
  leaf nets the detailed router lays longer than their half-perimeter. `make signoff` reads the miss from the
  flow's own extraction and sends the variant to the ECO stage, which splits those gates, before its only
  sign-off. A build that stops after the flow's own GDS is not signed off.

## Targets and results

Every figure is from variant `base_eco` of run `rel7`, sign-off's and the own checks'.

| Item | Target | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every corner | **SIGNOFF PASS**, 28 checks passed | sign-off |
| Setup at SS | 1111 ps, 30 ps uncertainty | +7.0 ps in func and capture, +5,491.3 ps in shift | sign-off |
| Setup at TT and FF | met | +280.4 ps and +345.8 ps | sign-off |
| Hold at SS, TT and FF | closed | +29.3, +18.6 and +5.8 ps | sign-off |
| Slew and capacitance | 227 ps and the library's limits | 0 pins over, worst 214.8 ps at SS and 207.9 ps at FF | sign-off |
| Clock slew | 60 ps at TT | 54.5 ps, 0 of 15,205 flops over | sign-off |
| Port skew | 55.6 ps in func | 17.4 ps at SS | sign-off |
| Insertion delay | 350 ps | 348.4 ps at SS, 243.9 ps at FF (extracted) | `scripts/clock_report.tcl` |
| Skew | 80 ps | 51.3 ps at SS, 37.9 ps at FF (extracted, with the 5% derate); sign-off's own figure is 47.7 ps | `scripts/clock_report.tcl` |
| Register spread, the plan's share of the skew | 30 ps | 28.9 ps at SS, 21.4 ps at FF | `scripts/clock_report.tcl` |
| Hold buffers | under 10% of cell area | 4.40%, 6,639 buffers | `scripts/cell_mix.tcl` |
| SLVT share | at most 28% of cells | 13.90% | `scripts/cell_mix.tcl` |
| Outline | 1.6:1, 54% | die 298.35 x 186.30 um, 1.601:1, 55,583 um2; 53.96% of the core | sign-off, `scripts/cell_mix.tcl` |
| Cells | about 50,000 | 52,500 synthesized; 66,492 placed without fill and taps | sign-off |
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
| Power | | 121.9 mW in the workload at TT, 98.9 mW of it the SRAMs' assumed power | sign-off |

`runs/signoff.csv` holds sign-off's recorded figures of `base_eco` in `rel7`. `runs/rel7_paths.txt` gives its
worst setup and hold paths and its worst clock slew and slew pins, cut from sign-off's reports by
`scripts/worst_paths.py`. `runs/tree_trials.rst` gives the clock tree trials behind the tree.

## Open items

`signoff/pending` lists one miss:

- `throughput_grants`: while tasks wait for R2T entries, each grant of a freed entry takes a header slot, and
  the bench's grant workload of 200 tasks with 64-byte PDUs gets 970 writes and 485 headers in its worst 1,000
  cycles (the Data-Out engine interface, Throughput and latency). Meeting it needs a change to the header
  pipeline, which was not made.

What remains unchecked or weak:

- The ECO's driver swap was tested on `rel6`'s database only, since `rel7` needed none.
- The DRC deck ran on 114 of the die's 570 windows. The SRAM views are typical only, so their timing, power and
  clock loads are estimates.
- The ECO stage adds hold buffers from an edit session that times the new leaf nets without wire (`runs/eco.rst`).
- The Liberty views' margins are constants over each table, taken at the SDC's drive and loads.
- The reference model lets a gap reissue an R2T made after its gap header while the task recovers or within 20
  edges of the header, the interface's bound for a recovery R2T with the engine otherwise idle. The interface
  states no bound under load, so the model could reject a legal late event there. A model that accepted any
  reissue would still pass every bench run and the mutant draw. `+test=recovery` reaches the case by sweeping a
  resend 2 to 11 edges behind the gap header.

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
| `make eco`, `make eco-route` | The ECO stage on a routed `FLOW_VARIANT`, and its route rounds alone, which end by swapping the driver of any pin within 2 ps of the slew limit for its SLVT twin (`runs/eco.rst`) |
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
