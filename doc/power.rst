Power and power grid analysis
=============================

The supply grid is judged at 1.25 times the power of the peak workload, which
is alternating black and full-white frames with per-pixel noise. We measure
that power on the routed databases (``6_final``) of both levels, with the
switching activity of every net taken from a gate-level run of the routed
netlists and the parasitics extracted from the same databases. Four other
workloads are measured the same way, to see whether any of them draws more
and to test the requirements' claim about the signed-change and sum
datapaths.

Two timing engines read the same activity and parasitics and disagree on the
scan flops' internal power (see Sign-off's figure). The grid is judged at the
higher reading, the open timing engine's power of every instance, and the
layout tool's own power is solved beside it as a cross-check.

All figures on this page come from the routed databases of commit 0a57c2d,
analysed with the scripts of this revision, except those of the first
analysis, which was made on the earlier layout of commit 1a16a7f and is
marked as such wherever it is quoted. They are copied from the reports named
with each table, and a new layout refreshes them by the targets below.

Workloads
---------

Every workload is a run of the bench's power test (``+test=power``), which
sets up the block, waits until 40 us and then plays the frames. A pattern is
a function of frame, line and pixel, so the previous-frame code of each
pixel pair is the code of the frame before.

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - frames
     - cycles counted
   * - ``peak``
     - ``+pattern=peak``, black and full-white frames in turn with noise of
       0 to 63 codes
     - four of 1,920 x 60 (cells of 16 x 1)
     - 57,626
   * - ``peak_2160p``
     - ``+pattern=peak +cell_w=32 +cell_h=36 +frames=1``
     - one of 3,840 x 2,160 (cells of 32 x 36)
     - 1,036,826
   * - ``still``
     - ``+pattern=still``, a fixed picture (bars over a ramp) with the same
       noise
     - four of 1,920 x 60
     - 57,626
   * - ``random``
     - ``+pattern=random``, every code drawn afresh in every frame
     - four of 1,920 x 60
     - 57,626
   * - ``fade``
     - ``+pattern=fade``, the picture dimmed by 1/64 a frame, with noise
     - four of 1,920 x 60
     - 57,626
   * - ``flash``
     - ``+pattern=flash``, the west half as ``peak``, the east half as
       ``still``
     - four of 1,920 x 60
     - 57,626

The activity is counted from the first frame at 40 us to the end of the run,
a few dozen cycles after the last record. The 11 runs of the bench in
``designs/fal_top.json`` are unchanged, and the power test is not among them.

Method
------

Activity
~~~~~~~~

The simulator runs the bench on the routed netlists of the top and the lane
(``6_final.v``) with the kit's cell and SRAM models and no delays, and writes
the toggle count and the high time of every net as SAIF.
``scripts/power_activity.py levels`` splits the file into one activity file
per lane instance (``u_lane0`` to ``u_lane3``) and one for the top.
``scripts/power_activity.tcl`` gives each net's toggle rate and duty to all
pins on the net. The run fails if the file names a net that the database
lacks, or if it covers less than 95% of the database's nets. In the peak run
every signal net of both levels is covered (19,030 of 19,032 nets in a lane,
21,027 of 21,029 at the top, all but VDD and VSS, from the runs' logs). The
clock ports keep the activity of their clocks. Only the clock roots and the
output ports are left without an activity of their own (57 of 73,978 pins in
a lane, 224 of 66,237 at the top, in ``activity_annotation.rpt``). Glitches
are not counted.

The first analysis took the activity of an RTL run and matched it to the
netlist by register name. Only the registers' pins then carried simulated
activity (12,963 of 73,870 in a lane of the layout of commit 1a16a7f), and
the timing engine propagated it through the logic with its default
probabilities.

Parasitics and power
~~~~~~~~~~~~~~~~~~~~

``scripts/grid_analysis.tcl`` runs in a layout session on the level's routed
database at the typical corner (1.2 V, 25 C). It reads the activity,
propagates the clocks through their trees, reports the power on pin loads
alone (``power_pin_loads.rpt``), then extracts the routed wires of the
database, writes them as SPEF (``fal_lane.spef``, ``fal_top.spef``) and reads
them back, and reports the power again (``power.rpt``). Each lane instance
gets a run of its own on its own activity. The top's run sets each lane to
the power of its lane run, because a hardened block's timing view carries no
power.

The open timing engine then reads the routed DEF, the same activity file,
the SPEF that the layout session wrote and the same typical libraries
(``scripts/power_crosscheck.tcl``). It reports the power of the level and of
every instance into the run's ``open_engine`` folder (``power.rpt``,
``instance_power.rpt``), for example ``build/fal_lane/grid/peak/open_engine/
u_lane0``.

Grid
~~~~

Each run is solved twice with ``analyze_power_grid`` in the layout tool, on
the same database, sources and checks. The layout session above solves at
its own power, in the run's folder. A second session reads no activity. It
sets every instance to the open engine's power from ``instance_power.rpt``
with ``set_pdnsim_inst_power`` and fails if an instance of the design is
missing from the report or the report names one that the design lacks. At
the top each lane is set to the open engine's total for that lane. This
solve is written to the ``open_engine`` folder.

