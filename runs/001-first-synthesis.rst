001 First synthesis and SEGMENTS
================================

The lane was synthesized at the slow corner with the project's synthesis
script (registers kept under their RTL names, technology LEF for wire
estimates) at several table sizes. The table and its four converters move
the size most, at about 250 cells a segment.

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - cells
     - cells without buffers and ties
     - registers
     - cell area (um2)
   * - 32
     - 11,745
     - 11,142
     -
     -
   * - 48
     - 15,706
     - 14,615
     - 2,292
     - 245,899
   * - 49
     - 16,014
     - 14,870
     - 2,326
     - 250,314
   * - 50
     - 16,473
     - 15,895
     - 2,360
     - 254,893
   * - 64
     - 19,696
     - 17,832
     - 2,836
     - 307,585
   * - 80
     - 23,759
     - 21,970
     -
     -

We count the synthesized cells as the synthesis reports them, so SEGMENTS
is 49, which gives 16,014 cells against the estimate of 16,000. The top's own
logic then synthesizes to 11,464 cells (10,742 without buffers and ties)
against its estimate of 12,000, and the whole design to 75,520 cells.

The lane came in smaller in area than the plan assumed: 250,314 um2 of cells
(284,224 um2 with scan flops) against about 350,000 um2. This shrinks the
lane strip and with it the top's outline (see run 002).
