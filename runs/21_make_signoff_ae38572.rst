Run 21: the top's last slew pins, in one make signoff of ae38572
================================================================

Run: ``make signoff`` of commit ae38572 on 2026-12-26, from 07:47 UTC, in the checkout of run 20
(``../rel4``, under the working tree's parent so that every sign-off run's ``lock`` check
applied), brought from b355fea to ae38572 by ``git pull`` with no local change, and with run 20's
build folder. The commits from b355fea to ae38572 change ``flow/scripts/eco.tcl``,
``flow/eco.mk``, documents, ``signoff/pending`` and records. Every stage whose inputs are
unchanged in content was kept (synthesis, floorplan, placement, clock tree and route of every
level, the partitions' views); every ECO ran again, since its rule compares dates and its script
changed: both partitions' stepping B ECOs, the top's two closure rounds and its stepping B
rounds, now four. Every sign-off run and own check ran again, as ``make signoff`` runs them. The
summary is in ``excerpts/21_make_signoff.txt``. During the run the checkout was brought on to
9651907 and 4e718fb, which change ``signoff/pending`` alone, before the sign-off runs that read
them (below).

Changes
-------

- **Sizing on the extracted wires** (ae38572): in the top's second closure round and its
  stepping B rounds (``ECO_EXTRACTED_SLEW_FIRST``), a driver over the bound is sized up one step
  at a time and timed on its net's extracted wires in the same session, until its worst load
  reads within the bound (135 ps in A, 90 ps in B). A size whose own input reads over the bound,
  or the end of its family, stops the steps; the driver then keeps its first size and the net
  gets a BUFx6f halfway to its worst load. Run 20's round took ``access_wdata[4]``'s INVx3 one
  step to INVx4, and sign-off read 154.8 ps at ``u_reg_file/place7042/A``.
- **A fourth stepping B round** (ae38572, ``build/vse_b3``): run 20's three rounds left 50, 6 and
  then 1 data pin over 100 ps (100.7 ps).

Before the run, the new sizing was timed in an OpenROAD session of its own on run 20's
``build/vse_a1`` database and SPEF, the start of its second closure round. A replaced driver kept
its net's extracted wires there: INVx4 read 156.6 ps at ``place7042/A`` (sign-off of run 20:
154.8 ps), INVx6 145.7 ps, INVx8 140.9 ps and INVx11 136.9 ps, with the driver's own input rising
from 87.9 ps to 148.2 ps. No size meets 135 ps, so the net is now split.

Stepping A
----------

The partitions' stepping B ECOs ran again with unchanged settings (the new sizing applies only
at the top) and gave run 20's figures. The first closure round (``vse_a1``, 08:03 to 08:24) does
not use the new sizing either, yet it did not repeat run 20's round: routed and extracted it read
setup -4.7 ps at SS, hold -3.6 ps at FF and 15 data pins over 150 ps (worst 172.2 ps), where run
20's read -1.8 ps, -3.6 ps and 12 pins from the same database and script behaviour. The second
round (``vse_a``, 08:26 to 08:43), from ``excerpts/21_vse_a_eco_summaries.txt``::

  extracted slew: u_qbus_driver/net8420: 172.25 ps at a load, driver slew 18.0 ps, worst load 48.1 um away: a BUFx6f at 65.5 166.3 um for 14 of 28 loads
  extracted slew: access_wdata[4]: 170.55 ps at a load, no size of INVx3_ASAP7_75t_R within 135.0 ps (INVx4_ASAP7_75t_R 156.4 ps (input 94.6 ps), ..., INVx11_ASAP7_75t_R 136.7 ps (input 148.2 ps)): driver slew 126.0 ps, worst load 36.0 um away: a BUFx6f at 245.4 188.3 um for 1 of 1 loads
  extracted slew: scan_out[3]: 137.15 ps at the output port, a BUFx6f at 240.5 191.2 um ahead of it
  after routing, extracted: setup at SS 14.7 ps (total 0.0 ps), hold at FF 5.0 ps (total 0.0 ps), hold at SS 8.9 ps, 0 hold endpoints, 0 slew violations on data pins (worst 0.0 ps over), 0 on clock pins (worst 0.0 ps over)

==========================  =================================  =================================
``vse``                     run 20 (b355fea)                   run 21 (ae38572)
==========================  =================================  =================================
second round's cells        86 added (83 hold buffers),        87 added (82 hold buffers),
                            34 resized, 3 moved                13 resized, 4 moved
setup at SS (sign-off)      +16.5 ps                           +14.7 ps
hold at FF (sign-off)       +5.0 ps                            +4.5 ps
worst data pin at SS        154.8 ps (``place7042/A``)         132.6 ps (``u_reg_file/place7041/A``)
worst clock pin at SS       84.0 ps                            84.1 ps
==========================  =================================  =================================

