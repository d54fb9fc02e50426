Lane clock tree and routing, first pass
=======================================

Run: ``flow/scripts/cts.tcl`` and ``flow/scripts/route.tcl`` on a copy of the placed lane of
about 00:54 (``build/be_lane/``), 4 threads; the scripts are those committed with this record,
apart from comment edits made after the run. This is a trial of the back end, not a sign-off
figure: no GDS and no sign-off run came out of it by the time of writing.

Clock tree
----------

The five SRAM clock pins are taken off the clock before the tree is built from RVT buffers
(BUFx4, BUFx8, BUFx12) with the clock wires estimated on M5. Each pin is then hung on the
register tree by its own BUFx4, starting at the nearest register leaf and moving up that branch
until the SRAM inputs keep 10 ps of hold at FF under stepping B's 10 ps uncertainty. Repair
then runs with a slew margin of 35% (97.5 ps against 150, for B's 100 ps), a setup margin of
5 ps and a hold margin of 10 ps (5 ps for B's uncertainty and 5 ps for flat timing reading
worse than the block alone).

==============================  =========================================
figure                          value
==============================  =========================================
setup at SS                     +6.5 ps, TNS 0
hold at FF / SS                 +9.0 ps / +10.9 ps
clock buffers                   848
register clock arrival, SS      343 to 389 ps (mean 371)
register clock arrival, FF      155 to 179 ps (mean 169)
SRAM clock arrival, SS / FF     256 to 309 ps / 113 to 139 ps
SRAM input hold at FF, 10 ps    +21.9 to +44.5 ps
hold buffers                    2,233, 3.26% of cell area
==============================  =========================================

Routing
-------

Global route on M2 to M6 with adjustments of 0.45 (M2), 0.35 (M3) and 0.15 (M4 to M6) had no
overflow. Setup was -36.5 ps on the global-route wires before repair. One repair round (slew,
hold at 0 ps margin, setup) left setup at -162.3 ps (TNS -430.6 ps) on about ten
``qbus_data_q`` input registers, the next worst at -52 ps, and hold at -1.8 ps at FF.

The cause: the clock-tree stage put three BUFx2 hold buffers on several ``qbus_data`` inputs, and
legalization spread them up to 13 um from pin and flop in the crowded north-east corner. Port
hold is costly here because input delays count from the mean clock arrival, which on a 370 ps
tree leaves about 37 ps of OCV at SS that clock pessimism removal cannot return.

The route stage's gate (setup no worse than -25 ps) was overridden for this trial to see the
detailed router's behaviour: violations went 7,531, 1,334, 329, 98 and then 54 to 72 in the
eighth and ninth iterations, still converging. ASAP7's technology LEF has no antenna rules, so
antenna repair found nothing.

What is open: the north-port hold buffers (a shallower tree, a region for the north port
registers and their buffers, or a smaller hold margin on ports only); a second repair round at
global route, which did not work in one session; the lane's GDS and sign-off run; the merge and
the top.
