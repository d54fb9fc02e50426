Run 08: the top's units in regions, scan chains by clock gate, stepping B sign-off of the partitions
=====================================================================================================

Runs: three top placements and clock trees from the partitions of run 07 (``make final-vse``
with the partitions' final databases held, ``make -o build/vse_lane/6_final.odb -o
build/vse_merge/6_final.odb``), each judged at its first global route; four placement trials on
copies of the top's power grid database; the top's routing stage on the third; the stepping B
ECO and a stepping B sign-off run of each partition; an IR drop study on a copy of the top's run
07 database. The top's back end ran on eight threads (``BACKEND_THREADS_vse``, twelve before),
the ECOs and the partitions' sign-off runs on four cores beside it.

The top's congested corner
--------------------------

The global route overflow of run 07 (1,711) sat at x 80 to 140 um, y 80 to 190 um. Its
congestion report names, after the unnamed repair nets, ``qbus_data`` (1,459 entries), nets of
the register file (1,146 plus 1,018 of its word clocks) and the loader. The register file's
5,234 cells stood west of the merge at x 11 to 179 um (5% and 95% points), down into the
channel between lanes 0 and 1 to y 137 um, while the plan puts it east of the merge beside the
register port. The worst setup path of run 07 was inside it (a 28 fF read select net with a
327 ps slew).

Three floorplans were tried on the same partitions. Trial 1 held the register file in a region
east of the merge; trial 2 held the loader, the sequencer and the qbus driver west of it and the
register file and the result drain east; trial 3 had no unit region, as in run 07. All three chain the scan flops by clock gate (below) and
drop the regions after global placement. Figures at the first global route after the clock tree:

==========================  =================  =================  =================
top                         trial 1            trial 2            trial 3
==========================  =================  =================  =================
global placement            timing, 0.65       plain, 0.65        timing, 0.55
setup at placement (1)      +13.2 ps           -7.8 ps            +10.9 ps
setup at the clock tree     -151.1 ps (2)      -83.4 ps (2)       -52.8 ps
hold at FF, clock tree      +7.4 ps            -7.2 ps            -1.2 ps
hold buffers                1,891, 4.53%       1,937, 4.48%       2,192, 5.32%
overflow (M6)               8,818 (5,689)      9,671 (6,306)      2,269 (1,765)
where                       x 200 to 260 um    x 200 to 260 um    x 80 to 140 um
==========================  =================  =================  =================

