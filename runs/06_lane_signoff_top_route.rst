Run 06: partitions signed off, top clock gates balanced, top's first route
==========================================================================

Runs: every stage from synthesis on a new machine, ``build/`` empty at the start: ``make
final-vse_lane final-vse_merge``, ``make views-vse_lane views-vse_merge``, ``make cts-vse`` and
the top's routing stage; ``signoff run signoff/NAME.toml --record`` on each partition; ``make
eco-b-vse_lane eco-b-vse_merge``; ``tests/scan/scan_shift.py LEVEL --netlist
build/LEVEL/6_final.v``; the targets of ``flow/targets.mk``. The lane's back end ran on eight
threads, the merge's on four and the top's on twelve.

Partition databases and stage stamps
------------------------------------

Several scripts changed after a partition's stage had run, only in branches for the top
(``if {$level eq "vse"}`` or ``$level ne "vse"``), in procedures that only the top calls, or in
the port-buffer step, which finds no bare port on the lane. In each such case the partition's
stage stamp was written again for the new content (``flow/scripts/stamp.sh``) instead of running
the stage again. That this keeps the results was checked where it could be: the lane's clock
tree stage, run again on the changed ``cts.tcl``, wrote a database with the same SHA-256 as
before, and the merge's routing stage, run twice on the same inputs, gave the same figures to the
tenth of a picosecond. The stages are deterministic at a fixed thread count.

The merge's second routing run (after the port-buffer fix) shared its log file for a few
seconds with a routing run started by mistake and stopped; its log is partly overwritten, and its
database, netlist and GDS come from the first run alone.

Changes in this run
-------------------

- Setup repair keeps buffers (``-skip_buffer_removal``), each ``scan_out`` gets a buffer of its
  own after stitching, and any port still bare at routing gets one
  (``flow/scripts/port_buffers.tcl``). The rule is the one sign-off applies: an input drives
  buffers only, an output is driven by a buffer. Added after repair, the merge's four buffers cost
  34 ps of setup; added before the first global route, none.
- The top's M8 straps lie over every second partition supply pair, each net every 5.76 um, which
  doubles the landing pads on each partition (lane 598 per net, merge 228 and 285). The
  partitions' ``[power]`` sources were generated again from the new grid.
- Sign-off reads the SRAMs' Liberty views without the kit's placeholder power
  (``make macro-libs``): the specification's power of each memory (``power.macro_mw``) was
  being added on top of it (21.8 mW in the lane's three SRAMs against 7 mW).
- The top's M5-to-M8 stacks have at most two rows of cuts. Their M6 pads are now at most 0.134 um
  tall (own probe on the top's ``3_pdn.odb``), within M6's 640 nm limit (M6.W.2), where the
  dry run of run 05 found 187 markers.
- The top's channel strip is 17.28 um tall. At placement the strip no longer overflows; the
  placement estimate's 554 to 621 of overflow sit at the corner between the query-bus driver,
  lane 1 and the merge (x 80 to 100 um, y 130 to 160 um). Keeping cells out of the channels
  between the lanes was tried three ways on a copy and dropped: soft and hard blockages made
  global placement diverge (GPL-0307), blockages set after global placement failed the row check
  on the channels' taps, and moving the channel cells out gave 621 overflow for 554.
- The top's clock gates are balanced after the tree (``flow/scripts/cts.tcl``, clock gates at
  the top). The tree builder puts the 113 gates on a tree of their own and balances their clock
  pins against the registers, so the gate and the tree below it come on top: the slices' gated
  registers stood 60 to 150 ps after the slices' other registers, and hold was -63.2 ps at SS
  inside the slices. Each gate whose registers come more than 20 ps after the clock's register
  mean now moves up its branch, never past the point where they would come early.

Scratch trials of the top's clock tree stage on the same placed database, at SS on the placement
estimate (``/var/cache`` copies, not committed):

====================================================  ==========  ==========  ==========
trial                                                 setup SS    hold FF     hold SS
====================================================  ==========  ==========  ==========
stock tree (commit a1d94eb)                           -85.4 ps    -22.0 ps    -63.2 ps
``-balance_levels``                                   -85.4 ps    -22.0 ps    -63.2 ps
``-macro_clustering_size 8 -max_diameter 40``         -182.0 ps   -40.4 ps    -74.0 ps
gates moved against the free registers' mean          -77.4 ps    -42.4 ps    -82.3 ps
gates moved to the nearest arrival, tree legalized    -269.4 ps   -14.4 ps    +7.9 ps
gates moved, never early, tree legalized (committed)  -117.4 ps   -14.4 ps    +17.1 ps
====================================================  ==========  ==========  ==========

With the nearest arrival, some gates came early and hold repair put three delay cells on the
shared read path of a slice FIFO (setup -269.4 ps). The committed rule leaves the setup misses on
the memory and host input ports (below).

Partitions
----------

==================================  ====================  ====================
figure                              vse_lane              vse_merge
==================================  ====================  ====================
sign-off verdict                    **PASS**, 27 checks   **PASS**, 26 checks
setup SS / TT / FF (func)           +6.9 / +90.1 /        +7.8 / +86.5 /
                                    +138.5 ps             +125.6 ps
hold SS / TT / FF (func)            +22.4 / +12.6 /       +29.2 / +15.9 /
                                    +4.1 ps               +6.3 ps
setup SS (shift)                    +2.726 ns             +2.727 ns
clock latency / skew / port skew    338 / 51 / 20 ps      249 / 27 / 13 ps
clock slew                          20.3 ps               25.8 ps
placed cells / cell area            34,611 / 5,022.1 um2  19,113 / 2,868.2 um2
utilization (placed, with macros)   72.6%                 62.2%
SLVT share (own script)             0.9%                  0.9%
hold buffers (own script)           2.52%                 2.00%
utilization at floorplan (own)      52.0%                 50.0%
power (workload)                    18.6 mW               4.0 mW
static IR drop VDD / VSS            0.81% / 0.80%         0.37% / 0.28%
DRC (deck on 36 windows)            0                     0
detailed route                      0 violations, 27 min  0 violations
scan shift of the final netlist     pass, 5,575 flops     pass, 3,397 flops
==================================  ====================  ====================

The lane's clock tree stage gave setup +4.5 ps and hold +8.0 ps; its global route -41.0 ps before
repair and -1.2 ps after it. The merge's: +4.5 / +8.2 ps, and -41.4 / +3.9 ps.

Stepping B trial ECO
--------------------

``make eco-b-vse_lane`` repairs the lane's final database at stepping B's figures (hold
uncertainty 10 ps, data transition 100 ps) with the clock tree frozen:

- start, extracted: setup +4.5 ps, hold at FF -0.9 ps (3 endpoints), 215 data pins over 100 ps
  (worst 39.7 ps over), 5 clock pins over it (worst 4.5 ps over; the tree is frozen);
- after repair and routing, extracted: setup +4.8 ps, hold at FF +0.7 ps, 6 data pins over 100 ps
  (worst 1.0 ps over);
- size (``make target-eco-size``): 52 cells added (3 hold buffers) and 1 resized, 0.15% against
  4%; 1 moved, 0.00% against 5%. PASS.
- ``make eco-b-vse_merge``: start setup +8.0 ps, hold at FF +1.3 ps, 50 data pins over 100 ps
  (worst 12.8 ps over); after routing, extracted, setup +6.9 ps, hold at FF +1.4 ps, 2 data pins
  over 100 ps (worst 3.4 ps over), 0 route violations; 21 added and 5 resized (0.14%), 0 moved.
- Miss: the ECO's detailed route ended with 497 violations, metal spacing on clock and entry
  clock nets next to supply rails that the ECO did not touch, after three runs that each met
  DRT-1231 on another pin. The ECO database is not clean and is not signed off.

Decision for stepping A's margins, from this trial: the data slew margin of 35% (97.5 ps against
150 ps) left 215 data pins over B's 100 ps, so the next pass repairs slew at a margin of 40%
(90 ps), and keeps 5 ps of hold margin at routing (0 ps now), since the final hold at FF of
+4.1 ps became -0.9 ps under B's 5 ps more of uncertainty. Neither is applied yet: applying them
runs every level again from its clock tree.

