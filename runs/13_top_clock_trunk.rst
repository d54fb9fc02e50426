Run 13: the top's shorts gone on the mended abstract, and a clock trunk built from the floorplan
=================================================================================================

Runs: the top rebuilt from its floorplan on the partition abstracts of 7368def, once with the
clock tree of run 12 (commit d396f17, through its closure ECO, sign-off of drc and lvs only) and
once with the scripted clock trunk (87504b1 and 8dcaed0, run 13a, closure ECO, whole sign-off,
stepping B ECO); trials of the trunk's balancing at the clock tree stage on the placement of
these runs; the trunk's naming mended (c6694b4) and the top run again from its clock tree stage
(run 13b). The partitions were not rerun: their floorplans hold the outlines that the lock now
freezes (75.438 x 131.760 um and 165.078 x 28.620 um), and ``2_floorplan.odb`` came out byte
for byte as in run 12.

Shorts and deck marker (class 1)
--------------------------------

Run 12 traced its six shorts and its V5.S marker to the lane's last free M6 track, which the
lane's abstract left open (7368def mends ``flow/scripts/views.tcl``). On the mended abstracts
the top of run 12's flow (clock tree unchanged) signs off both::

    FAIL  lvs          7 of 8 items passed, 662 s
            fail pending/*: nothing fails under the pending row vse:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 3767 s
            fail pending/*: nothing fails under the pending row vse:drc: remove the row
            note: 77183 markers lie in 17 rules that stock blocks break too, and are not judged

The two failures are the stale pending rows, which are removed. Run 13a's top, with the trunk,
also passes lvs (7 of 7).

The top's clock tree (class 2)
------------------------------

Cause. The top's own registers sit in two bands, the channel strip under the lanes (2,140
registers, most behind the slices' clock gates) and the north band around the merge (4,170), with
the lanes in between. The tree builder's H-tree put its branch points over the lanes;
legalized into the channels, its buffers stood far from their loads. In run 12's closure ECO
database 26 clock nets were routed longer than 100 um and 7 longer than 150 um, the longest a
single-load wire of 257.7 um (``net8934``, 253.6 ps of slew at sign-off). The same tree made the
capture clock of ``host_res_ready``'s receivers wire-heavy: at SS they were clocked 44 ps before
the reference register, at FF 71 ps after it (the reference's branch is cell-heavy), so the
input took a hold delay cell at FF that cost setup at SS (class 3, -39.6 ps in run 12). The
result drain's RTL therefore stays as it is.

Fix (``flow/scripts/cts_trunk.tcl``). The upper levels are built by script from the floorplan:
a BUFx12 root under the clock port, a branch buffer over each half of the north band, three
repeaters 45 um apart down the channel between lanes 1 and 2, a splitter in the strip and a
branch buffer under each half of the lanes, then ten taps, one under each lane in the strip and
one for each sixth of the die in the north band, each at its sinks' centre. The tree builder
builds only each tap's cluster, the clock gates' nets and ``reg_clk`` (``-clk_nets``). Delay
buffers then balance the taps within each band and the four branches against each other at SS.

Trials at the clock tree stage, placement estimate, on this run's placement (non-scan setup
leaves out the ``scan_en`` paths, which sign-off does not time):

=====  ====================================================  ============  ===========  =========
trial  balance                                               non-scan      hold         strip and
                                                             setup (ps)    buffers      north at FF
=====  ====================================================  ============  ===========  =========
run12  tree builder alone                                    -54.9 (103)   4.28%        -13.4 ps
t2     taps to the top's mean, direct registers only         -55.4 (320)   6.74%        +14.4 ps
t3     branches, then taps, to the latest, gated included    -18.9 (48)    6.91%        +7.0 ps
t5     as t3, the strip 15 ps ahead of the north at FF       -84.1 (320)   6.69%        -9.6 ps
t7     taps within each band, then branches, at SS           -18.2 (50)    6.79%        +6.0 ps
=====  ====================================================  ============  ===========  =========

Setup counts in parentheses are violating endpoints. t7 went into the flow. Hold buffers rose
from 4.28% to 6.79% of cell area (target under 8%). The hold demand itself fell: before hold
repair, the memory channels' inputs needed -32 and -35 ps at the median (run 12's tree: -49 and
-58 ps), but the repair now buffers each load of a header or beat bit, two buffers a bit against
1.2. A lead of the strip over the north band (t4, t5), meant to save those buffers, saved none
and cost setup; it was dropped.

Clock figures at the clock tree stage (placement estimate, ``reports/cts_tree.rpt``): register
clock pin slew at most 66.7 ps at SS and 50.7 ps at FF; mean register arrival 600.9 ps at SS
(run 12: 590.6 ps). Routed, before the closure ECO (``6_final.odb``): no single-load clock net
over 45.5 um (257.7 um in run 12), 9 clock nets over 100 um (26), 6 over 150 um (7), all of them
trunk and partition branch nets with two or three loads, 24,931 um of clock wire (27,936 um).
``runs/pictures/vse_clock_nets_run13.png`` shows run 13's routed clock nets,
``runs/pictures/vse_clock_nets_run12.png`` run 12's.

Run 13a: the trunk's nets and buffers shared their names
--------------------------------------------------------

The trunk gave each buffer the name of its output net. The netlist and the SPEF then hold a net
and an instance of one name, and sign-off read the eight trunk nets without parasitics::

    FAIL  parasitics   0 of 3 items passed, 193 s
            fail SS: 8 of 29429 loaded nets have no or partial parasitics (unrouted or open?):
            clock_north_west, clock_north_east, clock_channel_1, clock_channel_2, clock_channel_3 and 3 more
    ERROR gatesim      12 of 13 items passed, 479 s
            error final/build: yosys exited with 1: ... ERROR: Cannot add cell `\clock_channel_1'
            because a signal with the same name was already created

The flow's own extraction was read the same way, so the routed strip appeared 115 ps before the
north band at SS (482.8 against 597.8 ps), where the estimate had it 7 ps after; the closure ECO
balanced port registers on those figures (77 buffers), and sign-off's clock checks failed on
them (1,216 port registers over at SS, worst 84.3 ps). rtl, structure, equiv, power and ir could
not build the netlist. Run 13a's timing and clock figures are therefore not results. What stands:
lvs 7 of 7, routing, placement, grid, corners, sdc, bench, coverage and mutants pass. c6694b4
names each trunk buffer after its net with a suffix.

Run 13b
-------

With the names mended, the top was rebuilt from its clock tree stage (flow of c6694b4, the
clock tree stage's figures unchanged) through its closure ECO, and signed off whole
(``runs/excerpts/13b_vse_signoff.txt``)::

    SIGNOFF FAIL vse (not signed off): 26 passed; failed: electrical; open: slack, clocks

electrical fails only on its stale pending row (0 pins over the limits), which is removed.

====================================  ======================  ======================
figure (sign-off, extracted)          run 12                  run 13b
====================================  ======================  ======================
checks passing                        24                      26 (electrical clean)
setup at SS                           -39.6 ps, 18 endpoints  -7.8 ps, 1 endpoint
hold at FF                            +2.2 ps                 -3.8 ps, 5 endpoints
output hold at FF                     pass                    -1.3 ps, 1 of 247
port registers over 46.85 ps, SS      9 (worst 47.1 ps)       254 (worst 69.7 ps)
port registers over, TT               -                       64 (worst 54.7 ps)
register clock pins over 60 ps, TT    14 (worst 85.4 ps)      4 (worst 76.2 ps)
pins over 150 ps, SS                  3 (253.6 ps)            0
drc markers, lvs shorts               1, 6                    0, 0
ir drop                               1.36%                   pass
====================================  ======================  ======================

``host_res_ready`` no longer limits setup; the worst path is the loader's read pointer into the
query bus driver. The closure ECO started from 281 port registers over 46.9 ps at SS (the strip's
ungated registers up to 150 ps early, since the trunk's balance counts gated registers into each
tap's mean) and added 65 buffers to the early leaves, which by its estimate left none over; after
its reroute sign-off reads 254 over, the strip's vreq FIFO output registers about 70 ps early.
The next step is at the clock tree stage: balance the strip's ungated registers against the
gated ones under the same tap, rather than in the ECO. The ECO's own figures after routing were
setup -90.7 ps (the ``scan_en`` tree, which sign-off does not time), hold -9.3 ps at FF, 491 hold
buffers added (``runs/excerpts/13b_vse_a_eco_summary.txt``).

Stepping B at the top
---------------------

The B ECO ran on run 13a's closure ECO database but was not signed off, since that database
carries the naming fault. Trials to keep the ECO's reroute off the clock tree, on run 12's
databases:

- Measured first: run 12's B ECO changed the wiring of 3 of 1,199 clock nets, by 0.4 um in all.
  The port register offsets moved by -4.2 to +6.6 ps all the same, because new and rerouted data
  wires ran beside unchanged clock wires (``net8934`` gained 9.4 fF, ``net8921`` 5.7 fF), so the
  loader's and the result drain's leaves came about 6 ps later. This explains B's 72 port
  registers over the limit better than a moved clock wire.
- Rerouted nets over 25 um routed at double spacing: 14,372 router violations at 90% of the
  first pass (run 12: 5,759 at the pass's end); stopped.
- Clock nets held as special wires in the ECO's session: the router stayed at 416 violations
  from its third pass on, then OpenROAD crashed writing access points (``dbITerm::setAccessPoint``).

Neither went into the flow. Slew repair in rounds on the extracted figures after the reroute,
and slew judged at TT as well, are written but were not run to the end, so they are not in the
flow either.

Other changes
-------------

- Closure ECO: the port clock balance skips the scan ports as listed. ``lsearch -glob`` had its
  list and pattern swapped, so ``scan_en``'s fan-out made every scan register a port register
  (6,302 against sign-off's 1,554 and 83 on run 12's top). Run 13a balanced 336 registers on
  ``clk``, as intended.
- The floorplan scripts of the partitions hold the frozen outlines instead of sizing from the
  synthesized area; the lock's new ``die_area_um2`` goals are 9,940, 4,725 and 66,340 um2
  (lane 9,939.7, merge 4,724.5, top 64,347.8 um2).
- ``make signoff`` (``flow/release.mk``) and ``make handoff`` (``flow/handoff.mk``) are in place;
  the first has not run as a whole yet. ``make handoff`` on run 12's databases wrote all six
  folders, and every check passed (every sampled arc within 0.00 ps of sta on the hand-off
  netlist and SPEF, without derates).

What was not run
----------------

Flat timing, the target scripts and scan shift on run 13's databases; the stepping B ECO on
run 13b's database and the sign-off of ``vse_b``; the partitions' sign-offs (unchanged since run
12); ``make signoff`` as a whole. The trunk's non-default rule is set at the clock tree stage but
taken off again with every other rule by the route stage, so the trunk routed at the default
width; that is still to be settled.
