026 Release 2.0's routed layout timed at 148.5 MHz
===================================================

Release 3.0 is to run the core clock at 148.5 MHz, a period of 6.73 ns
(rounded down as 8.51 ns is for 117.5 MHz), with the function, ports, pins,
outline and taps of release 2.1. Run 034 measured how far the routed lane
and top that ``make signoff`` builds are from that clock. Nothing in the
RTL, the locked constraints, the flow or the layout was changed. The lanes
of release 2.1 are these lanes, and its top differs from this one by the
ECO's 13 spare gates and 29 rerouted nets.

Run 034 was ``make -j2 timing-148 THREADS=4`` at commit 99045b2 in a clone
whose ``build/`` held a complete routed build of ``make signoff``. It took
41 s and ended with exit code 0. The routed netlists, the extracted SPEF
files of both RC corners and the lane's timing views were not built again.
They were only marked current with ``make -t`` on those files, which also
marks the stages before them, and on the ``5_3_eco.def`` and
``6_final.def`` of both levels, because ``make -t`` leaves the other files
of a grouped rule untouched and make then judges the group out of date.
``make -t`` changes only the files' times, and the checksums of the files
read were the same before and after. All figures below are from run 034 at
commit 99045b2 unless a line says otherwise. Run 036 ran ``make
timing-148`` again after ``make signoff`` from an empty ``build/`` at
commit 25cacfc, and every report it wrote was byte for byte run 034's
(record 027).

Constraints at 6.73 ns
----------------------

``scripts/retime_sdc.py`` writes copies of the four locked SDC files to
``build/timing_148/constraints``. Each substitution must match exactly as
often as expected, and no 8.51 may be left in a copy, or the script stops
with exit code 1 before it writes anything. ``make timing-148`` shows this
once on a copy of the top's functional SDC whose period reads 8.5 ns::

    build/timing_148/bad/locked/fal_top_func.sdc: 'create_clock -name clk -period 8.51 [get_ports clk]' found 0 times, expected 1
    retime_sdc.py fails on a changed period line, as it must

.. list-table:: What the copies change
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - locked
     - copy
   * - ``clk`` period, functional mode, both levels
     - 8.51 ns
     - 6.73 ns
   * - top ``in_*`` input delay
     - 3.4 ns
     - 2.69 ns (40% of the period)
   * - top ``out_*``, ``rec_*`` output delay
     - 4.3 ns
     - 3.41 ns
   * - scan ports on ``clk``, both levels
     - 0.25 x 8.51 ns
     - 0.25 x 6.73 ns (1.68 ns)
   * - lane ``pix_*`` input delay
     - 4.0 ns
     - 3.29 ns, the top's 2.69 ns and the same 0.6 ns through the port
       column and the fan-out to four lanes
   * - lane ``lum_*``, ``cnt_*``, ``cfg_*``, ``rst_n``
     - 5.0 ns
     - 5.0 ns, unchanged
   * - ``pclk``, APB budgets, uncertainty, derates, the 8.5 ns bounds
     - 
     - unchanged
   * - shift mode, both levels
     - tester clocks of 40 ns
     - unchanged, copies equal to the locked files

The output budget of 3.41 ns is the one decided for the study. The share
that 4.3 ns is of 8.51 ns, 50.53%, would give 3.40 ns, so the copy is 10 ps
tighter than the strict share. The lane's east budgets stay 5.0 ns because
they stand for wires of fixed length across the ring column (specification,
Port budgets). They leave a lane 6.73 - 0.25 - 5.0 = 1.48 ns behind its east
pins, which its reset tree and its settings compare do not meet (see
below), so the flat runs are the true check of every path across the lane
edge. The 8.5 ns bounds on ``rst_n``, ``presetn`` and the ``clk``/``pclk``
crossings are explained in the locked SDC as one core period. They stay as
locked, and each bounded path is also given against 6.73 ns.

How the runs were made
----------------------

``scripts/timing_classes.tcl`` runs in the layout tool, one session a
level, corner and mode. The lane is timed alone on its routed netlist and
SPEF, the top alone on its own with the lanes as their timing views
(``final/fal_lane_slow.lib`` and ``_fast.lib``), and the flat design with
both netlists and each lane's SPEF read under its instance. Setup is timed
at the slow corner with maximum RC and hold at the fast corner with minimum
RC, with propagated clocks, in both modes, which makes 12 sessions. The
four flat runs of ``scripts/flat_timing.tcl`` were run again on the copies
through the ``flat_timing`` recipe, with any setup slack passing and hold
not judged, for their crossing and limit figures. ``make timing-148`` is
not part of ``make signoff`` or CI.

