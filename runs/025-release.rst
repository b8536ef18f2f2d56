025 Release 2.1 rebuilt from a clean checkout
=============================================

Release 2.1 is commit e73b5dc. A fresh clone of it, with ``build/`` a link
to an empty folder, ran ``make -j3 signoff THREADS=4`` and then
``make handoff THREADS=4`` (run 032). It started at 07:38. The 2160p
gate-level runs of the grid analysis took 2 h 40 min for the 2.0 top and
were still running for the ECO'd top at 11:05, when this record was
written, so the ECO'd top's grid summary and the hand-off had not run yet.
The rebuild is therefore not complete, and release 2.1 stays open until
they pass.

.. list-table:: What the rebuild gave
   :header-rows: 1

   * - item
     - result
   * - RTL proof of release 2.0 against release 1.1, and its failing copies
     - pass (lane 16 and top 10 registers declared for power)
   * - GDS of the lane and of the 2.0 top
     - byte for byte release 2.0's (SHA-256 69f50135... and 2d86e969...)
   * - ``fal_lane``, ``fal_top``
     - SIGNOFF PASS, 30 and 31 checks; setup +1.070 / +0.814 ns, hold
       +0.107 / +0.080 ns, power 7.13 / 40.73 mW
   * - ECO: changed registers, rules, spares, route, final
     - the same 5 registers, rules and 13 spares as run 031; 29 nets
       routed again; GDS byte for byte run 031's (SHA-256 5af5852c...)
   * - ``fal_top-eco``
     - SIGNOFF PASS, 32 checks with the record check against run 031's
       row; [frozen] 15 of 15 unchanged; goals: 0 cells added, removed,
       resized or moved, 29 nets rerouted (at most 40), 39.11 mW (at most
       49.99); setup +0.814, hold +0.080 ns
   * - own checks on the 2.0 top
     - scan shift (4 and 20 chains), four-state, flat timing, netlist
       figures, grid, power model and claim readings: as in release 2.0
   * - own checks on the ECO'd top
     - scan shift through 20 chains, four-state (11 outputs known), flat
       timing +0.814 / +1.169 ns setup (func / shift, slow, maximum RC) and
       +0.080 ns hold (fast, minimum RC), netlist figures 8.000 pairs a
       cycle and 6 and 15 cycles, floorplan check with the 13 used spares
       left out (151 spare cells, farthest logic 489 um of 540), only
       Metal1 to Metal3, Via1 and Via2 of the top changed against 2.0's GDS,
       the reset held from time 0 passing from zero start values, and each
       failing case (group reach, unknown used spare, Metal4 box, random
       start values) failing as it must
   * - grid of the ECO'd top at 1.25 times the peak workload
     - at the peak workload 10.78 / 18.51 mV (VDD / VSS), top 7.98 / 15.24 mV of
       its 16.5 and lanes 2.81 / 3.27 mV, density 36.2% of the 70% limit,
       as release 2.0; the short workloads' grids pass; the 2160p run and
       the summary over both required runs not finished
   * - hand-off
     - not run yet (it follows ``make signoff``)

Sign-off excerpts of this run are in ``runs/signoff/``. The 2160p gate-level
runs took most of the time, as in run 029 (1 h 55 min there); the cause was
not measured. Run 028 on another machine had taken 47 minutes for the
whole of release 2.0.
