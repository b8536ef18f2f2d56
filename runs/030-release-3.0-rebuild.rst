030 Release 3.0 rebuilt from a clean checkout
=============================================

Release 3.0 is commit 18cd61e, with its power goals open: sign-off gives
SIGNOFF OPEN at both levels, not SIGNOFF PASS. It is the first commit that
holds the recorded sign-off figures of both layouts it builds (lane of run
049, top of run 053), so that sign-off's record check can pass on a
rebuild; run 055 had rebuilt commit 532952c, which still held run 049's
figures for the top (record 029).

Run 057 cloned commit 18cd61e afresh, with ``build/`` a link to an empty
folder and an empty HOME, and ran ``make -j3 signoff THREADS=4`` from 08:29
to 10:29 (2 h 0 min, exit code 0) followed by ``make handoff THREADS=4``
(41 s, exit code 0). Nothing else of size ran on the machine meanwhile.

.. list-table:: What the rebuild gave (run 057)
   :header-rows: 1

   * - item
     - result
   * - GDS of both levels
     - byte for byte those of runs 049 (lane), 053 (top) and 055: SHA-256
       f31e9534... (lane) and bda452f1... (top)
   * - ``fal_lane``
     - SIGNOFF OPEN, 29 checks pass, the record check among them (19 of
       19 figures); ``goals`` open on the power goal alone, 11.626 mW
       against 10.8 mW. Setup +0.197 ns (slow), hold +0.096 ns (fast),
       15,749 synthesized cells, clock latency 1.061 ns, skew 0.186 ns
   * - ``fal_top``
     - SIGNOFF OPEN, 29 checks pass, the record check among them (20 of
       20 figures); ``goals`` open on the power goal alone, 61.278 mW
       against 59.3 mW, and ``levels`` open because the lane's verdict is
       OPEN. Setup +0.504 ns, hold +0.115 ns, 8,452 synthesized cells
   * - RTL proof against release 2.1 and its bad copies
     - pass; the three bad copies fail (exit 1, 1 and 3)
   * - scan shift, four-state
     - 4 chains of the lane and 20 of the top flushed; 11 outputs known;
       the swapped-chain and unreset netlists fail
   * - flat timing, both RC corners, both modes
     - func +0.149 ns, shift +1.090 ns (slow, maximum RC), 0 faults in the
       four runs, hold +0.060 ns (fast, minimum RC); each of the
       eleven failing cases fails
   * - netlist figures on the routed netlists
     - PASS: 8 pixel pairs a cycle, 6 and 15 cycles; the stuck and late
       cases fail
   * - floorplan check
     - pass at both levels: spares 1.55% and 1.94% of the synthesized
       cells, farthest logic from a spare group 203 and 506 um; its failing
       cases are not part of ``make signoff`` and ran in CI on this commit
   * - pin check, reset held from time 0, the bench's revision stop
     - pass (189 and 460 pins, die, pins and order equal to release 2.0's),
       each with its failing case failing
   * - grid at 1.25 times each workload, both levels added
     - grid summary PASS; peak workload 51.89 mW: lane 4.03 / 3.00 mV, top
       10.36 / 8.88 mV, both 14.39 / 11.88 mV (VDD / VSS) of 24, worst
       density 46.1% of the 70% limit; the 2160p frame and the four margin
       workloads pass (random 15.59 / 13.35 mV, 60.4%)
   * - hand-off
     - 65 views of the lane and 34 of the top, stamped with commit
       18cd61e91c5b; the hand-off check passes

Every figure equals run 055's and the development builds' (record 029),
as the layouts are the same; only the simulation times differ.

The excerpts in ``runs/signoff/`` are written from run 057's reports by
``make signoff-excerpts``.

Timing views one corner at a time
---------------------------------

The sign-off command's notes on closing were corrected in this period: with
several corners loaded in one session, a partition's fast view takes the
slow corner's clock-to-output and hides hold misses at the top. The flow
writes each corner's view of a level in a session of its own
(``flow/common/write_final_views.tcl``, one call a corner) and from
constraints without the port drivers. In run 057's lane views (byte for
byte run 055's) the first entry of the clock-to-output table of
``cnt_eof`` reads 0.560 ns (fast), 0.839 ns (typical) and 1.331 ns (slow),
so the fast view carries fast delays. Hold across the lanes' edges is also
read by flat timing from both netlists and their parasitics, without the
views: +0.060 ns at the fast corner with minimum RC in run 057.

Open
----

* The power goals of both levels (``signoff/pending``): 11.626 mW against
  10.8 mW and 61.278 mW against 59.3 mW, with their cause and three
  attempts (records 028 and 029). Gating the registers that clock in
  every cycle during blanking (design review P2-R4, P2-R5) would lower a
  real stream's power, but hardly sign-off's figure: in sign-off's
  activity of run 057 the top's ``in_valid`` is high in 96.7% of its
  window, and the workload's four frames go without gaps (8.000 pixel
  pairs a cycle).
  What remains is the registers' clocking and data (4.40 mW in the lane's
  registers in run 057, 2.16 mW of it in the two converters' 248), which
  only a change of the RTL's pipeline would lower; release 3.0 keeps
  release 2.1's RTL register for register.
* The top's ``levels`` check follows the lane's verdict and is open with
  it.
* Weaknesses as the README lists them: the top's spread of 4.97% against
  5%, the flat spread rule that leaves the capture registers out, and the
  lane's setup margin of +0.197 ns.