Negative slack passes, but a session fails on a missing input, a SPEF of
the wrong level or RC corner, a driver without parasitics, any
unconstrained endpoint that ``check_setup`` reports, an endpoint or
startpoint in no unit, class totals that do not add up to the timer's own
TNS and failing count, and a stage whose cells match nothing. Three of
these were shown by hand, outside make. The lane's functional copy without
its output delays failed on 51 unconstrained endpoints, the lane's
minimum-RC SPEF at the slow corner failed on its capacitance unit of 0.88,
and a copy of the script without the classifier's unit failed and named
the classifier's endpoints and startpoints (11 faults).

As a check of the script itself, the same sessions on the locked
constraints, run by hand at the same commit, gave a setup WNS of +0.973 ns for the lane alone, +0.814 ns for
the top alone and +0.814 ns flat, and a hold WNS of +0.086, +0.080 and
+0.080 ns. The top and the flat figures are those of release 2.0's sign-off
and flat timing (record 025). The lane alone reads +0.973 ns where sign-off
read +1.070 ns. It is timed on the flow's maximum-RC extraction, on which
the flat timing of release 2.0 also reads +0.973 ns inside each lane, and
the difference to sign-off's own extraction was not traced.

.. list-table:: Results at 6.73 ns (run 034, commit 99045b2)
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - lane alone
     - top alone
     - flat
   * - setup, slow, maximum RC, func: WNS / TNS / failing endpoints
     - -0.807 ns / -203.967 ns / 971 of 6,592
     - -0.966 ns / -244.879 ns / 373 of 7,541
     - -0.966 ns / -459.262 ns / 837 of 33,189
   * - the same at 8.51 ns, locked constraints
     - +0.973 ns / 0 / 0
     - +0.814 ns / 0 / 0
     - +0.814 ns / 0 / 0
   * - setup, slow, maximum RC, shift
     - +27.570 ns
     - +1.682 ns
     - +1.169 ns
   * - hold, fast, minimum RC, func and shift
     - +0.086 ns
     - +0.080 ns
     - +0.080 ns
   * - slew, capacitance and fanout limits, flat, all four runs
     - 
     - 
     - 0 violations

The flat timing script agrees with the flat class runs: WNS -0.966 ns, TNS
-459.262 ns and 837 failing endpoints in ``clk``. Its crossing figures at the
new clock are +1.082 ns into the lanes' west edge (``u_lane0/sol_l1``),
+0.602 ns from their east edge to the top (``out_luma[95]``) and -0.018 ns
from the top into their east edge (``u_lane2/u_config_gate``). Its
``top_alone`` and ``lane_alone`` lines are read from the layout stages'
own reports at 8.51 ns and are not figures of this run.

Path classes
------------

Every endpoint and the startpoint of its worst path are named by the first
unit whose pattern matches the pin, and the endpoint takes the class of its
unit. A few paths are classed by what they are rather than where they end.
These are every recovery and removal check and every path from a reset
port or reset synchronizer (resets), the flops' scan data and enable pins
(scan chains), and the 8.5 ns bounds between the clocks (register block and
crossings). Resets, scan chains and spare cells are classes of their own,
added to those of the work item so that every endpoint has one. In the flat
design the lanes' pins take the lane's table under their ``u_laneN/``
prefix, and their classes carry the word lane. The top's class named lane
sums is the top's T1 and T2.

