Changwon-FAL specification
==========================

Changwon-FAL measures flashes in a 2160p stream. For every pair of frames it
finds the quarter-screen window in which the largest area brightens together,
and the one in which the largest area darkens together, and applies the
three-flashes-a-second rule of ITU-R BT.1702 to these areas. It takes eight
pixel pairs (current and previous frame, 10-bit luma) in every cycle of a
117.5 MHz core clock, returns the current frame's linear luminance east after
a fixed delay, and sends one 64-bit record east for every measured frame.

What is seen at the ports and registers is given in the interface
specification (*Changwon-FAL interface*). Its tables are not repeated here,
and its sections are cited by name.

Structure
---------

The block has two levels. Four copies of the lane partition ``fal_lane``
(``u_lane0`` to ``u_lane3``) are hardened once and placed as blocks in
``fal_top``. A lane converts and classifies two of the eight pixel pairs and
counts the changed pixels per cell. The top sums the four lanes' counts,
keeps the integral image in a ring of eight SRAMs, finds the largest window
of each sign, applies the flash rule and holds the APB slave.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - estimate
     - contains
   * - ``fal_lane``
     - 16,000 cells
     - conversion table and four converters, classifier, cell counters, one
       256x32 SRAM (``fal_ram_256x32``)
   * - ``fal_top``
     - 12,000 cells of its own
     - cell sum, integral ring with eight 512x64 SRAMs (``fal_ram_512x64``),
       window sums, maximum tracker, flash rule, registers, APB slave

SRAMs, clock gates (``fal_clock_gate``), two-flop synchronizers
(``fal_sync``) and reset synchronizers (``fal_reset_sync``) are used only
through their wrappers. The SRAMs' BIST inputs are tied off and A_DLY is tied
to 1.

The size parameter is ``SEGMENTS`` in ``fal_pkg``, the number of table
entries in each lane (64 planned, 32 to 80 accepted). The first synthesis
in the project flow set it to 49, which brings the lane nearest 16,000 cells
(see Size and utilization). The lane keeps the chosen value
as its own default, because a hardened block takes no parameter override,
and the INFO register reports it.

Frame geometry
--------------

The cell grid is fixed at 120 columns by 60 rows. A window is 60 x 30 cells,
so it has 61 x 31 positions. A cell is CELL_W x CELL_H pixels, where CELL_W is
16, 24 or 32 (a whole number of 8-pixel beats) and CELL_H is 1 to 36. A line
is therefore 120 x CELL_W pixels, or 15 x CELL_W beats, and a frame has
60 x CELL_H lines.

.. list-table::
   :header-rows: 1

   * - CELL_W x CELL_H
     - frame
     - window
     - use
   * - 32 x 36
     - 3840 x 2160
     - 1920 x 1080
     - 2160p, the design case
   * - 16 x 18
     - 1920 x 1080
     - 960 x 540
     - 1080p
   * - 16 x 1
     - 1920 x 60
     - 960 x 30
     - short frames for tests

Pixel k of a beat (k = 0 leftmost) goes to lane k div 2, so each lane sees
all 120 cell columns, two pixels per beat. The count widths follow from the
largest cell. A lane sees at most 8 x 36 = 288 pixels of a cell, so its cell
counts are 9 bits wide. A cell holds at most 32 x 36 = 1,152 pixels (11
bits), and a window at most 60 x 30 x 1,152 = 2,073,600, which is below
2^21 = 2,097,152.

The integral image of a whole frame can reach 120 x 60 x 1,152 = 8,294,400
and does not fit in 21 bits. We keep it modulo 2^21 all the same. A window
sum is a sum and difference of four integrals, and because the true window
sum is below 2^21, the modulo result is exact.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - L1
     - registers the lane's two pixel pairs and the markers at the west edge
   * - L2
     - compares each of the four codes (two current, two previous) with the
       SEGMENTS breakpoints and registers the index of the largest matching
       entry. Checks the frame geometry
       and registers the beat's cell position.
   * - L3
     - reads breakpoint B, base and slope of that segment and registers the
       base, the slope and the offset d = x - B, clamped at 0
   * - L4
     - multiplies slope and offset, adds the base, clamps to 12 bits and
       registers the linear luminance. Registers the lane SRAM read of a
       cell's first beat.
   * - L5
     - registers the two current luminances at the east edge (``lum_*``)
       and classifies each pixel's signed change
   * - L6
     - adds the beat's counts into the cell's line counts over CELL_W/8
       beats
   * - L7
     - adds the line counts to the held SRAM word, or to 0 on the first
       line of a cell row, and holds the cell total, which is also the
       write buffer (see below)
   * - L8
     - registers the cell counts and frame tokens at the east edge
       (``cnt_*``)

The conversion and classification rules are in the interface specification,
sections Pixel conversion and Classification. Two points matter for the
implementation. The segment search picks the largest matching entry, so any
table contents, including the all-zero table after reset, give a defined
luminance. When no breakpoint is at or below the code, entry 0 is used and
the clamp at L3 makes the offset 0. The classification comparisons are
strict, so a pixel that did not change is never counted, even with DELTA_MIN
at 0. With a non-strict compare a still, dark picture would count every
pixel as both an increase and a decrease and report violations within four
frames.

The L2 compare is the widest logic in the lane. Each code is compared with
SEGMENTS breakpoints (196 comparators of 10 bits in a lane at 49 segments),
and a balanced tree picks the largest matching index. The index drives the
selects of three SEGMENTS:1 multiplexers (breakpoint, base and slope) from
one register. Release 1.1 registered it three times per converter, once for
each multiplexer; release 2.0 keeps one copy to save power (see Power
recovery), and the lane still meets its clock with 1.07 ns to spare.

The lane registers all ``cfg_*`` inputs at its east edge before use,
because the converters and the geometry check sit at the far end of the
strip. A table write therefore reaches its entry 2 cycles after
``cfg_tab_we``. Each table entry has its own clock gate, opened only by a
write to that entry, and the top drives the same ``cfg_tab_*`` into all four
lanes. The settings registers (all but ``table_entry``) share one clock
gate, which opens in a cycle where a setting input differs from its
register, so they load exactly as before but are clocked only on a
change.

Lane SRAM
~~~~~~~~~

The lane SRAM holds one 32-bit word per cell column (addresses 0 to 119), with
the increase count in bits 15:0 and the decrease count in bits 31:16. A cell
row of CELL_H lines is handled as follows.

* On the first line of a cell row, L7 writes the line counts without reading.
* On each middle line, L7 reads the word, adds the line counts and writes the
  sum back.
* On the last line, L7 reads the word, adds the line counts and sends the
  total east instead of writing it.
* At CELL_H = 1 the first line is also the last, and the line counts go east
  directly without any SRAM access.

Because the first line of a row overwrites its word, nothing left in the SRAM
by power-up, scan, a core reset, a short frame or a stopped frame can reach a
result. The SRAM therefore has no reset and needs no clearing.

A cell needs at most one read and one write per line. The read is registered
at L4 of the cell's first beat and reaches the macro at the next edge. The
macro gives its data 5.13 ns after that edge at the slow corner, and a
capture flop with nothing else on its input and no reset takes them one
cycle later. In the cycle after that a held copy is loaded from the capture
flop. The copy was planned on the assumption that the macro's data output
is undefined after a write, since a write can come between the read and the
cell's last beat. The kit's model and datasheet show instead that the output
holds over a write with the read enable low (record 022), so the copy
guards only against a later read, which has not been studied; the RTL
comment that repeats the assumption is listed for the next base layout. Take a cell of two
beats, the shortest, whose first beat enters L1 at edge s. The read leaves
L4 at s+3, the macro is clocked at s+4, the capture flop takes the data at
s+5 and the held copy at s+6. The last beat's L7 takes the held copy at s+7,
so the schedule fits with no cycle to spare.

The L7 register doubles as the one-entry write buffer. Its write goes to the
macro in the next cycle, or one cycle later if a read goes out in that
cycle, because reads have priority. Since a cell has at least two beats, two
reads are at least two cycles apart, so a write waits at most one cycle. L7
is also loaded at most once every two cycles, so the buffer is
free again before the next total arrives. A gap in ``in_valid`` can move a
read onto a write, but it only lengthens the spacing between two reads or
between two writes, so the argument holds for any gap pattern. At
CELL_W = 16 with no gaps, for example, reads fall on every second cycle, and
a write whose natural cycle is a read cycle goes out one cycle later, between
two reads.

Geometry check
~~~~~~~~~~~~~~

The geometry check at L2 follows the beats of an open frame through lines,
cells and cell rows, and puts the frame in error at the first beat that
breaks the grid (see the interface specification, section Frame geometry).
From that beat on, ``cnt_err`` is set and the lane sends no cell totals of
the frame. A line that is too long is caught at the beat in its last
position, which lacks ``in_eol``, and one that is too short at its early
``in_eol``. A frame with too many lines is caught at the ``in_sol`` of line
60 x CELL_H + 1, and one with too few at its ``in_eof``. A beat with both
``in_sof`` and ``in_eof`` starts no frame and only ends an open frame, in
error.

Top pipeline
------------

Edge t in the table is the edge at which T1 takes a cell, a frame's
``cnt_eof`` or ABORT.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - edge
     - work
   * - T1
     - t
     - registers the four lanes' ``cnt_*`` outputs, which arrive in the same
       cycle after about 900 um of wire, samples ENABLE and ABORT, and
       tracks the open frame (see Frame tracking)
   * - T2
     - t+1
     - adds the four lanes' counts of the cell and registers its position
       (r, c)
   * - T3
     - t+2
     - forms the row prefix S(r,c), the integral I(r,c) and the window sum
       W(r,c) mod 2^21 for both signs, and hands I(r,c) to the ring
   * - T4
     - t+3
     - compares W with the running maximum of its sign and, in the same
       cycle, updates the maximum and its position (c-59, r-29)
   * - T5
     - t+4
     - at a measured frame's end token, applies the flash rule, shifts the
       history, registers the record fields and clears the maxima. At a
       silent end token it only shifts a 0 into the history
   * - T6
     - t+5
     - counts the newest FRAME_RATE bits of the history in eight groups of
       15
   * - T7
     - t+6
     - adds the groups and registers the record (``rec_*``)

Cells reach the top in raster order, 120 per cell row, only on the last line
of each cell row. They come at most once every two cycles (CELL_W = 16 with no
gaps), and at CELL_H = 1 a new cell row can follow the last cell of the
previous one after two cycles.

