Interface of lindau-vse
=======================

The engine ``vse`` queues up to 16 queries from the host fabric, scans four shards on its four
lanes for each and returns the K best passing lines of each query, in load order. Each lane has a header, vector
request and vector beat channels to the memory controller. The host loads queries and receives
results over two streams, and programs the predicate table through a register port on its own
clock. K is 16 in this release. Everything below is stated for the top ports, and then for the
ports of the two partitions, ``vse_lane`` and ``vse_merge``.

Top ports
---------

Lane n is 0 to 3. In the RTL every output comes from a flop, through at most an inverter or, for
``host_res_data[63]``, an AND with ``host_res_valid``, and the flow adds a buffer at each port.
``dir`` is seen from the engine.

==========================  ===  =====  ========================================================
port                        dir  width  meaning
==========================  ===  =====  ========================================================
``clk``                     in   1      core clock, 1.067 GHz
``rst_n``                   in   1      core reset, active low, asynchronous assertion
``mem_l{n}_hdr_valid``      in   1      header channel of lane n
``mem_l{n}_hdr_ready``      out  1
``mem_l{n}_hdr_data``       in   128    header, see below
``mem_l{n}_vreq_valid``     out  1      vector request of lane n
``mem_l{n}_vreq_ready``     in   1
``mem_l{n}_vreq_addr``      out  32     line ID of the requested vector
``mem_l{n}_vbeat_valid``    in   1      vector beat of lane n
``mem_l{n}_vbeat_ready``    out  1
``mem_l{n}_vbeat_data``     in   128    16 dimensions of a vector
``host_qry_valid``          in   1      query load
``host_qry_ready``          out  1
``host_qry_data``           in   128    query beat
``host_qry_first``          in   1      set on beat 0 of a query
``host_res_valid``          out  1      result stream
``host_res_ready``          in   1
``host_res_data``           out  64     result record
``reg_clk``                 in   1      register port clock, 50 MHz, asynchronous to ``clk``
``reg_rst_n``               in   1      register port reset, active low, asynchronous assertion
``reg_req``                 in   1      access request
``reg_we``                  in   1      1 for a write
``reg_addr``                in   16     byte address
``reg_wdata``               in   32     write data
``reg_ack``                 out  1      access acknowledge
``reg_rdata``               out  32     read data, valid while ``reg_ack`` is high on a read
``scan_en``                 in   1      scan shift enable, static in each mode
``scan_in``                 in   8      chain inputs
``scan_out``                out  8      chain outputs
==========================  ===  =====  ========================================================

Chains 0 to 3 are lanes 0 to 3, chain 4 is the merge partition, chains 5 and 6 are the top's core
logic and chain 7 is the register port domain, clocked by ``reg_clk``.

Data formats
------------

Signed fields are two's complement. Dimension j of a 16-dimension beat sits in bits [8j+7:8j].

=================  =========  ============================================================
field              bits       meaning
=================  =========  ============================================================
header ID          [31:0]     line ID, unsigned
header attributes  [95:32]    attribute bitmap
header bound       [119:96]   score bound, signed
header last        [120]      last header of the shard for this query
header no line     [121]      the header carries no line
header             [127:122]  ignored
query beat 0       [6:0]      tag, returned in each result record of the query
query beat 0       [8:7]      predicate table entry
query beat 0       [127:9]    ignored
query beat b       [127:0]    dimensions 16(b-1) to 16(b-1)+15, b = 1 to 8
vector beat b      [127:0]    dimensions 16b to 16b+15, b = 0 to 7
result score       [23:0]     score, signed
result line ID     [55:24]    line ID
result tag         [62:56]    tag of the query
result last        [63]       set on the K-th record of the query
=================  =========  ============================================================

The score of a line is the sum over the 128 dimensions of the query element times the vector
element. It lies between -2,080,768 and 2,097,152, so it never reaches -2^23.

A line passes the predicate when no term of its entry is enabled, or when for at least one enabled
term t the attributes ANDed with mask t equal match t. The engine returns, per query, the K best
passing lines of all four shards. Lines are ranked by score, higher first, and equal scores by line
ID, lower first. When fewer than K lines pass, the list is filled with null records (score -2^23,
line ID 0xFFFFFFFF). ``model/vse_model.py`` computes exactly this result.

A header with no line set is skipped, but its last bit counts. An empty shard is sent as one
header with both no line and last set.

Top channel rules
-----------------