.. list-table:: Units and classes (instance prefixes, lane-relative in the lane)
   :header-rows: 1
   :widths: 22 78

   * - class
     - units
   * - west inputs (lane)
     - ``pix_*`` ports, L1 registers ``data_l1``, ``valid_l1``, ``sof_l1``,
       ``eof_l1``, ``sol_l1``, ``eol_l1``
   * - table write and read (lane)
     - ``cfg_*`` ports, settings ``last_beat``, ``last_line``,
       ``delta_min``, ``dark_max``, ``table_write``, ``table_index``,
       ``table_entry``, ``u_config_gate``, entries ``u_table.*``, L3 entry
       registers ``g_pixel*.base_l3``, ``slope_l3``, ``offset_l3``
   * - converter (lane)
     - L2 ``g_pixel*.code_l2``, ``segment``, L4 ``g_pixel*.luminance``,
       ``marker_delay``
   * - classifier (lane)
     - ``u_classify.*``
   * - cell counts with their SRAM (lane)
     - ``u_geometry.*``, ``u_cells.*`` (SRAM ``u_ram.u_macro``,
       ``captured``, ``stored_*``, ``line_*``, ``total_*``,
       ``write_column``, control) but the L8 registers
   * - lane outputs (lane)
     - L5 ``lum_*`` registers, L8 ``u_cells.cnt_*`` and
       ``u_cells.u_count_gate``, ``lum_*`` and ``cnt_*`` ports
   * - west inputs (top alone)
     - ``in_*`` ports, the lanes' ``pix_*`` pins
   * - lane sums
     - T1 ``u_measure.in_*``, ``open``, ``measure``, ``done*``, T2
       ``u_measure.u_window.row``, ``column``, ``sum_*``
   * - window array
     - T3, the rest of ``u_measure.u_window`` (``prefix_*``, ``write_*``,
       ``window_*``)
   * - ring writes
     - ``u_measure.u_ring.g_bank*.buffer_*``, ``u_buffer_gate``, the banks'
       ``A_DIN`` and ``A_BM`` pins
   * - ring reads and crossbar
     - the banks' other pins, ``ram_*`` port registers, ``capture_data``,
       ``read_done``, ``capture_valid``, ``hold_data``, ``u_hold_gate``,
       ``u_ring.u_fetch``, ``u_ring.u_queue``, the rest of ``u_ring``
       (``track_*``, ``above``, ``upper``, ``left``, ``corner``,
       ``combine``, operand gates)
   * - running maximum
     - ``u_measure.u_max_increase``, ``u_max_decrease``
   * - flash unit
     - ``u_measure.u_flash`` (T5 rule and history, T6 ``count_*`` and
       ``group_count``, T7 ``rec_data``, ``rec_valid``, ``u_port_gate``)
   * - east outputs
     - ``out_*`` registers, ``out_*`` and ``rec_*`` ports
   * - register block and crossings
     - ``u_regs``, ``u_apb``, APB ports, the lanes' ``cfg_*`` pins (top
       alone), the ``clk``/``pclk`` bounds
   * - resets, scan chains, spare cells
     - ``rst_n``, ``presetn``, ``u_sync_reset_*``, lanes' ``rst_n`` pins;
       ``scan_*`` ports and pins; ``spare_*``. Unnamed gates and antenna
       diodes may only end a reset bound.

.. list-table:: Setup by class, slow corner, maximum RC, func (run 034, commit 99045b2)
   :header-rows: 1
   :widths: 30 12 12 10 10 13 13

   * - class
     - flat WNS (ns)
     - flat TNS (ns)
     - failing
     - endpoints
     - lane alone WNS (ns)
     - top alone WNS (ns)
   * - lane west inputs
     - +1.082
     - 0
     - 0
     - 180
     - +1.626
     - +1.042
   * - lane table write and read
     - -0.807
     - -92.803
     - 205
     - 7,708
     - -0.807
     - 
   * - lane converter
     - -0.685
     - -121.606
     - 260
     - 508
     - -0.685
     - 
   * - lane classifier
     - +1.198
     - 0
     - 0
     - 16
     - +1.198
     - 
   * - lane cell counts with their SRAM
     - +0.741
     - 0
     - 0
     - 816
     - +0.741
     - 
   * - lane outputs
     - +4.041
     - 0
     - 0
     - 204
     - +0.689
     - 
   * - lane sums
     - -0.090
     - -0.165
     - 2
     - 141
     - 
     - -0.090
   * - window array
     - -0.856
     - -5.965
     - 16
     - 146
     - 
     - -0.856
   * - ring writes
     - +0.753
     - 0
     - 0
     - 760
     - 
     - +0.753
   * - ring reads and crossbar
     - -0.966
     - -238.723
     - 354
     - 1,453
     - 
     - -0.966
   * - running maximum
     - +0.972
     - 0
     - 0
     - 66
     - 
     - +0.972
   * - flash unit
     - +0.744
     - 0
     - 0
     - 349
     - 
     - +0.744
   * - east outputs
     - +0.602
     - 0
     - 0
     - 267
     - 
     - +0.673
   * - register block and crossings
     - +0.218
     - 0
     - 0
     - 324
     - 
     - -0.026
   * - resets
     - +2.041
     - 0
     - 0
     - 8,191
     - -0.664
     - +2.052
   * - scan chains, lane / top
     - +1.462 / +0.472
     - 0
     - 0
     - 12,055
     - +2.914
     - +0.573
   * - spare cells, lane / top
     - +5.312 / +4.820
     - 0
     - 0
     - 5
     - +5.312
     - +4.820

In the flat design the failing endpoints fall in eleven rows of start and
end unit. The table with every row is
``build/timing_148/reports/flat.slow.func.classes.txt``.

