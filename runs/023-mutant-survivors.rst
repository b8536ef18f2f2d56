023 Survivors of the sign-off's mutant runs
===========================================

The sign-off runs of run 029 (commit cd5ca7d) left eight mutants alive,
four at each level, all within the bars (lane 28 of 30 and 18 of 20 caught,
top 27 of 30 and 19 of 20). Seven are those of runs 027 and 028 (record
019). The eighth is new at the top: ``u_measure.done_silent`` with its
reset taken away. A reset taken away means
here that the register no longer sees the reset and loads its D input on
every clock edge, in reset too. The lane level mutates lane 0 only.

We applied each mutation by hand to a copy of the RTL, to the instance that
sign-off names, and ran the bench's twelve runs in the simulator, four-state
from X. The unchanged RTL passes all twelve, and so does every mutant. The
six register mutants also ran from a random two-state start of the mutated
module, and the unchanged RTL passes that way too. To find out why the bench
misses them we added three directed tests to a copy of the bench that is not
committed:

* ``reset_phase`` keeps the stream running through 480 core resets of 0.1 to
  160 ns. Each reset starts in a cycle where the register under study is 1,
  and the chip's ports and lane 0's ports are logged twice a cycle, to
  compare against the unchanged RTL.
* ``short_row`` sends frames that end inside the last cell row: at CELL_H 2
  one line short, and at CELL_H 3 two lines and one line short.
* ``table_race`` rewrites each table entry three times while unmeasured
  beats stream in every cycle, with codes in the segment being written. The
  luminance is logged and compared.

We proved the register mutants by placing the mutant's register beside the
original one, inside the real lane with the chip's reset synchronizer in
front, and proving that the two agree wherever the original is read (multiple
clocks, every pattern of the reset pin, glitches included). Each proof was
also run once without its guard. That run must fail, and it did, which shows
that the difference is reachable.

