Run 15: the top's closure ECO in two rounds, and a first whole ``make signoff``
===============================================================================

Runs: trials of the top's closure ECO on run 14's routed top (``build/vse``, unchanged since
run 14), each as two rounds (a1 then a2; a1n then a2n; a1m then a2m), with sign-off's timing,
clocks and electrical checks on the second round; the stepping B ECO of the top in two rounds
on a2m; the partitions' stepping B ECOs with the same script; and ``make signoff`` as a whole
from a clean clone of commit 2c2e25f with an empty build folder (the dry run). The flow of the
a2m and B rows is that of the commit that adds this record.

Causes of run 14d's open slack
------------------------------

Run 14d's sign-off read setup -6.7 ps at SS (the sequencer's ``free_slots`` into the query bus
driver's data clock gate and registers; ``scan_in[1]`` into lane 1) and hold -0.3 ps at FF
(``host_qry_data[9]`` into the loader's buffer). A session that reads run 14d's database, its
SPEF and the SDC, as sign-off does, gave the same figures (-6.67, -0.20 and -0.14 ps). The
closure ECO had passed these paths on its own estimate. Three causes were found:

- **A pin's uncertainty replaces the clock's for both checks.** The ECO gives the partitions'
  clock pins 20 ps and the registers behind partition outputs 5 ps more hold uncertainty
  (``set_clock_uncertainty -hold`` on those pins). OpenSTA then takes the pin's uncertainty for
  setup too, where only hold was set, so these pins had no setup uncertainty in the ECO. With
  the same two settings on run 14d's database, ``scan_in[1]`` into lane 1 read +27.86 ps of
  setup instead of -0.14 ps. The ECO therefore put hold delay on lane 1's ``scan_in`` that it
  believed setup could afford.
- **Setup from ``scan_en``.** The flow's SDC leaves ``scan_en`` free (so that shift paths get
  hold repair), with a zero input delay. Its paths into the register port's ``reg_clk``
  registers read -161 ps of setup in the ECO, and 702 endpoints failed setup, most of them from
  ``scan_en``. ``repair_timing`` chased them, and they set the worst slack that the ECO's 20 ps
  setup margin is compared with. Sign-off holds ``scan_en`` by case analysis in both modes, so
  no setup path starts at it there.
- **One round judges on estimates.** The round's own extraction after its reroute read hold at
  FF -1.7 ps on 11 endpoints, where its estimate had read +1.4 ps; nothing repaired them after
  the route.

The port budgets' reference was suspected too. The SDC's ``at_mean_arrival`` picks the register
nearest the mean clock arrival when the SDC is read, before the ECO's clock edits. A test on
run 14's routed top confirmed that the timer follows that register as the edits move it: three
delay cells ahead of it moved ``host_qry_data[9]``'s reference from 328.6 to 432.7 ps at FF.
Reading the SDC again picked another register and brought the reference back to 328.5 ps. On
trial a1's routed database the old reference register stood 9 ps after sign-off's mean at SS.
Trial a1n below shows that choosing it again on the estimated tree is worse.

Fixes (``flow/scripts/eco.tcl``, ``flow/eco.mk``)
------------------------------------------------

- The partitions' clock pins and the registers behind partition outputs get the SDC's 28 ps of
  setup uncertainty together with their own hold figure.
- Setup from ``scan_en`` is a false path in the ECO session only (``set_false_path -setup -from
  [get_ports scan_en]``). The reason is sign-off's case analysis on ``scan_en`` in both modes.
  Its hold stays timed. The SDC is unchanged.
- The top's closure ECO runs twice. The first round, ``vse_a1``, balances the clock tree on the
  extracted wires and repairs the data paths as before. The second, ``vse_a``, starts on the
  first's routed and extracted database with no clock edits. It repairs data slew, setup and
  hold again. Stepping B then starts from ``vse_a``.
- A wire-dominated data net is split, not resized. Such a net's slew at a load is more than
  twice its driver's, with the load over 10 um away. It gets a BUFx6f halfway between the
  driver and its worst load, and the loads beyond halfway move behind it. A larger driver
  changed little there: on run 14's vse_b a BUFx12f resized to BUFx16f still gave 219 ps at
  place6304/A. That load is 18 um from its driver in a straight line and about 80 um as routed
  around the lanes.

