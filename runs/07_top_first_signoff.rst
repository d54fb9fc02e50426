Run 07: the top routed, streamed and through sign-off
=====================================================

Runs: every stage from synthesis on a new machine with ``build/`` empty. ``make views-vse_lane
views-vse_merge`` on the flow of 999c911, then ``signoff run signoff/NAME.toml`` on both
partitions; ``make cts-vse`` three times on one top placement while the clock tree stage changed;
the top's routing stage (below); ``make final-vse``; ``signoff run signoff/vse.toml -j 12
--record``; ``make flat-timing-SS``, ``-TT`` and ``-FF``; ``make target-hold-buffers-vse`` and
``target-slvt-vse``; the stepping B ECO of both partitions on the changed ECO script, run by
hand with the commands of ``make eco-b-NAME`` on three threads. The partitions' back end ran on
eight (lane) and four (merge) threads, the top's on twelve.

Partitions
----------

Both partitions were rebuilt from synthesis and gave the figures of run 06 again:
``vse_lane`` SIGNOFF PASS (28 checks, ``record`` passing against ``runs/signoff.csv``) and
``vse_merge`` SIGNOFF PASS (27 checks). Their global route figures match run 06 to the tenth of
a picosecond (lane -41.0 ps before repair, -1.2 ps after; merge -41.4 and +3.9 ps).

Stage stamps
------------

The clock tree and routing scripts changed three times during this run, each time only in
branches for the top. Each time the partitions' stage stamps were written again for the new
content (``flow/scripts/stamp.sh``) instead of running their stages again, as in run 06. Once a
stamp was left stale for a quarter of an hour, and a make of the lane's ECO target then started
the lane's routing stage again. It was stopped in detailed routing, before it wrote a routed
database. It rewrote the lane's ``7_global_route.odb``, guide file and global route reports
from unchanged inputs, and the lane's routed and final databases are those that its sign-off
read.

Top clock tree
--------------

The first clock tree stage on this placement, with the scripts of 999c911, gave setup -237.8 ps
at SS and 4,696 hold buffers (10.61% of cell area). The worst path showed the cause:

::

    mem_l0_hdr_data[16] (in)                       16.6   1000.2
    hold15023/Y (HB4xp67_ASAP7_75t_R)             116.3   1116.5
    hold11316/Y (HB4xp67_ASAP7_75t_R)   400.0 ps  271.3   1387.7
    hold15024/Y (HB4xp67_ASAP7_75t_R)             299.8   1687.5
    g_lane[0].u_slice/lane_hdr_data[16]_reg/D             1691.7
    slack                                                 -237.8

Up to three delay cells sat on a slice data input, here with a 400 ps slew and 17 fF on the
middle one. The slices' regions (``flow/floorplan/vse.tcl``) hold the slice cells in the strip
under each lane, and every cell added later belongs to no region, so the legalizer puts it
outside all four regions. In a trial, buffers added beside the slices' clock gates stood up to
51 um from their gates, in the gaps between the lanes, and the 17 fF above points to such a
wire. The gated data registers also stood up to 84 ps after the clock's register mean, which is
what called for the delay.

Two changes went in (``flow/scripts/cts.tcl``):

- the regions are dropped at the start of the top's clock tree stage, once placement has used
  them;
- after the rounds that move late clock gates up their branch, a gate still more than 20 ps late
  is hung through a BUFx2 of its own, placed beside it, on the net up its branch whose arrival
  plus the buffer's delay comes nearest its target. One round only: in a trial a second and
  third round put load on the upper nets and moved other gates (register file gates from 57 to
  105 ps late).

================================  ==================  ==================
top clock tree stage, SS and FF   999c911 scripts     f508a7c
================================  ==================  ==================
setup at SS                       -237.8 ps           -63.5 ps
hold at FF / SS                   +7.7 / +13.9 ps     +5.7 / +6.0 ps
hold buffers                      4,696, 10.61%       3,543, 8.22%
clock buffers                     999                 1,010
register arrival at SS            110 / 616 / 705 ps  110 / 600 / 670 ps
latest gate's registers           87.1 ps late        56.7 ps late
================================  ==================  ==================

(1) on the ``scan_en`` tree, which only the flow times, and then -41.9 ps on the host inputs
into the loader. Register arrival is given as min / mean / max, and the 110 ps registers are on
``reg_clk``. Of the 3,543 hold buffers, 900 sit on scan inputs of the register file (scan hops
between registers behind different clock gates, whose registers' mean arrivals in the register
file differ by up to 65 ps), 771 on the slices' vector beat inputs, 712 on their header inputs
and 229 on scan inputs of the vector request FIFOs (own trace from each buffer to its sinks).

Top routing
-----------

The first global route after the clock tree left 1,711 of overflow (M6 1,246, M2 229, M4 208),
against 7,283 in run 06. It sits at x 80 to 140 um and y 80 to 190 um: the channel between lanes
0 and 1, the merge's south-west corner where the query bus leaves for the lanes, and the reserved
M6 tracks over lane 1. Setup on the global route was -326.0 ps and hold at FF -117.6 ps; the top
still skips repair at global route.

Detailed routing ran with the stage's limit of 25 passes first. It left 25,217 violations after
pass 0, 5,088 after pass 7, 4,109 after pass 10 and 3,125 after pass 12, where it was stopped at
pass 13: from the tenth pass on each pass took 10 to 15 minutes and removed about a tenth of the
violations. The stage's limit is now pass 10 (f347e32). The routed database of this run came from
the stage's detailed route alone, run by hand on the stage's global route database
(``7_global_route.odb``) with the same settings and ``-droute_end_iter 10``: its pass counts
matched the stopped run's exactly, and it ended at 4,109 violations (3,386 metal spacing, 503
shorts, 90% of them on M6, most at x 80 to 140 um).