Each solve gives the drop of each rail (VDD and VSS) and the current of
every wire piece and via. The sources are the net's pins on their highest
layer. In the lane that is a
point every 10 um along the TopMetal1 strap pins, and at the top the ten
TopMetal2 taps on the north and south edges. At the top each lane draws its
power spread over the lane's TopMetal1 pins. The script also names each tap
path, that is the stub from the tap and, where a VSS tap crosses the VDD edge
strap, its TopMetal1 bridge and the TopVia2 arrays at both ends.

``scripts/grid_analysis.py check`` judges each level's solve at the open
engine's power. The layout tool's solve gets the same checks and report, but
an excess there does not fail the target. The grid is linear, so
drops and currents scale by exactly 1.25. The drop limit is the level's share
from its locked limits (lane 0.5%, top 1.1% at the workload's power) times
1.25, that is 7.5 mV and 16.5 mV, which add up to 24 mV. Current density is
held to 70% of DCCURRENTDENSITY in the technology LEF, with via limits per
via. Where the solver joins the two layers of a via array between its cuts,
we put the whole current on a single cut. The check fails on a drop or
density over its limit, on a tap path without current, on a wire piece that
lies on no supply shape, and on any missing input.

Every workload's grid is solved at both readings.
``scripts/grid_analysis.py summary`` adds the worst lane drop to the top's
drop for each rail and holds the sum to 24 mV. The limits bind the required
run, which is the larger in power of ``peak`` and ``peak_2160p`` at the open
engine's power. A workload that draws more is a margin run, whose figures
are reported next to the required ones without failing the target. The
summary lists the layout tool's solves below the judged ones.

What was run
------------

On a new layout the targets run in this order, each after the routed
databases, netlists and the lane's typical timing view are in ``build/``:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - time (3 threads)
   * - ``make power-activity``
     - the six gate-level runs and their activity files
     - 2 min for each short run, 35 min for ``peak_2160p``
   * - ``make grid-analysis``
     - power of both levels in both engines for every workload, the grid
       solved at each engine's power, the summary
       (``build/fal_top/grid/summary.rpt``)
     - 7.5 min for the six workloads, with 4 threads
   * - ``make grid-analysis-fails``
     - the top's solve at the open engine's power with the bridge of VSS
       south tap 2 removed
     - fails, as it must
   * - ``make grid-summary-fails``
     - the summary with the top's drops of the required run tripled, so that
       the levels add up to more than 24 mV
     - fails, as it must
   * - ``make power-activity-fails``
     - the top's run on an activity file with a net that the design lacks
     - fails, as it must
   * - ``make power-model``
     - RTL runs of the same stimulus for the datapath words, the
       dual-bit-type model and the comparison of workloads
       (``build/fal_top/workload/power_model.rpt``)
     - 4 min
   * - ``make power-model-fails``
     - the word sampler on a missing VCD
     - fails, as it must
   * - ``make power-crosscheck``
     - the two engines' power by group for ``peak`` and for the bench's
       workload run (``build/fal_top/power_crosscheck/crosscheck.rpt``)
     - 1 min
   * - ``make power-claim``
     - the datapaths under ``peak`` ranked by the model's switching times
       their switched capacitance and by both engines' power
       (``build/fal_top/workload/power_claim.rpt``)
     - 10 s after the runs above
   * - ``make power-claim-fails``
     - the same ranking without the top's SPEF, and with the top's wire
       halved
     - fails, as it must
   * - ``make power-breakdown``
     - both levels' power by unit and group at the bench's workload run,
       ``peak`` and ``peak_2160p`` in both engines and at sign-off, with
       the registers' clock pins apart and the register loads of RTL runs
       of the same stimulus (``build/fal_top/power_breakdown/
       power_breakdown.rpt``, record 016)
     - 4 min, with 3 jobs

Everything is at the typical corner and static. No other corner and no
dynamic drop was analysed.

Results
-------

Power at the workloads' activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make power-model`` (``build/fal_top/workload/power_model.rpt``), which
adds up the lane runs and the top's run of ``make grid-analysis``:

.. list-table::
   :header-rows: 1

   * - run
     - whole design (mW)
     - four lanes (mW)
     - top's own cells and SRAMs (mW)
     - lane SRAMs, four (mW)
     - top SRAMs, eight (mW)
   * - ``peak``
     - 44.81
     - 28.74
     - 16.07
     - 0.005
     - 2.09
   * - ``peak_2160p``
     - 42.87
     - 31.33
     - 11.54
     - 3.09
     - 0.006
   * - ``still``
     - 49.39
     - 31.90
     - 17.49
     - 0.034
     - 2.17
   * - ``random``
     - 59.08
     - 40.76
     - 18.33
     - 0.047
     - 2.20
   * - ``fade``
     - 49.51
     - 32.03
     - 17.47
     - 0.033
     - 2.17
   * - ``flash``
     - 47.51
     - 30.51
     - 17.00
     - 0.024
     - 2.14

The four lanes agree within 0.02 mW in each run. The 2160p run draws 4% less
than the short frames here and 1.5% less in the open timing engine (55.68
against 54.87 mW), so ``peak`` is the required run. All four other
workloads draw more than the peak workload, and uncorrelated random frames
draw the most, 59.08 mW, 32% more. Random codes keep every bit of the
luminance converters busy (28.03 mW in the four lanes, against 17.33 mW),
while the black frames of the peak workload convert to nearly constant
values.

Changes against the first analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first analysis was made on the layout of commit 1a16a7f. It gave
46.48 mW for the peak workload there (lanes 7.59 to 7.60 mW, top 16.10 mW),
with the activity of registers only and no wires. The other two rows are from
the runs of ``make grid-analysis`` on the layout of commit 0a57c2d, so the
step from the first row to the second also holds the change of layout:

.. list-table::
   :header-rows: 1

   * - ``peak``
     - lanes, four (mW)
     - top (mW)
     - whole design (mW)
   * - first analysis (layout of commit 1a16a7f): register activity,
       propagated, pin loads only
     - 30.38
     - 16.10
     - 46.48
   * - gate-level activity, pin loads only (``power_pin_loads.rpt``)
     - 21.22
     - 13.54
     - 34.76
   * - gate-level activity with the extracted wires (``power.rpt``)
     - 28.74
     - 16.07
     - 44.81

The wires add 10.05 mW, of which 8.9 mW is switching power in the lanes'
logic and in the clock trees of both levels. The gate-level activity lowers
the power of the logic, because propagation with default probabilities
overstated its toggling. In a lane the combinational cells drew 3.98 mW in
the first analysis and draw 1.99 mW on pin loads with the gate-level
activity, and the registers 2.74 mW against 2.37 mW.

SRAMs
~~~~~

The lane SRAM drew 1.2 uW in the first analysis, and it still does in the
``peak`` run. Its activity is not lost: with the gate-level activity the
macro's pins carry the simulated toggles of their own nets. The SRAM is not
accessed at cells one line high. ``fal_lane_cells`` reads a cell's word only
on a line that is not the first of its cell row and writes it back only on a
line that is not the last, and with ``+cell_h=1`` every line is both. In the
RTL run of ``peak`` the macro's ``A_MEN`` stays low from reset to the end.
At 2160p (cells 36 lines high) each cell's word is read and written back on
35 of the cell's 36 lines, and the four draw 3.09 mW in ``peak_2160p``.

The top's eight ring SRAMs drew 2.09 mW in the first analysis, which had
already annotated their enables by name. With the gate-level activity and
the wires they draw 2.08 mW of internal power plus 0.05 mW of switching on
their pin nets in ``peak``, and 0.006 mW in ``peak_2160p``, where the
ring is written and read once a cell row of 36 lines. A ring SRAM access
costs 69 to 80 pJ at the typical corner, so 0.26 mW a macro is an access in
about 3% of the cycles.

Sign-off's figure
~~~~~~~~~~~~~~~~~

The sign-off power check of commit 0a57c2d reported 55.48 mW for the top
with its lanes (``build/signoff/fal_top/report.json``), on the bench's
``+test=workload`` run counted from time 0 and on its own extraction.
``make power-crosscheck`` reads the same activity files, the same SPEFs and
the same typical libraries as our power runs into the open timing engine.
For the bench's workload run, counted from time 0 as sign-off counts it, the
open engine gives 55.29 mW, 0.3% from sign-off's figure, and the layout
tool's engine gives 44.45 mW (``build/fal_top/power_crosscheck/
crosscheck.rpt``):

