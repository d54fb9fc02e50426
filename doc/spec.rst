Specification of lindau-vse
===========================

lindau-vse is the filtered vector scan engine of a near-memory search accelerator. For each query
it scans four memory shards, one per lane, and returns the K lines with the highest int8 inner
product among the lines whose attributes pass the query's predicate. Four ``vse_lane`` partitions
scan the shards side by side. One ``vse_merge`` partition keeps the global best K and sends its
K-th score back to the lanes, which then skip lines whose learned score bound cannot reach
it. The top ``vse`` distributes the memory channels, loads queries, drains results and holds the
register port. The engine is built in ASAP7 and runs at 1.067 GHz, one eighth of the LPDDR5X-8533
data rate.

The ports, formats and registers are given in the interface document (``doc/interface.rst``). The
reference model is ``model/vse_model.py``. What chip integration needs is in
``doc/integration.rst``, and the stepping B ECO in ``doc/eco_b.rst``.

Parameters
----------

============  =====  ==========================================================
name          value  meaning
============  =====  ==========================================================
K             16     depth of both sorted lists, results per query (16 to 32)
LANES         4      lanes, one shard each
DIM           128    int8 dimensions per vector, 8 beats of 16
SLOTS         16     queued queries, 4 query-store words each
PRED_ENTRIES  4      predicate table entries of 4 mask-and-match terms
IDQ_DEPTH     16     survivors held per lane between bound check and score
PORT_SKID     4      transfers a partition receiver takes after its ready falls
============  =====  ==========================================================

A product of two int8 values is at most 2^14 in magnitude, so a 128-term sum fits in 23 bits.
Scores are carried in 24 bits to match the header's bound, and -2^23 is never a real score.

Operation
---------

A query arrives as 9 beats on ``host_qry``. The loader puts it into a free slot, which it writes
into the query stores of all four lanes over one broadcast bus (``qbus``). Slots form a ring, so
queries start and finish in load order. The sequencer starts a slot on all four lanes together once
every lane has finished the slot before. It first sends the selected predicate entry, in three
parts, and then the start. Each lane keeps a copy of the predicate for the query.

Each lane takes one header per cycle. A line is skipped when it fails the predicate or when its
bound is below the threshold (signed, strict). Survivors are fetched from memory, scored and offered
to the lane's sorted list. A line that enters the list is sent to the merge partition as a
candidate. The merge partition inserts one candidate per cycle into the global list. When all four
lanes have sent the end marker of the slot, it drains the list as K records, best first, and
clears it.

Both lists rank by score, higher first, and equal scores by line ID, lower first. The result set
therefore does not depend on the order in which candidates arrive, provided that every line's score
is at most its bound.

Lane partition
--------------

The lane is a pipeline of the following units, in data flow order.

Header intake
  Headers enter through the port register into a header FIFO of 8 entries, whose ready means
  room for 4 more. A skid register behind it decodes ID, attributes, bound, last and no line.
  A header with no line set goes no further, but its last bit counts. Headers that follow the last
  header of a query stay in the FIFO until the next start. The intake stops when the ID queue is
  full.

Predicate
  Four terms compare the attributes ANDed with the mask against the match. The stage ORs the
  enabled terms, and passes all lines when no term is enabled. The result is registered.

Bound check and ID queue
  The threshold is the larger of the lane's copy of the merge threshold and the lane's own K-th
  score once its list is full. A start sets the copy to -2^23. The copy takes a threshold update
  only when its slot is the current slot. A passing line whose bound is at least the threshold
  puts its line ID into the ID queue (16 x 32 flops). The entry stays until the line's score is
  taken, so the queue also names the line that the MAC array is scoring.

Vector fetch
  The fetch unit issues the oldest unrequested ID as a vector request once the beat FIFO has 8 free
  beats that are not yet reserved. It starts with 128 credits, takes 8 per request and gets one back
  for each beat read. A memory latency of 100 cycles at 8 cycles a line needs 13 lines in flight,
  within the 16 that the ID queue and the beat FIFO hold.

Beat FIFO
  Two ``fakeregfile_128x64`` side by side hold 128 beats of 128 bits, bits [63:0] in the west macro
  and [127:64] in the east. It takes one write and one read per cycle. Since room is reserved at
  request time, ``vbeat_ready`` is high outside reset.

Query store
  One ``fakeram7_64x256`` holds 16 slots of 4 words. It is read once every 2 cycles, at address
  {slot, beat / 2}. A hold register keeps the 256-bit word, whose low half serves the even beat and
  high half the odd beat. QWRITE operations go into a one-word write buffer and reach the RAM in the
  cycles between reads, so they never delay scoring.

MAC array
  Each cycle it takes one beat and the 16 matching query bytes, multiplies 16 int8 pairs into 16-bit
  products, adds them in a registered adder tree to a 20-bit sum and accumulates 8 beats into a
  24-bit score. A line is scored every 8 cycles. The pipeline depth is an implementation choice
  within that rate, and nothing outside the lane depends on it.

Lane list
  ``vse_sorted_list`` with K entries of score and line ID. One insert per cycle compares the new key
  with all K entries at once, shifts the entries below the insertion point and drops the last when
  full. The start clears it.

Candidate output and end marker
  A line that enters the lane list goes into a 4-entry candidate FIFO that feeds ``cand_*`` under
  the partition port rule. When that FIFO lacks room for one more line the MAC array pauses. Once
  the last header has passed the bound check, and the ID queue, the MAC array and the candidate
  FIFO are empty, the lane sends an end marker for the slot and pulses ``done_valid``.

Merge partition
---------------

Candidate FIFOs
  Four FIFOs of 8 entries in flops, one per lane, each behind its port register. Ready means room
  for 4 more.

Round-robin arbiter
  Takes one FIFO head per cycle into its insert register. It grants from the FIFOs' registered
  head flags, which keeps the FIFO counts out of the grant path. An end marker is counted and not
  inserted. Once a lane's end marker has been taken, that lane's FIFO is not served until the
  drain of the slot has ended and the list is cleared. Without this rule a long host stall that
  keeps a drain pending would let the next query's candidates enter the current list.

