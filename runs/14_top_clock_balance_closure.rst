Run 14: the top's clock balanced on the extracted wires, port register skew closed
===================================================================================

Runs: the top from its clock tree stage on run 13's placement (the partitions unchanged), with
the ungated branches under each tap balanced at the clock tree stage (cts_trunk.tcl), then its
closure ECO four times on the same routed database (14a to 14d below), each signed off; trial
ECOs on run 13b's routed database; the stepping B ECO of the top on the last closure ECO
database. The flow of 14a is that of commit 8460578, that of 14d that of d7add1c.

Cause of run 13b's port register skew
-------------------------------------

A query of run 13b's databases (the top's registers grouped by the tap above them, gated or
not, on a port path or not; ``arrival_max_rise`` at SS with the SDC's derates) gave three
causes:

- Under each tap the tree builder hangs the clock gates on the tap net and the ungated
  registers on a branch of their own, so the gated registers come a gate and a tree later. At
  the clock tree stage (placement estimate) the strip's ungated registers stood at 525 to 532
  ps and its gated ones at 600 to 625 ps; in the north band 546 to 605 against 620 to 647 ps.
  The taps were balanced on the mean of both, so the ungated ones were early.
- Routed and extracted, the trunk came out differently from its estimate: the strip's tap
  inputs 19 to 42 ps earlier (long channel wires on M5; the channel repeaters' stages ran 38
  instead of 47 ps), the north band's 20 to 37 ps later (chains of BUFx4 delay buffers, whose
  short nets rise through vias from M1). The strip's gated port registers, the channel slices'
  vreq FIFO output registers, came 25 to 45 ps earlier than estimated.
- The closure ECO's port clock balance saw 336 port registers, sign-off 1,554: the ECO walked a
  register's clock up through buffers only, so every register behind a clock gate was left
  out, among them all 1,152 FIFO output registers of the strip. Its reference was the mean of
  the top's own registers, where sign-off reads the layout flat and takes the mean of all
  registers, the partitions' three quarters included (588.2 ps at SS in run 13b).

Fixes
-----

- Clock tree stage (``flow/scripts/cts_trunk.tcl``): each ungated branch of a tap gets BUFx4
  delay buffers until its registers' mean is within 10 ps, or half a buffer's step, of the gated
  registers' mean under that tap; then taps and branches are balanced in two rounds. Trial on
  run 13's placement: the strip's ungated registers from 526.6 to 627.8 ps against gated ones at
  614.1 ps, the north band's from 355.8-459.6 to 423.7-526.8 ps against 417.9-538.4 ps.
- Closure ECO, trunk balance on the extracted wires (``pc_balance_trunk`` in
  ``flow/scripts/port_clocks.tcl``): taps of each band to the band's latest, the four branches
  to the mean flat arrival of the partitions' registers, each partition pin to the top's
  registers' mean. Early groups get BUFx4 stages; late ones bypass the clock tree stage's own
  delay buffers ahead of them.