Top
---

Placement (commit a1d94eb code path, views of the routed partitions): 18,877 cells, 3,498.8 um2,
17.8% of the free area, SLVT 0.4%; setup at SS with ideal clocks -50.8 ps, all of it on
``scan_en`` paths (the worst other path +16.8 ps). Channels: 8.37 um between the lanes, 9.36 um
under the merge (own script).

Clock tree stage (commit fe304a7 code path; the merge's views of its first routing, before the
port-buffer netlist fix, which changed the merge's Liberty views but not its abstract):

- setup -119.3 ps at SS (total -5,097.6 ps), hold -0.2 ps at FF, +11.9 ps at SS, on the placement
  estimate. The setup misses are on input ports: the memory channels' ready and beat inputs into
  the slices (-68 to -118 ps, each behind one or two hold delay cells) and ``host_qry`` into the
  loader (-48 ps).
- register arrival at SS: 108 ps (the ``reg_clk`` port's registers), 510 to 685 ps on ``clk``,
  mean 595.5 ps; partitions balanced on flat arrival within -30.6 to +3.7 ps of the top's mean.
- 1,004 clock buffers and 3,544 hold buffers, 8.23% of the cell area: over the 8% target.
- clock gates: 25, 13 and 5 gates moved up in three rounds; the latest gate's registers stay
  87.7 ps after the mean.

Routing stage (commit 67bbca7 code path, run by hand on the clock tree database above, since the
stamps of the top's placement then named the merge's earlier views):

- the first global route left 7,283 of overflow (M6 3,704, M4 1,992, M2 1,530): 3,155 in the
  channel strip at the lanes' memory pins, 2,854 over the lanes' south ends, 546 in the channel
  under the merge and 629 north of the lanes. The strip's overflow comes with the slices' hold
  delay cells.
- on that global route, setup -291.2 ps and hold -180.1 ps at FF, -299.0 ps at SS; on the
  placement estimate -136.7 ps, -1.3 ps and +11.4 ps. The gap is the clock nets' detours on the
  congested global route.
- repair at global route was dropped for the top: neither ``repair_design`` nor ``repair_timing``
  finished a pass in 12 minutes.
- detailed routing: 44,265 violations after the first pass, 19,335 after the second and 19,458
  after the third (12 threads, about 6 minutes a pass). It had not ended when this record was
  written, so the top has no routed database, GDS, sign-off run, flat timing, scan simulation of
  its final netlist or stepping B ECO in this run.

Open for the next pass
----------------------

- The top's congestion: the strip at the lanes' memory pins still overflows once the hold delay
  cells of the slices are in. The slices' input-port hold comes from their gated registers'
  lateness; a tree that clocks the slices' gates early enough, or delay cells placed against the
  pins, is the next step. The clock nets need their non-default rules back once the route is
  clean.
- The top's input-port setup, and its register spread, which sign-off's clocks check will judge.
- The stepping A margins decided above, applied to every level.
- The lane's stepping B ECO route, and the ECO of the top.
