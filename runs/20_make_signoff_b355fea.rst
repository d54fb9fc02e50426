Run 20: the register port mend and stepping A's clock nets at 100 ps, in one make signoff of b355fea
=====================================================================================================

Run: ``make signoff`` in a clean checkout of commit b355fea under the working tree's parent
(``../rel4``, so that every sign-off run's ``lock`` check applied), on 2026-12-26. The machine
had been replaced and its build folder was empty at 01:46 UTC. The build folder of this run was
filled in four steps, and each later step kept what its inputs left unchanged:

1. 01:48 to 02:00, ``make signoff`` of e9ac418: the partitions' synthesis, floorplan,
   placement and clock tree, stopped during their route.
2. 02:00 to 03:27, a make of every sign-off database of e5a02e8 with ``rtl/vse_reg_port.sv``
   as commit 70b60fc has it (the same bytes): the partitions to their stepping B views, the
   top through its route stage.
3. 03:27 to 04:32, ``make signoff`` of 30f8ccb (the first attempt, below): the top's finish
   stage and both closure rounds, the partitions' sign-off and own checks, the top's sign-off,
   stopped with the first stepping B round.
4. 04:33 on, ``make signoff`` of b355fea (the second attempt): ``vse_a`` and the three
   stepping B rounds, whose folders were removed by hand first, since the ECO rules compare
   dates and do not see a setting of ``flow/eco.mk``; every sign-off run and own check.

Between e5a02e8 and b355fea the commits change the RTL (70b60fc), the bench, documents, the
own checks and ``signoff/pending`` (70b60fc to 30f8ccb), and the second closure round's
settings (b355fea). No stage that was kept has an input that they changed. The summary is in
``excerpts/20_make_signoff.txt``.

Changes
-------

- **Register port** (70b60fc): a core reset keeps ``core_ack`` and ``core_busy`` while the
  register side still requests, so an access that the core has acknowledged is completed on
  that acknowledge and not carried out again. The bench run ``test=core_reset`` now ends with
  a read of table word 0x0218 across a core reset of 4 edges, placed so that a repeated read
  would reload ``access_rdata`` on the ``reg_clk`` edge that raises ``reg_ack``, once with
  that edge 1 ps before the ``clk`` edge and once 1 ps after it. On e9ac418 the two passes
  read a5c3f00f and 00000000 (BENCH FAIL); on 70b60fc both read a5c3f00f.
- **Clock tree stage** (e5a02e8): every net of the top's upper tree that reads over 70 ps at
  SS on the placement estimate has its legs split again at 40 um, ahead of the balance.
- **Closure ECO** (e5a02e8): clock nets are judged against 100 ps (buffered over 90 ps)
  instead of 150 ps.
- **Own check** ``clock-slew-<configuration>`` (d5595e7): every pin of every clock net at SS,
  TT and FF in both modes, against 100 ps, for all six configurations.
- **Second closure round** (b355fea): slew on the first round's extracted wires is repaired
  before the repair on the estimate, as in the stepping B rounds (the first attempt's cause,
  below).

Clock tree stage
----------------

The upper tree's repair split the two lane pair nets of the partition branch
(``clk_partitions_pair_1`` and ``_2``, 106.2 and 106.1 ps on the estimate): each lane clock
pin now has a BUFx12 of its own, 43.5 to 44.6 um from the pair buffer
(``excerpts/20_vse_cts_upper_slew.txt``). No other upper net was over 70 ps. The own check
on the top's routed database before the closure ECO (``build/vse/6_final.odb``, the command
of ``make clock-slew-vse`` with that database) read 9,259 clock pins at most 86.6 ps at SS,
77.4 ps at TT and 73.8 ps at FF, in both modes (``excerpts/20_vse_route_clock_slew.txt``).
The worst pins are the register file's part select registers on the ``select_clk`` leaf;
the worst pin of the upper tree read 72.2 ps at SS (``clock_trunk_leg_5_buffer8932/A``).

First attempt: the second closure round on the estimate
-------------------------------------------------------

