008 Outline: attempts at 3:2
============================

The signed-off top is 2,473.92 x 1,954.26 um, 1.27:1, where the
requirements ask for about 3:2. The ring column of four bank pairs is
1,816.74 um tall whatever the lanes do, and the lanes at 53% are smaller
than the plan assumed (run 001), so a wider die needs thinner lanes, and
the lane stack then stands shorter than the ring column. The rows left above
it in the lane column must be kept free, or the placer fills them with the
top's logic far from its column.

.. list-table::
   :header-rows: 1

   * - attempt
     - lane rows (lane die, um)
     - top die (um), aspect
     - result
   * - 1 (signed off, run 006)
     - 113 (1,392.00 x 434.70)
     - 2,473.92 x 1,954.26, 1.27:1
     - SIGNOFF PASS at both levels
   * - 2a
     - 93 (1,690.56 x 359.10)
     - 2,773.92 x 1,954.26, 1.42:1
     - placed WNS -1.269 ns: 119,843 um2 of the top's cells went into the
       free rows of the lane column (23.7% of them), and the reset and scan
       trees stretched across the die
   * - 2b
     - 83 (1,893.60 x 321.30)
     - 2,976.48 x 1,954.26, 1.52:1
     - with the free rows above the lanes held by a soft blockage: the lane
       routed and passed every sign-off check but the record (its figures
       are a new layout's); the top placed at WNS +0.776 ns, TNS 0, 54.4% in
       its logic column

Attempt 2b meets about 3:2 at 53% in both levels, at the cost of about 20%
more die (5.82 against 4.83 mm2), most of it free rows above the lane
stack. It was not taken through the top's routing and sign-off in this
session, so the committed layout stays at 113 rows and the target stays
open. The floorplan keeps the soft blockage over any free rows above the
lanes, so taking attempt 2b is one setting (``core_rows`` 83 in the lane's
settings) and a rebuild.
