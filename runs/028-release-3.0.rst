028 Release 3.0 at 148.5 MHz: the new base, the ring's clock offset and the grid
===================================================================================

Release 3.0 runs ``clk`` at 6.73 ns with release 2.1's function and ports
(specification, Release 3.0). The work started from release 2.1's RTL with
the revision set to 0x30 and the limits at the new clock, and followed
record 026's plan where the measurements asked for it. The main result is
that neither level needs a new pipeline. Synthesized and repaired for 6.73
ns, release 2.1's RTL meets the clock in the lane and in the top, so the RTL
stays register for register release 2.1's. The ring's bank read is met by
the clock tree, which brings the banks' clocks 1.2 ns ahead of their capture
registers, and the top's ground gets a strap over the logic rows.

Runs 037 to 046 were made in the development build and in work trees beside
it. Commit names below are those on which each run was made.

The base
--------

``rtl/`` became release 2.0's RTL with ``eco/rtl.patch`` and REVISION 0x30,
and the lane's comment on the held copy of the stored word was corrected
(record 022). Run 037 (commit 470772e, ``signoff run --only
lock,design,bench,mutants,coverage`` at both levels, and ``make
rtl-equivalence rtl-equivalence-fails``):

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - bench, 12 runs at ``+revision=30 +period_ns=6.73``
     - pass, luminance 6, record 15 cycles
     - pass, luminance 6, record 15 cycles
   * - coverage, lines / branches
     - 100% / 98.3%
     - 99.7% / 97.8%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - RTL against release 2.1 (revision set to 0x30 in the golden)
     - equivalent register by register, 155 registers, 53 clock gates
     - equivalent register by register, 216 registers, 31 clock gates

The proof's bad copies still fail as they must (exit 1 on the table gate's
enable and the APB slave's held transfer, exit 3 on a renamed register).

The lane at 6.73 ns
-------------------

Record 026 timed release 2.0's netlist, which synthesis had built for 8.51
ns, and read -0.57 to -0.81 ns in the converter. Built for 6.73 ns the same
RTL meets the clock (run 038, commit 27de274, ``make lane-views``):

.. list-table:: Worst setup slack of the converter's stages at placement, slow corner, ideal clocks (run 038)
   :header-rows: 1

   * - stage
     - slack (ns)
   * - L1 to L2, compare and priority tree
     - +0.641
   * - L2 to L3, entry read and offset
     - +0.510
   * - L3 to L4, multiply, add and clamp
     - +0.591
   * - L4 to L5, luminance and classifier
     - +1.609

The lane's worst slack was +0.510 ns at placement, +0.299 after the tree,
+0.289 at global route and +0.160 after the post-route ECO on the stage's
own extraction, with 15,623 cells from synthesis (15,687 in release 2.0).
Sign-off read that lane at -0.265 ns (4 endpoints), on weak gates of the
converter's entry read that drive 40 to 48 fF of wire. The capacitances
agree with the stage's within 2%, and sign-off's slow corner scales them by
1.12, which these slews turn into 0.4 ns. The ECO stage's setup margin went
from 0.15 to 0.5 ns (commit 0873068). Its repair then resized 24 cells, the
stage read +0.350 ns, and sign-off read +0.003 ns with every check of the
lane passing but the power goal (run 042).

The re-pipelined converter of record 026's plan was built and proved all
the same (run 043, not merged): a one-hot segment select read by an AND-OR
tree, the product held in two halves at L4 with the final add in L5, and
the classifier's compares moved into L6. It adds 284 registers a lane
(2,278 to 2,562) and 4% of cell area. On the flow's own extraction the
lane's worst slack went from +0.160 to +0.221 ns. Over-constrained to 5.0
and 5.5 ns the worst converter stage moved by 0.10 to 0.17 ns, within the
0.2 ns by which two runs of the same RTL differ. Its proof (converter and
classifier against release 2.1's by k-induction, the L3-to-luminance
product exhaustively over its 2^34 inputs) passed, and three bad copies
failed. With the lane's power already over its goal (below), 284 registers
for 0.06 ns were not taken.

