Power and power grid analysis
=============================

The supply grid is judged at 1.25 times the power of the peak workload, which
is alternating black and full-white frames with per-pixel noise. This page
gives the method and the results of the analysis on the routed databases
(``6_final``) of both levels, built from commit c44a61f, with the activity of
one workload run of the top-level testbench (sha256 ce9b01c320f5,
``+test=workload``, seed 1) on the RTL. It replaces the first analysis, which
we made on the placed databases at commit 3db9ac2.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - result
   * - ``make grid-analysis``
     - workload simulation, activity files, one grid run per lane instance
       (``u_lane0`` to ``u_lane3``) and the top's grid run
     - both levels pass
   * - ``make grid-analysis-fails``
     - the top's grid run with the bridge of VSS south tap 2 removed
     - fails, as it must
   * - ``make power-model``
     - dual-bit-type model against the simulated toggles, power per unit
     - report written

The check that the activity step refuses a missing VCD
(``make power-model-fails``) leaves no report, so we do not count it here.
Everything is at the typical corner and static. No other corner, no dynamic
drop and no 2160p workload was run.

Method
------

Activity
~~~~~~~~

The workload run writes a VCD of the whole design. ``scripts/power_model.py
activity`` splits it into one activity file per lane instance and one for the
top, with the signal names of the level's netlist, so that the registers of
the routed netlist take their activity from the simulation. The timing engine
propagates it through the combinational cells, without glitches. The window
runs from the first frame start at the top's ports to the last flash record
(57,615 cycles, four frames). The bench plays frames of 1920 x 60 pixels with
cells of 16 x 1, so the sums are updated every other cycle. At 2160p with
32 x 36 cells they are updated far less often.

Power is computed at the typical corner (1.2 V, 25 C), as sign-off does. The
routed databases have their clock trees, so clock power is now included.

Grid
~~~~

``scripts/grid_analysis.tcl`` runs in a layout session on the level's routed
database. It reads the activity, reports the power, and solves each rail
(VDD and VSS) with ``analyze_power_grid``, with the current of every wire
piece and via. The sources are the net's pins on their highest layer. In the
lane that is a point every 10 um along the TopMetal1 strap pins, and at the
top the ten TopMetal2 taps on the north and south edges. At the top each lane
draws the power of its own lane run, spread over the lane's TopMetal1 pins.
The script also names each tap path, that is the stub from the tap and, where
a VSS tap crosses the VDD edge strap, its TopMetal1 bridge and the TopVia2
arrays at both ends.

``scripts/grid_analysis.py check`` then judges the solution. The grid is
linear, so drops and currents scale by exactly 1.25. The drop limit is the
level's share from its locked limits (lane 0.5%, top 1.1% at the workload's
power) times 1.25, that is 7.5 mV and 16.5 mV, which add up to 24 mV.
Current density is held to 70% of DCCURRENTDENSITY in the technology LEF,
with via limits per via. Where the solver joins the two layers of a via array
between its cuts, we put the whole current on a single cut. The check fails
on a drop or density over its limit, on a tap path without current, on a wire
piece that lies on no supply shape, and on any missing input.

Results
-------

Power at the workload's activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the lane runs and the top run of ``make grid-analysis``:

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - of it clock (mW)
     - pins with simulated activity
   * - each lane (``u_lane0``, ``u_lane1`` 7.59, ``u_lane2``, ``u_lane3`` 7.60)
     - 7.59 to 7.60
     - 0.88
     - 12,963 of 73,870
   * - top, own cells and SRAMs
     - 16.10
     - 2.95
     - 9,835 of 63,955
   * - whole design
     - 46.48
     - 6.45
     -

This is 15% below the plan's estimate of 55 mW (specification, section Power
grid). The placed analysis gave 40.92 mW without clock trees, and the routed
levels' clock power is 6.45 mW. At 1.25 times the design draws 58.1 mW, or
48.4 mA a rail.

Static drop at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~~

From the lane runs (worst of the four) and the top run of
``make grid-analysis``:

