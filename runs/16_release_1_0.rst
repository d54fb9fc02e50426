Run 16: release 1.0, one ``make signoff`` from a clean clone
=============================================================

Run: ``make signoff`` from a clean clone of commit 3bd7504 with an empty build folder, on
2026-12-25 from 02:06 to 07:26 UTC (5 hours 20 minutes), with the machine to itself until 03:10, when
``vse_lane`` had signed off. From then on the runs below shared it: ``signoff run --release`` on
each configuration as it passed, ``make handoff`` on the finished databases, a second sign-off
of the top with the corrected pending list, a CI run, and for 50 minutes an early sign-off of
``vse_b`` (stopped unfinished once the run's own began). The summary is in
``excerpts/16_make_signoff.txt``, and every figure below is that run's unless it names
another. The commits after 3bd7504 up to the release commit change ``signoff/pending``,
records and documents: no RTL, test, constraint, flow script or sign-off configuration.

Summary
-------

38 of 40 items pass. The two that do not:

- ``signoff-vse``: SIGNOFF FAIL on one item, the stale pending row ``vse:slack``; no check of the
  top failed. With the row removed it is SIGNOFF PASS (below).
- ``signoff-vse_b``: SIGNOFF OPEN, electrical only (below).

Every partition configuration is SIGNOFF PASS, and every own check passes. The run ended with
"NOT SIGNED OFF", as it must while any item is open.

Partitions
----------

Both partitions and both partition stepping B configurations are SIGNOFF PASS, with the figures
of runs 12 and 15: the flow rebuilt the same databases.

=============  ========  ===========  ===========  ==========  ========  ==========  ==========
config         checks    setup (ps)   hold (ps)    IR drop     power     clock skew  ECO size
=============  ========  ===========  ===========  ==========  ========  ==========  ==========
vse_lane       27        +10.0        +3.3         0.80%       18.6 mW   49.8 ps     -
vse_merge      26        +11.6        +4.1         0.33%       4.0 mW    28.2 ps     -
vse_lane_b     28        +29.3        +5.0         0.80%       18.7 mW   -           0.45%, 0.02%
vse_merge_b    27        +16.5        +4.2         0.33%       4.0 mW    -           1.05%, 0.03%
=============  ========  ===========  ===========  ==========  ========  ==========  ==========

Setup at SS and hold at FF, extracted; stepping B's hold at 10 ps of uncertainty. ECO size is
added or resized, and moved, against the stepping A database (``make target-eco-size``).

``signoff run --release`` (``--out`` a folder of its own) ran on each partition configuration
once its sign-off in the run had passed, beside the rest of the run, with the clone's
``runs/signoff.csv`` as the run had recorded it: ``vse_lane`` SIGNOFF PASS (28 checks: the
``record`` check compares the figures with that file), ``vse_merge`` PASS (27), ``vse_lane_b``
PASS (29), ``vse_merge_b`` PASS (28), and ``vse`` with the corrected pending list PASS (29).
Their ``lock`` check is not applicable in a clone outside the working tree, where no lock
stands beside the project; ``signoff lock`` in the working tree read LOCK PASS (0 of 3 locked
files missing or changed).

Top, stepping A
---------------

The top was rebuilt from its floorplan to its route stage (stages unchanged since run 14), and
its closure ECO ran in the committed two rounds (``excerpts/16_vse_a_eco_summaries.txt``):

- ``vse_a1``: its summary matches trial a1m of run 15 line for line (377 cells added, 318 hold
  buffers, 99 resized; routed and extracted setup -5.6 ps, hold -7.2 ps on 49 endpoints), in 18
  minutes.
- ``vse_a``: 100 added (97 hold buffers), 72 resized, 7 moved. Routed and extracted, setup
  +12.3 ps at SS and hold +4.2 ps at FF. Trial a2m read -7.4 and +4.1 ps. The two summaries part
  at the first hold buffer of the second round (``hold16136`` against ``hold16135``: one
  instance more had been made before it), and from there the same hold buffers trade for setup
  with setup about 2 ps better each. a1m was made by the script before the RSZ-0074 guard,
  and a2m by the guarded script on it; which difference made the extra instance was not
  found. Both second rounds stopped six times on RSZ-0074, on the same nets.

Sign-off of ``vse`` in the run read no setup or hold miss: setup +10.9 ps at SS (worst
``host_qry_valid`` into ``u_loader/u_buffer/entry1[56]``), hold +5.1 ps at FF
(``host_qry_data[117]`` into ``entry0[117]``), ``excerpts/16_vse_paths.txt``. Its verdict was
SIGNOFF FAIL, on one item only: "nothing fails under the pending row vse:slack: remove the
row". The row, written from run 15's trials, was removed (commit 4d612b0), and
``signoff run signoff/vse.toml --record`` ran again on the run's databases with that pending
list: **SIGNOFF PASS**, 28 checks (``excerpts/16_vse_signoff.txt``). It recorded the same
figures as the run, line for line in ``runs/signoff.csv``.

Further figures of that run: 27 checks pass, drc (0 deck markers, 0 router violations), lvs,
clocks and electrical among them. Port registers stand at most 35.5 ps off the mean at SS
(against 46.85), worst register clock slew 46.2 ps, clock skew 138.4 ps, mean register clock
arrival 660.7 / 467.6 / 356.0 ps at SS / TT / FF on ``clk``. IR drop 1.36% on VDD, power
83.7 mW (78.6 mW of it in the SRAMs and partitions), wire length 316,786 um, 27,176 placed
instances without fill and taps. The mutants check passes (100% drawn, 95% of control
mutants), with survivor 100 proved equivalent by ``make formal-qbus-pred-part``.

The route stage's global route left 100 of overflow (96 at ``7_slew``'s), in 45 cells of the
router's grid: 48 on M6, 31 on M4 and 20 on M2 by the router's layer table, the worst cells
near the east end of the merge among the result drain's nets. Run 12 read 106. Detailed routing then left 0 violations. The target of 0 before detailed
routing is not met, and is a row of ``signoff/pending`` (``overflow``).