.. list-table::
   :header-rows: 1
   :widths: 20 11 33 22 14

   * - Mutation (sign-off's words)
     - Verdict
     - Reason
     - Evidence
     - Stimulus that kills it
   * - lane level: ``rtl/fal_lane.sv:110: eol_l1 is never reset``
     - equivalent at the chip's ports
     - ``eol_l1`` loads ``pix_valid && pix_eol`` in reset too. ``valid_l1``
       keeps its reset, so whenever ``valid_l1`` is 1 both registers were
       loaded at the same edge and agree. The geometry reads ``end_of_line``
       only under ``held``, which needs ``beat``. An in_eol beat at the last
       edge of a reset makes the lane drive ``lum_eol`` 1 with ``lum_valid``
       0 a few cycles later, and the top's ``out_eol <= lum_valid &&
       lum_eol`` drops it.
     - ``eol_l1/runs``: 12 of 12 pass, two-state 12 of 12.
       ``eol_l1/extra``: 144 lane samples differ (``lum_eol`` alone), 0 chip
       samples. ``formal/eol_l1``: pass, unguarded fails.
       ``formal/geometry_eol``: every register and output of the geometry
       proved equal when ``end_of_line`` is free while ``beat`` is 0.
     - none at the chip's ports. At the lane's ports, a beat with in_eol in
       the last cycle of reset, checked for ``lum_eol`` 0 while ``lum_valid``
       is 0.
   * - lane level: ``rtl/fal_lane_geometry.sv:122: u_geometry.frame_error is
       never reset``
     - equivalent at the ports
     - In reset ``beat`` (``valid_l1``) is 0, so D is ``error``, which is 0.
       The first edge in reset clears the register. Its only reader,
       ``error_delay``, is itself held in reset. The reset synchronizer keeps
       the lane in reset for at least two edges after the pin rises, so every
       reset has that edge.
     - ``frame_error/runs``: 12 of 12, two-state 12 of 12.
       ``frame_error/extra``: 0 lane and 0 chip samples differ.
       ``formal/frame_error``: pass. The unguarded run fails only between
       reset assertion and the first edge.
     - none behind the synchronizer. A lane alone would need a reset pulse
       with no clock edge in it.
   * - lane level: ``rtl/fal_lane_cells.sv:195: u_cells.send is never reset``
     - equivalent at the ports
     - D is ``done_l6 && !write_back_l6``, and ``done_l6`` is reset, so the
       first edge in reset clears ``send``. Its readers (``cnt_valid`` and
       the ``cnt_inc``, ``cnt_dec`` load) are held in reset at that edge.
     - ``send/runs``: 12 of 12, two-state 12 of 12. ``send/extra``: 0 and 0.
       ``formal/send``: pass, unguarded fails.
     - none behind the synchronizer
   * - lane level: ``rtl/fal_lane_cells.sv:236: u_cells.cnt_valid is never
       reset``
     - equivalent at the chip's ports
     - D is ``send``, which is reset, so ``cnt_valid`` falls at the first
       edge in reset. Until that edge the lane's ``cnt_valid`` keeps the 1
       it had when the reset came. The top's ``in_valid`` is cleared by the
       same core reset and samples ``cnt_valid`` only with the reset
       released.
     - ``cnt_valid/runs``: 12 of 12, two-state 12 of 12.
       ``cnt_valid/extra``: 215 lane samples differ, all while the lane
       reset is low. 0 chip samples differ. ``formal/cnt_valid``: pass when
       the reset is high, unguarded fails.
     - none at the chip's ports. At the lane's ports, a reset asserted in a
       cycle with ``cnt_valid`` 1 and ``cnt_valid`` checked before the next
       edge.
   * - top level: ``rtl/fal_clock_gate.sv:15:
       u_measure.u_ring.g_bank[0].u_bank.u_buffer_gate.clk inverted at pin
       CLK of u_lane1.u_table.g_entry[28].u_gate.u_cell``
     - bench gap
     - See the notes below the table. Entry 28 of lane 1 loads the right
       value at the falling edge half a cycle early, so the converters see
       it one rising edge early. Only a beat converted at that edge shows
       it. The bench keeps every beat at least 12 cycles away from a table
       write, and this is a check of the bench itself.
     - ``table_gate_28/runs``: 12 of 12. ``table_gate_28/extra``: table_race
       finds one beat per write of entry 28 that differs, in lane 1's
       pixels alone (out cycles 11238, 11306 and 11374). The unchanged RTL
       takes the new entry from the next beat on.
     - Beats streaming through a table write with ENABLE 0, codes in the
       rewritten segment, a new base, and the change-over cycle checked (2
       cycles after ``cfg_tab_we``)
   * - top level: ``rtl/fal_measure.sv:98: u_measure.done_silent is never
       reset``
     - equivalent at the ports
     - ``silent`` needs ``open``, which is reset, so zeros shift in during
       reset. A token survives only if the core reset spans exactly two
       edges, which is well below the 80 ns minimum. It then reaches the
       flash stage in the first cycle after release. There a silent token
       only shifts a 0 into the history, and the same reset has cleared the
       history.
     - ``done_silent/runs``: 12 of 12. ``done_silent/extra``: the register
       differs only while the core reset is low (332 samples), and 0 chip
       samples differ. Two-state start of the measurement block: 12 of 12.
     - none
   * - top level: ``rtl/fal_lane_cells.sv:223: u_lane0.u_cells.end_delay is
       never reset``
     - equivalent at the chip's ports
     - Zeros shift in during reset, and the five stages need five edges.
       The specified 80 ns gives at least eleven. A shorter reset leaves end
       tokens, and these leave as ``cnt_eof`` one to four cycles after
       release. The top then has ``open`` and ``measure`` at 0, so an end
       token does nothing. The first ``cnt_sof`` of a new frame comes eight
       or more edges after release.
     - ``end_delay/runs``: 12 of 12, two-state 12 of 12.
       ``end_delay/extra``: 40 lane samples differ (``cnt_eof`` alone), all
       after resets of 0.1 to 18 ns, and 0 chip samples differ.
       ``formal/end_delay``: passes with the pin reset at least 9 edges
       long. ``formal/end_delay_short``, without that limit, fails.
       ``formal/end_delay_cover`` shows that the limited case still
       reaches a ``cnt_eof``.
     - none at the chip's ports. At the lane's ports, a core reset of less
       than about three clock periods placed right after a frame end.
   * - top level: ``rtl/fal_lane_geometry.sv:73: u_lane3.u_geometry.row_end
       stuck at 1 in 'row_end && row_now == 6'(CELL_ROWS - 1)', in the logic of
       u_lane3.u_geometry.frame_done``
     - equivalent at the ports as drawn (lane 3). The same change in lane 0
       is a bench gap.
     - An in_eof on any line of the last cell row passes as a proper end.
       The top takes the frame tokens and errors from lane 0 only, so lane
       3's verdict never leaves the lane. Lane 3 does count the end beat,
       but that beat is on a middle line of the row, so its count goes to
       the lane SRAM. Lane 0 ends that frame in error, and the next frame's
       first line rewrites each word before it is read. No bench run has a
       frame that ends inside the last cell row at CELL_H 2 or more.
     - ``row_end_done.lane3/runs``: 12 of 12. ``row_end_done.lane3/extra``:
       short_row passes as well. In lane 0 (``row_end_done``), the bench's
       12 runs pass and short_row fails: the short frames come out without
       error and with areas, and the later records differ in FLASH.
     - for lane 0: a CELL_H 2 frame one line short (or CELL_H 3, one or two
       lines short). None for lane 3.

The conversion table gate
-------------------------

The kit's gate has a latch that is open while its CLK pin is low, and it
drives GCLK as CLK and the latched enable. When that pin gets the inverted
clock, the latch is open while ``clk`` is high and closes at the falling
edge, where GCLK (``~clk`` and the enable) rises. The entry register
therefore loads at the falling edge in the middle of the cycle in which
``selected`` is 1, half a cycle before the rising edge that would load it
through the proper gate. ``selected`` (``table_write`` and ``table_index``)
and ``entry`` (``table_entry``) all come from lane registers that are loaded
at the same rising edge, one cycle after ``cfg_tab_we``. They hold still for
the whole cycle, so the falling edge takes the same value as the rising edge
would. GCLK stays low through the high phase while the enable settles, so
the gate does not glitch. The enable path has half a cycle instead of a full
one.

The entry is right, but it arrives earlier. The converters' L2 compare and
L3 read, which sample at rising edges, see the new entry one edge sooner
than the two cycles after ``cfg_tab_we`` that the specification gives
(section Lane pipeline). A beat shows this only if it is in L1 or L2 at that
edge. The bench allows no beat within 12 cycles before a table write, and
the acknowledge comes 8 cycles after the write is applied, so no beat is
ever near the write. The interface allows beats during such a write: with
ENABLE and ACTIVE at 0 the write is taken, and unmeasured beats are still
converted and sent east. The interface specification does not say in which
cycle such a beat changes over, so a check needs that cycle from the
specification, or a model that knows it.

Not shown
---------

* The directed tests and the proofs ran from files outside the repository,
  which were not kept. This record is therefore an analysis that the
  repository cannot rebuild, and the bench gap and the lane 0 case stay
  listed in the README until the bench is opened again.
* The top's masking of the lane-port differences (``eol_l1``,
  ``cnt_valid`` and ``end_delay``) and the ``done_silent`` case rest on
  reading the RTL and on the reset_phase comparison, not on a proof. The
  top with its ring and SRAMs was too large to take into the shadow proofs.
