# Data-Out sequencing engine

`dataout_engine` is the iSCSI target Data-Out sequencing engine of one 200GbE port of the storage array
front-end. It takes write tasks from the SCSI command processor, checks every Data-Out PDU against its task's
sequence state, places the payload into the buffer manager in 32-byte-aligned writes, and issues R2Ts,
recovery R2Ts and reissued R2Ts to the transmit PDU builder. It is one flat block in ASAP7 at 900 MHz, with
about 50,000 standard cells and 16 SRAM macros, full scan and clock gating, and its clock enters at the
north-east corner.

**Status: SIGNOFF PASS, release 1.0.** Build release 1.0 from commit 1d10b52. Its release run `rel5`, one
`make signoff` from a clean clone of that commit, gave SIGNOFF PASS on variant `base_eco` in func, shift and
capture at SS, TT and FF with nothing pending, and `signoff run --release` passed on the same database. The RTL
is frozen at commit 3fb0748, with one change since, in the command FIFO, for the setup path of run `close3`.

<img src="runs/placed.png" width="450" alt="placement by unit">

Placement of release run `rel5` by unit, with the 16 SRAM macros outlined and named, drawn from its final
database by `make pictures`. The context banks lie along the south edge, staging in the south-east corner, the
hash ways in the north-west and the event queue in the north centre. `runs/clock_tree.png` shows the clock tree
and `runs/routed.png` the routing over the same floorplan.

## Release 1.0

| Item | Value |
|---|---|
| Release commit | 1d10b52. Later commits change records and documents, and commit 938998b sets the detailed route from 8 threads back to 12, which changes no result |
| Release run | `rel5`: `make signoff` in a fresh clone of 1d10b52 with `build/` empty, stopped twice and started again (`runs/rel5.rst`) |
| Variant signed off | `base_eco`, the routed `base` after the ECO stage split four clock gates |
| Sign-off | SIGNOFF PASS, 28 checks passed, nothing pending |
| Release bars | `make release`: SIGNOFF PASS, 29 checks passed, its record check matching all 20 figures of `runs/signoff.csv` |
| Own checks | `make checks`: PASS |
| Views | `make views` and `make views-compare`: PASS; no port figure of the Liberty views is optimistic against the derated block, and each boundary SDC gives its mode's port slacks |

To build the release, clone the release commit and run `make signoff`, then `make release` and
`make views-compare`. On this machine's 15 cores `rel5` took 5 h 52 min from synthesis to the last view, with
the detailed routes on 8 threads and its two stops, stage by stage in `runs/rel5.rst`. On 12 threads, as at commit 938998b, the
detailed routes took about a third less in `rel4`. A stopped `make signoff` starts again from the last result
that it saved, and `rel5` was stopped and started again twice.

The margins are thin in three places:

- Utilization is 53.99993% of the core against a limit of 54%, 0.04 um2 under it. The outline was sized for
  54% at RTL freeze and the ECO stage's cells fill what was left, so a further ECO needs area back first.
- The clock slew at TT is 55.9 ps against 60 ps, 4.1 ps under, behind a gate copy that the ECO stage did not
  split. Leaf nets below the gates route on M2 to M4 as signal wire, and their wire sets the slew.
- The main flow's tree leaves 15 flops over the clock slew limit at TT (72.1 ps), behind gate copies whose leaf
  nets the detailed router lays up to twice their half-perimeter. Neither the placement nor the global route
  estimate ranks two of the three gates near the top, so the flow cannot split them before detailed routing
  within the area left (`runs/rel5.rst`). `make signoff` reads the miss from the flow's own extraction and sends
  the variant to the ECO stage, which splits those gates, before its only sign-off. A build that stops after
  the flow's own GDS is not signed off.

## Targets and results

Every figure is from variant `base_eco` of release run `rel5`, sign-off's and the own checks', except the three
throughput rows, which the bench gives on the release RTL.