.. list-table::
   :header-rows: 1

   * - bench's workload run, whole design
     - layout tool (mW)
     - open engine (mW)
   * - sequential, internal
     - 16.36
     - 27.74
   * - sequential, switching
     - 1.10
     - 1.10
   * - combinational, internal and switching
     - 15.52
     - 15.03
   * - clock, internal and switching
     - 9.48
     - 9.48
   * - SRAMs
     - 1.97
     - 1.92
   * - total
     - 44.45
     - 55.29

The registers' internal power accounts for the difference: it is 11.38 mW
higher in the open engine, which gives the combinational cells 0.49 mW less.
The scan flops' library gives their output and clock pins both
state-dependent internal power (on SCE, and on D, SCD and Q) and a default,
and the two engines weigh these differently. One register of the lane's
input stage (``data_l1[3]``) draws 5.51 uW of internal power in the layout
tool and 7.57 uW in the open engine at the same activity
(``instance_power.rpt`` in ``build/fal_lane/grid/peak/u_lane0`` and in its
``open_engine`` folder). We have not found which reading the
library intends. The counting window, the frames alone against the whole
run, makes 0.39 mW (``peak`` against the bench's workload run in the open
engine).

The grid is solved at the open engine's power. It is the higher reading and
the one that sign-off's figure agrees with, so the limits are held at it
until the library's intent is settled. We take each instance's power from
the open engine's report into the layout tool's solve rather than solving in
the open tool, so that both solves share the solver, the grid model, the
sources and the checks, and differ only in the power of each instance. A
trial solve in the open tool itself differed from the layout tool's by more
than the two powers do (see Not verified).

