002 Top floorplan: ring column taller than the lane stack
=========================================================

The first floorplan of the top after SEGMENTS was set to 49 stopped at the
macro placement::

    [ERROR MPL-0034] Cannot place u_measure.u_ring.g_bank\[0\].u_bank.u_ram.u_macro
    at (1607.04, 1610.28) (2391.52, 1801.62), outside of the core
    (20.16, 22.68) (2624.16, 1765.26).

The lane floorplan sized the lane at 53% and at the plan's aspect of 4:1,
which gave 1,541.76 x 393.12 um. The four lanes and three channels then
stood 1,652 um tall, while the ring column of four bank pairs, which the
SRAMs fix, needs 1,817 um. The top sized its core from the lane stack alone.

Fix: the lane's height now follows the ring column. Four lanes and three
26.46 um channels span 1,816.74 um, so each lane is 115 rows (434.7 um) tall
and its width follows from the utilization (1,392 um). The top's core height
is the larger of the lane stack and the ring column, plus the edge strips.

The outline that results is 2,473.92 x 1,954.26 um, 1.27:1, where the
requirements ask for about 3:2. With the lanes at 53% and the ring column
fixed by the SRAMs, a wider die would leave empty rows beside the lane stack.
This target stays open.
