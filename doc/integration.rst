Integration of lindau-vse
=========================

The accelerator carries eight engines, one per pair of LPDDR5X-8533 x32 channels. Each engine sits
next to its memory controller, with the four lanes' memory channels on its south edge, and reaches
the host fabric and the register bus from its north edge. The engine relies on its neighbours for
the rules below. Port timing and formats are in the interface document.

Memory controller
-----------------

- For each query, in the order the host loads queries, the controller streams each lane's shard
  as headers, ending with a header that has last set. An empty shard is one header with no line and
  last set.
- A vector request carries the line ID. The controller must find the line's vector from it and
  return exactly 8 beats, beat 0 first, in request order.
- Vector requests must be served whether or not the lane is taking headers. A lane stops taking
  headers while its ID queue is full, and only returned vectors empty it, so a controller that
  waits for header room before serving requests deadlocks.
- Line IDs must be unique across the four shards of a query, since a result record carries no
  lane number.
- The header bound must be at least the line's true score. A lane skips any line whose bound is
  below its threshold, so a line with a low bound can be missing from the result.
- The controller's queues for this engine must be reset with the engine's ``rst_n``. Requests
  issued before a core reset are not tracked after it, and beats for them would be taken as beats
  of new requests.

Host fabric
-----------

- The query and result channels of this engine must be reset with ``rst_n``. A core reset drops
  every query in the engine and truncates a result stream in progress, and the engine drops query
  beats until the next one with ``host_qry_first`` set.
- Results come back in load order, K records a query, with last on the K-th. Tags are returned
  as loaded and need not be unique.
- A predicate entry may be rewritten only after the host has received the last record of every
  query it sent with that entry, including queries that the engine has not yet accepted. Queries
  dropped by a core reset are exempt. A zero ``IN_USE`` count does not make a rewrite safe, because
  a query that selects the entry may still be in the fabric.
- The engine holds ``host_qry_ready`` low while all 16 slots are in use, and at times while one is
  free (see the interface document). The fabric must not depend on a query being taken while
  results of earlier queries wait on ``host_res``.

Clocks and resets
-----------------

=============  ==========  =======  =============================================================
port           func        shift    requirement
=============  ==========  =======  =============================================================
``clk``        1.067 GHz   100 MHz  from the memory controller's clock, at the die's north middle
``reg_clk``    50 MHz      100 MHz  any phase, asynchronous to ``clk``
``rst_n``      active low           at least 4 ``clk`` edges low with ``clk`` running
``reg_rst_n``  active low           at least 4 ``reg_clk`` edges low with ``reg_clk`` running
=============  ==========  =======  =============================================================

Both resets may be asserted at any time. The engine synchronizes their release. Either may be
pulsed alone, with the outcome given in the interface document.

Test
----

``scan_en`` must be static in each mode: 0 in functional mode and 1 during shift. It is buffered
inside the engine without a register, so the tester drives it directly, and a capture cycle is a
cycle with ``scan_en`` low. The 8 chains are chain 0 to 3 in lanes 0 to 3, chain 4 in the merge
partition, chains 5 and 6 in the top's core logic and chain 7 in the register port domain. Chain 7
shifts on ``reg_clk`` and the others on ``clk``. The scan flops have an inverted output only, so
every chain inverts its data at each flop. Chain lengths follow each placement and are listed in
the specification's floorplan table. The shift simulation passes on both partitions' final
netlists (``runs/05_first_full_pass.rst``); the top's final netlist does not exist yet.

Physical
--------

- The engine is a rectangle near 2:1, long side east-west. Its size at the latest placement is in
  the specification's floorplan table, and the outline is frozen with the routed stepping A
  database.
- Every memory channel of lane n leaves the south edge inside lane n's x span, lane 0 at the west
  end. The host streams leave the north edge, ``host_qry`` over its west quarter and ``host_res``
  and the register port over its east quarter, and ``clk`` enters at the middle of that edge on
  M5.
- The engine routes signals up to M7 and carries its own M8 and M9 power straps, 1.6 um wide, each
  net every 5.76 um on M8 and every 11.52 um on M9. Its supply pins are on M9, where the parent
  connects.
- Static IR drop inside the engine is limited to 3% per rail, and the parent's own drop adds to
  it. The engine's figures assume that the parent lands 16 um bumps on the M9 straps, VDD and VSS
  alternating every 25 um along rows 50 um apart and centred on the die, so that each rail's
  bumps stand 50 um apart (``signoff/sources/top_bumps.py``). A parent with another bump map
  must give it, and the drop must be computed again. The partitions' drops are in the run record
  ``runs/05_first_full_pass.rst``; the top's is not computed yet.
- Input and output delays at the ports are taken from the memory controller (375 ps), the host
  fabric (515 ps) and the register bus (9 ns), counted from the mean clock arrival at the port
  registers. Port drivers are assumed no weaker than ``BUFx4_ASAP7_75t_R``.

Hand-off views
--------------

``make handoff`` writes the views of every level in both steppings from its final database, the
top's from its closure ECO (``build/vse_a``) and its stepping B ECO (``build/vse_b``). Each goes to
``build/handoff/<level>_<stepping>/``, for example ``build/handoff/vse_A/``, with a
``MANIFEST.txt`` that names the database, its SHA-256 and the commit whose flow made it.

========================  ==========================================================================
file                      contents
========================  ==========================================================================
``<level>.gds``           the level's final layout
``<level>.lef``           pins, and obstructions over every layer that the level occupies; a
                          partition leaves every third M6 track open for the top's buses
``<level>_<corner>.lib``  timing view at SS, TT or FF, each written with that corner alone
``<level>.v``             final netlist, and ``<level>.pg.v`` with VDD and VSS connections
``<level>.spef``          parasitics of the final database, for every corner
``<level>_<mode>.sdc``    constraints of the functional (``func``) or scan shift (``shift``) mode,
                          with the stepping's hold uncertainty (5 ps in A, 10 ps in B) and
                          transition limit
========================  ==========================================================================

The kit has one set of extraction rules, so one SPEF serves all three corners. The SDC files are
the project's constraints as sign-off reads them, written out as plain commands at SS. Port delays
count from a reference pin, the port register whose clock arrival is nearest the mean.

The timing views need care in three places:

- Their arcs carry no OCV derate, so the parent applies its own. With the specification's 5%
  derates, flat timing of run 12's databases reads input setup and hold up to 49.3 ps and
  clock-to-output delays up to 41.4 ps beyond the top's view at SS (45.2 and 22.8 ps for the lane).
- An output's table already holds the wire and pins of the port's net inside the block. A parent
  that reads it at its own load alone is early by that share, up to 23.2 ps on the merge
  partition's result outputs and 20.9 ps on the top's at SS, for a 3 fF load.
- Each output is timed with no load on the other outputs. In the top one buffer drives
  ``host_res_valid`` and the gating of ``host_res_data``, so those outputs grow later with the
  load on ``host_res_valid``: at 5 fF there, ``host_res_data[63]`` is 7.9 ps later at FF than the
  view gives.

``make handoff`` checks each folder and fails when a check fails. The abstract's pin names,
directions, shapes and obstruction layers must match the database, and both netlists must hold
every instance of the database. A sample of about 20 inputs and 13 outputs of each view must match
sta on the hand-off netlist and SPEF with the same SDC and no derates. Each written SDC must give
the setup and hold slack at SS that the project's SDC gave on the database. On run 12's databases
every folder passed, and every sampled arc matched to 0.00 ps.