.. list-table:: Failing rows by start and end unit, flat, func (run 034)
   :header-rows: 1
   :widths: 26 26 26 8 8 6

   * - class
     - start unit
     - end unit
     - WNS (ns)
     - TNS (ns)
     - failing
   * - ring reads and crossbar
     - ring SRAM
     - ring capture
     - -0.966
     - -235.945
     - 336
   * - window array
     - operand queue
     - T3 integrals and window sums
     - -0.856
     - -5.860
     - 15
   * - lane table write and read
     - L2 segment registers
     - L3 entry registers
     - -0.807
     - -92.785
     - 204
   * - lane converter
     - L3 entry registers
     - L4 luminance registers
     - -0.685
     - -103.823
     - 192
   * - lane converter
     - L1 pixel registers
     - L2 segment registers
     - -0.565
     - -17.783
     - 68
   * - ring reads and crossbar
     - crossbar and operands
     - operand queue
     - -0.308
     - -2.696
     - 16
   * - window array
     - T2 cell sums
     - T3 integrals and window sums
     - -0.105
     - -0.105
     - 1
   * - lane sums
     - T1 lane registers and frame state
     - T2 cell sums
     - -0.090
     - -0.165
     - 2
   * - ring reads and crossbar
     - crossbar and operands
     - crossbar and operands
     - -0.073
     - -0.073
     - 1
   * - lane table write and read
     - register block
     - lane settings registers
     - -0.018
     - -0.018
     - 1
   * - ring reads and crossbar
     - read scheduler
     - ring port registers
     - -0.009
     - -0.009
     - 1

The lane alone also fails at two of its east budgets of 5.0 ns. Recovery
from ``rst_n`` reaches -0.664 ns (852 endpoints, -149.567 ns) and the
settings registers from ``cfg_*`` -0.700 ns, while ``cnt_*`` leaves with
+0.689 ns. The lane needs about 2.2 ns behind its east pins for its reset
tree and its settings compare, which a budget of 4.3 ns would leave it. In
the flat design the top's own reset paths leave +2.041 ns, and the
configuration crossing needs 6.748 ns in all (-0.018 ns), so that crossing
is the one place where the shares do not add up at the new clock.

Worst path of each class
~~~~~~~~~~~~~~~~~~~~~~~~

Launch is the launching register's or macro's clock-to-output, or the
input delay of a port with its reference clock arrival. Depth counts the
cells after it, and fanout is the largest number of leaf loads of a net on
the path. Setup is the endpoint's library check. Flat design, slow corner,
maximum RC, func.

.. list-table:: Worst paths (run 034, commit 99045b2)
   :header-rows: 1
   :widths: 20 8 38 8 6 8 7 6 7

   * - class
     - slack (ns)
     - start to end
     - launch (ns)
     - depth
     - cells (ns)
     - wire (ns)
     - fanout
     - setup (ns)
   * - ring reads and crossbar
     - -0.966
     - ``g_bank[3]`` SRAM ``A_DOUT[35]`` to ``capture_data[35]``
     - 6.797 (macro)
     - 1
     - 0.219
     - 0.013
     - 1
     - 0.336
   * - window array
     - -0.856
     - ``u_queue.read_pointer[0]`` to ``u_window.window_area[20]``
     - 0.446
     - 34
     - 6.436
     - 0.031
     - 8
     - 0.347
   * - lane table write and read
     - -0.807
     - ``g_pixel[0].u_current.segment[1]`` to ``offset_l3[2]``
     - 0.659
     - 26
     - 6.160
     - 0.046
     - 8
     - 0.334
   * - lane converter
     - -0.685
     - ``g_pixel[0].u_current.offset_l3[3]`` to ``luminance[5]``
     - 0.433
     - 36
     - 6.156
     - 0.053
     - 8
     - 0.386
   * - lane sums
     - -0.090
     - ``u_measure.in_increase[22]`` to ``u_window.sum_increase[10]``
     - 0.772
     - 15
     - 5.146
     - 0.153
     - 3
     - 0.319
   * - register block and crossings
     - +0.218
     - ``u_regs.address[8]`` to ``u_regs.viol_count[5]``
     - 0.424
     - 19
     - 5.535
     - 0.021
     - 8
     - 0.329
   * - east outputs
     - +0.602
     - ``u_lane0/lum_valid`` to ``out_luma[95]``
     - 0.387
     - 16
     - 5.023
     - 0.095
     - 8
     - 0.351
   * - lane cell counts with their SRAM
     - +0.741
     - lane SRAM ``A_DOUT[0]`` to ``u_cells.captured[0]``
     - 5.459 (macro)
     - 0
     - 0
     - 0.002
     - 1
     - 0.321
   * - flash unit
     - +0.744
     - ``u_regs.cfg_area_min[2]`` to ``u_flash.history[0]``
     - 0.734
     - 27
     - 4.518
     - 0.027
     - 5
     - 0.314
   * - ring writes
     - +0.753
     - ``u_measure.in_sof`` to ``g_bank[0]`` write buffer gate
     - 0.392
     - 16
     - 4.256
     - 0.125
     - 4
     - 0.328
   * - running maximum
     - +0.972
     - ``u_max_increase.max_area[1]`` to ``max_y[0]``
     - 0.482
     - 27
     - 4.662
     - 0.026
     - 8
     - 0.327
   * - lane west inputs
     - +1.082
     - ``in_sol`` to ``u_lane0/sol_l1``
     - 4.542 (port)
     - 6
     - 2.017
     - 0.142
     - 3
     - 0.319
   * - lane classifier
     - +1.198
     - ``g_pixel[0].u_current.luminance[1]`` to ``u_classify.decrease[0]``
     - 0.599
     - 23
     - 4.213
     - 0.020
     - 4
     - 0.370
   * - resets
     - +2.041
     - ``u_sync_reset_clk.stage2`` to ``u_lane3/lum_data[20]`` reset
     - 0.411
     - 18
     - 3.220
     - 0.167
     - 7
     - 0.230
   * - lane outputs
     - +4.041
     - ``u_cells.send`` to ``u_cells.cnt_dec[7]``
     - 0.400
     - 7
     - 1.686
     - 0.010
     - 8
     - 0.323