S(r,c) is the sum of the cell counts of row r from column 0 to c, and
I(r,c) = I(r-1,c) + S(r,c). The window sum is

    W(r,c) = I(r,c) - I(r-30,c) - I(r,c-60) + I(r-30,c-60)

with I of row -1 or column -1 taken as 0. We form I and W in one stage. For
each cell from row 1 on, the ring hands T3 the integral I(r-1,c) and the
partial sum P = I(r-1,c) - I(r-30,c) - I(r,c-60) + I(r-30,c-60), so that
I(r,c) = I(r-1,c) + S(r,c) and W(r,c) = P + S(r,c). Each is one three-input
addition per sign. W is passed on only for r >= 29 and c >= 59.

T4 is a recursive loop, since each compare needs the maximum that the
previous compare produced, and cannot be pipelined. Within one sign a new
value replaces the maximum only when it is strictly larger, so a tie keeps
the earlier position in raster order. At 2160p the window at position X, Y
covers cell columns X to X+59 and cell rows Y to Y+29, which is why the
position of W(r,c) is (c-59, r-29).

Integral ring
~~~~~~~~~~~~~

The window sum needs integrals from 30 rows back, so the ring keeps 31 row
slots x 120 columns x 42 bits (two 21-bit integrals, increase and decrease)
in eight 512x64 banks. Row r uses slot r mod 31. Column c lives in bank
c mod 8 at address slot x 15 + c div 8, which runs from 0 to
30 x 15 + 14 = 464. I(r,c) is written into bank c mod 8 over the slot of row
r-31, which no later cell needs.

A read scheduler fetches the operands of each cell (r,c) with r >= 1 ahead
of the cell, in two phases in consecutive cycles. Each phase reads the
column bank, c mod 8, and the left bank, (c-60) mod 8 = (c+4) mod 8,
together. Row r-30 shares its slot with row r+1.

.. list-table::
   :header-rows: 1

   * - phase
     - column bank
     - left bank
   * - A
     - I(r-1,c) from slot (r-1) mod 31
     - I(r,c-60) from slot r mod 31
   * - B
     - I(r-30,c) from slot (r+1) mod 31
     - I(r-30,c-60) from slot (r+1) mod 31

Row 0 is not fetched, because its cells take I(r-1,c) as 0 and have no
window. The other operands are read only where a window needs them: the
left one for r >= 29 and c >= 60, the upper one for r >= 30 and c >= 59, and
the corner for r >= 30 and c >= 60. A skipped operand is loaded as 0. Each
integral that is read was therefore written earlier in the same frame, so
stale contents from an earlier frame, a reset or scan cannot reach a sum, and
the ring needs no reset either.

The scheduler issues at most one cell every two cycles, and cells that share
a bank pair are 4 columns apart, so a bank sees at most 2 read cycles in any
8. Over eight cells, which take at least 16 cycles, each bank sees five
accesses (two read cycles for each of the two cells on its pair, and one
write). I(r,c) enters the column bank's one-word write buffer at t+3 and is
written in the first cycle without a read. It waits at most 2 cycles. Within
a frame, the next write to that bank comes at least 16 cycles later, and so
does the first write of a frame that follows a complete one. No read can
meet the write it depends on, since I(r,c) is read again only 60 cells later
as I(r,c-60) or a whole row later as I(r-1,c).

A frame cut short by ``cnt_sof`` can end at any cell. At CELL_W = 16 and
CELL_H = 1, cell (0,8) of the old frame can reach T1 two cycles before cell
(0,0) of the new one, and both write bank 0. The old write would then still
wait in the buffer, or be taken by the macro, when the new one arrives. Each
``cnt_sof`` therefore drops the writes of the ended frame that are still on
their way, which are those of the cell at T2, of the integral leaving T3 and
of every full write buffer. A write already in a bank's port registers is
done in the next cycle, before any write of the new frame can arrive. The
dropped integrals are never needed, because every operand of the new
frame's row 0 is 0 and its later rows read only its own rows.

A phase read is taken by the bank's port registers at edge k and reaches the
macro at k+1. The macro gives its data 6.42 ns later at the slow corner,
which leaves little of the period (see Clocks and timing). A capture flop at
the macro's pin edge, with nothing on its input but the scan flop's own
multiplexer, therefore takes the macro output at k+2, in each cycle. A
holding register keeps the data of a read from k+3. It was planned on the
assumption that the macro's output is undefined after a write, which the
kit does not bear out (record 022). A registered crossbar loads the phase A
operands at k+4 and the phase B operands at k+5, and the cell's entry
(I(r-1,c) and P) enters a 4-entry queue at k+6.

The scheduler runs at most 4 cells ahead of the cells that T2 has taken. At
each ``cnt_sof`` it starts 120 cells ahead, as if row 0 had been fetched, so
fetching of row 1 begins when cell (0,116) is taken. Take cell n. Its phase A
is issued while T2 holds cell n-4, and its entry enters the queue 7 cycles
after cell n-4 reached T2. At the worst rate of one cell every two cycles,
cell n reaches T2 8 cycles after cell n-4 and T3 reads the entry in the next
cycle, which leaves one cycle of margin. Running only three cells ahead, the
entry would come one cycle late, which is why the queue has four entries. Each
``cnt_sof`` clears the scheduler, the read tracking and the queue and drops
the pending writes, so a frame cut short leaves nothing in flight for the
next one.

Flash rule and record
~~~~~~~~~~~~~~~~~~~~~

The rule and the record fields are specified in the interface specification,
sections Flash rule and Flash record. T5 keeps a stored sign (none, increase
or decrease) and an open bit, and a 120-bit history of flash bits. The parts
of the rule that are not obvious, and the failures they prevent, are these.

A transition counts only when its sign differs from the stored one. A
transition of the stored sign changes nothing, so a fall that takes two
frames is one transition, not two. Every second change of sign completes a
flash, and the flash clears the open bit, so the next flash needs two new
changes. A 3 Hz full-screen flicker at 60
frames a second has six changes of sign a second and gives three flashes in
any 60 frames, which is legal. At 4 Hz it gives four, a violation.

A frame that is a transition of both signs counts as the sign opposite to the
stored one, or as an increase when none is stored. Take a half-screen swap at
30 Hz and 60 frames a second. Every frame brightens one half and darkens the
other, so each frame is a transition of both signs. With this rule the frames
alternate increase, decrease, increase, and a flash completes every second
frame, 30 flashes a second. Ignoring such frames would give none, and
counting each as a flash would give 60.

When the two largest areas are equal, SIGN is 0 and the position is that of
the increase.

An area of 0 is never a transition, even with AREA_MIN at 0. A still picture
has both maxima at 0, and with AREA_MIN at 0 it would otherwise be a
transition of both signs in every frame. By the rule above its frames would
then alternate in sign and complete a flash every second frame, a violation
within eight frames of an unchanging picture.

T5 is triggered by the frame's end token, after the geometry checks, not by
the frame's last grid cell. A long frame would otherwise get a clean record
before its error shows, and a short frame would get no record at all. The
token reaches T5 one cycle after the frame's last window sum has reached the
maxima at T4. A frame in error, a frame ended by ABORT among them, shifts a
0 into the history, so the history stays one bit per frame and the
one-second window keeps its length, and it leaves the stored sign and the
open bit as they were, so a broken frame neither starts nor completes a
flash. From release 2.1 it clears them instead (see Release 2.1 change).
T6 counts the history after the shift, so FLASH_COUNT includes the
new bit.

A frame that is not measured shifts a 0 as well, by its silent end token.
Without it the history would skip the frames that pass while ENABLE is 0,
and two flashes ten seconds apart, with measurement off in between, would
count as flashes of the same second. The silent token leaves the stored
sign, the open bit and FRAME as they were and sends no record.

Frame tracking
~~~~~~~~~~~~~~

T1 keeps an open bit for every frame, measured or not, and a measured bit.
``cnt_sof`` sets the open bit and copies ENABLE into the measured bit.
``cnt_eof`` clears both, and ABORT clears both when the open frame is
measured. When a measured frame ends, its end token follows the last cell to
T5 and the record follows it. When a frame that is not measured ends, a
silent end token follows the same stages to T5, so that the history keeps
the order of the frames. Cells are summed only while the measured bit is
set, and the read scheduler runs only then.

A lane sends ``cnt_eof`` only for a frame that it has open, so T1's open bit
follows the lanes' frames, except after ABORT, when T1 has already closed
the frame. A ``cnt_eof`` with no frame open at T1 is therefore the end of an
aborted frame and is ignored, like the aborted frame's later cells. At most
one frame ends in a cycle, so a real and a silent end token never meet at
T5, and the record latency stays 15 cycles from ``in_eof``.

Latency and throughput
----------------------

Latency counts register stages from an input port to an output port (see the
interface specification, section Latencies, for the exact definition).

.. list-table::
   :header-rows: 1
   :widths: 40 40 10 10

   * - path
     - stages
     - cycles
     - limit
   * - ``in_*`` to ``out_*``
     - L1 to L5 and the top's east output register
     - 6
     - 7
   * - ``in_eof`` to ``rec_valid``
     - L1 to L8 and T1 to T7
     - 15
     - 18

The luminance path has one spare stage and the record path three. These are
kept for timing and are used only if a path cannot be closed otherwise. Any
stage added is fixed, does not depend on traffic, and is reported with its
reason.

The block can take a beat in each cycle and applies no backpressure.
2160p60 with blanking is 4400 x 2250 x 60 / 8 = 74.25 M beats a second, which
is 63% of the 117.5 MHz clock. The rest of the cycles arrive as gaps in
``in_valid``.

Configuration and the APB crossing
----------------------------------

The registers are in the interface specification, section Registers. All of
them live in the core clock domain, and the APB slave on ``pclk`` holds only
the response logic. A transfer crosses by a four-phase request and
acknowledge handshake through ``fal_sync``. The slave holds the address,
data and direction of the transfer in registers while its request is high.
The core copies them into ``clk`` registers when it sees the synchronized
request, so that the address decode reads core flops only. This is a
qualified crossing and costs one clk cycle. The core's half of the handshake
has these states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - work
   * - WAIT_LOW
     - the reset state, in which nothing is served until the request is
       seen low
   * - IDLE
     - waits for the request and copies the held transfer when it is seen
   * - DECODE
     - decodes the copy, applies a write or selects the read data, and
       registers the response and the error
   * - SETTLE
     - a write waits here before its acknowledge (see below)
   * - DONE
     - holds the acknowledge high until the request falls