Top, stepping B
---------------

The top's stepping B ECO ran in two rounds on ``vse_a`` (``excerpts/16_vse_b_eco_summaries.txt``):

- ``vse_b1`` started from setup +12.3 ps, hold -8.3 ps at FF under 10 ps, 152 data pins and 4
  clock pins over 100 ps on the extracted wires. It added 451 cells (177 hold buffers) and
  resized 56. Its estimate left 4 data pins over; routed and extracted, 68 (worst 368.9 ps),
  since its repair buffers' nets came back longer than placed.
- ``vse_b`` repaired on ``vse_b1``'s extracted wires: 18 halfway splits of wire-dominated nets,
  30 drivers resized and 2 port or pin buffers; in all 77 added (23 hold buffers) and 48 resized. Routed and
  extracted it left setup +14.2 ps, hold +5.0 ps and 20 data pins over 100 ps (worst 217.9 ps),
  with the same 4 clock pins.

Sign-off of ``vse_b`` in the run: **SIGNOFF OPEN**, 28 checks pass and electrical is open on
its pending row. Setup +13.7 ps at SS, hold +5.2 ps at FF under 10 ps of uncertainty; frozen
passes with 0 changes to ports, pins, outline, clock tree and logic; drc (0 deck markers, 0
router violations), lvs, clocks (port registers within 35.3 ps of the mean), equivalence with
stepping A's synthesized netlist, and IR drop (1.36%) pass. Electrical: 24 pins over 100 ps
at SS, 10 at TT and 9 at FF. The worst is ``wire16293/A`` at 217.9 ps, a repeater input whose
net read 234.9 ps at the start of the second round and was not repaired by it; the 4 clock
buffer inputs of the partition clock branch read up to 126.9 ps, as in run 15.

Own checks
----------

Every own check of the run passes:

- flat timing of the hierarchy, both netlists with their SPEF, all 18 partition edges at SS, TT
  and FF: stepping A worst setup +34.0 ps at SS (the top into lane 3), worst hold +7.5 ps at FF
  (the merge into the top); stepping B +17.9 ps and +5.2 ps on the same edges. Runs 14 and 15
  had failed an edge at SS (-22.3 ps) and at FF (-1.2 ps);