.. list-table::
   :header-rows: 1

   * - level
     - VDD (mV)
     - VSS (mV)
     - limit (mV)
     - worst place
   * - lane, worst of the four
     - 2.70
     - 3.05
     - 7.5
     - VDD at a conversion table register (931.3, 83.7) um, VSS at a clock
       buffer (731.8, 252.9) um
   * - top
     - 10.12
     - 6.97
     - 16.5
     - VDD at a ring queue register (2445.2, 78.9) um, VSS at a ring register
       (2264.1, 105.5) um
   * - sum
     - 12.8
     - 10.0
     - 24
     - lane and top added

The four lanes agree within 0.03 mV. Both levels pass with room to spare. At
the workload's own power the top's worst drop is 0.67% of the supply against
its 1.1%.

In the top's VDD solve the solver warns that part of each lane's VDD pin metal
(at most 1.4% of the pin's area, in ``u_lane0``) is joined to no top wire or
via. These are strap ends that no top strap crosses. The solver takes them as
joined to the pin's nearest metal inside the lane, which the lane's own run
analyses. A sign-off tool may not count that join.

Current density at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the top run and the lane runs of ``make grid-analysis``. Figures are
mA/um of width for wires and mA a cut for vias, with the share of the limit.

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - worst, top
     - worst, lane
     - where (top)
   * - TopMetal2
     - 11.2 mA/um
     - 1.23 (11.0%)
     -
     - VDD south 2 stub
   * - TopVia2
     - 7 mA a via
     - 3.11 (44.5%)
     -
     - VSS south 2, vias at the stub
   * - TopMetal1
     - 10.5 mA/um
     - 1.20 (11.4%)
     - 0.019 (0.2%)
     - VSS south 2 bridge
   * - TopVia1
     - 0.98 mA a via
     - 0.034 (3.4%)
     - 0.031 (3.1%)
     - VDD near the south edge, x 1,584 um
   * - Metal5
     - 1.4 mA/um
     - 0.152 (10.8%)
     - 0.000
     - VDD near the south edge, x 1,584 um
   * - Metal4
     - 1.4 mA/um
     - 0.040 (2.8%)
     - 0.000
     -
   * - Metal2 and Metal3
     - 1.4 mA/um
     - 0.035 (2.5%)
     -
     -
   * - Via1 to Via4
     - 0.28 mA a via
     - 0.006 (2.3%)
     - 0.012 (4.4%)
     -
   * - Metal1
     - 0.7 mA/um
     - 0.030 (4.3%)
     - 0.002 (0.3%)
     -

The lane has no supply metal on Metal2, Metal3, TopVia2 or TopMetal2. Inside
the lane abstracts the top's solver joins 32 pieces of cut pins, and the
largest of these links carries 0.109 mA (``u_lane3``, TopMetal1). That is the
lane's own metal, which the lane's runs judge.

Tap paths at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~

From the top run of ``make grid-analysis``. Each rail carries 48.45 mA
through its five taps. The VSS taps are the inner rail, so each has a bridge,
and its bridge, stub and both via arrays carry the same current within
0.003 mA.

.. list-table::
   :header-rows: 1

   * - tap (x of VDD / VSS)
     - VDD stub (mA)
     - share
     - VSS bridge and stub (mA)
     - share
     - VSS vias at the stub, worst cut (mA, of 7)
   * - north 1 (412 / 452 um)
     - 7.76
     - 16.0%
     - 8.34
     - 17.2%
     - 2.16
   * - north 2 (1,237 / 1,277 um)
     - 8.12
     - 16.8%
     - 8.06
     - 16.6%
     - 2.09
   * - north 3 (2,062 / 2,102 um)
     - 9.83
     - 20.3%
     - 9.58
     - 19.8%
     - 2.48
   * - south 1 (825 / 865 um)
     - 10.48
     - 21.6%
     - 10.45
     - 21.6%
     - 2.71
   * - south 2 (1,649 / 1,689 um)
     - 12.27
     - 25.3%
     - 12.02
     - 24.8%
     - 3.11

The south taps carry the most, although the plan expected the north taps
over the lanes to. No tap carries more than 25.3% of its rail, within the 30%
that each path is sized for.

With the bridge of VSS south tap 2 removed from the top's database
(``make grid-analysis-fails``), the connectivity check finds the stub and its
via landings cut off from VSS and the run fails, as it must.

Switching of the datapaths
--------------------------

The requirements (section 5, Supply) ask us to show with the dual-bit-type
model that the signed-change and sum datapaths draw the most under this
workload. We follow *Models for Power Consumption and Power Grid Noise Due to
Datapath Transition Activity* (Gao and Parhi), sections 2 and 3. For each
datapath word and frame, ``scripts/power_model.py model`` takes the mean,
standard deviation and lag-1 correlation of the word's valid samples and
places the breakpoints at ``BP0 = log2(sigma) + log2(sqrt(1 - rho^2) +
abs(rho)/8)`` and ``BP1 = log2(abs(mean) + 3 sigma)``, the original forms that
section 2.2 summarizes. The sign region gets the sign-bit probability of
section 2.3 for a Gaussian word. For section 3's spread of the word's toggle
count, the correlation rises linearly from 0 at BP0 to 1 at BP1. We count
toggles in either direction, so a random bit has 0.5, twice the paper's
0-to-1 probability.

From ``make power-model``, toggles per valid sample within frames (model and
simulation), per clock cycle over the whole window (simulation), and the
spread of the word's toggle count:

.. list-table::
   :header-rows: 1

   * - datapath
     - words
     - model, word
     - simulated, word
     - simulated per cycle, word
     - top bit, model / simulated
     - spread, model / simulated
   * - signed change D (13 bits)
     - 8
     - 5.11
     - 4.71
     - 4.71
     - 0.008 / 0
     - 1.79 / 1.58
   * - code (10 bits)
     - 8
     - 3.36
     - 3.00
     - 3.00
     - 0.044 / 0
     - 1.47 / 1.23
   * - luminance (12 bits)
     - 8
     - 3.07
     - 2.87
     - 2.87
     - 0.058 / 0
     - 1.28 / 2.22
   * - integral I (21 bits)
     - 2
     - 3.86
     - 2.02
     - 1.01
     - 0 / 0
     - 1.03 / 2.37
   * - window sum W (21 bits)
     - 2
     - 3.81
     - 0
     - 0.72
     - 0 / 0
     - 1.45 / 0.08
   * - row prefix S (18 bits)
     - 2
     - 2.54
     - 1.00
     - 0.50
     - 0 / 0
     - 0.86 / 1.37
   * - cell sum (11 bits)
     - 2
     - 0.20
     - 0
     - 0
     - 0 / 0
     - 0.41 / 0.01
   * - lane count (9 bits)
     - 8
     - 0
     - 0
     - 0
     - 0 / 0
     - 0 / 0

Within a frame D keeps one sign (mean magnitude 3,799, sigma 170), so its
bits 10 to 12 never toggle and bit 9 toggles at 0.23. Its nine low bits
toggle as random bits, so D is the busiest datapath word, 4.71 toggles a
cycle against the model's 5.11. Its eight words make 37.7 toggles a cycle,
against 24.0 for the codes and 22.9 for the luminance. The model puts 0.12 to
0.33 on bits 9 to 11, we think because the bench's noise is bounded rather
than Gaussian. The sign bits flip only at frame boundaries, where all three
top bits toggled at each of the 24 boundaries seen.

The sums behave as counters, not as Gaussian words. Every pixel changes the
same way within a frame, so one word of each increase and decrease pair stays
0 for the whole frame, which halves the per-word figures above. Each cell sum
is constant within a frame, and the active window sum holds the full window
(28,800). Its register still toggles 0.72 times a cycle between valid
samples. The active integrals and prefixes climb by a constant step, so their
four low bits stay still and the next bits toggle as a counter's. The model
overstates the integrals about two times (3.86 against 2.02) and the prefixes
2.5 times (2.54 against 1.00). It gives the constant window sums 3.81 because
the first valid sample of each frame still holds the previous frame's value,
and that one sample makes a sigma of about 660. Section 3's spread fits D but
understates the luminance and the integral by about half. The model figures
for the integral and prefix are lower than in the placed analysis (5.77 and
3.34), with the same simulated toggles. The workload run was made again for
this page, and we have not traced the change.

Power per unit, from ``make power-model`` on the instance power of the lane
run of ``u_lane0`` and of the top run (registers together with the
combinational cells that feed them):

.. list-table::
   :header-rows: 1

   * - lane unit
     - mW
     - share of the lane
   * - luminance converters
     - 5.08
     - 67.0%
   * - cell counts and SRAM
     - 0.76
     - 10.0%
   * - clock tree, buffers and other logic
     - 0.74
     - 9.8%
   * - other registers
     - 0.25
     - 3.3%
   * - input registers
     - 0.23
     - 3.0%
   * - geometry
     - 0.16
     - 2.1%
   * - signed change and classification
     - 0.13
     - 1.7%
   * - conversion table
     - 0.13
     - 1.7%
   * - east luminance register
     - 0.11
     - 1.5%

.. list-table::
   :header-rows: 1

   * - top unit
     - mW
     - share of the top
   * - integral ring
     - 7.73
     - 47.9%
   * - clock tree, buffers and other logic
     - 2.84
     - 17.6%
   * - ring SRAMs
     - 2.09
     - 12.9%
   * - flash rule and record
     - 0.89
     - 5.5%
   * - APB and registers
     - 0.61
     - 3.8%
   * - window sum
     - 0.42
     - 2.6%
   * - other registers
     - 0.37
     - 2.3%
   * - integral
     - 0.34
     - 2.1%
   * - measure input registers
     - 0.23
     - 1.4%
   * - window position and control
     - 0.21
     - 1.3%
   * - maximum trackers
     - 0.20
     - 1.2%
   * - row prefix
     - 0.15
     - 0.9%
   * - cell sum
     - 0.06
     - 0.4%

The top's instance power adds up to 16.13 mW, against 16.10 mW in the
level's power report, and the shares are of 16.13 mW. Of the ring's 7.73 mW,
its 1,759 registers draw 6.38 mW, nearly all of it internal power
(6.19 mW), and the logic that feeds them draws the rest.

Over the whole design (46.48 mW), with the lanes taken as four times
``u_lane0`` (an estimate, the lanes' totals differ by 0.01 mW):

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share of the design
   * - luminance converters, four lanes
     - 20.32
     - 43.7%
   * - integral ring, top
     - 7.73
     - 16.6%
   * - sum datapaths (cell sum, row prefix, integral, window sum), top
     - 0.97
     - 2.1%
   * - signed change and classification, four lanes
     - 0.52
     - 1.1%

So the claim does not hold for this workload. The signed change is the
busiest datapath word by transitions, but little logic hangs on it, and it
draws 0.13 mW, 1.7% of a lane. The sum datapaths draw 0.97 mW, 6.0% of the
top's own power. Together the signed change and the sums draw 1.49 mW, 3.2%
of the design. Most of a lane's power goes to its luminance converters (5.08
mW, 67.0%), and the largest part of the top's to the integral ring (7.73 mW,
47.9%), 6.38 mW of it in the ring's registers. Even with the ring counted as
part of the sums (8.70 mW), they draw less than half of what the four
converters draw.

Not verified
------------

* The power session reads no extracted parasitics of the routed wires, so we
  believe switching power counts pin loads only. The figures above are then
  low by the wire load, which we have not estimated.
* The lane SRAM's power at the workload's activity comes out at 1.2 uW,
  which looks too low. Its enables may not carry simulated activity.
* Activity from the RTL run is matched to the netlist by register name, and
  only the pins counted above take simulated activity. Renamed or merged
  registers fall back to propagated activity.
* The lane's VDD pin metal that the top reaches only through the lane (see
  static drop) is judged by the lane's runs, not by a joint solve.
* The workload runs at the bench's short-frame geometry (16 x 1 cells). The
  2160p geometry has not been simulated.
* Only the typical corner and static drop were analysed.