(1) ideal clocks, worst path not on the ``scan_en`` tree, which only the flow times. (2) on
the ``scan_en`` tree; the worst functional paths at the clock tree were -89.0 ps
(trial 1, ``host_res_ready`` into the result drain) and -81.1 ps (trial 2, a vector request
ready input of lane 3's slice). In trial 3 it was a query load input into the loader.

With the register file held east, the qbus driver followed it (its cells at x 186 to 250 um)
and the overflow moved east with it, to the channel between lanes 2 and 3 and the merge's
south-east corner; with the loader side held west too, the driver's repair tree spread along the
whole channel under the merge, and its nets are most of the report (25,828 of the entries name
a net of ``u_qbus_driver``). Both were worse than run 07, so the top's units stay unplaced by
region. What the regions showed is that the channel under the merge carries the query bus
(256 data bits to each lane) and every lane's candidate and threshold buses whichever side its
driver stands on; the overflow follows the driver. The next floorplan has to give that bus more
than the 9.36 um channel, for example by running its east-west part on the reserved M6 tracks
over the lanes.

Two findings of the trials stay in the flow:

- The placer diverged (GPL-0305) with a region for the register file at a density of 0.55,
  and with both unit regions at 0.65 and 0.75 when timing driven. Without unit regions it
  converged at 0.55 as in run 07.
- Buffers that placement repair adds belong to no region, and the legalizer put them outside
  every region. With the register file in a region its read select came back from outside
  through up to ten buffers, and placement ended at -367.8 ps. The top's regions are now
  dropped after global placement (``flow/scripts/place.tcl``), as the clock tree stage already
  did, which took that trial to +13.2 ps.

Scan chains by clock gate
-------------------------

Of run 07's 3,543 hold buffers, 900 sat on scan inputs in the register file, on hops between
flops behind different clock gates. The top's chains now take each gate's flops together, in
nearest-neighbour order, and go on to the gate group whose nearest flop lies closest
(``flow/scripts/scan_stitch.tcl``, top only). In all three trials the clock tree stage then
added 1,891 to 2,192 hold buffers (4.5 to 5.3% of cell area), against 3,543 (8.22%) in run 07.
The chains on ``clk`` are 14,510 and 7,629 um long in the third trial. The scan shift
simulation of that trial's placed netlist (``make scan-sim-vse``, 34 minutes on three threads)
flushes all 8 chains, the top's 3,082, 3,083 and 137 flops among them.

Repair at global route
----------------------

The top skips repair at global route, since in runs 05 and 06 it had not finished its first
pass after 12 minutes. It was tried again on the third trial on this machine: ``repair_design``
printed no iteration after 14 minutes, on 26,331 nets, and the run was stopped. The top keeps
the clock tree stage's repair.

Static IR drop at the top
-------------------------

Sign-off read 3.23% (VDD) and 2.58% (VSS) on the top of run 07, with the worst VDD node at the
merge (0.677359 V at x 167.64, y 173.2 um), while the top's own cells beside the merge read
0.695 to 0.697 V. An own study on a copy of that database, with OpenROAD's drop analysis set up
as sign-off's run sets it (the same layer resistances, instance powers and bump sources), gave
the same 3.23% and 2.58%, and then found where the drop sits:

- The analysis puts each partition's whole current on one node at the instance's centre, tied
  to the centre of each of its M6 supply pins (9 VDD pins on the merge, 45 on a lane), and not
  along the pins. The pins are 32 nm wide in the abstract, and the top's M7 landing pads, one
  V6 and one V7 cut each, stand every 2.88 um along them; 5 of the merge's 9 VDD pins lie under
  VSS straps and have no pad.
- With only the merge's power, the reported drop is 3.18%. Of its 22.3 mV, 2.7 mV lies in the
  top's M8 and M9 grid, about 10 mV in the two single-cut via stacks nearest the pin centres,
  and 9.3 mV in 0.9 um of the pin. 73% of the merge's current passes 8 of its 228 pads.
- With each partition's current spread over its pads as the partition's own sign-off run
  draws it, the top grid drops 0.86% (VDD) and 1.09% (VSS) at the worst pad, under the top's
  2.0%, so with the lane's own 0.81% the sum is about 1.7 to 1.9%.

Since the sign-off analysis loads a partition at its pins' centres, what counts is how well any
point of a pin reaches M8: the pad pitch along the pin and the cuts of each pad. From the pin's
resistance per pad step, a pad every 0.96 um (every 15th M7 track) with a column of 8 V7 cuts
keeps the worst case, a pin centre halfway between two pads, near 12 mV. Rebuilt so on the copy,
the analysis read 1.37% (VDD) and 1.19% (VSS), and 1.64% with the pads shifted by half a pitch.
The change costs 113 more pad tracks of M7 over the merge, out of 2,579, and 36 of them carry a
signal wire in run 07's route. It is not in the flow yet: it was not routed or checked by the
deck, and the partitions' ``[power]`` sources, which come from the top's pads, would change with
it.

Stepping B sign-off of the partitions
-------------------------------------

Each partition's stepping B ECO now has its own sign-off configuration,
``signoff/vse_lane_b.toml`` and ``signoff/vse_merge_b.toml`` (``make signoff-<partition>_b``),
on the ECO's database, with the stepping A database as the start of a ``[frozen]`` table that
keeps ports, pins, outline, clock tree and logic. Placement is not kept, since the ECO may move
5% of the cells. The parts that A and B share (port budgets, power sources, macros, scan,
coverage) moved to ``signoff/vse_lane.common.toml`` and ``vse_merge.common.toml``, which both
configurations include. Both stepping A configurations, run whole again after the split, end
SIGNOFF PASS (28 and 27 checks).

Stepping B's 10 ps of hold uncertainty and 100 ps data transition reach sign-off through the
SDC (``STEPPING = "B"`` in each mode's vars). The configuration cannot bind them as limits:
``signoff validate`` rejects a tighter ``max_slew_ns``, and a tighter ``[[timing.clock]]``
entry is accepted but binds nothing, since the locked entry matches first (an ``--only sdc`` run
with the SDC at 5 ps still passed). The ``sdc`` check therefore holds the B SDC only to A's
figures, and the slack and electrical checks apply B's through the SDC.

The trial ECOs of run 07 repaired without margin and left data pins up to 3.4 ps over 100 ps
once routed. The ECO now repairs slew with a 10% margin and hold with 5 ps, and resizes paths
under 20 ps of setup before its route, since with the margins alone paths through two new slew
buffers read +11.2 ps estimated and -0.1 ps routed (merge).

====================================  ==================  ==================
stepping B ECO, routed and extracted  vse_lane            vse_merge
====================================  ==================  ==================
added and resized                     551 + 33, 1.69%     358 + 34, 2.05%
moved                                 14, 0.04%           5, 0.03%
setup at SS                           +13.8 ps            +15.2 ps
hold at FF, 10 ps uncertainty         +4.1 ps             +4.1 ps
data pins over 100 ps                 0 (215 at start)    0 (50 at start)
route violations                      0                   0
hold buffers, SLVT                    2.57%, 1.0%         2.31%, 1.0%
sign-off                              SIGNOFF OPEN        SIGNOFF PASS
====================================  ==================  ==================

``vse_merge_b`` is signed off for stepping B (27 checks pass, ``frozen`` among them). ``vse_lane_b``
passes 27 checks and stays open on ``electrical``: five SRAM clock buffer outputs of the vector
beat FIFO are at 103.0 to 104.5 ps at SS, over the 100 ps clock limit. They belong to the
stepping A clock tree, which B freezes, so the fix is a stronger SRAM clock buffer in stepping
A's clock tree stage. The same five pins stand at these figures on the stepping A database, and
its sign-off passed them. The A SDC sets ``set_max_transition -clock_path 100``, but A's
``electrical`` check did not apply that limit to these pins (it printed none of them), so
stepping A's clock limit is not covered by sign-off here. This stays listed as a weakness of
stepping A's lane until its clock tree is built again. Figures of both runs are in ``runs/signoff.csv`` (``--record``) and the
verdict lines in ``excerpts/08_vse_lane_b_signoff.txt`` and ``08_vse_merge_b_signoff.txt``.

Not run or not met
------------------

- The top of this run was not routed in detail: the third trial's routing stage was stopped in
  its first detailed route passes (27,982 violations after pass 0, against 25,217 in run 07),
  since it could not end before this record. The top's sign-off figures stay those of run 07,
  on a database that the flow of this run no longer builds (its placement and scan chains now
  differ).
- The top's stepping B ECO, flat timing of the B databases, and the scan shift and four-state
  checks on the B netlists did not run.
- The denser landing pads of the IR study are not in the flow.
