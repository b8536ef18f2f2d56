009 Outline at 3:2: ring column from its demand
===============================================

The die's height is the ring column's. The first layout stacked 1,530.72 um
of banks, four 61.92 um bank channels and three 12.78 um pair gaps, and
then added two 45 um edge strips and two 20 um margins around it, 423.5 um
besides the banks, which with a die of about 4.8 mm2 leaves 1.27:1. Attempt
2b of record 008 reached 1.52:1 only with about 1 mm2 of empty rows, which
the die-area goal (4,900,000 um2) now forbids.

This run re-derives the column. The edge strips now lie over the end banks,
since only TopMetal2 straps and TopMetal1 bridges stand in them and both
pass over the banks, so the strips shorten the lanes and not the die. The
pair gaps and the north and south margins are one row each, the ground
taps' via arrays moving into the core with the edge straps (12 um in). The
lanes are re-rowed to 104 rows to fill what the strips leave, and the
widths follow from 53% at both levels. What the bank channels need is in
the specification (Floorplan, Ring column).

Global routing of the top decided the rest, one cause at a time. Overflow
is over the adjusted capacity; none of the runs below had an edge short of
real tracks except where noted.

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 36

   * - change
     - die (um), aspect
     - overflow (tracks)
     - what the map and the nets showed
   * - channels of 10 rows with 5 um pin halos (50.58 um), timing-driven
       placement
     - 2,626.56 x 1,780.38, 1.48:1
     - 8,676
     - the channels' Metal3 and the climbs over the banks on TopMetal1 at
       the east halves of the channels; 687 repeaters of the lanes' buses
       and of the capture data in channel 0 alone
   * - same, placement without timing
     - same
     - 2,780
     - the crossbar and queue moved into the channels (89 to 94% full)
   * - same, density limit of 50% in the channels
     - same
     - 52,980
     - the placer refused the density, then put 38,900 um2 of cells into
       the strips and the port column
   * - same, channels fenced for their banks' registers
     - same
     - 31,021 to 39,738
     - repair and tree buffers evicted from the fences into the lane to
       ring channel, 30,000 um2 of them; global routing failed
   * - channels of 61.92 um (10 rows, 10 um halos), timing-driven
       placement as in run 006
     - 2,592.96 x 1,803.06, 1.44:1
     - 1,547
     - the lane to ring channel upright, and the channels' mouths; the
       lanes' buses still took repeaters in the channels
   * - lane to ring channel 40 um, adjustments of 0.5 on Metal1, 0.15 on
       Metal2 and Metal3, 0.1 on Metal4 and Metal5, none on TopMetal1
     - 2,607.84 x 1,803.06, 1.45:1
     - 163
     - at real capacity (no adjustment) the same placement routes with
       no overflow; TopMetal1 has so few tracks to a routing cell that any
       adjustment takes a whole one
   * - repeaters of the lanes' outputs beside the lanes and of their inputs
       at the logic column's west edge, locked, the lanes' nets kept whole
       through placement
     - same
     - 31
     - the lane to ring channel upright at the lanes' output pins, where the
       configuration trunks to the four lanes ran
   * - lane to ring channel 50 um, Metal2 and Metal3 adjusted by 0.2 and
       0.1 in the placement regions
     - 2,617.92 x 1,803.06, 1.45:1
     - 6
     - none short of real tracks, but the channel broke the requirements'
       30 um for plain channels between partitions
   * - lane to ring channel back to 25 um (29.76 between lane and bank);
       each net into the lanes gets one repeater for each lane at the logic
       column, level with that lane's pin, so it fans out in the logic
       column
     - 2,592.96 x 1,803.06, 1.44:1
     - 12
     - 12 routing-cell edges over the adjusted capacity after repair, all in
       the channels, all with free tracks; none short of real
       tracks
   * - as the row above, with 11 channel rows
     - 2,585.76 x 1,818.18, 1.42:1
     - 4
     - the placer filled the larger channels to the same 74 to 81%; not
       taken
   * - die margins of four rows (15.12 um) north and south, after the grid
       analysis found the ground taps' via arrays under their pins, their
       stubs carrying no current and the ground rail's drop at the top at
       16.5 mV of 16.5 (run 016)
     - 2,592.96 x 1,825.74, 1.42:1
     - 39
     - none short of real tracks; the top's drops at 1.25 times the peak
       workload 10.9 mV (VDD) and 8.3 mV (VSS)

The repeaters are what the plan meant by repeaters at either end of the
Metal5 crossing, and they take the lanes' buses out of the bank channels.
Fences were dropped: the tree builder and repair legalize their buffers
before a script can give them to a fence.

Before and after, top:

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - this run
   * - die (um)
     - 2,473.92 x 1,954.26
     - 2,592.96 x 1,825.74
   * - die area (um2)
     - 4,834,680
     - 4,734,071
   * - aspect
     - 1.27:1
     - 1.42:1
   * - lane die (um)
     - 1,392.00 x 434.70
     - 1,512.00 x 400.68
   * - lane die area (um2)
     - 605,102
     - 605,828
   * - starting utilization, lane and top
     - 53.2%, 53.0%
     - 53.2%, 53.0%
   * - global-route overflow over the adjusted capacity
     - 1,435
     - 39
   * - global-route edges short of real tracks
     - 0
     - 0
   * - setup WNS after routing and the ECO stage (ns)
     - +0.934
     - +0.674

The pictures ``fal_top_ring.png`` (the ring column after global routing)
and ``fal_top_congestion.png`` (overflow over the adjusted capacity,
summed over the layers, on the same outline) come from ``make
top-ring-pictures``.