Apart from the ring read, the failing paths are logic, not wire. Their
wire delay is 0.01 to 0.15 ns, so placement has little to give, and the
lane converter, T3 and the partial sums each spend 5.9 to 6.4 ns in 23 to
39 cells.

SRAM reads
~~~~~~~~~~

The kit's slow Liberty files
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib``
and ``RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib`` give ``A_CLK``
to ``A_DOUT`` rising as 6.4165 and 5.1263 ns at the smallest clock slew
(0.008 ns) and load (0.0008 pF), so 6.42 and 5.13 ns, and 6.74 and 5.39 ns
with the late derate of 5%. The ring bank's read alone is longer than the
new period. The ring bank's fast file (``_fast_1p32V_m55C``) gives 2.32 to
2.35 ns at the same point.

.. list-table:: SRAM read steps, flat, slow corner (run 034)
   :header-rows: 1
   :widths: 40 14 14 32

   * - step
     - slack (ns)
     - needs (ns)
     - note
   * - lane: request (``write_pending`` to the SRAM's ``A_MEN``)
     - +4.439
     - 2.291
     - macro setup 0.454 ns
   * - lane: SRAM to ``u_cells.captured``
     - +0.741
     - 5.989
     - clock to output 5.459 ns at its load
   * - lane: ``captured`` to the held word
     - +5.705
     - 1.025
     - 
   * - ring: read scheduler to port registers
     - -0.009
     - 6.739
     - 22 cells
   * - ring: port registers to the SRAM
     - +4.076
     - 2.654
     - macro setup 0.444 ns
   * - ring: SRAM to ``capture_data``
     - -0.966
     - 7.696
     - clock to output 6.797 ns
   * - ring: ``capture_data`` to ``hold_data``
     - +4.194
     - 2.536
     - 
   * - ring: holding to crossbar operands
     - -0.073
     - 6.803
     - 0.259 ns of wire
   * - ring: operands to the queue
     - -0.308
     - 7.038
     - partial sum, 33 cells

"Needs" is 6.73 ns less the slack, the period at which the path would just
meet. The lane's read fits at 6.73 ns with 0.74 ns to spare. The ring's
worst read, from ``flat.slow.func.stages.rpt``::

                       0.11    0.00    1.90 ^ u_measure.u_ring.g_bank[3].u_bank.u_ram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
          1    0.01    0.07    6.80    8.70 ^ u_measure.u_ring.g_bank[3].u_bank.u_ram.u_macro/A_DOUT[35] (RM_IHPSG13_1P_512x64_c2_bm_bist)
          1    0.07    0.13    0.22    8.92 ^ rebuffer2982/X (sg13g2_buf_4)
                       0.13    0.00    8.45 ^ u_measure.u_ring.g_bank[3].u_bank.capture_data[35]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.25    8.20   clock uncertainty
                               0.10    8.30   clock reconvergence pessimism
                              -0.34    7.96   library setup time
                                      -0.97   slack (VIOLATED)

On this path the bank's clock comes 0.18 ns after its capture flop's (late
against early, 0.10 ns of it given back as reconvergence), and repair has
put a ``buf_4`` between them. Even without both the read needs
6.80 + 0.34 + 0.25 = 7.39 ns. No sizing or placement can bring a one-cycle
ring read under 6.73 ns. What each read needs is reasoned below.

Fixed-latency paths
-------------------

The stage tables take each stage's registers from the RTL and its worst
path from the flat run, slow corner, maximum RC. Every figure in them is
measured. What follows the tables is reasoning from those figures, and
nothing in it was tried.

.. list-table:: Luminance, ``in_*`` to ``out_*`` in 6 of 7 cycles (run 034)
   :header-rows: 1
   :widths: 8 52 12 12

   * - edge
     - stage and registers
     - slack (ns)
     - needs (ns)
   * - 1
     - ``in_*`` through the port column to L1 (``data_l1``, ``sol_l1`` and
       the other markers)
     - +1.082
     - 5.648
   * - 2
     - L1 to L2, compare and priority tree (``data_l1`` to
       ``g_pixel*.segment``, ``code_l2``); table to L2 +0.400
     - -0.565
     - 7.295
   * - 3
     - L2 to L3, entry read and offset (``segment`` to ``base_l3``,
       ``slope_l3``, ``offset_l3``); table to L3 +0.688
     - -0.807
     - 7.537
   * - 4
     - L3 to L4, multiply, add and clamp (to ``luminance``)
     - -0.685
     - 7.415
   * - 5
     - L4 to L5 (``luminance``, ``marker_delay`` to ``lum_data``,
       ``lum_valid``)
     - +4.791
     - 1.939
   * - 6
     - lane's L5 across the ring column to ``out_luma``, ``out_valid``
       (worst through ``lum_valid``, which selects all 96 bits)
     - +0.602
     - 6.128
   * - port
     - ``out_*`` registers to the ports at 3.41 ns
     - +2.072
     - 4.658

.. list-table:: Record, ``in_eof`` to ``rec_valid`` in 15 of 18 cycles (run 034)
   :header-rows: 1
   :widths: 8 52 12 12

   * - edge
     - stage and registers
     - slack (ns)
     - needs (ns)
   * - 1
     - ``in_eof`` to ``eof_l1`` (the worst of the west ports)
     - +1.082
     - 5.648
   * - 2
     - L1 to the geometry check (``u_geometry``); its own loop +3.005
     - +2.091
     - 4.639
   * - 3 to 7
     - tokens ``u_cells.start_delay``, ``end_delay``, ``error_delay``; beside
       them the converter as above, L5 ``u_classify`` +1.198, L6
       ``line_*`` +4.001, L7 ``total_*`` +3.149 with the held word +3.899
     - +5.710
     - 1.020
   * - 8
     - L7 to L8 (``u_cells.cnt_*``)
     - +4.041
     - 2.689
   * - 9
     - lane's L8 to T1 (``u_measure.in_eof``, ``in_increase``)
     - +5.092
     - 1.638
   * - 10
     - T1 to T2 (``done[0]``, ``u_window.sum_*``); frame state +2.498
     - -0.090
     - 6.820
   * - 11
     - T2 to T3 (``done[1]``, ``write_data``, ``window_area``); from the
       queue head -0.856
     - -0.484
     - 7.214
   * - 12
     - T3 to T4 (``done[2]``, ``max_area``, ``max_x``, ``max_y``)
     - +1.047
     - 5.683
   * - 13
     - T4 to T5 (``u_flash.stored``, ``open``, ``history``, ``record_*``)
     - +0.744
     - 5.986
   * - 14
     - T5 to T6 (``count_*``, ``group_count``)
     - +0.881
     - 5.849
   * - 15
     - T6 to T7 (``rec_data``, ``rec_valid``)
     - +1.058
     - 5.672
   * - port
     - ``rec_*`` registers to the ports at 3.41 ns
     - +1.786
     - 4.944

The cycles of the ABORT's record (T1 at e+1, the error record from T7 at
e+7) use the token registers ``u_measure.done`` and the flash stages T5 to
T7, which all meet 6.73 ns, and ``cfg_abort`` reaches T1 with +5.185 ns. The
table change-over beat (a table write applied at e in the entries at e+2,
the write acknowledged 8 cycles after it is applied) rests on the
configuration crossing, -0.018 ns, and the settings to the entries, +1.356
ns.

