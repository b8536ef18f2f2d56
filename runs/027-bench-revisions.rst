027 One bench and model for releases 2.0, 2.1 and 3.0
======================================================

Until now ``tb/`` and ``model/`` held release 2.0's bench and model, and
release 2.1's were made from them by ``eco/tb.patch`` and
``eco/model.patch`` in ``build/eco/src``. Release 3.0 will run the core
clock at 148.5 MHz with release 2.1's function and INFO[15:8] reading 0x30,
and its bench is to be locked before that work starts. So the patched files
became ``tb/fal_tb.sv`` and ``model/fal_model.sv``, the two patches were
removed, and the ECO's design description now reads ``tb/`` and ``model/``.
``eco/rtl.patch`` stays, because ``rtl/`` still holds release 2.0.

What changed
------------

The release is chosen by ``+revision`` (hex, as INFO gives it). The model
knows 20, 21 and 30. Release 3.0 is checked exactly as 2.1, with 0x30 in
INFO[15:8]. There is no default any more, so a run that names no release
stops at time 0. Against run 033's patched copies (``tb/`` and ``model/`` of
commit e73b5dc with the two patches applied) the new files differ only in
these lines::

    tb/fal_tb.sv
    @@ -3834,6 +3834,7 @@
       initial begin
    +    void'(fal_model::selected_revision());
         ports.clk = 0;

    model/fal_model.sv
    @@ -36,18 +36,19 @@
       localparam int REVISION_2_1 = 'h21;
    +  localparam int REVISION_3_0 = 'h30;
    ...
    -  // Release selected by +revision= (hex, as in INFO), 2.1 by default
    +  // Release selected by +revision= (hex, as in INFO), which every run must give
       function automatic int selected_revision();
         int revision;
         if (!$value$plusargs("revision=%h", revision))
    -      revision = REVISION_2_1;
    -    if (revision != REVISION_2_0 && revision != REVISION_2_1)
    -      $fatal(1, "+revision=%h: the model knows releases 20 and 21", revision);
    +      $fatal(1, "+revision= is missing: give the release under test as 20, 21 or 30");
    +    if (revision != REVISION_2_0 && revision != REVISION_2_1 && revision != REVISION_3_0)
    +      $fatal(1, "+revision=%0h: the model knows releases 20, 21 and 30", revision);

The bench lists of ``fal_lane`` and ``fal_top`` add ``+revision=20`` to each
of their twelve lines and the ECO's ``+revision=21``. Nothing else in them
changed. The runs that the flow makes outside sign-off name the release in
the same way. The power and grid runs, the gating mutants' workload runs and
the workload VCD take ``+revision=20``, and in the ECO's checks
``+revision=21``, as does the ECO's run that holds the reset from time 0.

``make bench-revision-fails`` (part of the ECO's own checks) runs the bench
of that reset run once without ``+revision`` and once with
``+revision=22``. Both must stop with their message, and both did at time 0::

    [0] %Fatal: fal_model.sv:49: Assertion failed in fal_model.selected_revision: +revision= is missing: give the release under test as 20, 21 or 30
    [0] %Fatal: fal_model.sv:51: Assertion failed in fal_model.selected_revision: +revision=22: the model knows releases 20, 21 and 30

The bench on each RTL and revision
----------------------------------

Run 035 ran sign-off's function checks (``--only
lock,design,bench,mutants,coverage``, as CI does) on the three
configurations, and the bench alone on copies of them in ``build/`` whose
runs name another release. It ran in the development build at the content
of commit ed5c023. The function checks of ``fal_lane`` and ``fal_top``
compiled the model before its unknown-release message took ``%0h`` in place
of ``%h``, which no passing run prints. The full rebuild, run 036, then ran
all of it again at commit 25cacfc (below).

.. list-table:: The bench by RTL and revision (run 035)
   :header-rows: 1
   :widths: 38 62

   * - RTL, bench list and revision
     - 12 runs
   * - 2.0 RTL, ``fal_lane``'s list, 20
     - all pass; coverage 100% of lines and 98.3% of branches; mutants
       28/30 and 18/20 (run 033: the same)
   * - 2.0 RTL, ``fal_top``'s list, 20
     - all pass; coverage 99.7% and 98.2%; mutants 27/30 and 19/20 (run
       033: 28/30 and 19/20, see below)
   * - 2.1 RTL, the ECO's list, 21
     - all pass; coverage 99.7% and 97.8%; mutants 28/30 and 19/20 (run
       033: the same)
   * - 2.0 RTL, the ECO's list with the appended tests, 20
     - all pass
   * - 2.0 RTL, the ECO's list, 21
     - all fail at start-up, ``INFO read gave REVISION 00, expected 21``
   * - 2.1 RTL, the ECO's list, 20
     - all fail at start-up, ``INFO read gave REVISION 21, expected 00``
   * - 2.1 RTL, the ECO's list, 30
     - all fail at start-up, ``INFO read gave REVISION 21, expected 30``
   * - 2.1 RTL with REVISION set to 0x30 in a copy of ``fal_regs``, the
       ECO's list, 30
     - all pass

