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

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from one `make signoff` from a clean
clone of commit 3bd7504 with an empty build folder (run 16,
[runs/16_release_1_0.rst](runs/16_release_1_0.rst), 2026-12-25, 5 hours 20 minutes; 38 of its 40 items pass), and
`runs/signoff.csv` is that run's record. The commits from 3bd7504 to `v1.0` change no RTL, test,
constraint, flow script or sign-off configuration. They change `signoff/pending`, records and
documents. One of them takes the row `vse:slack` out of `signoff/pending`: in run 16 nothing
failed under it, and such a row fails the run, so the run's own sign-off of `vse` read SIGNOFF
FAIL on that item alone. `signoff run signoff/vse.toml --record` then ran again on run 16's
databases with the corrected list, and its verdict and figures stand in place of that item.

**Signed off** (SIGNOFF PASS, and PASS again with `signoff run --release`):

- `vse_lane` (27 checks; setup +10.0 ps, hold +3.3 ps) and `vse_merge` (26; +11.6 / +4.1 ps);
- `vse`, the top in stepping A (28 checks with the corrected list; setup +10.9 ps, hold +5.1 ps,
  drc, lvs, clocks, electrical and IR drop among them; SIGNOFF PASS with `--release`, 29 checks);
- `vse_lane_b` (28; +29.3 / +5.0 ps at 10 ps of hold uncertainty) and `vse_merge_b` (27;
  +16.5 / +4.2 ps), the partitions' stepping B ECOs (0.45% and 1.05% of the cells added or
  resized, 0.02% and 0.03% moved).

**Not signed off**: `vse_b`, the top in stepping B, so **release 1.0 as a whole is not signed
off**. Its open items are rows of `signoff/pending` with their best figure and cause:

- `vse_b:electrical`: 24 pins over 100 ps of slew at SS, 10 at TT and 9 at FF. Of those at SS,
  20 are data pins (worst 217.9 ps at `wire16293/A`), whose repairs in the B ECO came back
  longer once routed, and 4 are clock buffer inputs of the frozen partition clock branch
  (worst 126.9 ps), which stepping A judges as data at 150 ps. Both causes and the next step at
  each are in [runs/16_release_1_0.rst](runs/16_release_1_0.rst). Every other check of `vse_b`
  passes, slack (setup +13.7 ps, hold +5.2 ps at FF under 10 ps), clocks, frozen, drc and lvs
  among them.