A request that falls in DECODE or SETTLE is dropped without an acknowledge,
so a stale acknowledge cannot end a later transfer. In a zero-delay
simulation (clk at 8.51 ns, pclk at 20 ns) the acknowledge rose 4 clk edges
after the request for a read and 12 for a write, and ``pready`` rose 3 pclk
edges after the acknowledge. The resulting transfer lengths are given in the
interface specification, section APB transfers.

ENABLE is sampled when a frame's first beat reaches the measurement pipeline
(``cnt_sof`` at T1), and STATUS.ACTIVE is 1 while a measured frame is open or
its record has not been sent. Software changes the set-up by clearing ENABLE,
waiting for ACTIVE to read 0, writing the config registers and setting
ENABLE again. Several details of this sequence are there to close races.

* ACTIVE falls once the frame's record is sent, not when the next frame
  starts. If it waited for a next frame, software would wait forever after
  the stream stops.
* Config writes are refused with PSLVERR while ENABLE or ACTIVE is 1. With
  ACTIVE alone, a table write could pass the check in the same cycle as a
  new frame starts. While ENABLE is 0 no frame can start, so the check holds.
* The core raises the acknowledge of a write 8 cycles after it applies the
  write. Take a table write applied at edge e, which reaches its entries at
  e+2. A frame admitted by an ENABLE write applied at edge E has its first
  beat in L1 at E-7 at the earliest, so the table must be in place by then,
  which needs E >= e+9. The ENABLE write belongs to a later transfer and is
  applied after the acknowledge, at e+9 or later. It therefore cannot admit
  a frame whose first beats were converted or counted with the old table or
  geometry.

A stream that stops inside a measured frame leaves that frame open, and
ACTIVE stays 1 until the next ``in_sof``. CTRL.ABORT ends such a frame. CTRL
is not a config register, so the write is taken whatever ENABLE and ACTIVE
are, and it is acknowledged 8 cycles after it is applied like any write. A
write with ABORT set, applied at edge e, sets ENABLE from its bit 0 and
raises a one-cycle abort pulse, which T1 takes at e+1. If a measured frame is
open there, T1 closes it and sends an end token in error, as if ``cnt_eof``
had come with ``cnt_err``. The error record leaves T7 at e+7, and ACTIVE
falls at e+8. ABORT does nothing when no measured frame is open at T1, and a
record whose end token has already left T1 goes on unchanged.

When ABORT meets the lanes' tokens in the same T1 cycle, T1 takes
``cnt_eof`` first, then ABORT, then ``cnt_sof``. A frame that ends by its own
``cnt_eof`` in that cycle keeps its record and its own error flag, and ABORT
then finds no measured frame open. A frame that starts in that cycle is not
aborted. Each frame therefore ends once, in the order in which a lane ends a
cut frame before it starts the next. Counted at the ports, ABORT applied at
edge e meets the tokens of the beats taken at edge e-7.

The crossing registers have no reset. On the pclk side the address, data and
direction are loaded only when a transfer starts with the handshake idle.
On the core side the copy is loaded only under the synchronized request, and
the read data and the error only when the core serves a request. The
handshake synchronizers have no reset either. This keeps a reset of one
domain from destroying what the other domain is still using. With reset on
these registers, a ``presetn`` during a write would change the address or
data under the core, and a core reset during a read would clear the data
that the pclk side is about to return. A synchronizer reset on one side
would also show the other side's handshake signal as low while it is still
high. After its reset the core serves nothing until it has
seen the request low, so it does not execute a request that the pclk side has
already ended with PSLVERR.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - drives
   * - ``clk``
     - 6.73 ns (148.5 MHz), for which release 3.0 is timed, or 8.51 ns
       (117.5 MHz)
     - 40 ns
     - everything except the APB slave
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - the APB slave and its side of the handshake

The two clocks are asynchronous. Setup is checked at the slow corner (1.08 V,
125 C) and hold at both corners, with 250 ps of setup and 50 ps of hold
uncertainty and 5% on-chip variation. The crossing paths are not cut. Each
keeps a maximum delay of 6.73 ns in both modes, one func clk period, with
hold waived, because the held data must settle before the synchronized
request or acknowledge that qualifies it is used.

The SRAM read is the tightest path in the design, and it decides where the
capture flops are placed.

.. list-table::
   :header-rows: 1

   * - macro
     - clock to data, slow
     - with 5% derate
     - left of 8.51 ns after uncertainty
     - left after setup and wire
   * - 512x64 (ring)
     - 6.42 ns
     - 6.74 ns
     - 1.52 ns
     - about 1.2 ns
   * - 256x32 (lane)
     - 5.13 ns
     - 5.39 ns
     - 2.87 ns
     - about 2.5 ns

The clock-to-data figures are read from the macros' slow-corner Liberty at
the smallest load. The 1.2 ns of the ring is why its capture flops sit at the
pin edge with nothing else on their input. The lane's capture flop is built
the same way, although its margin is larger. At 6.73 ns the ring's read does
not fit in one period, and release 3.0 clocks the banks ahead of their
capture registers (section Release 3.0, Clock tree).

Resets
------

Each domain has its own reset synchronizer, which asserts at once and
releases on the second rising edge of its clock. A reset of one domain alone
leaves the other running. What each reset does alone, and its minimum length,
is given in the interface specification, section Resets. Two mechanisms carry
it. A ``core_ready`` flop, cleared by the core reset and set at the first
clk edge after its release, crosses to the pclk side through ``fal_sync``.
While the pclk side sees it low, APB transfers to core registers end with
PSLVERR. While ``presetn`` is low, ``pready`` is held low, so neither port
takes a transfer while the logic behind it is in reset.

The core reset's minimum length, 80 ns, comes from the handshake. If the
pclk side missed a core reset during a transfer, it would keep its request
high waiting for an acknowledge, while the reset core waits for the request
to fall, and both would wait forever. The pclk side sees the reset through a
two-flop synchronizer, which catches a level for certain once it lasts
longer than one pclk period plus the flop's setup and hold, about 21 ns.
``core_ready`` stays low for the pin's low time plus up to three clk edges.
We specify four pclk periods, a margin of about four, and the register
pipelines need nothing more, because they clear asynchronously.

The APB reset's minimum comes from a stale acknowledge. When ``presetn``
drops the request of a transfer in flight, the core's request synchronizer
can still show the old request for up to three clk edges, so the core may
raise an acknowledge for a request that has already fallen. That
acknowledge can last until about 34 ns after ``presetn`` falls. If the pclk
side were already out of reset and had started the next transfer, it would
take the stale acknowledge as the end of the new one (a read of GEOM then
returns INFO's value). A reset of at least about 14 ns, plus the two-edge
release, keeps the pclk side in reset until the stale acknowledge has
passed through its synchronizer. We specify 40 ns, two pclk periods, which
also spans a rising edge of ``pclk`` whatever its phase.

The registers without reset are the SRAM capture flops, the pure datapath
registers (pixel data, converter stages, line counts, cell totals, sums,
operands, queue entries and the record fields ahead of T7), and the crossing
registers and synchronizers described above. Each of them is loaded before
its value is used. Everything else is reset: the conversion table, the
configuration, all valid and control bits, and the lane's ``lum_*`` and
``cnt_*`` outputs.

The resets must be tested at these lengths, alone and together, from a
random start state, in each cycle of a transfer between the clocks, and with
an access in the first cycle after each release.

Test
----

The design is full scan. Flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after the first global
placement. A chain holds one clock domain. Each lane has four chains, and
the top adds three ``clk`` chains and one ``pclk`` chain of its own. The
top's ``scan_in`` and ``scan_out`` carry the sixteen lane chains and the
top's four, with the bit assignment given in the interface specification,
section Ports of fal_top. Chain lengths are to be measured after stitching.

A chain never ends on a synchronizer's first stage. That stage must drive
only the second stage over a short wire to keep its settling time, and a
chain end would hang the route to ``scan_out`` on it. The synchronizers are
``u_sync_reset_clk`` and ``u_sync_reset_pclk`` in the top,
``u_regs.u_sync_request``, ``u_apb.u_sync_acknowledge`` and
``u_apb.u_sync_core_ready``, and their first stages are the ``stage1``
flops. Until the chains are stitched, the RTL ties ``scan_out`` to 0.

Clock gates take their scan enable (SCE) from ``scan_en``, so all flops
shift. In ``test_mode`` the reset synchronizers are bypassed, so the tester
controls both resets directly. The synchronized reset is stage2 OR
(``test_mode`` AND pin). An OR is used rather than a multiplexer because
stage2 is already low whenever the pin is low, and the OR cannot glitch
while ``test_mode`` changes.

Assertions
----------

The RTL checks its schedules with these assertions, which are disabled while
the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - property
   * - ``fal_lane_cells``
     - The write buffer does not overflow, and two lane SRAM reads are at
       least two cycles apart.
   * - ``fal_ring_bank``
     - A write arrives only when the buffer is empty and the macro is not
       taking the previous write. A write waits at most 2 cycles. A read
       does not address a pending write.
   * - ``fal_ring_queue``
     - A cell finds its entry in the queue, and an entry goes into a full
       queue only when another leaves in the same cycle.
   * - ``fal_ring_fetch``
     - The scheduler is not behind (each cell is taken after its fetch was
       issued).
   * - ``fal_max``
     - A clear and an update do not come in the same cycle.
   * - ``fal_measure``
     - A measured frame is an open frame. A ``cnt_sof`` that finds a frame
       open comes with ``cnt_eof``.
   * - ``fal_flash``
     - A real and a silent end token do not come in the same cycle.

Floorplan
---------

All sizes below follow from the estimated cell counts. They are
recomputed from the first synthesis (see Size and utilization). Starting
utilization is the synthesized standard-cell area, scan flops included,
before clock tree and repair, divided by the level's placement regions. These
are the core less SRAMs, lane blocks, their halos, and the channels and edge
strips kept for buffers and the grid. The target is 53% at both levels. In
the top it sizes the logic column, because the rows of the ring channels
follow from the bank pitch rather than from their contents. The project's
utilization script measures it per region.

Lane
~~~~

A lane is a strip with pixels entering at the west edge and luminance and
counts leaving at the east edge.

* Cells: the synthesis of release 2.0 gives 15,687 cells taking 278,977
  um\ :sup:`2` with scan flops (the first synthesis, run 001, gave 16,013
  and 284,224 um\ :sup:`2`). At 53% they need 526,372 um\ :sup:`2` of
  rows.
* SRAM: 416.64 x 118.78 um on the south edge, with a 10 um halo on its other
  three sides, takes 436.64 x 128.78 = 56,230 um\ :sup:`2`.
* The sum, 582,602 um\ :sup:`2`, over 98 rows (370.44 um) gives a core of
  1,572.96 um and a die of 1,577.76 x 378.00 um (596,393 um\ :sup:`2`,
  within the goal of 620,000 um\ :sup:`2`). Why the lane has 98 rows and
  not the 104 that fit is explained under Ring column.

The plan's lane was a strip of 1,700 x 425 um for an estimated 350,000
um\ :sup:`2` of cells. A lane stays a strip about 3.8 times as long as it is
tall, because four of them stack in the ring column's height, and the
requirements' 3:2 holds for the block's outline (see Top).

The lane's height comes from the top, where four lanes, three channels and
two edge strips make up the height of the ring column (see Top). The table and
converters fill the west two thirds. The SRAM sits in the east third against
the south edge, next to the count stages, and is flipped (MX) so that its
pins face north into the logic. Signals use Metal1 to TopMetal1.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``pix_*``
     - 45
   * - east
     - ``lum_*`` (29), ``cnt_*`` (22), ``cfg_*`` (79)
     - 130
   * - north
     - ``clk``, ``rst_n``
     - 2
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10

The east edge is the busiest, at one pin per 2.9 um of its 378.00 um.

Top
~~~

The top is laid out in columns, following the data from west to east. The
ring column of eight SRAM banks runs the core's full height and sets the
die's height. The lanes are re-rowed to fit it, and the widths of the lanes
and of the top logic column follow from the 53% utilization.

::

   north: clk, rst_n above the lane/ring channel, APB above the logic
   +----+------------------+---+-------------------+--+-------+
   |port| edge strip       |   | bank0 R0 (pins v) |  |       |
   |    +------------------+   |   channel 0       |  |  top  |
   |    | u_lane0          |   | bank1 MX (pins ^) |  | logic |
   |    +------------------+   | bank2 / ch / bank3|  |       |
   |    | u_lane1 .. 3     |   | bank4 / ch / bank5|  |       |
   |    +------------------+   | bank6 / ch        |  |       |
   |    | edge strip       |   | bank7 MX          |  |       |
   +----+------------------+---+-------------------+--+-------+
   south: test ports

The sizes below are those of release 2.0 (run record 019; release 1.0 and
1.1 are in record 009).

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - region
     - size (um)
     - holds
   * - port column
     - 15.36 wide
     - buffers of the west ports
   * - lane stack
     - 1,577.76 x 1,591.38
     - four lanes of 378.00 um and three 26.46 um channels
   * - lane to ring channel
     - 29.76 wide
     - clock trunk, repeaters of the lanes' outputs, lane antenna diodes
   * - ring column
     - 784.48 x 1,794.06
     - eight banks in four pairs with their channels
   * - top logic column
     - 200.64 wide, 10.40 east of the banks
     - cell sum, integral, crossbar, window sums, maximum tracker, flash
       rule, registers, APB slave, east output registers
   * - north and south edge strips
     - 102.06 tall (52.92 at least)
     - TopMetal2 edge straps, tap bridges, pin buffers
   * - core
     - 2,618.40 x 1,795.50
     -
   * - die
     - 2,640.48 x 1,825.74
     - 4,820,824 um\ :sup:`2`, 1.45:1

The outline is held to about 3:2, between 1.4:1 and 1.6:1 width to height,
and to the die-area goal of the specification's limits (at most 4,900,000
um\ :sup:`2`). The project's floorplan check fails on any other aspect
ratio.

