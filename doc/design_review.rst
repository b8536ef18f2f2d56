Changwon-FAL design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. Each finding came
with a concrete failing case, and the plan was fixed before the
specification was written. Bench runs named below belong to the top-level
testbench, which checks its records against the reference model. Physical
checks that need the first floorplan or the routed grid are marked to be run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lane SRAM added into a word on each line and cleared it only on
       the last line of a cell row. Whatever a word held at power-up, after
       scan, after a core reset in mid-row, or after a short or stopped
       frame was added into the next frame's first cell row, so windows
       could exceed 2^21 and the first record was wrong.
     - serious
     - The first line of a cell row writes without reading, the last line
       sends the total east and writes nothing, and at CELL_H = 1 the line
       counts go east directly.
     - sram_state, resets, geometry, reload
   * - R2
     - At CELL_W = 16, a one-cycle gap in ``in_valid`` after a cell moved
       the next cell's read onto the cycle of the previous cell's write. The
       single-port lane SRAM then lost one access and with it a count. The
       ring's banks could collide in the same way.
     - serious
     - One-entry write buffer in the lane, with reads at least two cycles
       apart. In the ring, reads have priority and a write waits for its
       bank's next free cycle. Bank data are captured unconditionally and
       then held.
     - gaps16, gaps24
   * - R3
     - Software cleared ENABLE, rewrote a table entry and set ENABLE again
       within about 0.6 us while a frame was at line 1,000 (7.4 us a line).
       The rest of that frame used the new table, and a CELL_H change could
       land inside a cell row.
     - serious
     - ENABLE is sampled at the start of a frame and reported as ACTIVE.
       Config writes end with PSLVERR while ACTIVE is 1.
     - reload, pslverr
   * - R4
     - A completed flash left the stored transition in place, so pairs
       overlapped. A 2 Hz full-screen flicker at 60 frames a second gave
       four flashes in one second and a false violation, and 3 Hz gave
       five.
     - serious
     - A completed flash clears the stored transition (now the open bit,
       see S1).
     - flicker
   * - R5
     - The plan gave the top logic column about 160 um, but the cells
       assigned to it needed about 270 um, which would have started the top
       near 73%. With 50 um ring channels only 30 um of rows remained for
       about 190 flops and their hold buffers.
     - serious
     - Ring channels of 60 um, a logic column sized from its contents
       (about 220 um), utilization defined over each level's placement
       regions, and a core of about 2,790 x 1,865 um.
     - first floorplan of the top with the utilization script (to be run),
       CI floorplan check (to be run)
   * - R6
     - An APB access in the first cycle after ``presetn`` rose found the
       slave still held by its reset synchronizer. Depending on the phase,
       the transfer completed with PREADY high and no effect, or PREADY
       never rose.
     - minor
     - PREADY is low while the pclk side is in reset, and the idle slave
       starts a transfer on PSEL in the setup or the access phase.
     - reset_first_access
   * - R7
     - With DELTA_MIN at 0, an unchanged pixel passed both the increase and
       the decrease test. A still, dark picture then reported full-window
       areas of both signs and reached a violation in four frames.
     - minor
     - Strict comparisons.
     - still
   * - R8
     - The VDD and VSS edge straps, both on TopMetal2, blocked each other,
       because the inner rail's tap, 40 um from the other rail's, had to
       cross the outer strap on the same layer. Each north tap also carries
       25 to 30% of its rail's current rather than a fifth.
     - minor
     - 45 um north and south strips with a TopMetal1 bridge for each
       inner-rail tap. Each tap path is sized for 30% of its rail's current
       at 1.25 times.
     - grid analysis at 1.25 times (to be run)

The review also recomputed the count widths, ring slots and addresses, the
ring's five accesses per bank in 16 cycles, both latencies, the record
width, the throughput, the pin counts per edge, the Metal5 tracks over the
ring, the SRAM read margins, the port budgets and the IR drop, and found
them holding.

Second review
-------------

