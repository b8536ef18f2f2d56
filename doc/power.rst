Power and power grid analysis
=============================

The supply grid is judged at 1.25 times the power of the peak workload, which
is alternating black and full-white frames with per-pixel noise. This page
gives the method and the results of the first analysis, made on the placed
databases (``3_place``) of both levels at commit 3db9ac2, with the activity
of one workload run of the testbench (``tb/fal_tb.sv``, sha256 3152d4b43ef7,
``+test=workload``, seed 1) on the RTL. Until the routed databases exist,
the figures are estimates.

Method
------

Activity
~~~~~~~~

The workload run writes a VCD of the whole design. ``scripts/power_model.py
activity`` reads it once and writes, for each lane instance and for the top,
a flat activity file whose signal names are those of the level's netlist
(``u_classify.increase[0]``), so that the registers of the placed netlist
take their activity from the simulation. The timing engine propagates it
through the combinational cells, without glitches. The window runs from the
first frame start at the top's ports to the last flash record (57,615 cycles,
four frames). The bench plays frames of 1920 x 60 pixels with cells of
16 x 1, so the sums are updated every other cycle. At 2160p with 32 x 36
cells they are updated far less often.

Power is computed at the typical corner (1.2 V, 25 C), as sign-off does. The
placed databases have no clock tree yet, so clock power is only that of the
register clock pins.

Grid
~~~~