Until this revision the open engine's figure was applied to the layout
tool's solve as a scale, the lanes' ratio (1.194) to the lanes' drops and
the whole design's (1.242) to the top's drops and densities. The solve at
the open engine's power replaces that estimate:

.. list-table::
   :header-rows: 1

   * - run
     - sum of drops VDD / VSS (mV), limit 24, scaled / solved
     - worst density, of the 70% limit, scaled / solved
   * - ``peak``, required
     - 16.51 / 13.84, 15.18 / 13.36
     - 51.6%, 52.1%
   * - ``random``, margin
     - 18.27 / 15.18, 16.56 / 14.36
     - 66.7%, 62.9%

The scale overstated the drops, because the registers' extra power does not
fall on the worst points in proportion to the rest. The lanes' worst VDD
drop, at a clock buffer whose power both engines read alike, does not move,
and the top's worst drops rise by 17% (VDD) and 21% (VSS), while the whole
design's power rises by 24%.

2160p against the short frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make power-model`` (``build/fal_top/workload/power_model.rpt``). The
gate-level runs cover the whole 2160p frame. The RTL run that gives the words
dumps cell rows 40 and 41 only (lines 1,440 to 1,511, 34,560 cycles), where
the window sums run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``peak``, 16 x 1 cells
     - ``peak_2160p``, 32 x 36 cells
   * - whole design (mW)
     - 44.81
     - 42.87
   * - four lanes (mW)
     - 28.74
     - 31.33
   * - of it lane SRAMs (mW)
     - 0.005
     - 3.09
   * - top (mW)
     - 16.07
     - 11.54
   * - of it integral ring, ring SRAMs, sum datapaths (mW)
     - 6.31, 2.09, 0.55
     - 4.74, 0.006, 0.35
   * - signed change D, toggles a cycle, all words
     - 37.67
     - 37.66
   * - codes, toggles a cycle
     - 23.99
     - 24.05
   * - luminance, toggles a cycle
     - 22.94
     - 8.31
   * - integral, row prefix, window sum, toggles a cycle
     - 2.02, 1.00, 1.44
     - 0.04, 0.03, 0.02

The lanes' pixel datapaths toggle alike at both geometries. The luminance
words are of the current pixels, which are all black in the one 2160p frame,
so they toggle less there. The lane SRAMs come into use at 2160p and draw
3.09 mW, and the lanes draw 2.59 mW more in all. The top draws less, because
its ring and sums work once a cell row of 36 lines rather than on every line.
The short frames draw 1.94 mW more in all, and 0.81 mW more in the open
engine, so the grid is judged at their power.

Static drop at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make grid-analysis`` (``build/fal_top/grid/summary.rpt`` and the
level reports in each run's ``open_engine`` folder), each run at 1.25 times
its own power. The drops are those of the solve at the open engine's power,
and the last column gives the layout tool's solve for comparison:

.. list-table::
   :header-rows: 1

   * - run
     - power, open engine / layout tool (mW)
     - lane, worst of four, VDD / VSS (mV, limit 7.5)
     - top VDD / VSS (mV, limit 16.5)
     - sum VDD / VSS (mV, limit 24)
     - worst density, of the 70% limit
     - sum VDD / VSS at the layout tool's power (mV)
   * - ``random``, margin
     - 68.86 / 59.08
     - 2.84 / 3.50
     - 13.72 / 10.85
     - 16.56 / 14.36
     - 62.9%
     - 14.80 / 12.34
   * - ``fade``, margin
     - 59.47 / 49.51
     - 2.57 / 3.49
     - 13.25 / 10.29
     - 15.82 / 13.77
     - 55.4%
     - 14.22 / 11.71
   * - ``still``, margin
     - 59.33 / 49.39
     - 2.56 / 3.47
     - 13.24 / 10.25
     - 15.80 / 13.72
     - 55.2%
     - 14.22 / 11.66
   * - ``flash``, margin
     - 57.63 / 47.51
     - 2.50 / 3.42
     - 13.03 / 10.13
     - 15.53 / 13.55
     - 53.8%
     - 13.89 / 11.51
   * - ``peak``, required
     - 55.68 / 44.81
     - 2.48 / 3.38
     - 12.70 / 9.98
     - 15.18 / 13.36
     - 52.1%
     - 13.38 / 11.25
   * - ``peak_2160p``
     - 54.87 / 42.87
     - 2.48 / 3.38
     - 11.98 / 8.92
     - 14.47 / 12.30
     - 49.8%
     - 12.42 / 10.10

Every run passes at both readings. In ``peak`` the open engine's power is
8.58 mW in each lane and 21.36 mW in the top's own cells and SRAMs, against
7.18 mW and 16.07 mW in the layout tool.

The lanes agree within 0.01 mV. In each lane the worst drop is at a clock
buffer (in ``peak`` VDD at (552.2, 227.3) um and VSS at (1341.4, 147.0) um),
whose current does not depend on the workload, so the lane's worst drop
moves little between workloads. The top's worst drop is in the logic column
near the east edge (VDD at a buffer at (2580.6, 812.4) um, VSS at
(2376.9, 899.9) um).

In the top's VSS solve the solver warns that part of four lane VSS pins,
at most 1.3% of the pin's metal (``u_lane0``), is joined to no top wire or
via. The solver takes that metal as joined to the pin's nearest metal inside
the lane, which the lane's own run analyses. A sign-off tool may not count
that join.

Current density at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the top's and the lanes' reports of the required run ``peak`` at the
open engine's power (``build/fal_top/grid/peak/open_engine/grid.rpt`` and
``build/fal_lane/grid/peak/open_engine``). Figures are mA/um of width for
wires and mA a cut for vias, with the share of the limit.

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - worst, top
     - worst, lane
     - where (top)
   * - TopMetal2
     - 11.2 mA/um
     - 1.53 (13.7%)
     -
     - VDD south 2 stub
   * - TopVia2
     - 7 mA a via
     - 3.65 (52.1%)
     -
     - VSS south 2, vias at the stub
   * - TopMetal1
     - 10.5 mA/um
     - 1.41 (13.4%)
     - 0.033 (0.3%)
     - VSS south 2 bridge
   * - TopVia1
     - 0.98 mA a via
     - 0.053 (5.4%)
     - 0.039 (4.0%)
     - VSS at (1557.5, 1149.1) um, in the channel east of the lanes
   * - Metal5
     - 1.4 mA/um
     - 0.135 (9.6%)
     - 0.000
     - VSS at the same via stack
   * - Metal2 to Metal4
     - 1.4 mA/um
     - 0.072 (5.2%)
     - 0.000
     -
   * - Via1 to Via4
     - 0.28 mA a via
     - 0.014 (5.0%)
     - 0.016 (5.6%)
     -
   * - Metal1
     - 0.7 mA/um
     - 0.075 (10.7%)
     - 0.002 (0.2%)
     - VDD at (1552.8, 1152.9) um, beside that via stack