A later round on the revised plan, with the same rules, found these cases.
The fixes are now part of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The flash rule took the second frame of a fall that spans two frames
       as a new transition, so a legal 3 Hz flicker was flagged as a
       violation.
     - serious
     - A stored sign and an open bit. A transition of the stored sign is
       ignored, and every second change of sign completes a flash.
     - flicker
   * - S2
     - A frame that is both an increase and a decrease transition had no
       defined result. A 30 Hz half-screen swap gave 0 or 60 flashes a
       second instead of 30.
     - serious
     - Such a frame counts as the sign opposite to the stored one, or as an
       increase when none is stored. Equal areas give SIGN 0 and the
       increase position.
     - flicker
   * - S3
     - A reset of one clock domain cleared crossing data that the other
       domain was still using: ``presetn`` during a write, or a core reset
       during a read.
     - serious
     - Address, data, direction, read data and error sit in registers
       without reset, loaded only for a new transfer with the handshake
       idle. The handshake synchronizers have no reset. After its reset the
       core serves nothing until it has seen the request low.
     - resets
   * - S4
     - ACTIVE stayed 1 after the last frame, so software waiting for it
       deadlocked. A table write could also pass the ACTIVE check in the
       cycle in which a frame started.
     - serious
     - ACTIVE falls once the frame's record is sent. Config writes are
       refused while ENABLE or ACTIVE is 1. A write's acknowledge is delayed
       8 cycles so that the write reaches the lanes first.
     - reload, pslverr
   * - S5
     - The record was triggered by the last grid cell, so a long frame got a
       clean record before its error showed, and a short frame got none.
     - serious
     - The flash stage is triggered by the frame's end token after the
       geometry checks.
       A frame in error shifts a 0 into the history and leaves the stored
       transition as it was.
     - geometry

Review of the changed design
----------------------------

A third round, with the same rules, reviewed the design as built from the
revised plan. Four fixes changed the interface specification and the RTL,
and two corrected the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At CELL_W = 16 and CELL_H = 1, ``in_sof`` at beat 18 of a frame's
       first line cut the frame after cell (0,8). Its integral was still in
       bank 0's write buffer, or being written, when cell (0,0) of the new
       frame, two cycles behind it, reached the same bank. The bank's write
       check failed, and the specification's claim that a bank's next write
       comes at least 16 cycles later did not hold across a cut.
     - minor
     - Each frame start drops the ring writes of the ended frame that are
       still on their way. They are never read, because the new frame's
       first row takes every operand as 0 and its later rows read only its
       own rows.
     - bench run geometry
   * - C2
     - A frame was a transition when its area reached AREA_MIN. With
       AREA_MIN at 0 a still picture was a transition of both signs in
       every frame, completed a flash in every second frame and reported a
       violation within eight frames.
     - minor
     - A transition also needs a non-zero area.
     - bench run geometry
   * - C3
     - When the stream stopped inside a measured frame, ACTIVE stayed 1
       until the next ``in_sof``. Software that cleared ENABLE and waited
       for ACTIVE could not change the set-up.
     - minor
     - CTRL.ABORT ends the open measured frame at once as a frame in error.
       Its record comes 7 cycles after the write is applied, and ACTIVE
       falls after it.
     - bench run reload
   * - C4
     - The specification said that the APB reset needs no minimum length.
       When ``presetn`` drops a transfer, the core can still raise an
       acknowledge for the fallen request, which lasts until about 34 ns
       after ``presetn`` falls. A pclk side already out of reset took that
       acknowledge as the end of its next transfer.
     - minor
     - Both specifications give 40 ns, two pclk cycles, derived from the
       window of the stale acknowledge.
     - bench runs resets and sweep
   * - C5
     - The interface gave APB transfers one pclk cycle shorter than the
       slave takes.
     - minor
     - Read 6 to 7 and write 9 to 11 pclk cycles, the setup phase included.
     - bench run sweep
   * - C6
     - The flash history took a bit only for measured frames. With
       measurement off for ten seconds between two flashes, both fell
       within the newest FRAME_RATE bits and counted as flashes of the same
       second.
     - minor
     - Every frame that ends takes a bit. A frame that is not measured
       shifts a 0, sends no record and leaves the flash state and FRAME as
       they were.
     - bench run flash

