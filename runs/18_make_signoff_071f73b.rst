Run 18: one ``make signoff`` from a clean clone of 071f73b
==========================================================

Run: ``make signoff`` from a clean clone of commit 071f73b with an empty build folder, on
2026-12-25 from 13:43 to 18:54 UTC (5 hours 11 minutes). From 13:55 it shared the machine with run 19's trial, whose
processes were, after the first of them was stopped, marked as the kernel's first choice when
memory ran out: four of run 19's processes were stopped that way, none of this run's. The summary is in ``excerpts/18_make_signoff.txt``.
The clone lay outside the working tree, where no copy of the lock stands beside it, so every
sign-off run's ``lock`` check is not applicable.

Commit 071f73b differs from release 1.0 (3bd7504's flow) in the top's stepping B ECO alone
(three rounds, the repair on the extracted wires first, output-port nets repaired; commit
5a46e88): stepping A's flow, the partitions' and the top's, is 3bd7504's.

Summary
-------

38 of 40 items pass, and the run ended with "NOT SIGNED OFF". The two that do not:

- ``signoff-vse``: SIGNOFF FAIL on slack (setup -9.1 ps at SS), below. Release 1.0's run 16
  passed it on the same stepping A flow.
- ``signoff-vse_b``: SIGNOFF OPEN, electrical only, on its pending row (6 pins over 100 ps at
  SS), below.

Every partition configuration is SIGNOFF PASS and every own check passes. The run's
``runs/signoff.csv``, as ``--record`` wrote it, is ``excerpts/18_signoff.csv``; the committed
``runs/signoff.csv`` stays release 1.0's record.

Partitions
----------

``vse_lane`` and ``vse_merge`` are SIGNOFF PASS (27 and 26 checks), and so are ``vse_lane_b``
and ``vse_merge_b`` (28 and 27 checks; setup +29.3 ps and +16.5 ps, hold +5.0 ps and +4.2 ps); their own checks give run 16's figures (SLVT 1.0% and
0.9%, utilization 52.0% and 50.0%, hold buffers 2.40% and 1.94%, scan shift of one chain each).

Top, stepping A: sign-off fails on setup
----------------------------------------

The closure ECO's first round, ``vse_a1``, gave run 16's summary but for its total hold after
routing (-145.4 ps against -145.3 ps). The second round did not:

============================  ==========================  ==========================
``vse_a``                     run 16                      run 18
============================  ==========================  ==========================
cells                         100 added (97 hold           99 added (98 hold
                              buffers), 72 resized,        buffers), 74 resized,
                              7 moved                      8 moved
setup at SS, extracted        +12.3 ps                     -7.6 ps (total -26.1 ps)
hold at FF, extracted         +4.2 ps                      +4.2 ps
============================  ==========================  ==========================

Run 18's second round is run 15's trial a2m again (-7.4 ps), on the same path: ``host_qry_valid``
into the loader's buffer entries, whose clock comes about 70 ps before the port reference and
whose routed delay the ECO's estimate puts about 27 ps short. Which difference in the first
round's database gave the second round one hold buffer more was not found.

Sign-off of ``vse`` (``signoff run signoff/vse.toml --record``,
``excerpts/18_vse_signoff.txt``): **SIGNOFF FAIL** on slack, 27 checks passing. ``setup/func/SS``: -9.1 ps, ``host_qry_valid`` to
``u_loader/u_buffer/entry1[12]_reg/D``, 9 of 15,174 endpoints missing by 38.0 ps in all.
Hold +5.2 ps at FF; drc (0 deck markers), lvs, routing, clocks (port registers at most
35.6 ps off the mean at SS, register clock slew at most 46.2 ps at TT) and electrical (worst
``scan_out[5]`` 137.3 ps at SS) pass. Release 1.0's ``vse`` PASS does not repeat from a clean
build of the same flow.

The path, as trial t22 below left it on its extracted wires
(``excerpts/18_t22_loader_path.txt``; the ECO's own timing, not sign-off's): ``host_qry_valid``
arrives 515.0 ps after a launch clock of 700.9 ps (the port reference register), passes a hold buffer that the closure ECO put
on the port (``u_loader/hold13090``, 29.7 ps), two gates and the buffer tree of the loader
buffer's write select (``place5752``, ``place5750``, ``place5748``: 177.6 ps, 87.8 ps of it in
the BUFx4f that drives eight loads), and is captured by ``entry1[*]`` with a clock of 642.0 ps,
59 ps before the reference.