The 2.0 configurations now run release 2.1's bench at revision 20 where
they ran release 2.0's bench. Their bench figures are unchanged: workload
from 22,546.5 to 512,771 ns, 8 pairs a cycle, latencies 6 and 15.

Record 024 gave the 2.0 RTL at ``+revision=21`` as failing in the five runs
with appended tests only. That does not hold for the bench as committed. A
copy of run 033's patched bench, run the same way, failed all 12 runs on
INFO at start-up as the new bench does, so the row in record 024 now carries
a correction. The way the bench fails with the wrong revision is otherwise
as record 024 gives it: the 2.1 RTL fails every run at start-up on INFO.

The 2.0 top's mutant 12
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 12 of the 2.0 top (``u_measure.done_silent`` without its reset)
survived here, so the 2.0 top read 27 of 30 where run 033 read 28. The
README listed this mutant as not repeatable. Sign-off's mutant tables
(``mutants.csv``) of the runs still on this machine show why. In none of
them did a bench run catch it. Its verdict is ``equivalent`` in run 033 and
in one earlier development run, and ``survived`` in runs 032 and 035, in
the last CI run and in every run of the ECO'd top. So the change between runs is in sign-off's
proof that the mutant cannot be seen at the ports, which decides it in some
runs and not in others. The register is a three-stage delay of ``silent``
that every cycle shifts, so three cycles after reset its start value is
gone, which is in line with a proof that it is equivalent. Both counts meet
the bar. The bench was not changed for it, since a mutant that is
equivalent cannot be caught.

The rebuild
-----------

Run 036 is a fresh clone of commit 25cacfc, ``build/`` a link to an empty
folder and an empty HOME, with ``make -j3 signoff THREADS=4``, then ``make
handoff THREADS=4`` and ``make -j2 timing-148 THREADS=4``.

It started at 17:04 and ran beside the development runs and a CI run
(1,539 s, every step passed) for its first hour.

.. list-table:: Run 036 against run 033
   :header-rows: 1
   :widths: 34 66

   * - item
     - result
   * - GDS of the lane, the 2.0 top and the ECO'd top
     - byte for byte run 033's (SHA-256 69f50135..., 2d86e969...,
       5af5852c...)
   * - ``fal_lane``, ``fal_top``, ``fal_top-eco``
     - SIGNOFF PASS, 30, 31 and 32 checks, the record check passing at all
       three
   * - sign-off figures
     - every figure of the three reports equals run 033's but the bench's
       simulation time and the 2.0 top's mutants, 27 of 30 (mutant 12,
       above); no figure in ``runs/signoff.csv`` moved, so no run was made
       with ``--record``
   * - power at sign-off's workload
     - 7.13 mW (lane), 40.73 mW (2.0 top), 39.11 mW (ECO'd top), as before;
       the 2.0 top's gate-level peak activity is byte for byte run 033's
   * - own checks on both tops
     - flat timing +0.814 / +1.169 ns setup (func / shift), +0.080 ns hold;
       netlist figures 8.000, 6 and 15; scan shift, four-state, floorplan,
       masks, reset from time 0 and ``bench-revision-fails`` pass, each
       failing case failing
   * - grid at 1.25 times each workload, both tops
     - both summaries PASS and equal to run 033's; the ECO'd top's peak
       10.78 / 18.51 mV and 2160p 10.62 / 17.82 mV (VDD / VSS)
   * - ``make handoff``
     - 65 views of the lane and 34 of the ECO'd top, check passes
   * - ``make timing-148``
     - every report byte for byte run 034's (record 026)

``make signoff`` ended with exit code 0 at 21:07, after 4 h 03 min, ``make
handoff`` at 21:08 and ``make timing-148`` at 21:09, both with exit code 0.
The two 2160p gate-level runs took about 3 h each, against 1 h 45 min and
1 h 51 min in run 033. Their first hour ran beside a CI run and the
development runs, but the rest ran on an otherwise idle machine, so the
cause of the slowdown is not known.

Not run or checked
------------------

* Why the gate-level 2160p runs took about 3 h in run 036 (above).
* No release 3.0 RTL exists. Revision 30 was run on a copy of the 2.1 RTL
  with REVISION set to 0x30 and on the 2.1 RTL, nothing more.