Trials
------

All trials start from run 14's routed top (``build/vse``) with 8 threads. The figures are the
ECO's own, and then sign-off's (``signoff run`` with ``--only timing,clocks,electrical`` on a
copy of ``signoff/vse.toml`` pointing at the trial's database).

==========  ===============================================  ==================  ==================
trial       change                                           round 1, routed     round 2 / sign-off
==========  ===============================================  ==================  ==================
a1, a2      setup uncertainty on the pins, scan_en false     -3.6 / -4.2 ps      +9.7 / +4.6 ps;
            path for setup; split only in a2                 (10 hold ends)      sign-off +9.7 /
                                                                                 +5.0 ps, clocks
                                                                                 and electrical
                                                                                 pass
a1n, a2n    as a1, plus the SDC read again after the clock   -19.1 / -22.7 ps    stopped: RSZ-0074
            edits, clock net slew bound 100 ps, split        (281 hold ends)     in repair_design
a1m, a2m    as a1, split in both rounds, the second round's  -5.6 / -7.2 ps      -7.4 / +4.1 ps;
            slew repair guarded against RSZ-0074 (the        (49 hold ends)      sign-off -8.9 /
            committed flow)                                                      +5.1 ps, clocks
                                                                                 and electrical
                                                                                 pass
==========  ===============================================  ==================  ==================

Setup at SS / hold at FF. Round 1 is the ECO's own extraction after its reroute, with the pins'
extra hold uncertainty still set. A sign-off style session (both corners, ``SDC_MODE=func``)
read a1 at -3.57 / -0.25 ps, and a2 at +9.74 / +5.09 ps.

Trial a1n failed for two reasons:

- The SDC read again after the clock edits chose ``g_lane[2].u_slice/lane_vbeat_data[4]_reg``
  at 656.3 ps at SS on the estimated trunk. The old reference stood at 684.9 ps, and sign-off's
  mean on the routed trunk is near 701 ps. The port inputs took hold delay for the difference.
- The clock net slew bound of 100 ps put buffers on ``clock_north_east`` and on tap north_3's
  root. Routed, these came later than estimated. The query bus driver's data registers then
  missed hold by up to 22.7 ps, and 281 hold endpoints in all.

Its second round fixed the hold (430 endpoints, to +4.9 ps estimated). It then stopped in
``repair_design`` on RSZ-0074 (no tree from the global route for ``u_qbus_driver/net5260``).
The SDC is therefore read once, and the clock net slew bound stays at 150 ps (comments in
``eco.tcl``). The four clock buffer inputs that stepping B reads over 100 ps at SS (below) are
left to the clock tree stage.

Flat timing on a2m's sign-off netlist and SPEF passes all 18 partition edges at SS and FF
(``excerpts/15_flat_timing_a2m.txt``). Top into lane 1 reads +88.7 ps of setup at SS, where run
14d read -22.3 ps, and the merge into the top +7.5 ps of hold at FF, where 14d read -1.2 ps. TT
was not run.

Trial a2m, the committed flow, stopped twice on RSZ-0074 in its second round. Both times the
stop came in the slew repair that follows hold repair, on the same nets as a2n
(``u_qbus_driver/net5260``, then ``net5257``, ``net5256``, ``u_loader/_0674_``,
``u_reg_file/_2515_`` and ``_2477_``). It did not stop in the repair before hold repair. Which
change breaks these nets' incremental routes was not found.
``repair_design`` therefore runs guarded: a net that stops it is set dont_touch for that repair
and the repair runs again, at most five times. After a sixth stop the repair is left
unfinished, and the summary lists the nets. On a2m the repair after hold stopped six times; its
round still ended with 0 data pins over the slew bound on the extracted wires.

a2m closes hold: +5.1 ps at FF at sign-off (``excerpts/15_vse_a2m_signoff_partial.txt``),
against -0.39 ps for run 14's flow. Clocks and electrical pass. Setup fails: sign-off reads
-8.9 ps at SS on 8 endpoints (-34.8 ps in all). A session with both corners loaded reads -7.42
ps on 5 endpoints (-24.45 ps in all). All of them are ``host_qry_valid``
into the loader's buffer entries (``entry1[12]``, ``[17]``, ``[14]``, ``[36]``, ``[21]``). That
path is 294 ps from the port: a NAND/NOR and the buffer's write enable tree (BUFx6f, BUFx10 on
27 loads, BUFx6f on 14), then two gates into the entry. The entries' clock is at 630.2 ps at
SS, 70.7 ps before the port reference at 700.9 ps. These entries are not port registers in the
clocks check's sense (logic stands between), so the port register balance does not bring their
clock to the mean. Round 2 read +20.3 ps here on its estimate, after adding 97 hold buffers on
the loader's host data inputs, and -7.4 ps routed and extracted. The same paths read -3.5 ps on
run 14's vse_b and passed on trial a2 (+16.3 ps and more on ``entry1[91]``, ``[73]``).

