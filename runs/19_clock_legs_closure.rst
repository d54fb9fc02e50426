Run 19: the leg rule back, with the select_clk leaf split and a second early-leaf balance in the closure ECO (trial t21)
========================================================================================================================

Run: trial t21, on a copy of run 17's trial t17 build folder (itself a copy of run 16's, with
the top rebuilt from its clock tree stage by the leg rule of commit 8ba1679). The partitions,
the top's stages up to its route and finish stage, and their databases are t17's; the flow of
commit 0a0d1e0 made the top's closure ECO in its two rounds, stepping A's sign-off and own
checks, and the top's stepping B ECO in three rounds with four of its sign-off checks. Its
``flow/scripts/cts_trunk.tcl`` and ``cts_partitions.tcl`` are t17's, which differ from the
committed ones in comments only. Nothing here is a run from an empty build folder; the
partitions' figures are run 16's. It ran beside run 18 on the same machine. Of its stepping B
rounds' starts, one stopped on the TypeError named below and three were stopped by the kernel
when memory ran out; each round was started again from its own start, and the figures are
those of the runs that finished.

Cause and changes
-----------------

Run 17's t17 held every leg of the upper clock tree above the lanes to 60 um at the clock tree
stage and left one clock net over 100 ps at SS on the routed top (105.4 ps), against run 16's
three (up to 132.9 ps). Its stepping A sign-off failed two clock items, each traced to the
closure ECO (``runs/17_clock_legs_b_rounds.rst``):

- A register clock pin at 62.1 ps at TT (limit 60 ps): the register file's ``select_clk`` leaf
  holds two groups 88 um apart, and the ECO's one slew buffer at the loads' centre left 60 um
  of wire to the part select registers.
- Port register skew 47.59 ps at SS (limit 46.85 ps): the first closure round balanced the port
  registers on its own estimate of the nets that it changed, and estimated the worst at
  38.7 ps.

Commit 0a0d1e0 brings the leg rule back (``flow/scripts/cts_trunk.tcl``,
``cts_partitions.tcl``, as in commit 8ba1679) and changes the closure ECO
(``flow/scripts/eco.tcl``, ``flow/eco.mk``):

- ``clock_load_groups``: a clock net that the slew repair buffers gets one buffer per group of
  loads, the loads split at the widest gap along their larger spread when that gap exceeds
  40 um.