Global list
  ``vse_sorted_list`` with K entries, one insert per cycle, never an insert and a pop in one cycle.

Threshold
  Once the list is full, each change of its K-th score, and the moment it becomes full, loads the
  threshold register, which drives ``thr_valid`` for one cycle with the K-th score and the slot.

Drain
  When all four end markers of the slot have been taken, the drain pops one entry per cycle under
  the ``res_*`` port rule, K entries in all, with null records for empty entries and ``res_last``
  on the K-th. It then clears the list and pulses ``drained_valid``.

Top
---

Lane channel slices
  Each memory channel of each lane has a register slice in the south strip. The lane buffers its
  own header and beat traffic, so the header and beat slices are one data register stage each,
  clock gated on a transfer. Their ready toward the memory controller is the lane's ready
  registered once. The request slice registers the lane's request and feeds a 6-entry FIFO with a
  registered output toward the pins. Each slice holds its outward ready low while in reset.

Query loader
  A 2-entry input buffer with a registered ready takes ``host_qry``. The loader frames queries by
  ``host_qry_first``, packs beats 1 to 8 into 4 words and issues one QWRITE per 2 cycles. It
  records the slot's tag and predicate entry. A query is loaded after beat 8.

  A slot is reserved when beat 0 passes the pin, because ready is registered and a beat 0 can
  arrive one cycle after the last free slot was taken. The loader sees the pin through a register
  to keep the 515 ps input budget. It therefore counts the beat of the current cycle as a possible
  beat 0, which with one slot left makes ready fall at the times that the interface document
  states.

Sequencer
  Starts the next loaded slot once every lane has reported done for the slot before. The register
  file in the east region selects the entry's three parts one at a time into a register, and the
  ``qbus`` driver in the west region registers each again and sends it as PRED parts 0 to 2,
  followed by START. A slot is freed when the merge partition reports it drained.

Threshold relay
  One register stage from the merge partition's ``thr_*`` to all four lanes.

Result drain
  The ``res_*`` inputs are registered at the partition pins, and the slot's tag is attached as a
  record enters a 7-entry FIFO, because the slot may be loaded again before the host takes the
  record. The FIFO's output register drives ``host_res``. One entry beyond the 6 that the port
  rule needs keeps ``res_ready`` high while records flow at one per cycle.

Register port
  The ``reg_clk`` side registers the request and its fields at the same edge and keeps them until
  the ack. The core side synchronizes the request through ``vse_sync``, carries out the access on
  the register file (predicate table, in-use counts, status) and raises its ack, which is
  synchronized back. The register file takes a read in three core cycles. It registers the
  decoded table select, then the selected table word, and then the read data, in which the other
  registers join the table word. The predicate parts share the table select, and a part request
  that meets a read waits one cycle. The core's ack rises with the read data, well within the ack
  bound of the interface document. The ``reg_clk`` side captures the read data when the
  synchronized ack rises. The fields are stable while the request is seen, so they cross
  without synchronizers. The register side's reset clears only the request and the handshake
  state, never the fields.

Threshold latency
-----------------

The specification allows 6 cycles from the merge partition accepting an insert to every lane's
bound check using the new threshold. The design uses 5, which leaves 1 stage for timing.

=====  ==============================================================================
cycle  stage
=====  ==============================================================================
0      the global list takes the insert from the arbiter's register and compares it
1      the list holds the new entry and its K-th score
2      the merge threshold register drives ``thr_*`` at the merge pins
3      the top's relay register drives ``thr_*`` at the lane pins
4      the lane's input register holds it
5      the lane's copy of the merge threshold, loaded only for the current slot, holds it,
       and the bound check compares against it
=====  ==============================================================================

The arbiter pops the candidate from its FIFO one cycle before cycle 0, so counted from the pop the
path takes 6 cycles, the limit. The slot check sits between the input register and the copy, so
the compare sees a registered threshold.

The RTL asserts each level's share: 2 cycles in the merge partition, 1 in the relay, and 2 in the
lane, where an update at the pin in cycle c is in the copy in cycle c + 2. Sign-off's bench build
passes no ``--assert`` to Verilator, but Verilator 5.046 keeps the assertions without it, and the
model it builds holds every assertion of the RTL. Every bench run therefore checks them, and a
failed assertion fails the run. The insert time is not visible at the ports, so the bench also
checks the consequence from the ports (run ``test=threshold``): a header whose bound is below an
established threshold never causes a vector request.

Throughput
----------

Each figure is measured by the testbench's workload run with a memory model that does not stall.
The channel pair gives 16 bytes a cycle per lane, so mixed traffic is limited by memory, not by the
lane.

==========================  ===============================================================  =====
figure                      definition                                                       bar
==========================  ===============================================================  =====
``cycles_per_header``       one lane, a shard of at least 256 lines of which none passes,    1.0
                            cycles from first to last accepted header over headers less one
``cycles_per_scored_line``  one lane, every line survives, memory latency 100 cycles,        8.0
                            cycles from first to last score over scores less one
``cycles_per_result``       one drain with the host always ready, cycles from first to       1.0
                            last record over K less one
==========================  ===============================================================  =====

Clocks, resets and modes
------------------------

===========  ========  ======  ====================================================
clock        func      shift   domain
===========  ========  ======  ====================================================
``clk``      0.937 ns  10 ns   both partitions and the top except the register side
``reg_clk``  20 ns     10 ns   register port side, asynchronous to ``clk``
===========  ========  ======  ====================================================

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en`` is a buffered static
net held by case analysis in each mode, and it is never registered at a partition port.

ASAP7 scan flops have no asynchronous reset, so every flop outside the reset synchronizers that
is reset at all has a synchronous reset. The core reset pipeline is:

1. ``vse_reset_sync``, two flops with asynchronous assertion and synchronous release, not scanned,
2. two plain flops, so that assertion is synchronous for everything after them,
3. one top register stage, which fans out to the partitions,
4. the partition's input register at its ``rst_n`` pin.

The top's own core logic takes its reset through a pipeline of the same depth, so every unit enters
and leaves reset in the same cycle. Every ready and ack output is forced low while the logic behind
it is in reset. ``reg_rst_n`` takes a pipeline of the same depth in the ``reg_clk`` domain, and
its two plain flops matter there as well. An asynchronous assertion that reached the register side's
flops directly could change them at any moment of their clock, and with them the fields of a write
that the core side is carrying out. What each reset alone does at the ports is stated in the
interface document.

Clock trees
-----------

Each level builds its own tree at its clock tree stage (``flow/scripts/cts.tcl``). Clock wires are
estimated with M5's resistance and capacitance, and clocks route on M4 to M6 (M4 to M7 at the
top). The tree builder uses BUFx4, BUFx8 and BUFx12 of the RVT flavour with a BUFx12 root and
clusters the sinks. The top's routed clock wires read nearer 25 than M5's 19 ohm/um (run 12), so
its tree comes out later and with more slew than the estimate.

Partitions
  The register tree is built with the SRAM clock pins taken off the clock, because the tree
  builder would put the SRAMs on a macro tree of their own, clocked apart from the registers.
  Each of the lane's five SRAM clock pins (the query store's ``clk``, each beat FIFO half's
  ``wclk`` and ``rclk``) is then hung on a BUFx8 of its own from the register leaf nearest it,
  and moved up that branch until its inputs keep 10 ps of hold at FF under 10 ps of hold
  uncertainty. The SRAM inputs need about 50 ps of hold, and this early clock meets it without
  delay chains. In run 12 the query store hangs on the tree's first net and is clocked 132 ps
  before the registers' mean at SS (placement estimate). The beat FIFO halves are 41 to 82 ps
  early, and the SRAM inputs keep 29.6 to 42.0 ps of hold under 10 ps. BUFx8 and not BUFx4,
  because with BUFx4 the beat FIFO's clock pins read up to 104.5 ps of slew at SS on the routed
  lane (run 08), over the 100 ps clock limit that stepping B's frozen tree must also meet.

