Changwon-FAL integration
========================

``fal_top`` reaches the chip as one hard block with its pixel bus on the west
edge, luminance and flash records on the east edge, the APB slave and both
clocks on the north edge, and the test ports on the south edge. The chip
connects supply only at five TopMetal2 taps a rail on the north and south
edges. Inside, four copies of the lane partition ``fal_lane`` are placed as
blocks, so the lane's views are handed over too, for reference and for flat
timing.

From release 3.0, as in release 2.0, the top that ``make handoff`` gathers
is the top of ``build/fal_top``, with the violation status of release 1.1 in its
RTL. Its ports and their sides are those of releases 1.0 and 1.1; its
outline, the taps' positions and the pins' positions along each edge follow
the 2.0 outline. The figures below were read from the layout of commit
0a57c2d (release 1.0) where they do not say otherwise, and each names the
report that gave it; ``make handoff`` on the release commit writes the same
reports for release 2.0. The targets that refresh them are ``make handoff``
(``build/handoff``), ``make signoff`` (``build/signoff``), ``make
grid-analysis`` (``build/fal_*/grid``) and ``make flat-timing-final``.
What each port does is given in the interface specification (*Changwon-FAL
interface*), and the budgets and the grid are derived in the specification
(*Changwon-FAL specification*).

Release 3.0
-----------

Release 3.0 is the 148.5 MHz speed grade: ``clk`` at 6.73 ns, with release
2.1's function, ports, pins, pin order, outline, taps and scan ports. The
only change of function that software can see is INFO[15:8], which reads
REVISION 0x30. Both levels are synthesized, placed and routed again, so
every mask changes and the hand-off reissues every view of both levels.
Release 3.0 is commit 18cd61e; the views handed over are those that
``make handoff`` wrote in its clean rebuild (run 057), stamped with that
commit. It is released with its power goals open (lane 11.626 mW against
10.8, top with its lanes 61.278 mW against 59.3 at sign-off's workload),
so sign-off's verdict is OPEN and not PASS at both levels; the chip's power
budget should carry the measured figures. The chip changes its clock and
its budgets, and nothing else:

* ``clk`` runs at 6.73 ns in ``func``. ``pclk`` (20 ns), the APB budgets and
  the shift mode's 40 ns tester clock stay.
* ``in_*`` has 2.69 ns before the pin and ``out_*`` and ``rec_*`` need 3.41
  ns after it, the shares of the period that 3.4 and 4.3 ns were at 8.51 ns.
* ``rst_n``, ``presetn`` and the ``clk``/``pclk`` crossing are bounded to
  6.73 ns in both modes.
* Luminance still leaves exactly 6 cycles after its pixels and the record
  exactly 15 cycles after the frame's end, so the east neighbour's chroma
  delay stays as it is.

Every signal pin of both levels is placed from release 2.0's routed DEF,
and ``make pin-check`` compares the die, the pins and their order of each
level's routed DEF with it. The supply taps and the top's grid are release
2.0's but for one 2.2 um ground strap on TopMetal1 inside the top's logic
column, which the chip does not see. The ring's banks are clocked 1.26 to 1.30
ns ahead of their capture registers inside the block (specification,
Release 3.0), which the timing models contain.

Release 2.1
-----------

In release 2.1 the top that ``make handoff`` gathered was the ECO'd top of
``build/fal_top_eco`` (commit c6ffb0b builds it): release 2.0's routed top with 13 spare gates wired in
by metal. The lanes, the ports, the pins, the outline, the taps and every
cell's place are those of release 2.0. The chip sees two changes of
function, both in the interface specification:

* A measured frame that ends in error (a geometry fault, a frame cut short
  by ``in_sof`` or one ended by ABORT) clears the flash rule's stored sign
  and open bit. A flash no longer completes across a break in the stream,
  and the next transition after the break opens a new pair. The history,
  FLASH_COUNT, VIOLATION and VIOL_COUNT count as before.
* INFO[15:8] reads REVISION, 0x21 for release 2.1. It read 0 before, and so
  does a refused read. Software checks PSLVERR first and masks the fields:
  INFO[6:0] for SEGMENTS and INFO[15:8] for REVISION. A REVISION of 0 does
  not tell the earlier releases apart.

Only the top's own Metal1, Metal2 and Metal3 and the Via1 and Via2 between
them change, against release 2.0's GDS (``make eco-masks``,
``build/fal_top_eco/reports/masks.txt``). Every base layer, Via3 and every
layer above it, and the lanes' layouts stay as released, so a chip that has
release 2.0's base masks takes release 2.1 with five new metal and via
masks.