Trial t22 (a copy of this run's top, its second round's database taken as the start) tried a
third round of the same script, in a flow that runs it only where the second round leaves
setup, hold, slew or route violations open. It repaired the path to +20.1 ps on its estimate
(10 cells added, 8 resized, 5 moved, 29 nets rerouted), and routed and extracted it read
-10.8 ps (total -70.2 ps). Each round's estimate passed every path by at least 20 ps; routed,
the worst read -7.6 ps (run 18's second round) and -10.8 ps (t22's third), against +12.3 ps in
run 16's second round. A further round on the estimate does not close the path, and the third
round is not in the flow. The next step is at the path's cause: the capture registers' clock
(the entry registers could take a later clock within the port register bound of 46.85 ps,
with the host data inputs' hold then repaired on their short paths), and the hold buffer on
the port ahead of the select's fan-out.

Top, stepping B
---------------

The three rounds (``excerpts/18_eco_summaries.txt``), data and clock pins over 100 ps at
SS on each round's extracted wires after its reroute:

==========  ===============================  ==============================  ==========  =========
round       start                            after its reroute               setup SS    hold FF
==========  ===============================  ==============================  ==========  =========
``vse_b1``  180 data, 4 clock; setup -7.6    75 data (205.3 ps), 4 clock      +4.8 ps     +4.2 ps
``vse_b2``  75 data, 4 clock                 15 data (131.5 ps), 4 clock      +3.9 ps     +5.0 ps
``vse_b``   15 data, 4 clock                 2 data (108.5 ps), 4 clock       +2.9 ps     +2.7 ps
                                             (127.5 ps)
==========  ===============================  ==============================  ==========  =========

Sign-off of ``vse_b`` (``excerpts/18_vse_b_signoff.txt``): **SIGNOFF OPEN**, 28 checks pass
and electrical is open on its pending row. Setup +2.9 ps at SS (``host_qry_valid`` into
``entry1[73]``: the stepping B rounds repaired the path that stepping A's sign-off failed),
hold +2.8 ps at FF under 10 ps; frozen, clocks (port registers within 33.1 ps of the mean at
SS), drc, lvs, routing, equiv and IR drop pass. Electrical: 6 pins over 100 ps at SS, 3 at TT
and 3 at FF. At SS they are the 4 clock buffer inputs of the frozen tree
(``partition_clock_pair_28923/A`` 127.5 ps, ``branch_clock_delay_418964/A`` 122.7 ps,
``clock_tap_buffer_north_3/A`` 119.5 ps, ``branch_clock_delay_398962/A`` 110.4 ps) and 2 data
pins (``place6329/A`` 108.5 ps, ``u_lane1/qbus_data[129]`` 101.4 ps). Run 17's t20, the same
three rounds on run 16's ``vse_a``, had left no data pin: the rounds' result depends on the
database they start from.

Own checks
----------

All pass (``excerpts/18_make_signoff.txt``):

- flat timing, all 18 partition edges at SS, TT and FF: stepping A worst setup +35.0 ps at SS
  (the top into lane 3), worst hold +7.5 ps at FF (the merge into the top); stepping B +37.8 ps
  and +5.3 ps on the same edges;
- SLVT 1.0%, 0.9%, 2.9%; B 1.0%, 1.1%, 3.0%; utilization 52.0% and 50.0%; channels at most
  9.36 um; IR shares 2.16% and 1.70% in both steppings;
- hold buffers 2.40%, 1.94%, 7.06%; B 2.48%, 2.26%, 7.36%;
- stepping B ECO size: 0.45%, 1.05% and 2.26% added or resized, 0.02%, 0.03% and 0.38% moved;
- scan shift of every chain on the final netlists of all six configurations; the four-state
  check of the RTL and the netlists (546 core and 23 register port cycles).

What was not run
----------------

- ``signoff run --release`` and ``make handoff`` on this run's databases.
- ``signoff run`` in a clone beside a copy of the lock; ``signoff lock`` in the working tree read
  LOCK PASS (0 of 3 locked files missing or changed).
