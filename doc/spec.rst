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
reference model is ``model/vse_model.py``.

Parameters
----------

============  =====  ==========================================================
name          value  meaning
============  =====  ==========================================================
K             24     depth of both sorted lists, results per query, 16 to 32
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
  Headers enter through the port register into a header FIFO of at least 6 entries, whose ready
  means room for 4 more. A skid register behind it decodes ID, attributes, bound, last and no line.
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
  A line that enters the lane list goes into a candidate FIFO that feeds ``cand_*`` under the
  partition port rule. When that FIFO lacks room for one more line the MAC array pauses. Once the
  last header has passed the bound check, and the ID queue, the MAC array and the candidate FIFO
  are empty, the lane sends an end marker for the slot and pulses ``done_valid``.

Merge partition
---------------

Candidate FIFOs
  Four FIFOs of 8 entries in flops, one per lane, each behind its port register. Ready means room
  for 4 more.

Round-robin arbiter
  Takes one FIFO head per cycle. An end marker is counted and not inserted. Once a lane's end marker
  has been taken, that lane's FIFO is not served until the drain of the slot has ended and the list
  is cleared. Without this rule a long host stall that keeps a drain pending would let the next
  query's candidates enter the current list.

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
  Each memory channel of each lane has a register slice in the south strip. The header and beat
  slices are 2-entry skid buffers toward the pins and registered toward the lane. The request slice
  is a FIFO of at least 6 entries. Each slice holds its outward ready low while in reset.

Query loader
  Frames queries by ``host_qry_first``, packs beats 1 to 8 into 4 words and issues one QWRITE per
  2 cycles. It records the slot's tag and predicate entry. A query takes a free slot with beat 0 and
  is loaded after beat 8.

Sequencer
  Starts the next loaded slot once every lane has reported done for the slot before. The register
  file in the east region reads the selected entry and sends it west in three parts, one per cycle,
  with one register stage in the channel. The sequencer sends them as PRED parts 0 to 2 and then
  START. A slot is freed when the merge partition reports it drained.

Threshold relay
  One register stage from the merge partition's ``thr_*`` to all four lanes.

Result drain
  A FIFO of at least 6 entries takes ``res_*``, attaches the slot's tag and feeds a skid register
  on ``host_res``.

Register port
  The ``reg_clk`` side registers the request and its fields at the same edge and keeps them until
  the ack. The core side synchronizes the request through ``vse_sync``, carries out the access on
  the register file (predicate table, in-use counts, status) and raises its ack, which is
  synchronized back. The ``reg_clk`` side captures the read data when the synchronized ack rises.
  The fields are stable while the request is seen, so they cross without synchronizers. The
  register side's reset clears only the request and the handshake state, never the fields.

Threshold latency
-----------------

The specification allows 6 cycles from the merge partition accepting an insert to every lane's
bound check using the new threshold. We use 5, which leaves 1 stage for timing.

=====  ==============================================================================
cycle  stage
=====  ==============================================================================
0      the arbiter takes a candidate and the global list compares it
1      the list holds the new entry and its K-th score
2      the merge threshold register drives ``thr_*`` at the merge pins
3      the top's relay register drives ``thr_*`` at the lane pins
4      the lane's input register holds it
5      the lane's copy of the merge threshold holds it, and the bound check compares against it
=====  ==============================================================================

Each level asserts its share: 2 cycles in the merge partition, 1 in the relay, and 2 in the lane,
where an update at the pin in cycle c is used by the bound check in cycle c + 2. The slot check
sits between the input register and the copy, so the compare sees a registered threshold. The testbench
checks the whole path from the ports on each update.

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

ASAP7 scan flops have no asynchronous reset, so every flop outside the reset synchronizers has a
synchronous reset. The core reset pipeline is:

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

Scan and clock gates
--------------------

There are 8 chains, and none crosses a clock domain: chains 0 to 3 in lanes 0 to 3, chain 4 in the
merge partition, chains 5 and 6 in the top's core logic and chain 7 in the register port domain.
The RTL declares the scan ports and ties ``scan_out`` low, and the flow stitches the chains.

Clock gates (``vse_clock_gate``, an ``ICGx1_ASAP7_75t_R`` behind a wrapper) take ``scan_en`` as
their test enable. They gate register banks that load rarely: the lane's predicate copy, the
query-store write buffer, the ID queue entries, both sorted lists, the merge FIFOs, the predicate
table and the slot tables.

Floorplan
---------

The sizes below are the plan's first estimate. They are derived from the cell estimates and the
macro sizes, and will be derived again from the first synthesis. The floorplan script snaps them to
the 0.27 um rows and 0.054 um sites.

=========================  ================  =======================================================
object                     size (um)         place
=========================  ================  =======================================================
die                        296 x 162         near 2:1, long side east-west
lane, 4 times              66 x 114          row along the south edge, 8 um channels between
south strip                296 x 8           top's register slices, below the lanes
merge                      166 x 28          centred north of the lanes, 8 um channel
top regions                65 x 28 each      west (loader, sequencer) and east (register port,
                                             predicate table, result drain) of the merge
``fakeram7_64x256``        33.25 x 46.8      lane north-west corner, mirrored, pins east
``fakeregfile_128x64``     8.36 x 33.6       lane south-west and south-east corners, pins inward
=========================  ================  =======================================================

