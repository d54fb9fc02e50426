Run 17: the upper clock tree's legs held to 60 um (tried and withdrawn), and stepping B's ECO in three rounds
==============================================================================================================

Runs, each a copy of run 16's build folder (``make signoff`` of 3bd7504) with the stages that
the change reaches made again by ``make``; nothing here is a run from an empty build folder:

- **t17**: the top from its clock tree stage on, with the leg rule of commit cd48ad0 (the north
  branch buffers in the channel under the merge, as in commit 8ba1679), its closure ECO in two
  rounds, sign-off of ``vse`` on that database, and the first stepping B round on it. Its
  ``flow/scripts/cts_trunk.tcl`` differs from 8ba1679's in comments only.
- **t18** and **t19**: the clock tree stage of two other placements of the north branch buffers
  (at their taps' centre; at their taps' centre unless that falls in the two rows above the
  merge). Judged at the clock tree stage and stopped there.
- **t20**: the top's stepping B ECO of commit 5a46e88 (three rounds, the extracted-slew repair
  first, output-port nets repaired) on run 16's stepping A database ``vse_a``, and sign-off of
  ``vse_b``. The partitions, the top's stages and ``vse_a`` are run 16's; commit 5a46e88's flow
  makes the same stepping A (its clock tree scripts are 3bd7504's, and its closure ECO takes
  the same path through ``flow/scripts/eco.tcl``).

Cause: clock pins over 100 ps in stepping B
-------------------------------------------

Run 16's ``vse_b`` failed electrical on 4 clock buffer inputs at SS (up to 126.9 ps at
``partition_clock_pair_28923/A``) on a tree that stepping B freezes.
``flow/scripts/clock_net_slew.tcl`` (a diagnostic, not a check) read run 16's ``vse`` sign-off
database and SPEF at SS with the sign-off's libraries and the project SDC, and listed every
clock net's worst input slew (``excerpts/17_clock_net_slew.txt``):

=================================  =========  ==============  ===========================
net (after the closure ECO)        loads      half perimeter  worst slew at SS
=================================  =========  ==============  ===========================
partition branch (slew buffer)     3          204.9 um        132.9 ps
root net (slew buffer)             3          175.9 um        120.5 ps
``clock_north_east``               3          177.7 um        119.6 ps
``clock_north_west``               3          132.3 um        82.8 ps
``clock_strip_split``              2          168.1 um        43.7 ps
=================================  =========  ==============  ===========================

The nets above the lanes cross the channel under the merge, which the query bus fills, and
their loads stand 84 to 162 um from the driver; the strip's splitter, whose two legs of 84 um
run in the open strip under the lanes, read 43.7 ps. The closure ECO's slew buffers (bound
135 ps) sat at their loads' centre and left the legs as long. The tap of ``north_3`` had its
sinks' centre over the merge, at (193.1, 180.1) um, and was legalized to (142.2, 156.9) um,
which made ``clock_north_east``'s longest leg 109 um.

t17: the leg rule
-----------------

``split_clock_legs`` (commit cd48ad0) put a BUFx12 on every leg longer than 60 um of the root's
net, the north branches' nets and the partition branch, along the leg, and moved a trunk, tap
or repeater buffer off any partition (2 um outside its edge). The clock tree stage placed
7 repeaters on the trunk and 3 on the partition branch (``excerpts/17_t17_cts.txt``).

=======================================  ====================  ====================
clock tree stage (placement estimate)    run 16                t17
=======================================  ====================  ====================
setup at SS                              -95.7 ps              -34.2 ps
hold at FF                               -1.5 ps               +8.3 ps
register clock arrival at SS, mean       645.2 ps              574.7 ps
partitions against the top at SS         -19.3 to +3.1 ps      -11.0 to +12.5 ps
longest upper nets (half perimeter)      212.4, 206.8, 176.9   125.8, 111.6, 110.6
=======================================  ====================  ====================

A first build of the rule made the repeaters in the database alone; the partition balance then
read the new nets without wires, and the estimate after it put lane 2 46.4 ps late. The rule
uses ``insert_buffer`` since.