Review of the changed floorplan
-------------------------------

A fourth round reviewed the floorplan for the 3:2 outline. The reviewer read
only the requirements and the specification's Floorplan and Power grid
sections, and worked each case with the kit's LEF and Liberty figures.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The Lane section still sized the lane from the plan's 350,000
       um\ :sup:`2` of cells. Those cells would fill the 104-row lane to
       65.6%, and a lane at 53% for them would break both die-area goals.
     - major
     - The Lane section now sizes the lane from the first synthesis,
       284,224 um\ :sup:`2` (53.2%).
     - record 009, floorplan check
   * - F2
     - The lane is 3.77:1, and the requirements' outline could be read as
       holding the lane to about 3:2 as well. Four 3:2 lanes do not stack in
       the ring column's height, and a 2 x 2 arrangement breaks the top's
       goals.
     - note
     - The plan's lanes are strips (1,700 x 425 um), and the specification's
       limits give the lane only a die-area goal. The Lane section now says
       that 3:2 holds for the block's outline.
     - 
   * - F3
     - The section did not say how the supply crosses the lane stack north
       to south, where only the lanes' own TopMetal1 straps run upright,
       nor how the 24 mV is shared between the levels.
     - major
     - The Power grid section states the TopMetal1 joins across the lane
       channels and strips, and its Limits subsection the shares (lane 0.5%,
       top 1.1%). The grid analysis runs both levels from the taps.
     - power analysis
   * - F4
     - The widths of the region table summed to 5.12 um less than the die.
     - minor
     - The table and the sum now give the 10.40 um halo east of the banks
       and the 29.76 um between lane and bank.
     - 
   * - F5
     - The bank channels' rows end 77 to 81% full, before clock and
       scan-enable buffers, and the address and control pins bunch at 0.51
       um over 33 um of the bank's edge.
     - minor
     - An eleventh row was tried: the placer filled the larger channels to
       the same level and the die fell to 1.42:1, so ten rows stay. The
       routed channels have no DRC.
     - record 009
   * - F6
     - The section's 100 nets a bank (200 a channel) did not match the 100
       to 164 that global routing put through the channels' ends.
     - minor
     - Write data and write address are shared by all banks, so a channel
       carries 157 nets and clock, scan and reset.
     - record 009
   * - F7
     - The top's utilization counts only the logic column and the bank
       channels, though repeaters stand in the lane to ring channel.
     - minor
     - The Top section states the basis, which is the specification's
       definition of starting utilization.
     - 
   * - F8
     - The SRAMs' supply vias may be the tightest point for current density:
       a lane SRAM at one access a cycle draws about 4.6 mA at 1.25 times
       its power through Metal4 to Metal5 via arrays.
     - minor
     - The grid analysis checks every via and segment against 70% of its
       LEF limit, with the SRAMs' access power counted.
     - power analysis
   * - F9
     - No power figure is stated beside the grid.
     - note
     - The power analysis gives the workload's power and its run.
     - power analysis
   * - F10
     - The lane's die-area goal leaves 2.6% of cell area for growth.
     - note
     - Recorded; the RTL is frozen.
     - 
   * - F11
     - A 50 um lane to ring channel broke the 30 um limit for plain
       channels between partitions.
     - minor
     - The channel is back to 29.76 um. The configuration nets fan out in
       the logic column and cross once for each lane, so no trunk runs in
       the channel.
     - record 009
   * - F12
     - The taps are derived from the die width, where the requirements have
       the top-level owner fix them.
     - note
     - The architecture places them at W/6, W/2, 5W/6 north and W/3, 2W/3
       south, and the integration notes give the coordinates.
     - 

The reviewer's checks of the heights, the areas, the SRAM pins and ties, the
tap positions, the tap paths' current density (at most 19% of the limit at
30% of a rail's current) and the pin counts per edge found no fault.

Review of the release 1.1 change
--------------------------------