- Closure ECO, port register leaves: registers behind clock gates count (``pc_reaches_root``),
  and the reference is the flat mean (the top's registers and each partition's registers at
  their pin's arrival plus the mean latency behind it, from ``views/<partition>_<corner>.latency``).
  The first trial (eco2) matched no partition: the ECO routes on the partitions' copies, named
  ``<partition>_routing``, so the partition pins were left and the mean was the top's alone;
  mended before eco3.

Trial on run 13b's routed database (eco3, sign-off ``--only timing`` on its output): 0 of 1,554
port registers over 46.85 ps at SS, TT and FF (worst 39.5, 31.3 and 27.7 ps), against 254 over in
run 13b.

The main run
------------

The top from its clock tree stage on run 13's placement (flow of 8460578). Clock tree stage
(placement estimate, ``reports/cts_summary.rpt``): 51 trunk delay buffers, register clock
arrival at SS 645.2 ps mean and 690.3 ps at most (run 13b: 600.9 and 657.3 ps), register clock
pin slew at most 66.7 ps at SS; hold buffers 6.51% of cell area (run 13b 6.79%); setup -95.7 ps
at SS, all on the ``scan_en`` tree, which sign-off does not time in ``func``. The second round of
the trunk balance raised the tree's mean by about 33 ps over the first trial's, since a branch
that the first round had left late became the latest of the second.

Closure ECO and sign-off, four times on the same routed database:

- 14a: trunk balance and port register leaves as above. The trunk balance added 17 buffers and
  bypassed 5 of the clock tree stage's delay buffers (the north band's branches came 36 and 66
  ps late of the partitions' mean flat arrival, 681.9 ps, the strip's 75 to 83 ps early); 16
  buffers on early port register leaves. Sign-off (whole run): 26 checks pass, drc and lvs
  among them; 0 of 1,554 port registers over at SS, TT and FF (worst 32.8 ps); open: setup
  -53.5 ps on 3 endpoints (the strip FIFOs' room register from ``mem_l<n>_vreq_ready``, behind an
  HB4xp67 of 122 ps at SS whose own hold slack was 78 ps), hold -3.0 ps at FF on 7 (the merge's
  outputs into the relay register), 6 data pins over 150 ps at SS (detoured nets: the register
  port's ``access_wdata`` on INVx2 with 17 fF of wire between pins 30 um apart, and lane 2's
  ``cand_score[3]``), and 4 register clock pins over 60 ps at TT (the register file's
  ``part_select_q``, 80.0 ps; a leaf net that the ECO's clock slew repair skipped, since
  ``get_pins`` does not take the database's names with brackets).
- 14b (sign-off ``--only timing``): data slew repaired on the extracted wires (7 nets), surplus
  hold buffers traded on setup paths under 20 ps, 5 ps more hold uncertainty at the registers
  behind partition outputs. electrical passes; setup -30.8 ps (``scan_in[4]`` into the merge,
  behind two HB4xp67, estimated above 20 ps), hold -3.9 ps (the relay register).
- 14c (whole run): the trade up to 60 ps of setup slack, HB1xp67 on the endpoints that hold
  repair left (RSZ-0064), register clock pins over 60 ps at SS repaired as their own bound.
  27 checks pass; clocks pass whole (port registers worst 33.9 ps, register clock slew at most
  44.9 ps at TT); open: setup -14.1 ps on 8 (host_qry_valid into the loader's buffer entries,
  through an HB1xp67 put there with 30 ps of setup to spare), hold -1.8 ps at FF on 3
  (``host_res_ready`` into the result drain's FIFO, whose hold buffer the trade had made a BUFx2
  at +24.6 ps by the ECO's estimate).
- 14d (whole run, flow of d7add1c): the trade keeps 10 ps over the hold margin, the leftovers
  need 65 ps of setup, and the loader's read pointer launches early (it missed setup into the
  query bus driver by 9.7 ps in 14c and 7.8 ps in 13b; its input had 437.7 ps of setup slack and
  the paths out of it at least 45.0 ps of hold).

=====================================  ===============  ===============  ===============
figure (sign-off, extracted)           run 13b          run 14a          run 14d
=====================================  ===============  ===============  ===============
checks passing                         26               26               28
setup at SS                            -7.8 ps (1)      -53.5 ps (3)     -6.7 ps (6)
hold at FF                             -3.8 ps (5)      -3.0 ps (7)      -0.3 ps (3)
port registers over 46.85 ps, SS       254 (69.7 ps)    0 (32.8 ps)      0 (35.4 ps)
register clock pins over 60 ps, TT     4 (76.2 ps)      4 (80.0 ps)      0 (46.2 ps)
data pins over 150 ps, SS              0                6                0
mean register clock arrival, SS        -                655.5 ps         660.9 ps
drc, lvs                               pass, pass       pass, pass       pass, pass
=====================================  ===============  ===============  ===============

Counts of failing endpoints in parentheses; for port registers the worst offset from the mean.

Run 14d's sign-off is SIGNOFF OPEN with 28 checks passing (``runs/excerpts/14d_vse_signoff.txt``);
only slack is open: setup -6.7 ps at SS on 6 endpoints (-15.4 ps in all; the sequencer's
``free_slots`` into the query bus driver's data clock gate and data registers, and ``scan_in[1]``
into lane 1) and hold -0.3 ps at FF on 3 (``host_qry_data[9]`` into the loader's buffer entries,
``scan_in[6]`` into the register file). The worst paths are in ``runs/excerpts/14d_vse_paths.txt``.
Clock figures at sign-off: mean register arrival 660.9 / 467.7 / 356.1 ps at SS / TT / FF, clock
skew 138.6 ps, port registers at most 35.4 ps off the mean, register clock pin slew at most 46.2
ps at TT. The latency rose by about 60 ps over run 13b, the price of balancing by delay only: the
strip's taps were brought up to the north band's and the partitions'. The closure ECO added 385
cells (317 hold buffers) and resized 123 (``runs/excerpts/14d_vse_a_eco_summary.txt``).

Own checks on run 14d's databases:

- flat timing (``make flat-timing-<corner>``, ``runs/excerpts/14d_flat_timing.txt``): TT passes all
  18 partition edges; SS fails setup on the top into lane 1 at -22.3 ps (``scan_in[1]`` into the
  lane's first scan register, -1.4 ps on the lane's view at sign-off); FF fails hold from the merge
  into the top at -1.2 ps (run 12: -1.3 ps), the relay register again, so the 5 ps of extra hold
  uncertainty that the ECO gives the registers behind partition outputs did not reach its aim
  there.
- targets: SLVT 2.8% at the top; hold buffers 6.87% of the top's cell area (under 8%; run 12's
  closure ECO 4.57%, the rise coming from the clock tree stage, 6.51%); IR share passes (lane
  0.80%, merge 0.33%, top 1.36%); channels pass.