The top channels are valid/ready. A transfer takes place at a rising ``clk`` edge at which both
valid and ready are high. The engine's ready outputs do not depend on the valid input in the same
cycle. The engine holds an output valid, with its data unchanged, until the transfer, except that a
core reset drops it (see below). The engine does not require the same of its senders, since it takes
only what is transferred.

The memory controller sends on each lane, for each query in load order, the shard's headers ending
with one that has last set. Headers of the next query may follow at once. They wait inside the lane
until the query starts there, and ``mem_l{n}_hdr_ready`` falls when the lane's header buffer is
full. The lane issues one vector request for each header that passes the predicate and the bound
check, in header order. The memory controller returns exactly 8 beats per request, beat 0 first, in
request order, and must serve requests whether or not headers are being taken. The lane reserves
room for all 8 beats before it issues the request, so ``mem_l{n}_vbeat_ready`` is high whenever the
core is out of reset. A beat without an outstanding request is a protocol error with no specified
outcome.

A query is 9 beats on ``host_qry``, with ``host_qry_first`` set on beat 0 only. The engine holds
``host_qry_ready`` low in reset and, between queries, while none of its 16 slots is free. Once beat
0 is taken the query has its slot. Ready is registered, and the engine counts a beat that it has
not yet seen as a possible beat 0, so ready is also low at these times:

- While exactly one slot is free, ready is high in at most every other cycle between queries, and
  low in the cycle after beat 0 is taken.
- When a query has taken the last free slot, ready is high in at most every other cycle while beat
  8 is awaited, once beats 0 to 7 have been taken.

The loader frames queries as follows:

- After a core reset it drops beats until one with first set.
- A beat with first set in the middle of a query abandons the partial query and starts a new
  query in its slot.
- After beat 8 the query is loaded, and beats without first set are dropped until the next first.

A 10-beat query therefore loads its first 9 beats, and a 7-beat query followed by a first is
dropped. Queries start and return results in load order. A query's K records leave on ``host_res``
best first, with no record of another query between them, and with last set on the K-th. Tags
need not be unique. With the host always ready, the K records of a query leave in K consecutive
cycles.

Registers
---------

Registers are 32 bits at byte addresses. An address that is not a multiple of 4 is unmapped.
Reads of unmapped addresses return 0. Writes to read-only or unmapped addresses are ignored and
acknowledged. The predicate table and the in-use counts live in the core domain, so a core reset
sets them to the values below and a register port reset does not touch them.

=======================  ====  ===========  ===================================================
address                  kind  reset        contents
=======================  ====  ===========  ===================================================
0x0000 ``ID``            RO    0x56534531   identification
0x0004 ``PARAMS``        RO    0x00441010   K [7:0], slots [15:8], lanes [19:16], entries [23:20]
0x0008 ``STATUS``        RO    0x00000010   free slots [4:0], loaded and not started [12:8],
                                            busy [16]
0x0010 + 4e ``IN_USE``   RO    0x00000000   count for entry e [4:0]
0x0100 + 0x80e + 0x10t   RW    0x00000000   ``MASK_LO`` of entry e, term t, attribute bits [31:0]
0x0104 + 0x80e + 0x10t   RW    0x00000000   ``MASK_HI``, attribute bits [63:32]
0x0108 + 0x80e + 0x10t   RW    0x00000000   ``MATCH_LO``
0x010C + 0x80e + 0x10t   RW    0x00000000   ``MATCH_HI``
0x0140 + 0x80e           RW    0x00000000   ``ENABLE`` of entry e, term t in bit t [3:0],
                                            bits [31:4] read 0
=======================  ====  ===========  ===================================================

Here e and t run from 0 to 3. ``STATUS`` counts a slot as used from the load of its query, once
beat 8 is taken, until its drain has ended, and ``busy`` is set while any slot is used. A query
whose beats are still arriving is not counted. A loaded query starts when the sequencer has sent its
START, 20 cycles after every lane has finished the query before. Query store writes, which take the
bus first, and a register read that meets a predicate part can delay the START by up to 5 cycles.
``IN_USE[e]`` counts the loaded queries that select entry e and whose drain has not ended. A
drain ends when the merge partition has passed the query's K-th record to the result drain. That
is before the record leaves on ``host_res``: a few cycles when the host takes records at once, and
any number of cycles while ``host_res_ready`` is low, since the record waits in the result
drain's FIFO.

Register port handshake
-----------------------

The port is a four-phase request and acknowledge on ``reg_clk``. Inputs are sampled and outputs
driven at its rising edge.

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It keeps them
   stable while ``reg_req`` is high.