Against the layout tool's solve the tap paths carry a quarter more current
(TopVia2 41.5% there), while the top's figures at the via stack in the
channel fall by 5 to 7% (Metal1 11.2%, TopVia1 5.8%, Metal5 10.3% there).
None of the 159 cells within 30 um of that stack is a register, and they
draw 0.099 mW in both engines, so the current there does not rise with the
rest. A uniform scale could not show that.

The lane has no supply metal on Metal2, Metal3, TopVia2 or TopMetal2. Under
the margin run ``random`` the worst figure is again a TopVia2 cut of VSS
south 2, at 62.9% of its limit.

Tap paths at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~

From the top's report of the required run at the open engine's power. The
VSS taps are the inner rail, so each has a bridge, and its bridge, stub and
both via arrays carry the same current.

.. list-table::
   :header-rows: 1

   * - tap (x of VDD / VSS)
     - VDD stub (mA)
     - VSS bridge and stub (mA)
     - VSS vias at the stub, worst cut (of the 7 mA limit)
   * - north 1 (432 / 472 um)
     - 9.21
     - 9.97
     - 36.9%
   * - north 2 (1,296 / 1,336 um)
     - 9.83
     - 9.38
     - 34.7%
   * - north 3 (2,161 / 2,201 um)
     - 12.19
     - 12.46
     - 46.1%
   * - south 1 (864 / 904 um)
     - 11.45
     - 12.10
     - 44.8%
   * - south 2 (1,729 / 1,769 um)
     - 15.31
     - 14.08
     - 52.1%

Each rail carries 58.0 mA through its five taps (46.6 mA at the layout
tool's power), and no tap more than 26.4% of it, within the 30% that each
path is sized for. South tap 2 carries the most on both rails, as in the
first analysis.

Between the first analysis and this one, the top's grid was analysed with
the gate-level activity on a 1.44:1 outline (2,592.96 x 1,803.06 um) with die
margins of one row (3.78 um) north and south. There the via array at the stub
of each ground tap lay under the tap's own pin, so the stubs carried no
current. Die margins of four rows (15.12 um) set every array beyond its pin.
That run's figures are left out, and every figure on this page that is not
marked as the first analysis is from the four-row outline.

With the bridge of VSS south tap 2 removed from the top's database in the
solve at the open engine's power (``make grid-analysis-fails``), the
connectivity check finds the stub and its
via landings cut off from VSS and the run fails, as it must.

The ECO'd top of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-checks`` runs the same analysis on the ECO'd top
(``build/fal_top_eco/grid``, lanes in ``build/fal_top_eco/grid_lane``), with
the activity of the patched bench's power test on the ECO'd netlist. In the
release rebuild of commit f0db429 (run 022) the required run ``peak`` drew
55.75 mW in the open engine (1.0 top: 55.68) and 44.86 mW in the layout
tool (44.81). At 1.25 times that power the drops add to 15.19 mV (VDD) and
13.37 mV (VSS) of 24, the top's share 12.71 / 9.99 mV of 16.5, and the worst
density is 52.1% of the 70% limit, as on the 1.0 top. The four margin runs
pass too (``random`` 16.57 / 14.36 mV, 63.0%). The nine new flops and the
copied cones change the grid's figures by at most 0.01 mV.

Release 2.0
~~~~~~~~~~~

Release 2.0's power recovery and outline (2,640.48 x 1,825.74 um, lanes of
98 rows) were analysed the same way in ``make signoff`` (run 027, commit
2e74839). The required run ``peak`` draws 40.91 mW in the open engine and
34.58 mW in the layout tool (release 1.1: 55.75 and 44.86). At 1.25 times
that power the drops add to 10.78 mV (VDD) and 18.51 mV (VSS) of 24, the
top's share 7.98 / 15.24 mV of 16.5 and a lane's 2.81 / 3.27 mV of 7.5, and
the worst density is 36.2% of the 70% limit (a TopVia2 cut of a ground
tap). The margin runs draw more than ``peak`` now, because the gated
registers save most where nothing changes: ``random`` 52.63 mW (19.51 mV,
46.0%), ``fade`` 45.01, ``still`` 44.91 and ``flash`` 43.21 mW, all of
which pass. The 2160p run draws 38.72 mW.

