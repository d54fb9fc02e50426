Integration of lindau-vse
=========================

The accelerator carries eight engines, one per pair of LPDDR5X-8533 x32 channels. Each engine sits
next to its memory controller, with the four lanes' memory channels on its south edge, and reaches
the host fabric and the register bus from its north edge. The engine relies on its neighbours for
the rules below. Port formats and the outcome of every request are in the interface document
(``doc/interface.rst``), and the design's own figures in the specification (``doc/spec.rst``).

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

Host fabric and register bus
----------------------------

- The query and result channels of this engine must be reset with ``rst_n``. A core reset drops
  every query in the engine and truncates a result stream in progress, and the engine drops query
  beats until the next one with ``host_qry_first`` set.
- Results come back in load order, K records a query, with last on the K-th. Tags are returned
  as loaded and need not be unique.
- A predicate entry may be rewritten only after the host has received the last record of every
  query it sent with that entry, including queries that the engine has not yet accepted. Queries
  dropped by a core reset are exempt. A zero ``IN_USE`` count does not make a rewrite safe, because
  a query that selects the entry may still be in the fabric.
- A core reset clears the predicate table, so the host writes it again after every core reset.
- The engine holds ``host_qry_ready`` low while all 16 slots are in use, and at times while one is
  free (see the interface document). The fabric must not depend on a query being taken while
  results of earlier queries wait on ``host_res``.
- The register port is a four-phase request and acknowledge on ``reg_clk``. The bus keeps
  ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high, and raises a new
  request only after it has seen ``reg_ack`` low. With both domains out of reset ``reg_ack``
  follows ``reg_req`` within 6 ``reg_clk`` cycles. A request that meets a reset of either domain
  is held or abandoned as the interface document states, never half done.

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

Both resets may be asserted at any time, asynchronously. The engine synchronizes their release,
and every unit makes its first normal update at the 7th clock edge that samples the reset high
(the 8th when the synchronizer resolves late). Either may be pulsed alone, with the outcome given
in the interface document.

The port budgets count from the mean clock arrival at the engine's registers of that clock, at
each corner, not from the clock pin. The parent must therefore treat ``clk`` and ``reg_clk`` as
clock sinks with that insertion delay, and balance its own registers that talk to the engine
against it. The delays of the current database, per corner, are in the specification's clock
figures table (section Clock trees), with a BUFx4_ASAP7_75t_R driving each clock pin as the SDC
assumes. On release 1.0 (run 16) the mean arrival at the registers is 660.7, 467.6 and 356.0 ps
on ``clk`` and 120.2, 84.1 and 63.5 ps on ``reg_clk`` at SS, TT and FF. Each of the engine's
port registers stands within 46.85 ps of that mean on ``clk`` (1 ns on ``reg_clk``) at every
corner, which is where sign-off holds it: on run 16 within 35.5 ps (1,554 registers) and 3.3 ps
(83).

=====================  ===========  ==============  ============  =================================
interface              ports        outside, max    outside, min  drive and load assumed
=====================  ===========  ==============  ============  =================================
memory controller      ``mem_*``    375 ps          0 ps          BUFx4 drives inputs, 3 fF loads
host fabric            ``host_*``   515 ps          0 ps          BUFx4, 5 fF
register bus           ``reg_*``    9 ns            0 ns          BUFx4, 3 fF, against ``reg_clk``
reset and scan         ``rst_n``,   50% of the      0             BUFx4, 3 fF
                       ``scan_*``   period
=====================  ===========  ==============  ============  =================================

The figures are those of the ``func`` mode. In ``shift`` every port has 30% of the 10 ns
period. An input delay is the time from the parent's clock edge to the input pin, and an output
delay the time that the parent needs from the output pin to its capture edge. A minimum of 0 means that
the engine meets hold for inputs that change right at the reference edge, and that its outputs
do not change before it. ``rst_n`` and ``reg_rst_n`` are asynchronous. Their bound only keeps the
assertion within one cycle of their synchronizers.

Test
----

``scan_en`` must be static in each mode: 0 in functional mode and 1 during shift. It is buffered
inside the engine without a register, so the tester drives it directly, and a capture cycle is a
cycle with ``scan_en`` low. The 8 chains are chain 0 to 3 in lanes 0 to 3, chain 4 in the merge
partition, chains 5 and 6 in the top's core logic and chain 7 in the register port domain. Chain 7
shifts on ``reg_clk`` and the others on ``clk``, both at 100 MHz. The scan flops have an inverted
output only, so every chain inverts its data at each flop. Chain lengths are 5,575 (each lane),
3,397 (merge), and for the top those of its placement (3,082, 3,083 and 137 on run 16). The shift
simulation through every chain passes on the final netlists of every level in both steppings
(run 16, ``make signoff``).

Physical
--------

The engine is a rectangle of 335.664 x 191.700 um, long side east-west, frozen with the
partition outlines (specification, Floorplan). Signal pins are on M5, at least two tracks apart,
buses in bit order:

=================================================  =======  ===================================
pins                                               edge     x span (um)
=================================================  =======  ===================================
``mem_l0_*``                                       south    5.40 to 78.68
``mem_l1_*``                                       south    89.21 to 162.49
``mem_l2_*``                                       south    173.02 to 246.29
``mem_l3_*``                                       south    256.82 to 330.10
``host_qry_*``                                     north    0 to 85.10
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``  north    85.10 to 250.18
``clk``                                            north    167.82, a 0.024 x 0.192 um pin
``host_res_*``, ``reg_*``                          north    250.18 to 335.66
=================================================  =======  ===================================

