Run 12: every level rebuilt from the repository, the top's slew repair before its detailed route, and stepping B at the top
===========================================================================================================================

Runs: on a machine with an empty build cache, ``make -j3 build/vse_a/6_final.odb`` from commit
5d8087b (synthesis, floorplan, grid, placement, clock tree, routing and final stage of both
partitions, their views, the top through its closure ECO); trials of slew repair on the top's
global route (on that run's clock tree database); then the top again from its new ``7_slew``
stage (commit a8d489a) through its closure ECO (``make eco-a-vse``), its stepping A sign-off,
both partitions' stepping B ECOs (``make eco-b-vse_lane``, ``make eco-b-vse_merge``), their
stepping B views (``make views-b``), the top's stepping B ECO (``make eco-b-vse``), and the
sign-off of all six runs (``signoff run signoff/NAME.toml --record``), the bench of 31f136e
among them. The back ends ran on their pinned thread counts (lane and top eight, merge four);
sign-off ran beside them on the remaining cores.

The rebuild
-----------

From an empty cache the flow took 48 minutes from synthesis to the start of the top's routing
and 95 minutes to the end of the top's closure ECO. The figures that the stages report came out
as recorded, but for the detailed route of the top's closure ECO:

- vse_lane: clock tree +4.2 ps setup, +6.1 ps hold at FF, 2.44% hold buffers; global route -44.6
  ps, -1.9 ps after repair; 0 routing violations. vse_merge: +3.9, +8.2, -39.5 and -1.4 ps, 0
  violations. Both as in run 09.
- Sign-off: ``vse_lane`` SIGNOFF PASS (27 checks), ``vse_merge`` SIGNOFF PASS (26),
  ``vse_lane_b`` SIGNOFF PASS (28); ``--record`` wrote the same values into ``runs/signoff.csv``
  as run 09 (no line of the lane's or the merge's changed).
- Stepping B ECOs: lane 139 added and 9 resized (0.42%), 3 moved; merge 153 and 39 (0.96%), 3
  moved. As in run 09.
- Top: clock tree -57.0 ps setup (placement estimate), as in runs 09 to 11. The closure ECO on
  this routed top (flow of 5d8087b) started from the same extracted figures as run 11c (setup
  -198.1 ps, hold -53.5 ps at FF, 80 data pins over 150 ps) and made the same edits (608 added,
  521 of them hold buffers, 122 resized, 20 moved, 1,426 nets rerouted). Its detailed route
  differed a little: 1,693 router violations left (11c: 1,665), and after extraction setup -46.3
  ps, hold -16.1 ps at FF and 22 data pins over 150 ps (11c: -45.6, -21.1 and 23). This database
  was not signed off; the top below replaces it.

Synthesis gives the same netlists byte for byte from another build folder, so changing the
bench's list of runs in ``designs/*.json`` (a synthesis input) redid synthesis alone.

The top's data slew before its detailed route (R7)
--------------------------------------------------

Until now the top's data slew was repaired to 90 ps only on the placement estimate, at the
clock tree stage; routed and extracted, about 1,100 data pins stood over stepping B's 100 ps
(run 11), and repairing to 90 ps in the closure ECO rerouted the long nets far longer (11a).

Trial on this run's clock tree database, global route as in the route stage, parasitics of the
global route, data pins only:

=============================================  ===============  ===============  ===============
figure                                         over 90 ps       over 100 ps      over 150 ps
=============================================  ===============  ===============  ===============
global route                                   3,956            761              80
after ``repair_design -slew_margin 40``        30               16               1
again after a new global route, own session    228              55               7
=============================================  ===============  ===============  ===============

``repair_design`` on the global route's wires, without ``global_route -start_incremental``,
took 4.5 minutes (926 buffers in 531 nets, 165 resized); with incremental routing it had not
finished a pass after 14 minutes in runs 05 and 08. Setup read -171.9 ps before and -176.5 ps
after, hold at FF -33.5 and -55.1 ps; these are mostly the global route's clock: its clock nets,
routed without their non-default rule, read up to 357 ps of slew at the leaf buffers of
``clknet_4_4_0_clk_regs`` (below), and the worst hold paths are launch and capture clocks 109
ps apart. Timing is therefore not repaired on these wires.

The flow now has this as a stage of its own at the top, ``7_slew`` (``flow/scripts/route.tcl``
with ``ROUTE_STAGE=slew``, ``flow/backend.mk``): global route, data slew repair, legalization;
``7_route`` then routes globally again in a session of its own (a second global route in one
session counts the first one's wires as congestion) and in detail. Its detailed route ended
with 0 violations, as before.

=============================================  ==================  ==================
closure ECO (``eco_summary.rpt``)              rebuilt, no 7_slew  with 7_slew (12)
=============================================  ==================  ==================
start, extracted: setup SS / hold FF           -198.1 / -53.5 ps   -160.0 / -54.4 ps
start: hold endpoints, hold TNS at FF          479, -8,518.5 ps    334, -3,294.7 ps
start: data pins over 150 ps                   80                  5
after repair, estimated: setup / hold          -42.1 / -10.0 ps    -62.3 / +5.0 ps
after routing, extracted: setup / hold FF      -46.3 / -16.1 ps    -60.0 / +2.2 ps
after routing: hold at SS, hold endpoints      -4.9 ps, 277        +4.0 ps, 0
after routing: data / clock pins over 150 ps   22 / 0              2 / 1
added (hold) / resized / moved                 608 (521) / 122 /   292 (230) / 113 /
                                               20                  24
nets rerouted, router violations left          1,426, 1,693        769, 131
port registers over 46.85 ps at SS, estimated  212                 76
=============================================  ==================  ==================

The ECO's setup figure is that of ``scan_en``'s tree (a ``set_max_delay`` of one period that
only the flow times; sign-off holds ``scan_en`` by case analysis), -60.0 ps there; on the
functional paths sign-off reads the figure below.

The top's clock nets
--------------------

On the routed top (before its ECO) ``clknet_4_4_0_clk_regs`` runs from its BUFx12 at x 165.8 um,
in the middle of the die, to twelve leaf buffers of the loader's corner at x 44 to 67 um: 37 fF
and 5.1 kOhm of extracted wire, 282 ps of slew at its loads (311 ps with 7_slew), and
``clk_partitions`` from its BUFx16f to the two lane-pair buffers 120 um to either side, 279 ps.
The closure ECO puts a buffer at each such net's loads (``repair_clock_slew``), and the loader's
registers stay late behind it. At the global route 37 clock nets read over 60 ps, single-load
wires among them (up to 312 ps). The clock tree stage estimates clock wires on M5 (19 ohm/um);
the top's routed clock wires read nearer 25 ohm/um. A trial that put buffers at those nets'
loads at the global route stopped in ``insert_buffer`` and was not followed up. The top's clock
tree stage, its clock wire estimate and the place of its upper buffers, is where the loader's
late registers and the clock slew at the top have to be mended.

Sign-off of the top, stepping A
-------------------------------

``signoff run signoff/vse.toml -j 7 --record`` on run 12's closure ECO database ends **SIGNOFF
OPEN**, 24 checks passing, routing (0 rule violations), ir (1.36% VDD) and hold among them.
Open, each in ``signoff/pending``:

- slack: setup -39.6 ps at SS, 18 endpoints, -336 ps in all (11c: -45.6 ps, 115 endpoints).
  The worst path runs from ``host_res_ready`` (input delay 515 ps after the reference
  register's clock) through a BUFx2 and an HB4xp67 that the closure ECO's hold repair put on a
  net of five loads (143 ps), into the result drain's FIFO read pointer. Hold passes at every
  corner: +5.0 ps at SS, +5.4 ps at TT, +2.2 ps at FF (11c: -6.6, -4.6 and -8.2 ps). The
  sequencer's path into the query bus driver's clock gate, 11c's worst, passes.
- clocks: 9 of 1,554 port registers over 46.85 ps at SS, worst 47.1 ps (the loader's buffer);
  TT and FF pass (11c: 113, 78 and 65). 14 register clock pins over 60 ps of slew at TT, worst
  85.4 ps at the loader's ``slot_entry`` (11c: 25, worst 102.6 ps).
- electrical: 3 pins over 150 ps at SS, 3 at TT, 2 at FF (11c: 23, 4, 3). The worst is
  ``wire8934/A``, 253.6 ps: a single-load wire buffer of the clock tree, which the closure ECO's
  clock slew repair skips, since it puts a buffer only at the centre of two loads or more.
- drc: 1 marker, V5.S at (47.41, 149.01) um (11c: 4).
- lvs: 6 signal-to-signal shorts, five of them between the same nets as in 10b and 11c.

The shorts and the marker have one cause, found on this run's databases. The lane is 686
groups of three M6 tracks and 48 nm tall, so its last free M6 track, lane-local y 131.728 um
(top y 149.008 um), stood in no obstruction of the abstract: ``views.tcl`` wrote a group's
two rectangles only where both fit. The lane's router has two signal jumpers on that track
(``qbus_data[97]`` over the pins of ``qbus_data[90..96]``, and ``qbus_data[232]``). The top's
router saw an empty track and used it, both for V5 landings with an M6 pad on about 15 north
pins and for long east-west M6 wires (``net7566``, 65 um over lane 3). Each short is such a
top wire over a lane jumper, and the V5.S marker is the top's V5 of ``qbus_data[90]`` 24 nm from
the lane's V5 of ``qbus_data[97]``. The same six shorts stand in the top's routed database
before the ECO and in both ECO databases. Commit 7368def writes each rectangle where it fits.
The lane's abstract then gains one rectangle, ``RECT 0 131.712 75.438 131.744``; the merge's is
unchanged. The abstract now also fails unless every M6 track of the partition's grid stands in
a rectangle or a supply pin's group. That check, run on the old loop, fails at 131.728. The top
has not been run on the mended abstracts: the shorts' removal is expected, not shown.

Own checks on run 12's top: flat timing passes all 18 edges at SS and at TT; at FF it fails
hold from the merge into the top, -1.3 ps: the merge's ``thr_slot`` into the top's relay
register, which is clocked 66 ps after it (11c: top into lane 2, -12.7 ps). Also on the top's
closure ECO database: ``target-hold-buffers-vse`` 4.57% (PASS), ``target-slvt-vse`` 2.9% (PASS)
and ``target-ir-share`` PASS (2.16% and 1.70%).

Stepping B at the top
---------------------

``make eco-b-vse`` on run 12's closure ECO database, with the partitions' stepping B views:

=============================================  ==================  ==================
top stepping B ECO                             trial on 10a        run 12
=============================================  ==================  ==================
data pins over 100 ps at the start             1,047 (100-150 ps)  205
added and resized                              1,164 + 210         447 (153 hold) + 93
                                               (5.42%)             (2.07%, PASS)
moved                                          0.24%               40 (0.15%, PASS)
router violations left                         -                   0
after routing, extracted: setup SS / hold FF   -                   -94.8 / -8.3 ps
after routing: data pins over 100 ps           -                   75
=============================================  ==================  ==================

Estimated, the repair left 6 data pins over 100 ps. Once routed and extracted, 75 were over,
so the B ECO's rerouted long nets again came back longer than placed (11a). The ECO's setup
figure is again ``scan_en``'s tree. ``target-hold-buffers-vse`` on the B database: 4.85%
(PASS).

``signoff run signoff/vse_b.toml -j 8 --record`` on the B ECO database ends **SIGNOFF OPEN**,
26 checks passing, ir (1.36%; 11.6% on the trial of 10a, before the grid was mended), drc,
routing (0 violations) and levels among them. Open, each in ``signoff/pending``:

- slack: setup -33.3 ps at SS (43 endpoints, ``host_res_ready`` again) and hold -8.3 ps at FF
  under 10 ps (11 endpoints, into the result drain's FIFO).
- clocks: 72 of 1,554 port registers over 46.85 ps at SS, 64 at TT and 64 at FF (worst 57.3 ps,
  the result drain FIFO's output registers), and the same 14 clock pins over 60 ps at TT as at
  A.
- electrical: 96 pins over 100 ps at SS, 67 at TT and 53 at FF (worst ``wire8934/A``, 320 ps).
- lvs: the same 6 shorts as at A.

A first B sign-off run, which began while ``vse_merge_b``'s own run was still going, failed
``levels`` on that, and failed ``ir`` and ``drc`` on the two rows of ``signoff/pending`` that
nothing failed under any more. Those two rows were removed and the run repeated; the verdict
above is the second run's.

The scan shift simulation of the closure ECO netlist (``tests/scan/scan_shift.py vse
--netlist build/vse_a/6_final.v``) passes all 8 chains.

Tests
-----

- ``list_order`` (``tests/cases/gen_cases.py``, run after ``ties`` in the same bench run, since
  the bench is at its 12 runs and ``ties`` at its 64 queries) puts 17 lines on one lane. The
  first three come in falling order and the next 13 each rank above everything before them, so
  the second and third move to the list's last two places. The last line ranks between those
  two. Mutant 107 (lane 2's list, the comparison with entry 1 stuck at 1) reverses those two
  places. Record 15 is then wrong, and with exact bounds the lane skips a line that it must
  fetch. The case kills 107; it passes on the RTL with Verilator seeds 1 and 5 and each start-up
  register setting.
- Mutant 100 inverts the condition that loads the query bus driver's ``pred_part``. It cannot
  be told apart at the outputs. ``piece_part`` changes only two cycles before ``piece_valid``,
  and not again until ``op_sent``. ``make formal-qbus-pred-part`` proves this with SymbiYosys
  (abc pdr, about 10 s). The proof runs the real sequencer, register file and driver against the
  mutated copy, with every other input free after a reset, and compares ``qbus_valid``,
  ``qbus_op``, ``qbus_addr`` and ``op_sent``. As its bad input, a copy with the condition stuck
  at 0 must fail; bmc finds that counterexample at step 17. The check is in CI. Sign-off's own
  proof of 100, run under a 20 s CPU limit, left an empty log (``mutants/proofs/proof100.log``),
  so it decided nothing, and sign-off still lists 100 as a survivor; the mutants check passes.

Open after this run
-------------------

- The top on the mended abstracts (7368def), from its floorplan through both ECOs and
  sign-offs: the six shorts and the drc marker should go.
- Setup on the host inputs (``host_res_ready``): the closure ECO's hold delay cells sit on a
  net whose other loads are setup-critical.
- The top's clock tree. Its clock wire estimate, and the place of its upper buffers and
  single-load wires, leave the loader's leaves late. They are also behind the 14 clock pins over
  60 ps at TT, the single-load clock wire at 254 to 320 ps, and B's port registers.
- The top's B ECO: its rerouted long nets leave 96 pins over 100 ps at SS.
- Flat timing at FF: hold from the merge into the top's relay register, -1.3 ps.

Trial 12d: a single-load clock wire in the closure ECO
------------------------------------------------------

The closure ECO's clock slew repair now also buffers a clock net with one load, halfway from its
driver (``flow/scripts/eco.tcl``, ``repair_clock_slew``). Run on run 12's routed top, outside
make (``build/vse`` unchanged, its own ECO folder), it put a buffer on ``net8934`` (253.6 ps).
Extracted after routing, against run 12's closure ECO: setup -56.4 ps (-60.0, ``scan_en``'s
tree), hold -0.5 ps at FF on 1 endpoint (+2.2 ps), 2 data pins and 0 clock pins over 150 ps (2
and 1), 249 cells added (190 hold buffers; 292 and 230), 683 nets rerouted, 144 router
violations. This database was not signed off; the change stays in the flow for the top's next
run.