The top's VSS drop rose from 9.99 to 15.24 mV with less power. Its worst
node is ``clkbuf_3_0__f_clk`` at mid-height on the logic column's west edge,
and the cause is where the TopMetal1 straps fall on the 2.0 outline. The
core grid runs its TopMetal1 straps from the ring column's west edge,
supply and ground in turn every 50 um, so their place over the logic column
follows from the widths west of it. In
the 2.0 outline the logic rows start at x = 2,420.64 um, and the nearest
ground strap (2,405.92 to 2,411.92 um) ends 8.7 um short of them, over the
channel, where it has no vias down to the rails. The ground rails of the
west 85 um of every logic row are then fed from the strap at 2,508.92 um
alone, from one end, where everywhere else a cell lies at most 50 um from a
ground strap on either side. The supply strap at 2,458.92 um is inside the
rows, so VDD has no such strip. The drop map of the ``peak`` run at the open
engine's power shows it (figures at the workload's power, before the 1.25
factor):

.. list-table::
   :header-rows: 1

   * - logic column
     - worst VSS drop (mV)
     - worst VDD drop (mV)
     - cells
   * - west strip, x from 2,420 to 2,506 um
     - 12.19
     - 4.54
     - 9,713
   * - the rest, x from 2,512 um
     - 4.45
     - 6.23
     - 15,592

A rail fed from one end over 85 um drops about (85/50) squared, or three
times, what a rail fed from both sides over 100 um does, which is the ratio
seen. The fix for the next layout is to start a strap set at the logic
column's own west edge, ground first, so that its rows have a ground strap
within their first few microns. Release 2.0 keeps the drop, since it passes
its 16.5 mV and a change to the grid is a new layout. This map was read from
the ``peak`` run of a rebuild of commit cd5ca7d, whose GDS is byte for byte
release 2.0's (record 021).

Switching of the datapaths
--------------------------

The requirements (section 5, Supply) ask us to show with the dual-bit-type
model that the peak workload draws the most in the signed-change and sum
datapaths. The first analysis read this as those datapaths' share of the
block's power, and that reading does not hold (1.7% of a lane and 6.0% of the
top then, on the layout of commit 1a16a7f, and 1.2% of the lanes and 3.4% of
the top with the activity of this page). Here we test the other reading, that
the peak workload makes these datapaths draw more than any other workload
does.

We follow *Models for Power Consumption and Power Grid Noise Due to Datapath
Transition Activity* (Gao and Parhi), sections 2 and 3. For each datapath
word and frame, ``scripts/power_model.py`` takes the mean, standard deviation
and lag-1 correlation of the word's valid samples and places the breakpoints
at ``BP0 = log2(sigma) + log2(sqrt(1 - rho^2) + abs(rho)/8)`` and ``BP1 =
log2(abs(mean) + 3 sigma)``, the original forms that section 2.2 summarizes.
The sign region gets the sign-bit probability of section 2.3 for a Gaussian
word. We count toggles in either direction, so a random bit has 0.5, twice
the paper's 0-to-1 probability. The words come from an RTL run of the same
stimulus as each gate-level run, and the power of each unit from the
instance power of the gate-level runs (registers together with the
combinational cells that feed them).

From ``make power-model`` (``build/fal_top/workload/power_model.rpt``), all
five workloads at the short geometry:

.. list-table::
   :header-rows: 1

   * - run
     - signed change D, toggles a cycle, model / simulated
     - signed change and classification, four lanes (mW)
     - sums, toggles a cycle, model / simulated
     - sum datapaths, top (mW)
     - whole design (mW)
   * - ``peak``
     - 40.88 / 37.67
     - 0.331
     - 7.59 / 4.45
     - 0.545
     - 44.81
   * - ``still``
     - 52.00 / 51.97
     - 0.485
     - 13.65 / 14.85
     - 0.744
     - 49.39
   * - ``random``
     - 51.98 / 52.03
     - 0.529
     - 14.42 / 19.34
     - 0.839
     - 59.08
   * - ``fade``
     - 49.77 / 50.90
     - 0.479
     - 13.49 / 14.57
     - 0.740
     - 49.51
   * - ``flash``
     - 46.84 / 44.88
     - 0.415
     - 14.39 / 11.87
     - 0.685
     - 47.51