| Item | Target | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every corner | **SIGNOFF PASS**, 28 checks passed, nothing pending | sign-off |
| Setup at SS | 1111 ps, 30 ps uncertainty | +20.4 ps in func and capture, +5,443.7 ps in shift | sign-off |
| Setup at TT and FF | met | +262.8 ps and +348.5 ps | sign-off |
| Hold at SS, TT and FF | closed | +31.3, +18.4 and +5.9 ps | sign-off |
| Slew and capacitance | 227 ps and the library's limits | 0 pins over, worst 216.5 ps at SS | sign-off |
| Clock slew | 60 ps at TT | 55.9 ps, 0 of 15,204 flops over | sign-off |
| Port skew | 55.6 ps in func | 17.2 ps at SS | sign-off |
| Insertion delay | 350 ps | 335.1 ps at SS, 236.1 ps at FF (extracted) | `scripts/clock_report.tcl` |
| Skew | 80 ps | 46.5 ps at SS, 33.3 ps at FF (extracted, with the 5% derate); sign-off's own figure is 42.1 ps | `scripts/clock_report.tcl` |
| Hold buffers | under 10% of cell area | 4.32%, 6,512 buffers | `scripts/cell_mix.tcl` |
| SLVT share | at most 28% of cells | 14.15% | `scripts/cell_mix.tcl` |
| Outline | 1.6:1, 54% | die 298.08 x 186.30 um, 1.600:1, 55,532 um2; 53.99993% of the core | sign-off |
| Cells | about 50,000 | 52,690 synthesized; 66,390 placed without fill and taps | sign-off |
| Static IR | 3% per rail | 2.84% on VDD, 2.27% on VSS | sign-off |
| DRC | no class beyond a stock block's | none, in 114 of 570 windows; a second draw (`--seed 2`) on the same layout of `rel4` passed in 114 more, about 180 distinct windows in all | sign-off |
| LVS, equivalence, RTL comparison | pass | pass; 7 of 48,418 RTL compare points rest on random cycles | sign-off |
| Gate simulation | all bench runs | 24 of 24, the reset runs among them | sign-off |
| Scan chains | every flop, pattern shifted through | 16 chains, 15,204 flops, pass | `scripts/scan_shift_sim.py` |
| Control outputs after reset | none unknown | none | `scripts/xcheck_sim.py` |
| Payload throughput | 1000 beats per kcycle | 1000 writes | sign-off bench |
| Header rate | 500 per kcycle | 500 | sign-off bench |
| Throughput while tasks wait for R2T entries | 1000 beats and 500 headers per kcycle | **not met**: 970 writes and 485 headers in the worst 1000 cycles, 992 and 496 over the window, as grants take header slots | bench, grant workload |
| Coverage, mutants | 90% lines and branches; mutant limits | 100% and 100%; passed | sign-off |
| Power | | 121.6 mW in the workload at TT, 98.8 mW of it the SRAMs' assumed power | sign-off |

`runs/signoff.csv` holds sign-off's recorded figures of `base_eco` in `rel5`. `runs/rel5_paths.txt` gives its
worst setup and hold paths and its worst clock slew and slew pins, cut from sign-off's reports by
`scripts/worst_paths.py`. `runs/tree_trials.rst` gives the clock tree trials behind the tree.

## Open items

`signoff/pending` lists one miss, `throughput_grants`. While tasks wait for R2T entries, each grant of a freed entry
takes a header slot, and the bench's grant workload of 200 tasks with 64-byte PDUs gets 970 writes and 485 headers in
its worst 1000 cycles (the Data-Out engine interface, Throughput and latency). The RTL is frozen, so the miss stands.

What remains unchecked (`runs/rel5.rst`):

- The DRC deck ran on about 180 of the die's 570 windows over two draws. The SRAM views are typical only, so
  their timing, power and clock loads are estimates.
- The ECO stage adds hold buffers from an edit session that times the new leaf nets without wire. Timed
  afterwards at FF on sign-off's parasitics, no path would miss hold without its buffer, but two would keep
  under 5 ps (`runs/eco.rst`). They stay, and SS, TT and the other modes were not timed so.
- The Liberty views' margins are constants over each table, taken at the SDC's drive and loads.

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
