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

Run 09 ([runs/09_partition_rebuild_top_keepouts.rst](runs/09_partition_rebuild_top_keepouts.rst))
gives the figures below, from the flow of commit 74f1a9e (partitions of f520778 and 76a32ed); runs 06 to 08 are the earlier
records. Both partitions were rebuilt from their clock tree stage with the stepping A margins
that the run 06 trial had decided (data slew repaired to 90 ps, 5 ps of hold margin at global
route) and with BUFx8 on each SRAM clock pin. All four partition runs are **signed off**:
`vse_lane` SIGNOFF PASS (27 checks; setup +10.0 ps, hold +3.3 ps), `vse_merge` SIGNOFF PASS (26;
+11.6 / +4.1 ps), `vse_lane_b` SIGNOFF PASS (28; +23.9 / +5.0 ps at 10 ps of uncertainty) and
`vse_merge_b` SIGNOFF PASS (27). The stepping B ECOs add or resize 0.42% (lane) and 0.96%
(merge) of the cells. Stepping B's 10 ps of hold uncertainty and 100 ps data transition reach
sign-off through the SDC (`STEPPING=B`), since a configuration cannot tighten the locked limits,
so the `sdc` check holds the B SDC to A's figures.

The top `vse` is **not signed off**: `signoff run signoff/vse.toml` on its closure ECO database ends SIGNOFF FAIL only because the pending row for IR drop no longer has anything under it (the top now drops 1.36%, under its 2.0%; the row is removed in the commit after the run), with 22 checks passing and routing (326 rule violations), drc (41 markers), lvs (60 shorts), slack (setup -38.0 ps, hold -9.9 ps), clocks (187 of 1,554 port registers over 46.85 ps) and electrical (57 pins over 150 ps at SS) open, each in `signoff/pending`. The top's global placement now keeps its logic out
of the channel under the merge and the channels between the lanes, which took its first global
route after the clock tree from 2,269 (run 08) to 160 overflows and its detailed route from
4,109 (run 07) to 424 violations after pass 10. Its grid lands the partitions' supply pins every
0.96 um with 8 V7 cuts. Repair after the route is a closure ECO on the routed database
(`make eco-a-vse`, `build/vse_a`), whose database is the top's stepping A database for sign-off.
The top's stepping B ECO has not run. The RTL is frozen at d07daa2; coverage of every level runs
in CI.

