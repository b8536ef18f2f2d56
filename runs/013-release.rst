013 Release 1.0: clean rebuild of commit 0a57c2d
================================================

Commit 0a57c2d was checked out afresh into an empty folder, with ``build/``
linked to an empty folder, and rebuilt with ``make -j3 signoff THREADS=4``:
both levels from synthesis to GDS with their ECO stages, ``signoff run`` on
the lane and then on the top, and the project's own checks on the routed
design. It took 55 minutes on the machine's 15 cores, most of it the gate-level 2160p workload run (about 40 minutes) beside the two sign-off runs. ``make handoff`` then wrote the hand-off views.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, ``fal_lane``
     - SIGNOFF PASS, 30 checks passed, the record's figures within 2% of
       ``runs/signoff.csv``
   * - sign-off, ``fal_top``
     - SIGNOFF PASS, 31 checks passed, with the lane's sign-off as a level
   * - scan shift, four-state reset check
     - pass, 20 chains at the top and 4 in a lane flushed; each failing case
       fails
   * - flat timing, slow with maximum RC, func / shift
     - setup +0.613 / +0.100 ns, hold +0.293 ns
   * - flat timing, fast with minimum RC, hold
     - hold +0.091 ns in both modes, setup +3.418 / +5.031 ns
   * - netlist bench figures
     - 8.000 pixel pairs a cycle, luminance latency 6, record latency 15 cycles, on the routed netlists of both levels
   * - grid at 1.25 times the peak workload, both levels added
     - 13.38 mV (VDD) and 11.25 mV (VSS) of 24, worst density 41.5% of the 70% limit; the four margin runs pass too
   * - power model, the claim
     - not shown (``signoff/pending``)
   * - hand-off views and their check
     - 65 views of the lane and 34 of the top, manifest at commit 0a57c2d, check passed

The ECO stage changed nothing in the lane and added 4 buffers and resized 4
cells in the top, with 13 nets routed again and no router violation. Global
routing of the top left no routing-cell edge short of tracks and 39 tracks
over the adjusted capacity.

The top's GDS is byte for byte the one of run 018 on the same commit, and
the grid summary and the flat and netlist figures are the same, since the
flow repeats exactly at a fixed thread count. The sign-off excerpts in
``runs/signoff/`` are from this rebuild.