Sign-off of ``vse`` in ``make signoff`` (08:45 to 09:44, ``build/release/signoff-vse.log``) read
SIGNOFF FAIL on one item::

  FAIL  electrical   13 of 14 items passed, 331 s
          fail pending/slew/*: nothing fails under the pending row vse:electrical:slew/*: remove the row

Every slew, capacitance and port buffer item passed, and every other check passed (28). Commit
9651907 takes the row out of ``signoff/pending``, and ``signoff run signoff/vse.toml --record -j 4
--out build/signoff/vse_rerun`` then ran (10:11 to 11:15) on the same databases in the same checkout, in a folder
of its own so that the own checks reading ``build/signoff/vse`` were not disturbed
(``excerpts/21_vse_signoff.txt``): **SIGNOFF PASS**, 29 checks, with the figures above (setup
+14.7 ps at SS on ``u_reg_file/part_select_q[0]_reg`` to ``read_word[4]_reg``, hold +4.5 ps at FF,
port registers at most 29.4 ps off the mean, register clock slew at most 42.3 ps at TT, IR drop
1.36%, 0 DRC markers in its 136 windows, mutants 100% of those drawn and 95% in control logic).

Stepping B
----------

The four rounds started from ``vse_a``, on whose extracted wires the frozen tree had no clock
pin over 100 ps (``excerpts/21_vse_b_eco_summaries.txt``). Pins are data pins over 100 ps at SS
on each round's extracted wires; the bound of the repair is 90 ps.

==========  ==========================  ==================================  ==========  =========
round       start                       repair, then after its reroute      setup SS    hold FF
==========  ==========================  ==================================  ==========  =========
``vse_b1``  156 pins; setup +14.7       238 nets over 90 ps: 142 resized,   -0.3 ps     +3.8 ps
                                        92 buffers; 57 pins (273.3 ps)
``vse_b2``  57 pins                     82 nets: 33 resized, 46 buffers;    +2.6 ps     +4.3 ps
                                        24 pins (111.4 ps)
``vse_b3``  24 pins                     12 nets: 6 resized, 4 buffers;      +5.0 ps     +5.0 ps
                                        0 pins
``vse_b``   0 pins                      0 nets; 26 cells resized for        +20.5 ps    +5.0 ps
                                        setup; 0 pins
==========  ==========================  ==================================  ==========  =========

No clock pin of the frozen tree read over 100 ps in any round. Where a driver has no larger size
(a scan flop, since ``SDF*`` is barred, or a hold buffer), the new rule splits its net when its
worst load lies over 10 um away; run 20 left such nets as they were. Of the first round's 88
BUFx6f splits, 51 came after the sizing steps failed, 20 of them on a scan flop or hold buffer.
The rounds added 327 cells and resized 236, 2.06% of the top's cells, and moved 0.38%
(``eco-size-vse_b``; run 20: 2.16% and 0.41%).

Commit 4e718fb takes ``vse_b:electrical:slew/*`` out of ``signoff/pending`` before ``vse_b``'s
sign-off started, since the last round left no pin over 100 ps on its extracted wires.
Sign-off of ``vse_b`` (10:29 to 11:36, ``excerpts/21_vse_b_signoff.txt``): **SIGNOFF PASS**, 30
checks. Setup +21.4 ps at SS (``host_qry_valid`` to ``u_loader/u_buffer/entry0[105]_reg``), hold
+5.0 ps at FF under 10 ps of uncertainty, worst data pin 92.2 ps at SS
(``u_loader/u_buffer/place5752/A``), frozen ports, pins, outline, clock tree and logic unchanged,
port registers at most 29.3 ps off the mean, IR drop 1.36%, 0 DRC markers, lvs, bench, gatesim
and mutants pass.

Own checks
----------

The own checks of ``make signoff`` (``excerpts/21_make_signoff.txt``):

- clock slew, every pin of every clock net at SS, TT and FF in both modes: worst at SS
  ``vse_lane`` 87.9 ps, ``vse_merge`` 56.0 ps, ``vse`` 84.1 ps
  (``u_qbus_driver/u_data_gate/gate_clock_delay_19017/A``), ``vse_lane_b`` 88.3 ps,
  ``vse_merge_b`` 58.0 ps, ``vse_b`` 84.3 ps; no pin over 100 ps in any configuration;
- flat timing, all 18 partition edges at SS, TT and FF: stepping A worst setup +73.0 ps at SS
  (the top into lane 3), worst hold +6.2 ps at FF (the merge into the top); stepping B +76.6 ps
  (the top into lane 3) and +6.3 ps at FF under 10 ps of uncertainty (lane 2 into the top);
- SLVT 1.0%, 0.9%, 3.2%; B 1.0%, 1.1%, 3.4%; utilization 52.0% and 50.0%; channels at most
  9.36 um; IR drop shares 2.16% (lane and top) and 1.70% (merge and top) in both steppings;
- hold buffers 2.40%, 1.94%, 6.57%; B 2.48%, 2.26%, 6.85%; stepping B ECO size 0.45% / 0.02%,
  1.05% / 0.03% and 2.06% / 0.38% (added or resized / moved);
- scan shift of the final netlists: one chain each for the partitions in both steppings, eight
  for the top in both steppings;
- the four-state check on RTL and on the synthesized netlists (546 core and 23 register port
  cycles).

The summary reads 45 of 46 items and NOT SIGNED OFF: its one failed item is ``signoff-vse``,
the run in ``make signoff`` before the pending row was taken out. The verdict of ``vse`` is the
run above.

Hand-off views
--------------

``make -j2 handoff`` ran on the run's databases from 11:53 to 12:07
(``excerpts/21_handoff_checks.txt``). All six folders were written, each with its 10 views and
``MANIFEST.txt``, and every check of the abstract, the netlists, the Liberty views at SS, TT and
FF and the written SDC of each mode passed.

Release runs and what was not checked
-------------------------------------

- ``signoff run --release`` ran on the run's databases from 10:59, each configuration in a
  folder of its own under ``build/signoff_release`` (``excerpts/21_release_runs.txt``):
  SIGNOFF PASS for ``vse_lane`` (29 checks), ``vse_merge`` (28), ``vse`` (30), ``vse_lane_b``
  (30), ``vse_merge_b`` (29) and ``vse_b`` (31). This run's databases are release 1.1.
- The top's first closure round read differently from run 20's on the same database; the cause
  was not looked for.
- To keep the machine within its memory, the scan shift simulation of the top was held
  (SIGSTOP) and resumed unchanged: in stepping A from 10:02 to 10:22 while the last stepping B
  round ran, in stepping B from 12:03 to 12:11 while the ``--release`` runs and ``make handoff``
  ran beside it.
