019 Closure of release 2.0
==========================

Run 027 built commit 2e74839 (the RTL of 3547741, the spares at 1.5% in the
lane and 2% at the top) from an empty build folder with ``make -j3 signoff
THREADS=4``. The first pass stopped in the scan shift's failing case, which
named a segment copy that release 2.0 removed. The case now swaps two table
flops five places apart on one chain, and ``make -k signoff-checks`` was run
again on the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (run 022)
     - release 2.0 (run 027)
   * - sign-off, ``fal_lane``
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - sign-off, ``fal_top``
     - SIGNOFF PASS (``fal_top-eco``)
     - SIGNOFF PASS, 31 checks
   * - power at sign-off's workload, lane / top with lanes
     - 8.50 / 55.55 mW
     - 7.13 / 40.73 mW (goals 7.64 / 49.99)
   * - setup, slow, func, lane / top
     - +0.932 / +0.611 ns
     - +1.070 / +0.814 ns
   * - hold, fast, lane / top
     - +0.075 / +0.098 ns
     - +0.107 / +0.080 ns
   * - flat timing, slow with maximum RC, func / shift; fast with minimum RC
     - +0.613 / +0.101 ns; +0.091 ns
     - +0.814 / +1.169 ns; +0.080 ns
   * - netlist figures
     - 8.000, 6, 15
     - 8.000, 6, 15
   * - scan shift, four-state check
     - pass
     - pass; lane chains 573 and 574, top ``clk`` chains 926, 927, 927
   * - floorplan check
     - pass, 1.42:1
     - pass, 1.45:1, spares within 213 of 270 um and 489 of 540 um
   * - grid at 1.25 times the peak workload, open engine, VSS / VDD
     - 13.37 / 15.19 mV, density 52.1%
     - 18.51 / 10.78 mV, density 36.2%
   * - peak workload, open engine / layout tool
     - 55.75 / 44.86 mW
     - 40.91 / 34.58 mW
   * - RTL against release 1.1
     - 
     - equivalent: top register by register, lane from reset

Power of the other workloads at the open engine (layout tool): random
frames 52.63 (46.79), fade 45.01 (39.09), still 44.91 (38.98), flash 43.21
(37.19) and the 2160p peak 38.72 mW (32.07). The grid passes at each as a
margin run, the worst at random frames with 19.51 mV. From ``make
power-breakdown`` (``build/fal_top/power_breakdown/power_breakdown.rpt``),
at sign-off's workload in the open engine, the design now draws 7.77 mW in
its clock trees and 14.24 mW in the registers' clock pins, against 9.50 and
24.22 mW in release 1.1. A lane's spare cells draw 0.012 mW.

The top's own VSS drop rose from 9.99 to 15.24 mV at 1.25 times, with less
power, at ``clkbuf_3_0__f_clk`` on the logic column's west edge at
mid-height. It passes its 16.5 mV and the sum its 24 mV, and the cause is
not traced.

Survivors of the sign-off's mutant runs, as its reports list them: in the
lane ``eol_l1``, ``u_geometry.frame_error``, ``u_cells.send`` and
``u_cells.cnt_valid`` with their reset taken away; at the top a lane's
conversion table gate with its clock inverted (a gate that release 1.0
already had), ``u_cells.end_delay`` with its reset taken away, and
``u_geometry.row_end`` stuck at 1 in the frame-done term. Why the bench
misses each of them has not been worked out here. No survivor
holds a new gate's enable open, so none has a power effect to measure.

The post-route ECO stage was shown to fail on a router violation: with
routing obstructions over the pins of the nets that its repair touched,
the router left 604 violations and the stage's route check failed (``make
eco-route-fails``).