Stepping B at the top
---------------------

The B ECO ran on run 14d's closure ECO database. One round (``build/vse_b1``) left 68 data pins
over 100 ps after its reroute, where its estimate had left 3
(``runs/excerpts/14_vse_b1_eco_summary.txt``): its rerouted nets, and the nets it resized,
came back long. A second round on that round's extracted database (``build/vse_b``,
``runs/excerpts/14_vse_b_eco_summary.txt``) resized 39 drivers and buffered 2 nets on the
extracted wires, and left 26 over (worst 219.0 ps, ``net16211`` behind a BUFx16f that has no
larger size). Both rounds together: 547 added and 141 resized, 2.54% of 27,089 cells, 37 moved,
0.14% (``make target-eco-size``, under 4% and 5%). Hold at FF +2.9 ps under 10 ps of
uncertainty by the ECO's own extraction. The trials to hold the clock wiring during the reroute
(run 13) were not repeated; the ECO's reroute still runs beside unchanged clock wires.

Sign-off of ``vse_b`` (``runs/excerpts/14_vse_b_signoff.txt``, with ``--record``): 26 checks pass,
drc, lvs, frozen, clocks and hold among them. The verdict read SIGNOFF FAIL only because the
pending rows ``vse_b:lvs`` (run 12's six shorts) and ``vse_b:clocks`` had nothing left under
them; both rows are removed, which leaves it OPEN on slack (setup -3.5 ps at SS on 5 endpoints,
``host_qry_valid`` into the loader's buffer entries) and electrical (30 data pins over 100 ps at
SS, worst 219.0 ps at ``place6304/A``; 18 at TT, 13 at FF). Flat timing of stepping B
(``make flat-timing-b-<corner>``, ``runs/excerpts/14_flat_timing_b.txt``) passes all 18 partition
edges at SS, TT and FF.

Margins that stepping A carries for B
-------------------------------------

Stepping A repairs data slew to 90 ps (40% under its 150 ps) at the clock tree stage and on the
top's global route, and hold with 10 ps of margin at the clock tree stage and 5 ps in the
closure ECO, with 20 ps more at the partitions' clock pins and 5 ps more at the registers behind
partition outputs. Their cost on run 14d: hold buffers at 6.87% of the top's cell area. They did
not keep B's slew small: the closure ECO database had 153 data pins over 100 ps by extraction
at the start of the B ECO, and B's reroute of its repairs made new ones (68 over 100 ps after one round, 30 at sign-off
after two). Hold, by contrast, passes in B at 10 ps of uncertainty.

What was not run
----------------

The scan shift simulation of stepping B's final netlists (that of 14d's stepping A netlists,
``make scan-sim-final-vse``, passes: 8 chains, pattern and walking one as expected), the partitions'
sign-offs (unchanged since run 12), and ``make signoff`` as a whole from a clean checkout. The
trunk's non-default rule is still taken off by the route stage. The setup and hold misses of
14d and the B ECO's slew were not taken further: each closure ECO and its sign-off take about an
hour.
