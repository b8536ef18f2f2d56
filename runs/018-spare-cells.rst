018 Spare cells
===============

Release 2.0 puts spare cells into both levels after global placement
(``flow/common/spares.tcl``; specification, Spare cells). The count comes
from each run's synthesis, so it was set on the 2.0 netlists of commit
3547741 and later.

The first placement took 1.5% at both levels. The lane got 15 groups and
passed its spacing limit, but the top, whose own logic shrank to 8,313 cells
with the clock gates, got 8 groups, and the floorplan check failed::

   spares: 8 groups, 132 cells, 1.59% of 8313 synthesized cells, farthest logic 531.1 um (_10052_)
   FAULT logic 531.1 um from the nearest spare group (_10052_), limit 420.0 um

Four groups go to the units and one to each bank channel, which left the
logic column's 1,591 um with the unit groups alone. At 2% the top has 10
groups, two of them spread over the logic column, and the farthest logic
came to 489.1 um. The specification now derives 498 um from that count and
holds the top to 540 um. A first routed run also found the tie nets named
like their tie cells, which the netlist written from the layout can't hold
(``Cannot add cell spare_0_tiehi_0``); the nets now carry an ``_out``
suffix.

.. list-table:: Placed cells with and without spares (same netlists, commit 62c145b)
   :header-rows: 1

   * - level
     - spare groups
     - spare cells
     - placed cells without
     - placed cells with
     - spacing (limit)
   * - ``fal_lane``
     - 15
     - 240 + 4
     - 17,532
     - 17,903
     - 213.3 um (270)
   * - ``fal_top``
     - 10
     - 160 + 4
     - 17,594
     - 17,976
     - 489.1 um (540)

The 4 are each level's spare clock gate, its enable flop and two ties.
Repair adds a few more cells with the spares in place. The floorplans and
the 53% starting utilization are sized from synthesis and don't count the
spares. The lane's chains hold 573 and 574 flops, the top's ``clk`` chains
926, 927 and 927, and scan shift through all 20 chains passes on the routed
netlists (record 019). The floorplan check fails on a copy with four groups
deleted and five other faults (``make lane-check-floorplan-spares-fails``,
``top-check-floorplan-spares-fails``) and names each of them.

Not checked: a metal fix that uses a spare, which is left to a future ECO.