``scripts/grid_analysis.tcl`` runs in a layout session on the level's
database. It reads the activity, reports the power, and solves each rail
(VDD and VSS) with ``analyze_power_grid``, with the currents of every wire
piece and via (``-enable_em``). The sources are the net's pins on their
highest layer: along the lane's TopMetal1 strap pins, a point every 10 um,
and at the top, the ten TopMetal2 taps on the north and south edges. At the
top each lane draws the power of its own lane run (one run per lane, on that
lane's activity), spread by the solver over the lane's TopMetal1 pins. The
script also names each tap path: the stub from the tap, and where a tap
crosses the other rail's edge strap, its TopMetal1 bridge and the two TopVia2
arrays at its ends.

``scripts/grid_analysis.py check`` then judges the solution. The grid is a
linear network driven by currents of power over supply voltage, so drops and
currents are scaled by exactly 1.25. The drop limit is the level's share from
its locked limits file (lane 0.5%, top 1.1% at the workload's power), times
1.25: 7.5 mV and 16.5 mV, which add up to 24 mV. Each wire piece is matched
to the supply shape under it for its width, and each via to its cut count.
Current density is held to 70% of DCCURRENTDENSITY in the technology LEF.
Via limits are taken per via, as the design review settled from the process
specification. Where the solver joins the two layers of a via array between
its cuts, the current is put on a single cut. The check fails on a drop or a
density over its limit, on a tap path that carries no current, on a wire
piece that lies on no supply shape, and on any missing input.

Results
-------

Power at the workload's activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - pins with simulated activity
   * - each lane (``u_lane0`` to ``u_lane3``)
     - 6.73
     - 13,675 of 71,841
   * - top, own cells and SRAMs
     - 14.00
     - 12,338 of 66,106
   * - whole design
     - 40.92
     -

This is below the plan's estimate of 55 mW, partly because no clock tree is
built yet. At 1.25 times it is 51.2 mW, or 42.6 mA a rail.

Static drop at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - VDD (mV)
     - VSS (mV)
     - limit (mV)
     - worst place
   * - lane, worst of the four lanes
     - 2.69
     - 2.02
     - 7.5
     - converter registers at (931, 98) um
   * - top
     - 10.13
     - 7.59
     - 16.5
     - VDD: ring queue in the logic column; VSS: logic column
   * - sum
     - 12.8
     - 9.6
     - 24
     - lane and top added

Current density at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - worst, top
     - worst, lane
     - where (top)
   * - TopMetal2
     - 11.2 mA/um
     - 1.10 (9.8%)
     -
     - VDD south tap 2 stub
   * - TopVia2
     - 7 mA a via
     - 2.77 (39.6%)
     -
     - VSS south tap 2, array at the stub
   * - TopMetal1
     - 10.5 mA/um
     - 1.07 (10.2%)
     - 0.02 (0.2%)
     - VSS south tap 2 bridge
   * - TopVia1
     - 0.98 mA a via
     - 0.03 (3.1%)
     - 0.025 (2.5%)
     -
   * - Metal5
     - 1.4 mA/um
     - 0.135 (9.6%)
     - 0.000
     - bank strap at the south edge
   * - Via1 to Via4
     - 0.28 mA a via
     - 0.006 (2.0%)
     - 0.010 (3.5%)
     -
   * - Metal1
     - 0.7 mA/um
     - 0.030 (4.3%)
     - 0.001 (0.2%)
     -

Inside the lane abstracts, the solver joins 32 pieces of cut pins, and the
largest of these links carries 0.097 mA. They are the lane's own metal, which
the lane's run judges.

Tap paths at 1.25 times
~~~~~~~~~~~~~~~~~~~~~~~

Each rail carries 42.6 mA. The VSS taps are the inner rail, so each has a
bridge. The south taps carry the most, although the plan expected the north
taps over the lanes to. No tap carries more than 26% of its rail, within the
30% that each path is sized for.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD stub (mA)
     - VSS stub and bridge (mA)
     - VSS worst via (mA, of 7)
   * - north 1 (x 412 / 452 um)
     - 6.83
     - 7.34
     - 1.90
   * - north 2 (x 1,237 / 1,277 um)
     - 7.11
     - 7.06
     - 1.83
   * - north 3 (x 2,062 / 2,102 um)
     - 8.47
     - 8.28
     - 2.14
   * - south 1 (x 825 / 865 um)
     - 9.26
     - 9.24
     - 2.39
   * - south 2 (x 1,649 / 1,689 um)
     - 10.95
     - 10.70
     - 2.77

Both levels pass. With the bridge of VSS south tap 2 removed from the top's
database (``REMOVE_TAP_PATH``), the solver finds the tap cut off and the run
fails, as it must.

Switching of the datapaths
--------------------------

The requirements ask us to show with the dual-bit-type model that the
signed-change and sum datapaths draw the most under this workload. We follow
*Models for Power Consumption and Power Grid Noise Due to Datapath Transition
Activity* (Gao and Parhi), sections 2 and 3. For each datapath word and each
frame, ``scripts/power_model.py model`` takes the mean, standard deviation
and lag-1 correlation of the word's valid samples, places the breakpoints at
``BP0 = log2(sigma) + log2(sqrt(1 - rho^2) + abs(rho)/8)`` and
``BP1 = log2(abs(mean) + 3 sigma)`` (the original dual-bit-type forms that section 2.2 summarizes), and
gives the sign region the sign-bit probability of section 2.3 for a Gaussian
word. Section 3's spread of the word's toggle count uses a correlation that
rises linearly from 0 at BP0 to 1 at BP1. We count toggles in either
direction, so a random bit has 0.5, twice the paper's 0-to-1 probability.

Toggles per valid sample within frames (model and simulation), and per clock
cycle over the whole window (simulation):

.. list-table::
   :header-rows: 1

   * - datapath
     - words
     - model, word
     - simulated, word
     - simulated per cycle, word
     - top bit, model / simulated
   * - signed change D (13 bits)
     - 8
     - 5.11
     - 4.71
     - 4.71
     - 0.008 / 0
   * - code (10 bits)
     - 8
     - 3.36
     - 3.00
     - 3.00
     - 0.044 / 0
   * - luminance (12 bits)
     - 8
     - 3.07
     - 2.87
     - 2.87
     - 0.058 / 0
   * - integral I (21 bits)
     - 2
     - 5.77
     - 2.02
     - 1.01
     - 0 / 0
   * - window sum W (21 bits)
     - 2
     - 3.81
     - 0
     - 0.72
     - 0 / 0
   * - row prefix S (18 bits)
     - 2
     - 3.34
     - 1.00
     - 0.50
     - 0 / 0
   * - cell sum (11 bits)
     - 2
     - 0.20
     - 0
     - 0
     - 0 / 0
   * - lane count (9 bits)
     - 8
     - 0
     - 0
     - 0
     - 0 / 0

Within a frame D keeps one sign (mean magnitude 3,800, sigma 170), so its
bits 10 to 12 never toggle, and bit 9 toggles at 0.23. Its nine low bits
toggle as random bits, so D has the most toggles of any datapath word, 4.71
a cycle, against a model value of 5.11. The model puts 0.12 to 0.33 on bits 9
to 11, because the noise of this bench is bounded rather than Gaussian. The
sign bits flip only at the frame boundaries, where all three top bits toggled
at each of the 24 boundaries seen. The sums behave as counters, not as
Gaussian words. Every pixel changes, so each cell sum is constant within a
frame and every window sum equals the full window. The integrals and prefixes
then climb by a constant step, so their low bits stay still and the next
bits toggle as a counter's. The model overstates the integrals and prefixes
about three times, and gives the constant window sums 3.8 toggles.

Power share per unit, from the instance power at the workload's activity
(registers with the combinational cells that feed them):

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - share of its level
   * - luminance converters, each lane
     - 5.03
     - 74.7%
   * - cell counts and lane SRAM, each lane
     - 0.68
     - 10.2%
   * - signed change and classification, each lane
     - 0.13
     - 2.0%
   * - integral ring, top
     - 8.09
     - 57.8%
   * - ring SRAMs, top
     - 2.09
     - 14.9%
   * - cell sum, row prefix, integral and window sum, top
     - 1.29
     - 9.2%

So the claim does not hold for this workload. The signed change has the
most toggles of any datapath word, but little logic hangs on it, and its sign
bits switch only at frame boundaries. The sum datapaths switch less than the
lanes' words. The power goes to the four luminance converters (20.1 mW, half
of the design) and to the integral ring's registers (8.1 mW).

Not verified
------------

* The routed databases, and a clock tree's power, which the placed databases
  lack.
* The lane SRAM's power at the workload's activity comes out at about 1 uW,
  which looks too low. Its enables may not carry simulated activity.
* Activity from the RTL run is matched to the netlist by register name.
  Renamed or merged registers fall back to propagated activity.
* The workload runs at the bench's short-frame geometry (16 x 1 cells). The
  2160p geometry has not been simulated.
