014 Release 1.1: violation status as an ECO on the routed 1.0 top
===================================================================

Release 1.1 adds STATUS.VIOLATED, VIOL_COUNT and CTRL.CLEAR (interface
specification, Violation status) as a functional ECO on the routed top of
release 1.0. The RTL change (``eco/rtl.patch``) and the bench change
(``eco/tb.patch``) are applied to copies in ``build/eco/src``; the lane,
``rtl/``, ``tb/``, the constraints and the 1.0 stages are untouched. The
build is ``make eco-routed`` (specification, Release 1.1 change), run 020.

What changed
------------

Synthesis of the patched RTL gave 11,539 cells (1.0: 11,475) and 2,852
registers (2,843). The equivalence checker, comparing the two netlists
register by register, found ``u_regs.response_error`` changed and the nine
new registers unpaired; the eight ``response_value`` bits that read them
were added, so 18 registers had their cones copied: 207 cells. The patch
swept 55 cells of the old read multiplexer and decode.

.. list-table:: The patch and the repair after it (``reports/eco_patch.txt``, ``reports/eco.txt``)
   :header-rows: 1

   * - step
     - figure
   * - registers with a new cone
     - 9 changed, 9 new (``violated``, ``viol_count`` [7:0])
   * - cells added by the patch
     - 216 (207 cone cells and 9 scan flops)
   * - cells swept
     - 55 (52 logic cells of the old cones, 2 of them remapped by the repair, and 3 inverters that the repair added)
   * - clock leaves that took a new flop, their buffer one size up
     - 9 (``sg13g2_buf_1`` to ``sg13g2_buf_2``)
   * - scan chain 18
     - 920 to 929 flops, new flops ahead of ``u_regs.response_value[2]``
   * - nets touched by the patch, wires destroyed
     - 351, 135
   * - post-route repair
     - 2 buffers added for 4 fanout violations, 6 nets routed again, no
       router violation

[frozen] table
--------------

Sign-off compared the final layout with the 1.0 top's final DEF. Ports,
pins, pin order and outline are unchanged. Placement and clock tree change
only where the except list allows it (59 and 18 names): the 55 swept cells,
the 9 new flops, and the 9 resized leaf buffers, of which 4 moved by up to
8 um.

.. list-table:: The ECO's figures against its goals
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``cells_added``
     - 218
     - at most 250
   * - ``cells_removed``
     - 55
     - at most 80
   * - ``cells_resized``
     - 9
     - at most 20
   * - ``cells_moved``
     - 4
     - at most 9
   * - ``nets_rerouted``
     - 567
     - at most 700

Timing before and after
-----------------------

.. list-table:: Sign-off of the 1.0 top (run 019) and of the ECO'd top (run 020)
   :header-rows: 1

   * - figure
     - 1.0 top
     - ECO'd top
   * - setup, func, slow corner
     - +0.611 ns
     - +0.611 ns (the same SRAM read path)
   * - setup, shift, slow corner
     - +0.959 ns
     - +0.960 ns
   * - hold, fast corner
     - +0.098 ns
     - +0.098 ns
   * - clock slew at the typical corner
     - 133.9 ps
     - 133.9 ps, the same flop; none of the new flops or their leaves is worse
   * - power at the bench's workload
     - 55.48 mW
     - 55.55 mW
   * - flat timing, slow with maximum RC, func / shift
     - +0.613 / +0.100 ns
     - +0.613 / +0.101 ns
   * - flat timing, fast with minimum RC, hold
     - +0.091 ns
     - +0.091 ns

What failed on the way
----------------------

* The first patch read its cones through Tcl's JSON package, which the
  layout tool's interpreter lacks; the cones are now also written as a Tcl
  dictionary.
* The sweep visited a net twice and stopped on the destroyed object; it now
  keeps net names.
* The scan chains traced only through buffers, so they looked 797, 327 and
  22 flops long. The repair had put inverter pairs and delay cells in them;
  the trace now follows those too.
* New instance and net names kept their bus brackets unescaped. The
  extraction then wrote them as bus bits, and sign-off found 32 nets with
  partial parasitics and power and drop that could not read the SPEF. The
  patch now escapes them as the database does.
* Clock slew at the typical corner: the first ECO'd top had 8 of 2,852
  clock pins over 150 ps (163 ps). Each new flop sat at its data centroid
  and its clock leaf had to reach it, up to 45 um, and without the global
  route stage's layer adjustments the router lifted two leaves to TopMetal1
  (67 um of wire became 129 um). With the adjustments 14 pins were over
  (158 ps); leaves of at most 5 sinks lie farther away and gave 244 ps. The
  fix that passed: each new flop goes beside a pin of its leaf, and a leaf
  buffer of the smallest size goes one size up.

Checks on the ECO'd top
-----------------------

All in ``make eco-checks``, which ``make signoff`` runs:

* scan shift through all 20 chains of the top, chain 18 at 929 flops, and
  the lanes' chains: pass; the failing case fails.
* four-state reset check of the top with the lanes linked: pass; the failing
  case fails.
* flat timing at both RC corners in both modes: pass (table above); the five
  guards fail as they must.
* netlist figures with the patched bench: 8.000 pairs a cycle, latencies 6
  and 15 cycles; both bad inputs fail.
* grid at 1.25 times the peak workload at the open engine's power: see the
  release record.

Sign-off of the ECO'd top (``signoff/fal_top_eco.toml``): 31 checks pass,
bench, gate simulation, mutants (29 of 30, 19 of 20 control) and coverage
(99.7% lines, 99.6% branches) on the patched copy among them. Its record
row was written with ``--record`` from this run. The equivalence check
notes, as for the 1.0 top, that 2 of 11,556 compare points rest on random
cycles.

Not checked
-----------

The interface's case of an ABORT that ends a frame started one beat after a
cut (design review V1.1-R1) is not driven by a bench run. The transfer
lengths of the APB crossing (V1.1-R5) and the window after a core reset
(V1.1-R9) are release 1.0 text and were not restated.