A fifth round reviewed the violation status of release 1.1. The reviewer read
only the requirements, the interface specification and the specification's
Release 1.1 change section, and worked the cases cycle by cycle: a CLEAR
against a record in its own cycle and one either side, reads through the
APB crossing while the count moves, each reset alone and in mid-transfer,
saturation, and the change's meeting with CTRL, ABORT, error records and
the record port. Run ``violations`` is the release 1.1 bench run
(``+test=violations``), and the other runs are the release's, patched to
track the status.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1.1-R1
     - Frame A is cut by ``in_sof`` at beat t, and an ABORT applied at t+8
       ends frame B, which started at t. Records then come at t+15 and
       t+16, where the interface said that records come in consecutive
       cycles only from cuts in consecutive beats.
     - document
     - The interface (Registers, last paragraphs) names this case too, and
       says that two records never come in one cycle: ABORT meets the
       tokens of beat e-7, so A's end and B's abort reach T1 one cycle
       apart.
     - not driven by a bench run (listed in the README)
   * - V1.1-R2
     - A ``presetn`` in the 8-cycle wait of a CTRL write: could the old
       write's acknowledge end the next transfer?
     - document
     - The interface (Resets) gives the request's low time after a
       ``presetn`` (at least 80 ns, 6 clk cycles at the synchronizer), so
       the core drops the write in SETTLE.
     - run ``resets`` (``presetn`` of 40 to 300 ns inside a CTRL write)
   * - V1.1-R3
     - A clk edge 0.43 ns after P: with real delays the transfer is served
       one cycle later than the count says, so a read aimed at a record
       differs between RTL and silicon. The change section also said that
       the bench aims by an internal signal.
     - minor
     - The interface says that the count holds only with no clk edge in
       the setup and hold window of P. The bench keeps P at least 1 ns from
       every clk edge and aims from the ports alone; the change section
       says so.
     - run ``violations`` (checks at the ports that each aimed record came
       in the intended cycle)
   * - V1.1-R4
     - The count needs an idle handshake, but the ports don't show when it
       is idle after a transfer.
     - document
     - The interface gives 6 pclk cycles after ``pready``, from the
       synchronizer delays. The bench waits 14.
     - run ``violations``
   * - V1.1-R5
     - "A read takes 6 to 7 pclk cycles and a write 9 to 11" can't both
       hold: one fixed acknowledge timing allows two lengths at most.
     - document
     - The interface (APB transfers) counts from P with the handshake idle:
       a read takes exactly 6 pclk cycles, and a write 9 when the 12th clk
       edge after P comes before P + 100 ns and 10 otherwise. A transfer
       that finds the handshake busy waits 1 or 2 cycles, by the rule
       given there, so back-to-back reads take 7 or 8 and writes 10 to 12.
     - waves of runs ``registers`` (seeds 11 to 50), ``resets`` (9 to 12)
       and ``sweep`` (10 to 15) on the RTL, read at the ports: 18,304
       transfers, each of the length that the rule gives; an RTL phase
       sweep over all 851 clk phases of the 10 ps grid, 6,808 idle and
       back-to-back transfers, the same, and the only one with a 12-cycle
       write. Run ``registers`` also checks the first read after
       ``presetn`` (pready on the 8th edge in all 360 cases)
   * - V1.1-R6
     - Software reads VIOL_COUNT and then writes CLEAR; records counted in
       between are cleared unseen, against "no violating record is lost to
       a CLEAR".
     - minor
     - The interface now limits the claim to the CLEAR's own cycle and says
       that CLEAR is not a read-and-clear.
     - run ``violations`` (CLEAR with a record one cycle before, in the
       same cycle and one after)
   * - V1.1-R7
     - The patch rules would let a new flop take a gated clock leaf, the
       APB reset or lose a clock-gate enable.
     - minor
     - The patch takes clock, reset and scan enable only from nets of
       registers that share them in the new netlist, and the new netlist
       has no inferred clock gate. The specification says so.
     - sign-off of the ECO (equivalence, crossings, clocks)
   * - V1.1-R8
     - The record port's registers gain a load, where the change section
       said that the record path is not loaded.
     - document
     - The change section now says that each gains one load, and the
       port budget of ``rec_*`` is timed at the ECO's sign-off.
     - sign-off of the ECO (slack)
   * - V1.1-R9
     - "Within 3 clk and 6 pclk cycles after ``rst_n`` rises" can be read
       more than one way, so its boundary can't be tested.
     - document
     - The interface (Resets) gives the boundary in edges: an access whose
       P comes at or before the second pclk edge after the third clk edge
       after ``rst_n`` rises ends with PSLVERR, and one whose P comes later
       is served. In time the two overlap (last refused 37.0 to 65.5 ns,
       first served 57.0 to 85.5 ns), which is why the rule counts edges.
     - waves of the 40 runs ``registers`` on the RTL: 120 releases, with P
       at that second pclk edge refused 113 times and P at the next edge
       served 7 times; an RTL sweep of 2,400 releases with P at each of
       the first six pclk edges after the rise, every access refused up to
       that edge and served after it. Runs ``registers`` and ``violations`` check only
       that accesses after the old, longer window are served
   * - V1.1-R10
     - The change section did not name the ECO's own targets.
     - document
     - The section lists them, as goals of the ECO's configuration.
     - sign-off of the ECO (goals)