Ring column
~~~~~~~~~~~

A 512x64 bank is 784.48 x 191.34 um, and eight of them stand 1,530.72 um
tall. Everything else in the column's height is derived from what it holds.

* Bank channel, 61.92 um between the pins. The upper bank of a pair is R0
  with its pins down and the lower one MX with its pins up, so both face the
  channel. Each bank has 348 signal pins on Metal2 along its facing edge, at
  a pitch of 2.24 um, and a 10 um halo keeps the rows clear of them for the
  escapes to Metal3. Between the halos lie 10 rows (37.80 um, 29,653
  um\ :sup:`2`). They hold each bank's port, write-buffer and capture
  registers (216 scan flops, 13,700 um\ :sup:`2` for the pair), a tie cell
  for each of the 229 tied pins of each bank (3,300 um\ :sup:`2`), and the
  hold buffers at the data and address pins, 23,000 to 24,000 um\ :sup:`2`
  in all after repair, or 76 to 81% of the rows.
* The channel's tracks carry what leaves it for the logic column: the 42
  write-data and 9 write-address bits, which all banks share, and each
  bank's 42 read-data bits, 9 read-address bits and two requests, 157 nets,
  plus clock, scan and reset. The banks block Metal1 to
  Metal4, so a net can leave the channel over a bank only by climbing to
  TopMetal1, which carries the supply straps, and the channel's own Metal3
  and Metal5 carry nearly all of it. 61.92 um give 147 tracks on each, of
  which global routing used 45 to 76 on Metal3 and 55 to 88 on Metal5 at the
  channels' east ends. With 50.58 um channels (5 um halos) global routing
  overflowed by 8,676 tracks, and we keep the channel at 61.92 um.
* Over the banks, Metal5 carries the lanes' buses and the configuration
  across the column (about 250 nets over 3,640 tracks), and TopMetal1 the
  supply straps. Nothing else passes there.
* Pair gap, 5.22 um: one row rounded to the row grid. It holds no cells, and
  only the TopMetal2 straps pass over it.
* Edge strips, 52.92 um: the two TopMetal2 edge straps (15 um each, 5 um
  apart, 12 um inside the core) and the ground taps' TopMetal1 bridges under
  the outer strap reach 47 um into the core, and the rows beyond the bridges
  hold the north and south pins' buffers. Over the ring column the strips lie
  over the end banks, since TopMetal2 and TopMetal1 pass over them, so the
  strips cost the lanes height but not the die.
* Die margins: four rows (15.12 um) north and south, and 11.04 um east and
  west for the pins. A tap's 10 um pin sits on the die edge, and a ground
  tap's stub runs on past it to a via array onto the bridge, which ends 5 um
  short of the outer strap. Pin, array and spacing need 23 um from the edge
  to the outer strap, which is 12 um inside the core. With one row of
  margin the arrays lay under the pins, so the stubs carried no current, and
  the ground rail's drop at the top doubled (record 009).

The ring column is 4 x 191.34 x 2 + 4 x 61.92 + 3 x 5.22 = 1,794.06 um, the
core 1,795.50 um (475 rows) and the die 1,825.74 um tall. The lanes take
the core less the two strips and three 26.46 um lane channels, (1,795.50 -
105.84 - 79.38) / 4 = 402.57 um at most, which is 104 rows and their
margins, 400.68 um. Releases 1.0 and 1.1 used that height, for lanes of
1,512.00 um and a die of 2,592.96 um (1.42:1).

Release 2.0's top needs less logic column (clock gates took the place of
about 1,700 enable multiplexers), and with 104-row lanes the die came to
2,532.96 um, 1.39:1, below the 1.4:1 that we hold. The lanes therefore take
98 rows (378.00 um with margins), which at 53% makes them 1,577.76 um wide.
The lane stack is 1,591.38 um, and the edge strips grow to 102.06 um each,
so no lane channel exceeds its 26.46 um. A lane of 96 rows would give
1.46:1 but 4.85 mm\ :sup:`2`, near the 4.9 mm\ :sup:`2` goal, and 98 rows
keep that margin.

Widths, west to east: 11.04 + 15.36 + 1,577.76 + 29.76 + 784.48 + 10.40 +
200.64 + 11.04 = 2,640.48 um. The logic column is sized so that the top's
cells, 231,851 um\ :sup:`2` with scan flops, take 53% of it and the bank
channels together (437,455 um\ :sup:`2`). The port column, the lane to
ring channel and the strips are left out of that sum, as the specification's
definition of starting utilization has it, though repair and the crossing
repeaters later place cells there. The lane to ring channel stays within the
requirements' 30 um for plain channels between partitions.

The lanes' outputs cross the ring column on Metal5 over the banks, and each
gets a repeater (``sg13g2_buf_8``) beside its lane pin. Each net into the
lanes gets four repeaters at the logic column's west edge, one level with
each lane's pin, so that the net fans out in the logic column and crosses
the ring column once for each lane. The lane to ring channel then carries
no configuration trunk, which at 25 um overflowed there. The nets are kept
whole through the placer's timing repair, because a repeater over the ring
column can only stand in a bank channel, where it takes the channel's own
tracks. Each lane's 40 data pins on
the west edge lie along that lane. The five ``in_*`` markers enter at the
middle of the stack and fan out to all four lanes in the port column. On the
east edge, each lane's 24 luminance bits leave at the height of that lane.

The clock enters on the north edge above the lane to ring channel and runs
south in that channel. It feeds each lane's ``clk`` pin from there and
branches east through the four bank-pair channels to the capture registers
and on to the logic column.

Port budgets
------------

Every top port is modelled as driven by ``sg13g2_buf_4`` and loaded with
20 fF. The top's budgets are part of the specification's limits. The
figures are release 3.0's at 6.73 ns (release 2.x: 3.4 and 4.3 ns at
8.51 ns):

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``in_*`` (west)
     - input 2.69 ns
     - 25% of 40 ns
   * - ``out_*``, ``rec_*`` (east)
     - output 3.41 ns
     - 25% of 40 ns
   * - APB (north)
     - 9 ns each way
     - 25% of 40 ns
   * - ``scan_*`` (south)
     - 25% of the period
     - 25% of 40 ns

