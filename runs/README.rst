Runs
====

One row per run that decided something. Setup figures are at SS with 5% OCV and 28 ps of
uncertainty; before the clock tree they use ideal clocks, and hold is at FF. Overflow is the
placement-stage global route estimate. Area is placed standard-cell area without fill, taps or
macros. A dash marks a figure that the run did not produce.

=====  ==========  =========  ===========  ======  ==========  ===========  ========  ====  ==========
run    commit      level      stage        cells   WNS (ps)    TNS (ps)     hold      DRC   area (um2)
=====  ==========  =========  ===========  ======  ==========  ===========  ========  ====  ==========
01     0e7ab97     vse_lane   synthesis    34,921  -           -            -         -     -
01     dbef0a5     vse_lane   synthesis    30,157  +56.2 (1)   0            -         -     4,044.7
02     ab42c76*    vse_lane   placement    31,039  -36.1       -3,175.4     -         -     4,585.6
02     ab42c76*    vse_merge  placement    18,445  -133.8 (2)  -19,036.4    -         -     2,700.0
02     ab42c76*    vse        placement    19,092  -396.2 (2)  -805,368.7   -         -     3,511.7
03     7728bc3     vse_lane   placement    31,152  +3.0        0            -3.0      -     4,581.2
03     7728bc3     vse_merge  placement    16,992  +5.5        0            +17.2     -     2,609.5
03     7728bc3     vse        placement    18,132  -3.6 (3)    -53.4        -8.1      -     3,420.5
04     see record  vse_lane   clock tree   -       +6.5        0            +9.0      -     -
04     see record  vse_lane   global rte   -       -162.3 (4)  -430.6       -1.8      -     -
06     67bbca7     vse_lane   sign-off     34,611  +6.9        0            +4.1      0     5,022.1
06     67bbca7     vse_merge  sign-off     19,113  +7.8        0            +6.3      0     2,868.2
06     fe304a7     vse        clock tree   -       -119.3 (5)  -5,097.6     -0.2      -     4,391.2
07     999c911     vse_lane   sign-off     34,611  +6.9        0            +4.1      0     5,022.1
07     999c911     vse_merge  sign-off     19,113  +7.8        0            +6.3      0     2,868.2
07     f508a7c     vse        clock tree   -       -63.5 (5)   -1,817.0     +5.7      -     4,398.8
07     f347e32     vse        sign-off     26,448  -354.6      -30,520      -116.7    (6)   4,409.5
08     see record  vse        clock tree   -       -52.8 (7)   -1,614.6     -1.2      -     4,200.3
08     see record  vse_lane   B sign-off   35,165  +13.8       0            +4.1      0     5,080.3
08     see record  vse_merge  B sign-off   19,471  +15.2       0            +4.1      0     2,904.2
09     f520778     vse_lane   sign-off     35,301  +10.0       0            +3.3      0     5,093.9
09     f520778     vse_merge  sign-off     19,913  +11.6       0            +4.1      0     2,945.7
09     76a32ed     vse_lane   B sign-off   35,440  +23.9       0            +5.0      0     5,111.8
09     76a32ed     vse_merge  B sign-off   20,066  +15.8       0            +4.1      0     2,963.1
09     76a32ed     vse        placement    18,416  +7.1        0            -7.9      -     3,481.4
09     76a32ed     vse        clock tree   -       -57.0 (5)   -1,156.0     +2.4      -     4,236.1
09     74f1a9e     vse        sign-off     25,073  -38.0       -581         -9.9      (8)   4,277.8
10a    2a5f690     vse        sign-off     25,354  -58.0       -1,751       -12.9     (9)   4,304.5
10a    2a5f690     vse        B sign-off   26,518  -545.3      -17,150      -11.6     (10)  4,445.0
10b    c5770f0     vse        sign-off     25,425  -66.9       -3,787       -8.4      (11)  4,312.5
11c    6deeb4b     vse        sign-off     25,427  -45.6       -2,474       -8.2      (12)  4,313.9
12     5d8087b     vse_lane   sign-off     35,301  +10.0       0            +3.3      0     5,093.9
12     5d8087b     vse_merge  sign-off     19,913  +11.6       0            +4.1      0     2,945.7
12     5d8087b     vse_lane   B sign-off   35,440  +23.9       0            +5.0      0     5,111.8
12     5d8087b     vse_merge  B sign-off   20,066  +15.8       0            +4.1      0     2,963.1
12     a8d489a     vse        sign-off     26,037  -39.6       -336         +2.2      (13)  4,407.9
12     a8d489a     vse        B sign-off   26,484  -33.3       -529         -8.3      (14)  4,463.4
13b    c6694b4     vse        sign-off     -       -7.8        -8           -3.8      (15)  4,558.2
14a    8460578     vse        sign-off     27,076  -53.5       -83          -3.0      (16)  4,514.1
14d    d7add1c     vse        sign-off     27,084  -6.7        -15          -0.3      (17)  4,514.1
14     d7add1c     vse        B sign-off   -       -3.5        -13          pass      (18)  -
15     2c2e25f     vse_lane   sign-off     35,301  +10.0       0            +3.3      0     5,093.9
15     2c2e25f     vse_merge  sign-off     19,913  +11.6       0            +4.1      0     2,945.7
15     2c2e25f     vse        sign-off     27,084  -6.7        -            -0.4      (19)  4,514.1
15     2c2e25f     vse_lane   B sign-off   35,440  +29.3       0            +5.0      0     5,111.4
15     2c2e25f     vse_merge  B sign-off   20,066  +16.5       0            +4.2      0     2,962.6
15a2m  8dd6b72     vse        trial        -       -8.9        -35          +5.1      (20)  -
16     3bd7504     vse_lane   sign-off     35,301  +10.0       0            +3.3      0     5,093.9
16     3bd7504     vse_merge  sign-off     19,913  +11.6       0            +4.1      0     2,945.7
16     3bd7504     vse        sign-off     27,176  +10.9       0            +5.1      (21)  4,522.9
16     3bd7504     vse_lane   B sign-off   35,440  +29.3       0            +5.0      0     5,111.4
16     3bd7504     vse_merge  B sign-off   20,066  +16.5       0            +4.2      0     2,962.6
16     3bd7504     vse        B sign-off   27,704  +13.7       0            +5.2      (22)  4,584.3
17t17  8ba1679*    vse        clock tree   -       -34.2 (5)   -378.5       +8.3      -     -
17t17  8ba1679*    vse        sign-off     -       +15.2       0            +5.9      (23)  4,500.6
17t20  5a46e88     vse        B sign-off   -       +18.9       0            +5.1      (24)  4,572.0
18     071f73b     vse_lane   sign-off     35,301  +10.0       0            +3.3      0     5,093.9
18     071f73b     vse_merge  sign-off     19,913  +11.6       0            +4.1      0     2,945.7
18     071f73b     vse        sign-off     27,175  -9.1 (25)   -38.0        +5.2      0     4,522.9
18     071f73b     vse_lane   B sign-off   35,440  +29.3       0            +5.0      0     5,111.4
18     071f73b     vse_merge  B sign-off   20,066  +16.5       0            +4.2      0     2,962.6
18     071f73b     vse        B sign-off   27,590  +2.9        0            +2.8      (26)  4,571.5
19t21  0a0d1e0*    vse        sign-off     26,977  +6.1        0            +3.9      0     4,502.1
19t21  0a0d1e0*    vse        B sign-off   -       -0.2 (27)   -0.2         +5.0      -     -
20     b355fea     vse_lane   sign-off     35,301  +10.0       0            +3.3      0     5,093.9
20     b355fea     vse_merge  sign-off     19,913  +11.6       0            +4.1      0     2,945.7
20a1   30f8ccb     vse        trial        -       -26.9 (28)  -447.4       +4.7      -     -
20     b355fea     vse        sign-off     27,294  +16.5 (29)  0            +5.0      0     4,526.0
20     b355fea     vse_lane   B sign-off   35,440  +29.3       0            +5.0      0     5,111.4
20     b355fea     vse_merge  B sign-off   20,066  +16.5       0            +4.2      0     2,962.6
20     b355fea     vse        B sign-off   -       +20.4 (30)  0            +4.1      -     -
21     ae38572     vse_lane   sign-off     35,301  +10.0       0            +3.3      0     5,093.9
21     ae38572     vse_merge  sign-off     19,913  +11.6       0            +4.1      0     2,945.7
21     ae38572     vse        sign-off     27,295  +14.7 (31)  0            +4.5      0     4,526.1
21     ae38572     vse_lane   B sign-off   35,440  +29.3       0            +5.0      0     5,111.4
21     ae38572     vse_merge  B sign-off   20,066  +16.5       0            +4.2      0     2,962.6
21     ae38572     vse        B sign-off   27,622  +21.4       0            +5.0      0     4,570.3
=====  ==========  =========  ===========  ======  ==========  ===========  ========  ====  ==========