1.0 contains the frozen RTL (commit d07daa2) with its reference model, bench, cases and
mutants; the flow that builds every level to GDS with the top's closure ECO and the three
stepping B ECOs; the constraints and sign-off configurations of all six configurations; the
project's own checks (`make signoff` runs them all); the hand-off views of every level in both
steppings (`make handoff`, built from run 16's databases, not committed); and the
specification, interface, integration, review and stepping B documents. It does not contain a
signed-off top level in stepping B, nor any check of a chip around the engine.

## Since release 1.0

No release since 1.0. The last `make signoff` from an empty build folder is run 18, of commit
071f73b ([runs/18_make_signoff_071f73b.rst](runs/18_make_signoff_071f73b.rst), 2026-12-25): it
did not repeat release 1.0's `vse` PASS. Work since then is in runs 17 to 19, and the flow at
the head of main (the top's clock tree and closure ECO of run 19) has not yet had a
`make signoff` of its own.

- **Run 18** (`make signoff` of 071f73b, whose stepping A flow is release 1.0's):
  the four partition configurations are SIGNOFF PASS again with run 16's figures, and every
  own check passes; `vse` is **SIGNOFF FAIL** on slack alone (setup -9.1 ps at SS, 9 endpoints,
  `host_qry_valid` into the loader's buffer entries: the closure ECO's second round took run
  15's trial a2m course, not run 16's), and `vse_b` SIGNOFF OPEN on electrical alone (6 pins
  over 100 ps at SS: 4 clock buffer inputs of the frozen tree up to 127.5 ps, 2 data pins up to
  108.5 ps; setup +2.9 ps).
- **Run 19** (trial t21, [runs/19_clock_legs_closure.rst](runs/19_clock_legs_closure.rst)): the
  rule that holds every leg of the upper clock tree above the lanes to 60 um is back (it had
  been tried and withdrawn in run 17), with two changes to the top's closure ECO that mend what
  stepping A's sign-off had failed on then: a clock net whose loads stand in two groups gets a
  buffer per group (the register file's `select_clk` leaf), and the second round balances the
  port register leaves that its first round's routed wires left early. On the top of run 17's
  trial t17 (from its clock tree stage), `vse` is **SIGNOFF PASS** (29 checks): setup +6.1 ps,
  hold +3.9 ps at FF, port registers at most 42.6 ps off the mean (limit 46.85 ps), register
  clock slew at most 46.1 ps at TT; one clock net over 100 ps at SS (105.6 ps; run 16: three,
  up to 132.9 ps). Stepping A's own checks on it pass (flat timing, SLVT, hold buffers, IR
  share, scan shift). In stepping B (three rounds; four checks of sign-off run) the frozen tree has one
  clock pin over 100 ps at SS, at 100.3 ps (run 18: four, up to 127.5 ps), but 3 data pins
  stay over (worst 145.4 ps) and setup misses by 0.2 ps on the same loader path: SIGNOFF FAIL.
  The flow at the head keeps this tree (commit 0a0d1e0).
- Run 17 ([runs/17_clock_legs_b_rounds.rst](runs/17_clock_legs_b_rounds.rst)) made the top's
  stepping B ECO three rounds, with the repair on the extracted wires first and output-port
  nets repaired (commit 5a46e88); on run 16's stepping A database (trial t20) they left no data
  pin over 100 ps, and `vse_b` was SIGNOFF OPEN on 4 clock buffer inputs of the frozen tree
  alone (worst 137.7 ps).

## Targets and results

Every figure is run 16's (`make signoff` of 3bd7504) unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps | 0.937 ns, WNS >= 0 at sign-off | sign-off, extracted: lane +10.0 ps, merge +11.6 ps, top +10.9 ps (`host_qry_valid` into the loader's buffer entries). Not met in run 18 (`make signoff` of 071f73b, the same stepping A flow): top -9.1 ps on the same path; run 19's trial of the head's flow: top +6.1 ps, stepping B -0.2 ps | run 16, 3bd7504; runs 18 and 19 |
| hold at SS and FF, 5 ps (A), 10 ps (B) | WNS >= 0 | sign-off, extracted, A: lane +3.3 ps, merge +4.1 ps, top +5.1 ps at FF; B: lane +5.0 ps, merge +4.2 ps, top +5.2 ps (setup +13.7 ps) | run 16, 3bd7504 |
| max transition, data / clock | 150 ps (A), 100 ps (B) / 100 ps | A: every level passes; B: both partitions pass, 24 pins over 100 ps at SS on the top (20 data pins, worst 217.9 ps; 4 clock buffer inputs, worst 126.9 ps), open. Run 18: 6 on the top (2 data, 4 clock up to 127.5 ps); run 19's trial: 4 (3 data up to 145.4 ps, 1 clock at 100.3 ps) | run 16, 3bd7504; runs 18 and 19 |
| port register skew | within 46.85 ps of the mean on `clk` at every corner | lane 19.3 ps, merge 13.6 ps, top 35.5 ps (worst off the mean at SS) | run 16, 3bd7504 |
| port budgets, uncertainty, derates in the SDC | the locked limits | sign-off's sdc, constrained and exceptions checks pass on every level | run 16, 3bd7504 |
| cycles per header | at most 1.0 | 1.000 | bench `test=workload`, run 16 |
| cycles per scored line | at most 8.0 | 8.000 | bench `test=workload`, run 16 |
| cycles per result | at most 1.0 | 1.000 | bench `test=workload`, run 16 |
| cells of each level (synthesized, all cells) | lane 22,000, merge 19,000, top 10,000 planned; ceilings 44,000, 38,000, 20,000 | lane 30,157, merge 17,072, top 15,586; 153,286 in all; placed: lane 35,301, merge 19,913, top 27,176 | run 16, 3bd7504 |
| SLVT share, every level | at most 28% | lane 1.0%, merge 0.9%, top 2.9%; B: lane 1.0%, merge 1.1%, top 3.1% | `make target-slvt-<level>`, run 16 |
| starting utilization | lane 52%, merge 50% | lane 52.0%, merge 50.0% | `make target-utilization-<level>`, run 16 |
| channels between partitions | at most 12 um | widest 9.36 um (8.37 um between lanes) | `make target-channels`, run 16 |
| top overflow before detailed routing | 0 | not met: the top's route stage leaves 100 (96 at its slew stage, run 12: 106); partitions 0; detailed route and sign-off's routing check: 0 violations | run 16, 3bd7504 |
| static IR drop | 1.0% lane, 1.0% merge, 2.0% top, 3% in all | lane 0.80%, merge 0.33%, top 1.36% (VDD); sums 2.16% (lane and top) and 1.70% (merge and top); B: 2.16% and 1.70% | sign-off and `make target-ir-share`, run 16 |
| DRC and LVS | clean | 0 deck markers and 0 router violations at every level; lvs passes at every level | sign-off, run 16 |
| hold buffers after ECO | under 8% of cell area per level | lane 2.40%, merge 1.94%, top 7.06%; B: lane 2.48%, merge 2.26%, top 7.37% | `make target-hold-buffers-<level>`, run 16 |
| flat timing of the hierarchy | every partition edge met at SS, TT and FF | A: all 18 edges pass at SS, TT and FF (worst setup +34.0 ps at SS, top into lane 3; worst hold +7.5 ps at FF, the merge into the top); B: all 18 edges pass at SS, TT and FF (worst setup +17.9 ps at SS, top into lane 3; worst hold +5.2 ps at FF, the merge into the top) | `make flat-timing-<corner>`, run 16 |
| stepping B ECO size | 4% added or resized, 5% moved | lane 0.45% / 0.02%, merge 1.05% / 0.03%, top 2.26% / 0.11% over its two rounds | `make target-eco-size`, run 16 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | merge 30 of 30 (100%), 18 of 20 in control logic (run 06); top 100% of those drawn and 95% in control logic: its one survivor (100) is proved equivalent by `make formal-qbus-pred-part` | sign-off, runs 06 and 16 |
| coverage | 90% of lines and branches | 100% of lines and branches at every level, with reasoned exclusions | sign-off, run 16; in CI since RTL freeze |
| sign-off at every level, both steppings | SIGNOFF PASS | vse_lane, vse_merge, vse_lane_b, vse_merge_b PASS; vse PASS (28 checks, run again on run 16's databases with `vse:slack` taken out of `signoff/pending`; SIGNOFF FAIL on that row alone in the run itself); vse_b OPEN (28 checks pass, electrical open). Run 18: the four partition configurations PASS, vse FAIL on slack, vse_b OPEN on electrical; run 19's trial: vse PASS (29 checks), vse_b FAIL on slack with electrical open (4 checks run) | run 16, 3bd7504; runs 18 and 19 |


## Open items and weaknesses

In `signoff/pending`, each with its figure and run:

- `vse_b:electrical`: pins over 100 ps of slew at SS on the top in stepping B. Run 18 read 6
  (4 clock buffer inputs of the frozen tree up to 127.5 ps, 2 data pins); run 19's trial of the
  head's clock tree read 4 (one clock pin at 100.3 ps, 3 data pins up to 145.4 ps); run 17's
  t20 left no data pin. Four attempts at the clock pins are in runs 15, 17 and 19.
- `overflow`: the top's route stage leaves 100 of global route overflow before detailed
  routing (target 0); detailed routing then leaves 0 violations.

Open without a row of `signoff/pending`, since the flow at the head passed it in its trial
and a row over a passing item fails the run:

- `vse` slack: run 18's `make signoff` read -9.1 ps at SS, 9 endpoints, on `host_qry_valid`
  into the loader's buffer entries; run 16 read +10.9 ps and run 19's trial +6.1 ps on the same
  path, and run 19's stepping B -0.2 ps. The closure ECO's estimate of that path falls up to
  31 ps short of its routed delay, and a third closure round on the estimate made it worse
  (runs/18, trial t22). The next step is at the path: a later clock for the capture registers
  within the port register bound, and no hold buffer on the port ahead of the select's fan-out.

Weaknesses, listed in the run records:

- The top's stepping A result is not repeatable from one clean build to the next: run 18's
  closure ECO took a different course from run 16's on the same flow (one hold buffer more in
  its second round), from a first round that differed by 0.1 ps of total hold. The cause was
  not found.
- The stepping B rounds do not bring the top's data pins to 0 on every database: none left on
  run 16's `vse_a` (run 17), 2 on run 18's, 3 on run 19's.
- The ECO's slew repair on the extracted wires skips nets whose only loads are output ports,
  except in the top's stepping B rounds (since commit 5a46e88); `scan_out[3]` reads 145.5 ps
  at SS in run 19's stepping A, against its 150 ps limit.
- The frozen clock nets' slew moves with the stepping B reroute around them (their own wires or
  their neighbours'; not told apart): the partition branch's far pair buffer read 132.9 ps at
  SS on run 16's `vse_a`, 126.9 ps in run 16's `vse_b` and 137.4 ps after the second of run
  17's three B rounds, on the same cells.
- `repair_design` stops on RSZ-0074 on the same nets in the top's second closure round; the
  cause was not found, and the guard leaves that repair unfinished after six stops.
- The top's clock trunk loses its non-default rule at the route stage and routes at the default
  width.
- A release run from a clone outside the working tree leaves every sign-off run's `lock` check
  not applicable (runs 16 and 18); the working tree's `signoff lock` is the comparison.

Earlier runs and their causes are in [runs/README.rst](runs/README.rst), one record a run.

## Building

Tools that the project needs, all on the machine image: Yosys 0.69 (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff` (1.6d). `signoff` is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the formal mutant check, the clock slew check's cases, bench and mutants under `signoff`, the lane through placement with its stage gate and floorplan check, and the early sign-off checks of every level |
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
both steppings: flat timing at SS, TT and FF, the target scripts, the clock net slew of every
configuration, the ECO sizes, the scan shift simulation of every level's final netlists and the
four-state check. It takes hours and runs
outside CI. The target starts its own make with `-j3`, so it is called without `-j`, and every
step has a fixed thread count (the flow's stages their own, each sign-off run 4 cores, the
target scripts 2). A failed item does not stop the run. At the end a table of every item with
PASS, OPEN or FAIL and a key figure is printed and written to `build/signoff_summary.txt`, and
the run fails unless every item passed. A sign-off run that ends OPEN, and an item that could
not run, count as failed. The items' logs are in `build/release/`. The stepping B checks also run alone, as
`make flat-timing-b-<corner>`, `make target-slvt-<level>_b`, `make target-hold-buffers-<level>_b`
and `make target-ir-share-b`, and `make scan-sim-final-<level>` and
`make scan-sim-final-<level>_b` shift the final netlists of each stepping. `make clock-slew-<config>`
holds every pin of every clock net in the configuration's sign-off database to 100 ps at SS, TT
and FF in both modes (`build/targets/clock_slew_<config>.rpt`), since `signoff` judges stepping A's
clock buffer inputs as data at 150 ps.

Build results go to `build/`, which may be a link to a cache folder. A synthesis stage is
redone when the content of its inputs changes, not their dates.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | case files that `tests/cases/gen_cases.py` generates from the reference model, and the small clock tree of the clock slew check's cases |
| `model/` | the reference model and its tests |
| `flow/` | synthesis and place-and-route scripts by stage, settings and constraints (`flow/constraints/`) |
| `signoff/` | sign-off configurations, the specification's limits and the open items (`signoff/pending`) |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table, run records and report excerpts |
| `doc/` | specification, interface, review and integration notes |