The lane's budgets are shares of these. A lane input's budget is the top's
input delay plus what the signal spends in the top before it reaches the lane
pin. A lane output's budget is what the signal needs in the top between the
lane pin and the capturing register. The delays below are from the slow
Liberty (``buf_8`` and ``dfrbp_1``) with Metal4 and Metal5 wire of 0.52
ohm/um and 0.2 fF/um, and include the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - lane ports
     - path in the top
     - estimate
     - budget
   * - ``pix_*`` input
     - 2.69 ns at the top pin, external driver 0.15 ns, port column buffer
       driving the marker trunk (about 1,350 um and four lane pins)
       0.32 ns, wire to the farthest lane 0.05 ns
     - 3.24 ns
     - 3.29 ns
   * - ``lum_*``, ``cnt_*`` output
     - repeater in the lane to ring channel driving about 1,050 um of Metal5
       0.26 ns, wire 0.06 ns, setup of T1 or the east output register at
       0.3 ns slew 0.25 ns
     - 0.6 ns
     - 4.25 ns
   * - ``cfg_*`` and ``rst_n`` input
     - register in the logic column 0.45 ns, buffer and crossing 0.32 ns,
       channel buffer and trunk to four lanes 0.37 ns
     - 1.2 ns
     - 4.25 ns
   * - all ports in shift
     - the top's 25% of 40 ns
     - 
     - 25% of 40 ns

The input budget follows the marker path, the slowest of the ``pix_*``
ports. It leaves a lane 6.73 - 0.25 - 3.29 = 3.19 ns to its L1 registers at
the west edge. The lane registers its outputs at its east edge, so inside
the lane those paths need about 0.8 ns. Its configuration inputs and its
reset go further: the reset tree of the lane's registers and the settings
compare ahead of the settings' clock gate need about 2.2 ns behind the east
pins (record 026). Every path across the east edge has 6.48 ns, the period
less the setup uncertainty, so the east budgets are 4.25 ns, three and a
half times the estimate, which covers a detour through a bank-pair channel
and the skew between lane and top registers, and leaves a lane 2.23 ns.
Release 2.x gave the top 5.0 ns at 8.51 ns, which at 6.73 ns would have
left the lane 1.48 ns. The lane's reset comes from the top's reset
synchronizer like a configuration bit and is timed the same way. The lane's constraints and sign-off
configuration hold these figures, and the top's flat timing checks that the
shares add up.

Power grid
----------

VDD and VSS each enter at five TopMetal2 taps where the chip's straps land:
three on the north edge at x = W/6, W/2 and 5W/6 and two on the south edge at
x = W/3 and 2W/3, where W is the die width. Each VSS tap lies 40 um east of
its VDD tap. With W = 2,640.48 um the taps are at:

.. list-table::
   :header-rows: 1

   * - edge
     - VDD x (um)
     - VSS x (um)
     - over
   * - north
     - 440.08
     - 480.08
     - lane stack
   * - north
     - 1,320.24
     - 1,360.24
     - lane stack
   * - north
     - 2,200.40
     - 2,240.40
     - ring column
   * - south
     - 880.16
     - 920.16
     - lane stack
   * - south
     - 1,760.32
     - 1,800.32
     - ring column

The taps are the sources of the top's IR analysis.

The lane's grid has Metal1 followpins, horizontal Metal5 straps and vertical
TopMetal1 straps that span its full height and are its supply pins. The SRAM
blocks Metal1 to Metal4, so Metal5 straps are laid across its Metal4 supply
pins (VDD!, VDDARRAY!, VSS!) and connected to them by via arrays.

The top's grid has horizontal TopMetal2 straps over the whole die. One strap
lies over each lane channel, so that current passes from one lane's TopMetal1
straps to the next lane's. Each lane strap is also joined on TopMetal1 to
the top's pieces in the lane channels and the edge strips, so that the
supply runs north to south through the whole stack on TopMetal1 as well. In the ring column and the logic column the top
draws its own Metal1, Metal5 and TopMetal1 grid. Current spreads east and
west in TopMetal2 and north and south in TopMetal1.

Along the north and south edges each rail has a wide TopMetal2 edge strap in
the 52.92 um strip. The outer strap lies between the inner rail's taps and the
inner strap, so each inner-rail tap reaches its strap through a TopMetal1
bridge under the outer strap (design review, finding R8). The lanes draw
about 80% of the current, and the taps over the lanes carry more than a
fifth of it. Each tap path (stub, bridge, edge strap and TopVia2 arrays) is
therefore sized for 30% of its rail's current at 1.25 times the workload's
power.

From release 3.0 a 2.2 um VSS strap on TopMetal1 runs over the west end of
the logic rows, with a via stack on each ground rail. The ring set's nearest
ground strap ends over the bank halo 8.7 um short of the rows, so without it
the west 85 um of every ground rail is fed from one end (record 021). The
strap lies on the logic rows alone, because over the halo it would meet the
bank channels' rails, which end where the rows begin, and their via stacks
would break the cut spacing. On release 2.0's layout at 1.25 times the peak
workload at 148.5 MHz it takes the top's VSS drop from 19.26 to 12.26 mV
(record 028). At 30% of a rail's 54 mA (16 mA a tap path) the tap stubs,
bridges and TopVia2 arrays of release 2.0 still hold, the busiest cut
carrying about 4.2 of its 7 mA.

Limits
~~~~~~

The requirements hold static IR drop to 24 mV (2% of 1.2 V) per rail at 1.25
times the peak workload's power. Static drop scales with power, and the drops
of the two levels add, so at the workload's power the lane is held to 0.5%
(6 mV) and the top to 1.1% (13.2 mV). Then (0.5 + 1.1) x 1.25 = 2.0%. The
lane is analysed with its TopMetal1 straps as sources, and the top from the
taps.

Current density is held at 1.25 times the workload's power to 70% of the DC
limits of the process specification, which the technology LEF repeats. Via
limits are per via.

.. list-table::
   :header-rows: 1

   * - layer
     - limit at 70%
   * - TopMetal2
     - 11.2 mA/um
   * - TopMetal1
     - 10.5 mA/um
   * - Metal2 to Metal5
     - 1.4 mA/um
   * - Metal1
     - 0.7 mA/um
   * - TopVia2
     - 7 mA a via
   * - TopVia1
     - 0.98 mA a via
   * - Via1 to Via4
     - 0.28 mA a via

A rough estimate of the peak power is 55 mW, about 46 mA a rail at 1.2 V, or
57 mA at 1.25 times. A tap path then carries 17.2 mA and needs at least
1.6 um of TopMetal2, 1.7 um of TopMetal1 in its bridge and three TopVia2 at
each end of the bridge. Inside a lane the current per followpin is tiny
(about 0.1 mA for a whole row), so the limits bind at the tap paths and at the
via arrays that feed the SRAMs and the strap crossings. A hand estimate of
the top's static drop, with TopMetal1 straps of 2.2 um every 75.6 um and
15 um edge straps, gives about 3 mV from north and south plus 1 mV along the
edge straps at 46 mA, well inside 13.2 mV. The grid analysis replaces these
figures (to be measured).

Power analysis
--------------

The peak workload is alternating black and full-white frames with per-pixel
noise, so every pixel changes in every frame. The testbench's power test
plays it on the routed netlists of both levels, at the short geometry of the
other runs and at 2160p, and writes the activity of every net. The power and
grid analyses use that activity with each level's extracted wires. Four
other workloads run the same way: a still picture with per-pixel noise,
uncorrelated random frames, a slow fade and a half-screen flash.

The requirements (section 5, Supply) ask us to show with a signal-statistics
switching model that the block draws the most in the signed-change and sum
datapaths. We use the dual-bit-type model of *Models for Power Consumption and Power Grid Noise Due
to Datapath Transition Activity* (Gao and Parhi), section 2, Average
Transition Activity. It predicts the transition probability of each bit of a
datapath word from the word's mean, standard deviation and lag-1 correlation.
Bits below the first breakpoint switch as random bits, bits above the second
switch together with the sign, and the sign bit's probability comes from
section 2.3 of that paper. Section 3 of the paper gives the variance of the
word-level activity, which we use to judge how far the current departs from
its mean, and section 4 notes that two's complement sign bits nearly double
the peak activity compared with sign and magnitude.

The analysis runs in these steps:

#. From an RTL run of each workload, take the mean, standard deviation and lag-1
   correlation of each datapath word per frame: the codes, the luminance,
   the signed change D (13-bit two's complement), the beat and line counts,
   the integrals and the window sums.
#. Compute each bit's transition probability with the model and compare it
   with the toggles that the simulation records for the same registers.
#. Weight the activity by each group's switched capacitance from the power
   analysis, and rank the groups.

The activity model must treat the frame boundary apart from the rest of the
frame. Within one frame of this workload D keeps one sign, and its upper bits
flip only when the next frame reverses it, while noise keeps its low bits
busy. The window sums and integrals switch in bursts on the last line of each
cell row. Whether these datapaths draw the most is therefore a result of the
comparison above, and is to be measured. We test the claim in two
readings: as these datapaths' share of the block's power under the peak
workload, and as the peak workload being the one that makes them draw the
most, against the other four. The grid analysis uses the larger of the peak
workload's two powers, scaled by 1.25, and any workload that draws more is
analysed as a margin. The power analysis gives the results.

Power recovery
--------------

Release 2.0 keeps the function, ports, pins, clocks, modes and targets of
release 1.1 and draws at least 10% less at sign-off's workload (the
testbench's workload run): at most 7.64 mW for a lane and 49.99 mW for the
top with its lanes, against 8.50 and 55.55 mW. Both are goals of the
sign-off configurations.

Where the power of release 1.1 went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's own per-instance report of release 1.1 shows that the
registers draw most of it, and that almost all of a register's power is
its clock pin. A flop that holds its value takes about 4.7 uW at 117.5 MHz,
and one whose data changes every cycle about 6 uW. The run record of the
breakdown gives the figures by unit and group, at sign-off's workload and at
the peak workload, in both power engines, with the load rate of every
register group.

.. list-table:: Release 1.1 at sign-off's workload (sign-off's report)
   :header-rows: 1

   * - group
     - lane (mW)
     - top, own (mW)
   * - registers
     - 3.88 (2,326 flops, 1,666 of them behind the table's gates)
     - 13.44 (2,852 flops)
   * - clock tree and gates
     - 1.29
     - 4.12
   * - combinational cells and buffers
     - 3.33
     - 2.08
   * - SRAMs
     - 0.00 (see below)
     - 1.92
   * - total
     - 8.50
     - 21.56 (55.55 with four lanes)

Most of the top's registers hold their value for many cycles. The ring
banks' write buffers and holding registers, the operand queue, the ring's
operand registers, the flash unit's history and record words, the maximum
tracking and the register block's settings together are about 1,800 flops
and 8.5 mW, and each group loads only at its own event: a write to its
bank, a read result, a queue push, a frame end or a configuration write. In
the lane, the settings registers load the same value every cycle, the cell
counter's stored, total and output words load once a cell or less, and
each converter holds its segment index three times (one copy for each read
multiplexer). The converters, the pixel registers and the luminance
register move with the pixels, which fill 95.6% of the workload's cycles,
so they were left as they are. The lane SRAM draws nothing at this workload
because its cells are one line tall, so a cell's count goes east without a
read or a write (see Lane SRAM). At 2160p, with cells 36 lines tall, the
four lane SRAMs draw 0.77 mW each (record 016).

Changes
~~~~~~~

Each change was judged on the routed database by sign-off's power check at
sign-off's workload (the flow takes two minutes a level), and kept only
where it saved. The savings below are the changed registers' own, from the
per-instance reports. The layout around them moved too, so the levels'
totals (7.13 mW for a lane and 40.73 mW for the top with its lanes, record
019) are the figures that the goals judge.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - change
     - saving
     - cost
   * - Clock gates on the top's holding register groups (31 gates, about
       1,800 flops)
     - top 21.56 to 12.08 mW
     - one gate a group; the enables are the existing load conditions,
       with a 64-bit compare with zero for the record port word. Setup at
       the top is +0.81 ns at sign-off against +0.61 ns in release 1.1.
   * - Clock gates on the lane's settings (41 flops), which open only in a
       cycle where a setting input differs from the stored value
     - 0.20 mW a lane
     - a 41-bit compare, static while the settings hold
   * - Clock gates on the lane cell counter's stored, total and output words
       (61 flops)
     - 0.19 mW a lane
     - three gates
   * - One segment register a converter in place of three copies (48 flops
       fewer in a lane)
     - 0.31 mW a lane
     - the index drives three read multiplexers; the lane's setup margin
       is +1.07 ns at sign-off against +0.93 ns in release 1.1