- ``ECO_PORT_CLOCKS_EARLY`` (30 ps, the top's second closure round): on the first round's
  routed and extracted wires, every port register leaf more than 30 ps early by the ECO's
  measure gets a buffer ahead of its loads, at most three; late leaves are left alone.
- The extracted-slew repair of a net now runs in a procedure of its own
  (``repair_extracted_net``), and a net whose repair stops on an error is listed in the summary
  with the error and left, instead of ending the ECO.
- ``pin_centre`` tells a port from a pin by its name. The timer's cells of a port are the top
  instance, so the earlier test by cells took ``scan_in[3]``, a net that an input port drives,
  for a pin; the first start of this run's stepping B ECO stopped there with "TypeError in
  method 'sta_to_db_pin'".

Stepping A: the closure ECO
---------------------------

``vse_a1`` (``excerpts/19_t21_vse_a_eco_summaries.txt``) made the same edits as t17's first
round but for the slew buffer: ``select_clk``'s 13 loads split into 4 with a buffer at
(76.7, 181.3) um and 9 with a buffer at (161.6, 188.9) um. Routed and extracted: setup -3.3 ps
at SS, hold -12.6 ps at FF, 126 route violations left (t17: -3.0 ps, -12.7 ps, 123).

``vse_a`` read the port registers on ``vse_a1``'s extracted wires at 214 over 46.85 ps at SS by
the ECO's measure, worst 54.6 ps early: the channel slices' header and beat registers of lane 2,
on leaves that the first round had not buffered. It added 55 buffers ahead of early leaves
(estimated: none over, worst 38.4 ps, a late leaf of the loader), then repaired data paths:
86 cells added (28 hold buffers), 52 resized. Routed and extracted: setup +4.4 ps at SS, hold
+3.9 ps at FF, 0 route violations (t17: +11.9 ps, +5.0 ps).

The port registers' offsets on ``vse_a``'s extracted wires, by the ECO's own measure
(a diagnostic session with ``flow/scripts/port_clocks.tcl``, not a check): 0 over 46.85 ps at
SS, the latest 38.4 ps after the mean, none more than 25 ps early.

Stepping A: sign-off and own checks
-----------------------------------

``signoff run signoff/vse.toml`` on ``vse_a`` (``excerpts/19_t21_vse_signoff.txt``):
**SIGNOFF PASS**, 29 checks; ``lock`` not applicable in the trial folder.

==============================================  ====================  ====================  ====================
sign-off item                                   run 16                t17 (run 17)          t21
==============================================  ====================  ====================  ====================
setup at SS                                     +10.9 ps              +15.2 ps              +6.1 ps
hold at FF                                      +5.1 ps               +5.9 ps               +3.9 ps
port registers off the mean, SS / TT / FF       35.5 ps at SS         47.59 ps at SS        42.6 / 36.7 / 32.1 ps
register clock pin slew at TT                   46.2 ps               62.1 ps               46.1 ps
clock nets over 100 ps at SS (diagnostic)       3 (up to 132.9 ps)    1 (105.4 ps)          1 (105.6 ps)
data slew, worst at SS (limit 150 ps)           137.3 ps              not read              145.5 ps
==============================================  ====================  ====================  ====================

The clock net row reads run 16's sign-off SPEF, t17's routed top before its closure ECO and
t21's ``vse_a`` with its own SPEF, each by ``flow/scripts/clock_net_slew.tcl``.

The worst setup path is run 16's (``host_qry_valid`` into ``u_loader/u_buffer/entry1[36]``),
the worst hold path a lane 1 slice FIFO register into its output register. The port register
furthest from the mean is now late: ``u_loader/u_buffer/write_pointer_reg`` at 638.1 ps against
a mean of 595.5 ps at SS, a loader leaf that neither round moves (late leaves are left alone).
``scan_out[3]``'s net reads 145.5 ps at SS, 4.5 ps under stepping A's limit; stepping A's ECO
leaves output-port nets as they are.

``flow/scripts/clock_net_slew.tcl`` on ``vse_a`` with its own SPEF at SS
(``excerpts/19_t21_clock_net_slew.txt``): one clock net over 100 ps, ``clock_north_west`` at
105.6 ps at its repeater ``clock_trunk_leg_2_buffer8923/A``, as in t17; every other clock pin
at most 81.3 ps.

Own checks of stepping A on t21 (the release items of ``flow/release.mk`` with the sign-off
item taken as made):

- flat timing: all 18 partition edges pass at SS, TT and FF; worst setup +78.0 ps at SS (the
  top into lane 1), worst hold +9.4 ps at FF (the merge into the top); run 16: +34.0 ps and
  +7.5 ps;
- hold buffers 6.41% of the top's cell area (run 16: 7.06%); SLVT 2.6% (2.9%); IR shares
  2.16% and 1.70%;
- scan shift passes on all 8 chains of the final netlist (its first start was stopped by the
  kernel when memory ran out, and it ran again alone).

Pictures: ``pictures/vse_final_run19.png`` (the routed top), ``pictures/vse_clock_nets_run19.png``
(its routed clock nets) and ``pictures/vse_clock_tree_run19.png`` (the tree by arrival at SS),
made by ``make layout-final-vse`` on t21's ``vse_a``.

Stepping B
----------

The three rounds on t21's ``vse_a`` (``excerpts/19_t21_vse_b_eco_summaries.txt``), pins over
100 ps at SS on each round's extracted wires after its reroute:

==========  =============================  ============================  ==========  =========  =====================
round       start                          after its reroute             setup SS    hold FF    cells
==========  =============================  ============================  ==========  =========  =====================
``vse_b1``  228 data, 1 clock (105.5 ps)   92 data (289.0 ps), 1 clock   +7.4 ps     +3.0 ps    295 added, 172
                                           (100.7 ps)                                           resized, 92 moved
``vse_b2``  92 data, 1 clock               12 data (158.8 ps), 1 clock   +5.2 ps     +5.0 ps    47 added, 76 resized
                                           (100.3 ps)
``vse_b``   12 data, 1 clock               3 data (145.4 ps), 1 clock    -1.7 ps     +4.9 ps    8 added, 15 resized
                                           (100.3 ps)
==========  =============================  ============================  ==========  =========  =====================

The one clock pin is the repeater of ``clock_north_west`` that stepping A left at 105.6 ps:
the frozen tree's worst input, 100.3 ps after the reroutes around it, against run 18's four
(up to 127.5 ps) and run 17's t20 four (up to 137.7 ps) on run 16's tree. The data pins did
not converge: t20's three rounds on run 16's ``vse_a`` had left none, these left three, the
worst ``u_reg_port/_816_/A1`` at 145.4 ps.

Only four checks of sign-off ran on t21's ``vse_b``, for want of time in the session:
``signoff run signoff/vse_b.toml --only electrical,slack,clocks,frozen``
(``excerpts/19_t21_vse_b_signoff_checks.txt``): **SIGNOFF FAIL** on slack, electrical open.

- slack: setup -0.2 ps at SS, one endpoint, ``host_qry_valid`` into
  ``u_loader/u_buffer/entry1[73]`` (run 18's ``vse_b``: +2.9 ps on the same path); hold
  +5.0 ps at FF under 10 ps;
- electrical: 4 pins over 100 ps at SS (``u_reg_port/_816_/A1`` 145.4 ps, ``place6365/A``
  102.0 ps, ``u_reg_file/place7012/A`` 100.7 ps and ``clock_trunk_leg_2_buffer8923/A``
  100.3 ps), 1 at TT and 1 at FF (``u_reg_port/_816_/A1``);
- clocks (port registers within 39.6 ps of the mean at SS) and frozen pass.

Result
------

The leg rule with the two closure ECO changes signs off stepping A on this build and leaves the
frozen tree one clock pin 0.3 ps over stepping B's limit, where release 1.0's tree leaves
four, up to 37.7 ps over. The flow of commit 0a0d1e0 keeps it. What stays open is not the
tree's: stepping B's rounds did not bring the data pins to 0 on this database, and the
loader's ``host_qry_valid`` path passes or misses by a few picoseconds in each build (runs 16,
18 and this one; runs/18 has its cause).

This is the fourth attempt at ``vse_b``'s clock pins: run 15's closure ECO bound of 100 ps, run
17's leg rule alone, run 17's two placements of the north branch buffers, and this run's leg
rule with the closure ECO mended, which comes within 0.3 ps.

What was not run
----------------

- No ``make signoff`` of commit 0a0d1e0; its flow has not built the top from an empty build
  folder. The partitions and the top's stages before the closure ECO are t17's databases.
- On ``vse_b`` only the four sign-off checks above, and none of the project's own checks of
  stepping B (flat timing, ECO size, hold buffers, SLVT, IR share, scan shift).
- The closure ECO's two rounds ran before the commit's changes to the extracted-slew repair
  (the procedure of its own, and ``pin_centre``); those change only a net whose repair stops
  on an error and a net that an input port drives, and neither round met one (the earlier code
  stops the ECO on both).
