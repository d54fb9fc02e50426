Design review of lindau-vse
===========================

The plan's review (lindau-vse plan review) worked concrete cases through the plan before
design work, recomputed its budgets and kept only faults that a failing case shows. Cases R1 to
R9 and L1 to L9 come from that review, and C1 to C5 from a later reading of the fixed plan. The
fixes are in the specification.

The results below are those of release 1.0: run 16, one ``make signoff`` from a clean clone of
commit 3bd7504 (``runs/16_release_1_0.rst``), unless a result names another run. A bench result
is that of the top's sign-off in run 16 (``signoff run signoff/vse.toml``), in which all 16
bench items passed: the 12 runs of ``designs/vse.json``, the clocks, the reset and the single
``dut``. The runs check every result record against the reference model's results in the case
files (``tests/cases``), and the RTL assertions run in the same build. Results measured on
placement only (R8, R9) were not measured again on the release databases.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 20 10

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
     - result
   * - R1
     - Query A leaves slot 0 with threshold 900,000 in the merge, relay and lane registers. Query B
       reuses slot 0, and every lane skips lines below 900,000 although B's K-th score is 200,000.
     - serious
     - Updates are one-cycle valids on a change of the K-th score. A lane sets its copy to -2^23 at
       start and takes only updates of its slot. Thresholds reset to -2^23.
     - bench run ``test=slot_reuse`` (slot reused after a high threshold, queries with negative
       bounds right after power-on and after a core reset)
     - pass
   * - R2
     - A 17-word entry rewrite takes about 1.8 us, and queued queries that start during it copy a
       mix of old and new words.
     - serious
     - ``IN_USE`` count per entry, rewrite rule in the interface, old, new or mixed words stated.
     - bench run ``test=predicate`` (rewrite at count zero while other entries are in use, counts
       read through load and drain, rewrite at a non-zero count)
     - pass
   * - R3
     - A core reset after beat 4 of a query makes the loader take beat 5 as beat 0, and every later
       query is shifted.
     - serious
     - ``host_qry_first`` framing. Memory controller queues and host channels reset with ``rst_n``.
       Truncated result stream stated.
     - bench run ``test=core_reset`` (reset in mid-load and mid-drain, a 10-beat and a 7-beat
       query)
     - pass
   * - R4
     - A registered ``scan_en`` shifts in the capture cycle, and as a scan flop it toggles during
       shift.
     - moderate
     - ``scan_en`` is a static buffered net, never registered at a partition port.
     - scan shift simulation of every chain (``make scan-sim-<level>``), and the floorplan check's
       trace of ``scan_en`` from its port through buffers to every SE and partition pin
     - pass, the 8 chains of the top and the chain of each partition, on the final netlists of
       every level in stepping A and in stepping B (run 16, ``make signoff``).
       The trace runs in CI on the lane (``make check-floorplan-vse_lane``)
   * - R5
     - Top slices leave reset 2 cycles before the partitions and raise ready over logic still in
       reset.
     - moderate
     - The top's own logic gets a reset pipeline of the same depth.
     - bench port rules in every run (no ready or ack high in reset), ``test=core_reset`` and
       ``test=reg_reset`` (an access in the first cycle after each reset)
     - pass
   * - R6
     - About 1,490 boundary paths have about 8 ps of hold slack at FF, while the top's views are 20
       to 40 ps off flat timing, so 1,490 to 2,980 hold buffers would break the 8% and 4% limits.
     - serious
     - Partition SDC leaves at least 25 ps outside, views one corner per session, top tree balanced
       against flat arrivals.
     - flat timing script at FF, hold buffer area script on every level
     - pass. Hold buffers are 2.40% (lane), 1.94% (merge) and 7.06% (top) of cell area on
       the stepping A databases, under 8%. Flat timing passes all 18 partition edges at SS, TT
       and FF, the worst hold +7.5 ps at FF (the merge into the top) and the worst setup +34.0
       ps at SS (the top into lane 3). The top's tree meets the partitions' flat arrivals
       within 19.3 ps at SS at its clock tree stage, and its ECOs repair hold with 20 ps more
       uncertainty on the partitions' clock pins. Runs 07 to 11 missed by up to 131.6 ps, and
       runs 12 to 15 by 1.2 to 22.3 ps
   * - R7
     - 552 SRAM input pins per lane rely on one early-clock offset that B freezes. Sized for 5 ps,
       B's 10 ps needs about 960 edits per lane, over 4%.
     - serious
     - Early clock sized in A for 10 ps. A's repair margins set by a trial B ECO.
     - trial B ECO on the first full pass (run 06), ``make eco-b-<level>`` with
       ``tests/targets/eco_size.tcl`` on the B databases, sign-off of the B configurations
     - size passes: 0.45% (lane), 1.05% (merge) and 2.26% (top, two rounds) added or
       resized, at most 0.11% moved. The SRAM inputs keep 29.6 to 42.0 ps of hold at FF under
       10 ps at the clock tree stage (run 12). A's margins came from the trial of run 06 (slew
       to 90 ps, 10 ps of hold margin at the clock tree stage), and the top's slew is met
       before its detailed route (``7_slew``, run 12), which took its B ECO from 5.42% (on 10a)
       to about 2%. ``vse_lane_b`` and ``vse_merge_b`` SIGNOFF PASS; ``vse_b`` passes slack
       (+13.7 / +5.2 ps) and frozen, and is open on electrical: 24 pins over 100 ps at SS
       (``doc/eco_b.rst``)
   * - R8
     - The lane's north-east corner held port registers, write buffer, hold register and the lane
       list, 73 to 89% at synthesis while the middle band was at 26%.
     - moderate
     - Lane list moved to the middle band. The corner keeps the port registers, the write buffer
       and the hold register.
     - density map of the first placed lane, ``make target-density-vse_lane``
     - on the lane's placement of run 06, the north-east corner is at 64.9% and the middle band
       at 61.5%, against 60.6% for the whole lane, so the corner is no longer overcrowded. Its
       densest grid window (19 x 22 um, at the query store's pin edge) is at 72%. The corner
       still holds a quarter of the lane list (339 of 1,235 um2) and almost all of the
       predicate. Measured at placement only, before the clock tree and hold repair
   * - R9
     - The east region (50 x 35 um) had to hold the 2,064-flop predicate table, the drain and the
       handshake at 72%, and the 516-bit entry crossed 180 um of channel.
     - moderate
     - Merge narrowed to a strip with a top region on each side (85.1 um wide each at the frozen
       outline), entry sent west in three parts.
     - region utilization and congestion of the top's first placement,
       ``make target-density-vse`` and the flow's global route estimate
       (``congestion_png.tcl``) on a copy of the placed top
     - on the top's placement of run 06, the area west of the merge is at 34.7% and the east area
       at 11.2%. The predicate table went west, not east. Two thirds of ``u_reg_file`` (792 of
       1,208 um2) sits west beside ``u_qbus_driver`` and ``u_loader``, and most of the rest in
       the channel under the merge. The east area holds ``u_result_drain`` and ``u_reg_port``.
       The global route of that database leaves 1,091 of overflow, none in either area, where
       the busiest cells of the router's grid reach 97% (west) and 89% (east) of capacity.
       About 330 of it lies in the channel under the merge's west half and 173 over the merge.
       The timing of the register port's path to the table across the die was not measured
   * - C1
     - A long host stall keeps a drain pending while a lane sends the next query's candidates, and
       the merge inserts them into the list being drained.
     - serious
     - After a lane's end marker is taken its FIFO is not served until the drain has ended and the
       list is cleared.
     - bench run ``test=result_stall``
     - pass
   * - C2
     - ``IN_USE`` reads zero and the host rewrites the entry while a query that selects it still
       waits in the host fabric, which then starts with the new words.
     - serious
     - Interface rule: rewrite only after the last record of every query sent with the entry,
       including queries not yet accepted. Queries dropped by a core reset are exempt.
     - bench run ``test=predicate``: its last phase fills the 16 slots, rewrites the entry at
       count zero while the query waits on ``host_qry``, and checks that the query used the words
       standing at its start
     - pass, the query used the new words
   * - C3
     - An asynchronously asserted ``reg_rst_n`` changes register-side flops at any moment, and with
       them the fields of a write that the core is carrying out.
     - moderate
     - The synchronizer output passes two plain flops before fanning out (``rtl/vse.sv``), so
       assertion is synchronous. The reset never clears the fields.
     - by design, bench run ``test=reg_reset``, clock-domain crossing check of sign-off
     - pass, and sign-off's ``crossings`` check passes on the top (8 items): the two
       synchronizers and the qualified operation and read data
   * - C4
     - With ready registered at both ends, a sender keeps sending for up to 3 cycles after ready
       falls, and a one-deep valid/ready buffer overflows.
     - serious
     - Ready on partition ports means room for 4 more transfers, and every receiver buffer is sized
       for it.
     - bench runs ``test=backpressure`` (a lane's ``vreq_ready`` held low for 400 cycles),
       ``test=full_slots`` and ``test=random`` (two seeds)
     - pass, with exact results, one request per survivor and no overflow assertion failed
   * - C5
     - The top's IR drop check sees no current for the lanes and the merge partition, so the
       top's 2.0% share is met on the top's own cells alone.
     - moderate
     - Sign-off gives each hardened partition at the top its own run's power by default, so
       ``signoff/vse.toml`` needs no macro power entry.
     - IR drop of the ``vse`` sign-off run, ``make target-ir-share``
     - pass: the top's drop with the partitions' current is 1.36% (VDD) against 2.0%, and a
       partition with the top 2.16% (lane) and 1.70% (merge) against 3%
       (``make target-ir-share``)

The lesser points of the review, all minor, are below.

.. list-table::
   :header-rows: 1
   :widths: 5 42 33 20

   * - case
     - point and fix
     - covering test or run
     - result
   * - L1
     - Queries start in load order (slots form a ring), and the ID queue holds a survivor until
       its score is taken.
     - bench runs ``test=workload`` and ``test=random``
     - pass
   * - L2
     - The memory controller must serve vector requests whether or not headers are taken, and line
       IDs must be unique across a query's shards. Integration requirements.
     - none, since both are rules for the memory controller
     -
   * - L3
     - A path between two partitions without a top flop gets 30% of the period inside each
       partition and 40% for the top wire.
     - flat timing script at SS (``make flat-timing-SS``)
     - pass on all 18 partition edges, the worst +34.0 ps (the top into lane 3)
   * - L4
     - Mixed traffic cannot reach both lane rates over 16 bytes a cycle. None needed, since each
       rate is a lane's capacity.
     - bench run ``test=workload``, three figures against their bars
     - pass
   * - L5
     - The channels' short rows get taps from the floorplan script.
     - floorplan logs of the placements
     - no row left without a tap
   * - L6
     - Partition M6 straps fit between reserved tracks, one track wide.
     - the abstract's own checks in ``flow/scripts/views.tcl``, the top's routing and LVS
     - pass. Since commit 7368def the abstract fails unless every own M6 track is obstructed
       (the lane's last free track had given 6 shorts and a V5 marker in run 12). On run 16
       the top's ``routing``, ``drc`` and ``lvs`` checks pass at sign-off, in both steppings
       (0 deck markers, 0 router violations, every net traced to its pins)
   * - L7
     - One clock buffer per SRAM clock pin (25 fF), for the 100 ps clock slew.
     - slew check of sign-off on each lane
     - pass since run 09 with BUFx8 (run 16: worst register clock slew 19.4 ps at TT, and the
       lane's ``electrical`` and ``clocks`` checks pass). With BUFx4 the beat FIFO's clock pins
       read up to 104.5 ps at SS (run 08)
   * - L8
     - Lane and merge areas were too small for their flop counts. Both are now derived from the
       synthesized area.
     - utilization at the floorplan, 52% and 50% required (``make target-utilization-<level>``)
     - 52.0% and 50.0%
   * - L9
     - The merge input for an outer lane lies far east or west of its lane, and the top buffers it
       in the channel within the 40% top wire budget.
     - flat timing script at SS (``make flat-timing-SS``)
     - pass, the merge's candidate inputs among the 18 edges
