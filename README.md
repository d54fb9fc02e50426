# lindau-vse

lindau-vse is the filtered vector scan engine of a near-memory search accelerator, in ASAP7 at
1.067 GHz. For each query it scans four memory shards side by side and returns the K lines
with the highest int8 inner product against the query, among the lines whose attributes pass
the query's predicate. Four `vse_lane` partitions each filter their shard's headers, fetch the
survivors' vectors and score them in a 16-wide multiplier array; one `vse_merge` partition
keeps the global best K and feeds its K-th score back so that the lanes skip lines whose
score bound cannot reach it; the top `vse` carries the memory channels, the query loader, the
result drain and the register port. K is 16.

<img src="runs/pictures/vse_place.png" width="560" alt="placed top level: four lanes along the south edge, the merge partition north of them">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst) and the integration requirements in
[doc/integration.rst](doc/integration.rst). The reference model is `model/vse_model.py`.

## Status

Run 05 ([runs/05_first_full_pass.rst](runs/05_first_full_pass.rst)) supersedes the table below
where they differ: `vse_lane` and `vse_merge` are routed to GDS (partition code paths of commit
9674286, sign-off configurations of 4535224) and their whole sign-off runs end **SIGNOFF OPEN**,
25 checks passed each; open are the lane's IR drop (4.81%, inflated by placeholder SRAM power)
and a missing port buffer at each partition (`signoff/pending`). Setup at SS: lane +14.9 ps,
merge +11.2 ps; hold at FF: +6.4 and +3.9 ps. The top `vse` has a clock tree balanced against
the partitions' register latency, but its first global route left 17,632 of overflow in the
memory-channel strip under the lanes: it has no routed database, GDS or sign-off run, and the
stepping B ECO has not run. The table's other rows come from run 03 (commit 7728bc3) and the
commits they name. The RTL is frozen at d07daa2; coverage of every level runs in CI.

The design is **not signed off**. Own checks that run: scan shift simulation of every chain
(`make scan-sim-<level>`, passing on both partitions' final netlists), the four-state check of
the RTL (`make xcheck`), the floorplan and scan target check, the stage gate, and the target
scripts of `flow/targets.mk`. Every stage is redone when the content of its inputs or settings
changes; `make final-<level>` runs the clock tree, routing, fill, GDS and SPEF, and
`make views-<partition>` a partition's abstract, timing views and register latency.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps | 0.937 ns, WNS >= 0 at sign-off | placed, ideal clocks: lane +3.0 ps, merge +5.5 ps, top -3.6 ps (scan_en only; functional +6.0 ps) | run 03, 7728bc3 |
| hold at SS and FF, 5 ps (A), 10 ps (B) | WNS >= 0 | placed, ideal clocks, FF: lane -3.0 ps, merge +17.2 ps, top -8.1 ps; no clock tree yet | run 03, 7728bc3 |
| max transition, data / clock | 150 ps (A), 100 ps (B) / 100 ps | not measured: no routed database | open |
| port budgets, uncertainty, derates in the SDC | the locked limits | early sign-off checks pass on every level (lock, sdc, constrained, exceptions) | `make ci` in a clean clone, 8e1bde2 |
| cycles per header | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cycles per scored line | at most 8.0 | 8.000 | bench `test=workload`, 7b91b3b |
| cycles per result | at most 1.0 | 1.000 | bench `test=workload`, 7b91b3b |
| cells of each level (synthesized, all cells) | lane 22,000, merge 19,000, top 10,000 planned; ceilings 44,000, 38,000, 20,000 | lane 30,157, merge 17,072, top 15,581; about 153,000 in all | run 01 and `build/<level>/1_synth.stat`, d948d78 |
| SLVT share, every level | at most 28% | lane 0.0%, merge 0.0%, top 0.3% (placed) | run 03, 7728bc3 |
| starting utilization | lane 52%, merge 50% | lane 52.0%, merge 50.0% | run 03, 7728bc3 |
| channels between partitions | at most 12 um | 8.37 um between lanes, 9.36 um under the merge | run 03, 7728bc3 |
| top overflow at placement | 0 before detailed routing | 1,111 | run 03, 7728bc3 |
| static IR drop | 1.0% lane, 1.0% merge, 2.0% top, 3% in all | not measured: no routed database | open |
| hold buffers after ECO | under 8% of cell area per level | not measured: no clock tree in the committed flow | open |
| stepping B ECO size | 4% added or resized, 5% moved | not run | open |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 (100%), 18 of 20 in control logic (90%) | `make ci` in a clean clone, 8e1bde2 |
| coverage | 90% of lines and branches | 100% of lines and branches at every level, four reasoned exclusions; not yet in CI (it joins at RTL freeze) | `signoff --only coverage`, bench of 2f186f5 |
| sign-off at every level, both steppings | SIGNOFF PASS | not run: the flow ends at placement | open |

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
