Run 15: the top's closure ECO in two rounds, and a first whole ``make signoff``
===============================================================================

Runs: trials of the top's closure ECO on run 14's routed top (``build/vse``, unchanged since
run 14), each as two rounds (a1 then a2; a1n then a2n; a1m then a2m), with sign-off's timing,
clocks and electrical checks on the second round; the stepping B ECO of the top in two rounds
on a2m; the partitions' stepping B ECOs with the same script; and ``make signoff`` as a whole
from a clean clone of commit 2c2e25f with an empty build folder (the dry run). The flow of the
a2m and B rows is that of the commit that adds this record.

Causes of run 14d's open slack
------------------------------

Run 14d's sign-off read setup -6.7 ps at SS (the sequencer's ``free_slots`` into the query bus
driver's data clock gate and registers; ``scan_in[1]`` into lane 1) and hold -0.3 ps at FF
(``host_qry_data[9]`` into the loader's buffer). A session that reads run 14d's database, its
SPEF and the SDC, as sign-off does, gave the same figures (-6.67, -0.20 and -0.14 ps). The
closure ECO had passed these paths on its own estimate. Three causes were found:

- **A pin's uncertainty replaces the clock's for both checks.** The ECO gives the partitions'
  clock pins 20 ps and the registers behind partition outputs 5 ps more hold uncertainty
  (``set_clock_uncertainty -hold`` on those pins). OpenSTA then takes the pin's uncertainty for
  setup too, where only hold was set, so these pins had no setup uncertainty in the ECO. With
  the same two settings on run 14d's database, ``scan_in[1]`` into lane 1 read +27.86 ps of
  setup instead of -0.14 ps. The ECO therefore put hold delay on lane 1's ``scan_in`` that it
  believed setup could afford.
- **Setup from ``scan_en``.** The flow's SDC leaves ``scan_en`` free (so that shift paths get
  hold repair), with a zero input delay. Its paths into the register port's ``reg_clk``
  registers read -161 ps of setup in the ECO, and 702 endpoints failed setup, most of them from
  ``scan_en``. ``repair_timing`` chased them, and they set the worst slack that the ECO's 20 ps
  setup margin is compared with. Sign-off holds ``scan_en`` by case analysis in both modes, so
  no setup path starts at it there.
- **One round judges on estimates.** The round's own extraction after its reroute read hold at
  FF -1.7 ps on 11 endpoints, where its estimate had read +1.4 ps; nothing repaired them after
  the route.

The port budgets' reference was suspected too. The SDC's ``at_mean_arrival`` picks the register
nearest the mean clock arrival when the SDC is read, before the ECO's clock edits. A test on
run 14's routed top confirmed that the timer follows that register as the edits move it: three
delay cells ahead of it moved ``host_qry_data[9]``'s reference from 328.6 to 432.7 ps at FF.
Reading the SDC again picked another register and brought the reference back to 328.5 ps. On
trial a1's routed database the old reference register stood 9 ps after sign-off's mean at SS.
Trial a1n below shows that choosing it again on the estimated tree is worse.

Fixes (``flow/scripts/eco.tcl``, ``flow/eco.mk``)
------------------------------------------------

- The partitions' clock pins and the registers behind partition outputs get the SDC's 28 ps of
  setup uncertainty together with their own hold figure.
- Setup from ``scan_en`` is a false path in the ECO session only (``set_false_path -setup -from
  [get_ports scan_en]``). The reason is sign-off's case analysis on ``scan_en`` in both modes.
  Its hold stays timed. The SDC is unchanged.
- The top's closure ECO runs twice. The first round, ``vse_a1``, balances the clock tree on the
  extracted wires and repairs the data paths as before. The second, ``vse_a``, starts on the
  first's routed and extracted database with no clock edits. It repairs data slew, setup and
  hold again. Stepping B then starts from ``vse_a``.
- A wire-dominated data net is split, not resized. Such a net's slew at a load is more than
  twice its driver's, with the load over 10 um away. It gets a BUFx6f halfway between the
  driver and its worst load, and the loads beyond halfway move behind it. A larger driver
  changed little there: on run 14's vse_b a BUFx12f resized to BUFx16f still gave 219 ps at
  place6304/A. That load is 18 um from its driver in a straight line and about 80 um as routed
  around the lanes.