What would fit
~~~~~~~~~~~~~~

**Lane converter (L2 to L4).** Each of its three stages misses by 0.57 to
0.81 ns, 2.06 ns in all. Sizing alone is unlikely to give that, about 13%
of 6.2 ns of cells, and placement has no wire to give. Judging by the
stage sums, moving stage boundaries can. Luminance needs 7.295 + 7.537 + 7.415 +
1.939 = 24.19 ns from L2 to L5 where four cycles give 26.92 ns. The counts
take the same L2 to L4 and then the classifier (5.532 ns) and L6 (2.729
ns), 30.51 ns where five cycles give 33.65 ns. If 0.57 ns of the priority
tree moves into L3, 1.38 ns of the read and offset into L4 and 2.06 ns of
the multiply and add into L5, the luminance register at L5 still has about
2.7 ns to spare. The classifier would then start 2.06 ns late and miss by
about 0.86 ns, so its final compares have to move into L6, which has 4.0 ns
to spare. That is a new set of register boundaries inside a compare tree, a
49-entry read and a multiplier, with wider registers where the cuts fall,
and it keeps every latency. Restructuring within the stages (one-hot segment
selects, a carry-save multiplier with a fast final adder) would add margin.
If neither closes, the converter needs one more stage. Luminance then takes
7 cycles and the record 16, the lane's tokens and markers gain a stage, and
ABORT meets the tokens of beats taken at e-8. The first beat of a frame then
reaches L1 at E-8 for an ENABLE applied at E, so the table change-over needs
E >= e+10, and a write's acknowledge would have to come 9 cycles after it is
applied, one ``clk`` cycle more in every APB write. None of that is release
2.1 at the ports.

