# lindau-vse

lindau-vse is the filtered vector scan engine of a near-memory search accelerator, in ASAP7 at
1.067 GHz. For each query it scans four memory shards side by side and returns the K lines
with the highest int8 inner product against the query, among the lines whose attributes pass
the query's predicate. Four `vse_lane` partitions each filter their shard's headers, fetch the
survivors' vectors and score them in a 16-wide multiplier array; one `vse_merge` partition
keeps the global best K and feeds its K-th score back so that the lanes skip lines whose
score bound cannot reach it; the top `vse` carries the memory channels, the query loader, the
result drain and the register port. K is 16.

<img src="runs/pictures/vse_final.png" width="560" alt="routed top level: four lanes along the south edge above the channel strip, the merge partition north of them">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst) and the integration requirements in
[doc/integration.rst](doc/integration.rst). The reference model is `model/vse_model.py`.

## Status

Run 12 ([runs/12_rebuild_top_slew_stage.rst](runs/12_rebuild_top_slew_stage.rst)) rebuilt
every level from the repository on a new machine with an empty build cache. The partitions came
out as in run 09
([runs/09_partition_rebuild_top_keepouts.rst](runs/09_partition_rebuild_top_keepouts.rst)),
and their sign-off wrote the same figures. The partitions' figures below come from run 12 (flow
of commit 5d8087b), the top's from run 14d (flow of commit d7add1c) unless a row says otherwise;
rows that name run 15 come from its dry run of `make signoff` (commit 2c2e25f) or its trial a2m
(the flow of commit 8dd6b72).

All four partition runs are **signed off**:

- `vse_lane` SIGNOFF PASS (27 checks; setup +10.0 ps, hold +3.3 ps).
- `vse_merge` SIGNOFF PASS (26; +11.6 / +4.1 ps).
- `vse_lane_b` SIGNOFF PASS (28; +23.9 / +5.0 ps at 10 ps of uncertainty).
- `vse_merge_b` SIGNOFF PASS (27).

The stepping B ECOs add or resize 0.42% (lane) and 0.96% (merge) of the cells. Stepping B's 10
ps of hold uncertainty and 100 ps data transition reach sign-off through the SDC (`STEPPING=B`),
since a configuration cannot tighten the locked limits; the `sdc` check therefore holds the B
SDC to A's figures.

The top `vse` is **not signed off**. In run 14 ([runs/14_top_clock_balance_closure.rst](runs/14_top_clock_balance_closure.rst),
flow of commit d7add1c, run 14d) the top was rebuilt from its clock tree stage with its ungated
clock branches balanced against the gated ones, and its closure ECO balances the clock trunk
again on the extracted wires, balances the port registers' leaves against sign-off's flat mean
(gated registers included), repairs data slew on the extracted wires and trades surplus hold
buffers for setup. `signoff run signoff/vse.toml` on its closure ECO database is SIGNOFF OPEN
with 28 checks passing, clocks, electrical, drc and lvs among them (run 13b: 254 port registers
over 46.85 ps, now 0, worst 35.4 ps). Open, in `signoff/pending`:

- slack: setup -6.7 ps at SS on 6 endpoints (the sequencer's `free_slots` into the query bus
  driver, and `scan_in[1]` into lane 1), hold -0.3 ps at FF on 3 (`host_qry_data[9]` into the
  loader's buffer, `scan_in[6]` into the register file).

Run 15 ([runs/15_closure_eco_rounds.rst](runs/15_closure_eco_rounds.rst), flow of the commit
that added it) found three causes of run 14d's open slack:

- pins given their own hold uncertainty had lost their setup uncertainty;
- setup paths from `scan_en`, which sign-off never times, steered the ECO's repair;
- one round repaired on estimates only.

The top's closure ECO now runs in two rounds, the second on the first's extracted wires. On
run 14's routed top (trial a2m) it closes hold (+5.1 ps at FF). Flat timing then passes all 18
partition edges at SS and FF. Setup is still open: sign-off's slack check reads -8.9 ps on 8
endpoints (`host_qry_valid` into the loader's buffer entries), and a two-corner session -7.4 ps on
5. A third round left the same figure.

`make signoff` ran as a whole for the first time, from a clean clone of 2c2e25f (run 14's flow)
with an empty build folder (run 15's dry run, about 4 hours): 28 of 40 items pass.

- It rebuilt every level to the same figures: `vse` setup -6.674 ps and hold -0.388 ps, as in
  run 14d.
- Both partitions and both partition B configurations are SIGNOFF PASS.
- The top's second stepping B round was stopped by the out-of-memory killer while trial ECOs
  ran beside it, so the 9 items that read `vse_b` did not run.

With the committed flow, the top's stepping B ECO on trial a2m (trials b1m and b2m; 2.21%
added or resized, 0.10% moved) passes sign-off's slack check (+12.1 ps setup, +4.6 ps hold at
10 ps of uncertainty) and its frozen check. Halfway splits of wire-dominated nets left 20 data
pins over 100 ps at SS (worst 123.6 ps, against 219.0 ps in run 14). The trunk's 4 clock buffer
inputs are also still over 100 ps (worst 126.9 ps): B freezes the tree, so they need the clock
tree stage.

In run 14, `vse_b`, the top's stepping B ECO in two rounds on run 14d's database (2.54% added or resized,
0.14% moved): 26 checks pass, drc, lvs, clocks and hold among them; open are setup -3.5 ps at SS
on 5 endpoints and 30 data pins over 100 ps at SS (worst 219.0 ps), whose rerouted nets came
back long. Flat timing of stepping B passes every partition edge at SS, TT and FF. The RTL is frozen at
d07daa2; coverage of every level runs in CI. `make signoff` (`flow/release.mk`) has run as a
whole once, as run 15's dry run on commit 2c2e25f; it has not yet run on the current flow, and
release 1.0 has not been made.

Own checks that run: scan shift simulation of every chain (`make scan-sim-<level>`, and
`tests/scan/scan_shift.py LEVEL --netlist build/LEVEL/6_final.v`, passing on both partitions'
final netlists of run 09, on the top's placed netlist in run 09, 8 chains, and on the top's closure ECO netlists of runs 10b, 11c, 12 and 14d, 8 chains), the
four-state check of the RTL (`make xcheck`), the formal proof that the top's one surviving mutant
(100, the query bus driver's `pred_part` load) is equivalent, with a failing copy as its bad
input (`make formal-qbus-pred-part`, in CI), the floorplan and scan target
check, the stage gate, and the target scripts of `flow/targets.mk`. Every stage is redone when
the content of its inputs or settings changes; `make final-<level>` runs the clock tree,
routing, fill, GDS and SPEF, `make views-<partition>` a partition's abstract, timing views and
register latency, `make signoff-<level>` builds what a level's sign-off reads and runs it, and
`make eco-a-vse` the top's closure ECO on its routed database, `make eco-b-<level>` the
stepping B ECO with its size, and `make signoff-<partition>_b` the stepping B sign-off of a
partition's ECO database.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps | 0.937 ns, WNS >= 0 at sign-off | sign-off, extracted: lane +10.0 ps, merge +11.6 ps (run 09, rebuilt in runs 12 and 15); top -8.9 ps on 8 endpoints (run 15, trial a2m, committed flow; sign-off's slack check), -6.674 ps (run 15's dry run of run 14's flow), -6.7 ps (14d), -39.6 ps (run 12) | runs 09 to 15 |
| hold at SS and FF, 5 ps (A), 10 ps (B) | WNS >= 0 | sign-off, extracted, A: lane +3.3 ps, merge +4.1 ps (run 09, rebuilt in runs 12 and 15), top +5.0 ps at FF (run 15, trial a2m; -0.388 ps in the dry run of run 14's flow); B: lane +5.0 ps, merge +4.2 ps (run 15's dry run), top +4.6 ps (run 15, trial b2m) | runs 09 to 15 |
| max transition, data / clock | 150 ps (A), 100 ps (B) / 100 ps | A: both partitions pass (run 09, rebuilt in runs 12 and 15); top passes (run 14d, run 15 dry run, run 15 trial a2m); B: both partitions pass (run 15 dry run); top 24 pins over 100 ps at SS, 20 data (worst 123.6 ps) and 4 clock buffer inputs (worst 126.9 ps) (run 15, trial b2m; 30 data pins, worst 219.0 ps in run 14) | runs 09 to 15 |
| port budgets, uncertainty, derates in the SDC | the locked limits | early sign-off checks pass on every level (lock, sdc, constrained, exceptions) | `make ci` in a clean clone, 8e1bde2 |
| cycles per header | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cycles per scored line | at most 8.0 | 8.000 | bench `test=workload`, 7b91b3b |
| cycles per result | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cells of each level (synthesized, all cells) | lane 22,000, merge 19,000, top 10,000 planned; ceilings 44,000, 38,000, 20,000 | lane 30,157, merge 17,072, top 15,581; about 153,000 in all | run 01 and `build/<level>/1_synth.stat`, d948d78 |
| SLVT share, every level | at most 28% | lane 1.0%, merge 0.9% (run 09, rebuilt in run 12), top 2.8% (closure ECO database of run 14d) | `make target-slvt-<level>`, runs 09 to 14 |
| starting utilization | lane 52%, merge 50% | lane 52.0%, merge 50.0% | `make target-utilization-<level>`, run 06 |
| channels between partitions | at most 12 um | 8.37 um between lanes, 9.36 um under the merge | `make target-channels`, run 06 |
| top overflow at placement | 0 before detailed routing | 83 at the first global route after the clock tree and 106 at the route stage's own global route after the slew repair (run 12; 101 in run 10, 160 in run 09, 1,711 in run 07); detailed route 0 violations (run 12; 424 after pass 10 in run 09) | runs 07 to 12 |
| static IR drop | 1.0% lane, 1.0% merge, 2.0% top, 3% in all | lane 0.80%, merge 0.33% (run 09, rebuilt in run 12); top 1.36% VDD (run 14d, as in runs 09 to 13); sums 2.16% and 1.70% (`make target-ir-share`, run 14d reports) | sign-off, runs 09 to 14 |
| hold buffers after ECO | under 8% of cell area per level | lane 2.40%, merge 1.94%; B 2.48%, 2.26%; top 6.87% on its closure ECO database (all run 15's dry run of run 14's flow) | `make target-hold-buffers-<level>`, runs 09 to 15 |
| flat timing of the hierarchy | every partition edge met at SS, TT and FF | run 15, trial a2m (committed flow): all 18 edges pass at SS and FF (TT not run). Run 14d and run 15's dry run of run 14's flow: TT passes; SS fails top into lane 1 (-22.3 ps, `scan_in[1]`), FF fails the merge into the top (-1.2 ps). Stepping B (run 14): all edges pass at every corner | `make flat-timing-<corner>`, runs 10 to 15 |
| stepping B ECO size | 4% added or resized, 5% moved | lane 0.45% / 0.02%, merge 1.05% / 0.03% (run 15's dry run); top 2.54% / 0.14% over two rounds (run 14, 0 route violations) | `make eco-b-<level>`, `make target-eco-size`, runs 12 to 15 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | merge 30 of 30 (100%), 18 of 20 in control logic (90%) (run 06); top 100% of those drawn and 95% in control logic, as sign-off reports them: its one survivor (100) is proved equivalent by `make formal-qbus-pred-part` (run 12) | `signoff run signoff/<level>.toml`, runs 06 and 12 |
| coverage | 90% of lines and branches | 100% of lines and branches at every level, reasoned exclusions; in CI since RTL freeze | sign-off runs of run 06 and CI |
| sign-off at every level, both steppings | SIGNOFF PASS | A: vse_lane PASS (27 checks), vse_merge PASS (26), vse SIGNOFF OPEN (27 checks pass; slack open) (run 15's dry run of `make signoff`, run 14's flow); B: vse_lane_b PASS (28), vse_merge_b PASS (27) (same run), vse_b SIGNOFF OPEN (run 14; slack and electrical open); on run 15's trial b2m only electrical fails of the checks run | runs 09 to 15 |

## Building

Tools that the project needs, all on the machine image: Yosys 0.69 (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff` (1.6d). `signoff` is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the formal mutant check, bench and mutants under `signoff`, the lane through placement with its stage gate and floorplan check, and the early sign-off checks of every level |
| `make synth` | synthesis of every level, with cell counts (`build/<level>/1_synth.stat`) and netlist timing |
| `make place-<level>` | floorplan, power grid and placement of `vse_lane`, `vse_merge` or `vse` |
| `make gate-<level>`, `make check-floorplan-<level>` | the stage gate and the floorplan and scan target check of a placed level |
| `make layout-<level>`, `make layout-final-<level>` | the layout picture of a placed or a final level |
| `make final-<level>`, `make views-<partition>` | clock tree, routing, fill, GDS and SPEF of a level; a partition's abstract and timing views |
| `make signoff-<level>`, `make eco-a-vse`, `make eco-b-<level>`, `make views-b`, `make signoff-<level>_b` | what a level's sign-off reads, then the sign-off run; the top's closure ECO; the stepping B ECO with its size; the partitions' stepping B timing views; a level's stepping B sign-off |
| `make handoff` | the hand-off views of every level in both steppings from its final database (GDS, abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode) into `build/handoff/<level>_<stepping>/` with a `MANIFEST.txt`, and the checks of the abstract, views and netlists (`tests/handoff/`) |
| `make targets`, `make target-density-<level>` | the target scripts of `flow/targets.mk`, and the placement density of named windows |
| `signoff run signoff/<level>.toml` | sign-off of a level (`--only design,bench` for the bench alone); `signoff/<level>_b.toml` for stepping B |
| `make signoff` | the release run: every level to GDS with its ECOs, all six sign-off runs and our own checks of both steppings, with a summary table |

`make signoff` builds every level from a clean checkout to GDS, the top's closure ECO and the
three stepping B ECOs included, with each partition's timing views at SS, TT and FF. It then
runs `signoff run signoff/<level>.toml --record` on `vse_lane`, `vse_merge`, `vse`,
`vse_lane_b`, `vse_merge_b` and `vse_b`, one at a time and in this order, and our own checks of
both steppings: flat timing at SS, TT and FF, the target scripts, the ECO sizes, the scan shift
simulation of every level's final netlists and the four-state check. It takes hours and runs
outside CI. The target starts its own make with `-j3`, so it is called without `-j`, and every
step has a fixed thread count (the flow's stages their own, each sign-off run 4 cores, the
target scripts 2). A failed item does not stop the run. At the end a table of every item with
PASS, OPEN or FAIL and a key figure is printed and written to `build/signoff_summary.txt`, and
the run fails unless every item passed. A sign-off run that ends OPEN, and an item that could
not run, count as failed. The items' logs are in `build/release/`. The stepping B checks also run alone, as
`make flat-timing-b-<corner>`, `make target-slvt-<level>_b`, `make target-hold-buffers-<level>_b`
and `make target-ir-share-b`, and `make scan-sim-final-<level>` and
`make scan-sim-final-<level>_b` shift the final netlists of each stepping.

Build results go to `build/`, which may be a link to a cache folder. A synthesis stage is
redone when the content of its inputs changes, not their dates.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | case files that `tests/cases/gen_cases.py` generates from the reference model |
| `model/` | the reference model and its tests |
| `flow/` | synthesis and place-and-route scripts by stage, settings and constraints (`flow/constraints/`) |
| `signoff/` | sign-off configurations, the specification's limits and the open items (`signoff/pending`) |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table, run records and report excerpts |
| `doc/` | specification, interface, review and integration notes |