The top at 6.73 ns
------------------

The top's RTL is release 2.1's. A re-balanced T1 to T3 was built and proved
equal at the window's outputs by k-induction (run 046, not merged), but it
takes each queue entry a cycle earlier and so spends the ring's one cycle
of margin with only the bench as evidence, and its 965 more cells widen the
die past release 2.1's outline. Synthesized for 6.73 ns, with the banks'
clock offset in place, the unchanged top meets the clock at every stage.

**Ring bank offset.** Placement sets a clock latency of -1.1 ns on the
eight banks' clock pins, so that repair sees the read as it will be once
the tree stands. The clock tree stage finds the banks by master and their
capture registers as the one load of each bank output, and fails if any
output drives more than a register's data pin. After the tree is built it
hangs the banks from a branch of their own, from the clock port down the
lane-to-ring channel to one buffer at the mouth of each bank channel, and
puts one buffer behind each capture register leaf. It writes the lead of
each bank and fails on a lead under 1.1 ns. The check was seen to fail with
the lead raised to 1.8 ns, and the path check on a copy with a buffer added
on one bank output.

.. list-table:: Clock of each bank against its capture registers, tree stage, development build (run 042)
   :header-rows: 1

   * - bank
     - bank clock, slow (ns)
     - lead, slow (ns)
     - read slack, slow (ns)
     - lead, fast (ns)
     - hold from the bank, fast (ns)
   * - 0
     - 0.719
     - 1.206
     - +0.380
     - 0.535
     - +1.650
   * - 1
     - 0.719
     - 1.203
     - +0.370
     - 0.533
     - +1.650
   * - 2
     - 0.693
     - 1.246
     - +0.390
     - 0.555
     - +1.610
   * - 3
     - 0.693
     - 1.254
     - +0.390
     - 0.555
     - +1.600
   * - 4
     - 0.693
     - 1.232
     - +0.420
     - 0.551
     - +1.590
   * - 5
     - 0.693
     - 1.240
     - +0.410
     - 0.562
     - +1.580
   * - 6
     - 0.719
     - 1.221
     - +0.390
     - 0.570
     - +1.610
   * - 7
     - 0.719
     - 1.224
     - +0.400
     - 0.572
     - +1.610

In the tree study with release 2.0's lanes (run 040, work tree) the routed
flat design read the banks' inputs at +4.31 to +4.51 ns (address), +4.11 to
+4.77 (data) and +3.42 to +4.28 (enables) at the slow corner, and hold at
the fast corner in both modes at +0.22 to +0.72 ns on the bank inputs, +1.57
to +1.61 from bank to capture register and +0.122 to +0.166 on the scan
path into the capture registers.

**Insertion and spread** (top's clock group report, slow corner, run 042):
the top's 2,780 ``clk`` registers at a mean of 1.869 ns, 27.8% of the
period (target at most 30%), and from 1.746 to 2.017 ns midway between
early and late, a spread of 0.271 ns or 4.0% (target at most 5%).

**Shift bound.** Placement puts a ``buf_16`` at the ``rst_n`` port and one
beside each lane's ``rst_n`` pin, and gives the four lane repeaters a branch
of their own from the first net of the reset tree. In run 040 ``rst_n``
reached the lanes' clock gate enables in 5.20 ns routed flat, against the
6.73 ns bound (6.774 ns in record 026).

**Spare flop on pclk.** ``spare_pclk_flop`` stands beside the central
``pclk`` register and joins chain 19 (84 flops). With it the top holds 164
spare cells in 10 groups (1.98%) and its two tie cells, and the farthest
logic lies 406 um from a group (limit 540 um).

Grid at 148.5 MHz
-----------------

Run 039 solved release 2.0's routed top (run 036's build) at 1.25 times the
peak workload with the clock at 6.73 ns. The activity files of the 2.0 peak
run kept their toggle counts and duties and their duration was set to the
same 57,626 cycles at 6.73 ns, so that every net speeds up alike (power
40.91 to 51.66 mW, times 1.263; leakage is 0.04%).