* The first proof for ``eol_l1`` had a second geometry copy fed with the
  mutant's ``eol_l1``. PDR had not finished it after 25 minutes, and a
  geometry-only two-copy PDR run had not finished after 10 minutes. In
  their place the geometry's independence from ``end_of_line`` while
  ``beat`` is 0 was proved by an induction-based equivalence check of the
  geometry against a copy whose ``end_of_line`` is free while ``beat`` is
  0. It proves all 100 compared registers and outputs. The one signal it
  leaves open is that input itself, which differs by construction, and the
  check treats the asynchronous reset as synchronous.
* The proofs use a plain latch model in place of the kit's clock gate
  cell, and a stand-in for the lane SRAM whose read data is a fixed function
  of its inputs. The SRAM data reaches only the counts, none of the proved
  registers.
* Sign-off's own mutant runs were not repeated, and nothing here checks
  them. Our runs use the project's simulator from X, where sign-off starts
  its registers at all ones.
* reset_phase and table_race compare the mutants against the unchanged RTL,
  not against the model. short_row is judged by the bench's own checks and
  model. None of the three is part of the locked bench, and the bench is
  unchanged.
* For the lane 3 ``row_end`` mutant we found no stimulus that tells it
  apart at the chip's ports, and we argue that none exists. This is shown
  by the argument and by short_row, not proved.
