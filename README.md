# lindau-vse

lindau-vse is the filtered vector scan engine of a near-memory search accelerator, in ASAP7 at
1.067 GHz. For each query it scans four memory shards side by side and returns the K lines
with the highest int8 inner product against the query, among the lines whose attributes pass
the query's predicate. Four `vse_lane` partitions each filter their shard's headers, fetch the
survivors' vectors and score them in a 16-wide multiplier array; one `vse_merge` partition
keeps the global best K and feeds its K-th score back so that the lanes skip lines whose
score bound cannot reach it; the top `vse` carries the memory channels, the query loader, the
result drain and the register port. K is 16.

<img src="runs/pictures/vse_cts.png" width="560" alt="top level at its clock tree stage: four lanes along the south edge above the channel strip, the merge partition north of them">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst) and the integration requirements in
[doc/integration.rst](doc/integration.rst). The reference model is `model/vse_model.py`.

## Status

Run 06 ([runs/06_lane_signoff_top_route.rst](runs/06_lane_signoff_top_route.rst)) gives the
figures below, from the flow of commit 67bbca7 rebuilt from an empty `build/`. Both partitions
are **signed off for stepping A**: `signoff run signoff/vse_lane.toml` ends SIGNOFF PASS (27
checks) and `signoff run signoff/vse_merge.toml` SIGNOFF PASS (26 checks), both recorded in
`runs/signoff.csv`. The top `vse` is **not signed off**: its clock tree stage is built (setup -119.3 ps at SS on input ports, hold -0.2 ps at FF, hold buffers 8.23%), but its first global route left 7,283 of overflow and its detailed routing had not converged when run 06 was recorded (19,458 violations after three passes), so it has no routed database, GDS or sign-off run. Stepping B is not signed
off at any level: a trial ECO of each partition at B's figures is 0.15% and 0.14% in size, but
the lane's ECO route left 497 violations. The RTL is frozen at d07daa2; coverage of every level
runs in CI.

Own checks that run: scan shift simulation of every chain (`make scan-sim-<level>`, and
`tests/scan/scan_shift.py LEVEL --netlist build/LEVEL/6_final.v`, passing on both partitions'
final netlists), the four-state check of the RTL (`make xcheck`), the floorplan and scan target
check, the stage gate, and the target scripts of `flow/targets.mk`. Every stage is redone when
the content of its inputs or settings changes; `make final-<level>` runs the clock tree,
routing, fill, GDS and SPEF, `make views-<partition>` a partition's abstract, timing views and
register latency, `make signoff-<level>` builds what a level's sign-off reads and runs it, and
`make eco-b-<level>` the stepping B ECO with its size.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps | 0.937 ns, WNS >= 0 at sign-off | sign-off, extracted: lane +6.9 ps, merge +7.8 ps; top -119.3 ps at its clock tree stage (placement estimate, input ports), not routed | run 06, 67bbca7 |
| hold at SS and FF, 5 ps (A), 10 ps (B) | WNS >= 0 | sign-off, extracted, A: lane +22.4 / +4.1 ps, merge +29.2 / +6.3 ps (SS / FF); top -0.2 ps at FF, +11.9 ps at SS at its clock tree stage, not routed; B (trial ECO, own figures): lane +0.7 ps, merge +1.4 ps at FF | run 06, 67bbca7 |
| max transition, data / clock | 150 ps (A), 100 ps (B) / 100 ps | A: sign-off electrical passes on both partitions; B: after the trial ECOs 6 (lane) and 2 (merge) data pins stay over 100 ps, by up to 3.4 ps | run 06, 67bbca7 |
| port budgets, uncertainty, derates in the SDC | the locked limits | early sign-off checks pass on every level (lock, sdc, constrained, exceptions) | `make ci` in a clean clone, 8e1bde2 |
| cycles per header | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cycles per scored line | at most 8.0 | 8.000 | bench `test=workload`, 7b91b3b |
| cycles per result | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cells of each level (synthesized, all cells) | lane 22,000, merge 19,000, top 10,000 planned; ceilings 44,000, 38,000, 20,000 | lane 30,157, merge 17,072, top 15,581; about 153,000 in all | run 01 and `build/<level>/1_synth.stat`, d948d78 |
| SLVT share, every level | at most 28% | lane 0.9%, merge 0.9% (final); top 0.4% (placed) | `make target-slvt-<level>`, run 06 |
| starting utilization | lane 52%, merge 50% | lane 52.0%, merge 50.0% | `make target-utilization-<level>`, run 06 |
| channels between partitions | at most 12 um | 8.37 um between lanes, 9.36 um under the merge | `make target-channels`, run 06 |
| top overflow at placement | 0 before detailed routing | 554 to 621 on trial placements (strip of 17.28 um, run 06); 7,283 at the first global route after the clock tree | run 06 |
| static IR drop | 1.0% lane, 1.0% merge, 2.0% top, 3% in all | lane 0.81%, merge 0.37% (sign-off); top not measured (not routed) | run 06, 67bbca7 |
| hold buffers after ECO | under 8% of cell area per level | lane 2.52%, merge 2.00% (final, own script); top 8.23% at its clock tree (over) | `make target-hold-buffers-<level>`, run 06 |
| stepping B ECO size | 4% added or resized, 5% moved | lane 0.15% / 0.00%, merge 0.14% / 0.00% (trial ECOs; the lane's route left 497 violations); top not run | `make eco-b-<level>`, run 06 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 (100%), 18 of 20 in control logic (90%) | `signoff run signoff/vse_merge.toml`, run 06 |
| coverage | 90% of lines and branches | 100% of lines and branches at every level, reasoned exclusions; in CI since RTL freeze | sign-off runs of run 06 and CI |
| sign-off at every level, both steppings | SIGNOFF PASS | A: vse_lane PASS, vse_merge PASS, vse not run (not routed); B: not run | run 06, 67bbca7 |

## Building

Tools that the project needs, all on the machine image: Yosys 0.69 (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff` (1.6d). `signoff` is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants under `signoff`, the lane through placement with its stage gate and floorplan check, and the early sign-off checks of every level |
| `make synth` | synthesis of every level, with cell counts (`build/<level>/1_synth.stat`) and netlist timing |
| `make place-<level>` | floorplan, power grid and placement of `vse_lane`, `vse_merge` or `vse` |
| `make gate-<level>`, `make check-floorplan-<level>` | the stage gate and the floorplan and scan target check of a placed level |
| `make layout-<level>` | the layout picture of a placed level |
| `signoff run signoff/<level>.toml` | sign-off of a level (`--only design,bench` for the bench alone) |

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
