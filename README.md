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

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its figures come from run 21
([runs/21_make_signoff_ae38572.rst](runs/21_make_signoff_ae38572.rst), 2026-12-26), one
`make signoff` of commit ae38572 in a clean checkout whose build folder held run 20's results.
Make kept every stage whose inputs are unchanged in content (synthesis, floorplan, placement,
clock tree and route of every level, and the partitions' views) and ran every ECO, sign-off run
and own check again; the record names each step. `runs/signoff.csv` is that run's record. The
commits from ae38572 to `v1.1` change no RTL, test, constraint, flow script or sign-off
configuration. They change `signoff/pending`, records and documents. One of them (9651907)
takes the row `vse:electrical:slew/*` out of `signoff/pending`: in run 21 nothing failed under
it, and such a row fails the run, so the run's own sign-off of `vse` read SIGNOFF FAIL on that
item alone. `signoff run signoff/vse.toml --record` then ran again on run 21's databases with
the corrected list, and its verdict and figures stand in place of that item.

**Signed off**, every level in both steppings (SIGNOFF PASS, and PASS again with
`signoff run --release` on the same databases):

- `vse_lane` (28 checks; setup +10.0 ps, hold +3.3 ps) and `vse_merge` (27; +11.6 / +4.1 ps);
- `vse`, the top in stepping A (29; +14.7 / +4.5 ps; worst data pin 132.6 ps at SS);
- `vse_lane_b` (29; +29.3 / +5.0 ps at 10 ps of hold uncertainty), `vse_merge_b` (28;
  +16.5 / +4.2 ps) and `vse_b` (30; +21.4 / +5.0 ps; worst data pin 92.2 ps), by ECO on the
  stepping A databases (2.06% of the top's cells added or resized, 0.38% moved).

Every own check of `make signoff` passes: clock net slew in every configuration (worst
88.3 ps), flat timing of all 18 partition edges at SS, TT and FF in both steppings, the target
scripts, the ECO sizes, the scan shift of every level's final netlists and the four-state
check. **One target is not met**: the top's global route leaves 92 of overflow before detailed
routing, against 0 (`overflow` in `signoff/pending`); detailed routing then leaves 0
violations and sign-off's routing check passes.

1.1 contains 1.0's contents with the register port mend (commit 70b60fc: a core reset keeps
an acknowledge that the register side still requests; the bench's `test=core_reset` failed
before it), the clock tree stage's upper tree bound and the closure ECO's 100 ps judgement of
clock nets, the own check `clock-slew-<configuration>`, and the top's ECO rounds that size
drivers on the extracted wires, with four stepping B rounds. It also contains the hand-off
views of every level in both steppings (`make handoff`, built from run 21's databases with
every check passing, not committed). It does not contain any check of a chip around the
engine.

## Release 1.0

Release 1.0 (`v1.0`, run 16, [runs/16_release_1_0.rst](runs/16_release_1_0.rst), one
`make signoff` of 3bd7504 from a clean clone with an empty build folder) signed off `vse_lane`,
`vse_merge`, `vse`, `vse_lane_b` and `vse_merge_b`. `vse_b` was open on electrical: 24 pins
over 100 ps of slew at SS, 20 data pins and 4 clock buffer inputs of the frozen tree.

## Runs since release 1.0

- **Run 20** (`make signoff` of b355fea,
  [runs/20_make_signoff_b355fea.rst](runs/20_make_signoff_b355fea.rst)) carried the register
  port mend, the clock tree stage's upper tree bound and the closure ECO's 100 ps judgement of
  clock nets (e5a02e8), the own check `clock-slew-<configuration>` (d5595e7) and the second
  closure round's repair on extracted wires first (b355fea). It left one data pin over its
  limit in each stepping of the top (154.8 and 100.7 ps), which run 21 mends.
- **Run 19** (trial t21, [runs/19_clock_legs_closure.rst](runs/19_clock_legs_closure.rst)) and
  **run 18** (`make signoff` of 071f73b,
  [runs/18_make_signoff_071f73b.rst](runs/18_make_signoff_071f73b.rst)) are the leg rule's
  trial and the last build of release 1.0's stepping A flow: run 18's `vse` failed setup by
  9.1 ps on the loader path that run 16 had passed, and t21's passed (29 checks).

## Targets and results

Every figure is run 21's (`make signoff` of ae38572) unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps | 0.937 ns, WNS >= 0 at sign-off | sign-off, extracted: lane +10.0 ps, merge +11.6 ps, top +14.7 ps (`u_reg_file/read_word[4]`); B: lane +29.3 ps, merge +16.5 ps, top +21.4 ps (`u_loader/u_buffer/entry0[105]`). Run 20's first attempt: top -26.9 ps (the query bus data registers, behind a net that the second closure round buffered on its estimate); run 18: top -9.1 ps (the loader's buffer entries) | run 21, ae38572; runs 18 and 20 |
| hold at SS and FF, 5 ps (A), 10 ps (B) | WNS >= 0 | sign-off, extracted, A: lane +3.3 ps, merge +4.1 ps, top +4.5 ps at FF; B: lane +5.0 ps, merge +4.2 ps, top +5.0 ps at FF under 10 ps of uncertainty | run 21, ae38572 |
| max transition, data / clock | 150 ps (A), 100 ps (B) / 100 ps | data, sign-off, worst pin at SS: A: lane 113.7 ps, merge 118.6 ps, top 132.6 ps (`u_reg_file/place7041/A`); B: lane 91.3 ps, merge 92.7 ps, top 92.2 ps (`u_loader/u_buffer/place5752/A`). Run 20 left one top pin over in each stepping (154.8 and 100.7 ps). Clock, `make clock-slew-<configuration>` (every pin of every clock net, SS, TT and FF, both modes): lane 87.9 ps, merge 56.0 ps, top 84.1 ps at SS (`u_qbus_driver/u_data_gate/gate_clock_delay_19017/A`); B: lane 88.3 ps, merge 58.0 ps, top 84.3 ps; no pin over 100 ps | run 21, ae38572 |
| port register skew | within 46.85 ps of the mean on `clk` at every corner | lane 19.3 ps, merge 13.6 ps, top 29.4 ps (worst off the mean at SS); B: lane 19.2 ps, merge 14.3 ps, top 29.3 ps | run 21, ae38572 |
| port budgets, uncertainty, derates in the SDC | the locked limits | sign-off's sdc, constrained and exceptions checks pass on every level | run 16, 3bd7504 |
| cycles per header | at most 1.0 | 1.000 | bench `test=workload`, run 16 |
| cycles per scored line | at most 8.0 | 8.000 | bench `test=workload`, run 16 |
| cycles per result | at most 1.0 | 1.000 | bench `test=workload`, run 16 |
| cells of each level (synthesized, all cells) | lane 22,000, merge 19,000, top 10,000 planned; ceilings 44,000, 38,000, 20,000 | lane 30,157, merge 17,072, top 15,586; 153,286 in all; placed: lane 35,301, merge 19,913, top 27,176 | run 16, 3bd7504 |
| SLVT share, every level | at most 28% | lane 1.0%, merge 0.9%, top 3.2%; B: lane 1.0%, merge 1.1%, top 3.4% | `make target-slvt-<level>`, run 21 |
| starting utilization | lane 52%, merge 50% | lane 52.0%, merge 50.0% | `make target-utilization-<level>`, run 16 |
| channels between partitions | at most 12 um | widest 9.36 um (8.37 um between lanes) | `make target-channels`, run 16 |
| top overflow before detailed routing | 0 | not met: the top's route stage leaves 92 (137 at its slew stage; run 16: 100 and 96); partitions 0; detailed route and sign-off's routing check: 0 violations | run 20, b355fea, kept by run 21 |
| static IR drop | 1.0% lane, 1.0% merge, 2.0% top, 3% in all | lane 0.80%, merge 0.33%, top 1.36% (VDD); sums 2.16% (lane and top) and 1.70% (merge and top); B: 2.16% (lane and top) and 1.70% (merge and top) | sign-off and `make target-ir-share`, run 21 |
| DRC and LVS | clean | 0 deck markers and 0 router violations at every level in both steppings; lvs passes at every level | sign-off, run 21 |
| hold buffers after ECO | under 8% of cell area per level | lane 2.40%, merge 1.94%, top 6.57%; B: lane 2.48%, merge 2.26%, top 6.85% | `make target-hold-buffers-<level>`, run 21 |
| flat timing of the hierarchy | every partition edge met at SS, TT and FF | A: all 18 edges pass at SS, TT and FF (worst setup +73.0 ps at SS, the top into lane 3; worst hold +6.2 ps at FF, the merge into the top); B: all 18 pass (worst setup +76.6 ps at SS, the top into lane 3; worst hold +6.3 ps at FF under 10 ps, lane 2 into the top) | `make flat-timing-<corner>`, run 21 |
| stepping B ECO size | 4% added or resized, 5% moved | lane 0.45% / 0.02%, merge 1.05% / 0.03%, top 2.06% / 0.38% over its four rounds | `make target-eco-size`, run 21 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | lane 90%, 75% in control logic; merge 100%, 90%; top 100% of those drawn and 95% in control logic in both steppings: its one survivor (100) is proved equivalent by `make formal-qbus-pred-part` | sign-off, run 21 |
| coverage | 90% of lines and branches | 100% of lines and branches at every level, with reasoned exclusions | sign-off, run 16; in CI since RTL freeze |
| sign-off at every level, both steppings | SIGNOFF PASS | vse_lane (28 checks), vse_merge (27), vse (29, run again with a corrected pending list), vse_lane_b (29), vse_merge_b (28), vse_b (30): all SIGNOFF PASS. Release 1.0 (run 16): the partitions PASS, vse PASS, vse_b OPEN on electrical | run 21, ae38572; run 16 |


## Open items and weaknesses

In `signoff/pending`, with its figure and run:

- `overflow`: the top's route stage leaves 92 of global route overflow before detailed routing
  (target 0; run 20's route stage, which run 21 kept); detailed routing then leaves 0
  violations and sign-off's routing check passes.

Weaknesses, listed in the run records:

- The top's closure is not repeatable from one build to the next: the same flow passed setup
  in run 16 and failed it in run 18, and run 20's first attempt failed on a path that its
  second attempt passed by 16.5 ps. Run 21's first closure round read setup -4.7 ps and 15
  data pins over 150 ps after its reroute, where run 20's read -1.8 ps and 12 pins from the
  same database and settings. Each round's estimate passes every path by 20 ps, and the
  routed result moves by tens of picoseconds with which nets the round buffers.
- The stepping B rounds brought the top's data pins to 0 in run 21 in three rounds, and the
  fourth changed no net for slew; runs 18 to 20 left 1 to 3 with three rounds. The flow has no
  round after the fourth, should a database need one.
- Where a driver has no larger size (a scan flop, since `SDF*` is barred, or a hold buffer),
  the rounds now buffer its net when its worst load lies over 10 um away, even where the
  driver's own slew is most of the load's: 20 of run 21's first B round's 92 buffers.
- The ECO stages compare file dates and do not hash their settings: a change of `flow/eco.mk`
  alone does not redo them, and run 20 removed the top's ECO folders by hand to take b355fea.
- `repair_design` stops on RSZ-0074 on the same nets in the top's second closure round; the
  cause was not found, and the guard leaves that repair unfinished after six stops.
- The top's clock trunk loses its non-default rule at the route stage and routes at the default
  width.
- The clock slew check reads each pin in its own library's thresholds: the SRAM views measure
  20 to 80%, the cells and partition views 10 to 90%.
- The bench's read across a core reset catches the defect only while a repeated read would
  reload `access_rdata` on the tenth edge after the release; a change of the register file's
  read latency would leave it passing without that power.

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
three stepping B ECOs included (the top's in four rounds), with each partition's timing views at SS, TT and FF. It then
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
