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

Run 11 ([runs/11_top_closure_eco_useful_skew.rst](runs/11_top_closure_eco_useful_skew.rst))
gives the top's stepping A figures below, from the flow of commit 6deeb4b (run 11c, a closure
ECO on run 10b's routed top from c5770f0, [runs/10_top_abstract_tracks_strap_ends.rst](runs/10_top_abstract_tracks_strap_ends.rst)); the
partitions' figures are run 09's
([runs/09_partition_rebuild_top_keepouts.rst](runs/09_partition_rebuild_top_keepouts.rst)),
from f520778 and 76a32ed, whose databases runs 10 and 11 did not rebuild. All four partition runs are
**signed off**: `vse_lane` SIGNOFF PASS (27 checks; setup +10.0 ps, hold +3.3 ps), `vse_merge`
SIGNOFF PASS (26; +11.6 / +4.1 ps), `vse_lane_b` SIGNOFF PASS (28; +23.9 / +5.0 ps at 10 ps of
uncertainty) and `vse_merge_b` SIGNOFF PASS (27). The stepping B ECOs add or resize 0.42% (lane)
and 0.96% (merge) of the cells. Stepping B's 10 ps of hold uncertainty and 100 ps data
transition reach sign-off through the SDC (`STEPPING=B`), since a configuration cannot tighten
the locked limits, so the `sdc` check holds the B SDC to A's figures.

The top `vse` is **not signed off**. Run 10 wrote the partitions' M6 obstructions one track wide
(the 96 nm bands of before forced wide-metal spacing on every reserved track) and keeps the
top's M5 straps 1 um off the partitions' pins; the top's detailed route now ends with 0
violations (424 in run 09). Run 11's closure ECO launches the register port's access address
registers from a clock buffer of their own (useful skew) and repairs slew again after hold.
`signoff run signoff/vse.toml` on its database (run 11c) ends **SIGNOFF OPEN**, 24 checks passing, routing (0 rule violations) and IR drop (1.36%) among them; open, each in `signoff/pending`: slack (setup -45.6 ps, -66.9 in 10b, now the sequencer into the query bus driver's clock gate; hold -8.2 ps at FF, host inputs into the loader, and -6.6 ps at SS on a scan input), clocks (113 of 1,554 port registers over 46.85 ps, 25 clock pins over 60 ps at TT), electrical (23 pins over 150 ps at SS, 48 in 10b), drc (4 markers at the lanes' north edges) and lvs (5 signal shorts); drc and lvs name the same places in 10b and 11c, which points to the top's route rather than its ECO (the routed top was not signed off alone to show it). The top's trial stepping B ECO, on 10a's database,
is over its size limit (5.42% against 4%) and its sign-off fails. Repairing the top's data slew
to 90 ps in the closure ECO (run 11a) rerouted 5,116 nets, which came back with up to 1.2 ns of
slew: that margin has to be met before the top's detailed route. The RTL is frozen at d07daa2; coverage of every level runs in
CI.