Global route: overflow 95 at ``7_slew`` and 77 at ``7_route`` (run 16: 96 and 100), setup at
SS -159.6 ps after the slew repair (-180.8 ps), detailed route 0 violations. On the routed top,
before the closure ECO, one clock net was over 100 ps at SS: ``clock_north_west`` at 105.4 ps
at the input of its repeater (``clock_trunk_leg_2_buffer``). Its route ran 195 um for 111 um of
half perimeter: from the branch buffer in the channel up the merge's west edge on M7 and back
down to its taps in the register file's corner. Every other clock pin read at most 81.1 ps
(``excerpts/17_clock_net_slew.txt``).

The closure ECO: ``vse_a1`` started at setup -102.9 ps and hold -40.3 ps (run 16: -146.6 and
-49.7), added one clock slew buffer (run 16: three), and its detailed route stopped after pass
16 with 123 violations (run 16: 0), in the register file's corner. ``vse_a`` cleared them:
setup +11.9 ps, hold +5.0 ps, 0 violations (run 16: +12.3, +4.2). On its extracted wires the
first stepping B round counted 236 data pins and 1 clock pin over 100 ps at SS (on run 16's
``vse_a``: 152 and 4).

Sign-off of t17's ``vse`` (``signoff run signoff/vse.toml``,
``excerpts/17_t17_vse_signoff.txt``): **SIGNOFF FAIL on clocks**, 27 checks passing, slack
(setup +15.2 ps, hold +5.9 ps; run 16: +10.9 and +5.1), electrical, routing, drc and lvs among
them:

- ``port_skew/func/SS/clk``: 47.59 ps, limit 46.85 ps; 37 of 1,554 port registers over, the
  channel slices' header registers the earliest (``g_lane[2].u_slice/lane_hdr_data[89]`` at
  544.4 ps against a mean of 592.0 ps). The closure ECO's port register balance had estimated
  the worst at 38.7 ps.
- ``slew/func/TT`` and ``slew/shift/TT``: 62.079 ps at ``u_reg_file/part_select_q[5]``'s clock
  pin, limit 60 ps, 4 pins over. The register file's ``select_clk`` leaf holds two groups 88 um
  apart (the part select registers near x = 76 um and the read registers near x = 164 um); the
  closure ECO's slew buffer stands between them at (135.3, 189.5) um, as in run 16 (135.5,
  189.8), and leaves 60 um of wire to the part select registers. Run 16 passed the same pins.

That first stepping B round on t17's ``vse_a`` repaired 245 nets on the extracted wires first, and after its reroute read 54 data
pins and 0 clock pins over (setup +5.0 ps, hold +3.0 ps at FF). The later rounds were stopped
once stepping A had failed.

t18 and t19: the north branch buffers elsewhere
-----------------------------------------------

- t18, each north branch buffer at its taps' centre, moved off the merge: the east branch's
  centre fell on the merge and moved into the two rows above it, beside the trunk's repeaters.
  The legalizer then moved the delay buffer of tap ``north_3`` from the tap's place at
  (193.1, 189.0) um to (142.7, 156.6) um;
  the clock tree stage read ``clock_north_east`` at 177.7 um of half perimeter and setup at
  -87.7 ps.
- t19, the same unless the buffer would stand above the merge's top edge (then in the channel
  as before): the tree builder's first net under tap ``north_3`` read 130.8 um again, a trunk
  leg 115.7 um, and setup -63.1 ps. Stopped during its route.

Stepping A returns to run 16's tree (commit 5a46e88): it is the only one that has passed
sign-off, and t17's two failures need more than this run's time (a leaf split for
``select_clk`` and a tighter early-leaf bound for the slices, each a closure ECO round and a
sign-off). The leg rule and the three trials stay in this record as the first attempt at the
clock pins at the clock tree stage.

t20: stepping B's ECO in three rounds
-------------------------------------

Changes (commit 5a46e88, ``flow/scripts/eco.tcl``, ``flow/eco.mk``):

- In the top's stepping B rounds the repair on the extracted wires runs before
  ``repair_design`` (``ECO_EXTRACTED_SLEW_FIRST``). In run 16's second B round, ``repair_design``
  had mended ``wire16293/A``'s net (234.9 ps extracted) on the placement estimate first; the
  extracted repair then read the estimate and passed it, and routed it read 217.9 ps.
- In those rounds a net whose only load is an output port gets a BUFx6f halfway between driver
  and port: ``scan_out[3]``, ``[5]`` and ``[7]`` read 107.8 to 126.9 ps in run 16's ``vse_b``.