(1) netlist timing, no wires. * run on the scripts that ab42c76 then committed, with the RTL of 5523938. (2) dominated by the scan_en tree, then timed at half the period;
worst functional paths -40.7 ps (merge) and -106.6 ps (top). (3) scan_en paths only; +6.0 ps
on functional paths. (4) after one repair round at global route; -36.5 ps before it. Run 04
is a trial on a copy of the placed lane; its scripts are those of the commit that added the
record. (5) placement estimate; on input ports of the slices and the loader in run 06, on the
``scan_en`` tree (timed in the flow only) and the host inputs into the loader in run 07. (6) 4,109 detailed route violations and 5,267
routing rule violations; the deck's count is in the record. (7) host inputs into the loader; the
third of the run's top trials, with scan chains by clock gate. Run 08's commits are those that
added its record; hold of the B rows is at 10 ps of uncertainty. (8) 326 router rule violations,
41 deck markers, 60 shorts; the top's closure ECO database, SIGNOFF FAIL on a pending row with
nothing under it (IR drop 1.36%). Cells of the top rows from run 09 on are the database's
instances without taps and fill, partitions counted as one each. (9) 0 router rule violations,
3 deck markers, 5 shorts; SIGNOFF FAIL on 11.5% of IR drop (a grid fault, mended for 10b) and
on the routing pending row, which had nothing under it. (10) the trial stepping B ECO of 10a:
1 deck marker, 5 shorts, 622 pins over 100 ps, ECO size 5.42% (over 4%). (11) 0 router rule
violations at sign-off (1,815 left by the ECO's router), 4 deck markers, 5 shorts; SIGNOFF OPEN.
(12) the third closure ECO of run 11 on 10b's routed top; 0 router rule violations at sign-off
(1,665 left by the ECO's router), the same 4 deck markers and 5 shorts as 10b; SIGNOFF OPEN.
(13) run 12, the rebuilt top with data slew repaired on its global route (``7_slew``); 0 router
rule violations at sign-off (131 left by the closure ECO's router), 1 deck marker, 6 shorts;
SIGNOFF OPEN. (14) its stepping B ECO (2.07% added or resized); 0 router violations, drc
passes, the same 6 shorts; SIGNOFF OPEN. Run 12's partition rows rebuild run 09's databases
on a new machine; sign-off wrote the same figures. (15) the top with the scripted clock trunk;
drc and lvs pass, 254 port registers over 46.85 ps; SIGNOFF FAIL on a stale pending row, else
OPEN. (16) run 14's top with the ungated clock branches balanced and the trunk balanced again in
the closure ECO; 0 port registers over; drc and lvs pass; 6 data pins over 150 ps. (17) the
fourth closure ECO on 14a's routed database; SIGNOFF OPEN, 28 checks pass, only slack open.
(18) the top's stepping B ECO in two rounds on 14d; 30 data pins over 100 ps at SS. (19) run 15's dry
run of ``make signoff`` from a clean clone, every level rebuilt with run 14's flow; SIGNOFF OPEN on
slack only; the rows above it are the same run. (20) the closure ECO of the committed flow in two
rounds on run 14's routed top; sign-off's timing, clocks and electrical checks only (clocks and
electrical pass); flat timing passes every edge at SS and FF. (21) release 1.0, one ``make signoff`` from a
clean clone of 3bd7504; 0 deck markers, 0 router violations; the run's verdict was SIGNOFF FAIL
on the stale pending row ``vse:slack`` alone, and SIGNOFF PASS when run again on the same
databases with the row removed (commit 4d612b0). (22) the top's stepping B ECO in two rounds on
run 16's ``vse_a``; SIGNOFF OPEN on electrical only (24 pins over 100 ps at SS). Run 17's rows
are trials on copies of run 16's build folder, with only the stages that each change reaches
made again; * the flow of 8ba1679 but for comments in ``flow/scripts/cts_trunk.tcl``. (23) the
top with every upper clock leg above the lanes held to 60 um; SIGNOFF FAIL on clocks alone (37
port registers up to 47.59 ps from the mean; a register clock pin at 62.1 ps at TT); drc and
lvs pass; the rule is withdrawn. (24) the top's stepping B ECO in three rounds on run 16's
``vse_a``; SIGNOFF OPEN on electrical only (4 clock buffer inputs of the frozen tree over 100 ps at SS,
no data pin); drc and lvs pass. (25) ``make signoff`` of 071f73b, whose stepping A flow is
release 1.0's: SIGNOFF FAIL on slack alone, ``host_qry_valid`` into the loader's buffer entries,
9 endpoints; the closure ECO's second round took a different path from run 16's. (26) SIGNOFF
OPEN on electrical alone: 6 pins over 100 ps at SS, 4 of them clock buffer inputs of the frozen
tree (up to 127.5 ps) and 2 data pins (up to 108.5 ps); drc and lvs pass. Run 19's rows are
trial t21, on a copy of run 17's t17 build folder from the top's closure ECO on; * the flow of
0a0d1e0 but for comments in ``flow/scripts/cts_trunk.tcl``. (27) only electrical, slack, clocks
and frozen ran: SIGNOFF FAIL on slack (one endpoint, the same loader path), electrical open
on 4 pins over 100 ps at SS (3 data pins up to 145.4 ps, one clock pin of the frozen tree at
100.3 ps).
Run 20 is one ``make signoff`` of b355fea whose build folder held the partitions and the top up to
its route stage from the same day's builds of inputs of the same content; its last items ran as
the same make targets beside each other (runs/20). (28) the first attempt's second closure round,
from its own ECO report after routing: the query bus data registers behind a net that the round
had buffered on its estimate; its sign-off, stopped before the end, failed slack and electrical
(17 data pins over 150 ps). (29) SIGNOFF FAIL on electrical alone: one data pin at 154.8 ps at
SS (limit 150 ps); no clock pin over 100 ps at any corner (own check). (30) the sign-off had not reached its verdict when recorded: 25 checks passed and electrical was
open on its pending row (one data pin at 100.7 ps at SS, no clock pin); drc and mutants were
still running.
Run 21 is one ``make signoff`` of ae38572 in run 20's checkout and build folder, with every ECO,
sign-off run and own check run again (runs/21). Every configuration is SIGNOFF PASS, and every
own check passes; its databases, with ``signoff run --release`` passing on every configuration,
are release 1.1. (31) the run in ``make signoff`` failed on its pending row alone (nothing
failed under ``vse:electrical:slew/*``); run again with the row taken out, SIGNOFF PASS.

Overflow: run 02 lane 0, merge 0, top 63,674; run 03 lane 0, merge 0, top 1,111; run 06 top 554
to 621 at placement (trials), 7,283 at its first global route after the clock tree; run 07 top
1,711 at its first global route after the clock tree; run 08 top 8,818 and 9,671 with the top's
units in regions, 2,269 without (first global route after the clock tree); run 09 top 42 at placement with the channels kept free of logic, 160 at its first global route
after the clock tree; run 10 top 101 at its first global route after the clock tree (10a).

Records
-------

- ``01_first_synthesis.rst``: cell counts, the choice of K = 16 and the top's reduction.
- ``02_first_placement.rst``: the first placement of every level.
- ``03_placement_closure.rst``: the top's congestion cause, and placement timing met.
- ``04_lane_clock_tree_and_route.rst``: the first clock tree and routing trial of the lane.
- ``05_first_full_pass.rst``: partitions routed and signed off OPEN, the top's clock tree.
- ``06_lane_signoff_top_route.rst``: both partitions SIGNOFF PASS, the top's clock gates, the
  top's first route, the stepping B trial ECOs.
- ``07_top_first_signoff.rst``: the top's clock gates and regions, its first routed database,
  GDS and whole sign-off run, flat timing, the lane's ECO routed clean.
- ``08_top_units_scan_groups_stepping_b.rst``: the top's units in regions (worse), scan chains by
  clock gate, the top's IR drop at the partitions' pins, stepping B sign-off of both partitions.
- ``09_partition_rebuild_top_keepouts.rst``: partitions rebuilt with stepping A's margins and
  signed off for A and B, the top's channels kept free of logic, its closure ECO and sign-off.
- ``10_top_abstract_tracks_strap_ends.rst``: partition abstracts with one-track M6
  obstructions and the top's straps kept off the partitions' pins (detailed route clean), the
  grid fault of 10a and its repair, the top's trial stepping B ECO, flat timing.
- ``11_top_closure_eco_useful_skew.rst``: three closure ECOs of the top (useful skew for the
  register port, slew repair after hold; a 40% slew margin and tap buffers for late leaves
  tried and dropped), the top's sign-off on the third, flat timing and targets.
- ``12_rebuild_top_slew_stage.rst``: every level rebuilt from the repository, the top's data
  slew repaired on its global route before its detailed route (``7_slew``), the top's stepping
  A and B sign-off, the cause of the top's shorts (the lane abstract's last M6 track).
- ``13_top_clock_trunk.rst``: the top's clock trunk built by script from the floorplan, the
  frozen outlines held by the floorplan scripts, the top rebuilt on the mended abstracts.
- ``14_top_clock_balance_closure.rst``: the top's gated and ungated branches balanced, the
  closure ECO's trunk and port register balance on the extracted wires, sign-off of 14d.
- ``15_closure_eco_rounds.rst``: causes of run 14d's open slack, the top's closure ECO in two
  rounds and its trials, the partitions' stepping B ECOs with the new script, and the first
  whole ``make signoff`` (a dry run on run 14's flow).
- ``16_release_1_0.rst``: release 1.0, one ``make signoff`` from a clean clone of 3bd7504, the
  ``--release`` runs, ``make handoff``, and the causes of what stays open.
- ``17_clock_legs_b_rounds.rst``: the upper clock tree's legs held to 60 um at the top (tried,
  stepping A's clocks failed, withdrawn), two other placements of the north branch buffers,
  and the top's stepping B ECO in three rounds with the extracted-slew repair first.
- ``18_make_signoff_071f73b.rst``: one ``make signoff`` from a clean clone of 071f73b (the top's
  stepping A sign-off fails setup on the loader's port path, which run 16 had passed), and a
  third closure round tried on its database (trial t22, worse, not kept).
- ``19_clock_legs_closure.rst``: the upper clock tree's legs held to 60 um again, with the
  ``select_clk`` leaf split and a second early-leaf balance in the closure ECO (trial t21):
  stepping A SIGNOFF PASS, one clock pin of the frozen tree 0.3 ps over stepping B's limit.
- ``20_make_signoff_b355fea.rst``: one ``make signoff`` of b355fea, with the register port mend,
  the upper clock tree held to 70 ps at the clock tree stage, the own clock slew check and the
  second closure round's slew repair on extracted wires first: every clock pin under 100 ps in
  both steppings; the top's stepping A sign-off fails on one data pin, and its stepping B
  sign-off had one data pin open when recorded.

- ``21_make_signoff_ae38572.rst``: one ``make signoff`` of ae38572, with drivers sized on the
  extracted wires in the top's ECO rounds and a fourth stepping B round: every configuration
  SIGNOFF PASS.

Pictures and report excerpts are in ``pictures/`` and ``excerpts/``.