The width is 4 lanes of 66 plus 3 channels of 8 and 4 um at each edge, 296 um. The height is the
8 um strip, the 114 um lanes, the 8 um channel, the 28 um merge and 4 um at the north edge, 162 um.
The two top regions and the merge fill the width (65 + 166 + 65).

Utilization is standard-cell area over core area less macro area, at the floorplan, from the
synthesized netlist. A lane's core is 7,524 um2 and its macros take 1,556 + 2 x 281 = 2,118 um2,
so 5,406 um2 are left. At 52% that holds 2,811 um2 of cells, 0.128 um2 for each of the 22,000
estimated cells. The merge partition has 4,648 um2 without macros, and at 50% it holds 2,324 um2,
0.122 um2 a cell for 19,000 cells.

Inside a lane the MAC array stands between the two beat FIFO macros, south of the query store's
pin edge, where the 128-bit beat from the south and the 256-bit query word from the north meet. The
lane list sits east of the MAC array in the middle band. The north-east corner (32.75 x 46.8 um)
keeps only the 362 north port registers, the 262-bit write buffer and the 128-bit hold register,
752 scan flops of 0.36 um2, about 18% of the corner. Header intake and fetch are at the south.

Each lane's memory pins, 294 of them, are on the die's south edge inside the lane's x span. The
host and register pins leave the north edge and ``clk`` enters at its middle. The merge's candidate
inputs lie on its south edge, each as close as it can be to its lane. For an outer lane that is up
to about 60 um east or west of the lane's pins, and the top buffers the bus in the channel.

Partitions route M1 to M6 and the top M1 to M7, with M8 and M9 for power. Every third M6 track
(0.064 um pitch) over both partitions is left open for the top's east-west buses. Over a lane that
gives 593 tracks, of which ``qbus`` (265 bits) and ``thr_*`` (29) take half. The top crosses the
partitions north-south on M7. Channels are 8 um, within the 12 um limit. The flow's tap insertion
skips rows as short as those in the channels, so the floorplan script places their taps, and the
channels can hold clock and repeater buffers.

Power grid
----------

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. An M6 strap must
fit between two reserved tracks, so it is at most two tracks wide and there are many of them. The
lane's M5 straps cross the SRAMs' M4 supply pins. The top has M8 and M9 straps over the whole die,
its M8 straps over the partitions' M6 straps, joined through M7 landing pads.

Static IR drop is limited to 3% per rail, shared as 1.0% inside each partition and 2.0% in the top,
because the drops add. Each ``fakeram7_64x256`` draws 3 mW and each ``fakeregfile_128x64`` 2 mW. The
top's sign-off configuration gives each partition instance its power as macro power, taken from the
partition's own workload power including its SRAMs, so that the top's drop carries the current of
the lanes and the merge partition.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 28 ps setup
uncertainty and 5 ps hold uncertainty. The transition limit is 150 ps on data and 100 ps on clocks.

==================  ========  ========  ==============================================
path                outside   inside    note
==================  ========  ========  ==============================================
memory controller   375 ps    534 ps    pin to slice register, and back
host fabric         515 ps    394 ps    pin to loader, drain or skid register
register port       9 ns      11 ns     of the 20 ns ``reg_clk`` period
partition pin       none      281 ps    30% of the period, pin to flop, each partition
top wire            375 ps    none      40% left between two partitions, no top flop
==================  ========  ========  ==============================================

At the top ports the inside budget is the period less the outside delay and the 28 ps setup
uncertainty. Budgets count from the mean clock arrival at the port registers. For hold, each
partition's SDC sets a minimum input delay that leaves the outside at least 25 ps, and the partition
repairs the rest inside. These paths are short, and the top's view of a partition is 20 to 40 ps off
flat timing. Flat timing of the whole hierarchy, in all corners, is the reference for paths that
cross a partition edge. Partition views are written one corner per session, from an SDC without a
driving cell on the clock, and the top's clock tree is balanced against flat arrivals.

Each SRAM clock pin (25 fF) is driven by a separate clock buffer. The SRAM inputs need about 50 ps
of hold, which we meet by clocking each SRAM early from the register tree, not with delay chains.
Synthesis maps to RVT first, with LVT and SLVT for repair, and a flow script keeps SLVT at or below
28% of cells on each level.

Stepping B
----------

Stepping B raises hold uncertainty to 10 ps and lowers the data transition limit to 100 ps. It is an
ECO script on each level's routed stepping A database, with RTL, outline, pins, macros, power grid
and clock tree frozen. It may add or resize 4% of instances and move 5% per level, and setup stays
closed. Since the clock tree is frozen, the SRAMs' early clock is sized in A for 10 ps of hold
uncertainty. A trial B ECO on the first full pass measures the ECO against 4% and 5% and sets the
hold and slew margins of A's repair.

Cell counts and K
-----------------

The figures below are the plan's estimates. None is measured yet. The first synthesis fills in the
measured column, and the sizes above are derived again from it. K can move between 16 and 32 then,
which changes each sorted list by 57 flops and one comparator per entry.

=====================================  ==========  ================
figure                                 estimate    first synthesis
=====================================  ==========  ================
``vse_lane`` cells, each               22,000      not yet measured
``vse_merge`` cells                    19,000      not yet measured
``vse`` cells of its own               10,000      not yet measured
engine placed cells                    117,000     not yet measured
lane list flops at K = 24              1,368       not yet measured
global list flops at K = 24            1,368       not yet measured
lane cell area at 52% (um2)            2,811       not yet measured
merge cell area at 50% (um2)           2,324       not yet measured
=====================================  ==========  ================