- SLVT share 1.0% (lane), 0.9% (merge), 2.9% (top); B 1.0%, 1.1%, 3.1%, against 28%;
- utilization at the floorplan 52.0% and 50.0%; channels at most 9.36 um;
- IR share: lane with the top 2.16%, merge with the top 1.70%, in both steppings, against 3%;
- hold buffers 2.40%, 1.94%, 7.06% of cell area; B 2.48%, 2.26%, 7.37%, against 8%;
- stepping B ECO size 0.45%, 1.05% and 2.26% added or resized, 0.02%, 0.03% and 0.11% moved;
- scan shift of every chain on the final netlists of all six configurations (8 chains at the
  top: 4 of 5,575 flops, 3,397, 3,082, 3,083 and 137), stepping B's top included;
- the four-state check of the RTL and of the synthesized netlists (546 core and 23 register
  port cycles).

Hand-off views
--------------

``make handoff`` ran on the run's databases, the partitions' four folders while the top was
built, then ``vse_A`` and ``vse_B`` (``excerpts/16_handoff_checks.txt``). All six folders were
written, each with its 10 views and ``MANIFEST.txt``, and every check passed:

- abstract against the database: size, every pin with its direction and shapes, obstructions
  on every layer that the level occupies (663 pins on the lane, 356 on the merge, 1,479 on the
  top);
- both netlists against the database's instances, master by master (126,570 on the lane in A,
  473,754 on the top in A, 472,218 in B, fill and taps included);
- each Liberty view at SS, TT and FF against flat timing of the hand-off netlist and SPEF with
  the same SDC and no derates, on 22 inputs (setup and hold) and 13 outputs (clock to output):
  every sampled arc within 0.00 ps, on every level, stepping and corner;
- each mode's written SDC against the project's SDC on the database: the same setup and hold
  WNS and TNS at SS.

The manifests say "written by commit 3bd7504 with uncommitted changes": the clone's
``runs/signoff.csv`` had been rewritten by the run's ``--record``. The views are not committed.

Causes of what stays open, and the next step at each
----------------------------------------------------

- ``vse`` setup passes in this run by 10.9 ps, but three trials of run 15 on the same path
  (``host_qry_valid`` into the loader's buffer entries) read -7.4 to -8.9 ps. The path's margin
  rests on the second closure round's trade of hold buffers for setup, whose estimate is about
  27 ps short of the routed delay of the buffer's write enable tree, and on the entries' clock,
  70 ps before the port reference. The step at the cause is in the clock tree stage: a clock
  leaf for those entries that is not early against the port reference, so that the path no
  longer depends on the ECO's estimate.
- ``vse_b`` electrical: 4 clock pins. The partition clock branch's root net (``clk_partitions``,
  from ``partition_clock_root`` at the clock port to the merge's clock pin and the two lane
  pair buffers, about 250 um as a star) passes 150 ps of slew, so stepping A's closure ECO puts
  one BUFx12f at its loads' centre (``clock_slew_buffer_315707`` at 192.1, 156.9 um on run 15's
  databases). That buffer's net still spans from x = 121 um to x = 289 um, and the far pair
  buffer's input reads 126.9 ps at SS. Stepping A's sign-off judges that pin as data (150 ps),
  and B's 100 ps then fails on a tree that B freezes. The step at the cause is in the clock tree
  stage (``flow/scripts/cts_partitions.tcl``): a buffer of its own for each lane pair and for
  the merge near the root, so that no net of the branch passes 90 ps.
- ``vse_b`` electrical: data pins. Stepping A's closure ECO repairs data slew to 135 ps, so B
  starts with about 150 data pins over 100 ps, and its repairs on the estimate come back long
  once routed (68 over after the first B round, 20 after the second). ``scan_out[5]``'s net,
  whose only load is the output port, is not seen by the extracted-slew repair. The step at the
  cause is a tighter data slew bound in the second closure round of A, on the extracted wires,
  where run 11's 90 ps bound on estimates had failed.

What was not run
----------------

- ``signoff run --release`` on ``vse_b``, which is open, and so fails it by definition.
- A second ``make signoff`` from the release commit itself. The commits after 3bd7504 change
  no input of the flow; they change ``signoff/pending``, records and documents, and the
  sign-off that reads the changed pending list (``vse``) ran again on the run's databases.
- The four-state check of an ECO netlist (it runs on the RTL and the synthesized netlists).
- Dynamic IR drop, electromigration and crosstalk.