A third round (trial a3m, the second round run again on a2m) changed 6 cells and resized 22.
It read +20.1 ps on its estimate and -7.42 ps routed and extracted (-38.49 ps in all), on the
same five entries. That is the third attempt at this path in this run, after a2 and a2m.
Its estimate is about 27 ps short on the write enable tree that the round resizes, and the
next step is at the cause: the entries' early clock, or the tree's structure. The committed flow
keeps two rounds.

Partitions, stepping B, with the committed script
-------------------------------------------------

The partitions' stepping B ECOs were run with the committed ``eco.tcl`` on their run 12
databases. Sign-off's timing, clocks, electrical and frozen checks (``--only``, copies of
``signoff/vse_lane_b.toml`` and ``vse_merge_b.toml``) pass on both:

- ``vse_lane_b``: setup +29.3 ps, hold +5.0 ps. 139 cells added (49 hold buffers), 20 resized,
  0.45%.
- ``vse_merge_b``: setup +16.5 ps, hold +4.2 ps. 153 added (105 hold buffers), 57 resized.

Both ran, as did a1m, before ``repair_design`` was guarded. The script differs from the
committed one only by that guard and by comments, and no ``repair_design`` stopped in these
runs. No net was split, and the lane's counts match the dry run's. On the merge, 3 data
nets over 90 ps on the extracted wires were left untouched. Their loads are output ports,
which the extracted-slew repair does not see (it takes the loads from cell pins). Sign-off's
electrical check passes on them, and the gap is listed as a weakness.

``make signoff`` from a clean clone (the dry run)
--------------------------------------------------

``make signoff`` ran as a whole for the first time. It ran from a clean clone of commit 2c2e25f
(run 14's flow) with an empty build folder, pinned to 11 cores, from 20:38 to 00:41 (about 4
hours). The trials above shared the machine. The summary is in
``excerpts/15_make_signoff_dry_run.txt``: 28 of 40 items pass.

- Every level was rebuilt and signed off:
  - ``vse_lane`` PASS (27 checks); ``vse_merge`` PASS (26).
  - ``vse`` OPEN, on slack only: setup -6.674 ps, hold -0.388 ps. Run 14d read -6.7 and -0.3
    ps. The closure ECO's summary matches 14d's cell for cell (385 added, 317 hold buffers,
    123 resized).
  - ``vse_lane_b`` PASS (28; setup +29.3 ps, hold +5.0 ps); ``vse_merge_b`` PASS (27).
- The rebuild reproduces the runs 12 and 14 figures: SLVT, hold buffers, utilization,
  channels, IR share, ECO size of the partitions and the scan shift of every A and partition B
  netlist all pass. Flat timing of stepping A: TT passes; SS and FF each fail one edge, as in
  run 14.
- The top's second stepping B round (``vse_b``) did not finish. The kernel's out-of-memory
  killer stopped it in its detailed route (17.8 GB), while two trial ECOs of this run were
  routing beside it. ``vse_b``'s sign-off and every check that reads it then had no input
  (9 items, marked FAIL with "the item did not run"). The other three misses are vse's slack and
  the two flat timing edges.

