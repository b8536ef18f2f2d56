015 Release 1.1: clean rebuild of commit f0db429
================================================

Commit f0db429 was checked out afresh into an empty folder, with ``build/``
linked to an empty folder, and rebuilt with ``make -j4 signoff THREADS=4``:
the lane and the 1.0 top from synthesis to GDS, ``signoff run`` on the lane
and the 1.0 top, the project's own checks on the 1.0 design, then the ECO
from the patches in ``eco/`` and the 1.0 top's final database, its sign-off
and the own checks on the ECO'd top. It took 76 minutes (4,552 s), most of
it the two gate-level 2160p workload runs beside the sign-off runs.
``make handoff`` then wrote the views of the lane and of the ECO'd top.

An earlier start of the same rebuild, from commit 085a4cd, stopped after 10
minutes in the ECO's flat timing: the extraction rule named the SPEF by the
level, so the ECO's folder gave an RC corner ``eco_min``. Commit f0db429
names it by the folder, and the rebuild was started again from scratch.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, ``fal_lane``
     - SIGNOFF PASS, 29 checks passed
   * - sign-off, ``fal_top`` (release 1.0)
     - SIGNOFF PASS, 30 checks passed
   * - GDS of the lane and the 1.0 top
     - SHA-256 6b8c9324...11eaf9 and 38a490a0...d93326, byte for byte those
       of the release 1.0 rebuild at 4 threads
   * - sign-off, ``fal_top-eco`` (release 1.1)
     - SIGNOFF PASS, 31 checks passed, [frozen] table and goals among them;
       record figures within 2% of ``runs/signoff.csv``
   * - GDS of the ECO'd top
     - SHA-256 33f1a6e6...717ef7, the same as run 020's
   * - scan shift, four-state check, ECO'd top
     - pass; chain 18 at 929 flops; each failing case fails
   * - flat timing, ECO'd top with the lane, slow with maximum RC, func /
       shift
     - setup +0.613 / +0.101 ns, hold +0.293 ns
   * - flat timing, fast with minimum RC
     - hold +0.091 ns in both modes, setup +3.418 / +5.031 ns
   * - netlist figures, ECO'd top with the patched bench
     - 8.000 pairs a cycle, latencies 6 and 15 cycles; both bad inputs fail
   * - grid at 1.25 times the peak workload, open engine's power, ECO'd top
     - 15.19 mV (VDD) and 13.37 mV (VSS) of 24 (top 12.71 / 9.99 of 16.5,
       lane 2.48 / 3.38 of 7.5), density 52.1% of the 70% limit; the four
       margin runs pass; cross-check at the layout tool's power 13.38 /
       11.26 mV
   * - grid, 1.0 top, the same reading
     - 15.18 / 13.36 mV, 52.1%
   * - hand-off
     - 65 views of the lane and 34 of the ECO'd top, manifest at commit
       f0db429, worktree clean, check passed

The ECO'd top's grid summary equals that of run 020 line for line, and its
power at the peak workload is 55.75 mW in the open engine against 55.68 mW
for the 1.0 top. The power claim of the requirements stays open
(``signoff/pending``). The equivalence check of the ECO notes that 2 of
11,556 compare points rest on random cycles, as for the 1.0 top.

The sign-off excerpts in ``runs/signoff/`` are from runs 019 and 020, whose
GDS this rebuild repeats byte for byte.