Top
  ``clk`` enters at the middle of the north edge on M5. The top's own registers sit in two bands,
  the channel strip under the lanes (the channel slices) and the north band around the merge
  (query loader, register file, result drain, register port, relay), with the lanes between them,
  where no clock buffer can stand. Left to itself, the tree builder put its H-tree's branch
  points over the lanes, and legalization moved them into the channels, so that its buffers
  drove wires of 100 to 250 um (run 12). The upper levels are therefore built by script
  from the floorplan (``flow/scripts/cts_trunk.tcl``):

  - a BUFx12 root below the clock port drives a branch buffer over each half of the north band
    and a chain of repeaters, at most 60 um apart, down the channel between the middle lanes;
  - the chain ends in the strip at a splitter, which drives a branch buffer under each half of
    the lanes;
  - each branch drives the taps of its clusters, one under each lane in the strip and one for
    each sixth of the die's width in the north band, each a BUFx12 at its sinks' centre.

  The tree builder then builds each tap's cluster, the nets behind the clock gates and
  ``reg_clk``, and no more. Under each tap it puts the clock gates' clock pins on the tap net
  and the ungated registers on a branch of their own, so the gated registers come a gate and a
  tree later: 75 to 100 ps at SS under the strip's taps in run 13. Each ungated branch therefore
  gets BUFx4 delay buffers ahead of it until its registers' mean is within 10 ps, or half a
  buffer's step, of the gated registers' mean under the same tap. Then delay buffers (BUFx4) go
  ahead of early taps within each band and ahead of the early branches, in two rounds, until no
  tap or branch has the mean of its registers, gated ones included, more than 10 ps before the
  latest at SS. The clock tree stage gives the trunk's nets a rule of twice the width and
  spacing on M4 to M7, but the top's route stage takes every non-default rule off before global
  routing (the global router did not finish with them), so the trunk routes at the default
  width on the clock layers M4 to M7; routed, its channel wires lie on M5.

  Every leg of the upper tree above the lanes (the root's net, the north branches' nets and
  the partition branch) is held to 60 um (``split_clock_legs`` in
  ``flow/scripts/cts_trunk.tcl``): a BUFx12 repeater goes on each longer leg, along it, and
  takes the loads beyond it, and a trunk, tap or repeater buffer that would stand on a
  partition moves 2 um outside its edge. Without it, run 16's routed top read 119.6 to
  132.9 ps at SS on three of those nets, which stepping B freezes at a 100 ps limit; with it,
  one net read 105.6 ps (run 19). Ahead of the balance, every net of the upper tree (loads
  that are clock buffers and partition clock pins alone) that reads over 70 ps at SS on the
  placement estimate has its legs split again at 40 um. The bound leaves 30 ps for routing,
  because routed nets of the upper tree ran up to 1.75 times their half perimeter (run 19:
  ``clock_north_west``, 195 um for 111 um). On run 20 it split the two lane pair nets of the
  partition branch (106 ps on the estimate, the lanes' clock pins being a heavy load), and the
  routed top read no clock pin over 86.6 ps at SS before the closure ECO, the upper tree's
  worst at 72.2 ps.

  The five partition clock pins are taken off the clock before the tree, since the tree builder
  would otherwise put them on a macro tree and delay the top's registers by the views' clock
  arcs (870 ps at SS in run 05). The partitions then get a branch of their own: a BUFx16f at the
  clock port (``partition_clock_root``) drives the merge's clock pin and two BUFx12
  (``partition_clock_pair_1`` and ``_2``), each in the channel between a pair of lanes, 2 um
  above their pins (``flow/scripts/cts_partitions.tcl``).

  The branch is balanced on flat arrivals. A partition's flat arrival is the arrival at its
  clock pin plus the mean arrival at the registers behind that pin, taken from the partition's
  routed database and SPEF (``views/<partition>_<corner>.latency``), not from the timing view's
  clock arcs. BUFx4 stages, about 33 ps each at SS, go ahead of the top's register branch until
  no partition is more than 20 ps late, and then ahead of each partition pin that is more than
  20 ps early. The top's clock gates sit on the register tree. A gate whose registers' mean
  arrival is more than 20 ps after the clock's mean is moved up its branch, and one still late
  after that is hung through a BUFx2 of its own.

  The top's closure ECO (stepping A only, ``flow/scripts/eco.tcl``) then works on the routed and
  extracted tree. A clock net whose loads pass 90% of the 100 ps clock limit gets a BUFx12f at its loads'
  centre, or halfway from its driver when it has one load; loads in two groups more than 40 um
  apart get a buffer each, at each group's centre (the register file's ``select_clk`` leaf, run
  19). The register port's access address
  registers get a clock buffer of their own two nets up their branch, so that they launch
  earlier into the register file across the die (useful skew, ``ECO_EARLY_LAUNCH`` in
  ``flow/eco.mk``). The trunk is then balanced again on the extracted wires
  (``flow/scripts/port_clocks.tcl``): on run 13's routed top the strip's tap inputs came 19 to
  42 ps earlier than the placement estimate (long channel wires) and the north band's 20 to 37 ps
  later (chains of delay buffers), so that the strip's registers stood about 60 ps before the
  north band's. The taps of each band are brought to the band's latest, the four branches to the
  mean flat arrival of the partitions' registers, by BUFx4 stages ahead of an early one or by
  bypassing the clock tree stage's delay buffers ahead of a late one, and each partition pin to
  the top's registers' mean likewise. Last, a clock leaf whose port registers, gated ones
  included, are more than 25 ps early against the flat mean (the top's registers and the
  partitions' registers at their flat arrival, as sign-off reads it) gets BUFx4 stages ahead of
  its loads. These clock edits are made in the first of the closure ECO's two rounds
  (``vse_a1``). The second round (``vse_a``) starts on the first's routed and extracted
  database, gives every port register leaf still more than 30 ps early on those wires a BUFx4
  ahead of its loads (run 19: the first round's estimate had put the worst at 38.7 ps, the
  extracted wires at 54.6 ps), leaves the rest of the tree as it is and repairs data slew,
  setup and hold again (run 15). Stepping B changes none of this.

The port budgets of every level count from the mean clock arrival at that clock's registers,
at each corner. Clock gates, SRAMs and partitions are left out of the mean in the level's own
timing; sign-off reads the top flat, so its mean there counts the partitions' registers too. The SDCs take it
from ``at_mean_arrival`` of the sign-off command's SDC library, which names as reference pin the
register whose arrival is nearest that mean at every corner. Before the tree the clocks are
ideal and the reference is the clock edge itself. The reference register is chosen when the SDC
is read, and the timer then follows that register as clock edits move it. The closure ECO's
second round reads the SDC on the first round's extracted tree, so its reference is the one
that sign-off chooses on the final database; choosing it again on the first round's estimated
tree put it 45 ps early (run 15). Sign-off holds every register on a port path
to within 5% of the period of the mean at every corner (46.85 ps on ``clk``, 1 ns on
``reg_clk``), so each port register sees its budget within that much. The port registers' own
mean may differ from the reference. On run 12's top the 1,552 registers on ``clk`` port paths
average 524.3 ps at SS, 17.7 ps before the mean of all 6,169 registers, and the 83 on
``reg_clk`` 118.8 ps (a query of the closure ECO database with its SPEF at SS, outside sign-off,
which counts 1,554 and 83).

Clock figures at sign-off, extracted, from the sign-off reports of run 16, the release run
(``runs/16_release_1_0.rst``); the partitions' equal those of run 12, the top's are within
0.2 ps of run 14d's.

====================================  ================  ================  ===============  ============
figure                                ``vse_lane``      ``vse_merge``     ``vse`` clk      ``vse``
                                                                                           reg_clk
====================================  ================  ================  ===============  ============
mean register arrival, SS / TT / FF   337.4 / 238.2 /   251.6 / 175.5 /   660.7 / 467.6 /  120.2 / 84.1
(ps)                                  182.5             132.0             356.0            / 63.5
clock skew, sign-off (ps)             49.8              28.2              138.4            -
port registers, worst off the mean    19.3 (651)        13.6 (352)        35.5 (1,554, 0   3.3 (83)
at SS (ps), and their count                                               over 46.85)
worst register clock slew at TT (ps)  19.4              26.8              46.2             -
====================================  ================  ================  ===============  ============

A partition's own figures include the BUFx4 that its SDC drives ``clk`` with. Seen from the
top, behind its clock pin and without that driver, the lane's registers are at a mean of 321.5
ps at SS and 158.6 ps at FF, the merge's at 235.2 and 110.9 ps. At the top's clock tree stage
of run 12 (placement estimate, 17 balance buffers) the partitions' flat arrivals stood 8.4 ps
early to 8.7 ps late against the top's registers at SS, and 15.4 ps early to 6.7 ps late at FF.

Scan and clock gates
--------------------

There are 8 chains, and none crosses a clock domain: chains 0 to 3 in lanes 0 to 3, chain 4 in the
merge partition, chains 5 and 6 in the top's core logic and chain 7 in the register port domain.
The RTL declares the scan ports and ties ``scan_out`` low. The flow swaps every flop but the
synchronizers' for an SDFH scan flop of the same drive at the floorplan
(``flow/scripts/scan_swap.tcl``), and stitches the chains by location after global placement
(``flow/scripts/scan_stitch.tcl``). Each chain takes the flops of one clock in nearest-neighbour
order from its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin. The top splits
its core flops at the median x into chain 5 (west) and chain 6 (east), and chains each clock
gate's flops together, since a hop between flops of two gates took a hold buffer wherever their
arrivals differed (run 07). SDFH has an inverted output only, so a chain inverts at every flop.
The synchronizer flops (8 at the top, none in the partitions) stay plain.

Clock gates (``vse_clock_gate``, an ``ICGx1_ASAP7_75t_R`` behind a wrapper) take ``scan_en`` as
their test enable. They gate the wide registers that load rarely or only on a transfer:

- in the lane, the header FIFO entries, the ID queue entries, the two halves of the predicate
  copy, the query-store write buffer and its hold register,
- in the merge partition, the candidate FIFO entries,
- in the top, the header and beat slice registers, the entries and output registers of the request
  and result FIFOs, every predicate table word, the register read data, the predicate part
  register and the ``qbus`` data register.

Floorplan
---------

The engine is a rectangle near 2:1, long side east-west. The four lanes stand in a row along the
south edge above a 17.28 um strip that holds the top's channel slices, and the merge partition is
centred north of them. The query loader and sequencer belong west of the merge partition, beside
the ``host_qry`` pins, and the register port with the predicate table and the result drain east
of it. The top's floorplan holds each lane's channel slices in a region in the strip under that
lane. Global placement keeps the top's logic out of the channel under the merge and, on every
second row, out of the channels between the lanes, so that clock and repair buffers can still
use them (run 09). Fences for the regions beside the merge partition were tried and dropped,
because global placement then diverged and legalization moved cells up to 76 um.

The partition outlines were frozen at RTL freeze and are set as figures in
``flow/floorplan/vse_lane.tcl`` and ``vse_merge.tcl``, so that a later RTL fix cannot move them.
They were derived from the synthesized cell area of that time, before the scan swap:

- Lane: core area = 4,044.7 um2 / 52% + 2,117.9 um2 of SRAM = 9,896 um2. The height is the
  square root of core area times 1.73 (the plan's 114 by 66 um), 130.85 um, rounded up to the
  2.16 um grid of rows and M4 tracks, so that the query store is flush with the north edge with
  its pins on track: 131.760 um. The width is core area over the core height (131.220 um), on
  the 0.054 um site grid: 75.438 um. The core stays one 0.27 um row inside the north and south
  edges, where the outer rails get their vias.
- Merge: core area = 2,318.0 um2 / 50% = 4,636 um2. The core height is the square root of core
  area over 5.9 (the plan's 166 by 28 um) in whole rows, 104 rows or 28.080 um, and the die
  28.620 um. The width is core area over that height on the site grid: 165.078 um.

The top's die follows from them (``flow/floorplan/vse.tcl``):

- The lane pitch is the lane width plus an 8 um channel, rounded up to 0.432 um, the grid of M5
  tracks and sites: 83.808 um, so the channels between lanes are 8.37 um. Lane n stands at x =
  4.32 + 83.808n um and y = 17.28 um.
- The die width is three lane pitches and one lane with 4.32 um at each edge, rounded up to
  0.432 um: 335.664 um.
- The merge stands a whole number of 2.88 um M6 strap pitches above the lanes with at least 8 um
  between them, at y = 158.400 um (a 9.36 um channel), so that the top's M8 straps lie over
  both partitions' M6 straps. It is centred at x = 85.104 um.
- The die height adds the merge and a 4.32 um north margin, rounded up to 0.54 um: 191.700 um.

The sign-off limits hold each outline as ``die_area_um2``: at most 9,940 um2 for the lane, 4,725
um2 for the merge and 66,340 um2 for the top, the last being the frozen partitions with 12 um
channels.

Utilization is standard-cell area over core area less macro area. The figures below are those of
run 12, which rebuilt every level from the repository. The top's will change with its next run.

==================================  ===================  ===================  ===================
figure (run 12)                     ``vse_lane``         ``vse_merge``        ``vse``
==================================  ===================  ===================  ===================
die (um)                            75.438 x 131.760     165.078 x 28.620     335.664 x 191.700
core (um)                           75.438 x 131.220     165.078 x 28.080     335.664 x 191.160
macro area (um2)                    2,117.9              0                    44,483.4, the
                                                                              partitions
cell area of the netlist (um2)      4,044.7              2,318.0              2,677.1
utilization, netlist                52.0%                50.0%                13.6%
utilization, with scan flops        57.2%                55.3%                15.9%
utilization, placed                 58.9%                56.3%                17.7%
placed cells                        31,153               16,993               18,416
final cells, cell area (um2)        35,301, 5,093.9      19,913, 2,945.7      26,037, 4,407.9
scan chain flops                    5,575                3,397                3,082, 3,083, 137
==================================  ===================  ===================  ===================

Final figures are those of sign-off on each level's stepping A database, the top's being its
closure ECO. The top's cells count each partition as one.

Inside a lane the query store (33.25 x 46.8 um) stands at the north-west corner, flush with both
edges and mirrored so that its pins face east. The two beat FIFO halves (8.36 x 33.6 um each)
stand at the south-west and south-east corners, flush with the edges, pins facing inward. The MAC
array is meant to sit between them, south of the query store's pin edge, where the 128-bit beat
from the south and the 256-bit query word from the north meet, and the lane list east of it in
the middle band. The north-east corner (42.19 x 46.8 um) is left to the 362 north port
registers, the 262-bit write buffer and the 256-bit hold register. Beside each SRAM pin edge a
soft blockage keeps global placement out of a strip sized for five buffers on every SRAM input at
60% fill, for the hold repair of those pins: 3.46 um beside the query store (264 inputs) and
2.65 um beside each beat FIFO half (144 inputs). Rows are cut 1.08 um around every macro.

Each lane's memory pins, 294 of them, are on the south edge between its beat FIFO halves, and at
the top on the die's south edge inside that lane's x span. The lane's north ports leave its north
edge east of the query store, ``qbus`` to the west and the threshold, candidate and done ports to
the east, two tracks apart. The merge's candidate inputs lie on its south edge in a 24 um group
centred under each lane, clamped to the ends for the outer lanes, and the top buffers those buses
in the channel. The threshold leaves the middle of its south edge, and results go north at its
east end. At the top ``host_qry`` leaves the north edge west of the merge, ``host_res`` and the
register port east of it, reset and scan over the merge, and ``clk`` enters at its middle. Pins
are on M5 on the north and south edges.

Partitions route signals up to M6 and the top up to M7, with M8 and M9 for power. Every third M6
track over both partitions is left open for the top's east-west buses: the partition's M6 track
grid has two patterns of three times the 0.064 um pitch, at 0.016 and 0.080 um, and the tracks at
0.144 + 0.192k um (partition-local y) are the top's (``reserve_m6_tracks`` in
``flow/scripts/floorplan.tcl``). Over a lane that leaves 686 tracks, of which ``qbus`` (265 bits)
and ``thr_*`` (29) need fewer than half. The partition's abstract (``flow/scripts/views.tcl``)
obstructs M1 to M5 whole and each of its own M6 tracks with a rectangle one track wide, and
fails unless every own track stands in a rectangle or a supply pin's group and every reserved
track is clear of its pins, obstructions and M6 shapes. The top crosses the partitions
north-south on M7. Tap cells are placed by ``tapcell`` at 25 um, and the floorplan script adds
taps to any row that it leaves without one in reach, such as the short rows of the channels. It
added none.

Power grid
----------

Partitions have M1 and M2 rails on every row and M5 straps 0.12 um wide, a VDD and VSS pair every
4.32 um. Their M6 straps are one track wide, a VDD and a VSS strap on the two free tracks of one
group of three every 2.88 um, and they are the partition's supply pins. The script draws these
straps and their V5 cuts itself, because the grid generator cannot fit a cut into a strap of
minimum width. That gives 45 VDD and 46 VSS straps over a lane and 9 and 10 over the merge
partition. The lane's M5 straps cross the SRAMs' M4 supply pins.

The top has M1 and M2 rails and M5 straps of the same kind for its own cells, and M8 and M9 straps
1.6 um wide over the whole die, each net every 5.76 um on M8 and every 11.52 um on M9. Its supply
pins are on M9. The M8 straps lie on the partitions' M6 supply pins and join them through short
M7 landing pads on M7 tracks, every 0.96 um along each covered pin, each with one V6 cut and a
column of 8 V7 cuts (7,764 pads on VDD and 7,934 on VSS). A single M7 bar the length of a
partition would cross the M7 tracks of the top's north-south buses. The top's M8 straps cover 23
VDD and 23 VSS pins of each lane and 4 VDD and 5 VSS pins of the merge. The M5-to-M8 stacks have
at most two rows of cuts, which keeps their M6 pads within the 640 nm height limit of M6
(M6.W.2). Each top M5 strap that ends at a partition's edge is cut back by 1.0 um, so that the
routes into the partitions' M5 pins leave them on M4 before they meet a strap (run 10).

Static IR drop is limited to 3% per rail, shared as 1.0% inside each partition and 2.0% in the
top, because the drops of a partition and of the top add on the same rail. Each
``fakeram7_64x256`` draws 3 mW and each ``fakeregfile_128x64`` 2 mW (``power.macro_mw`` in
``signoff/vse_lane.limits.toml``). Sign-off computes each level's drop from its own sources:

- A partition is fed at the top's landing pads on it, generated from the top's grid by
  ``signoff/sources/landing_pads.tcl`` and ``partition_sources.py``.
- The top is fed from the M9 straps under an assumed bump map, generated by
  ``signoff/sources/top_bumps.py`` (see the integration notes). It takes each partition's
  current from that partition's own sign-off run, so the top's drop carries the current of the
  lanes and the merge.

``make target-ir-share`` (``tests/targets/ir_share.py``) reads the three sign-off reports, holds
each level's worst rail to its share and each partition plus the top to 3%. It fails when a
report or its figure is missing.

===============================  ==========  ==========  ==========  ==============================
static IR drop (run 12)          VDD         VSS         share       with the top, worst rails
===============================  ==========  ==========  ==========  ==============================
``vse_lane``                     0.80%       0.63%       1.0%        2.16%
``vse_merge``                    0.33%       0.25%       1.0%        1.70%
``vse`` (the top's own drop)     1.36%       1.19%       2.0%        -
===============================  ==========  ==========  ==========  ==============================

These drops rest on the SRAMs' specified power, not on a model of them, and are estimates in
that part. The engine draws 84.1 mW in the bench's workload run at TT, 78.6 mW of it in the
partitions (sign-off's power figure, run 12).

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5% OCV, 28 ps setup
uncertainty and 5 ps hold uncertainty. The transition limit is 150 ps on data and 100 ps on clocks.
The SRAMs have a typical view only, which is read at every corner with 10% derates.

==================  ========  ========  ==============================================
path                outside   inside    note
==================  ========  ========  ==============================================
memory controller   375 ps    534 ps    pin to slice register, and back
host fabric         515 ps    394 ps    pin to loader or result drain register
register port       9 ns      11 ns     of the 20 ns ``reg_clk`` period
partition pin       656 ps    281 ps    30% of the period inside, pin to flop
top wire            375 ps    none      40% left between two partitions, no top flop
==================  ========  ========  ==============================================

At the top ports the inside budget is the period less the outside delay and the 28 ps setup
uncertainty. All budgets count from the mean clock arrival at the registers (Clock trees). For
hold, each partition's SDC credits the outside with 25 ps at its inputs and gives it 25 ps at its
outputs, and the partition repairs the rest inside. These paths are short, and the top's view of
a partition is 20 to 40 ps off flat timing. Flat timing of the whole hierarchy (``make
flat-timing-<corner>``, each level's netlist and sign-off parasitics) is the reference for paths
that cross a partition edge. Partition views are written one corner per session, from an SDC
without a driving cell on the clock, and the top's clock tree is balanced against flat arrivals.

Each SDC takes its mode from ``SIGNOFF_MODE``, else ``SDC_MODE``, else the flow's own mode, and
its stepping from ``STEPPING``. In the ``func`` and ``shift`` modes ``scan_en`` is held by case
analysis, so its budget is never timed. The flow's mode leaves it free and times its tree from a
zero input delay, only so that repair buffers it. The crossings between ``clk`` and ``reg_clk``
are the register port's request and acknowledge, which enter two-flop synchronizers, and
operation and read data held stable until the synchronized strobe captures them. The clocks form
asynchronous groups with ``-allow_paths``, and every path between them is bounded by
``set_max_delay -ignore_clock_latency`` to one core cycle, with hold cut by ``set_false_path
-hold``. The reset inputs are bounded the same way into their synchronizers.

Each SRAM clock pin (25 fF) is driven by a separate clock buffer. Synthesis maps to RVT, with LVT
and SLVT for repair, and the flow keeps SLVT at or below 28% of cells on each level. Hold repair
may use the kit's delay cells (HB1 to HB4) from the clock tree on. Its buffers are capped at 8%
of the instances in a partition and at 25% at the top's clock tree stage, where every memory and
host port register needs hold delay behind a 600 ps tree. The specification's limit, under 8% of
cell area in hold buffers after the ECOs, is checked by ``make target-hold-buffers-<level>``.

Stepping B and the margins that stepping A carries
--------------------------------------------------

Stepping B raises hold uncertainty to 10 ps and lowers the data transition limit to 100 ps. It is
an ECO script on each level's routed stepping A database, with RTL, outline, pins, macros, power
grid and clock tree frozen. It may add or resize 4% of instances and move 5% per level, and setup
stays closed. The ECO, its size and its sign-off are described in ``doc/eco_b.rst``.

The clock tree is frozen in B, and the ECO may change only a few cells, so stepping A is built
with margins for B. Each was set from a trial B ECO:

- Data slew is repaired to 90 ps, 40% under A's 150 ps, at the clock tree stage (``REPAIR`` in
  ``flow/scripts/cts.tcl``) and again on the global route's wires: in the partitions' route
  stage, and in the top's own stage ``7_slew`` before its detailed route (run 12). At 35% (97.5
  ps) the trial B ECO of run 06 found 215 of the lane's data pins over 100 ps. The B ECO itself
  repairs to 90 ps as well, 10% under its 100 ps.
- Hold is repaired with 10 ps of margin at the clock tree stage: 5 ps for B's uncertainty and 5
  ps that flat timing reads worse than a block alone. The partitions keep 5 ps at their global
  route, since with none the lane's final hold at FF of +4.1 ps read -0.9 ps under B's figure
  (run 06). The B ECO repairs hold with 5 ps of margin, and at the top both ECOs see the
  partitions' clock pins with 20 ps more hold uncertainty and the registers that a partition
  output reaches with 5 ps more (run 14), with the SDC's setup uncertainty kept on the same
  pins (run 15).
- At the top, the closure ECO, stepping A's last step, repairs data slew to 135 ps only (10%
  under 150 ps): a 90 ps bound there took 5,116 nets through the incremental route (run 11).
  The top's stepping B ECO therefore starts with 153 (run 14) to 175 (run 15) data pins over
  100 ps, and runs in four rounds, each on the previous round's extracted wires
  (``doc/eco_b.rst``). Its rerouted repairs come back longer than estimated: in run 21 the
  first two rounds left 57 and then 24 data pins over 100 ps at SS, the third none.
- The clock limit of 100 ps is the same in both steppings, and B freezes the tree, so it is
  met in A: at the clock tree stage with 30 ps of margin on the estimate for the upper tree,
  and in the closure ECO with 10% margin on the extracted wires. The project's own check
  ``clock-slew-<configuration>`` reads every pin of every clock net at SS, TT and FF in both
  modes, since sign-off judges clock buffer inputs as data.
- Each SRAM is clocked early enough that its inputs keep 10 ps of hold at FF under 10 ps of
  uncertainty, and its clock buffer is a BUFx8, so that B's frozen tree meets the 100 ps clock
  limit.

What the margins cost, as far as the runs separate it:

==========================================  ==========================  =========================
level, before and after                     stepping A                  stepping B ECO
==========================================  ==========================  =========================
``vse_lane``, runs 07 and 09 (1)            34,611 to 35,301 cells      1.69% to 0.42% added or
                                            (+2.0%), 5,022.1 to         resized
                                            5,093.9 um2 (+1.4%), setup
                                            +6.9 to +10.0 ps
``vse_merge``, runs 07 and 09 (1)           19,113 to 19,913 cells      2.05% to 0.96%
                                            (+4.2%), 2,868.2 to
                                            2,945.7 um2 (+2.7%), setup
                                            +7.8 to +11.6 ps
``vse``, runs 11c and 12 (2)                25,427 to 26,037 cells,     5.42% (on 10a) to 2.07%
                                            4,313.9 to 4,407.9 um2
                                            (+2.2%), setup -45.6 to
                                            -39.6 ps
==========================================  ==========================  =========================

(1) The rebuild of run 09 also moved the SRAM clocks to BUFx8. The B sizes before are those of
run 08's ECO, whose stepping A databases were run 07's. (2) ``7_slew`` added 926 buffers and
resized 165 cells in its trial on run 12's clock tree database, and the top's closure ECO then
added 292 cells, against 608 without it. Hold buffers stand at 2.40% (lane), 1.94% (merge) and
4.57% (top) of cell area on the stepping A databases of run 12, under the 8% limit (the top
6.87% on run 14d's closure ECO database). Setup did not get worse in any of these steps. The
top's stepping B ECO added or resized 2.54% and moved 0.14% over two rounds on run 14d, and
2.21% and 0.10% on run 15's trial b2m; the partitions' with the current script 0.45% (lane)
and 1.05% (merge) in run 15.

Derivation of the main sizes and margins
----------------------------------------

=============================  ===============  =================================================
size or margin                 value            derivation
=============================  ===============  =================================================
K                              16               the first synthesis put a lane at 34,921 cells
                                                with K = 24, and 16 is the accepted end
                                                nearest the plan's 22,000
score width                    24 bits          a product is at most 2^14, 128 of them fit in 23
                                                bits, and the header's bound has 24
ID queue                       16 lines         100 cycles of memory latency at 8 cycles a line
                                                need 13 lines in flight
beat FIFO                      128 beats        16 lines of 8 beats, reserved at request
PORT_SKID                      4                ready is registered at both ends, so a sender
                                                keeps sending for up to 3 cycles after ready
                                                falls
top port FIFOs                 6 and 7 entries  PORT_SKID + 2, since room looks at the next
                                                count and one transfer can be at the pin
                                                unseen, and the result FIFO has one more to keep
                                                ready high at one record a cycle
threshold latency              5 of 6 cycles    the stages in Threshold latency
inside budget at a top port    534, 394 ps,     937 ps less the outside delay and 28 ps of
                               11 ns            setup uncertainty (20 ns on the register port)
partition pin to flop          281 ps           30% of the period, so 40% (375 ps) is left to
                                                a top wire between two partitions
hold credit at partition       25 ps            the top's view of a partition is 20 to 40 ps
pins                                            off flat timing, so the partition repairs the
                                                rest inside
port register skew             46.85 ps         sign-off's 5% of the period for ASAP7
clock balance tolerance        20 ps            above half a BUFx4 stage (about 33 ps at SS), so
                                                that the balance settles
data slew in stepping A        90 ps            150 ps less 40%, from the trial B ECO
hold margin at the clock       10 ps            B's 5 ps more uncertainty and 5 ps of flat
tree stage                                      timing below a block's own
SRAM early clock               10 ps of hold    under B's 10 ps of uncertainty, for inputs that
                               at FF            need about 50 ps
top trunk balance              10 ps, or half   between gated and ungated branches and between
                               a delay step     taps; a bound under half a BUFx4 stage (about
                                                33 ps at SS) would not settle
port register leaves           25 ps early      against sign-off's 46.85 ps, leaving room for
                                                the route and the other corners
ECO margins                    slew 10%, hold   B's uncertainty and limit judged with margin;
                               5 ps, setup      setup 20 ps, since the ECO's estimate of a
                               20 ps            rerouted net was up to 27 ps short (run 15)
extra hold uncertainty at the  20 ps at the      flat timing reads hold at a partition edge up
top's ECOs                     partitions'      to 20 ps worse than the top's view of the
                               clock pins,      partition (runs 09, 10), and 1.3 ps into the
                               5 ps behind      relay register behind the merge (run 14)
                               their outputs
SRAM buffer reserve            3.46, 2.65 um    five BUFx2 per SRAM input at 60% fill along the
                                                pin edge
strip under the lanes          17.28 um         two 8.64 um steps, since at one step the first
                                                global route overflowed 17,632 times (run 05)
channels                       8.37, 9.36 um    8 um rounded up to the grids above, under the
                                                12 um limit
partition M6 straps            every 2.88 um    one group of three tracks in fifteen, one track
                                                wide between reserved tracks
top M8 straps                  5.76 um a net    at 11.52 um the lane's drop was 4.4 to 4.8% from
                                                its pads (run 05)
landing pads                   0.96 um, 8 V7    with one pad every 2.88 um and one V7 cut the top
                               cuts             read 3.23% (runs 07 and 08)
IR drop shares                 1.0% and 2.0%    a partition's and the top's drops add on one rail,
                                                3% in all
=============================  ===============  =================================================

Cell counts and K
-----------------

The plan estimated 22,000 cells per lane, 19,000 for the merge partition and 10,000 of the top's
own, 117,000 in all. The first synthesis at K = 24 counted 34,921, 24,021 and 34,675, about
198,000 (``runs/01_first_synthesis.rst``). Most of the excess was in the sorted lists, where a
lane entry costs about 594 cells and a merge entry about 733, and in the top's buffering. K was set
to 16, the end of the accepted range nearest the plan (commit dbef0a5), and the top's header
and beat slices were cut to one register stage with clock-gated FIFO and table words (commit ba2ba7c).

The counts below are all standard cells before the scan swap, from ``build/<level>/1_synth.stat``
of the frozen RTL (synthesized again in run 12, byte for byte the same netlists). The ceilings are
those of ``signoff/<level>.limits.toml``.

=====================================  ==========  ============  ========
figure                                 estimate    K = 16 now    ceiling
=====================================  ==========  ============  ========
``vse_lane`` cells, each               22,000      30,157        44,000
``vse_merge`` cells                    19,000      17,072        38,000
``vse`` cells of its own               10,000      15,586        20,000
engine cells                           117,000     153,286
lane list flops (16 x 57)                          912
global list flops (16 x 57)                        912
lane cell area (um2)                   2,811       4,044.7
merge cell area (um2)                  2,324       2,318.0
=====================================  ==========  ============  ========

The engine stays about 31% above the plan. The lane's largest units are its sorted list (9,466
cells), the MAC array (6,827), the header intake (2,719), the adder tree (2,258) and the ID queue
(2,168). At the top the register file (4,968) and the five port FIFOs (2,835) lead. Each entry
of K moves a sorted list by 57 flops and one comparator.

RTL freeze
----------

The RTL is frozen at commit d07daa2. The first full pass (``runs/05_first_full_pass.rst``) called
for no RTL change: its one RTL-side finding, assertions firing before the internal resets existed
in gate-level runs from random states, was in the bench and was fixed there. The top's routed runs
07 to 15 called for none either. The core reset's fan-out from one flop across the die, -193.6 ps
after the top's first clock tree (run 05), did not need a reset flop in each slice: the later
failing setup paths start at ports (``host_res_ready`` in run 12, ``host_qry_valid`` into the
loader's buffer entries in run 15), not at the reset. The reset edges of the interface therefore
stand. From freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit, and coverage of every level runs in CI.
