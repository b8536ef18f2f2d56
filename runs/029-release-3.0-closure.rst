029 Release 3.0: the lanes' margin, the top's tree and the power attempts
==========================================================================

Record 028 left release 3.0 with three items open besides the power goals:
the project's flat timing read -0.024 ns inside the lanes, the top's
registers came at 31.3% of the period after the ``clk`` port against the
specification's 30%, and the flat spread of ``clk`` had not been measured.
This record finds the cause of each, gives the change that was made, and
makes the third attempt at the power goals.

Run 048 is the development build of commit b7f58be in a work tree beside
the main one; run 049 is commit e5749d5, which adds the synthesis change of
the last section, built the same way. Both started from run 047's databases
and remade every stage whose script changed.

The lanes' margin
-----------------

Run 047's flat timing failed on eight endpoints, one in each of the four
lanes' two converters, all on the entry read from ``segment`` to
``offset_l3``. The lane alone signed off at +0.088 ns on the same path with
the same extraction (run 047's sign-off SPEF carries the slow corner's
capacitance scale of 1.12, as the project's does). The flat run times the
path 0.12 ns longer, a few picoseconds at each of its 25 gates, and the
lane's clock tree behind the top's tree; with less margin in the lane any
such difference shows.

The path ends in ``rebuffer5579``, an ``inv_1`` that the repair had put in,
driving 75 fF of wire to the flop at 0.40 to 0.44 ns. The lane's ECO aims
0.5 ns past zero, and its log shows why it left the cell so: after one
round of sizing the repair stops on ``u_config_gate.u_cell/GATE``, whose
path comes from a port and cannot be shortened, and every further step is
taken back as not paying. Three probes on run 047's routed
lane (scratch scripts, not kept) settled it:

* the same ECO with the repair's price of area against period raised to
  10, 20 and 30 (from the default) left the worst slack at +0.249 ns on
  the clock gate, with 20 to 22 cells resized and none of the converter's
  paths better;
* with the extraction's capacitance scaled by 1.12, ``inv_1`` to ``inv_4``
  on ``rebuffer5579`` alone took its endpoint from +0.001 to +0.38 ns;
* the repair on that scaled extraction with a margin of 0.15 ns took back
  every step again.

So the ECO of both levels (``flow/common/eco.tcl``) now sizes first, with
the wires still routed and the extraction's capacitance scaled by 1.12 as
at sign-off: every gate on a path that ends under 0.2 ns at the slow corner
is tried at each larger size of its kind and keeps the size that gains most
at its path's end, where the worst slack does not fall by it. Registers,
clock cells, clock gates and cells held by ``dont_touch`` keep theirs. Then
the repair runs as before, and the changed cells are legalized and their
nets routed again as for any ECO change. The ECO's test cases still pass
(``make eco-repairs eco-fails``, run 048).

.. list-table:: The lane's ECO sizing and what sign-off and flat timing read
   :header-rows: 1

   * - run
     - ends under 0.2 ns
     - gates made larger
     - worst slack after, scaled extraction
     - sign-off setup / hold
     - flat, slow, func
   * - 047 (no sizing)
     - 
     - 
     - 
     - +0.088 / +0.098 ns
     - -0.024 ns
   * - 048
     - 32
     - 85
     - +0.174 ns
     - +0.225 / +0.099 ns
     - +0.160 ns
   * - 049 (synthesis with a price on switching)
     - 80
     - 161
     - +0.143 ns
     - +0.197 / +0.096 ns
     - +0.149 ns

The top's ECO finds no path under 0.2 ns and changes nothing by it.

The top's clock tree
--------------------

A listing of run 047's tree at its stage showed the top's registers behind
two trunk stages of 0.36 to 0.37 ns each, a ``buf_8`` and then ``buf_2`` and
``buf_4`` cells driving the long wires towards the logic column and the
lanes. The tree builder picks its own cells; it was run again on the same
placement with other cells, and each result read at the stage, with the
tree's power from the layout tool at the typical corner and its default
activity (comparable within one placement only):

.. list-table:: The top's ``clk`` registers after the port, at the clock tree stage
   :header-rows: 1

   * - placement
     - tree cells
     - registers' mean (ns)
     - tree power (mW)
   * - run 047
     - the builder's own (run 047)
     - 2.128
     - 4.66
   * - run 047
     - ``buf_16`` root
     - 2.112
     - 4.77
   * - run 047
     - ``buf_16`` root, ``buf_8`` inner
     - 2.021
     - 5.17
   * - run 047
     - ``buf_16`` root and inner
     - 1.975
     - 5.58
   * - run 047
     - ``buf_8`` and ``buf_16`` only, leaves too
     - 1.923
     - 6.74
   * - run 048
     - ``buf_16`` root, ``buf_8`` inner
     - 2.091 (2.059 routed)
     - 4.80
   * - run 048
     - the same, clock nets routed on Metal4 and above
     - 2.069 routed
     - 
   * - run 048
     - the same, a cell every 300 um at most
     - 2.329
     - 5.57
   * - run 048
     - the same, a cell every 500 um at most
     - 2.242
     - 5.28
   * - run 048
     - the same, slew aim 0.3 ns
     - 2.163
     - 4.40
   * - run 048
     - ``buf_16`` root and inner
     - 1.961 (1.857 routed)
     - 5.32

Upper metal for the clock nets and shorter spans between cells did not help,
so the stages' time is in the cells' drive, not in the wire. Only ``buf_16``
cells at the inner levels bring the registers under 30% after routing, for
about 0.5 mW in the tree over ``buf_8`` inner cells and about 1 mW over the
builder's own choice at the typical corner. The leaves keep the builder's
choice (``buf_8`` leaves cost 2 mW). ``flow/top/cts.tcl`` builds the tree
so.

.. list-table:: Clock arrival after the ``clk`` port, slow corner, midway between early and late
   :header-rows: 1

   * - sinks
     - run 047
     - run 049
     - target
   * - top's ``clk`` registers, mean (clock group report)
     - 2.107 ns, 31.3%
     - 1.848 ns, 27.5%
     - at most 30%
   * - top's ``clk`` registers, spread
     - 0.312 ns, 4.6%
     - 0.288 ns, 4.3%
     - at most 5%
   * - flat, every ``clk`` register but the banks' capture registers
     - 0.539 ns with them, 8.0%
     - 0.336 ns, 5.0% (1.758 to 2.095)
     - at most 6%
   * - flat, with the capture registers
     - 0.539 ns, 8.0%
     - 0.366 ns, 5.4%
     - 
   * - ring banks ahead of their capture registers
     - 1.449 to 1.516 ns
     - 1.279 to 1.374 ns, reads +0.41 to +0.47 ns
     - at least 1.1 ns

The flat spread is new in the flat timing (``scripts/flat_timing.tcl``,
run on every routed corner and mode by ``make flat-timing-final``). It reads
the arrival of ``clk`` at the clock pin of every edge-triggered register of
both levels, leaves the SRAMs out, and reports the ring banks' 336 capture
registers apart, since they are late by design and held to the banks' lead.
It fails over 6% of the period; under a limit of 1% it must fail, and does
(``make flat-timing-final-spread-fails``). Run 047's layout, timed with the
new script, read 8.0% with every register. Run 048 read 5.6% without the
capture registers and 7.1% with them, run 049 5.0% and 5.4%. The
specification's row was written before the banks' offset was built and
named every ``clk`` register; it now leaves the capture registers out and
says so, with both figures.

Power: the third attempt
------------------------

The goals (lane at most 10.8 mW, top with its lanes at most 59.3 mW at
sign-off's workload) stay open for the cause given in record 028: they were
taken from release 2.0's lane power on a workload that never enabled the
lane SRAM, while release 3.0's required workload line appends the
``short_row`` case, which does. The attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - lane (mW)
     - setup at sign-off (ns)
     - run
   * - the flow as it stood
     - 11.855
     - +0.088
     - 047
   * - synthesis with a price on switching, ECO without sizing
     - 11.515
     - -0.118
     - 044
   * - the ECO's sizing (this record)
     - 11.877
     - +0.225
     - 048
   * - synthesis with a price on switching and the ECO's sizing
     - 11.626
     - +0.197
     - 049

The last is taken (``tools/synth.tcl``): 0.251 mW less than run 048 with
the same layout flow, and setup met. In run 047's lane, by sign-off's
power of each instance, the registers drew 4.5 mW, 4.1 of it inside the
cells, most of it in the some 630 registers outside the table, which no
clock gate holds; the buffers that keep slews under 0.75 ns and the
fan-out limit of 8 drew about 1.3 mW. Reaching 10.8 mW would take
a change of the RTL's clock gating, which release 3.0 does not make (its
RTL is release 2.1's register for register).

Sign-off of run 049
-------------------

Run 049 (commit e5749d5) was signed off with ``--record`` at both levels in
the work tree; ``runs/signoff.csv`` holds its figures (commit 01a260c).
The top's setup slack had moved from +0.801 to +0.555 ns, more than the
record's 2% of the period (0.135 ns), and in run 048 the lane's from +0.088
to +0.225 ns had failed the record by 0.002 ns; the other figures moved less
(lane power -1.9%, synthesized cells +0.8% and +1.6%, the top's timed
endpoints 15,086 to 15,088).

.. list-table:: Sign-off of run 049
   :header-rows: 1

   * - figure
     - ``fal_lane``
     - ``fal_top``
   * - verdict
     - SIGNOFF OPEN: 28 checks pass, goals open
     - SIGNOFF OPEN: 28 checks pass, goals and levels open
   * - setup, slow corner, func / shift (ns)
     - +0.197 / +27.844
     - +0.555 / +1.552
   * - hold, fast corner, func / shift (ns)
     - +0.096 / +0.096
     - +0.123 / +0.123
   * - power at sign-off's workload (goal)
     - 11.626 mW (10.8)
     - 61.306 mW (59.3)
   * - synthesized cells, registers
     - 15,749, 2,278
     - 8,452, 2,852
   * - clock latency and skew (sign-off's figures)
     - 1.061 ns (15.8%), 0.186 ns (2.8%)
     - 1.959 ns, 0.276 ns
   * - mutants all / control, lines / branches
     - 93.3% / 90%, 100% / 98.3%
     - 93.3% / 95%, 99.7% / 97.8%
   * - static IR drop at sign-off's workload
     - 0.689 mV
     - 7.02 mV

The top's ``levels`` check is open because the lane's verdict is open
(its power goal), as in run 047.

The project's own checks on run 049's routed netlists (``make
signoff-checks`` in the work tree): scan shift passes through the lane's 4
and the top's 20 chains and fails on a swapped netlist; the four-state
check passes with 11 outputs known and fails on an unreset copy; the
netlist figures pass and fail on both bad inputs; flat timing at the slow
corner with maximum RC reads +0.149 ns in ``func`` (inside the lanes) and
+1.039 ns in ``shift``, at the fast corner with minimum RC hold +0.107 ns in
both modes, with the clock spread above, and each of its eleven failing
cases fails.

The top's spare cells
---------------------

A rebuild of commit 0847477 (run 049's source with its recorded figures)
from an empty ``build/`` was started as run 051. CI on the next commit
(run 052, commit 5ef21a1) failed in the top's floorplan check: the top's
spares were 2.13% of its synthesized cells, over the 1% to 2% that the
check allows. The flow plans the top's groups as round(2% x cells / 16),
and synthesis with a price on switching took the top from 8,323 to 8,464
cells, so the count rounded up from 10 to 11 groups, 176 cells, and with
the control cells to 180. Run 049's own checks had not reached the
floorplan check when they were stopped, and run 051 was stopped too. The
top now plans 1.9% (``flow/top/settings.tcl`` and the check's target,
commit 532952c): 10 groups, 164 cells, 1.94%, the farthest logic 506 um
from a group against the limit of 540 um. The lane is unchanged.

Run 053 is the top of commit 532952c in the work tree, on run 049's lane,
signed off with ``--record`` (commit 36d1871: its setup slack moved by
0.051 ns, its power by -0.04% and its wire length by -2.1%, over the
record's 2%). CI on commit 532952c passed (run 054).

.. list-table:: The top of run 053 (commit 532952c)
   :header-rows: 1

   * - figure
     - run 053
   * - verdict
     - SIGNOFF OPEN: 28 checks pass, goals and levels open
   * - setup, slow corner, func / shift (ns)
     - +0.504 / +1.777
   * - hold, fast corner, func / shift (ns)
     - +0.115 / +0.115
   * - power at sign-off's workload (goal)
     - 61.278 mW (59.3)
   * - clock latency and skew (sign-off's figures)
     - 1.912 ns, 0.352 ns
   * - top's ``clk`` registers (clock group report)
     - mean 1.839 ns (27.3%), spread 0.334 ns (4.97%)
   * - ring banks ahead of their capture registers
     - 1.262 to 1.304 ns, reads +0.42 to +0.45 ns
   * - flat, slow corner, maximum RC: func / shift setup
     - +0.149 ns (inside the lanes) / +1.090 ns
   * - flat, fast corner, minimum RC: hold
     - +0.060 ns in both modes
   * - flat spread of ``clk``, without / with the banks' capture registers
     - 0.327 ns (4.9%) / 0.452 ns (6.7%)
   * - static IR drop at sign-off's workload
     - 6.55 mV

The top's spread of 4.97% stands 0.002 ns under its 5% target, and the
flat spread with the capture registers counted is over 6%: the
specification's rule leaves them out (see The top's clock tree).

The rebuild (run 055)
---------------------

Commit 532952c was rebuilt from an empty ``build/`` in a fresh clone with
an empty HOME: ``make -j3 signoff THREADS=4`` (06:01 to 07:51, exit 2)
then ``make handoff THREADS=4`` (exit 0), beside run 053's sign-off and two
CI runs. Both GDS files are byte for byte those of the development builds
(lane of run 049, top of run 053).

* ``fal_lane``: SIGNOFF OPEN, 29 checks pass (the record among them), the
  power goal open (11.626 mW).
* ``fal_top``: SIGNOFF FAIL, 28 checks pass; ``record`` fails on the wire
  length alone (1.9216e+06 um against run 049's 1.9625e+06 um, 2.1%),
  because commit 532952c still held run 049's figures for the top; run
  053's were recorded after it (commit 36d1871) and equal this run's. The
  power goal (61.278 mW) and ``levels`` are open as in run 053.
* Own checks, all passing with their failing cases failing: the RTL proof
  against release 2.1 with its three bad copies; scan shift through 4 and
  20 chains; the four-state check (11 outputs known); flat timing in both
  modes at both RC corners (func +0.149 ns, shift +1.090 ns, hold +0.060
  ns, clock spread 4.86%); the netlist figures; both floorplan checks
  (spares 1.55% and 1.94%, farthest logic 203 and 506 um); the reset held
  from time 0 and the bench's revision stop; both pin checks; and the grid
  summary.
* ``make handoff`` wrote 65 views of the lane and 34 of the top and passed
  its check.

.. list-table:: Grid at 1.25 times each workload's power at 148.5 MHz, open engine (run 055)
   :header-rows: 1

   * - workload
     - power (mW)
     - lane VDD / VSS (mV)
     - top VDD / VSS (mV)
     - both VDD / VSS (mV)
     - worst density
   * - peak, required
     - 51.89
     - 4.03 / 3.00
     - 10.36 / 8.88
     - 14.39 / 11.88
     - 46.1%
   * - peak, 2160p frame
     - 48.90
     - 4.03 / 3.02
     - 9.94 / 8.29
     - 13.96 / 11.30
     - 43.2%
   * - random (margin)
     - 69.04
     - 4.10 / 3.20
     - 11.48 / 10.15
     - 15.59 / 13.35
     - 60.4%

Every workload holds the limits of 7.5 mV in the lane, 16.5 mV at the top
and 24 mV with both, and 70% of the LEF's current density. The peak
workload draws 51.89 mW at the open engine and 43.87 mW at the layout
tool's engine, which the grid is not judged at.

Open after this record: the power goals of both levels (``signoff/pending``),
and a rebuild of a commit that holds run 053's recorded figures, whose top
would then pass its record; release 3.0 has no release commit.
