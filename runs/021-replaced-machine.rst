021 Release 2.0 on a replaced build machine, antenna check, top VSS drop
=========================================================================

The build machine was replaced after run 028, so commit cd5ca7d, whose
build inputs are those of release 2.0 (commit 0e55630), was built again
from an empty ``build/`` with ``make -j3 signoff THREADS=4`` (run 029). It
ended with exit code 0 after 2 h 38 min, against 47 minutes for run 028.
The gate-level 2160p workload run alone took 1 h 55 min. The simulations
of records 022 and 023 ran beside it on up to six cores, within the
machine's 15, and the cause of the slower run was not measured. ``make handoff`` passed its check as before.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - GDS of both levels
     - byte for byte those of runs 027 and 028 (SHA-256 69f50135... lane,
       2d86e969... top)
   * - sign-off, ``fal_lane`` and ``fal_top``
     - SIGNOFF PASS, 30 and 31 checks passed; with the lock folder beside
       the checkout, the lock check ran and passed at both levels
   * - sign-off figures
     - ``scripts/record_figures.py`` gives ``runs/signoff.csv`` unchanged
   * - own checks
     - all pass, each failing case fails, as in run 028
   * - mutant runs
     - lane 28 of 30 and 18 of 20 caught, top 27 of 30 and 19 of 20, one
       survivor more at the top than in run 028 (record 023)

Antenna check with a stricter deck
----------------------------------

The kit's antenna deck lets a net count a diode that only a higher metal
joins, so a gate that sees a long lower-metal wire before the diode is
connected can pass it, and sign-off's own antenna check does not see such a
net either. ``make antenna-strict`` (``scripts/antenna_strict.py``) writes a
copy of the kit's deck at run time that counts no diode while a layer's
ratio is taken, runs it on both GDS files and fails on any marker, on a
deck that does not end cleanly or on a report without antenna rules.
``make antenna-strict-fails`` runs it on a one-inverter GDS with a bare
400 um2 Metal1 plate on the input, which must fail. It is part of ``make
signoff`` from commit ce197e9 on, and ``make -j2 signoff THREADS=4`` at
commit 2cdee41, on run 029's build, ended with exit code 0 in 42 minutes:
the RTL proof, SIGNOFF PASS at both levels with the figures above, and
every own check with its failing cases, the antenna check's among them.

.. list-table::
   :header-rows: 1

   * - GDS
     - result
   * - ``fal_lane``
     - pass, 31 antenna rules, 0 markers (10 minutes on one core)
   * - ``fal_top``
     - pass, 31 antenna rules, 0 markers (22 minutes on one core)
   * - one inverter with a 400 um2 Metal1 plate
     - fails with 14 markers (``Ant.b`` on Metal1 to TopMetal2, two each),
       as it must

The top's VSS drop
------------------

Release 2.0 raised the top's own VSS drop at 1.25 times the peak workload
from 9.99 to 15.24 mV, at less power, and the cause was left open in record
019. The drop map of run 029's ``peak`` run shows a strip along the logic
column's west edge. The logic rows start at x = 2,420.64 um, and the
nearest ground strap on TopMetal1 (2,405.92 to 2,411.92 um) ends 8.7 um
short of them, over the channel, where it has no vias to the rails. The
ground rails of the west 85 um of every row are fed from the strap at
2,508.92 um alone. The supply strap at 2,458.92 um is inside the rows.

.. list-table:: Worst drop at the workload's power, ``peak`` run, open engine
   :header-rows: 1

   * - logic column
     - VSS (mV)
     - VDD (mV)
     - cells
   * - west strip, x from 2,420 to 2,506 um
     - 12.19
     - 4.54
     - 9,713
   * - the rest, x from 2,512 um
     - 4.45
     - 6.23
     - 15,592

A strap set that starts at the logic column's west edge, ground first,
would remove the strip. Release 2.0 keeps its grid, which passes its
16.5 mV, since a grid change makes a new layout.
