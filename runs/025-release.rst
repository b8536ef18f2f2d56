025 Release 2.1 rebuilt from a clean checkout
=============================================

Release 2.1 is commit e73b5dc. It was rebuilt twice from a fresh clone of
that commit, with ``build/`` a link to an empty folder and an empty HOME,
by ``make -j3 signoff THREADS=4`` followed by ``make handoff THREADS=4``.

Run 032 started at 07:38. The 2160p gate-level runs of the grid analysis
took 2 h 40 min for the 2.0 top and were still running for the ECO'd top
when the session stopped, which ended the run, so the ECO'd top's grid
summary and the hand-off did not run. Everything that had run by then
passed, as the table gives.

Run 033 started at 12:38 on the same machine and ran to the end: ``make
signoff`` ended with exit code 0 at 15:15 (2 h 37 min) and ``make handoff``
with exit code 0 at 15:16. Its GDS, sign-off verdicts, figures and own
checks are run 032's, with one difference in sign-off's mutant run of the
2.0 top (below), and it adds the ECO'd top's 2160p grid run, its grid
summary and the hand-off. The rebuild of release 2.1 is complete with run
033.

.. list-table:: What the rebuild gave
   :header-rows: 1

   * - item
     - result
   * - RTL proof of release 2.0 against release 1.1, and its failing copies
     - pass (lane 16 and top 10 registers declared for power), both runs
   * - GDS of the lane and of the 2.0 top
     - byte for byte release 2.0's (SHA-256 69f50135... and 2d86e969...),
       both runs
   * - ``fal_lane``, ``fal_top``
     - SIGNOFF PASS, 30 and 31 checks, both runs; setup +1.070 / +0.814 ns,
       hold +0.107 / +0.080 ns, power 7.13 / 40.73 mW; sign-off's mutant
       run of the 2.0 top caught 27 of 30 in run 032 and 28 of 30 in run
       033 (see below)
   * - ECO: changed registers, rules, spares, route, final
     - the same 5 registers, rules and 13 spares as run 031; 29 nets
       routed again; GDS byte for byte run 031's (SHA-256 5af5852c...),
       both runs
   * - ``fal_top-eco``
     - SIGNOFF PASS, 32 checks with the record check against run 031's
       row, both runs; [frozen] 15 of 15 unchanged; goals: 0 cells added, removed,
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
   * - grid of the ECO'd top at 1.25 times its workloads, both levels
       added
     - run 033, grid summary PASS: peak workload (short frames) 40.91 mW,
       10.78 / 18.51 mV (VDD / VSS; top 7.98 / 15.24 mV of its 16.5, lanes
       2.81 / 3.27), density 36.2% of the 70% limit; peak workload at 2160p
       38.72 mW, 10.62 / 17.82 mV, density 34.5%; the four margin workloads
       pass, random the highest at 11.71 / 19.51 mV; all as release 2.0's
       top in the same run. Run 032 had reached the short-frame runs only.
   * - 2160p gate-level runs (one frame, 1,036,800 beats)
     - run 033: 1 h 45 min for the 2.0 top and 1 h 51 min for the ECO'd
       top, side by side; run 032: 2 h 40 min for the 2.0 top
   * - hand-off
     - run 033: 65 views of the lane and 34 of the ECO'd top, stamped with
       commit e73b5dc536eb, the top's GDS the ECO's (5af5852c...); the
       hand-off check passes. Run 032 stopped before it.

Sign-off excerpts of run 033 are in ``runs/signoff/``, written by
``make signoff-excerpts`` (``scripts/signoff_excerpt.py``) from the
reports. Run on run 032's reports, the script gave run 032's excerpts byte
for byte, but for the line that names it; it stops on a report without
checks and on a check without items, both tried.

Sign-off's mutant run of the 2.0 top left mutant 12 (``u_measure.done_silent``
never reset) alive in run 032 and caught it in run 033, from the same
commit and the same lock; on the ECO'd top it survived in both runs.
Record 023 first saw it survive in run 029, where runs 027 and 028 had
caught it. What sign-off's run varies between two runs of the same inputs
was not measured, so the 2.0 top's figure of 27 or 28 of 30 is not
repeatable and both are recorded; both meet the bar. Record 023 gives the
mutant as equivalent at the ports, from reading the RTL and a comparison
run, not from a proof.

The gate-level runs are slow on this machine: run 028, on the machine
used before, took 47 minutes for the whole of release 2.0, and record
021 first saw the slower runs. Beside run 033, the short-frame peak run
of the 2.0 top (57,600 beats, the same netlist) was run twice with the
simulator's threads set to 1 and to 4: 300 s and 310 s. The simulator's
threads therefore buy nothing on this netlist, and each run takes about
5 ms a beat, so one 2160p frame needs about 1 h 30 min alone and longer
beside other runs. The cause of the difference to run 028's machine was
not measured.
