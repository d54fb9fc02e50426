Placement closure and the top's congestion
==========================================

Run: ``make place-vse_lane place-vse_merge place-vse layout-vse`` with the scripts of 7728bc3
(lane and merge about 01:48, top about 02:17 on the RTL of 7b91b3b). Figures from
``build/<level>/reports/place_summary.rpt``; excerpts are in ``excerpts/`` and the pictures in
``pictures/``.

Cause of the top's overflow
---------------------------

The global router read M6 over all five partitions as blocked. The partition abstract leaves
every third M6 track open by obstructing M6 in 0.096 um bands every 0.192 um. The router widens
each band by M6's largest spacing (0.072 um) and removes whole tracks per grid cell, so the bands
merged and every east-west net of the top was pushed into the 9.36 um channel under the merge
and into the north margin. The old congestion report showed ``capacity:0 usage:1`` over lane 1.
A 60 x 40 um test block with the same bands gave capacity 0 for a single net.

The placement-stage route estimate now runs on copies of the abstracts without M6 shapes, with a
layer adjustment of 0.67 on M6 over each partition, so that the router counts only the reserved
third. The database keeps the real abstract. On the old placement this alone took the overflow
from 63,674 to 4,652.

Other changes
-------------

- Lane pins two tracks apart, ``qbus_*`` in the west of the north edge, where the bus arrives
  from the loader; merge ``res_*`` and ``drained_*`` at the east end next to the result drain.
- Each lane's channel slices are held in the strip under that lane. Regions beside the merge
  made global placement diverge (cells moved up to 76 um, -280 ps) and were dropped.
- Repair: ``repair_design``, then ``repair_timing -setup_margin 10`` with LVT, then with SLVT
  allowed, then the SLVT cells with most slack go back to LVT until the share is at most 28%.
  The lane list met with LVT alone (56 cells resized), so no RTL change was needed.
- Each scan chain ends on the flop nearest its ``scan_out`` (lane's scan_out path -15 ps to
  +140.6 ps).

Result
------

==========================  =========  =========  =========
figure                      vse_lane   vse_merge  vse
==========================  =========  =========  =========
WNS before (ps)             -36.1      -40.7 (1)  -106.6 (1)
WNS after (ps)              +3.0       +5.5       -3.6 (2)
TNS after (ps)              0          0          -53.4
hold at FF, ideal (ps)      -3.0       +17.2      -8.1
overflow before             0          0          63,674
overflow after              0          0          1,111
SLVT share                  0.0%       0.0%       0.3%
==========================  =========  =========  =========

(1) not from scan_en. (2) 22 endpoints, all from the scan_en port; +6.0 ps on functional paths
(``u_reg_file/part_select_q -> read_word``).

What is open: the top's 1,111 of overflow (M6 709, M4 189, M2 177) at the merge's west end and
over the north of lane 1, where the query bus leaves the west logic; the top's global placement
still moves cells up to 53 um in legalization; hold at FF is left to the clock-tree stage. The
congestion picture sums all layers, so the partitions show as full; it is kept for the channels.