2. The engine carries out the access in the core domain and then raises ``reg_ack``. A write has
   taken effect in the core before ``reg_ack`` rises. On a read ``reg_rdata`` holds the data while
   ``reg_ack`` is high. On a write its value is not specified.
3. The host lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The host may raise ``reg_req`` again once it has sampled
   ``reg_ack`` low.

While both clocks run and both domains are out of reset, ``reg_ack`` rises at most 6 ``reg_clk``
cycles after ``reg_req`` is first sampled high and falls at most 6 cycles after ``reg_req`` is first
sampled low. Most of that is the two synchronizers. The access itself takes a few core cycles,
well within the bound. Accesses never overlap, so two accesses to one address take effect in the
order of their handshakes.

``reg_clk`` may stop in its low phase and restart, outside a register port reset. Scanning goes on,
and a pending access completes once ``reg_clk`` runs again.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer. ``rst_n`` and
``reg_rst_n`` must each stay low for at least 4 rising edges of their own clock, with the clock
running. After its two-flop synchronizer the core reset passes through four more register stages
before it reaches the logic of any unit, so every unit enters and leaves reset in the same cycle.
The register port reset takes a pipeline of the same depth on ``reg_clk``. Below, edge 1 is the
first rising edge of the domain's clock that samples the reset input at its new level, and
"after edge n" is the value that the edge drives.

======================  ========================================================================
event                   behaviour at the ports
======================  ========================================================================
``rst_n`` falls         every core ready output is low after edge 2, and a transfer into the
                        engine up to edge 2 is discarded. ``host_res_valid`` and every
                        ``mem_l{n}_vreq_valid`` are low after edge 5, and may still transfer
                        up to edge 5.
``rst_n`` held low      no core channel takes or offers a transfer
``rst_n`` rises         every unit makes its first normal update at edge 7, or at edge 8 when
                        the synchronizer resolves late. Each ready output is high after that
                        edge, so the first transfer is at edge 8 (9).
``reg_rst_n`` falls     ``reg_ack`` is low after edge 2
``reg_rst_n`` held low  no request is sampled and ``reg_ack`` stays low
``reg_rst_n`` rises     the register side samples ``reg_req`` again at edge 7, or at edge 8 when
                        late
======================  ========================================================================

A core reset alone, in mid-traffic, has this outcome:

- Every query that is loading, loaded, running or draining is dropped. A partly sent result stream
  stays truncated (fewer than K records and no last), since ``host_res_valid`` falls without a
  transfer.
- The predicate table, the in-use counts and all thresholds return to their reset values, and all
  16 slots are free. A write that meets a core reset may stand or be cleared (below), so the host
  writes the table again after a core reset.
- Vector requests issued before the reset are forgotten. The memory controller's queues for this
  engine and the host fabric's query and result channels must be reset with ``rst_n``.
- A register access that the core side has not acknowledged by edge 4 is held without
  ``reg_ack`` until the core leaves reset, and then carried out from the start on the reset state,
  also when the core had begun it. A read returns the reset value, and a write stands.
- An access that the core side has acknowledged by edge 4 is not carried out again. The register
  side completes it on that acknowledge, with ``reg_ack`` rising by the third rising edge of
  ``reg_clk`` after edge 5 (the fourth when the synchronizer resolves late), which can come after
  the release. A read returns the word from before the reset, whole. A write took effect before
  the reset and is cleared by it.
- The register domain keeps running and no handshake is broken.

A register port reset alone has this outcome:

- The register side abandons any handshake and ``reg_ack`` is low after edge 2.
- An access that the core side had already seen is completed there, and its ack is discarded. A
  write pending at the reset has therefore taken effect entirely or not at all. The host cannot
  tell which and must write the register again.
- A request that the register side samples at edge 3 or earlier can still reach the core side
  and be carried out there, since the register side clears its request only at edge 5.
- Scanning, loading and draining go on unchanged.

When both resets are asserted together, the core side comes out of its reset while the register
side may still hold the request of an abandoned access, so a pending write may take effect after
the core reset or not at all. The order is free, and the host writes the table again after the
core reset in any case.

An access in the first cycle after either reset ends behaves like any other:

- After a core reset, a header, vector beat or query beat 0 offered at the first edge at which
  its ready is high (edge 8) is taken and processed normally. A query beat 0 there starts a query
  of exact results. A register request raised in that cycle is carried out on the reset state.
