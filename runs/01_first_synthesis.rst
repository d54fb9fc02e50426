First synthesis and the choice of K
===================================

Run: ``make synth`` (Yosys 0.69, ASAP7 RVT at SS, delay-mapped ABC script at the clock
period, no adder map, scan flops swapped at the floorplan), at commit 0e7ab97 with K = 24,
then with K changed to 16 and 32 in a scratch copy of ``rtl/vse_pkg.sv``.

The plan estimated 22,000 cells per lane, 19,000 for the merge and 10,000 of the top's own,
117,000 in all. The first counts were far above that, and most of the excess is in the two
sorted lists, whose cost grows with K.

=====  ========  =========  ==============
K      vse_lane  vse_merge  whole engine
=====  ========  =========  ==============
16     30,157    18,089     about 173,000
24     34,921    24,021     about 198,000
32     39,660    29,811     about 223,000
=====  ========  =========  ==============

Counts are all cells of ``build/<level>/1_synth.stat`` before the scan swap; the whole
engine counts four lanes, the merge and the top's own cells (34,675 at that commit).
A lane list entry costs about 594 cells and a merge list entry about 733. The largest lane
units at K = 16 were the sorted list (9,466), the MAC array (6,827), the header intake
(2,719), the adder tree (2,258) and the ID queue (2,168).

Decision
--------

K is set to 16, the end of the accepted range nearest the planned total (commit dbef0a5).
The case files of the testbench were regenerated from the reference model at K = 16 and
the bench passed 16 of 16 items again.

The top's own 34,675 cells were above the specification's 20,000, and above the 30,000
that a synthesized netlist may hold. The excess was structure rather than K: nine skid
buffers (10,250 cells), five port FIFOs (8,374) and the register file (7,228). The lanes
already buffer their own header and beat traffic, so the top's slices on those channels
were cut to one register stage, and FIFO entries and table words were clock gated (commit
after dbef0a5, "Top: one register stage ..."). The top then had 15,860 cells (14,919
without buffers and ties), and vse_merge 17,072.

==================  ==========  ===========
level               before      after
==================  ==========  ===========
vse (own cells)     34,693      15,860
vse_merge           18,089      17,072
vse_lane            30,157      30,157
==================  ==========  ===========

Netlist timing at SS with ideal clocks and no wires (``1_synth.summary.txt``) was then
+56.2 ps on the lane, +43.6 ps on the merge and +44.4 ps at the top, flat.

Not done here: a comparison of flat against kept hierarchy on placed timing.
