010 Sign-off on the 1.44:1 outline, with the ECO stage
======================================================

Both levels were rebuilt on the outline of record 009 and signed off:
``signoff run signoff/fal_lane.toml --record`` on the lane of commit a4d3eb2,
then the top, first without the ECO stage (commit d8d9b23, SIGNOFF PASS) and
again with it (commit 1502e93). Both end in SIGNOFF PASS (excerpts in
``runs/signoff/``, figures in ``runs/signoff.csv``).

The ECO stage runs on each level's routed database in both modes at both
corners. On the lane it changed nothing, so the lane's views and sign-off
stand. On the top it added 10 hold buffers (five into the ring banks' data
pins, five on paths from the lanes' counts) and resized 3 cells, and routed
27 nets again with no router violation:

.. list-table::
   :header-rows: 1

   * - top scene
     - setup before / after (ns)
     - hold before / after (ns)
   * - func, slow
     - +0.740 / +0.740
     - +0.180 / +0.230
   * - func, fast
     - +3.560 / +3.560
     - +0.080 / +0.100
   * - shift, slow
     - +2.180 / +2.180
     - +0.180 / +0.230
   * - shift, fast
     - +5.810 / +5.810
     - +0.080 / +0.100

These are the stage's own estimates on its extraction. Sign-off read the
top's hold at the fast corner 0.075 ns before the ECO and 0.080 ns after.

.. list-table::
   :header-rows: 1

   * - figure
     - fal_lane
     - fal_top
   * - setup slack, func, slow / typical / fast (ns)
     - +0.932 / +2.248 / +2.600
     - +0.567 / +3.122 / +3.758
   * - setup slack, shift, slow (ns)
     - +28.12
     - +2.012
   * - hold slack, worst (fast corner, both modes) (ns)
     - +0.075
     - +0.080
   * - port skew at the slow corner (ns), clock slew (ps)
     - 0.107, 113
     - 0.061 (clk), 0.004 (pclk), 136
   * - router and KLayout DRC markers, LVS, antennas
     - 0, 0, pass, 0
     - 0, 0, pass, 0
   * - power at the workload (mW)
     - 8.50
     - 55.66, four lanes included
   * - static drop at the workload (sign-off), VDD / VSS
     - 0.048% / 0.059%
     - 0.247% / 0.494%
   * - mutants caught, all modules / control
     - 26 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 99.7% / 99.6%
   * - die (um), area (um2)
     - 1,512.00 x 400.68, 605,828
     - 2,592.96 x 1,803.06, 4,675,263

Against run 006 the top's setup slack fell from +0.701 to +0.567 ns. Its
worst path now runs from the ring's read tracking (``track_bank``) to a
crossbar register (``upper``) in the logic column. The shift-mode bound on
the reset into the lanes gained (+2.012 against +0.972 ns), since the
lanes' reset now reaches them through repeaters at the logic column.

The lane's record check first failed on the new layout (power 8.50 against
8.30 mW, wire length 1.14 against 1.11 m, both over 2%), as it must after a
change of outline; the run with ``--record`` renewed its figures.