The reviewer's cases that work: a CLEAR against a record one cycle before
(0 after), in the same cycle (1 and 1) and one after (0, then 1); reads
with a record one cycle before the serving cycle (new value), in it and one
after (old value), with no torn value since the response register is loaded
once and held; the core reset clearing both and the APB reset keeping
both, also in mid-read and mid-CLEAR; the 255th and 256th violating records
and a CLEAR at 255 with and without a record; a CLEAR with ABORT; PSLVERR
for writes to 0x020 and for 0x021 to 0x023; error records counted by their
VIOLATION bit; and consecutive records counted one each.

Review of the release 2.0 power recovery and spare cells
--------------------------------------------------------

A sixth round reviewed release 2.0. The reviewer read only the
requirements, the interface specification and the specification's Power
recovery and Spare cells sections, and worked these cases through them: a
gated register group across a configuration write and an ABORT, each reset
alone in mid-frame, scan shift and capture through gated flops and the
spare flops, each kind of gate enable at the slow corner against the
clock-gating check, blanking between lines and frames, and a metal fix that
takes a spare flop. The sections were then corrected as below. The
reviewer's figures came from a draft whose sums were of the changed
registers alone; the figures in the fix column are those of record 019.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P2-R1
     - The draft's savings of the lane (0.20, 0.19 and 0.31 mW) leave it at
       7.80 mW, above its 7.64 mW goal.
     - serious
     - Those are the changed registers' own savings. The routed lane
       measures 7.13 mW at sign-off's workload, and the section now gives
       the levels' totals as the figures that the goals judge.
     - sign-off's power check and the goal ``power_mw`` of each level
   * - P2-R2
     - The lane SRAM shows 0.00 mW although the lane writes it about once a
       cell, some 0.8 mW by the kit's energy a write.
     - document
     - At sign-off's workload the cells are one line tall, so a cell's
       count goes east without a read or a write (Lane SRAM). The section
       says so and gives the 2160p figure, 0.77 mW a lane SRAM.
     - record 016 (peak_2160p), sign-off's per-instance report
   * - P2-R3
     - The removed segment flops shorten the lane's chains, so the draft's
       585 and 586 flops and "the chains are unchanged" are wrong.
     - minor
     - The lane's chains are 573, 574, 573 and 574 flops, and the section
       gives the count and its causes.
     - scan shift through every chain (make signoff)
   * - P2-R4
     - The capture registers behind the SRAMs could be gated on the
       registered read strobe, which is early, so the draft's reason (late
       SRAM data) does not hold.
     - minor
     - The reason is the proof. Gated on the strobe they would hold other
       values between reads, which release 1.1 loads, and could not be
       paired one to one. They stay ungated, and the section says why.
     - the RTL proof against release 1.1
   * - P2-R5
     - At 2160p60 with blanking the pixels fill about 53% of the cycles, so
       the ungated pixel path clocks idle for the rest; the 95.6% holds
       only for the testbench's workload.
     - minor
     - Not changed in release 2.0, for the reason of P2-R4. The section
       states the limit and names it as the next step.
     - none (open)
   * - P2-R6
     - "No test can kill a mutant that holds an enable on" is true only for
       the gates that open on a change; a held-open load-condition gate
       changes the function.
     - document
     - The section limits the claim to gates that open on a change and to
       the reset terms. The gating mutant runs then showed that 11 of the
       16 load-condition gates survive too, so the section now gives the
       four groups of survivors and the power of each (record 022).
     - ``make gating-mutants`` and ``make gating-mutants-power``
   * - P2-R7
     - A fix that takes a spare flop leaves RESET_B tied high, so the new
       bit survives a core reset and is unknown after power-up.
     - minor
     - The section asks a fix that needs the reset to move RESET_B to the
       reset net of the flop's neighbours, with recovery and removal timed.
     - the ECO's own sign-off, when one is made
   * - P2-R8
     - The top's ``pclk`` logic has no spare flop, and one moved to a
       ``pclk`` leaf would sit in a ``clk`` chain without a lockup latch.
     - minor
     - Not changed in release 2.0. From release 3.0 the top holds a spare
       flop on ``pclk``, ungated, in chain 19 with the other ``pclk``
       flops, so it needs no lockup latch.
     - scan shift through chain 19 (84 flops); ``make top-check-floorplan``
   * - P2-R9
     - The count rule and the spacing limit are not tied: below a threshold
       the top gets fewer groups and its spacing exceeds the limit.
     - minor
     - Release 2.0's top (8,313 cells) showed it: at 1.5% its 8 groups left
       logic 531 um away. The top now takes 2% (10 groups), and its limit
       is derived from that count (540 um, 489 um placed).
     - the floorplan check (spacing and share)
   * - P2-R10
     - The lane's spacing derivation did not follow its own cut rule.
     - document
     - The derivation follows the rule on the 2.0 lane: parts of about 143
       x 370 um give 257 um, held to 270 um.
     - the floorplan check (213 um placed)
   * - P2-R11
     - The bound on a fix's wire holds only where driver and load share
       their nearest group.
     - document
     - The section states the condition and what a fix does otherwise.
     - none (a future ECO's timing)
   * - P2-R12
     - A group holds eleven gates, not twelve.
     - document
     - Corrected.
     - the floorplan check (group contents)

The reviewer's cases that work: a settings change during a measured frame
(refused while ENABLE or ACTIVE, and the compare gate loads one cycle after
its input changes, as before); ABORT and its error record as frame-end
events; each reset alone, since registers with an asynchronous reset clear
without a clock and gated registers without one hold behind their load
conditions as before; scan shift through every gate, the spare gate
included, with the enable flop in a chain; the enables' depth at the slow
corner against the gate's setup; the groups that stay closed in blanking;
the group's area, tie fan-out, share and the top's channel spacing.

Review of the release 2.1 change
--------------------------------

A seventh round reviewed the release 2.1 change and the plan of its ECO.
The reviewer read only the requirements, the interface specification and
the specification's Release 2.1 change section, with the kit's Liberty and
technology LEF for figures, and worked these cases: an error record at each
step of the flash rule, an ABORT at a frame's last beat, an INFO read in the
cycle after each reset ends, a spare gate driving a long wire at the slow
corner, hold at the fast corner on a rerouted net, and scan shift with the
spares wired in. The documents and the ECO were then corrected as below.
The bench's new tests run appended to old runs (``+also``, see record 024).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1-R1
     - Frame geometry and two bullets of Flash rule still said that a frame
       in error leaves the flash state, against the new paragraph.
     - document
     - Both places now name release 2.1, and the bullets cover a
       transition after a frame in error.
     - the bench's flash_rule test against the 2.1 model
   * - R2.1-R2
     - The change can add a flash as well as remove one (I, D, E, D, I),
       which software that compares releases would misread.
     - document
     - Flash rule gives both sequences.
     - flash_rule and flicker_valid (letters at both revisions)
   * - R2.1-R3
     - The history is not cleared by an error, so flashes on both sides of
       a break still count, and an error record can carry VIOLATION.
     - document
     - Flash rule says so.
     - the violations run (error frames after the fourth flash)
   * - R2.1-R4
     - Nothing showed that every cause of an error (geometry fault, cut by
       ``in_sof``, a beat with both ``in_sof`` and ``in_eof``, ABORT)
       reaches the flash unit as an error end token.
     - serious
     - The rule is proved on the synthesized cones of the patched RTL,
       which hold every cause, and the whole netlist is proved equal to
       that RTL.
     - sign-off's equiv and rtl checks; flash_rule (all three kinds),
       geometry against the 2.1 model
   * - R2.1-R5
     - "Sent 7 cycles after the write is applied" did not fit the
       Latencies convention, under which it would put two records in one
       cycle.
     - document
     - The record is driven after edge e+7 and taken at e+8, as measured;
       the consecutive-records case is restated with its edges.
     - abort_cut (V1.1-R1, exact cycles)
   * - R2.1-R6
     - A refused INFO read returns 0, as every release before 2.1 reads,
       and a driver that compares the whole INFO word with SEGMENTS breaks.
     - document
     - The integration notes tell software to check PSLVERR and mask the
       fields.
     - the info test (reads right after each reset)
   * - R2.1-R7
     - The OR rule for the response bits holds only if the response
       register is gated, and only with the exact INFO decode.
     - serious
     - ``response_value`` loads under the serve clock gate, and the rule
       is proved on the cones of both netlists with the decode as
       synthesized.
     - the ECO's rule proofs (``eco_rules.json``); sign-off's equiv; the
       registers run (unaligned addresses of every register, INFO's
       included)
   * - R2.1-R8
     - A net for NOT ``write`` may not exist, and then no rule fits.
     - minor
     - The rules take either polarity of a net, with an inverter where
       needed. The condition found uses an existing net for a read
       (``_01241_``).
     - the ECO's rule search (record 024)
   * - R2.1-R9
     - Data-pin functions alone miss a change of the clock-gate enables,
       and nothing proved the ECO'd netlist as a whole.
     - serious
     - The changed registers come from a register-by-register comparison
       of both netlists, and the final netlist is proved equal to the
       patched RTL's netlist and to the RTL, clock gates as enables.
     - sign-off's equiv and rtl checks
   * - R2.1-R10
     - The 150 um inverter rule misses non-inverting last stages, shared
       condition nets and the slack that the new gates cost.
     - serious
     - Every register's chain now ends in an inverter, which takes the
       group's inv_2 when long. The slack of every path through a touched
       net is reported in all four scenes; the worst setup through the ECO
       is 2.27 ns at the slow corner.
     - ``reports/eco_nets.txt``; sign-off's slack check
   * - R2.1-R11
     - The slack to report was not named.
     - minor
     - Setup and hold in both modes at both corners, on extracted wires.
     - ``reports/eco_nets.txt``
   * - R2.1-R12
     - Rerouting a touched net whole on Metal1 to Metal3 changes its old
       wire on Metal4 and above.
     - serious
     - A net with wire above Metal3 is never taken as a rule's input. The
       top cell's GDS layers are compared with release 2.0's.
     - sign-off's frozen check (layers); ``make eco-masks`` and its
       failing case
   * - R2.1-R13
     - The plan named neither the antenna check nor metal fill.
     - minor
     - Sign-off's antenna check runs on the ECO'd top. The design carries
       no metal fill, which is left to the chip as in release 2.0.
     - sign-off's antenna check
   * - R2.1-R14
     - The spare budget and the spacing limit were not worked out.
     - minor
     - Record 024 lists the 13 spares by group; the spacing limit is
       540 um, and the groups left still hold it.
     - ``make eco-check-floorplan``
   * - R2.1-R15
     - Scan: the data pin, never the scan input, must move, and the chains
       must be traced again.
     - minor
     - The ECO moves pin D only. Scan shift runs through all 20 chains of
       the ECO'd top. The project has no test pattern generation, so
       patterns are not regenerated here.
     - scan shift (make eco-checks); sign-off's shift mode
   * - R2.1-R16
     - The model and the bench were not mentioned.
     - document
     - ``eco/model.patch`` and ``eco/tb.patch``, with a revision switch in
       the model. The patched files have since replaced ``tb/`` and
       ``model/``, which serve releases 2.0, 2.1 and 3.0 by ``+revision``.
     - the bench on both RTLs and revisions (records 024 and 027)
   * - R2.1-R17
     - The length of a refused write was not given.
     - document
     - APB transfers gives it for both sides.
     - the info test (INFO writes)
   * - R2.1-R18
     - The hand-off named only the GDS.
     - document
     - The integration notes list the views that change.
     - ``make handoff`` and its check

Review of the release 3.0 plan
------------------------------

An eighth round reviewed the plan of release 3.0, the 148.5 MHz speed grade.
The reviewer read the requirements, the plan with its release 3.0 section,
the draft limits, record 026 (release 2.0 timed at 6.73 ns),
the specification's pipeline, ring, clocking and grid sections, the
interface's latency, ABORT and change-over rules, and the RTL. Record 026's
stage sums support the re-balanced converter and T1 to T3 and the new lane
budgets. They support the ring's clock offset only in part: the need and
the hold cover are measured, the 1.1 ns offset is not. The five faults
below were fixed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The draft limits kept luminance at most 7 and the record at most 18
       cycles, and the bench accepts a luminance latency up to 7. A
       converter with a seventh cycle would pass sign-off while the east
       neighbour's chroma delay, built for 6, is one beat off.
     - serious
     - The top's limits hold luminance at exactly 6 and the record at
       exactly 15 cycles, as goals with a least and a most, also on the
       least and the most of the bench's runs.
     - sign-off's goals on the bench figures; the netlist figures on the
       routed netlists
   * - G2
     - The fallback two-cycle read took only phase B late, but phase A
       reads land on the same data pins and capture registers, so a
       multicycle path on those pins would hide phase A's 7.39 ns miss. With
       the queue head registered a cycle early the ring's cycle of margin is
       gone, and one ring cycle more starves T3 at a cell width of 16.
     - serious
     - The fallback, if it is ever needed, takes every read two cycles late
       with an idle cycle asserted on every read, a multicycle path of 2 and
       1 on the banks' data pins alone, and the scheduler five cells ahead
       with an eight-entry queue. Release 3.0 uses the clock offset instead
       (specification, Release 3.0).
     - sign-off's setup at the banks' capture registers; the bench's queue
       checks
   * - G3
     - Every bound is 6.73 ns in both modes, and in shift ``rst_n`` reaches
       the lanes' clock gate enables in 6.774 ns, so scan shift does not
       pass as it is.
     - serious
     - The test-mode reset path is buffered, and checked in shift at the
       slow corner.
     - sign-off's timing in shift; flat timing in shift
   * - G4
     - The placement check (within 0.34 ns) runs on ideal clocks, where the
       bank read needs 7.33 ns whatever the RTL, so it would fail or push the
       design into the fallback before the tree is tried.
     - serious
     - Placement models the planned offset with ``set_clock_latency`` on
       the banks' clock pins, removed once the tree is built.
     - the placement timing record of release 3.0
   * - G5
     - A lane power goal of 9.9 mW (energy per cycle plus 10%) leaves 0.89
       mW for the new registers, while about 190 added flops a lane cost 1.1
       to 1.5 mW at 148.5 MHz, so the goal would be missed by design.
     - serious
     - The goals are energy per cycle plus 20%: 10.8 mW for the lane and
       59.3 mW for the top with its lanes, with the added registers counted
       and their power reported.
     - sign-off's power goals in both levels' configurations