Trials
------

All trials start from run 14's routed top (``build/vse``) with 8 threads. The figures are the
ECO's own, and then sign-off's (``signoff run`` with ``--only timing,clocks,electrical`` on a
copy of ``signoff/vse.toml`` pointing at the trial's database).

==========  ===============================================  ==================  ==================
trial       change                                           round 1, routed     round 2 / sign-off
==========  ===============================================  ==================  ==================
a1, a2      setup uncertainty on the pins, scan_en false     -3.6 / -4.2 ps      +9.7 / +4.6 ps;
            path for setup; split only in a2                 (10 hold ends)      sign-off +9.7 /
                                                                                 +5.0 ps, clocks
                                                                                 and electrical
                                                                                 pass
a1n, a2n    as a1, plus the SDC read again after the clock   -19.1 / -22.7 ps    stopped: RSZ-0074
            edits, clock net slew bound 100 ps, split        (281 hold ends)     in repair_design
a1m, a2m    as a1, split in both rounds, the second round's  -5.6 / -7.2 ps      -7.4 / +4.1 ps;
            slew repair guarded against RSZ-0074 (the        (49 hold ends)      sign-off style
            committed flow)                                                      -7.42 / +5.14 ps
==========  ===============================================  ==================  ==================

Setup at SS / hold at FF. Round 1 is the ECO's own extraction after its reroute, with the pins'
extra hold uncertainty still set. A sign-off style session (both corners, ``SDC_MODE=func``)
read a1 at -3.57 / -0.25 ps, and a2 at +9.74 / +5.09 ps.

Trial a1n failed for two reasons:

- The SDC read again after the clock edits chose ``g_lane[2].u_slice/lane_vbeat_data[4]_reg``
  at 656.3 ps at SS on the estimated trunk. The old reference stood at 684.9 ps, and sign-off's
  mean on the routed trunk is near 701 ps. The port inputs took hold delay for the difference.
- The clock net slew bound of 100 ps put buffers on ``clock_north_east`` and on tap north_3's
  root. Routed, these came later than estimated. The query bus driver's data registers then
  missed hold by up to 22.7 ps, and 281 hold endpoints in all.

Its second round fixed the hold (430 endpoints, to +4.9 ps estimated). It then stopped in
``repair_design`` on RSZ-0074 (no tree from the global route for ``u_qbus_driver/net5260``).
The SDC is therefore read once, and the clock net slew bound stays at 150 ps (comments in
``eco.tcl``). The four clock buffer inputs that stepping B reads over 100 ps at SS (below) are
left to the clock tree stage.

Trial a2m, the committed flow, stopped twice on RSZ-0074 in its second round. Both times the
stop came in the slew repair that follows hold repair, on the same nets as a2n
(``u_qbus_driver/net5260``, then ``net5257``, ``net5256``, ``u_loader/_0674_``,
``u_reg_file/_2515_`` and ``_2477_``). All of them are nets that hold repair had just changed.
``repair_design`` therefore runs guarded: a net that stops it is set dont_touch for that repair
and the repair runs again, at most five times. After a sixth stop the repair is left
unfinished, and the summary lists the nets. On a2m the repair after hold stopped six times; its
round still ended with 0 data pins over the slew bound on the extracted wires.

a2m closes hold: +5.14 ps at FF in a sign-off style session, against -0.39 ps for run 14's
flow. Its setup is -7.42 ps at SS on 5 endpoints (-24.45 ps in all), all ``host_qry_valid``
into the loader's buffer entries (``entry1[12]``, ``[17]``, ``[14]``, ``[36]``, ``[21]``). That
path is 294 ps from the port: a NAND/NOR and the buffer's write enable tree (BUFx6f, BUFx10 on
27 loads, BUFx6f on 14), then two gates into the entry. The entries' clock is at 630.2 ps at
SS, 70.7 ps before the port reference at 700.9 ps. These entries are not port registers in the
clocks check's sense (logic stands between), so the port register balance does not bring their
clock to the mean. Round 2 read +20.3 ps here on its estimate, after adding 97 hold buffers on
the loader's host data inputs, and -7.4 ps routed and extracted. The same paths read -3.5 ps on
run 14's vse_b and passed on trial a2 (+16.3 ps and more on ``entry1[91]``, ``[73]``).
