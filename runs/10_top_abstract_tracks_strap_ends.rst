Run 10: the top routes clean on one-track M6 obstructions, straps kept off the partitions' pins, and the top's stepping B ECO
=============================================================================================================================

Runs: on run 09's databases, flat timing at SS, TT and FF (``make flat-timing-<corner>``),
``target-hold-buffers-vse``, ``target-slvt-vse`` and ``target-ir-share``; then the partitions'
abstracts written again, the top from its power grid through its route, final stage and closure
ECO (``make eco-a-vse``, twice, see below), its stepping A sign-off, the partitions' stepping B
timing views (``make views-b``), the top's stepping B ECO (``make eco-b-vse``) and its stepping
B sign-off. The partitions' databases are run 09's and were not rebuilt. The top's back end ran
on eight threads; sign-off and the other runs on the remaining cores beside it.

On run 09's databases
---------------------

Flat timing of the hierarchy (both netlists, each level's sign-off parasitics by instance), worst
slack in ps of each partition edge that fails (all other edges pass):

==================  ==============  ==============  ==============
edge, hold          SS              TT              FF
==================  ==============  ==============  ==============
top -> u_lane0      +6.6            -4.6            -12.1
top -> u_lane1      +11.6           -2.7            -11.4
top -> u_lane2      +13.7           -8.7            -21.1
top -> u_lane3      +22.7           +4.4            -6.1
==================  ==============  ==============  ==============

Setup passes on every edge at every corner (worst +87.0 ps at SS, top into lane 1). The worst
path is a slice register of the top into lane 2 (``lane_vbeat_data[3]``): flat timing reads
-21.1 ps of hold at FF where the top's own sign-off on the lane's timing view read -8.4 ps. The
view holds neither the derates inside the lane nor the spread of its input registers' clocks.
The top's ECO therefore repairs hold with 20 ps more hold uncertainty on the partitions' clock
pins, in its own session (``ECO_PARTITION_HOLD_MARGIN``); the SDC is unchanged.

Targets on ``build/vse_a`` of run 09: hold buffers 4.60% of cell area (1,934 cells, under 8%),
SLVT 3.1%, IR shares PASS (lane and top 2.16%, merge and top 1.70%, under 3%).

Partition abstracts: M6 obstructions one track wide
---------------------------------------------------

The top's sign-off counted 180 M6 spacing violations between top wires on the reserved M6
tracks over the partitions and the abstracts' obstructions. The technology reads obstructions at
their drawn width (``USEMINSPACING OBS OFF``), and M6 wider than 33 nm wants 72 nm of spacing
(its ``SPACINGTABLE``). The abstract drew one 96 nm band over the two used tracks of every three,
so every top wire on a reserved track, 32 nm from such a band, broke the rule, and the router
fought it to the end. ``flow/scripts/views.tcl`` now draws each used track as a rectangle 32 nm
tall (1,280 on the lane's M6), so a wire on a reserved track has its minimum spacing. The
partitions' databases and timing views are unchanged.

The top's M5 straps stop short of the partitions
------------------------------------------------

The lanes' memory channel pins stand on M5 along their south edges every 96 nm, some between a
VDD and a VSS strap of the top, and pdngen ended each strap 96 nm below the edge. The route into
such a pin ran down M5 beside a 120 nm strap: 39 shorts and 58 spacing violations on M5, the
deck's M5.AUX.3 and M5.S.2 markers and 53 supply-to-signal shorts in run 09. ``flow/pdn/vse.tcl``
now cuts each strap that ends at a partition's edge back by 1.0 um, with the vias and pads on
the cut stretch: 146 straps, 546 vias and pads.

The top
-------

Placement (+7.1 ps, ideal clocks) and the clock tree stage (setup -57.0 ps estimated, hold
+2.4 ps at FF, 1,778 hold buffers, 4.28%) repeat run 09. Global routing after the tree overflows
101 times (160 in run 09); the route stage's repair takes setup from -191.1 ps on the global
route's wires to -57.6 ps, hold at FF +4.3 ps. Detailed routing ends with **0 violations after
pass 7** (424 after pass 10 in run 09).

Extracted, the routed top reads -215.8 ps of setup at SS (run 09: -144.8 ps): a path from the
register port's ``access_addr[4]`` register to the register file's word clock gates across the
die, whose launch register is clocked at 706 ps (the clock registers' mean is about 580 ps)
behind two clock nets of about 200 um each, one of them 145.8 ps of wire delay.

Closure ECO. The first attempt let setup repair remove buffers (to take two hold buffers of
74 ps together off the loader's ``host_qry_valid`` fan-out, where setup missed by 38 ps in run
09); its first removal stopped the incremental global route (GRT-0703, no segment at a pin),
and buffer removal stays off. The second (``build/vse_a/reports/eco_summary.rpt``):

=============================  ==================================================
start, extracted               setup -215.8 ps, hold at FF -55.8 ps (345 endpoints),
                               67 data pins and 22 clock pins over their slew limit
port register clocks           166 of 1,081 over 46.85 ps at SS; 33 early-leaf
                               buffers, then 93 over (estimated)
after repair, estimated        setup -22.2 ps, hold at FF +5.0 ps (partition clock
                               pins at 25 ps of hold uncertainty)
after routing, extracted       setup -58.0 ps, hold at FF -12.9 ps, 15 data pins and
                               1 clock pin over their slew limit
cells                          530 added (438 hold buffers), 141 resized, 18 moved
route                          1,373 nets rerouted; 147 violations from pass 4 to 16,
                               and 147 again after a clean-up round that took the
                               wires of the 115 nets they name
=============================  ==================================================

A partial sign-off of the first attempt's database (``--only routing,drc,lvs``, not a sign-off
run) passed routing (0 violations), left 3 deck markers (M6.S.2 2, V5.S 1 at the north edge of
lane 0, y 149.01 um) and 5 signal-to-signal shorts, and no supply short.

Run 10a: sign-off with straps cut whole
---------------------------------------

``signoff run signoff/vse.toml -j 8 --record`` on that closure ECO database (commit 2a5f690)
ended SIGNOFF FAIL, 22 checks passing. Routing passed (0 violations, 326 in run 09), so its
pending row failed for having nothing under it; drc had 3 markers (41), lvs 5 signal shorts
(60, no supply short now); electrical 16 slew pins at SS (57); clocks 12 of 1,554 port
registers over 46.85 ps at SS (187) and 21 clock pins over 60 ps at TT (5); slack -58.0 ps of
setup at SS (``access_addr[4]`` into the register file's clock gates, 64 endpoints) and -12.9
ps of hold at FF (``start_slot`` from the sequencer into the query bus driver, 8 endpoints).
The ir check failed: **11.5% of VDD drop** at (166.9, 188.5) um, in the strip north of the
merge. There the VDD M5 straps had lost their only stack to the VDD M8 strap (y 186.8 to 188.4
um), which lay on the cut stretch. ``flow/pdn/vse.tcl`` now keeps such a stack and cuts the
strap back to it (432 vias and pads removed, 546 before), and the top was run again from its
grid (run 10b below). On the routed database of 10b, before its ECO, a partial sign-off
(``--only ir``) read 1.36% (VDD) and 1.19% (VSS), as in run 09.

The top's stepping B ECO (trial, on 10a)
----------------------------------------

``make eco-b-vse`` on 10a's database, with the partitions' stepping B timing views written from
their B databases (``make views-b``, one corner a session), is a trial: its start is the
database whose grid was then mended, and it was not run again on 10b.

=============================  ==================================================
start, extracted               setup -58.0 ps, hold at FF -17.9 ps (16 endpoints),
                               **1,047 data pins over 100 ps**, 21 clock pins over
after repair, estimated        setup -19.8 ps, hold at FF +2.6 ps, 28 data pins over
after routing, extracted       setup -517.3 ps, hold at FF -11.6 ps, 602 data pins
                               over (worst 1,310 ps), 20 clock pins over
cells                          1,164 added (474 hold buffers), 210 resized, 61 moved
size (``target-eco-size``)     5.42% added or resized (limit 4%, FAIL), 0.24% moved
route                          2,445 nets rerouted, 0 violations
=============================  ==================================================

Its sign-off (``signoff run signoff/vse_b.toml -j 7 --record``) ended SIGNOFF FAIL with 24
checks passing (frozen among them) and ir (11.6%, the grid above), drc (1 marker), lvs (5
shorts), slack (setup -545.3 ps at SS, ``qbus_data[78]`` into lane 3; hold -11.6 ps), clocks
(278 port registers over at SS, 21 clock pins over 60 ps at TT) and electrical (622 pins over
100 ps at SS) failing. Wire length grew from 315,590 to 395,020 um: the rerouted long nets
(``qbus_data`` to the lanes, the merge's candidate inputs) came back far longer than their
placement estimate, and their slew with them.

Decision for R7 at the top: its route stage repairs data slew to 90 ps on the global route's
wires, but its closure ECO, on the extracted wires, repairs only to 135 ps (10% under 150 ps),
so stepping B meets a thousand pins between 100 and 150 ps. The closure ECO must repair data
slew to 90 ps too, so that the B ECO only resizes; that is not applied in this run. The partitions' B ECOs and sign-offs are unchanged
(run 09, both PASS).

Run 10b: the top again from its grid
------------------------------------

With the mended grid (commit c5770f0), placement and the clock tree stage repeat 10a; the route
stage's repair ends at -86.6 ps of setup on the global route's wires (-57.6 ps in 10a), and
detailed routing again ends with 0 violations. Its closure ECO
(``build/vse_a/reports/eco_summary.rpt``):

=============================  ==================================================
start, extracted               setup -198.1 ps, hold at FF -53.5 ps (479 endpoints),
                               80 data pins and 14 clock pins over their slew limit
port register clocks           284 of 1,081 over 46.85 ps at SS; 16 early-leaf
                               buffers, then 282 over (estimated)
after repair, estimated        setup -42.1 ps, hold at FF -10.0 ps (59 endpoints)
after routing, extracted       setup -66.9 ps, hold at FF -15.2 ps (333 endpoints),
                               48 data pins over their slew limit
cells                          601 added (523 hold buffers), 141 resized, 25 moved
route                          2,305 nets rerouted; **1,815 violations** from pass 4
                               to 16 (Short 1,071, end-of-line keep-out 517), most at
                               x 20 to 140 um, y 140 to 200 um, the loader's and the
                               register file's corner west of and under the merge;
                               one clean-up round over 1,265 nets left 1,815
=============================  ==================================================

The same placement and tree give a route whose extracted timing differs by tens of ps from
10a's, with more hold repair in the west corner, and there the ECO's route does not close.

``signoff run signoff/vse.toml -j 12 --record`` on 10b's closure ECO database ends **SIGNOFF
OPEN**, 24 checks passing, routing (0 rule violations by sign-off's own check, though the ECO's
router reported 1,815) and ir (1.36%) among them. Open, each in ``signoff/pending``:

- slack: setup -66.9 ps at SS (156 endpoints, ``access_addr[5]`` of the register port into the
  register file's clock gates), hold -8.4 ps at FF (60 endpoints, ``host_qry_data`` into the
  loader's buffer).
- clocks: 113 of 1,554 port registers over 46.85 ps at SS (worst 66.9 ps, the loader), 80 at
  TT; 21 register clock pins over 60 ps at TT (worst 103.1 ps).
- electrical: 48 pins over 150 ps at SS (worst 224.8 ps, in the loader), 28 at TT, 4 at FF.
- drc: 4 markers (M6.S.2 2, V5.S 2) at the north edges of lanes 0 and 2 (y 149.01 um); the
  M5 markers at the lanes' south edges are gone (41 in run 09).
- lvs: 5 signal-to-signal shorts; no supply short (53 in run 09).

The scan shift simulation of this closure ECO's netlist passes all 8 chains
(``tests/scan/scan_shift.py vse --netlist build/vse_a/6_final.v``). Not run on run 10's top:
flat timing, ``target-hold-buffers-vse``, ``target-slvt-vse``.

Open after this run
-------------------

- The top's closure ECO: its route in the west corner, the register file's clock-gate enables
  from the register port across the die (launch register 706 ps into the tree, behind two
  clock nets of about 200 um each), the loader's host inputs, and port register clock balance.
- Data slew to 90 ps in the top's closure ECO (R7), then its stepping B ECO again.
- Buffer removal in the ECO's setup repair stops the incremental global route (GRT-0703).

