003 Placement of both levels at 8.51 ns
=======================================

Both levels were taken through floorplan, grid, scan swap, global
placement, scan stitching, repair and detailed placement at 8.51 ns with the
functional constraints (``make ci top-place``).

.. list-table::
   :header-rows: 1

   * - figure
     - fal_lane
     - fal_top
   * - die (um)
     - 1,392.00 x 434.70
     - 2,473.92 x 1,954.26
   * - starting utilization (utilization script)
     - 53.2%
     - 53.0% (logic column and four ring channels)
   * - setup WNS / TNS (ns)
     - +0.942 / 0
     - +0.806 / 0
   * - hold WNS, ideal clocks (ns)
     - -0.436
     - -0.568
   * - cells after placement
     - 17,808 (2,419 buffers)
     - 20,401 (7,779 buffers)
   * - scan chains
     - 4 on clk
     - 3 on clk, 1 on pclk

Both levels meet the placement target (WNS no worse than -0.43 ns, 5% of
the period) with margin. Hold is left for the clock tree and its repair.

Not yet understood: the top's placement adds 7,779 buffers and grows the
cell area from 256,946 to about 340,000 um2, so the logic column ends at 70%
of its rows. Part of this is 1,832 tie cells for the ring banks' tied-off
pins and the scan enable tree (530 nets); the rest needs a look at the
repair's report before the clock tree goes in. Flat timing across the
hierarchy has not been run yet.