Own checks that run: scan shift simulation of every chain (`make scan-sim-<level>`, and
`tests/scan/scan_shift.py LEVEL --netlist build/LEVEL/6_final.v`, passing on both partitions'
final netlists of run 09, on the top's placed netlist in run 09, 8 chains, and on the top's closure ECO netlists of runs 10b and 11c, 8 chains), the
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
| core clock, setup at SS, 5% OCV, 28 ps | 0.937 ns, WNS >= 0 at sign-off | sign-off, extracted: lane +10.0 ps, merge +11.6 ps (run 09); top -45.6 ps (run 11c), -66.9 ps (10b), -58.0 ps (10a), -38.0 ps (run 09) | runs 09 to 11 |
| hold at SS and FF, 5 ps (A), 10 ps (B) | WNS >= 0 | sign-off, extracted, A: lane +3.3 ps, merge +4.1 ps (run 09), top -8.2 ps at FF and -6.6 ps at SS (run 11c), -8.4 ps at FF (10b); B: lane +5.0 ps, merge +4.1 ps (run 09), top -11.6 ps (trial on 10a) | runs 09 and 10 |
| max transition, data / clock | 150 ps (A), 100 ps (B) / 100 ps | A: both partitions pass (run 09); top 23 pins over 150 ps at SS (run 11c), 48 (10b), 16 (10a), 57 (run 09); B: both partitions pass; top 622 pins over 100 ps (trial on 10a) | runs 09 and 10 |
| port budgets, uncertainty, derates in the SDC | the locked limits | early sign-off checks pass on every level (lock, sdc, constrained, exceptions) | `make ci` in a clean clone, 8e1bde2 |
| cycles per header | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cycles per scored line | at most 8.0 | 8.000 | bench `test=workload`, 7b91b3b |
| cycles per result | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cells of each level (synthesized, all cells) | lane 22,000, merge 19,000, top 10,000 planned; ceilings 44,000, 38,000, 20,000 | lane 30,157, merge 17,072, top 15,581; about 153,000 in all | run 01 and `build/<level>/1_synth.stat`, d948d78 |
| SLVT share, every level | at most 28% | lane 1.0%, merge 0.9% (run 09), top 2.8% (closure ECO database of run 11c), 3.1% (run 09) | `make target-slvt-<level>`, runs 09 to 11 |
| starting utilization | lane 52%, merge 50% | lane 52.0%, merge 50.0% | `make target-utilization-<level>`, run 06 |
| channels between partitions | at most 12 um | 8.37 um between lanes, 9.36 um under the merge | `make target-channels`, run 06 |
| top overflow at placement | 0 before detailed routing | 101 at the first global route after the clock tree (run 10; 160 in run 09, 1,711 in run 07); detailed route 0 violations after pass 7 (424 after pass 10 in run 09) | runs 07 to 10 |
| static IR drop | 1.0% lane, 1.0% merge, 2.0% top, 3% in all | lane 0.80%, merge 0.33% (run 09); top 1.36% VDD / 1.19% VSS (run 11c; also run 09), 11.5% in 10a (grid fault, mended); sums 2.16% and 1.70% (`make target-ir-share`, run 11c reports) | sign-off, runs 09 to 11 |
| hold buffers after ECO | under 8% of cell area per level | lane 2.40%, merge 1.94%; B 2.49%, 2.28% (run 09); top 5.43% on its closure ECO database of run 11c (4.60% in run 09) | `make target-hold-buffers-<level>`, runs 09 to 11 |
| flat timing of the hierarchy | every partition edge met at SS, TT and FF | on run 11c's databases: all 18 edges pass at SS and TT; hold from the top into lanes 2 and 3 fails at FF (-12.7 ps). Run 10b: SS 1 edge (-6.5 ps), FF 2 (-6.7 ps); run 09: TT 3, FF 4 (-21.1 ps) | `make flat-timing-<corner>`, runs 10 and 11 |
| stepping B ECO size | 4% added or resized, 5% moved | lane 0.42% / 0.01%, merge 0.96% / 0.02% (run 09, 0 route violations); top 5.42% / 0.24% (trial on 10a, over) | `make eco-b-<level>`, runs 09 and 10 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 (100%), 18 of 20 in control logic (90%) | `signoff run signoff/vse_merge.toml`, run 06 |
| coverage | 90% of lines and branches | 100% of lines and branches at every level, reasoned exclusions; in CI since RTL freeze | sign-off runs of run 06 and CI |
| sign-off at every level, both steppings | SIGNOFF PASS | A: vse_lane PASS, vse_merge PASS (run 09), vse SIGNOFF OPEN (24 checks pass; slack, clocks, electrical, drc, lvs open) (run 11c); B: vse_lane_b PASS, vse_merge_b PASS (run 09), vse_b SIGNOFF FAIL (trial on 10a: ir, drc, lvs, slack, clocks, electrical) | runs 09 to 11 |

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
| `make signoff-<level>`, `make eco-a-vse`, `make eco-b-<level>`, `make views-b`, `make signoff-<level>_b` | what a level's sign-off reads, then the sign-off run; the top's closure ECO; the stepping B ECO with its size; the partitions' stepping B timing views; a level's stepping B sign-off |
| `make targets`, `make target-density-<level>` | the target scripts of `flow/targets.mk`, and the placement density of named windows |
| `signoff run signoff/<level>.toml` | sign-off of a level (`--only design,bench` for the bench alone); `signoff/<level>_b.toml` for stepping B |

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