The gate is the kit's integrated clock gate with a scan enable, through the
wrapper ``fal_clock_gate``, and its SCE pin takes ``scan_en``, so every gated
flop shifts in scan mode and stays in its chain. Where the gated
registers have an asynchronous reset, the gate also opens while that reset
is asserted, because the RTL models reset on the falling edge of the reset
and a reset that is low from power-up gives none.

Every gate stands for a load condition that release 1.1 already had, or
for a change of the register's input, so each register loads exactly the
values it loaded before and the proof below can pair them one to one.
Registers without a reset were gated only on an existing load condition,
never on a compare with their own value. An unknown value at power-up would
make such a compare unknown, and in a four-state simulation the gate would
then hold the register unknown for good. For this reason the lane's
``table_entry`` and the top's ``in_increase`` and ``in_decrease`` stay
ungated. The capture registers behind the SRAMs (``capture_data`` in the
ring banks and ``captured`` in the lane), the pixel registers, the
converters and the luminance registers load in every cycle in release 1.1,
also in cycles whose value nothing uses. Gating them on the read strobe or
on the beat's valid would change what they hold in those cycles, so the
proof could no longer pair them, and release 2.0 leaves them. At sign-off's
workload the pixels fill 95.6% of the cycles, so little is lost there, but a
2160p60 stream with blanking fills about 53% of them, and the pixel path
then clocks idle for the rest. That is the next step for power if the
function may be proved from reset rather than register by register.

Function and test
~~~~~~~~~~~~~~~~~

The RTL of release 2.0 is proved equal to that of release 1.1 by the
equivalence checker in ``make signoff``, with each clock gate standing for
an enable: the top register by register, and the lane from reset, since the
segment copies removed from its converters have no partner. Those registers
are named in the proof's setup, with their reason. The locked testbench
passes on the RTL and the netlists, with mutants and coverage.

A gate held open changes which cycles its registers load in, and the
testbench sees that only where a load in another cycle changes a value that
is read later. Of the 17 gates that release 2.0 adds, 12 survive being held
open, and every reset term survives being taken away (record 022). The
reasons fall into four groups:

* The gate opens on a change (the lane's settings), or its load condition is
  also written inside the registers' process (the flash history and port,
  the maximum trackers, the register block's settings, the lane's count
  output). Holding the gate open then changes power alone.
* The registers are read only in the cycle after their proper load (the
  second ring operands, the flash record and count fields), so a value
  loaded in another cycle is never used.
* The source holds still between loads. The APB slave holds its transfer
  until the core has seen the request drop, and the SRAM macros change
  their data output only when they are clocked for a read or a
  write-through, which the design does not issue (the kit's behavioral
  model, its clocked process, and the macros' datasheet, sections Operation
  Tables and Timing Diagrams). The capture registers behind the lane's SRAM
  and the ring banks' SRAMs therefore hold each read's word until the next
  read, and the lane's stored word and the ring banks' holding registers
  reload that same word when held open. Holding these gates open changes
  power alone. Release 2.0's text had called these two gaps of the
  testbench's memory model; that was corrected in release 2.1.
* A reset term only matters for a reset that is low from power-up without a
  falling edge, which the testbench cannot apply.

Held open, the twelve survivors would cost between 0.06 mW a lane (the
count output) and 2.02 mW at the top (the ring banks' holding registers),
6.01 mW in all at the top and 0.44 mW a lane, at sign-off's workload. The
survivors of sign-off's own mutant run are explained in record 023.

Size and utilization
--------------------

The first synthesis in the project flow (run 001) fixed SEGMENTS at 49, the
value that brings the lane nearest 16,000 cells. The lane grows by about 250
cells a segment, so 48 gives 15,706 and 50 gives 16,473. Utilization is
measured by the project's utilization script over each level's placement
regions, with flops counted at their scan size (run 003).

Release 2.0's power recovery took cells out of both levels without a change
of function. The top's clock gates replaced about 1,700 enable multiplexers,
and the lane lost two of the three segment registers in each converter. We
keep SEGMENTS at 49, since another value would change the function against
release 1.1, and add no logic to reach the estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - releases 1.0 and 1.1
     - release 2.0
   * - lane cells
     - 16,000
     - 16,014 (14,870 without buffers and ties)
     - 15,687 (14,705)
   * - top cells, own
     - 12,000
     - 11,464 (10,742 without buffers and ties)
     - 8,313 (8,002)
   * - total cells (four lanes and top)
     - 76,000
     - 75,520
     - 71,061
   * - SEGMENTS
     - 64
     - 49
     - 49
   * - lane starting utilization
     - 53%
     - 53.2%
     - 53.0%
   * - top starting utilization (logic column and ring channels)
     - 53%
     - 53.0%
     - 52.9%

The spare cells of release 2.0 come on top of these counts, after
placement (see Spare cells).

The lane's cells took 284,224 um2 with scan flops in release 1.0, well below
the plan's 350,000 um2. The first layout kept the lanes 113 rows tall so
that the lane stack spanned the ring column, which gave a lane of 1,392 x
434.7 um and a die of 2,473.92 x 1,954.26 um (1.27:1). The ring column then
came to run the core's full height with the edge strips over its end banks
and the pair gaps one row, so the lanes were 104 rows (1,512.00 x 400.68
um) and the die 2,592.96 x 1,825.74 um, 1.42:1. In release 2.0 the lanes are
98 rows (1,577.76 x 378.00 um) and the die 2,640.48 x 1,825.74 um, 1.45:1
(see Floorplan).

Spare cells
-----------

Both levels carry spare cells, so that a small logic fix after tape-out can
be made in metal alone. The spares stand in groups spread over the logic,
each with the cells that such a fix needs. Their inputs are tied to tie
cells of the same group and their outputs are left open. A fix cuts a
spare's inputs from its ties and wires it into the logic, and the unused
spares stay as they are.

Group contents
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - cell
     - count
     - inputs
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 1 each
     - tied low
   * - ``sg13g2_nand2_1``
     - 2
     - tied high
   * - ``sg13g2_nor2_1``
     - 2
     - tied low
   * - ``sg13g2_a21oi_1``
     - 1
     - tied low
   * - ``sg13g2_o21ai_1``
     - 1
     - tied high
   * - ``sg13g2_a22oi_1``
     - 1
     - tied high
   * - ``sg13g2_mux2_1``
     - 1
     - tied low
   * - ``sg13g2_xor2_1``
     - 1
     - tied low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - D tied low, RESET_B tied high, scan pins on the chain, clock from
       the spare clock gate (see below)
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2 each
     - 

The eleven gates and the flop have 27 inputs to tie, 12 high and 15 low. A
tie cell drives at most eight of them, the fan-out limit, so a group needs
two tie cells of each kind, and these also serve a fix that needs a
constant. A group is 16 cells, 51.84 um of row or 196 um\ :sup:`2`. The
gates and ties are dont_touch, so that repair and sizing leave them alone.
The flop's reset is tied high, because a flop held in reset would stop its
scan chain.

Count
~~~~~

The lane's spares take 1.5% of its synthesized cells, the middle of the
1% to 2% that we aim for, and the top's take 1.9%, in whole groups. The flow
counts the groups at each run from that run's synthesis, as round(share x
cells / 16), so the count follows the RTL. The top's logic shrank to 8,313
cells in release 2.0, and at 1.5% its 8 groups left logic 531 um from a
group, so the top takes the top of the range. Release 2.0 took 2%; at
release 3.0's 8,464 cells that rounded up to 11 groups and, with the control
cells, 2.13%, over the range, so the top now plans 1.9% (record 029). Each
level also has the four cells of its spare clock gate, and the top three
more for its spare flop on ``pclk``.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - groups
     - spare cells
     - share
     - spacing limit
   * - ``fal_lane``
     - 15,687
     - 15
     - 240 + 4
     - 1.56%
     - 270 um (213 um placed)
   * - ``fal_top``
     - 8,313
     - 10
     - 160 + 4
     - 1.97%
     - 540 um (489 um placed)

The spares go in after global placement, so the floorplans and the
starting utilization of 53%, which are sized from synthesis, do not count
them. They add about 1% to each level's cell area.

Placement
~~~~~~~~~