- Three rounds: ``vse_b1``, ``vse_b2``, ``vse_b``.

The rounds (``excerpts/17_t20_vse_b_eco_summaries.txt``), each judged on its own extracted
wires after its reroute, data and clock pins over 100 ps at SS:

==========  =====================  =========================  ==========  =========  =============
round       start                  after its reroute          setup SS    hold FF    cells
==========  =====================  =========================  ==========  =========  =============
``vse_b1``  152 data, 4 clock      85 data (455.3 ps), 4      -94.9 ps    +3.4 ps    338 added,
                                                                                     178 resized
``vse_b2``  85 data, 4 clock       8 data (112.3 ps), 4       +8.0 ps     +4.1 ps    60 added,
                                                                                     51 resized
``vse_b``   8 data, 4 clock        0 data, 4 clock            +20.1 ps    +5.0 ps    26 added,
                                   (137.7 ps)                                        12 resized
==========  =====================  =========================  ==========  =========  =============

Run 16's two rounds had left 68 and then 20 data pins (worst 217.9 ps). The first round here
repaired 242 nets on the extracted wires before ``repair_design`` (154 drivers resized, 37
buffers, 6 output-port nets among them) and routed worse than run 16's first round: the BUFx6f
ahead of ``scan_out[3]``, placed halfway at (230.9, 191.3) um in the two rows above the merge,
read 447.0 ps at its input, and the path from lane 3's ``scan_out`` through it missed setup by
94.9 ps. The second round split that net again, and the third left no data pin over 100 ps. The
4 clock buffer inputs are the frozen tree's: ``partition_clock_pair_28923/A`` 137.7 ps,
``clock_tap_buffer_north_3/A`` 121.3 ps, ``branch_clock_delay_418964/A`` 118.5 ps and
``branch_clock_delay_398962/A`` 108.8 ps, by the round's own report (128.3, 120.8, 121.1 and
110.2 ps by the same report after run 16's second round).

Sign-off of t20's ``vse_b`` (``signoff run signoff/vse_b.toml``,
``excerpts/17_t20_vse_b_signoff.txt``): **SIGNOFF OPEN**, 28 checks passing, electrical open on
its pending row. Slack: setup +18.9 ps at SS, hold +5.1 ps at FF under 10 ps (run 16's
``vse_b``: +13.7 and +5.2). Frozen, clocks, drc, lvs, routing, equiv and IR drop pass.
Electrical: 4 pins over 100 ps at SS, 3 at TT and 2 at FF, every one a clock buffer input of
the frozen tree (``partition_clock_pair_28923/A`` 137.7 ps at SS, 125.2 ps at TT, 120.2 ps at
FF; ``clock_tap_buffer_north_3/A`` 121.3, 107.6 and 101.9 ps); no data pin over 100 ps at any
corner (run 16: 20 at SS).

The project's checks of stepping B on t20 (``make`` of the release items with the sign-off item
taken as made, ``-o release-signoff-vse_b``): flat timing passes all 18 partition edges at SS,
TT and FF (worst setup +47.0 ps at SS, the top into lane 3; worst hold +7.1 ps at FF, the
merge into the top); ECO size 2.29% added or resized and 0.38% moved over the three rounds
(run 16: 2.26% and 0.11%); hold buffers 7.41% of cell area (7.37%); SLVT 3.0%; IR shares
2.16% and 1.70%; scan shift passes on all 8 chains of the B netlist.

The clock pins are the row of ``signoff/pending`` that stays. Three different attempts have
missed them: run 15's closure ECO bound of 100 ps on clock nets (trial a1n), this run's leg rule
at the clock tree stage (t17), and its two placements of the north branch buffers (t18, t19).
The next step keeps the leg rule and mends its two stepping A failures in the closure ECO: the
``select_clk`` leaf split in two, and the channel slices' early leaves brought within a tighter
bound than the 25 ps that left 47.59 ps once routed.

What was not run
----------------

- No ``make signoff`` from an empty build folder. Every figure above comes from copies of run
  16's build folder; the stages that the changes do not reach are run 16's databases.
- Stepping A's own checks on t17 (flat timing, the target scripts, scan shift).
- t17's sign-off ran on stepping A only; its later stepping B rounds and the sign-off of its
  ``vse_b`` were not run.