Own checks that run: scan shift simulation of every chain (`make scan-sim-<level>`, and
`tests/scan/scan_shift.py LEVEL --netlist build/LEVEL/6_final.v`, passing on both partitions'
final netlists of run 09, and in run 09 on the top's placed netlist, 8 chains; the top's closure ECO netlist has not been simulated), the
four-state check of the RTL (`make xcheck`), the floorplan and scan target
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
| core clock, setup at SS, 5% OCV, 28 ps | 0.937 ns, WNS >= 0 at sign-off | sign-off, extracted: lane +6.9 ps, merge +7.8 ps, top -354.6 ps (635 endpoints, first routed top) | runs 06 and 07, 67bbca7 and f347e32 |
| hold at SS and FF, 5 ps (A), 10 ps (B) | WNS >= 0 | sign-off, extracted, A: lane +22.4 / +4.1 ps, merge +29.2 / +6.3 ps, top -98.1 / -116.7 ps (SS / FF); B (sign-off of the ECO databases): lane +4.1 ps, merge +4.1 ps | runs 06 to 08 |
| max transition, data / clock | 150 ps (A), 100 ps (B) / 100 ps | A: sign-off electrical passes on both partitions (5 lane SRAM clock buffer outputs at up to 104.5 ps are not judged against the clock limit), the top has 815 pins over 150 ps at SS; B: merge passes, lane open on those 5 clock pins, 0 data pins over 100 ps on both | runs 07 and 08 |
| port budgets, uncertainty, derates in the SDC | the locked limits | early sign-off checks pass on every level (lock, sdc, constrained, exceptions) | `make ci` in a clean clone, 8e1bde2 |
| cycles per header | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cycles per scored line | at most 8.0 | 8.000 | bench `test=workload`, 7b91b3b |
| cycles per result | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cells of each level (synthesized, all cells) | lane 22,000, merge 19,000, top 10,000 planned; ceilings 44,000, 38,000, 20,000 | lane 30,157, merge 17,072, top 15,581; about 153,000 in all | run 01 and `build/<level>/1_synth.stat`, d948d78 |
| SLVT share, every level | at most 28% | lane 0.9%, merge 0.9%, top 2.7% (final) | `make target-slvt-<level>`, runs 06 and 07 |
| starting utilization | lane 52%, merge 50% | lane 52.0%, merge 50.0% | `make target-utilization-<level>`, run 06 |
| channels between partitions | at most 12 um | 8.37 um between lanes, 9.36 um under the merge | `make target-channels`, run 06 |
| top overflow at placement | 0 before detailed routing | 1,711 at the first global route after the clock tree in run 07 (4,109 detailed route violations left after pass 10); 2,269 in run 08 with chains by clock gate; 8,818 and 9,671 with the top's units in regions (run 08 trials) | runs 07 and 08 |
| static IR drop | 1.0% lane, 1.0% merge, 2.0% top, 3% in all | lane 0.81%, merge 0.37%, top 3.23% (VDD, first routed top, over); lane and top 4.05% in all (over); own study: the top grid drops 0.86% at the partitions' landing pads, and a trial of denser pads read 1.37% in the sign-off setup | sign-off, runs 06 and 07; study, run 08 |
| hold buffers after ECO | under 8% of cell area per level | lane 2.52%, merge 2.00%, top 8.20% (final, run 07; over); B ECO databases lane 2.57%, merge 2.31%; top 5.32% at the clock tree stage with scan chains by clock gate (run 08, not routed) | `make target-hold-buffers-<level>`, runs 07 and 08 |
| flat timing of the hierarchy | every partition edge met at SS, TT and FF | 5 of 18 edges fail at SS: hold into lanes 0 and 1 (-123.0 ps), setup into lanes 2 and 3 (-165.8 ps) and from lane 0 (-55.2 ps); the routed clock branch of lanes 0 and 1 is about 190 ps late | `make flat-timing-<corner>`, run 07 |
| stepping B ECO size | 4% added or resized, 5% moved | lane 1.69% / 0.04% (0 route violations), merge 2.05% / 0.03% (0); top not run | `make eco-b-<level>`, run 08 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 (100%), 18 of 20 in control logic (90%) | `signoff run signoff/vse_merge.toml`, run 06 |
| coverage | 90% of lines and branches | 100% of lines and branches at every level, reasoned exclusions; in CI since RTL freeze | sign-off runs of run 06 and CI |
| sign-off at every level, both steppings | SIGNOFF PASS | A: vse_lane PASS, vse_merge PASS, vse SIGNOFF OPEN (22 checks pass; slack, electrical, clocks, routing, lvs, ir and drc open, run 07); B: vse_merge_b PASS, vse_lane_b SIGNOFF OPEN (27 pass; electrical open), vse not run | runs 07 and 08 |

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
| `make layout-<level>`, `make layout-final-<level>` | the layout picture of a placed or a final level |
| `make final-<level>`, `make views-<partition>` | clock tree, routing, fill, GDS and SPEF of a level; a partition's abstract and timing views |
| `make signoff-<level>`, `make eco-b-<level>`, `make signoff-<partition>_b` | what a level's sign-off reads, then the sign-off run; the stepping B ECO with its size; a partition's stepping B sign-off |
| `make targets`, `make target-density-<level>` | the target scripts of `flow/targets.mk`, and the placement density of named windows |
| `signoff run signoff/<level>.toml` | sign-off of a level (`--only design,bench` for the bench alone); `signoff/<partition>_b.toml` for stepping B |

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
