Stepping B ECO of lindau-vse
============================

Stepping B is the same engine as stepping A, with two figures changed by the next stepping's
reliability review: hold uncertainty goes from 5 to 10 ps, and the transition limit on data nets
from 150 to 100 ps. The clock transition limit stays at 100 ps. Every other target is
stepping A's, and setup must stay closed in every mode.

Stepping B is made by a script on each level's routed stepping A database. RTL, outline, pins,
macros, power grid and clock tree are frozen. Per level, at most 4% of the instances may be
added or resized and at most 5% moved. Stepping B changes no RTL and no test, so there is no
patch under ``eco/``, and the synthesized netlist of stepping A stays the reference for
equivalence.

What stepping B changes
-----------------------

==========================  ===========  ===========  ==========================================
figure                      stepping A   stepping B   where it is set
==========================  ===========  ===========  ==========================================
hold uncertainty            5 ps         10 ps        ``flow/constraints/<level>.sdc``, on both
                                                      clocks at the top
data transition limit       150 ps       100 ps       the same SDCs, ``set_max_transition``
clock transition limit      100 ps       100 ps       unchanged, ``-clock_path``
==========================  ===========  ===========  ==========================================

Each SDC takes the stepping from the ``STEPPING`` variable, ``A`` unless set. The flow and the
sign-off configurations of stepping B set it to ``B``.

Because the clock tree is frozen in B, stepping A is built with margins for B (specification,
section Stepping B and the margins that stepping A carries). Stepping A repairs data slew to 90 ps and hold with 10 ps of
margin at its clock tree stage, and clocks each SRAM early enough for 10 ps of hold uncertainty.
Stepping B then repairs what its figures still find, and that is small.

How the ECO works
-----------------

``make eco-b-<level>`` runs ``flow/scripts/eco.tcl`` with ``STEPPING=B`` (``flow/eco.mk``). It
starts from the level's stepping A database: ``build/vse_lane`` and ``build/vse_merge`` for the
partitions, and ``build/vse_a`` for the top, whose stepping A database is its own closure ECO.
It writes ``build/<level>_b`` with a final database, netlist, DEF, SPEF, GDS and
``reports/eco_summary.rpt``, and then runs the size check. The top's B ECO reads the partitions'
stepping B GDS and their stepping B timing views (``make views-b``, one corner a session, as for
A). The partitions' abstracts stay stepping A's, since their outlines and pins are frozen.

The script, in order:

1. It loads the SS and FF Liberty in one session, the routed database and its extracted SPEF,
   and the SDC with ``STEPPING=B``. The SPEF is read again after the SDC, because the port
   budgets take the registers' clock arrival and a load set after that query does not reach the
   reduced nets. Setup from ``scan_en`` is left out of the session (a false path for setup
   only), since sign-off holds ``scan_en`` by case analysis in both modes; the flow's SDC
   leaves it free, and its paths had set the worst slack that the setup margin is compared
   with (run 15).
2. It writes the starting figures: setup at SS, hold at FF and SS, and the slew violations,
   counted apart on data and clock nets.
3. It removes the fill and starts an incremental global route. Nets that repair changes are
   estimated from placement, and every other net keeps its extracted parasitics.
