Run 11: the top's closure ECO with useful skew for the register port, three attempts
=====================================================================================

Runs: on run 10b's databases, flat timing at SS, TT and FF (``make flat-timing-<corner>``),
``target-hold-buffers-vse`` and ``target-slvt-vse``; then three closure ECOs of the top
(``make eco-a-vse``) on run 10b's routed top (``build/vse/6_final.odb``, unchanged), the last
(11c, flow of commit 6deeb4b) followed by its stepping A sign-off, the top's stepping B ECO
(``make eco-b-vse``) and its stepping B sign-off. The partitions' databases and views are run
09's. The ECOs ran on eight threads, sign-off beside them on seven.

On run 10b's databases
----------------------

Flat timing of the hierarchy (both netlists, each level's sign-off parasitics by instance),
worst slack in ps of the edges that fail:

==================  ==============  ==============  ==============
edge                SS              TT              FF
==================  ==============  ==============  ==============
top -> u_lane2      setup -6.5      pass            pass
top -> u_lane0      pass            pass            hold -6.7
top -> u_lane1      pass            pass            hold -5.6
==================  ==============  ==============  ==============

TT passes on all 18 edges (run 09: 3 hold misses, -8.7 ps). The SS miss is a scan input in the
functional mode: ``scan_in[2]`` through a hold buffer of the top (132 ps) and one of the lane
(140 ps) into a scan input of the lane's candidate output register. The top's hold buffer comes
from the closure ECO's 20 ps of extra hold uncertainty at the partitions' clock pins, which the
lane's view cannot weigh against the lane's own hold buffer.

Targets on ``build/vse_a`` of run 10b: hold buffers 5.44% of cell area (2,301 cells, under 8%,
PASS), SLVT 2.9% (PASS).

What the ECO changes
--------------------

The worst setup path of 10b runs from the register port's ``access_addr`` registers, at the
east end of the die (x about 260 um), to the register file's word clock gates at its west end
(x 30 to 100 um): 690 ps of data path at SS, of which about 260 ps are repeaters. Its launch
registers were clocked 650 to 706 ps into the tree (the registers' mean is about 570 ps), behind
two clock nets of about 70 um each, while the clock gates are clocked at 393 ps. The registers'
own inputs, from the register port's request handshake, had 390 ps of setup slack at SS and 8.5
to 73 ps of hold at FF.

- **Early launch (useful skew).** ``flow/scripts/port_clocks.tcl`` (``early_launch``) gives the
  registers that ``ECO_EARLY_LAUNCH_vse`` names (``u_reg_port/access_addr*``, with its reason in
  ``flow/eco.mk``) a BUFx12 of their own beside the driver two nets up their branch. The 16
  registers on five leaves moved from up to 650.1 ps to 534 to 542 ps at SS (estimated).
- **Slew after hold.** On 10b one BUFx2 that hold repair put ahead of a whole fan-out drove 28 of
  the loader's pins at 218 ps; nothing after hold repair looked at slew. The ECO now runs
  ``repair_design`` again after hold repair, then hold repair once more.
- **No clean-up route rounds.** One round left 1,815 of 1,815 router violations on 10b and 4,717
  of 4,716 on 11a, at about 15 minutes a round.

Three attempts
--------------

=============================  ===============  ===============  ===============  ===============
figure (ECO summary)           10b (before)     11a              11b              11c
=============================  ===============  ===============  ===============  ===============
data slew margin               10%              40%              10%              10%
late port-register leaves      left             tap buffers      tap buffers      left
after repair, estimated        -42.1 / -10.0    -19.4 / +5.0     -42.1 / +5.0     -42.1 / -10.0
(setup SS / hold FF, ps)
data slew misses, estimated    48               0                19               19
after routing, extracted       -66.9 / -15.2    -472.2 / -243.8  -60.3 / -58.8    -45.6 / -21.1
data slew misses, extracted    48               493              47               23
clock pins over, extracted     0                35               2                0
added (hold) / resized / moved 601 (523) /      1,349 (578) /    611 (516) /      608 (521) /
                               141 / 25         318 / 101        210 / 30         122 / 20
nets rerouted                  2,305            5,116            1,588            1,426
router violations left         1,815            4,717            1,833            1,665
=============================  ===============  ===============  ===============  ===============

**11a: data slew to 90 ps in the closure ECO does not work at the top.** Repairing to 40% under
150 ps (the decision of run 10 for R7) inserted 714 buffers in 570 nets and took 5,116 nets
through the incremental route. The top's long nets to the partitions came back far longer than
placed: the wire capacitance of the whole top rose from 58.9 pF (10b) to 72.1 pF, and
``qbus_data[147]`` from 23 fF to 84 fF. Slew reached 1,187 ps, setup -472 ps. The rerouted nets
cross the lanes on the reserved M6 tracks, which the nets that the ECO did not touch already
hold; the global route of the ECO sees the partitions without their M6 shapes, so it cannot
steer the rerouted nets elsewhere. The R7 decision for the top therefore stands unmet: the top's
data slew has to reach 90 ps before its detailed route, not in this ECO. The ECO keeps 10%.

**11b: tap buffers for late leaves mislead hold repair.** A late leaf's buffer was fed by a
BUFx12 of its own two nets up its branch (``pc_tap_buffer``), kept only where that brought the
leaf nearer the mean and left its input under 90 ps of slew. All 26 were taken out again on the
slew bound (an earlier, stopped attempt with a BUFx4 there had left two leaf inputs at 157 and
195 ps). Taking a buffer out left the leaf's input net on its placement estimate in the session:
the loader's leaves then read on time (0 port registers over, estimated), hold repair trusted
that, and routed and extracted the loader's registers came 95 ps after the mean at FF (a clock
net of 28.8 fF into the clock slew buffer of ``clknet_4_4_0_clk_regs``), with -58.8 ps of hold
on ``host_qry_data``. The tap mode stays in ``port_clocks.tcl`` and the flow does not use it.

**11c** keeps the early launch and the slew repair after hold, with 10% and without taps.
Setup at SS improves from -66.9 to -45.6 ps and data slew misses from 48 to 23; hold at FF
reads -21.1 ps (-15.2 in 10b), again on the loader's host inputs, where hold repair stops at
-10.0 ps estimated on setup conflicts (RSZ-0064), as in 10b. The port registers stay as in 10b:
212 of 1,081 over 46.85 ps at SS (estimated, worst 70.2 ps), most of them late.

Sign-off of 11c
---------------

``signoff run signoff/vse.toml -j 7 --record`` on 11c's closure ECO database (commit 6deeb4b)
ends **SIGNOFF OPEN**, 24 checks passing, routing (0 rule violations) and ir (1.36% VDD, 1.19%
VSS) among them. Open, each in ``signoff/pending``:

- slack: setup -45.6 ps at SS (115 endpoints; 10b: -66.9 ps, 156), now from the sequencer's
  ``free_slots`` into the query bus driver's data clock gate; the register port's access address
  paths pass. Hold -8.2 ps at FF (71 endpoints, ``host_qry_data`` into the loader's buffer;
  10b: -8.4 ps, 60) and -6.6 ps at SS and -4.6 ps at TT (``scan_in[6]`` into a scan input of the
  register file's counter, new).
- clocks: 113 of 1,554 port registers over 46.85 ps at SS (worst 66.3 ps, the loader's
  ``entry1[81]``), 78 at TT, 65 at FF; 25 register clock pins over 60 ps at TT (worst 102.6 ps).
- electrical: 23 pins over 150 ps at SS (48 in 10b; worst 216.9 ps, lane 2's candidate outputs
  into the top), 4 at TT (28), 3 at FF (4).
- drc: the same 4 markers as 10b (M6.S.2 2, V5.S 2) at the north edges of lanes 0 and 2.
- lvs: 5 signal-to-signal shorts between the same nets as 10b's. Two ECOs that touched different
  nets left the same markers and shorts, so both come from the routed top before its ECO; that
  database was not signed off on its own to show it.

The mutants check passes; its two survivors at the top (100: the query bus driver's
``piece_valid`` condition inverted, ``rtl/vse_qbus_driver.sv:53``; 107: a rank comparison of
lane 2's candidate list stuck at 1, ``rtl/vse_sorted_list.sv:47``) have no test that kills them
yet, and are listed as misses.

On 11c's databases: flat timing passes all 18 edges at SS and at TT; at FF hold from the top
into lane 2 (-12.7 ps) and lane 3 (-9.2 ps) fails. ``target-hold-buffers-vse`` 5.43% (PASS),
``target-slvt-vse`` 2.8% (PASS), ``target-ir-share`` PASS (2.16% and 1.70%). The scan shift
simulation of 11c's netlist (``tests/scan/scan_shift.py vse --netlist build/vse_a/6_final.v``)
passes all 8 chains.

The top's stepping B ECO on 11c
-------------------------------

``make eco-b-vse`` on 11c's database started from setup -45.6 ps, hold -13.0 ps at FF under B's
10 ps and **1,103 data pins over 100 ps** (worst 216.9 ps), since the closure ECO repairs only
to 135 ps (11a above). Its repair reached setup -22.5 ps, hold -13.0 ps at FF and 27 data pins
over (estimated). Its first run was stopped in detailed routing by the kernel for want of
memory, with sign-off, flat timing and the scan simulation beside it (22 GB for the ECO); its
second run had not finished by the time of this record, so the B ECO's size and its stepping B
sign-off on 11c are not measured. The vse_b rows of ``signoff/pending`` keep the trial on 10a.

Open after this run
-------------------

- The top's data slew toward stepping B (R7): to be met before its detailed route; the closure
  ECO cannot (11a).
- Late port registers at the top (the loader's, behind a clock slew buffer fed by a 28.8 fF
  wire), and the loader's host inputs, where setup and hold conflict.
- The ECO router's violations (1,665 on 11c), which sign-off's routing check does not find, and
  the ECO's route restart on DRT-1231 at the register file's scan enable pins.