Top sign-off
------------

``make final-vse`` gave the database, netlist, SPEF and GDS (26,448 placed cells, SLVT 2.7% by
``make target-slvt-vse``). Sign-off ran whole on it, in both modes, at SS, TT and FF, twice. The
first run failed 16 checks only on pending rows written before the top had a routed database;
with those rows removed and the others given this run's figures, the second run ends SIGNOFF
OPEN with 22 checks passed and 7 open (``excerpts/07_vse_signoff.txt``). Its figures are in
``runs/signoff.csv``; the workload power of the whole chip is 83.7 mW.

=================  ===============================================================================
check              result on the top (run 07)
=================  ===============================================================================
slack              setup -354.6 ps at SS (635 endpoints, in the register file's read select),
                   -11.9 ps at TT; hold -98.1 / -110.7 / -116.7 ps at SS / TT / FF (1,387
                   endpoints at FF), worst from the slices' beat registers into lane 1;
                   ``scan_out[0]`` -97.6 ps
electrical         815 pins over the 150 ps slew limit at SS (worst 912 ps on a placement buffer)
clocks             port registers up to 100 ps from the mean at SS (700 of 1,554 over 46.9 ps);
                   117 register clock pins over 60 ps of slew at TT (worst 212 ps)
routing            5,267 rule violations in the final layout
lvs                27 shorts, among them VDD to VSS
ir                 VDD 3.23%, VSS 2.58% against the top's 2.0%; with the lane's own drop 4.05%,
                   over 3% (``make target-ir-share``)
drc                85 markers of 10 rules in the deck's windows; those that the run names lie at
                   the congested corner (x 69 to 139 um, y 145 to 185 um), but one
pass               lock, size, design, bench, coverage, mutants, equiv, structure, crossings,
                   macros, gatesim, rtl, power, exceptions, constrained, sdc, grid, placement,
                   parasitics, corners, levels, goals
=================  ===============================================================================

Flat timing of the whole hierarchy (``make flat-timing-CORNER``, both partitions' and the top's
sign-off netlists and parasitics) gives the cause of the boundary misses: hold fails from the top
into lanes 0 and 1 (-94.5 and -123.0 ps at SS, -96.5 and -131.6 ps at FF) while setup fails from
the top into lanes 2 and 3 (-132.0 and -165.8 ps at SS). The routed clock branch of lanes 0 and 1
came late. On the final database and SPEF at SS, the clock pins of lanes 0 and 1 see 481.2 and
472.0 ps, against 297.1 and 260.7 ps on the clock tree stage's estimate, while lanes 2 and 3 see
296.2 and 292.8 ps (290.8 ps estimated) and the merge 368.6 ps (362.5 ps). The net from the pair
buffer of lanes 0 and 1 to their clock pins (``clk_partitions_pair_18746``) has an M7 wire that
runs 40 um south over lane 1 (own scan of the final DEF for long M7 wires there, which found 14
nets): the router took it round the congested corner, since the top's clock nets route without
their non-default rules. The final picture (``pictures/vse_final.png``, since replaced by later runs' pictures) shows the top's M6 and
M7 wires spread over lane 1 from that corner.

The scan shift simulation of the top's final netlist with both partitions' final netlists
(``tests/scan/scan_shift.py vse --netlist build/vse/6_final.v``) flushes all 8 chains: 5,575
flops on each of the four chains through a lane, 3,397 on the chain through the merge, 3,082
and 3,083 on the top's own chains on ``clk`` and 137 on ``reg_clk``.

Stepping B ECO
--------------

The lane's ECO route left 497 violations in run 06. Read back from the database, the tree's vias
at clock pins are judged by the non-default rule's double spacing, though the first route drew
them at the normal one, so every such via near a rail became a marker and the router tore up the
frozen tree around each change. The ECO now takes the rules off for its route and puts them back
after (c506fc3). The geometry of all 795 clock nets is unchanged, and the 66 nets with a rule
differ only in the TAPER flags of their vias (own comparison of the DEFs before and after).

==================================  ==================  ==================
lane stepping B ECO                 run 06              run 07
==================================  ==================  ==================
route violations left               497                 0
added and resized                   52 + 1, 0.15%       52 + 1, 0.15%
moved                               1, 0.00%            1, 0.00%
hold at FF, 10 ps uncertainty       +0.7 ps             +1.1 ps
setup at SS                         +4.8 ps             +4.7 ps
data pins over 100 ps               6 (1.0 ps over)     3 (1.1 ps over)
==================================  ==================  ==================

The merge's ECO on the changed script: 21 cells added and 5 resized (0.14%), 0 moved, hold at FF
+1.3 ps, setup at SS +7.3 ps, 2 data pins over 100 ps (worst 3.4 ps over), 0 route violations,
17 minutes on 3 threads. The ECO nets route without the clock rule's double spacing next to
clock wires, which sign-off did not judge: the ECO databases have no sign-off run.

Not run or not met
------------------

- The top's sign-off is open on slack, electrical, clocks, routing, lvs, ir and drc. Its pending rows
  give the figures. The first causes are the congested corner at lanes 0 and 1 and the routed
  partition clock branches.
- The top's stepping B ECO did not run, and the partitions' ECO databases have no sign-off run.
- Stepping A's margins decided in run 06 (slew at 40%, 5 ps of hold margin at routing) are still
  not applied.
- The top's hold buffers are 8.20% of its cell area on the final database, over 8%.