The engine routes its signals on M1 to M7 over the whole die and carries M8 and M9 power straps
1.6 um wide over the whole die, each net every 5.76 um on M8 and every 11.52 um on M9 (M9
vertical). Its supply pins are the M9 straps, where the parent connects. The parent routes no
wire of its own over the engine.

Inside the engine the top's own east-west buses run on M6 over the partitions, on every third
M6 track, which the partitions leave to it. Anyone who places ``vse_lane`` or ``vse_merge`` from
their own views has the same rule: over a partition, the parent may use only the M6 tracks at
partition-local y = 0.144 + 0.192k um, and crosses north-south on M7. The partition's abstract
obstructs M1 to M5 whole and its own two M6 tracks of every three one track wide
(``reserve_m6_tracks`` in ``flow/scripts/floorplan.tcl``, ``flow/scripts/views.tcl``). A
partition's supply pins are its M6 straps, one track wide, a VDD and VSS pair every 2.88 um.

Power
-----

Static IR drop is limited to 3% per rail, shared as 1.0% in a partition and 2.0% in the top, and
the parent's own drop adds to it. The engine's figures assume that the parent lands 16 um bumps on
the M9 straps, VDD and VSS alternating every 25 um along rows 50 um apart, centred on the die:
rows at y = 20.85, 70.85, 120.85 and 170.85 um, 13 bumps a row from x = 17.83 to 317.83 um, the
first row starting with VDD and each next row with the other rail, so that each rail's bumps
stand 50 um apart in a row. Sign-off feeds each bump's rail at points 4 um apart on the M9
straps under the bump (``[power]`` in ``signoff/vse.common.toml``, generated by
``signoff/sources/top_bumps.py``). A parent with another bump map must give it, and the drop
must be computed again.

The drops of the current databases, and the engine's power in the bench's workload run, are in
the specification (section Power grid). The power rests on the SRAMs' specified figures (3 mW per
``fakeram7_64x256``, 2 mW per ``fakeregfile_128x64``), so it is an estimate.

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

Each view serves these steps at the parent:

===================================  ==========================================================
step at the parent                   view
===================================  ==========================================================
floorplan, placement, power plan     LEF (outline, pins, obstructions, supply pins), with the
                                     bump map above
routing to the pins                  LEF
block timing in the parent's STA     Liberty at the corner (SS for setup, FF and SS for hold,
                                     TT for power), with the SDC of the mode
flat timing across the boundary      netlist without power pins, SPEF of the corner, SDC
scan shift timing                    the same, with the ``shift`` SDC
gate-level simulation                netlist without power pins
LVS of the chip                      netlist with power pins, GDS
DRC and the chip's GDS               GDS
===================================  ==========================================================

The kit has one set of extraction rules, so one SPEF serves all three corners. The SDC files are
the project's constraints as sign-off reads them, written out as plain commands at SS. Port delays
count from a reference pin: the clock pin of the register of that clock whose arrival is nearest
the mean arrival at all the level's registers of that clock, at each corner.

The timing views need care in three places:

- Their arcs carry no OCV derate, so the parent applies its own. With the specification's 5%
  derates, flat timing of run 16's databases reads input setup and hold up to 48.7 ps and
  clock-to-output delays up to 46.1 ps beyond the top's stepping A view at SS (45.2 and 22.8 ps
  for the lane, 35.0 and 19.5 ps for the merge partition).
- An output's table already holds the wire and pins of the port's net inside the block. A parent
  that reads it at its own load alone is early by that share, up to 23.2 ps on the merge
  partition's result outputs and 19.8 ps on the top's at SS, for a 3 fF load (run 16).
- Each output is timed with no load on the other outputs. In the top one buffer drives
  ``host_res_valid`` and the gating of ``host_res_data``, so those outputs grow later with the
  load on ``host_res_valid``: at 5 fF there, ``host_res_data[63]`` was 7.9 ps later at FF than
  the view gives (run 12; not measured again).

``make handoff`` checks each folder and fails when a check fails. The abstract's pin names,
directions, shapes and obstruction layers must match the database, and both netlists must hold
every instance of the database. A sample of about 20 inputs and 13 outputs of each view must match
sta on the hand-off netlist and SPEF with the same SDC and no derates. Each written SDC must give
the setup and hold slack at SS that the project's SDC gave on the database. On run 16's databases
all six folders passed every check, and every sampled arc matched to 0.00 ps.

What was not checked
--------------------

- The top is signed off in stepping A only. In stepping B, ``vse_b`` is SIGNOFF OPEN on
  electrical: 24 pins over 100 ps of slew at SS, 20 data pins (worst 217.9 ps) and 4 clock
  buffer inputs of the frozen partition clock branch (worst 126.9 ps), in ``signoff/pending`` with
  their cause (run 16). The partitions are signed off
  in both steppings.
- The top's setup passes by 10.9 ps in run 16; three trials of the same flow in run 15 read
  -7.4 to -8.9 ps on the same path (``host_qry_valid`` into the loader), so the margin is thin.
- The top's global route leaves 100 of overflow before its detailed route, which then routes
  with no violation.
- Sign-off reads the databases, not the hand-off views. ``make handoff`` compares the views with
  the databases on a sample of ports only, without derates.
- IR drop is static only, under the assumed bump map. Dynamic drop, electromigration and
  crosstalk were not analysed.
- The SRAMs are the kit's placeholder macros with behavioural models written by the project and
  a typical timing view only, timed at every corner with 10% derates. Their timing and power are
  estimates.
- No parent wire over the engine, no bump map but the one above, and no merge of the engine's
  GDS into a chip were tried.