The sign-off figures that the dry run recorded replace the earlier ones in ``signoff.csv``.

Stepping B of the top on a2m
----------------------------

The stepping B ECO ran in two rounds on a2m (b1m, then b2m), with the committed script and the
partitions' stepping B views of run 12 (``excerpts/15_vse_b_eco_summaries.txt``). Its size
against a2m is 512 added and 89 resized (2.21%) and 27 moved (0.10%), under 4% and 5%.

- b1m started from 175 data pins over 100 ps (worst 137.5 ps) and 4 clock pins. Its
  estimate left 3. Routed and extracted, 58 remained, the worst 282.7 ps at place6167/A:
  its new repair buffers' nets came back long.
- b2m split 16 of those nets halfway (driver slews of 36 to 66 ps against 130 to 189 ps at
  the far load, 27 to 77 um away). It resized 25 drivers and buffered 2 partition or port
  pins. Routed and extracted, it left 20 data pins over 100 ps (worst 123.6 ps), against 30
  (worst 219.0 ps) on run 14's vse_b.
- The same 4 clock pins remain over 100 ps (worst 126.9 ps at partition_clock_pair_28923/A):
  the trunk's buffer inputs, which B freezes and A's closure ECO judges at 150 ps (see a1n).
- Setup +13.6 ps and hold +4.6 ps at FF, as the ECO reads them after its reroute.

Sign-off's timing, electrical and frozen checks on b2m (a copy of ``signoff/vse_b.toml`` with
a2m as the start) gave these results:

- slack passes: setup +12.1 ps at SS, hold +4.6 ps at FF at 10 ps of hold uncertainty. Run 14's
  vse_b read -3.5 ps of setup.
- frozen passes.
- electrical fails on 24 pins at SS (the 4 clock pins and 20 data pins, worst data pin
  ``scan_out[5]`` at 123.6 ps), 11 at TT and 8 at FF.

The ``vse_b:slack`` row leaves ``signoff/pending``, since a row with nothing under it fails the
run; ``vse_b:electrical`` carries these figures.

What was not run
----------------

- A whole ``signoff run`` of a2m, b2m or the partitions' new B databases (only the checks named
  above). drc, lvs, IR, the bench and the rest were last run whole on run 14's flow, in the
  dry run.
- Flat timing at TT on a2m, and flat timing of stepping B on b2m.
- The scan shift simulation and the target scripts on the trials' databases.
- The partitions' stepping B timing views from the new B databases. The top's B rounds read
  run 12's views, whose databases the new script reproduces for the lane (same cell counts). For
  the merge it resized 57 cells, as in the dry run, against run 12's 39.
- ``make signoff`` on the committed flow, and therefore release 1.0 and ``make handoff`` on its
  results.

Weaknesses found
----------------

- The ECO's extracted-slew repair takes a net's loads from cell pins, so a net whose only loads
  are output ports is listed but not repaired (3 on vse_merge_b, 1 on the top's rounds).
- RSZ-0074 stops ``repair_design`` on the same nets in every round that starts from a1m. Their
  cause was not found, and the guard leaves that repair unfinished after six stops.
- The closure ECO's estimate of the loader's write enable tree is about 27 ps short of its
  routed delay, in every round.
- The dry run's loss of ``vse_b`` came from running trials beside ``make signoff`` on a 47 GB
  machine. A top ECO's detailed route takes 17 to 18 GB, and the release run needs the machine
  to itself.

Open
----

- ``vse``: setup -8.9 ps at SS at sign-off (a2m), in ``signoff/pending`` with its cause. The next
  step is at the cause: the loader's buffer entries are clocked 70 ps before the port reference,
  or their write enable fans out through a three-level tree from ``host_qry_valid``.
- ``vse_b``: data slew (20 pins over 100 ps after b2m) and the 4 clock buffer inputs over
  100 ps, which need the clock tree stage.
- The partitions' and the top's B databases of the committed flow, and release 1.0, come from
  the next ``make signoff``. It took about 4 hours on run 14's flow; the second closure round
  adds about 25 minutes.
