First full pass: clock trees, routing, GDS and sign-off
=======================================================

Runs: ``make final-vse_lane``, ``make final-vse_merge``, ``make views-vse_lane views-vse_merge``
and ``make final-vse`` in ``build/``, the partitions on four threads, the top on eight; then
``signoff run signoff/NAME.toml -j 4 --record`` on each partition. The partitions' databases come
from the partition code paths of commit 9674286: the scripts changed after their runs only in
branches for the top (``if {$level eq "vse"}``) and in comments, and their stage stamps were
written again for that content. The top's figures below come from its clock-tree stage of
commit 9674286; its routing is in the section on the top.

Partitions
----------

Clock tree: the SRAM clock pins (lane) hang on the register tree by their own BUFx4, tapped where
their inputs keep 10 ps of hold at FF under stepping B's 10 ps uncertainty. Hold repair may use
the kit's delay cells: the lane's hold buffers fell from 2,233 BUFx2 (3.26%, run 04) to 1,242
HB4xp67 (2.52%), and the north-port registers that lost 162.3 ps to three spread BUFx2 in run 04
now take one delay cell each.

==================================  ==================  ==================
figure                              vse_lane            vse_merge
==================================  ==================  ==================
clock tree: setup SS / hold FF      +4.5 / +8.0 ps      +4.5 / +8.2 ps
register clock arrival SS           365 to 420 ps       273 to 298 ps
register clock arrival FF           167 to 196 ps       123 to 133 ps
SRAM input hold at FF, 10 ps        +23.5 to +44.3 ps   no SRAM
global route, before / after        -41.0 / -1.9 ps     -43.5 / +1.8 ps
repair (setup SS)
detailed route                      0 violations,       0 violations,
                                    64 min, 17 GB       35 min, 7 GB
sign-off verdict                    OPEN: ir,           OPEN: electrical
                                    electrical          (run in progress)
setup SS / TT / FF (func)           +14.9 / +97.8 /     +11.2 / +87.6 /
                                    +141.6 ps           +123.8 ps
hold SS / TT / FF (func)            +23.9 / +14.7 /     +27.3 / +13.3 /
                                    +6.4 ps             +3.9 ps
setup SS (shift)                    +2.734 ns           +2.730 ns
clock latency / skew / port skew    336 / 52 / 21 ps    251 / 29 / 14 ps
clock slew                          19.5 ps             25.3 ps
placed cells / cell area            34,609 /            19,105 /
                                    5,021.7 um2         2,868.3 um2
utilization                         72.6%               62.2%
SLVT share                          0.9%                1.0%
hold buffers (own script)           2.52%               2.01%
power (workload)                    33.3 mW             4.0 mW
static IR drop                      4.81% (limit 1.0)   0.74% (limit 1.0)
DRC (deck on 36 windows)            0                   0
scan shift of the final netlist     pass, 5,575 flops   pass, 3,397 flops
==================================  ==================  ==================

Sign-off misses, each in ``signoff/pending``:

- ``vse_lane`` IR drop, 4.36% on VDD and 4.81% on VSS against 1.0%, worst at the beat FIFO's
  low-half SRAM in the south-west corner (4.2, 16.9 um), with the lane fed only at the top's M7
  landing pads under its M8 straps. The lane's grid needs straps for the SRAMs' current.
- ``vse_lane`` ``scan_out`` has no port buffer: the chain is stitched after ``buffer_ports``.
- ``vse_merge`` ``cand0_valid``, ``cand1_valid``, ``cand2_valid`` and ``rst_n`` have no port
  buffer: timing repair removed them (the unbuffer move of ``repair_timing``).

Every other check of both partitions passed on its items, among them gatesim from random
starts on the final netlist, equivalence and RTL match, crossings, routing, LVS, DRC on the
windows drawn, corners, parasitics, slack, clocks and the SDC checks.

The bench
---------

The first gate-level runs failed at the first clock edge on ``vse_sequencer``'s
``drain_in_order`` assertion: gate-level runs start from random register states, and the
internal reset exists only once the port reset has passed its synchronizer. The bench now turns
assertions off until both resets have been low for six ``reg_clk`` cycles (commit 8e7b7de);
gatesim then passed on every item at both partitions.

Top
---

The partition pins leave the clock net before the tree and hang afterwards on a branch of their
own: a BUFx16f at the clock port, the merge pin and one BUFx12 for each pair of lanes. With them
on the clock, the tree builder had put them on a macro tree and delayed the registers by the
views' clock arcs (top registers at 870 ps at SS). The branch is then moved against the top's
registers on flat arrival, the pin's arrival plus the mean arrival at the registers behind it
(``views/NAME_CORNER.latency``, from the routed partition and its SPEF).

==================================  ==============================================
figure                              vse (clock tree stage, placement parasitics)
==================================  ==============================================
setup SS                            -193.6 ps: ``core_rst_n_reg`` to a lane slice
hold FF / SS                        -68.3 / -119.9 ps: within the lane slices
top register arrival SS             mean 621 ps (110 to 796, both clocks)
top register arrival FF             mean 302 ps (49 to 385, both clocks)
partitions against the top, SS      -24 ps (merge), -37 to -42 ps (lanes)
partitions against the top, FF      -30 ps (merge), -9 to -15 ps (lanes)
balance buffers                     16
clock buffers / hold buffers        1,008 / 3,851 (9.20% of cell area)
==================================  ==============================================

The balance met 20 ps at SS before repair and legalization, and the lanes ended 37 to 42 ps
early after them. The worst setup path is the core reset's fan-out from one flop across the
die, through a hold delay cell. Hold at the slices is skew within the thin strip under each
lane, which legalization widened: detailed placement moved cells 3.2 um on average and up to
52.8 um.