- After a register port reset, a request that is high at edge 7 is sampled there. The register
  side holds it until the core side has dropped the ack of any abandoned access, then carries it
  out. A request that the host raised while the port was in reset and keeps high is taken the
  same way.

Where requests meet
-------------------

The cases below are the ones in which two requests can reach one address or resource. Each states
the outcome, or that the order is free.

Register write during a query load
  The loader keeps only the entry number of a query, from beat 0. The entry's words are read when
  the query starts, which is after its load and cannot be seen by the host. A write to the
  selected entry during the load, or at any time before the start, is therefore a rewrite under
  the rule below. A write to another entry, a read, or a write to a read-only address has no
  effect on the load. ``STATUS`` and ``IN_USE`` count a query from the third ``clk`` edge after
  the one that takes its beat 8.

Register read during a predicate send
  A register read of the table and the sequencer's sending of an entry share the table's
  selector. The read goes first, and the part waits one cycle. Neither result changes.

Predicate rewrite
  A query uses its entry as the entry stands in the cycles just before the query starts: the
  sequencer reads the entry's three parts one after another, each in its own cycle (a register
  read of the table can delay a part by a cycle), sends each to every lane, and then starts the
  query. A write that lands between two parts' reads gives that query a mix of old and new words,
  which the rule below excludes. A query that has started, running or draining, is not affected by any later write. The
  host must rewrite an entry only after it has received the result record with last set of every
  query that it has sent with that entry, including queries that the engine has not yet
  accepted. Queries dropped by a core reset are exempt. A zero ``IN_USE`` count alone is not
  enough, since a query that selects the entry may still be in the host fabric. If the host
  writes at another time, a query that has not started may use the old words, the new words or a
  mix. Each 32-bit register word is then old or new independently, all four lanes use the same
  words for one query, and the results are K ranked records of lines that pass the words used.
  ``result_well_formed`` in the model checks such a result without the predicate.

Results of two queries
  Queries return their records in load order. The K records of a query leave best first, with
  last on the K-th, and no record of another query comes between them. The next query's first
  record may follow the last one in the next cycle, so the host separates queries by last, since
  tags need not differ. A record's tag is attached when it enters the result drain's FIFO, so a
  slot loaded again before its records leave does not change them.

Slot reuse
  A slot is free again when its drain has ended, and the next query may load into it at once. Its
  results are exact. A lane resets its copy of the merge threshold to -2^23 when a query starts and
  then takes only threshold updates of that query's slot, so nothing from the slot's earlier query
  reaches it.

Threshold updates of another slot
  A lane ignores a threshold update whose slot is not its current slot. This happens in normal
  operation, when the merge partition is still inserting the candidates of a query that the lanes
  have finished. It has no effect on results.

Equal scores and equal line IDs
  Equal scores are ranked by line ID, lower first, wherever the lines come from, so the result does
  not depend on arrival order. Line IDs must be unique across the four shards of a query. If two
  lines carry one ID, both are ranked as separate lines. Two lines with the same score and ID give
  identical records, so their order cannot be seen.

Bound below the score
  The host must give every line a bound at least its score. A lane skips a passing line whose bound
  is below its current threshold (signed, strict). The threshold is never above the K-th best score
  of the lines scored so far. When some lines score above their bound, the engine returns the K
  best of the passing lines after leaving out some of those lines. A line of the exact result whose
  bound holds is still returned, possibly at a better position. ``result_allowed`` in the model
  checks a result against this rule.

Query store
  A new query is written into a free slot while another slot is being read for scoring. Writes use
  the cycles between reads and never touch the running slot, so the order is free.

Status reads
  A read of ``STATUS`` or ``IN_USE`` in the cycle in which a query loads or a drain ends returns the
  value before or after the event. The order is free.

Resets of one domain
  The outcomes of a core reset alone, of a register port reset alone, of both together and of an
  access in the first cycle after each are given under Resets.

Partition ports
---------------

Every partition port except ``clk`` and ``scan_en`` is registered inside the partition next to its
pin, and top wires between two partitions carry no flop. Flow control on partition ports is a valid
with a registered ready. A transfer takes place in every cycle in which valid is high at the
receiver's pin. Ready is a registered level from the receiver that means room for at least 4 more
transfers. The sender registers ready at its pin and launches a transfer only in a cycle in which
its registered copy is 1. The receiver must take every transfer that arrives up to 3 cycles after it
drove ready low, and its buffer is sized for that. The top units that face a partition follow
the same rule. ``rst_n`` of a partition is a synchronous reset from the top's reset stage. It
stays low for at least 4 cycles, and every valid and ready output is low after the second edge
that samples it low.

