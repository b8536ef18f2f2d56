016 Power breakdown of release 1.1 by unit and group
====================================================

This record breaks down the power of release 1.1 (commit f0db429, the
clean rebuild of run 022) before the power recovery starts. The layouts are
run 022's lane and ECO'd top, copied from that build into ``build/`` with
their typical views, the sign-off command's per-instance power and the
activity and power runs of ``peak`` and ``peak_2160p``. The bench's workload
run of the ECO'd top (``+test=workload``, counted from time 0 as sign-off
counts it) did not exist and was made here: the gate-level run of the
routed netlists covers 512,954 ns (60,276 clk cycles, sign-off's own run
512,971 ns), and both engines ran on it as ``level_runs`` runs them. The
rest is new in ``make power-breakdown`` (``scripts/power_breakdown.py``):
each level's power run again in both engines with the registers' data held,
and RTL runs of the same stimulus for the register loads.

On the 2.0 build the target runs as it stands. For the 1.1 build it ran
with the ECO'd top's folders, as ``make eco-checks`` gave them at f0db429,
and with ``-o`` on the copied final views and on the copied ``peak`` and
``peak_2160p`` reports, so that make takes them as made:

.. code-block:: sh

   make -j3 THREADS=4 power-breakdown power-breakdown-fails TOP=build/fal_top_eco \
       POWER=build/fal_top_eco/power GRID_TOP=build/fal_top_eco/grid \
       GRID_LANE=build/fal_top_eco/grid_lane WORKLOAD=build/fal_top_eco/workload \
       SIGNOFF_TOP=build/signoff/fal_top_eco -o build/fal_lane/6_final.odb ...

It took 3.5 minutes for the held-data runs and the bench's workload runs of
both engines, and 1.5 minutes for the three RTL runs and their counts. The
report is ``build/fal_top_eco/power_breakdown/power_breakdown.rpt`` (with a
JSON copy), the load counts ``power_breakdown/loads/RUN.rpt``.

How the power is split
----------------------

Every instance of each level is read from three per-instance reports: the
layout tool's (``grid/RUN/instance_power.rpt``), the open timing engine's
(``open_engine/instance_power.rpt``), both on the same activity and SPEF,
and at the bench's workload sign-off's ``power/instances.tsv``. A report
that lacks an instance of the routed netlist, or names one that the
netlist lacks, stops the script, and so do units and groups that do not add
up to the report's total.

Groups follow the cell. The clock tree is every buffer, inverter and clock
gate on the way from a clock port to a clock pin, traced back through the
netlist from the registers', SRAMs' and lanes' clock pins. Registers are the
sequential cells of the Liberty files. Their switching power is the power of
their Q nets (``register outputs``). SRAMs are the memory cells. Every other
cell is logic, except the buffers and inverters that the layout flow
inserted, which go by their name prefix (``fanout``, ``load_slew``,
``rebuffer``, ``hold``, ``max_cap``, ``max_length``, ``input``, ``output``,
``port_buffer``, ``crossing``). Leakage is a group of its own.

The reports give each register's internal power as a whole. To split it, a
second run of each level in each engine reads the same activity and SPEF
and then holds every register pin but the clock still at its own duty
(``HOLD_REGISTER_DATA`` in ``scripts/power_crosscheck.tcl``). What a
register draws there is its clock pin's power with the data standing, and
the rest of its internal power is put to the data (D, SCD and Q arcs). The
layout tool runs the same script on the DEF and gives the same power as its
grid session to the last digit, which was checked on ``u_lane0`` of
``peak``. Sign-off's reading has no such run, so its registers' internal
power stays whole.

Units follow the RTL's instance names. Registers, SRAMs and clock gates get
the unit of their hierarchy, as in this table.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - instance names
   * - lane
     - table, converters (current, previous), L1 and L5 registers,
       configuration registers, classify, geometry, cell counts
     - ``u_table.*``, ``g_pixel[*].u_current.*``, ``g_pixel[*].u_previous.*``,
       ``data_l1``, ``*_l1``, ``marker_delay``, ``lum_*``, ``last_beat``,
       ``last_line``, ``delta_min``, ``dark_max``, ``table_*``,
       ``u_classify.*``, ``u_geometry.*``, ``u_cells.*``
   * - top
     - synchronizers, registers and APB, ring banks, ring queue, ring fetch,
       ring operands, window, max tracking, flash, measure control,
       luminance output, lanes
     - ``*u_sync_*``, ``u_regs.*`` and ``u_apb.*``, ``u_ring.g_bank[*].*``,
       ``u_ring.u_queue.*``, ``u_ring.u_fetch.*`` and ``u_ring.track_*``,
       ``u_ring.above``, ``upper``, ``left``, ``corner``, ``combine``,
       ``u_window.*``, ``u_max_*``, ``u_flash.*``, the rest of
       ``u_measure.*``, ``out_*``, ``u_lane0`` to ``u_lane3``