The hand-off reissues the top's GDS, DEF, netlist, SPEF and timing models
and its stand-alone constraints, which are written anew from the ECO'd
database. The top's LEF describes the same pins and obstructions as in
release 2.0. The lane's views are release 2.0's.

Views
-----

``make handoff`` gathers the views of each level into
``build/handoff/fal_top`` and ``build/handoff/fal_lane``, writes a manifest
with the commit and a sha256 checksum of every file (``manifest.txt``), and
then checks that every view is there and unchanged (``make handoff-check``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents and how it was made
   * - ``LEVEL.gds``
     - the routed layout merged with the kit's cell and SRAM layouts, and at
       the top with the lanes' own GDS
   * - ``LEVEL.def``, ``LEVEL.v``
     - the routed database as DEF, and its netlist without supply pins
   * - ``LEVEL.lef``
     - the abstract, written from the routed database in the slow-corner
       session with every occupied layer obstructed over the whole outline
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C (the SRAMs' fast view is at -55 C)
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics, written in the same sessions as the models
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as read after the clock tree, written
       as plain SDC that sources no other file
   * - ``pins.rpt``, ``insertion.rpt``, ``scan_order.txt``
     - pins by edge, clock insertion delay from the models, and the scan
       chains in shift order
   * - ``activity/``, ``grid/``
     - the workload's switching activity and the results of the grid
       analysis that used it

Each timing model and its SPEF come from a session of their own, one corner
a session, on the routed database with its wires extracted and its clocks
propagated (``make lane-final-views``, ``make top-final-views``). With
several corners loaded in one session the fast model would take the slow
clock-to-output and hide hold misses at the level above. The constraints are
read without the port drivers for the models, because a model would
otherwise count the driver into every arc. The top's model leaves out the
8.5 ns bounds of its clock crossings, which end inside the block, so it is
tighter than the block there.

The stand-alone SDC of each mode is written in a session of its own on the
routed database, where the project's constraints take their port budgets
from the mean clock arrival of the built tree. Each budget then counts from
the clock pin of the register nearest the mean, which the file names as
``-reference_pin`` (``u_measure.u_ring.corner[4]$_DFFE_PP_/CLK`` for ``clk``
and ``u_apb.prdata[11]$_DFF_PP0_/CLK`` for ``pclk`` at the top, in
``build/handoff/fal_top/fal_top_func.sdc`` and ``fal_top_shift.sdc``). The
pin is chosen at the slow corner. A second session reads the written file
in place of the project's and must find the same worst setup and hold slack.

Outline and pins
----------------

From ``build/handoff/fal_top/pins.rpt`` and
``build/handoff/fal_lane/pins.rpt`` (``make handoff``), the top of release
2.0 is 2,640.48 x 1,825.74 um and the lane 1,577.76 x 378.00 um (releases
1.0 and 1.1: 2,592.96 x 1,825.74 um and 1,512 x 400.68 um). The top's abstract
obstructs Metal1 to TopMetal2 over the whole outline, and the lane's Metal1
to TopMetal1, so nothing of the chip may be routed across the block.

.. list-table:: Pins of fal_top (positions along the edge from its first corner, in um)
   :header-rows: 1
   :widths: 10 10 16 64

   * - edge
     - layer
     - span
     - pins
   * - north
     - Metal4
     - 1,550.88, 1,557.60
     - ``clk`` and then ``rst_n``, above the 29.76 um channel between the
       lane stack and the ring column
   * - north
     - Metal2
     - 2,364.00 to 2,544.48
     - the APB port and ``pclk``, above the logic column
   * - west
     - Metal3
     - 134.40 to 1,708.56
     - ``in_data`` in four groups of 40 bits, each level with the lane that
       takes it (bits 0 to 39 at ``u_lane0`` in the north), and the five
       markers near the middle of the edge (870.2 to 924.0)
   * - east
     - Metal3
     - 130.20 to 1,581.72
     - ``out_luma`` in four groups of 24 bits level with their lanes,
       ``out_valid`` and its markers level with ``u_lane0``, and
       ``rec_valid`` with ``rec_data`` near the middle (763.6 to 918.1)
   * - south
     - Metal2
     - 31.20 to 2,508.96
     - ``scan_in`` and ``scan_out`` bits 0 to 15 under the lane stack,
       ``scan_in[16]`` at the east end of the lane stack, ``scan_out``
       bits 16 to 19 and ``test_mode`` under the ring column, and
       ``scan_en`` with ``scan_in`` bits 17 to 19 under the logic column

West and east edges are counted from the north corner and the others from
the west corner. Within each group the pin placer chose the order to suit
the logic, not the bit order, so the exact sequence is the one in
``pins.rpt``. The lane has its ``pix_*`` pins on the west edge (45, Metal3),
its ``lum_*``, ``cnt_*`` and ``cfg_*`` pins on the east edge (130, Metal3),
``clk`` and ``rst_n`` on the north edge and the test ports on the south edge
(Metal4), with scan chain k in the k-th quarter of that edge. Its supply pins
are TopMetal1 straps over its full height, 2.2 um wide every 75.6 um (20 for
VDD and 19 for VSS), and one more VSS strap in nine short pieces along the
east side of the SRAM (x = 1,480.08 to 1,482.28 um, y = 3.15 to 132.93 um).

Both abstracts carry antenna gate or diffusion areas on every signal pin
that reaches a cell. The unread inputs have none (``penable`` and
``pwdata[31:29]`` at the top, ``test_mode`` and four ``cfg_cell_w`` bits at
the lane), since they reach no gate.

Clocks
------

Each level has one tree per clock, and the shift mode uses the same trees
with a 40 ns tester clock, so every figure below holds in both modes
(sign-off reports them equal). The insertion delay is the models' minimum and
maximum clock tree path at 0 ns input slew (``insertion.rpt``, which also
gives them at 0.0966 ns, the models' index nearest to 0.1 ns). The mean
arrival and the port skew, which is the largest distance of a port
register's arrival from that mean, are the sign-off figures
``clock_arrival_*`` and the items ``port_skew/*`` of
``build/signoff/fal_top/report.json`` and
``build/signoff/fal_lane/report.json`` (``make signoff``). Sign-off times
them with the ``sg13g2_buf_4`` that drives each clock port in the
constraints, which the models leave out, so the mean lies above the models'
figures.

.. list-table:: Clock insertion delay and skew (ns)
   :header-rows: 1

   * - level and clock
     - corner
     - insertion, min to max
     - mean arrival at the registers
     - port skew
   * - ``fal_top`` ``clk``
     - slow
     - 1.352 to 1.950
     - 1.891
     - 0.083
   * -
     - typ
     - 0.861 to 1.256
     - 1.179
     - 0.047
   * -
     - fast
     - 0.574 to 0.839
     - 0.767
     - 0.028
   * - ``fal_top`` ``pclk``
     - slow
     - 0.233 to 0.238
     - 0.321
     - 0.006
   * -
     - typ
     - 0.152 to 0.157
     - 0.207
     - 0.008
   * -
     - fast
     - 0.105 to 0.111
     - 0.143
     - 0.010
   * - ``fal_lane`` ``clk``
     - slow
     - 0.758 to 0.978
     - 1.074
     - 0.107
   * -
     - typ
     - 0.483 to 0.626
     - 0.669
     - 0.066
   * -
     - fast
     - 0.325 to 0.423
     - 0.443
     - 0.053

Sign-off gives the clock skew as 0.273 ns at the top and 0.205 ns in the
lane, and the worst clock slew as 134 ps and 113 ps (figures
``clock_skew_ns`` and ``clock_slew_ps``). The top's tree reaches the lanes'
``clk`` pins early by about the lanes' own insertion (0.978 ns at the slow
corner), so that the lanes' registers line up with the top's.
``build/fal_top/reports/final.clock_groups.txt`` (``make top-final``) gives
the late arrival at the slow corner as 0.639 to 0.666 ns at the lane pins,
1.863 to 1.995 ns at the ring banks and 1.853 to 2.107 ns at the top's
``clk`` registers. The chip should balance its tree to the block's mean
arrival, since the port budgets below count from it.

``clk`` and ``pclk`` are asynchronous. The block synchronizes every crossing
itself, and the chip needs no relation between them.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, with
every input driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.
An input budget is the time that the chip may take before the pin, and an
output budget the time that it needs after it.

.. list-table:: Budgets of fal_top
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``in_*`` (west)
     - input 2.69 ns
     - 10 ns (25% of 40 ns)
   * - ``out_*``, ``rec_*`` (east)
     - output 3.41 ns
     - 10 ns
   * - APB on ``pclk`` (north)
     - 9 ns each way
     - 10 ns
   * - ``scan_in``, ``scan_out`` (south)
     - 25% of their clock's period
     - 10 ns
   * - ``rst_n``, ``presetn``
     - at most 6.73 ns to the synchronizers
     - at most 6.73 ns to every clear pin

The lane's budgets are shares of the top's, derived in the specification,
section Port budgets. A ``pix_*`` input gets the top's 2.69 ns plus what the
signal spends in the top's port column before the lane pin, 3.29 ns in all.
The ``lum_*`` and ``cnt_*`` outputs and the ``cfg_*`` and ``rst_n`` inputs
cross the ring column on about 1 mm of wire and get 4.25 ns each, so that
lane and wire add up to the period less the uncertainty. Each lane
output is driven across by a repeater beside its lane pin, and each net into
the lanes gets one repeater per lane at the logic column's west edge, level
with that lane's pin. Scan ports get 25% of the period, and every port 25%
of 40 ns in shift. The flat timing of the routed design checks that the
shares add up. On release 3.0's layout (run 053), at the slow corner with
maximum RC in the functional mode, it leaves a setup slack of 0.984 ns on
the paths from the west pins into the lanes, 1.339 ns from the lanes'
outputs to the top's registers and 0.952 ns from the top's configuration
registers into the lanes
(``build/fal_top/flat_final/reports/flat_timing.slow.func.txt``,
``make flat-timing-final``). At the fast corner with minimum RC the hold
slack on the same paths is 0.118, 0.174 and 0.455 ns
(``flat_timing.fast.func.txt``). Release 2.x's figures, at 8.51 ns, were
2.070, 2.487 and 2.210 ns of setup.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Each is asserted
asynchronously, released on the second rising edge of its own clock, and may
be applied alone, in either order or together. The minimum lengths are 80 ns
(four ``pclk`` periods) for ``rst_n`` and 40 ns (two) for ``presetn``, as
the interface specification gives in section Resets, where the reasons are.
An APB transfer whose ``psel`` is first sampled up to 65.5 ns after
``rst_n`` rises may still end with PSLVERR, and one sampled from 85.5 ns on
is served. The interface specification gives the exact edge count in section
Resets. The lengths assume that both clocks run during the reset, since each
side sees the other's reset through a synchronizer.

Test
----

The block is full scan, with clock gates that open while ``scan_en`` is 1.
``test_mode`` must be held at 1 for the whole of a scan test and at 0 in
mission mode. It bypasses both reset synchronizers, so that the tester
drives every clear pin from ``rst_n`` and ``presetn``. The chains shift on the 25 MHz
tester clock (40 ns) at both ``clk`` and ``pclk``, never invert, and do not
cross between the clocks. ``scan_out`` is undefined while ``scan_en`` is 0.

.. list-table:: Scan chains of fal_top
   :header-rows: 1

   * - bits
     - clock
     - flops each
     - contents
   * - 4j to 4j+3
     - ``clk``
     - 581, 582, 581, 582
     - chains 0 to 3 of lane j
   * - 16 to 18
     - ``clk``
     - 920
     - the top's own core registers
   * - 19
     - ``pclk``
     - 83
     - the APB slave

A load therefore takes 920 shift cycles, 36.8 us at 25 MHz. The lengths are from
``build/handoff/fal_top/scan_order.txt``, which lists every chain in shift
order with the lanes' chains as single entries, and
``build/handoff/fal_lane/scan_order.txt``, which lists the lane's own. The
stitch reports ``build/fal_top/reports/scan_chains.txt`` and
``build/fal_lane/reports/scan_chains.txt`` give the same lengths with each
chain's clock, and ``make gate-checks`` flushes a pattern through every chain
of the routed netlists.

The twelve SRAMs (one 256x32 in each lane and eight 512x64 in the top) have
their BIST ports tied off inside the block, so no BIST pin reaches the chip.
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` sit on
tie-low cells, and ``A_DLY`` and every bit of ``A_BM`` on tie-high cells
(in the netlists ``fal_lane.v`` and ``fal_top.v`` of ``build/handoff``).
The arrays can therefore be exercised only through the functional port.

Power
-----

VDD and VSS each enter at five TopMetal2 pins of 10 x 10 um on the die edge,
three on the north edge and two on the south edge, each VSS pin 40 um east of
its VDD pin. The chip's straps must land on exactly these pins. The table
gives their centres from ``build/handoff/fal_top/pins.rpt``, at a sixth, a
half and five sixths of the die's width on the north edge and at a third and
two thirds on the south edge, and the current of each tap path at 1.25 times
the workload's power. The currents and drops in this section are those of
the required run ``peak`` (``build/fal_top/grid/summary.rpt``), read from
``build/fal_top/grid/peak/open_engine/grid.rpt`` and
``build/fal_lane/grid/peak/open_engine/u_lane*/grid.rpt``
(``make grid-analysis``). They are solved at the open timing engine's power
of every instance, the higher of the two power readings, as the power and
power grid analysis gives in section Sign-off's figure.

.. list-table:: Supply taps at 1.25 times the workload's power
   :header-rows: 1

   * - tap
     - VDD x (um)
     - VDD (mA)
     - VSS x (um)
     - VSS (mA)
   * - north 1
     - 432.16
     - 9.21
     - 472.16
     - 9.97
   * - north 2
     - 1,296.48
     - 9.83
     - 1,336.48
     - 9.38
   * - north 3
     - 2,160.80
     - 12.19
     - 2,200.80
     - 12.46
   * - south 1
     - 864.32
     - 11.45
     - 904.32
     - 12.10
   * - south 2
     - 1,728.64
     - 15.31
     - 1,768.64
     - 14.08

Each rail carries 58.0 mA in all. The peak workload draws 8.58 mW in each
lane and 21.36 mW in the top's own cells and SRAMs at the typical corner,
55.68 mW in all (the same reports). The layout tool's own reading, solved
beside it as a cross-check, is 44.81 mW. The activity behind these
figures is in ``build/handoff/fal_top/activity`` and
``build/handoff/fal_lane/activity``, and the grid results, voltage maps
included, in the ``grid`` folders beside them.

The requirements hold the static drop to 24 mV (2%) a rail at 1.25 times the
workload's power. The block shares this between its levels, because their
drops add: at the workload's power the lane is held to 0.5% and the top to
1.1%, that is 7.5 mV and 16.5 mV at 1.25 times. The analysis holds each tap
at the ideal supply. The worst drops at 1.25 times are 2.48 mV (VDD) and
3.38 mV (VSS) in a lane, from its own TopMetal1 straps, and 12.70 mV (VDD)
and 9.98 mV (VSS) in the top, from the taps (``grid.rpt`` of each level),
15.18 mV and 13.36 mV over both levels (``summary.rpt``).
The chip adds its own drop from its supply to the taps on top of these, and
the block's 24 mV does not cover it. The chip may model the block by the tap
currents above, but its own grid will share the current among the taps
somewhat differently from ideal taps.

Left to the chip
----------------

* Metal density fill. The block's GDS has no metal fill, since its filler
  cells fill only the rows, and sign-off's DRC left density out (its note in
  ``build/signoff/fal_top/report.json``).
* The antenna rule on the chip's nets into the block's pins, judged with the
  antenna areas of ``fal_top.lef``.
* The supply straps onto the ten taps, and any decoupling. The block holds
  no decoupling cells.
* The clock trees to ``clk`` and ``pclk``, balanced to the arrivals above, and
  the test access to ``test_mode``, ``scan_en`` and the twenty chains.

Not checked
-----------

* The three SPEF files of a level come from one nominal extraction, because
  the kit's extraction rules are nominal only. Sign-off scales their
  capacitance by 1.12 and 0.88 for the slow and fast corners, but the handed
  files are the same at every corner.
* Resistance at the RC corners. Sign-off and the flat timing scale only the
  capacitance of the nominal extraction, so the wire resistance is nominal at
  every corner.
* The SRAMs' insides, which DRC and LVS treat as black boxes.
* The antenna areas of the abstracts against the GDS.
* Dynamic drop and any grid analysis at a corner other than typical.
* Scan capture, test patterns and fault coverage. Only the shift through
  every chain is simulated.
* The stand-alone SDC at the typical and fast corners. Its reference pins
  are chosen at the slow corner, and only the slow corner is timed again
  with it.