**T2 and T3 (window sums).** T2 misses by 0.090 ns in a four-input add of
the lanes' counts, and T3 by 0.484 ns in its three-input 21-bit adds and by
0.856 ns where the queue's head is picked by ``read_pointer`` before the
add. T1 is a plain register of the lanes' counts with +5.092 ns, so T1 to T3
needs 1.638 + 6.820 + 7.586 = 16.04 ns of three cycles' 20.19 ns. Moving the
first add of the four counts before T1, and part of T2's sum into T1's
cycle, leaves T2 room to take the start of T3's adds. The head could be
loaded into a register of its own one cycle early, since the ring brings
each entry at least a cycle before T3 takes it, which takes the 4:1 select
and its fanout of 8 out of T3. If T3 still misses, it needs a second cycle.
The end token then needs one more ``done`` stage, the record takes 16
cycles, the ABORT's error record leaves T7 at e+8 and ACTIVE falls at e+9.
Luminance and the table change-over beat are not touched by that.

**Ring reads.** Neither sizing nor placement closes the bank's one-cycle
read (7.39 ns at best). Two means are left.

* A bank clocked early. The bank needs its clock at least 0.97 ns before
  its capture flops', or 0.66 ns with the repair buffer and the 0.18 ns of
  skew taken out. Its inputs can give that, since the port registers reach
  the bank with +4.076 ns. Hold at the capture flop then rests on the
  bank's fast clock to output of at least 2.32 ns, well above an offset of
  about 1 ns. On the path above the tree passes its fifth level at 1.03 ns
  and reaches the bank at 1.90 ns, so a bank hung from that level would be
  clocked about 0.9 ns early, short of the 0.97 ns unless the buffer goes
  too. This changes the clock tree and no register.
* A read taken two cycles later, where the bank is idle in the next cycle.
  Phases A and B of a cell read the same two banks in consecutive cycles, so
  a phase A read is followed by a read of its bank and its data are gone
  before a second edge, at the fast corner 2.32 ns after the next one. Only
  phase B reads, which a write or nothing follows, could be taken two
  cycles later, since the bank keeps its output over a write (record 022).
  Issued as A(n), A(n+1), B(n), B(n+1), two cells that use the disjoint
  bank pairs c, c+4 and c+1, c+5 would leave every read with an idle next
  cycle on its banks. That costs a cycle in the ring, the one cycle of
  margin that the specification gives the queue (Integral ring), and it
  changes the scheduler and the crossbar.

The partial sums (-0.308 ns, 33 cells) need a restructured four-operand
add, the crossbar (-0.073 ns, with 0.259 ns of wire) placement, and the
scheduler's port request (-0.009 ns) sizing.
Should any of these take a ring cycle as well as a two-cycle read, the
scheduler would have to run five cells ahead with an eight-entry queue.
All of this stays inside the ring and changes nothing at the ports, as
long as each entry is in the queue when T3 takes it.

**Crossings.** The configuration crossing misses by 18 ps, which sizing
and placement can give. Taking a cycle there instead would put the table's
entries at e+3 and break the change-over beat as above.

Taken together, the luminance path and the record path fit at 6.73 ns with
the ports of release 2.1 cycle for cycle only if the converter closes by
moved boundaries and restructuring, T2 and T3 close by moved boundaries and
a registered queue head, and the ring bank is clocked early or read in two
cycles on a new schedule. None of this has been tried. If the converter
does not close, luminance takes 7 cycles and the record 16, ABORT's beat
moves and writes are acknowledged a cycle later. If only T3 does not close,
the record takes 16 cycles and the ABORT's record comes a cycle later.