.. list-table:: Drop at 1.25 times the 148.5 MHz peak on release 2.0's layout, open engine (run 039), mV
   :header-rows: 1

   * - rail
     - release 2.0's grid
     - with the ground strap over the logic rows
     - limit
   * - lane VDD / VSS
     - 3.55 / 4.14
     - 3.55 / 4.14
     - 7.5
   * - top VDD / VSS
     - 10.08 / 19.26
     - 10.08 / 12.26
     - 16.5
   * - both levels VDD / VSS
     - 13.63 / 23.40
     - 13.63 / 16.40
     - 24
   * - worst current density, share of the limit
     - 45.7%
     - 45.6%
     - 70%

The strap is 2.2 um of TopMetal1 on the west end of the logic rows with a
via stack on each ground rail (commit 5399f6c). A 6 um strap gave 12.23 mV
but cut 13 tracks of Metal2 and Metal4 and raised global-route congestion
from 20 to 35 edges. One over the halo gave the same drop but 48 cut
spacing faults, because the bank channels' rails end where the logic rows
begin. The chosen strap blocks 5 tracks on Metal2 and Metal4 and 1.1% of
TopMetal1's. On release 2.0's clock tree database it routed with no
violation, but that route failed its antenna check on ``scan_en``, which
the release 3.0 layout does not (run 042). The random-frames margin run
gave 13.21 mV on the top's VSS with the strap, and the 2160p peak run 12.02
mV. The grid of the release 3.0 layout itself is in run 042's grid
analysis.

Power
-----

Sign-off's workload power of the lane at 148.5 MHz is 11.694 mW against
the goal of 10.8 mW in run 042 and 11.855 mW in run 047. The goal is release 2.0's lane energy per
cycle plus 20%, read from release 2.0's workload line. Release 3.0's
workload line is release 2.1's, which appends the ``short_row`` case. That
case writes and reads the lane SRAM, which release 2.0's run never enabled
(its ``A_MEN`` had no toggle), and the SRAM now draws 0.69 mW. Run on
release 2.0's workload line in a scratch configuration, the same lane draws
9.024 mW in run 042 and 9.124 mW in run 047, 0.2% and 1.3% over release
2.0's 7.126 mW scaled to 148.5 MHz and 16% under the goal. The top with its
lanes reads 61.683 mW against its goal of 59.3 mW (run 047), for the same
cause: release 2.1's top counted each lane at release 2.0's lane power. A synthesis with a price on switching (``-power 1``, run
044, work tree) gave 11.515 mW and missed setup by 0.118 ns. Both goals stay
open in the pending list with these figures.

.. list-table:: Lane power by group, sign-off's workload (run 036 scaled by 148.5 / 117.5, and run 042), mW
   :header-rows: 1

   * - group
     - release 2.0, scaled
     - release 3.0
   * - flip-flops
     - 4.014
     - 4.577
   * - logic
     - 2.461
     - 3.474
   * - buffers
     - 1.002
     - 1.447
   * - clock tree
     - 1.400
     - 1.370
   * - SRAM
     - 0.001
     - 0.693
   * - clock gates
     - 0.133
     - 0.133

Pins, outline and slews (run 047)
---------------------------------

Run 042's layouts had the lane 1.44 um and the top 1.92 um wider than
release 2.0's, since both floorplans sized the die by the cells' area, and
the pin placer had moved 183 of the lane's 189 pins and 438 of the top's
460 on the new netlists. ``scripts/pin_check.py`` now writes each level's
die and pins from release 2.0's routed DEF (run 036's build) to
``flow/pins``, the floorplans place every signal pin from it and keep
release 2.0's die widths, and ``make pin-check`` compares each routed DEF
with it (shown to fail on a pin moved by one track). The lane's cells fill
0.531 of the rows and the top's die is 2,640.48 x 1,825.74 um again.