The sums are the cell sums, row prefixes, integrals and window sums of both
signs (eight words). The toggles are of all words of each datapath.

This reading does not hold either. The peak workload makes the signed-change
and the sum datapaths draw the least of the five, by the model, by the
simulated toggles and by power. The model explains why. Within a frame of
the peak workload D keeps one sign and a large mean (magnitude 3,799,
sigma 170), so its sign-extension bits stand still and only the noise bits
toggle. In a still picture with noise, D is small around zero (mean
magnitude 0.9, sigma 125) and changes sign from pixel to pixel, and section 2.3's sign-bit probability then approaches 0.5 for all
bits above BP0. That is the two's complement effect that section 4 of the
paper points out. Random frames give the same for D, and they also give the
sums the most varied cell counts, where the peak workload, which changes
every pixel the same way, makes the cell sums constant within a frame and
the integrals and prefixes climb by a constant step.

The whole design also draws more under each of the other four workloads,
the most under random frames (59.08 mW, see the margin run above).

Third reading: switching weighted by switched capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's power analysis ends by weighting each group's activity
with its switched capacitance and ranking the groups. We take that ranking
as a third reading of the claim. Under the peak workload the nine datapaths
of the design are ranked twice, by the model's switching times the switched
capacitance of each datapath and by the simulated power of its cells. The
claim holds if the signed-change datapath and the four sum datapaths (cell
counts, row prefixes, integral ring, window sums) take the first five places
in both rankings, the simulated one at the open engine's power, which the
limits judge.

Each register and SRAM belongs to a datapath by its instance name. The
model's words of a datapath are sampled at its registers, and D, which is
not registered, at the subtractors' outputs. The previous codes and
luminance, the table read and the running maxima are sampled for this
reading alone.

.. list-table::
   :header-rows: 1

   * - datapath
     - registers and SRAMs
     - words of the model
   * - pixel codes
     - lane ``data_l1``, the converters' ``code_l2``
     - current and previous codes
   * - table read
     - the converters' ``segment_for_*``, ``base_l3``, ``slope_l3``,
       ``offset_l3``
     - segment index, base, slope and offset of each converter
   * - luminance
     - the converters' ``luminance``, lane ``lum_data``, top ``out_luma``
     - current and previous luminance
   * - signed change and classification
     - ``u_classify``
     - D of both pixels
   * - cell counts
     - ``u_cells`` with its SRAM, the top's ``in_increase``,
       ``in_decrease`` and cell sums
     - lane counts and cell sums
   * - row prefixes
     - ``prefix_increase``, ``prefix_decrease``
     - row prefixes
   * - integral ring
     - ``write_data``, ``u_ring`` with its eight SRAMs
     - integrals
   * - window sums
     - ``window_area``
     - window sums
   * - max tracking
     - ``u_max_increase``, ``u_max_decrease``
     - running maxima, sampled where a window sum is valid

A combinational cell belongs to the datapaths whose registers it feeds
through logic, that is to the fan-in cones of the registers' data inputs
(D of a flop, the enable of a clock gate, every pin of an SRAM but its
clocks), each cone ending at other registers, SRAMs and ports. A cell in
several cones is shared equally between them. A net belongs to the datapath
of the cell that drives it, and the net of an input port to the cones that
reach it. At the top a lane pin counts as the lane's own port net does, so
the pixel bus from the top's ports to the lanes is pixel codes and the
lanes' outputs are luminance and cell counts. Logic that feeds output ports
alone goes with the registers behind it. A register's output net keeps the
wire and pin of the scan input that it drives.

The switched capacitance of a net is its total in the SPEF of the level's
power run plus the typical Liberty's capacitance of every input pin on it.
The lanes' pins count nothing at the top, because each lane's SPEF holds the
wire behind the pin. At the gate-level activity of the same run these
capacitances give 3.52 mW of switching in each lane and 4.82 mW at the top,
where the layout tool's reports have 3.55 mW and 4.93 mW. The ranking fails
if the two differ by more than 5%, and on any missing input.

A datapath's modelled power is the average switching power of the paper's
section 1, ``P = 0.5 a C V^2 f`` at 1.2 V and 117.5 MHz. Here ``a`` is the
model's toggles a bit a cycle, averaged over the bits of the datapath's
words, and the half is there because we count toggles in either direction.
``C`` is the datapath's switched capacitance in the four lanes and the top. Its simulated power is the sum of its cells'
power (registers, SRAMs and their share of the cones) in the instance
reports of the four lane runs and the top's run. The lane instances at the
top are left out there, because their power is that of the lane runs.

A part of the design belongs to no datapath and stays unassigned. These are
the clock trees (cells and nets that reach clock pins alone), the reset,
scan-enable and scan-chain trees, the conversion table's storage (written
over APB before the frames), the configuration, frame markers and geometry
of the lanes, and at the top the APB and registers, the flash rule and
record, the window position and the measure control. They hold 763.5 of the
design's 1,934.2 pF and draw 16.00 of its 55.75 mW in the open engine,
9.16 mW of it in the clock trees.