4. It repairs data slew with a 10% margin, to 90 ps. ``repair_design`` judges a net by its
   placement estimate, so a routed net that detoured stays over: each data net over 90 ps on
   the extracted wires then gets its driver one size up in its family and Vt, or, when a
   partition pin or a port drives it, a BUFx4 at that pin (run 14). A wire-dominated net, whose
   slew at a load is more than twice its driver's with the load over 10 um away, gets a BUFx6f
   halfway to its worst load instead, which takes the loads beyond halfway (run 15). A net on
   which ``repair_design`` stops with RSZ-0074 (no tree from its incremental global route) is
   set dont_touch for that repair and the repair runs again, at most five times; after a sixth
   stop the rest of that repair is left undone. The same guarded repair runs again after hold
   repair, and the summary lists the nets under ``slew repair:``. In the top's stepping B rounds
   (``ECO_EXTRACTED_SLEW_FIRST=1``, since run 17) this repair runs before the guarded
   ``repair_design``: run 16's second B round had let ``repair_design`` mend the net of
   ``wire16293/A`` (234.9 ps on the first round's extracted wires) on the placement estimate,
   the extracted repair then read the estimate and passed it, and routed it read 217.9 ps. In
   those rounds, and in the top's second closure round, a driver is sized up one step at a
   time on its net's extracted wires, which a resized cell keeps in the session, until its
   worst load reads within the bound; a size whose own input reads over the bound, or the
   end of the family, stops the steps, and the driver then goes back to its first size and
   the net gets the BUFx6f halfway to its worst load (commit ae38572). On run 20's second
   closure round one step, INVx3 to INVx4, left ``access_wdata[4]`` at 154.8 ps at sign-off;
   timed in a session of its own on that round's start database (``build/vse_a1``), INVx4 to
   INVx11 read 156.6 to 136.9 ps at its load against the 135 ps bound, and INVx11's input
   148.2 ps. In
   those rounds a net whose only load is an output port also gets a BUFx6f halfway between its
   driver and the port (in run 16's ``vse_b`` sign-off ``scan_out[3]``, ``[5]`` and ``[7]`` read
   107.8 to 126.9 ps). Elsewhere such nets are not repaired on the extracted wires, since the
   repair takes its loads from cell pins: stepping A's closure ECO leaves ``scan_out[5]`` at
   137.3 ps (under 150 ps, run 16), and a partition's output ports drive the top's wires, whose
   load the SDC only sets (``vse_merge_b`` in run 16: ``res_id[20]`` at 92.7 ps, under the 100 ps
   limit and over the repair's 90 ps bound). This is a listed weakness.
5. At the top it gives the partitions' clock pins 20 ps more hold uncertainty in this session,
   since flat timing reads hold at the partition edges worse than the top's view of them
   (runs 09 and 10), and the registers that a partition output reaches through logic 5 ps more
   (run 14: the merge into the relay register). Those pins keep the SDC's 28 ps of setup
   uncertainty: a pin's uncertainty replaces the clock's for both checks, and set for hold alone
   it had left them with none (run 15). The SDC is not changed.
6. Where setup is under 20 ps at SS, it resizes and swaps Vt only. Stepping B adds no setup
   buffers (``ECO_SETUP_BUFFERING=0``).
7. It repairs hold with 5 ps of margin, with at most 4% of the instances as hold buffers. It
   then repairs slew again, since a small hold buffer can drive a whole fan-out, and hold once
   more. On each setup path under 60 ps at SS, a hold buffer whose own hold slack allows it is
   swapped for a faster delay cell (BUFx2, HB1xp67 to HB3xp67), keeping 10 ps over the hold
   margin; each hold endpoint that repair left under the margin (RSZ-0064) and that has 65 ps
   of setup to spare gets up to three HB1xp67 ahead of its pin (run 14).
8. It legalizes only the added and resized cells, with every other placed cell locked.
9. It counts added, resized, moved and removed cells, removes the wires of every net whose pins
   or cells changed, ends the incremental global route and routes in detail. The clock nets'
   non-default rules are taken off for the route and put back after it, and a net that stops
   the router with no access point (DRT-1231) is routed again, up to three times.
10. It inserts fill, checks placement, antennas and the grid, writes the database, netlist, DEF
    and GDS, extracts the SPEF and writes the final figures.

At the top the script runs four times for stepping B (``build/vse_b1``, ``build/vse_b2``,
``build/vse_b3``, then ``build/vse_b``; three rounds from run 17 to run 20, four since commit
ae38572): each round after the first works on the previous round's routed and extracted
database and repairs what that round's reroute left. On run 14c's closure ECO database one
round left 64 data pins over 100 ps after its reroute, where its estimate had left 3; in run 16
two rounds left 68 and then 20, in run 20 three rounds left 50, 6 and then 1, and in run 21
four rounds left 57, 24, 0 and 0. The size limits hold for all rounds together, against the
stepping A database.

Stepping A's closure ECO of the top uses the same script with ``STEPPING=A``, also in two
rounds (``build/vse_a1``, then ``build/vse_a``): the first edits the clock tree as below and
repairs the data paths on the estimate, the second balances early port register leaves again
and repairs the data paths on the first round's extracted wires (runs 15 and 19). Only that use
buffers setup, repairs clock net slew, launches registers early (the register port's address
registers and the loader's read pointer), balances the clock trunk again on the extracted wires
and balances the port registers' clocks. The last four change the clock tree, which B freezes.

Size against the limits
-----------------------

``make eco-b-<level>`` ends with ``tests/targets/eco_size.tcl`` (``make target-eco-size``), which
compares the ECO database with the stepping A database by instance name. It counts every
instance but taps and fill, since the ECO removes the fill and inserts it again. A new name is
added, a changed master is resized and a changed place or orientation is moved. A resized cell
that also moved counts in both. The check fails above 4% added or resized, above 5% moved, or
when a database is missing.

Run 16, the release run (``runs/16_release_1_0.rst``):

===========  ===============  ============================  ==============  ======================
level        start cells      added + resized               moved           sign-off
===========  ===============  ============================  ==============  ======================
vse_lane     35,304           139 + 20, 0.45%               6, 0.02%        ``vse_lane_b`` PASS
vse_merge    19,913           153 + 57, 1.05%               5, 0.03%        ``vse_merge_b`` PASS
vse          27,181           528 + 87, 2.26%               29, 0.11%       ``vse_b`` OPEN
===========  ===============  ============================  ==============  ======================

The top's figures count both B rounds against the stepping A database. The partitions start
with 73 (lane) and 20 (merge) data pins over 100 ps, and end with none. The top starts with 152
data pins and 4 clock pins over 100 ps on the extracted wires. Its first round's estimate left
4 data pins, but routed and extracted 68 were over, since the round's repair buffers' nets came
back longer than placed; its second round, with halfway splits of the wire-dominated nets, left
20 data pins and the same 4 clock pins.

The margins in stepping A set these sizes:

=================================================  ============  ============  ==========
stepping B ECO, added and resized                  vse_lane      vse_merge     vse
=================================================  ============  ============  ==========
no ECO margins, A's slew at 97.5 ps (run 06)       0.15%         0.14%         -
ECO margins, A's slew at 97.5 ps (run 08)          1.69%         2.05%         -
ECO margins, A's margins (runs 09 and 12)          0.42%         0.96%         -
A's 90 ps on the placement estimate only (10a)     -             -             5.42%
A's 90 ps also on the global route (run 12)        -             -             2.07%
the same, two B rounds (runs 14 and 16)            -             -             2.54%, 2.26%
three B rounds, extracted repair first (17, t20)   -             -             2.29%
four B rounds, sized on extracted wires (21)       0.45%         1.05%         2.06%
=================================================  ============  ============  ==========

The trials of runs 06 and 07 passed on size, but left data pins up to 3.4 ps over 100 ps once
routed, so the ECO itself repairs with margins since run 08.

Sign-off configuration
----------------------

Each level has its own stepping B configuration beside stepping A's: ``signoff/vse_lane_b.toml``,
``signoff/vse_merge_b.toml`` and ``signoff/vse_b.toml`` (``make signoff-<level>_b``). Each
includes the same locked limits file and the same shared part as stepping A
(``<level>.limits.toml`` and ``<level>.common.toml``: port budgets, power sources, macros, scan,
crossings and coverage). Each names:

- ``[files]``: stepping A's synthesized netlist as the reference, and the ECO's database and GDS.
- ``[[mode]]``: ``func`` and ``shift`` with the level's SDC and ``vars = { STEPPING = "B" }``.
- At the top, ``[[macro]]`` entries with the partitions' stepping B GDS and timing views, and
  stepping A's abstracts.
- ``[frozen]``:

  =========  ==================================================================================
  key        value
  =========  ==================================================================================
  start      the stepping A database (``build/vse_lane/6_final.odb``,
             ``build/vse_merge/6_final.odb``, ``build/vse_a/6_final.odb``)
  keep       ``ports``, ``pins``, ``outline``, ``clock_tree``, ``logic``
  reason     the ECO may move 5% of the cells, so placement is not kept
  =========  ==================================================================================

A configuration cannot tighten a locked limit: a tighter ``max_slew_ns`` is refused, and a
tighter clock entry binds nothing, since the locked entry matches first (run 08). B's figures
therefore reach sign-off through the SDC alone. The ``slack`` and ``electrical`` checks judge
against the SDC's 10 ps and 100 ps, and the ``sdc`` check holds the B SDC only to stepping A's
figures.

Results of run 16:

- ``vse_lane_b`` SIGNOFF PASS, 28 checks, ``frozen`` among them (0 changes to ports, pins,
  outline, clock tree and logic). Setup +29.3 ps, hold +5.0 ps at FF under 10 ps, IR drop
  0.80%. Hold buffers 2.48% of cell area.
- ``vse_merge_b`` SIGNOFF PASS, 27 checks. Setup +16.5 ps, hold +4.2 ps. Hold buffers 2.26%.
- ``vse_b`` SIGNOFF OPEN, 28 checks passing, ``frozen`` (0 changes), ``drc``, ``lvs``,
  ``clocks``, ``ir`` (1.36%) and ``slack`` among them: setup +13.7 ps, hold +5.2 ps at FF
  under 10 ps. Open, in ``signoff/pending``: 24 pins over 100 ps at SS (20 data pins, worst
  217.9 ps; 4 clock buffer inputs of the frozen partition clock branch, worst 126.9 ps), 10
  at TT and 9 at FF.

Run 17's trial t20, the top's three B rounds of commit 5a46e88 on run 16's ``vse_a``
(``runs/17_clock_legs_b_rounds.rst``): the rounds left 85, 8 and then 0 data pins over 100 ps
at SS on their own extracted wires. Sign-off of that ``vse_b``: SIGNOFF OPEN, 28 checks
passing (setup +18.9 ps, hold +5.1 ps at FF under 10 ps; frozen, clocks, drc and lvs among
them). Electrical
read 4 pins over 100 ps at SS, 3 at TT and 2 at FF, all of them clock buffer inputs of the
frozen tree (worst 137.7 ps at ``partition_clock_pair_28923/A``), and no data pin. ECO size
2.29% added or resized and 0.38% moved over the three rounds; hold buffers 7.41% of cell area.

Run 21, ``make signoff`` of ae38572 (``runs/21_make_signoff_ae38572.rst``), with four B rounds
that size drivers on the extracted wires: the rounds left 57, 24, 0 and 0 data pins over
100 ps at SS on their own extracted wires, and every stepping B configuration is SIGNOFF PASS.
``vse_b`` passes 30 checks: setup +21.4 ps, hold +5.0 ps at FF under 10 ps, worst data pin
92.2 ps and worst clock pin 84.3 ps at SS, frozen with 0 changes, drc and lvs. ECO size 2.06%
added or resized and 0.38% moved over the four rounds; hold buffers 6.85% of cell area.
``vse_lane_b`` and ``vse_merge_b`` give run 20's figures (29 and 28 checks).

Each ECO netlist is shown equivalent to the frozen RTL by sign-off's ``equiv`` check, which
compares the B database's netlist with stepping A's synthesized netlist (``[files] synth``); it
passes on ``vse_lane_b``, ``vse_merge_b`` and ``vse_b`` in run 16.

Not checked
-----------

- The top's stepping B timing of the register port and the partitions' pins was judged in the
  ECO with both corners in one session; sign-off reads one corner at a time.
- Flat timing of stepping B, the scan shift simulation of the B netlists and the target scripts
  ran in run 16 (``make signoff``); the four-state check ran on the RTL and the synthesized
  netlists only, not on an ECO netlist.
- For the merge, the ECO summary counts violations left by its last detailed route that
  sign-off's ``routing`` check does not read (484 in run 16, 488 in run 12); the difference has not been looked
  into.
