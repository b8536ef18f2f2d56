020 Release 2.0: clean rebuild of commit 0e55630
================================================

Commit 0e55630 was cloned afresh into an empty folder, with ``build/``
linked to an empty folder, and rebuilt with ``make -j3 signoff THREADS=4``
(run 028): the RTL proof against release 1.1, both levels from synthesis to
GDS with their spare cells, ``signoff run`` on the lane and then on the top,
and the project's own checks on the routed design. It took 47 minutes
(2,797 s) and ended with exit code 0. ``make handoff`` then wrote the views
of both levels and its check passed.

The clone had no lock folder beside it, so the sign-off's lock check read
N/A at both levels. Every other check that reads N/A did so in run 027 too.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - RTL proof against release 1.1
     - the top register by register and the lane from reset, each clock
       gate as an enable; the three bad copies fail with exit codes 1, 1
       and 3
   * - sign-off, ``fal_lane``
     - SIGNOFF PASS, 29 checks passed; power 7.1265 mW (goal 7.64), setup
       +1.070 ns, hold +0.107 ns
   * - sign-off, ``fal_top``
     - SIGNOFF PASS, 30 checks passed; power with the lanes 40.725 mW (goal
       49.99), setup +0.814 ns, hold +0.080 ns
   * - GDS
     - byte for byte those of run 027, SHA-256 of the lane
       69f5013522def50aa6f9572a7b41fe480435672a24f9dd8cc0a6833a04d9e0ec and
       of the top
       2d86e9692003175d1d76b51246d909956134593956bc1b8ea36a3d98a585a878
   * - scan shift, four-state check
     - pass, 4 chains in a lane and 20 at the top flushed; each failing
       case fails
   * - flat timing
     - slow with maximum RC: setup +0.814 ns (func) and +1.169 ns (shift);
       fast with minimum RC: hold +0.080 ns; the ten guards fail as they
       must
   * - netlist figures, routed netlists
     - 8.000 pixel pairs a cycle, latencies 6 and 15 cycles; both bad inputs
       fail
   * - floorplan check with the spares
     - pass (largest distance to a group 213 um in a lane, 489 um at the
       top); both damaged copies fail
   * - grid at 1.25 times the peak workload, open engine's power
     - pass, VSS 18.51 mV and VDD 10.78 mV of 24, worst density 36.2% of
       the 70% limit; the margin runs pass
   * - power claim, third reading
     - does not hold, as in run 027 (``signoff/pending``)
   * - hand-off
     - 65 views of the lane and 34 of the top, manifest at commit 0e55630,
       check passed

Figures equal those of run 027, which built the same RTL, constraints and
scripts. The excerpts in ``runs/signoff/`` and the pictures
``runs/fal_lane_route.png`` and ``runs/fal_top_route.png`` are from this
rebuild. Its logs stayed on the build machine, which was replaced before
they were copied, so this record and the excerpts are what is kept of them.