From ``make power-claim`` (``build/fal_top/workload/power_claim.rpt``),
part of ``make signoff``, with the words from an RTL run of the same
stimulus. The table gives both layouts: release 1.1's (run 022, commit
f0db429) and release 2.0's (run 027, commit 2e74839). The table read's
registers are the converters' ``segment_for_*`` in release 1.1 and
``segment`` in release 2.0.

.. list-table::
   :header-rows: 1

   * - datapath
     - model, toggles a bit a cycle
     - switched capacitance, four lanes / top (pF), 1.1 / 2.0
     - model (mW), 1.1 / 2.0
     - place, 1.1 / 2.0
     - power, open engine (mW), 1.1 / 2.0
     - place, 1.1 / 2.0
   * - table read
     - 0.197
     - 728.5 / 0; 749.0 / 0
     - 12.14 / 12.48
     - 1 / 1
     - 14.35 / 10.92
     - 1 / 1
   * - luminance
     - 0.255
     - 128.8 / 20.7; 127.1 / 19.8
     - 3.23 / 3.17
     - 2 / 2
     - 5.37 / 5.36
     - 3 / 3
   * - integral ring
     - 0.092
     - 0 / 192.7; 0 / 165.3
     - 1.50 / 1.28
     - 3 / 3
     - 11.93 / 7.01
     - 2 / 2
   * - pixel codes
     - 0.336
     - 25.3 / 1.1; 20.5 / 1.3
     - 0.75 / 0.62
     - 4 / 4
     - 2.70 / 2.62
     - 5 / 5
   * - signed change and classification
     - 0.393
     - 10.4 / 0; 10.3 / 0
     - 0.347 / 0.344
     - 5 / 5
     - 0.351 / 0.350
     - 6 / 6
   * - max tracking
     - 0.030
     - 0 / 6.2; 0 / 5.5
     - 0.016 / 0.014
     - 6 / 7
     - 0.326 / 0.014
     - 7 / 9
   * - window sums
     - 0.024
     - 0 / 7.6; 0 / 7.6
     - 0.015 / 0.015
     - 7 / 6
     - 0.260 / 0.266
     - 8 / 7
   * - row prefixes
     - 0.070
     - 0 / 2.3; 0 / 2.2
     - 0.014 / 0.013
     - 8 / 8
     - 0.222 / 0.221
     - 9 / 8
   * - cell counts
     - 0.002
     - 26.7 / 20.2; 23.2 / 22.6
     - 0.009 / 0.008
     - 9 / 9
     - 4.24 / 3.44
     - 4 / 4

The claim does not hold in this reading either, on either layout. On
release 2.0's, by the model the claimed datapaths take places 3, 5, 6, 8
and 9, and by the open engine's power places 2, 4, 6, 7 and 8 (release 1.1:
3, 5, 7, 8, 9 and 2, 4, 6, 8, 9). The clock gates of release 2.0 cut the
integral ring's power from 11.93 to 7.01 mW and the maxima's to almost
nothing, but the table read still leads. The layout tool's power gives the same order as the
open engine, and the RTL toggles in place of the model give the same first
five as the model.

The signed change switches the most of all datapaths, 0.393 toggles a bit a
cycle by the model and 0.362 in the RTL run, but it is small. Two 13-bit
subtractors and their compares make 2.6 pF a lane. The table read of the
four converters, with its breakpoint compares and 49-entry read multiplexers,
holds 182 pF a lane, 38% of the design's switched capacitance, and switches
at half the rate of the signed change. The sum datapaths work once a cell,
and under the peak workload every cell has the same counts, so in the
57,615 cycles the lanes' count words toggle 28 times and the cell sums 7.
The integral ring ranks high by its size (1,809 registers and SRAMs), not
by its switching.
The simulated power is led by the registers' internal power, which the clock
draws whatever the data do. That is why the cell counts draw 4.24 mW in the
open engine with words that hardly toggle. Note also that the model treats
the running maxima as a Gaussian word at every valid window sum and gives
them 0.030 toggles a bit a cycle, where the RTL run gives almost none. That
does not move the verdict.

Not verified
------------

* The two engines disagree by a quarter on the registers' internal power
  (see Sign-off's figure), and we have not found which reading the library
  intends. The grid is judged at the higher one.
* The open tool's own grid solver is not used. A trial solve of the top's
  ``peak`` run in it, on the routed DEF with the same sources, activity and
  SPEF and each lane at 8.6 mW, gave worst drops of 2.85 mV (VDD) and
  5.90 mV (VSS) at the workload's power, where the layout tool gives
  10.16 mV and 7.98 mV at the same power. We have not traced that
  difference.
* Activity comes from zero-delay runs, so glitches are not counted.
* The 2160p run covers one frame, whose current pixels are black and whose
  previous pixels are white. A second frame, with the two swapped, has not
  been run at 2160p.
* The lane's VSS pin metal that the top reaches only through the lane (see
  static drop) is judged by the lane's runs, not by a joint solve.
* Only the typical corner and static drop were analysed.