One group sits among the registers of each unit where fixes are most
likely, at the unit's register nearest the centroid of its registers. In
the lane these are the conversion table, the converters, the classifier
and the cell counters, and in the top the register block, the flash
counter, the maximum trackers and the ring control (read scheduler and
read tracking).

The other groups follow the density of the logic. Logic here means the
placed standard cells less buffers, delay cells, ties and physical cells,
which repair adds and moves. The rows fall into placement regions between
the macros, one in the lane and five in the top (the logic column and the
four bank channels). Every region with logic first gets one group, and
each further group goes to the region with the most logic area per group.
A region's logic is then cut into parts of equal area, each time across
the longer side, and each part's group stands where the farthest logic of
the part is nearest to a group.

Spacing
~~~~~~~

The spacing is the largest Manhattan distance from a logic cell to the
middle of the nearest group. We derive it from the density groups alone,
since the unit groups only bring logic nearer.

* Lane: 11 density groups share the lane's 1,573 x 370 um of rows. Cut
  across the longer side in turn, they give parts of about 143 x 370 um and
  286 x 185 um, and a group in the middle of the first kind is 72 + 185 =
  257 um from its corners. The lane is held to 270 um, 5% more, and the
  placed lane reaches 213 um, since the unit groups bring logic nearer.
* Top: a bank channel holds logic along 784.48 um but is only 37.80 um
  tall, so its one group, in the middle, leaves the channel's ends 392 + 19
  = 411 um away. The logic column's two density groups in 200.64 x 1,591.38
  um come to 100 + 398 = 498 um. The top is held to 540 um, 8% more.

Where a fix's driver and load share their nearest group, the wire to a
spare and back is at most 540 um in the lane and 1,080 um in the top, about
93 and 186 fF. A spare NAND2 drives that in up to 0.72 and about 1.35 ns at
the slow corner, and a group's ``inv_2`` in 0.27 and about 0.48 ns, which a
fix can put in front where the slack is short. Where they don't, the fix
takes the group nearest the load, or a second group's ``inv_2`` as a
repeater.

Clock and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flop clocked in every cycle draws about 5 uW, which for the block's 70
spare flops (15 in each lane, 10 in the top) would be 0.35 mW. The spare
flops of a level therefore hang on one clock gate (``spare_clock_gate``,
``sg13g2_slgcp_1``) on the level's ``clk`` with its SCE on the scan enable.
In function mode the gate is closed and the spare flops draw no clock
power. In scan mode SCE opens it, so the spare flops shift like every
other flop, and they are stitched into the ``clk`` chains by location. In
release 2.0 the lane's four chains hold 573, 574, 573 and 574 flops (release
1.1: 581 and 582; the segment change took 48 flops out, and the spares and
their enable flop add 16), and the top's ``clk`` chains 926, 927 and 927
(release 1.1: 2,769 flops in the three, now 2,780 with the ten spare flops
and their enable flop).
From release 3.0 the top also holds ``spare_pclk_flop`` on ``pclk``. It is
ungated, because a gate of its own would cost more than the flop's clock
power at 50 MHz, and it shifts in chain 19 with the other ``pclk`` flops,
which now holds 84.

The gate's enable is not tied low. With a constant enable the timer finds
the spare flops unclocked in function mode, and the scan paths into and out
of them unconstrained (15 registers and 30 endpoints in the lane), and the
flow's constraint check stops. The enable comes instead from one more scan
flop, ``spare_clock_enable``, on the free ``clk``, with its data tied low
and its reset tied high. It loads 0 at the first clock edge and holds it,
so the gate stays closed, while the timer sees a live enable and times the
spare flops like any others. This costs that flop and the gate's clock
pin, about 10 uW a level. A fix that takes a spare flop moves its clock
pin by metal to a leaf of the ``clk`` tree and its data pin off the tie.
The flop stays in its chain. Where the new bit must clear with the core
reset, the fix also moves RESET_B from its tie to the reset net of the
flop's neighbours, and the ECO's timing then covers recovery and removal on
it. The top's ``pclk`` logic (the APB slave, chain 19) has no spare flop,
so a fix there is combinational. A spare flop moved to a ``pclk`` leaf would
need a lockup latch in its ``clk`` chain, which the spares don't hold.

The floorplan check holds every placed level to the group contents, the
ties, the dont_touch settings, the spare clock, the count and the spacing
limit above, and is shown to fail on a copy with damaged spares.

Release 3.0
-----------

Release 3.0 is the 148.5 MHz speed grade. ``clk`` runs at 6.73 ns, 148.5 MHz
rounded down as 8.51 ns is for 117.5 MHz. At eight pixels a cycle that
carries 2160p120 and 2160p100 with blanking (4400 x 2250 x 120 / 8 = 148.5
million beats a second). The block is a drop-in for release 2.1. It has
release 2.1's function, ports, pins, pin order, outline, taps, modes and
scan ports, and its port timing cycle for cycle as the interface
specification of release 2.1 gives it: luminance leaves exactly 6 cycles
after its pixels, the record exactly 15 cycles after the frame's end, and
the ABORT's error record and the table change-over beat are unchanged. INFO
reads REVISION 0x30. Only the chip's clock changes.

Release 2.1's change is part of the RTL source from this release on, and
both levels are synthesized, placed and routed again. Release 2.0 and
release 2.1 are built from commit c6ffb0b.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``pclk`` (20 ns), the APB budgets (9 ns), scan shift (40 ns), the clock
uncertainty (0.25 ns setup, 0.05 ns hold) and the derates are those of
release 2.0. The top's port budgets keep their shares of the period:

.. list-table::
   :header-rows: 1

   * - ports
     - release 2.x
     - release 3.0
     - share of the period
   * - ``in_*`` input
     - 3.4 ns
     - 2.69 ns
     - 40.0%
   * - ``out_*``, ``rec_*`` output
     - 4.3 ns
     - 3.41 ns
     - 50.5%, rounded up
   * - ``scan_*`` on ``clk``, func
     - 2.13 ns
     - 1.68 ns
     - 25%
   * - ``set_max_delay`` on ``rst_n``, ``presetn`` and the ``clk``/``pclk``
       crossing, both modes
     - 8.5 ns
     - 6.73 ns
     - one period

The lane's budgets are derived again (see Port budgets). The west input
budget is the top's 2.69 ns plus the same 0.6 ns through the port column
and the fan-out to four lanes, 3.29 ns. On the east edge the lane and the
wire across the ring column must add up to 6.48 ns, the period less the
setup uncertainty. Record 026 measured about 2.2 ns that the lane needs
behind its east pins for its reset tree and the settings compare ahead of
the settings' clock gate, and about 0.8 ns from its east registers to its
pins. The east budgets are therefore 4.25 ns for ``lum_*``, ``cnt_*``,
``cfg_*`` and ``rst_n``, which leaves the lane 2.23 ns and the top 4.25 ns
for the 1 mm crossing, its clock-to-output and the skew between the levels.
The top's flat timing checks that the shares add up.

Pipeline
~~~~~~~~

Every latency of release 2.1 stays, and so does every register. Record 026
timed release 2.0's routed layout at 6.73 ns and found misses of logic, not
wire, apart from the ring bank read. That netlist had been synthesized for
8.51 ns. Synthesized and repaired for 6.73 ns, release 2.1's RTL meets the
clock at both levels (record 028):

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - where
     - miss (record 026)
     - release 3.0
   * - lane converter, L2 to L4
     - -0.57, -0.81, -0.69 ns
     - met by synthesis for 6.73 ns (+0.64, +0.51, +0.59 ns placed); a
       re-pipelined converter gained 0.06 ns for 284 registers a lane and
       was not taken
   * - T1 to T3, window sums and queue head
     - -0.09; -0.48 and -0.86 ns
     - met by synthesis for 6.73 ns; a re-balanced T1 to T3 would spend the
       ring's cycle of margin and was not taken
   * - ring bank read
     - -0.97 ns
     - the banks clocked at least 1.1 ns ahead of their capture registers
       (see Clock tree)
   * - ring partial sums, crossbar, scheduler
     - -0.31, -0.07, -0.01 ns
     - met by synthesis and repair
   * - configuration crossing into the lanes
     - -0.018 ns
     - the new lane budgets, sizing and placement
   * - shift bound, ``rst_n`` to the lanes' clock gate enables
     - 6.774 ns against 6.73 ns
     - a buffer at the ``rst_n`` port and one beside each lane's pin, on a
       branch of their own

The running maximum stays a one-cycle loop. The RTL is judged at placement
at the slow corner in ``func``, with scan flops, clock gates, OCV,
uncertainty and the modelled bank offset: every path within 0.34 ns (5% of
the period) at both levels and flat before detailed routing.

The lane's post-route ECO aims 0.5 ns past zero on its own extraction. At
6.73 ns sign-off read the lane 0.42 ns below that extraction on weak gates
of the converter's entry read that drive long wires, whose slews the slow
corner's 12% more capacitance makes much worse. The repair does not take
the larger sizes that would pay there, so the ECO of both levels first
sizes the gates of every path that ends under 0.2 ns at the slow corner,
with the extraction's capacitance scaled by 1.12 as at sign-off: each gate
keeps the larger size of its kind that gains most at its path's end
without lowering the worst slack (record 029).

Clock tree
~~~~~~~~~~

A 512x64 bank's read takes 6.42 ns at the slow corner, 6.74 ns derated,
and with setup and uncertainty it needs 7.39 ns, more than a period. The
clock tree therefore brings the eight banks' clock pins at least 1.1 ns
ahead of their capture registers' clock. The capture registers have
nothing on their input but the bank's output, and the bank's inputs, whose
port registers had 4.08 ns in hand, give up the offset. Hold at the capture
registers rests on the bank's clock to output, at least 2.32 ns at the
fast corner, well above the offset. Before the tree is built, placement
models the offset with ``set_clock_latency`` on the banks' clock pins, so
that the read does not read as a miss, and the model is removed once the
tree stands.

The top's tree is built with ``buf_16`` cells at its root and at its inner
levels, and the builder's own choice at the leaves: left to pick its own
cells it drove two stages of the trunk with ``buf_2`` and ``buf_4`` cells
at 0.36 ns each, and the top's registers came 0.25 ns later (record 029).

The targets of the tree, measured at the slow corner from the ``clk`` port
by the top's clock group report and, flat, by the project's flat timing,
are:

.. list-table::
   :header-rows: 1

   * - sinks
     - insertion
     - spread
   * - lane alone, its registers
     - at most 20% of the period (1.35 ns)
     - at most 4% (0.27 ns)
   * - top alone, its ``clk`` registers
     - at most 30% (2.02 ns)
     - at most 5% (0.34 ns)
   * - flat, every ``clk`` register but the ring banks' capture registers
     - 
     - at most 6% (0.40 ns)
   * - ring banks against their capture registers
     - at least 1.1 ns early
     - 

Spread is taken midway between early and late arrival. The ring banks'
capture registers are late by design, behind the banks' early clock, and
are held to the banks' lead, not to the flat spread; the flat timing
reports their arrival apart. This row was stated before the banks' offset
was built; with the capture registers counted, the flat spread of release
3.0 is 6.7% (run 053; 5.4% in run 049 and 7.1% in run 048, record 029). Release 2.0 measured
16.2% and 3.0% in the lane, 27.3% and 3.5% at the top and a flat spread of
5.6% (record 026).

Power and grid
~~~~~~~~~~~~~~

Dynamic power scales with the clock, about 1.26 times, and the new
registers add to it. Sign-off's workload power at 148.5 MHz must be at most
10.8 mW for the lane and 59.3 mW for the top with its lanes, release 2.0's
lane and release 2.1's top energy per cycle plus 20% for the new registers
and the sizing. These are goals in the sign-off configurations of both
levels.

At 117.5 MHz the grid gave 18.51 mV on VSS at 1.25 times the peak workload
(the top 15.24 of its 16.5 mV, the lane 3.27 of 7.5). At 148.5 MHz the top
alone scales to about 19.3 mV, so the top's grid is designed again from the
taps. At 1.25 times the 148.5 MHz peak it must hold 16.5 mV at the top and
7.5 mV in the lane on each rail, 24 mV with both added, with current density
under 70% of the LEF limits.

Sign-off's workload line is release 2.1's, with the ``short_row`` case
appended, which writes and reads the lane SRAM. Release 2.0's workload line
never enabled that SRAM, so the lane's goal, which is taken from release
2.0's energy per cycle, leaves out about 0.7 mW that the SRAM now draws
(record 028). Synthesis puts a price on switching, which took the lane 2%
lower with its timing met. Release 3.0 adds no register; the lane draws
11.626 mW and the top with its lanes 61.306 mW at sign-off's workload (run
049), and both goals stay open (record 029).

Spare cells
~~~~~~~~~~~

Spare cells stay at 1.5% of the lane's cells and 2% of the top's, spread in
bins so that every logic cell has a group within 540 um (see Placement).
The top also holds a spare flop on ``pclk`` beside the central ``pclk``
register, ungated and in chain 19 (design review, P2-R8), with its own two
tie cells.

Release 2.1 change
------------------

Release 2.1 changes the flash rule and INFO as the interface specification
gives them, sections Flash rule and Registers, on the routed top of release
2.0. The change is made in metal alone, with the top's spare cells, so that
only the masks of the lower metal and via layers change. The lanes are not
touched.

Function
~~~~~~~~

A measured frame in error now clears the flash state. Its end token reaches
T5 with ``error`` set, and in that cycle ``stored``, ``stored_decrease`` and
``open`` in ``u_measure.u_flash`` load 0 in place of their old next state.
Their clock gate already opens for every end token, so each of the three
next-state functions becomes the old one AND NOT (``done`` AND ``error``).
``change`` is already 0 in an error frame, because both transition terms
carry ``!error``, so the history, FRAME, the record and its counts are
unchanged. A silent end token has ``done`` low and keeps the state.

INFO gains REVISION (0x21) in bits 15:8, so bits 8 and 13 of the read
value are 1 for a read of INFO. The read value reaches ``response_value``
in the register block, which is loaded in the cycle that serves a transfer
and is 0 for a write or a refused transfer. A read of INFO is never
refused, so the next state of ``response_value`` [8] and [13] becomes the
old one OR (INFO decoded AND NOT ``write``). INFO stays read-only, and a
write to it still ends with PSLVERR.

So five registers change their next state, all in the core clock domain:
three flash flops and two response bits. No register is added, and no
clock gate, reset or scan path changes.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

The ECO starts from the routed top of release 2.0, which ``make signoff``
rebuilds byte for byte. Only spare cells are used, and no cell is added,
removed, moved or resized.

#. The patched RTL is synthesized with the release's script, and a
   register-by-register comparison with the 2.0 netlist lists the registers
   whose next state changed. The finished netlist is proved equal to the
   patched RTL's netlist and to the RTL by sign-off, which covers what this
   list might miss.
#. For each of them, the old and the new next-state function are read from
   the routed 2.0 netlist and the new netlist, over the registers, ports and
   macro outputs that both share. The difference is matched against a short
   list of rules, each one a gate pattern on the old data net and on nets
   that already exist in the routed design: clear when a condition holds
   (``D' = D AND NOT c``) or set when it holds (``D' = D OR c``), with the
   condition one existing net or the AND of two, either polarity. A net with
   wire above Metal3, or one already at the fanout limit of 8, is never
   taken, since the ECO routes every net that it touches anew below
   Metal4. Candidates are tried in order of gate count and logic depth, and
   a solver proves each rule on the cones before it is used. A register
   that no rule fits stops the ECO.
#. Each rule becomes spare gates. A two-input condition is one NAND2
   shared by every register that uses it, with an inverter where a set rule
   needs it true or a literal is inverted. Each register gets NAND2 and an
   inverter for a clear (``D' = NOT(NAND2(D, NOT c))``), or NOR2 and an
   inverter for a set (``D' = NOT(NOR2(D, c))``), so that every chain ends
   in an inverter at the register.
#. The gates of one condition, and those of one register, are taken from
   one spare group: the nearest group, by a query of the placed groups for
   free spares of the kinds needed, within the spacing limit of 540 um. An
   inverter that drives more than 150 um takes the group's ``inv_2``, from
   the free spares or by trading with an ECO inverter of the group that
   drives less.
#. The chosen spares' inputs are cut from their tie cells and joined to the
   nets, and each changed register's data pin (D, never its scan input) is
   moved to its new driver. The old data net keeps its driver and now feeds
   the spare gate alone.
#. The touched nets lose their wires and are routed again on Metal1 to
   Metal3, in a session of their own that reads the edited DEF with every
   other net turned into fixed special wiring, so that the router can
   neither move nor reroute it. Their wiring is merged into the edited DEF,
   which the release's final stage and GDS merge then finish. Via3 and
   above therefore keep the masks of release 2.0.

The ECO's configuration holds ports, pins, pin order, outline, placement,
clock tree and base layers to the routed 2.0 top, and lists every metal
and via layer from Via3 upward as unchanged. Its goals are no cell added,
removed, resized or moved, the nets rerouted (at most 40) and the 2.0 power
goal of 49.99 mW. The ECO's reports list each spare used, its group, each
new connection's length, and the wire, layers and slack of every touched
net in both modes at both corners. The own checks of release 2.0 run on the
ECO'd top, the floorplan check counting only the spares left, and the top
cell's GDS layers are compared with release 2.0's.

Release 1.1 change
------------------

Release 1.1 added the violation status of the interface specification,
section Violation status, to the routed top of release 1.0 as an engineering
change (ECO), with the lanes untouched. From release 2.0 the change is part
of rtl/, and the testbench is release 1.1's.

Function
~~~~~~~~

The status sits in ``fal_regs`` beside the other core registers. It takes
the record port's own registers, ``rec_valid`` and bit 58 (VIOLATION) of
``rec_data`` in ``u_measure.u_flash``, so a record is counted in the cycle
in which it leaves the block. Each of the two registers gains one load in
the logic column; their port budget is timed again at sign-off of the ECO. The new state is nine flops (``violated`` and ``viol_count``
[7:0]) with the core reset. A clear is ``apply`` of a CTRL write with bit 2
set, in the same cycle as ENABLE and ABORT. In that cycle the next state is
the record's contribution alone (``violated`` = counted,
``viol_count`` = counted), which gives the order of the interface
specification: the clear first, then the record. Otherwise a violating record
sets ``violated`` and increments ``viol_count`` unless it is at 255.

The read multiplexer gains STATUS bit 1 and the VIOL_COUNT word, and the
decode gains address 0x020 as mapped and read-only. So the registers whose
next state changes are the nine new flops, ``response_value`` [7:0] (which
read them) and ``response_error`` (a read of 0x020 is no longer an error).
Every other register keeps its next-state function; the changed decode
reaches ``apply`` only through addresses that were already refused.

A read is served in the DECODE cycle, where ``response_value`` takes the
register's value. A record counted in that cycle lands at the edge that ends
it, so the read returns the count before it, and the value then stays in the
response register until the pclk side has taken it. DECODE is the cycle
after the first one in which the request synchronizer's output is 1 (that
one is IDLE, where the transfer is copied). The testbench aims reads and
clears at a record's cycle from the ports alone, by the count in the
interface specification, section Violation status, and checks at the ports
that the record came in the intended cycle.

How the ECO was built
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 patched the routed 1.0 top by stages that synthesized the
patched RTL, found the registers whose next state changed by a
register-by-register comparison of the two netlists, copied their cones into
the routed database, swept the dead cells and routed the touched nets again,
with nothing edited by hand. The new flops joined scan chain 18 (920 to 929
flops), and the ECO was signed off under its own configuration with a
[frozen] table and goals for the cells added, removed, resized and moved and
the nets rerouted (run records 014 and 015). Those stages, the patches in
eco/ and the ECO's configuration left the flow with release 2.0. They stay
at commit f0db429, which rebuilds release 1.1 as its README says.

Status
------

This revision rests on *Changwon-FAL implementation requirements*,
*Changwon-FAL architecture* with its design review, the interface
specification and the RTL, and on figures read from the kit: the
slow-corner Liberty of the standard cells and of both SRAMs, the SRAM LEF
sizes and the technology LEF's resistances and current limits. The runs
behind its figures are listed in the project's run table.

The RTL of release 2.0 is frozen at commit 3547741, the last RTL change of the
power recovery. Against it the testbench of release 1.1 passes at both
levels with the coverage and mutant bars met, and the equivalence checker
proves it equal to release 1.1's RTL (see Power recovery). Later changes to
the RTL go through an ECO, with the frozen RTL left as it is. Releases 1.0
and 1.1 froze their RTL at commit 4f6fc04, which release 1.1's ECO patched.