The first closure round (``vse_a1``) buffered the ``select_clk`` leaf in two groups, as in run
19, and no other clock net: none read over 90 ps on the route stage's extracted wires. Routed
and extracted it read setup -1.8 ps at SS, hold -3.6 ps at FF and 12 data pins over 150 ps, the
worst the register file's ``place7042/A`` at 170.6 ps and, second, the query bus driver's select
net ``u_qbus_driver/net8420`` at 164.7 ps at ``clone16161/A``, a gate that the round's setup
repair had cloned (``excerpts/20_vse_a_eco_summaries.txt``).

The second round of 30f8ccb ran ``repair_design`` on the placement estimate before its repair
on the extracted wires. On the estimate it put a BUFx16f (``wire16290``) 2 um from the net's
BUFx16f driver, ahead of all 28 loads; the extracted repair then read that net on the estimate
and passed it. Routed, the net read 179.6 ps at SS and the query bus data registers missed
setup by up to 26.9 ps (39 endpoints, -447.4 ps in all; ``u_loader/loaded_valid_reg`` to
``u_qbus_driver/qbus_data[92]_reg``, 171.3 ps through ``clone16161``). Sign-off of ``vse``
failed slack and electrical on exactly these (``excerpts/20_attempt1_vse_signoff.txt``); it
was stopped after 17 minutes with its last checks still running, together with the first
stepping B round. The stepping B rounds had read the same on run 16 and have repaired on the
extracted wires first since then (``ECO_EXTRACTED_SLEW_FIRST``). Commit b355fea sets it for the
second closure round as well.

Second attempt: stepping A
--------------------------

The second round of b355fea split ``u_qbus_driver/net8420`` on its extracted wires (a BUFx6f
at (65.5, 166.3) um for the 14 farthest of its 28 loads), put a BUFx6f ahead of ``scan_out[3]``
(137.1 ps at the port) and took ``u_reg_port/_552_``, the driver of ``access_wdata[4]``, from
INVx3 to INVx4. Routed and extracted:

==========================  =================================  =================================
``vse_a``                   first attempt (30f8ccb)            second attempt (b355fea)
==========================  =================================  =================================
cells                       85 added (83 hold buffers),        86 added (83 hold buffers),
                            37 resized, 3 moved                34 resized, 3 moved
setup at SS                 -26.9 ps (total -447.4 ps)         +16.5 ps
hold at FF                  +4.7 ps                            +5.0 ps
data pins over 150 ps       17 (179.6 ps at ``clone16161/A``)  1 (154.8 ps at
                                                               ``u_reg_file/place7042/A``)
==========================  =================================  =================================

One size up left ``access_wdata[4]`` 4.8 ps over the stepping A limit at its far load: the
extracted repair sizes a driver one step a round, and this was the last round.