``vse_lane`` ports:

===============  ===  =====  =====  ==============================================================
port             dir  width  edge   meaning
===============  ===  =====  =====  ==============================================================
``clk``          in   1      north  core clock
``rst_n``        in   1      north  synchronous reset
``scan_en``      in   1      north  scan enable
``scan_in``      in   1      north  chain input
``scan_out``     out  1      north  chain output
``hdr_valid``    in   1      south  header from the lane's slice
``hdr_ready``    out  1      south  room for 4 more headers
``hdr_data``     in   128    south  header
``vreq_valid``   out  1      south  vector request
``vreq_ready``   in   1      south  room for 4 more requests in the slice
``vreq_addr``    out  32     south  line ID
``vbeat_valid``  in   1      south  vector beat
``vbeat_ready``  out  1      south  high outside reset
``vbeat_data``   in   128    south  beat
``qbus_valid``   in   1      north  query bus operation, always taken
``qbus_op``      in   2      north  0 QWRITE, 1 PRED, 2 START, 3 ignored
``qbus_addr``    in   6      north  QWRITE {slot, word}, PRED part [1:0], START slot [3:0]
``qbus_data``    in   256    north  QWRITE word or PRED part
``thr_valid``    in   1      north  threshold update, one cycle
``thr_score``    in   24     north  merge K-th score
``thr_slot``     in   4      north  slot of the update
``cand_valid``   out  1      north  candidate or end marker
``cand_ready``   in   1      north  room for 4 more in the merge FIFO
``cand_score``   out  24     north  score
``cand_id``      out  32     north  line ID
``cand_slot``    out  4      north  slot
``cand_end``     out  1      north  end marker, score and ID not used
``done_valid``   out  1      north  one-cycle pulse, lane finished the slot
``done_slot``    out  4      north  slot
===============  ===  =====  =====  ==============================================================

QWRITE writes query-store word w of slot s at address {s, w}. Word w holds beats 2w+1 in bits
[127:0] and 2w+2 in bits [255:128], so dimension d of the word is at bits [8(d-32w)+7:8(d-32w)].
Two QWRITEs are at least 2 cycles apart. PRED part 0 carries mask 0 [63:0], match 0 [127:64],
mask 1 [191:128] and match 1 [255:192], part 1 the same for terms 2 and 3, and part 2 the enables
in [3:0]. PRED is sent only while the lane is idle. START makes the slot current, clears the lane
list, sets the lane's copy of the merge threshold to -2^23 and lets headers in. A lane sends each
scored line that enters its list as a candidate. After the last header, once every survivor is
scored and all candidates sent, it sends one end marker and pulses ``done_valid``.

``vse_merge`` ports:

=================  ===  =====  =====  ===========================================================
port               dir  width  edge   meaning
=================  ===  =====  =====  ===========================================================
``clk``            in   1      north  core clock
``rst_n``          in   1      north  synchronous reset
``scan_en``        in   1      north  scan enable
``scan_in``        in   1      north  chain input
``scan_out``       out  1      north  chain output
``cand{n}_valid``  in   1      south  candidate of lane n
``cand{n}_ready``  out  1      south  room for 4 more in FIFO n
``cand{n}_score``  in   24     south
``cand{n}_id``     in   32     south
``cand{n}_slot``   in   4      south
``cand{n}_end``    in   1      south  end marker
``thr_valid``      out  1      south  one cycle, on each change of the full list's K-th score
``thr_score``      out  24     south  K-th score
``thr_slot``       out  4      south  slot of the list
``res_valid``      out  1      north  result entry
``res_ready``      in   1      north  room for 4 more in the result drain
``res_score``      out  24     north  score, -2^23 for a null record
``res_id``         out  32     north  line ID, 0xFFFFFFFF for a null record
``res_slot``       out  4      north  slot
``res_last``       out  1      north  K-th entry of the slot
``drained_valid``  out  1      north  one-cycle pulse, drain of the slot ended
``drained_slot``   out  4      north  slot
=================  ===  =====  =====  ===========================================================

The merge partition sends a threshold update when its list becomes full and on each later change of
its K-th score. Once it has taken a lane's end marker it does not serve that lane's FIFO again until
the drain of the slot has ended and the list is cleared, so a candidate of the next query can never
enter the current list.
