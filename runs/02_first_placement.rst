First placement of every level
==============================

Run: ``make place-vse_lane place-vse_merge place-vse`` at about 00:45 on the RTL of 5523938
(K = 16, before the top's reduction), with the floorplan, power grid and placement scripts
that ab42c76 then committed. Figures from ``build/<level>/reports/place_summary.rpt``.

===========================  ==============  ==============  ===============
figure                       vse_lane        vse_merge       vse
===========================  ==============  ==============  ===============
die (um)                     75.4 x 131.8    168.6 x 28.9    335.7 x 183.1
utilization, netlist         52.0%           50.0%           16.2%
placed cells                 31,039          18,445          19,092
WNS, all paths (ps)          -36.1           -133.8          -396.2
WNS, not from scan_en (ps)   -36.1           -40.7           -106.6
overflow                     0               0               63,674
===========================  ==============  ==============  ===============

What the reports showed:

- Lane: 165 endpoints in the lane list, from ``id_queue/score_id`` and ``accumulator/score``
  into ``cand_output/lane_list``. The new score is compared with every entry and the shift
  select fans out again in one cycle.
- Merge: ``g_lane[3].u_fifo`` to ``u_arbiter``, lane 3's FIFO head being about 80 um from
  the central arbiter; and the scan_en tree.
- Top: ``u_reg_port -> u_reg_file/access_rdata`` at -106.6 ps, address decode and the table
  read multiplexer in one cycle with the table west and the port east. The scan_en tree,
  timed at half the period from the port, failed by up to 396 ps across the die.
- Top congestion: 63,674 of overflow over and above the merge, over the lanes east-west and
  in the channel under the merge.

Fixes that followed:

- The flow's SDC mode now times the scan_en tree from a zero input delay. Sign-off holds
  scan_en by case analysis in both modes, so its budget is never timed there, and the flow
  only needs the tree buffered (commit ab42c76).
- The register read takes three core cycles from a registered table select (d948d78).
- The top's own logic was reduced from 34,693 to 15,860 cells (ba2ba7c), see run 01.
- The congestion and the remaining paths are run 03.