Sign-off read the lane 0.06 ns short again on the new placement, and the
top 0.058 ns short on T1 to T2 behind a T1 flop driving 167 fF at a slew of
1.06 ns, where the flow read +0.62 ns. Both misses sit on slews far above
the rest, which the slow corner's 12% more capacitance stretches, so repair
at both levels now keeps every slew under 0.75 ns (a slew margin of 70% on
the cells' 2.5 ns limit).

Run 047 is that layout, built in a work tree at commit c1655d9 with
``make lane-routed top-routed``, then ``signoff run --record`` on both
levels and the own checks.

.. list-table:: Sign-off of release 3.0's layout (run 047)
   :header-rows: 1

   * - figure
     - fal_lane
     - fal_top
   * - verdict
     - SIGNOFF OPEN, 28 checks pass, goals open
     - SIGNOFF OPEN, 28 checks pass, goals and levels open
   * - setup, slow corner, func
     - +0.088 ns
     - +0.801 ns
   * - setup, slow corner, shift
     - +27.758 ns
     - +1.191 ns
   * - hold, fast corner
     - +0.098 ns
     - +0.106 ns
   * - power at sign-off's workload
     - 11.855 mW (goal 10.8)
     - 61.683 mW (goal 59.3)
   * - cells from synthesis
     - 15,622
     - 8,323
   * - die
     - 1,577.76 x 378.00 um
     - 2,640.48 x 1,825.74 um
   * - mutants, all / control
     - 93.3% / 90%
     - 96.7% / 95%
   * - clock latency and skew (sign-off's figures)
     - 1.094 ns (16.3%), 0.208 ns (3.1%)
     - 2.155 ns, 0.303 ns

The top's clock group report puts its 2,780 ``clk`` registers at a mean of
2.107 ns after the port, 31.3% of the period, over the specification's
target of 30%, with a spread of 0.312 ns midway between early and late
(4.6%, target 5%). The banks lead their capture registers by 1.449 to 1.516
ns at the slow corner with reads at +0.62 to +0.69 ns. The banks' branch
and the buffer behind each capture register leaf make the tree later than
release 2.0's 27.3%.

The own checks on run 047's routed netlists: scan shift passes through the
lane's 4 and the top's 20 chains, the four-state check passes with 11
outputs known, the RTL proof against release 2.1 passes at both levels, and
each fails on its bad input. Flat timing passes in shift at the slow corner
(+0.435 ns) and for hold at the fast corner in both modes (+0.094 ns), but
in func at the slow corner it reads -0.024 ns on 8 endpoints, the
converter's entry read inside each lane (``segment`` to ``offset_l3``),
where the lane alone signs off at +0.088 ns. Both pin checks, both floorplan
checks (lane 15 spare groups, 1.56%, farthest logic 227 um; top 10 groups,
1.97%, 434 um), the netlist figures (6 and 15 cycles, 8 pairs a cycle) and
the reset from time 0 and the bench's stop without a release pass, each
with its failing case.

The grid analysis of run 047's layout at 1.25 times the peak workload, with
the workload at 6.73 ns (53.04 mW, 16.21 of them the top's own cells),
reads 9.78 / 12.37 mV (VDD / VSS) at the top against 16.5, 3.87 / 4.28 mV
in each lane against 7.5, and 13.65 / 16.64 mV with both added against 24,
with the worst current density a TopVia2 cut of a VSS tap at 46.9% of the
70% limit. The margin workloads passed as well. The 2160p run and the grid
summary had not ended when this record was written. The floorplan check
does not count the ``pclk`` spare flop and its two tie cells; with them the
top's spares are 167 cells, 2.0%.

Not run or not checked
----------------------

* The top's re-balanced T1 to T3 (run 046) and the lane's re-pipelined
  converter (run 043) stay on their work branches, unmerged. Their proofs
  and bench runs are summarized above and were not repeated on ``main``.
* Run 039's drops are of release 2.0's layout and activity.
* The typical corner was not looked at beyond sign-off's own corners check.
* The flat spread of every ``clk`` register (target 6%) was not measured on
  run 047's layout.
* No rebuild of release 3.0 from an empty ``build/`` has been made, and
  ``make handoff`` has not been run on it.