Sign-off of ``vse`` (``signoff run signoff/vse.toml --record``, ``excerpts/20_vse_signoff.txt``):
**SIGNOFF FAIL** on electrical alone, 28 checks passing. ``slew/func/SS`` and
``slew/shift/SS``: one pin over 150 ps, ``u_reg_file/place7042/A`` at 154.8 ps. Setup +16.5 ps
at SS, hold +5.0 ps at FF; port registers at most 29.3 ps off the mean (limit 46.85 ps), register
clock slew at most 42.3 ps at TT, IR drop 1.36%, 0 DRC markers, lvs, routing, clocks, bench (16 of 16),
gatesim, coverage and mutants (100% of those drawn, 95% in control logic) pass. The row
``vse:electrical:slew/*`` was added to ``signoff/pending`` after this run, with its figure.

Stepping B
----------

The three rounds started from the second attempt's ``vse_a``, on whose extracted wires the frozen
tree had no clock pin over 100 ps at SS (``excerpts/20_vse_b_eco_summaries.txt``):

==========  ===============================  ==============================  ==========  =========
round       start                            after its reroute               setup SS    hold FF
==========  ===============================  ==============================  ==========  =========
``vse_b1``  146 data, 0 clock; setup +16.5   50 data (335.5 ps), 0 clock      +3.9 ps     +1.1 ps
``vse_b2``  50 data, 0 clock                 6 data (168.4 ps), 0 clock       +17.4 ps    +5.0 ps
``vse_b``   6 data, 0 clock                  1 data (100.7 ps), 0 clock       +20.4 ps    +5.0 ps
==========  ===============================  ==============================  ==========  =========

The pins are those over 100 ps at SS on each round's extracted wires. No clock pin of the frozen
tree read over 100 ps in any round (run 18: four, up to 127.5 ps; run 19: one at 100.3 ps). The
one data pin left is ``u_reg_file/place7041/A`` at 100.7 ps. The rounds added or resized 2.16% of the top's cells
and moved 0.41% (``eco-size-vse_b``).

Sign-off of ``vse_b`` (``signoff run signoff/vse_b.toml --record``, ``excerpts/20_vse_b_signoff.txt``)
started at 06:29 and had not reached its verdict when this record was written at 07:22 UTC, with its
DRC deck and mutants still running. Of its checks, 25 had passed (frozen, slack, clocks, lvs,
routing, equiv, bench, gatesim, coverage and IR drop among them) and electrical was open on its
pending row: ``slew/func/SS`` and ``slew/shift/SS``, one pin over 100 ps,
``u_reg_file/place7041/A`` at 100.7 ps. Setup +20.4 ps at SS, hold +4.1 ps at FF under 10 ps of
uncertainty (its timing reports). No clock pin is among the pins over 100 ps.

How the run ended
-----------------

The top's sign-off of stepping A ran for about 82 minutes, most of it in its DRC deck, and at
the pace of one sign-off run at a time the stepping B runs and their own checks would have
ended after the session. At 05:59 the two make processes of ``make signoff`` were stopped with
the top's sign-off and its last stepping B round still running, which went on to their end. The
remaining items then ran as the same make targets in the same checkout, with the finished
sign-off runs marked up to date (``make -o``): the partitions' stepping B sign-off runs beside
the top's stepping A one, and the own checks beside them. ``vse_b``'s sign-off ran after both
partitions' stepping B runs, as its levels check needs. The summary table was written by
``flow/scripts/signoff_summary.py`` over the same items, as ``make signoff`` writes it. The
result line of the top's stepping A sign-off, which ended outside make, was written with the
recipe's own ``tail | sed`` line. When this record was written (07:22 UTC), 38 of the 46 items
had passed and 8 had no result: ``vse_b``'s sign-off, its flat timing at three corners and its
IR share, which read that sign-off's outputs, and the top's scan shift in both steppings. The
summary's last line, NOT SIGNED OFF, is of that state.

Own checks
----------

The own checks of ``excerpts/20_make_signoff.txt``:

- clock slew, every pin of every clock net at SS, TT and FF in both modes
  (``excerpts/20_clock_slew.txt``): worst at SS ``vse_lane`` 87.9 ps, ``vse_merge`` 56.0 ps,
  ``vse`` 84.0 ps (``u_qbus_driver/u_data_gate/gate_clock_delay_19017/A``; 72.7 ps at TT,
  67.8 ps at FF), ``vse_lane_b`` 88.3 ps, ``vse_merge_b`` 58.0 ps, ``vse_b`` 84.0 ps; no pin over
  100 ps in any configuration;
- flat timing, all 18 partition edges at SS, TT and FF: stepping A worst setup +73.0 ps at SS
  (the top into lane 3), worst hold +6.2 ps at FF (the merge into the top); stepping B's flat timing reads ``vse_b``'s sign-off outputs and
  had not run
- SLVT 1.0%, 0.9%, 3.3%; B 1.0%, 1.1%, 3.3%; utilization 52.0% and 50.0%; channels at most
  9.36 um; IR drop shares 2.16% (lane and top) and 1.70% (merge and top), stepping B's shares not run;
- hold buffers 2.40%, 1.94%, 6.57%; B 2.48%, 2.26%, 6.90%; stepping B ECO size 0.45% / 0.02%,
  1.05% / 0.03% and 2.16% / 0.41% (added or resized / moved);
- scan shift of the final netlists: one chain each for the partitions in both steppings,
  the top's shift of stepping A still running after 35 minutes and that of stepping B not run
  when this record was written;
- the four-state check on RTL and on the synthesized netlists (546 core and 23 register port
  cycles).

Not run or not checked
----------------------

- ``signoff run --release`` and ``make handoff`` on these databases.
- The bench's new read across a core reset is sensitive only while a repeated read would reload
  ``access_rdata`` on the tenth edge after the release; a change of the register file's read
  latency would leave it passing without catching the defect.
- The clock slew check reads each pin in its own library's slew thresholds: the SRAM views
  measure 20 to 80% where the cells and the partition views measure 10 to 90%.