Running maximum
~~~~~~~~~~~~~~~

The specification (Top pipeline) has the running maximum and its position
update in one cycle, and they do at 6.73 ns. The worst path from the
maxima back to their own registers, ``u_max_increase.max_area[1]`` to
``max_y[0]``, has +0.972 ns (27 cells, 4.662 ns, needs 5.758 ns). The
register-to-itself loop, ``u_max_increase.max_area[1]`` to its own D pin,
has +1.342 ns (needs 5.388 ns), and a new window sum reaches the maxima
with +1.047 ns.

Hold and clock tree
-------------------

Hold is met at the fast corner with minimum RC in both modes: +0.086 ns for
the lane alone (``u_cells.cnt_valid`` to its port), +0.080 ns for the top
alone and flat (a ring bank's ``buffer_data[36]`` to the bank's
``A_DIN[36]``). The figures are those at 8.51 ns, since neither the clock
tree nor any minimum budget changed.

.. list-table:: Clock arrival at the registers, midway between early and late (run 034)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - sinks
     - slow, range (ns)
     - mean, share of 6.73 ns
     - spread, share
     - fast, range (ns)
     - spread, share
   * - lane alone, 2,294 registers
     - 0.982 to 1.186
     - 1.089, 16.2%
     - 0.204, 3.0%
     - 0.407 to 0.478
     - 0.071, 1.1%
   * - lane alone, its SRAM
     - 0.946
     - 14.1%
     - 
     - 0.384
     - 
   * - top alone, 2,780 ``clk`` registers
     - 1.736 to 1.970
     - 1.834, 27.3%
     - 0.234, 3.5%
     - 0.715 to 0.798
     - 0.083, 1.2%
   * - top alone, 8 ring banks
     - 1.767 to 1.810
     - 1.787, 26.6%
     - 0.043, 0.6%
     - 0.715 to 0.763
     - 0.047, 0.7%
   * - top alone, the lanes' ``clk`` pins
     - 0.700 to 0.733
     - 0.718, 10.7%
     - 0.033, 0.5%
     - 0.321 to 0.333
     - 0.012, 0.2%
   * - flat, 9,176 lane registers
     - 1.592 to 1.852
     - 1.735, 25.8%
     - 0.260, 3.9%
     - 0.701 to 0.789
     - 0.089, 1.3%
   * - flat, all ``clk`` registers
     - 1.592 to 1.970
     - 
     - 0.378, 5.6%
     - 0.701 to 0.798
     - 0.097, 1.4%

``pclk`` reaches its 83 registers at 0.304 to 0.311 ns, 1.5% of its 20 ns.
Insertion at the top is over a quarter of the new period. The port budgets
count from the mean arrival, so insertion itself does not shorten them, but
the spread of 0.234 ns at the top does.

Bounds and crossings
--------------------

In the functional mode 75 paths cross between ``clk`` and ``pclk``, all
within 0.655 ns (``u_regs.response_value[3]`` to ``u_apb.prdata[3]``),
5.726 ns inside 6.73 ns. ``rst_n`` reaches the test-mode gate of its
synchronizer in 3.692 ns and ``presetn`` in 0.494 ns, 3.038 and 6.236 ns
inside 6.73 ns. In shift mode the bound from ``rst_n`` reaches the lanes'
clock gate enables in up to 6.774 ns, within 8.5 ns but 0.241 ns over 6.73
ns. The shift bound is tied to the tester, not to the core period, so this
only matters if the bound is ever set to one core period in shift too.

Not run or checked
------------------

* Nothing was tried of what is reasoned above: no boundary was moved, no
  path restructured, sized or placed, no bank clocked early and no
  multicycle path set.
* The extracted wires are the flow's, with nominal resistance at both RC
  corners. The sign-off command, which extracts afresh, was not run, so its
  own figures at 6.73 ns are not known. On the lane it read +1.070 ns at
  8.51 ns where these runs read +0.973 ns.
* The lane's timing views used by the top alone were written at 8.51 ns
  from the lane's locked constraints. They hold delays and checks only, but
  the top alone's lane pin figures are the views' and not the flat ones.
* The top is release 2.0's. The ECO'd top of release 2.1 was not timed,
  though its touched nets had +2.27 ns of setup at 8.51 ns (record 025), more
  than the 1.78 ns that the new period takes away.
* The typical corner and the power at 148.5 MHz were not looked at, and nor
  was the grid, whose drop grows with the clock.
* The run table numbers this run 034, since 026 is an earlier run's number
  there.