A clock tree cell is shared among the register groups by the clock pins
below it, a clock gate counting as one pin of the groups that it clocks.
Every other cell is shared among the register groups whose data pins its
fan-out cone reaches (D pins, SRAM inputs, clock gate enables and, at the
top, the lanes' input pins, which form the unit ``lane inputs``), in
proportion to the number of those pins. A cone that ends only at output
ports goes by its fan-in cone (register and SRAM outputs, lane outputs). A
cone that reaches no data pin at all goes to scan chain, scan enable or
reset. These, the cells between ports alone, and fill cells and diodes stay
unassigned, and they draw under 0.2 uW at each level. At the top each lane's
own instance carries the switching of the top's wires on the lane's
outputs, which is booked as register outputs of the unit ``lanes``.

Power by unit and group
-----------------------

Figures are in mW at the typical corner. ``bench`` is the bench's workload
run, counted from time 0, ``peak`` the short frames counted from 40 us and
``2160p`` the one frame of ``peak_2160p``. ``tool`` is the layout tool,
``open`` the open timing engine and ``sign-off`` the sign-off command's own
reading at its workload run.

The whole design, the top with its four lanes:

==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
group                       bench tool  bench open    sign-off   peak tool   peak open  2160p tool  2160p open
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
clock tree                        9.50        9.50        9.26        9.50        9.50        9.50        9.50
registers, clock pin             13.50       24.22                   13.50       24.26       13.49       25.13
registers, data                   2.88        3.56                    2.94        3.63        2.24        2.81
registers, internal                                      27.85
register outputs                  1.14        1.10        1.09        1.17        1.12        0.93        0.92
logic                             8.05        8.07        8.04        8.15        8.17        7.67        7.70
buffers, fanout                   1.77        1.77        1.76        1.77        1.77        1.69        1.69
buffers, load_slew                1.49        1.49        1.48        1.48        1.48        1.47        1.47
buffers, rebuffer                 3.34        3.26        3.27        3.35        3.27        2.33        2.28
buffers, hold                     0.10        0.08        0.10        0.10        0.09        0.06        0.05
buffers, max_cap                  0.06        0.06        0.06        0.06        0.06        0.06        0.06
buffers, max_length               0.04        0.04        0.04        0.05        0.05        0.00        0.00
buffers, input                    0.13        0.13        0.13        0.12        0.12        0.12        0.12
buffers, output                   0.04        0.04        0.04        0.04        0.04        0.01        0.01
buffers, port_buffer              0.09        0.09        0.08        0.08        0.08        0.08        0.08
buffers, crossing                 0.40        0.00        0.39        0.42        0.00        0.14        0.00
SRAMs                             1.92        1.92        1.92        2.09        2.09        3.09        3.09
leakage                           0.02        0.02        0.02        0.02        0.02        0.02        0.02
total                            44.49       55.36       55.55       44.86       55.75       42.91       54.94
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

One lane, the mean of the four lane instances (sign-off's reading is its own
run of ``u_lane0``), by unit and by group:

==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
unit                        bench tool  bench open    sign-off   peak tool   peak open  2160p tool  2160p open
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
table                             0.27        0.27        0.27        0.27        0.27        0.27        0.27
converters, current               2.48        2.77        2.76        2.48        2.78        2.28        2.64
converters, previous              2.45        2.74        2.72        2.45        2.74        2.64        2.98
L1 and L5 registers               0.56        0.73        0.73        0.55        0.73        0.51        0.72
configuration registers           0.31        0.49        0.49        0.31        0.49        0.30        0.49
classify                          0.08        0.09        0.09        0.09        0.10        0.09        0.10
geometry                          0.20        0.28        0.28        0.20        0.28        0.19        0.26
cell counts                       0.82        1.18        1.17        0.83        1.19        1.55        1.88
total                             7.16        8.55        8.50        7.18        8.58        7.83        9.34
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
group                       bench tool  bench open    sign-off   peak tool   peak open  2160p tool  2160p open
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
clock tree                        1.32        1.32        1.29        1.32        1.32        1.32        1.32
registers, clock pin              1.65        2.86                    1.65        2.86        1.64        2.99
registers, data                   0.60        0.77                    0.61        0.78        0.55        0.69
registers, internal                                       3.62
register outputs                  0.25        0.25        0.25        0.26        0.26        0.23        0.23
logic                             1.90        1.91        1.90        1.92        1.93        1.91        1.92
buffers, fanout                   0.43        0.43        0.43        0.43        0.43        0.42        0.42
buffers, load_slew                0.37        0.37        0.37        0.37        0.37        0.37        0.37
buffers, rebuffer                 0.57        0.57        0.57        0.56        0.56        0.56        0.56
buffers, hold                     0.01        0.01        0.01        0.02        0.02        0.01        0.01
buffers, max_cap                  0.02        0.02        0.02        0.02        0.02        0.01        0.01
buffers, input                    0.03        0.03        0.03        0.03        0.03        0.03        0.03
buffers, output                   0.01        0.01        0.01        0.01        0.01        0.00        0.00
SRAMs                             0.00        0.00        0.00        0.00        0.00        0.77        0.77
total                             7.16        8.55        8.50        7.18        8.58        7.83        9.34
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The top's own cells, without the lanes, by unit and by group:

==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
unit                        bench tool  bench open    sign-off   peak tool   peak open  2160p tool  2160p open
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
synchronizers                     0.03        0.04        0.04        0.03        0.04        0.03        0.04
registers and APB                 0.97        1.57        1.56        0.97        1.58        0.97        1.57
ring banks                        7.57        9.94        9.89        7.78       10.15        4.85        7.31
ring queue                        1.53        2.22        2.22        1.54        2.24        1.32        2.07
ring fetch                        0.29        0.38        0.38        0.29        0.39        0.19        0.31
ring operands                     1.12        1.51        1.50        1.14        1.53        0.67        1.08
window                            1.04        1.43        1.42        1.05        1.44        0.77        1.21
max tracking                      0.26        0.41        0.41        0.26        0.41        0.24        0.39
flash                             1.31        2.14        2.13        1.31        2.14        1.31        2.17
measure control                   0.40        0.59        0.60        0.40        0.59        0.37        0.58
luminance output                  1.03        0.73        1.20        1.06        0.73        0.62        0.68
lanes                             0.21        0.10        0.11        0.21        0.10        0.17        0.10
lane inputs                       0.09        0.09        0.09        0.08        0.08        0.08        0.08
total                            15.83       21.16       21.56       16.12       21.43       11.58       17.59
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
group                       bench tool  bench open    sign-off   peak tool   peak open  2160p tool  2160p open
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
clock tree                        4.23        4.23        4.12        4.23        4.23        4.23        4.23
registers, clock pin              6.92       12.80                    6.92       12.81        6.91       13.16
registers, data                   0.47        0.50                    0.49        0.52        0.06        0.04
registers, internal                                      13.35
register outputs                  0.13        0.09        0.09        0.14        0.10        0.02        0.01
logic                             0.46        0.42        0.45        0.48        0.44        0.02        0.01
buffers, fanout                   0.05        0.05        0.05        0.06        0.06        0.00        0.00
buffers, load_slew                0.01        0.01        0.01        0.01        0.01        0.00        0.00
buffers, rebuffer                 1.07        0.99        1.01        1.12        1.03        0.09        0.04
buffers, hold                     0.04        0.02        0.04        0.04        0.02        0.01        0.00
buffers, max_length               0.04        0.04        0.04        0.05        0.05        0.00        0.00
buffers, port_buffer              0.09        0.09        0.08        0.08        0.08        0.08        0.08
buffers, crossing                 0.40        0.00        0.39        0.42        0.00        0.14        0.00
SRAMs                             1.92        1.91        1.92        2.09        2.08        0.00        0.00
leakage                           0.01        0.01        0.01        0.01        0.01        0.01        0.01
total                            15.83       21.16       21.56       16.12       21.43       11.58       17.59
==========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Against sign-off
~~~~~~~~~~~~~~~~

Sign-off's readings add up to its figures exactly: 8.498 mW for the lane
and 21.555 mW for the top's own cells, which with four lanes at 8.498 mW
give 55.546 mW. At the same workload the open engine gives 55.36 mW for the
top with its lanes, 0.19 mW (0.3%) under sign-off, and the layout tool
44.49 mW, 11.05 mW (19.9%) under.

.. list-table:: Open engine against sign-off at the bench's workload (mW)
   :header-rows: 1

   * - part
     - open engine
     - sign-off
     - difference
   * - lane, each of four
     - 8.551
     - 8.498
     - +0.053, of it +0.03 in the clock tree
   * - top's own cells
     - 21.157
     - 21.555
     - -0.398
   * - of it, the top's clock tree
     - 4.23
     - 4.12
     - +0.12
   * - of it, repeaters and logic behind the lanes' outputs
     - 0.00
     - 0.48
     - -0.48
   * - of it, registers' internal power
     - 13.30
     - 13.35
     - -0.05
   * - top with its lanes
     - 55.36
     - 55.55
     - -0.19

The clock trees read 2.4% (lane) and 2.7% (top) lower at sign-off with the
same clock, which fits its own extraction of the wires. The larger part is
an omission of the open engine. It annotates no activity on the nets that
the lanes' output pins drive, although the activity file names them, and
propagates none through the 503 cells behind them (for example
``u_lane0/cnt_valid``, ``crossing9244/A`` and ``/X`` read 0 with an unknown
source). Those are the 524 ``crossing`` repeaters and the rebuffers, hold
buffers and logic up to ``out_luma`` and ``u_measure.in_*``: 0.58 mW in the
layout tool, 0.48 mW at sign-off and 0.00 mW in the open engine. The grid's
solve at the open engine's power therefore lacks this current near the
logic column. The registers' internal power at sign-off matches the open
engine's reading (27.85 against 27.78 mW for the whole design), not the
layout tool's (16.38 mW).

The two engines differ by 10.87 mW on the whole design, and 10.72 mW of it
is the registers' clock pins (24.22 against 13.50 mW). The data part
differs by 0.68 mW, and the clock trees, the logic and the SRAMs agree to
0.1 mW but for the lane-output omission above. A flop that is clocked in
every cycle draws about 4.3 uW at its clock pin in the open engine and
2.5 uW in the layout tool, with 1.5 to 2 uW more in its share of the tree.


Register loads
--------------

The register loads come from RTL runs of release 1.1's ``rtl/`` with the
locked bench (``tb/``, which is release 1.1's), in the simulator that the
project uses, with a VCD of the whole design, unpacked arrays included. A
register group is an RTL register name with its generate and array indices
as ``[*]`` (the register list is taken from the routed netlists, so each
group matches its power). A word loads in a cycle when any of its bits
changes at that clock edge, and the rate is the mean over the group's words
and, in the lane, over the four lanes. Groups on ``pclk`` (``u_apb.*``) are
counted on ``pclk`` edges. The enable is the condition of the ``if`` around
the assignment in the RTL, sampled before each edge, where the RTL has one.

.. list-table:: Counting windows
   :header-rows: 1

   * - run
     - stimulus
     - cycles, all / with ``in_valid`` high
   * - ``bench``
     - ``+test=workload``, from time 0
     - 60,277 / 57,600
   * - ``peak``
     - ``+test=power +pattern=peak``, cells of 16 x 1, four frames of
       1,920 x 60, from 40 us
     - 57,626 / 57,600
   * - ``2160p``
     - ``+test=power +pattern=peak +cell_w=32 +cell_h=36 +frames=1``, lines
       1,440 to 1,511 only (cell rows 40 and 41)
     - 34,560 / 34,560

The bench sends its lines back to back, so it has no line blanking. All
cycles and active cycles then differ only by the set-up and drain around the
frames, 4.4% of the bench's run. A real 2160p60 stream leaves 37% of the
cycles as gaps (specification, Latency and throughput). An active cycle is
one with ``in_valid`` high at the top's input, and a load is counted in the
cycle of its edge, so the pipeline's latency of up to 15 cycles moves a few
loads of each frame out of the active cycles.

Register loads a cycle, all/active, weighted by register bits:

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - bench
     - peak
     - 2160p
   * - lane: table
     - 1,666
     - 0.000/0.000
     - 0.000
     - 0.000
   * - lane: converters, current / previous
     - 148 / 148
     - 0.733/0.754, 0.733/0.753
     - 0.754, 0.753
     - 0.701, 0.805
   * - lane: L1 and L5 registers
     - 89
     - 0.701/0.713
     - 0.713
     - 0.701
   * - lane: configuration registers
     - 75
     - 0.000/0.000
     - 0.000
     - 0.000
   * - lane: geometry
     - 39
     - 0.270/0.283
     - 0.283
     - 0.167
   * - lane: cell counts
     - 157
     - 0.186/0.194
     - 0.194
     - 0.117
   * - top: registers and APB
     - 285
     - 0.001/0.000
     - 0.000
     - 0.000
   * - top: ring banks
     - 1,200
     - 0.098/0.103
     - 0.103
     - 0.002
   * - top: ring queue
     - 340
     - 0.122/0.127
     - 0.127
     - 0.002
   * - top: ring fetch / operands
     - 50 / 169
     - 0.332/0.348, 0.214/0.224
     - 0.348, 0.224
     - 0.011, 0.004
   * - top: window
     - 198
     - 0.296/0.310
     - 0.310
     - 0.004
   * - top: max tracking / flash
     - 64 / 346
     - 0.000/0.000
     - 0.000
     - 0.000
   * - top: measure control
     - 89
     - 0.011/0.011
     - 0.011
     - 0.000
   * - top: luminance output
     - 101
     - 0.908/0.951
     - 0.951
     - 0.951

The tables below give the largest register groups of each level first,
then other groups that the units above point at. ``open`` and ``tool`` are the power at the bench's
workload (registers, their share of the clock tree and of the logic, mW),
``bench`` the loads a cycle all/active, ``peak`` and ``2160p`` the loads
over all cycles, and the enable's share of the bench's cycles, all/active.
The full tables are in ``loads/RUN.rpt`` and in the report.

Lane:

==============================================  =====  ======  ======  ===========  ======  ======  =============
register group                                   bits    open    tool        bench    peak   2160p  enable, bench
==============================================  =====  ======  ======  ===========  ======  ======  =============
g_pixel[*].u_current.luminance                     24   0.564   0.516  0.820/0.856   0.856   0.728
g_pixel[*].u_previous.luminance                    24   0.550   0.501  0.819/0.856   0.856   0.984
data_l1                                            40   0.374   0.303  1.000/1.000   1.000   1.000
g_pixel[*].u_current.segment_for_slope             12   0.360   0.340  0.653/0.682   0.683   0.686
g_pixel[*].u_current.segment_for_base              12   0.356   0.335  0.653/0.682   0.683   0.686
g_pixel[*].u_current.segment_for_breakpoint        12   0.351   0.330  0.653/0.682   0.683   0.686
g_pixel[*].u_previous.segment_for_breakpoint       12   0.349   0.329  0.653/0.682   0.682   0.677
g_pixel[*].u_current.base_l3                       24   0.349   0.301  0.554/0.579   0.579   0.480
g_pixel[*].u_previous.segment_for_base             12   0.349   0.328  0.653/0.682   0.682   0.677
g_pixel[*].u_previous.segment_for_slope            12   0.349   0.328  0.653/0.682   0.682   0.677
g_pixel[*].u_current.code_l2                       20   0.169   0.134  0.985/0.984   0.984   0.985
g_pixel[*].u_current.offset_l3                     20   0.286   0.240  0.954/0.952   0.952   0.952
lum_data                                           24   0.196   0.153  0.920/0.963   0.962   0.926
marker_delay                                       15   0.096   0.059  0.020/0.021   0.021   0.010
delta_min                                          12   0.078   0.048  0.000/0.000   0.000   0.000
dark_max                                           13   0.087   0.055  0.000/0.000   0.000   0.000
table_entry                                        34   0.221   0.139  0.001/0.000   0.000   0.000
u_table.g_entry[*].stored                        1666   0.270   0.269  0.000/0.000   0.000   0.000    0.000/0.000
u_classify.increase                                 2   0.045   0.043  0.001/0.000   0.000   0.000
u_geometry.column_count                             7   0.052   0.042  0.478/0.500   0.500   0.250    0.956/1.000
u_cells.line_increase                               4   0.036   0.026  0.478/0.500   0.500   0.000    0.956/1.000
u_cells.total_increase                              9   0.070   0.048  0.000/0.000   0.000   0.000    0.478/0.500
u_cells.cnt_inc                                     9   0.069   0.045  0.000/0.000   0.000   0.000    0.478/0.500
u_cells.captured                                   18   0.126   0.081  0.000/0.000   0.000   0.002
u_cells.stored_increase                             9   0.059   0.036  0.000/0.000   0.000   0.000    0.000/0.000
==============================================  =====  ======  ======  ===========  ======  ======  =============

Top:

==============================================  =====  ======  ======  ===========  ======  ======  =============
register group                                   bits    open    tool        bench    peak   2160p  enable, bench
==============================================  =====  ======  ======  ===========  ======  ======  =============
u_measure.u_ring.g_bank[*].buffer_data            336   2.264   1.581  0.060/0.062   0.062   0.001    0.060/0.062
u_measure.u_ring.g_bank[*].hold_data              336   2.153   1.456  0.104/0.109   0.109   0.002    0.104/0.109
u_measure.u_ring.g_bank[*].capture_data           336   2.094   1.391  0.104/0.109   0.109   0.002
u_measure.u_ring.u_queue.partial[*]               168   1.091   0.745  0.117/0.123   0.123   0.002    0.117/0.123
u_measure.u_ring.u_queue.above[*]                 168   1.081   0.739  0.117/0.123   0.123   0.002    0.117/0.123
u_measure.u_flash.history                         120   0.760   0.462  0.000/0.000   0.000   0.000    0.000/0.000
out_luma                                           96   0.698   1.014  0.956/1.000   1.000   1.000
u_measure.u_ring.g_bank[*].ram_address             72   0.588   0.488  0.223/0.234   0.233   0.004
u_measure.u_ring.g_bank[*].buffer_address          72   0.398   0.306  0.060/0.062   0.062   0.001    0.060/0.062
u_measure.u_flash.rec_data                         64   0.394   0.234  0.000/0.000   0.000   0.000
u_measure.u_ring.above                             42   0.368   0.281  0.470/0.492   0.491   0.007    0.470/0.492
u_measure.u_ring.upper                             42   0.388   0.289  0.123/0.129   0.129   0.004    0.470/0.492
u_measure.in_increase                              36   0.243   0.158  0.000/0.000   0.000   0.000
u_measure.u_window.prefix_increase                 18   0.151   0.111  0.239/0.250   0.250   0.000    0.478/0.500
u_measure.u_window.write_data                      42   0.321   0.233  0.478/0.500   0.500   0.007
u_measure.u_window.window_area                     42   0.316   0.227  0.352/0.369   0.369   0.003
u_measure.u_max_increase.max_area                  21   0.133   0.084  0.000/0.000   0.000   0.000    0.126/0.131
u_measure.u_flash.record_body                      55   0.336   0.209  0.000/0.000   0.000   0.000    0.000/0.000
u_regs.cfg_tab_entry                               34   0.213   0.131  0.001/0.000   0.000   0.000    0.001/0.000
u_apb.request_data                                 29   0.092   0.061  0.004/0.000   0.000   0.000    0.004/0.000
==============================================  =====  ======  ======  ===========  ======  ======  =============

Where the power goes
--------------------

Most of the power is clock. At the bench's workload the registers' clock
pins and the clock trees draw 33.7 of 55.4 mW (61%) in the open engine and
23.0 of 44.5 mW (52%) in the layout tool. In the top's own cells that share
is 80% (17.0 of 21.2 mW), in a lane 49% (4.2 of 8.6 mW). Of 2,326 flops a
lane, 1,896 load in fewer than one cycle in five, and 1,666 of them are the
conversion table, which is already behind its 49 clock gates and costs
0.27 mW a lane, 0.09 mW of it in the gates themselves. At the top 2,450
of 2,852 flops load that rarely. The clock power of the cycles in which
those groups keep their value is 13.7 mW at the top and 1.7 mW a lane in
the open engine (8.9 and 1.1 mW in the layout tool), about 20 mW for the
design. That is a bound, since a gate and the leaves ahead of it stay, but
it shows where clock gating pays. At 2160p every group of the top's
measurement loads in 1.1% of the cycles or fewer, and the top still draws
17.6 mW, 16.7 mW of it in idle clocking.

The groups that hold their value most of the time, and are the first
candidates for clock gating, are these:

* the ring banks' ``buffer_data``, ``capture_data`` and ``hold_data``
  (1,008 flops, 6.5 mW open, 4.4 mW tool), which load in 6 to 10% of the
  cycles and in 0.1 to 0.2% at 2160p. ``buffer_data`` and ``hold_data``
  have their enables already (``write_request``, ``capture_valid``), and
  ``capture_data`` could follow ``read_done``;
* the ring queue's ``above`` and ``partial`` (336 flops, 2.2 mW), enabled
  in 12% of the cycles by ``push``;
* the flash stage's history, record, count and record port registers (346
  flops, 2.1 mW), which change once a frame;
* the configuration registers, in every lane (75 flops, 0.49 mW a lane)
  and at the top (``u_regs.cfg_*``, ``table_break``, 1.6 mW for registers
  and APB), which are written at set-up only. The lanes' copies take the
  top's settings again in every cycle;
* the maxima (64 flops, 0.41 mW), the measure input registers
  ``in_increase`` and ``in_decrease`` (72 flops, 0.48 mW) and the lane's
  cell totals and SRAM capture (``u_cells.captured``, ``stored_*``,
  ``total_*``, ``cnt_*``), which stand still under the peak workload.

Several datapaths switch where their result is not used. The lane's
stages move in every cycle whatever ``pix_valid`` does, so in the gaps of a
real stream the converters (5.5 mW a lane open, 4.9 mW tool) keep their
clock, and their logic too if the bus changes, while ``lum_data`` is forced
to zero and no cell is counted. The bench has no gaps, so this was not
measured. The window sums are formed for every cell, but compared only
inside the window: ``window_area`` loads in 35% of the cycles and
``window_valid`` is high in 25%. The ring's ``upper``, ``left`` and
``corner`` registers are enabled in 47% of the cycles and load zeros in
most of them, and ``capture_data`` takes the SRAM output in every cycle.
The three copies of each converter's segment index are kept for timing and
cost about 0.1 mW each a lane beyond their shared compare tree.

The SRAMs draw little. The eight ring SRAMs take 1.92 mW at the bench's
workload and 2.09 mW in ``peak``, and 0.003 mW at 2160p, where the ring is
written and read once a cell row. The lane SRAMs are not accessed with cells
one line high (0.001 mW a lane) and draw 0.77 mW a lane at 2160p. Both
engines agree on them. The clock trees draw 9.50 mW in both engines (1.32
mW a lane, 4.23 mW at the top), 17% of the open engine's total, and the
repair buffers 6.9 mW, most of it rebuffers (3.3 mW), fanout (1.8 mW) and
load and slew buffers (1.5 mW) in the lanes.

The ten largest register groups of each level, in the open engine at the
bench's workload, are those at the head of the two tables above. In the
lane they are the converters' output, segment and table read registers with
the L1 data register, all loading in 55 to 100% of the cycles. At the top
they are the ring banks' and queue's data registers, the flash history and
``out_luma``, and all but ``out_luma`` and the banks' ``ram_address`` (22%)
load in 12% of the cycles or fewer.

What failed on the way, and what is not checked
-----------------------------------------------

* The first breakdown gave a cell to the single register group that most of
  its cone reached. The compare tree that feeds the three segment copies
  then went whole to ``segment_for_base`` on a tie. Cells are now shared in
  proportion to the pins they reach.
* The first clock shares counted the flops behind the table's clock gates,
  which gave the leaves ahead of the gates 0.31 mW of table clock a lane. A
  clock gate now counts as one pin.
* The first held-data run also held the lane SRAM's pins, because the
  timing engine lists the SRAM among the registers. SRAMs are now left
  alone.
* The breakdown fails on a report short of one instance
  (``make power-breakdown-fails``), as it must.

Not checked: glitches, since all activity is from zero-delay runs; the
power of gaps in the stream, which the bench does not send; the 2160p loads
outside cell rows 40 and 41; and whether holding the data at its duty gives
the clock pin's power as the library intends, which rests on the same
state-dependent tables that the two engines read differently. The grid was
not solved again.
