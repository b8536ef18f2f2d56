Changwon-FAL interface
======================

Changwon-FAL takes eight pixel pairs per cycle on its west edge, returns the
current frame's linear luminance on its east edge with a fixed latency, and
sends one 64-bit flash record east for every measured frame. Software sets it
up through an APB3 slave on the north edge, which runs on its own clock. This
page gives everything that is seen at the ports and registers of ``fal_top``
and of the lane partition ``fal_lane``.

Ports of fal_top
----------------

All core ports are sampled or driven on the rising edge of ``clk``, the APB
ports on the rising edge of ``pclk``. Every input is modelled as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 6.73 ns (148.5 MHz) or 8.51 ns (117.5 MHz)
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - clk
     - a beat of eight pixel pairs is present
   * - ``in_sof``, ``in_eof``
     - in
     - clk
     - first and last beat of a frame (read only with ``in_valid``)
   * - ``in_sol``, ``in_eol``
     - in
     - clk
     - first and last beat of a line (read only with ``in_valid``)
   * - ``in_data[159:0]``
     - in
     - clk
     - pair k in bits 20k+19:20k, pixel k = 0 leftmost; the current frame's
       10-bit code in bits 20k+9:20k, the previous frame's in 20k+19:20k+10
   * - ``out_valid``, ``out_sof``, ``out_eof``, ``out_sol``, ``out_eol``
     - out
     - clk
     - the input markers, delayed with the luminance
   * - ``out_luma[95:0]``
     - out
     - clk
     - linear luminance of the current frame, pixel k in bits 12k+11:12k
   * - ``rec_valid``
     - out
     - clk
     - one cycle per measured frame: ``rec_data`` holds its record
   * - ``rec_data[63:0]``
     - out
     - clk
     - flash record (see below), zero when ``rec_valid`` is low
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``; may stop while no
       transfer is in flight
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asserted asynchronously
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB3 response
   * - ``test_mode``
     - in
     - static
     - 1 bypasses both reset synchronizers, so that the tester drives the resets
   * - ``scan_en``
     - in
     - clk, pclk
     - 1 shifts every scan chain and opens every clock gate
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - clk, pclk
     - chain k of lane j on bit 4j+k (bits 15:0), the top's own ``clk``
       chains on bits 18:16 and its ``pclk`` chain on bit 19; ``scan_out``
       is undefined while ``scan_en`` is 0

``in_valid`` may be low in any cycle, inside a line or between lines, and a
beat is taken only when it is high. The block never applies backpressure.
``out_valid`` and the markers repeat the input beat for beat, whatever the
measurement is doing, and the markers are zero when ``out_valid`` is low.
``out_luma`` is zero when ``out_valid`` is low.

Release 3.0 is timed with ``clk`` at 6.73 ns, where sign-off's timing
checks pass at every corner in both modes. It is offered at 8.51 ns as well,
the clock of the requirements, without a timing run of its own there: each
register-to-register path has 1.78 ns more, the port budgets keep their
shares of the period (2.69 and 3.41 ns become 3.4 and 4.3 ns, as in
*Changwon-FAL integration*, section Release 3.0), and hold does not depend
on the period. Where a figure below follows from the period, it is given for
both.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - beat taken at ``in_*`` to the same beat at ``out_*``
     - 6
     - 7
   * - last beat of a frame (``in_eof``) to ``rec_valid``
     - 15
     - 18

A latency of n cycles means that a beat taken at clock edge t is driven
after edge t+n-1 and is taken by the east neighbour at edge t+n. Both
latencies are fixed, whatever the pattern of ``in_valid``.

Pixel conversion
----------------

Each code x (current and previous frame alike) is converted through a table
of ``SEGMENTS`` entries. Entry i holds a breakpoint ``B[i]`` (10 bits), a
base ``A[i]`` (12 bits) and a slope ``S[i]`` (12 bits, unsigned, 4 fraction
bits, so 1/16 per code). The segment of x is the largest i for which
``B[i] <= x``, or 0 when there is none. With d = x - B[s] for B[s] <= x and
d = 0 otherwise, the luminance is

    L = min(4095, A[s] + floor(S[s] * d / 16))

A table write changes the table over between two beats. With the write
applied at clk edge e (see Violation status for how that edge follows from
the APB transfer), a beat taken at edge e or earlier is converted with the
old table. The beat taken at e+1 finds its segment with the old
breakpoints and is converted with the new entry's breakpoint, base and
slope where the write hit its segment. Beats taken from e+2 on use the new
table. Software normally writes the table only while no frame is measured,
so the change-over beat matters only for tests.

The table resets to zeros, so every code gives 0 until software loads it.
Breakpoints need not rise, since the rule above picks an entry for any
contents; tables that software loads (PQ, HLG, SDR) keep them rising.

Classification
--------------

For each pixel the signed change is D = Lcur - Lprev (13 bits). The pixel is
an increase when D > DELTA_MIN and min(Lcur, Lprev) < DARK_MAX, and a
decrease when D < -DELTA_MIN and min(Lcur, Lprev) < DARK_MAX. Both
comparisons are strict, so an unchanged pixel is never counted, even with
DELTA_MIN at 0.

Frame geometry
--------------

A frame is a sequence of beats from one with ``in_sof`` to one with
``in_eof``. With CELL_W and CELL_H from the GEOM register, a correct frame
has exactly 60 x CELL_H lines, and every line exactly 15 x CELL_W beats from
a beat with ``in_sol`` to one with ``in_eol``. ``in_sof`` must come with
``in_sol`` and ``in_eof`` with ``in_eol``. Any of these faults puts the frame
in error:

* a line with more or fewer beats than 15 x CELL_W;
* a beat without ``in_sol`` after the end of a line, or ``in_sol`` inside a
  line;
* more or fewer than 60 x CELL_H lines when ``in_eof`` arrives;
* ``in_sof`` while a frame is open. The open frame then ends in error in
  that cycle, and the new frame starts with the same beat;
* a beat with both ``in_sof`` and ``in_eof``. It ends an open frame in
  error and starts no frame.

A frame in error is measured no further. Its record has the error flag set,
and areas, position, sign and flash bit at zero. Its slot in the flash
history gets a 0. From release 2.1 the stored transition and the open bit
are cleared (see Flash rule); up to release 2.0 they were left as they
were. FLASH_COUNT
and VIOLATION of an error record are counted from the history as usual, the
new 0 included. Beats outside
a frame are converted and sent east, and are not measured, and ``in_eof``
outside a frame is ignored.

Flash record
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 20:0
     - INC_AREA
     - largest increase area over the 61 x 31 window positions, in pixels
   * - 41:21
     - DEC_AREA
     - largest decrease area, in pixels
   * - 47:42
     - POS_X
     - window column of the larger area, 0 to 60 (cells from the left)
   * - 52:48
     - POS_Y
     - window row of the larger area, 0 to 30 (cells from the top)
   * - 53
     - SIGN
     - 0 when the larger area is an increase, 1 for a decrease; 0 on a tie
   * - 54
     - FLASH
     - this frame completed a flash
   * - 57:55
     - FLASH_COUNT
     - flashes in the history including this frame, saturating at 7
   * - 58
     - VIOLATION
     - more than three flashes in the history
   * - 59
     - ERROR
     - the frame's geometry was wrong
   * - 63:60
     - FRAME
     - number of the record, modulo 16, from 0 after a core reset

The window at column X and row Y covers cell columns X to X+59 and cell rows
Y to Y+29. Within one sign, a tie keeps the earlier position in raster order
(row first, then column). When no window has a non-zero area the position of
that sign is (0, 0). POS_X and POS_Y belong to the sign that SIGN gives.

Flash rule
----------

A measured frame is an increase transition when INC_AREA >= AREA_MIN and
INC_AREA > 0, and a decrease transition when DEC_AREA >= AREA_MIN and
DEC_AREA > 0. An area of 0 is never a transition, so a still picture gives no
flashes even with AREA_MIN at 0. The rule keeps a stored sign
(none, increase or decrease) and an open bit, both cleared by a core reset.

* When a frame is a transition of both signs, it counts as the sign opposite
  to the stored sign, or as an increase when none is stored.
* A measured frame without error that is no transition, or a transition of
  the stored sign, changes nothing. The second step of a fall that takes
  two frames is therefore not a new transition.
* A transition of the other sign, or the first transition after a reset or
  (from release 2.1) after a frame in error, stores its sign. If the open bit was set, it completes a flash and clears
  the open bit. Otherwise it sets the open bit.

So every second change of sign between two frames in error completes a
flash, and a 3 Hz flicker at 60
frames a second gives three flashes in any 60 frames. The history is a
120-bit shift register that takes one bit for every frame that ends: the
FLASH bit of a measured frame, and 0 for a frame in error, a frame ended by
ABORT and a frame that is not measured. A frame that is not measured (ENABLE
was 0 when it started) sends no record and leaves the stored sign and the
open bit as they were, so the history keeps counting frames while
measurement is off, as if they had no transition. FLASH_COUNT counts the ones among the newest
FRAME_RATE bits, the new one included, and VIOLATION is set when that count
is above three. The history is cleared only by a core reset, and a change of FRAME_RATE
applies to the next record.

From release 2.1, a measured frame that ends in error clears the stored
sign and the open bit, as a core reset does. Such a frame is one with the
ERROR bit set in its record: a geometry fault, a frame cut short by
``in_sof`` or a frame ended by ABORT. Its FLASH bit and its history bit
are 0, and FLASH_COUNT and VIOLATION are counted as for any record. A frame
in error means that the stream broke, so a transition before the break and
one after it are not a flicker of one picture, and a flash must not
complete across it. After the error, the next transition of either sign
stores its sign and sets the open bit, as the first transition after a
reset does. Only this pairing state is cleared. The history keeps its
bits, so flashes before and after a break still count together in
FLASH_COUNT and VIOLATION, and an error record can carry VIOLATION and
raise VIOL_COUNT. A frame that is not measured still leaves the stored sign
and the open bit as they were. Up to release 2.0, a frame in error left
them as they were too.

The change can remove a flash and can add one. With I and D for increase
and decrease transitions and E for a frame in error, the sequence I, E, D
gives no flash from release 2.1, where release 2.0 completed one at D. The
sequence I, D, E, D, I completes a flash at the first D in both releases,
and a second one at the last I from release 2.1 only, since the E makes the
next D a first transition.

Registers
---------

Addresses are byte addresses on ``paddr``. Every register is 32 bits wide,
fields not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 40 24

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE: measure frames that start while set; [1] ABORT: write 1
       to end an open measured frame at once, in error (reads 0);
       [2] CLEAR: write 1 to clear VIOLATED and VIOL_COUNT (reads 0; from
       release 1.1)
     - 0
   * - 0x004
     - STATUS
     - RO
     - [0] ACTIVE: a measured frame is open or its record is not sent yet;
       [1] VIOLATED: a record with VIOLATION set has been sent since the
       core reset or the last CLEAR (from release 1.1)
     - 0
   * - 0x008
     - GEOM
     - RW, config
     - [5:0] CELL_W (16, 24 or 32), [13:8] CELL_H (1 to 36)
     - CELL_W 32, CELL_H 36
   * - 0x00C
     - THRESH
     - RW, config
     - [11:0] DELTA_MIN, [28:16] DARK_MAX (0 to 4096)
     - DELTA_MIN 0, DARK_MAX 4096
   * - 0x010
     - AREA
     - RW, config
     - [20:0] AREA_MIN
     - 2,073,600
   * - 0x014
     - RATE
     - RW, config
     - [6:0] FRAME_RATE (1 to 120)
     - 60
   * - 0x018
     - TAB_BREAK
     - RW, config
     - [9:0] breakpoint for the next table write
     - 0
   * - 0x01C
     - INFO
     - RO
     - [6:0] SEGMENTS; [15:8] REVISION, the release with the major number
       in [15:12] and the minor in [11:8]: 0x30 in release 3.0, 0x21 in
       release 2.1, 0 before
     - SEGMENTS, REVISION
   * - 0x020
     - VIOL_COUNT
     - RO
     - [7:0] records sent with VIOLATION set since the core reset or the
       last CLEAR, saturating at 255 (from release 1.1)
     - 0
   * - 0x400 + 4i
     - TAB[i], i < SEGMENTS
     - WO, config
     - [11:0] base A[i], [27:16] slope S[i]; a write loads entry i with
       these and B[i] = TAB_BREAK in all four lanes at once
     - reads 0

A transfer ends with PSLVERR and has no effect in each of these cases:

#. the pclk side sees the core in reset when the transfer starts;
#. ``paddr[1:0]`` is not 0, or the address is not in the table above;
#. a write to STATUS, INFO or VIOL_COUNT;
#. a write to a config register while CTRL.ENABLE or STATUS.ACTIVE is 1;
#. a write of CELL_W other than 16, 24 or 32, CELL_H outside 1 to 36,
   DARK_MAX above 4096 or FRAME_RATE outside 1 to 120.

A read that ends with PSLVERR returns 0. ``prdata`` is 0 except in the cycle
in which ``pready`` ends a read, and ``pslverr`` is 0 except in a cycle in
which ``pready`` is 1. A read of TAB[i] ends normally and returns 0.

Software changes the set-up by clearing ENABLE, waiting for ACTIVE to read 0,
writing the config registers and setting ENABLE again. If the stream stops
inside a measured frame, ACTIVE stays 1 until the next ``in_sof``. Writing
CTRL with ABORT set ends such a frame at once as a frame in error. With the
write applied at clk edge e, its error record is driven after edge e+7 and
taken by the east neighbour at edge e+8, a latency of 8 cycles counted as in
Latencies, and ACTIVE falls after it. ABORT has no effect when no measured frame is open, and does not touch a
record that is already on its way. An ABORT applied at clock edge e meets
the frame tokens of the beats taken at edge e-7: a frame end there is taken
first, then the ABORT, then a frame start. The rest of the aborted frame, its
``in_eof`` included, is ignored by the measurement and takes no place in the
history, and the next ``in_sof`` starts a new frame as usual. ENABLE is sampled
when a frame's first beat reaches the measurement pipeline, 8 cycles after
the ``in_sof`` beat is taken. If it is 1, the frame is measured. ACTIVE
reads 1 from clk edge t+9, where edge t takes the ``in_sof`` beat of a
measured frame, to the cycle after that frame's ``rec_valid``. Between two
measured frames it stays 1 when the second frame's ``in_sof`` beat is taken
at most 6 cycles after the first frame's ``in_eof`` beat, and it reads 0 for
one cycle at 7. Clearing ENABLE therefore lets the current frame finish with
a record, and ACTIVE falls 15 cycles after its last beat, in the cycle after
``rec_valid``. Records come in consecutive cycles only when frames are
cut short by ``in_sof`` in consecutive beats, or when an ABORT applied at
edge t+8 ends the frame that an ``in_sof`` at edge t started by cutting the
previous one: the cut frame's record is taken at edge t+15 and the aborted
frame's at t+16. A frame cut short by ``in_sof`` gets its
record 15 cycles after that beat. Two records never come in one cycle.

Violation status (from release 1.1)
-----------------------------------

STATUS.VIOLATED and VIOL_COUNT let software see the flash rule's outcome
without listening to the record stream. Both live in the core clock domain.

* A record is sent in the core cycle in which ``rec_valid`` is 1. If its
  VIOLATION bit is set, VIOLATED is 1 and VIOL_COUNT one higher from the next
  cycle on; VIOL_COUNT stays at 255 once there. Records without VIOLATION,
  error records included when their VIOLATION bit is 0, change nothing.
* CTRL.CLEAR is applied in the core cycle in which the core applies the
  CTRL write, the same cycle in which it would apply ENABLE and ABORT. A
  write of CTRL always loads ENABLE, so software that only wants to clear
  writes ENABLE's present value with CLEAR. CLEAR is not a config write: it
  is applied whatever ENABLE and ACTIVE are, and it does not touch ENABLE,
  ABORT, the flash history or a record on its way.
* A CLEAR and a record with VIOLATION set in the same core cycle: the CLEAR
  is taken first, then the record, so VIOLATED reads 1 and VIOL_COUNT 1
  afterwards, so the record in the CLEAR's own cycle is not lost. CLEAR is
  not a read-and-clear, so records counted between a read and a later
  CLEAR are cleared unseen; software that must count every violation keeps
  its own total from the records or from reads without CLEAR.
* A read returns the value that the register holds in the core cycle in
  which the core serves the read: the cycle after the first one in which
  the output of the core's two-flop request synchronizer is 1. A violating
  record sent in that same cycle is not in the value, and the next read
  sees it. The core holds the value in its response register
  until the pclk side has taken it, so a read never returns a count that is
  half updated, however the count moves while the read crosses.
* A core reset clears VIOLATED and VIOL_COUNT. An APB reset alone keeps
  them, as it keeps every core register.

Counted at the ports, a transfer whose ``psel`` the slave first samples at
pclk edge P, with the handshake idle, raises its request at P. The core's
synchronizer takes it at the first and second clk edges after P (an edge at
P itself does not count), the core copies the transfer at the third and
serves it in the cycle that ends at the fourth. A read therefore returns the
value held just before that fourth edge, and a CTRL write applies CLEAR at
that edge. A record with VIOLATION set that is on ``rec_valid`` in the cycle
that ends at the fourth edge meets the read or the CLEAR in the same cycle.
The handshake is idle once ``pready`` has ended the previous transfer and
6 more pclk cycles have passed: the request's fall takes at most 3 clk
cycles to reach the core, the acknowledge falls one clk cycle later, and its
synchronizer shows that within 3 pclk edges. The count assumes that no clk edge falls within
the flops' setup and hold window around P. Where one does, as it can in
silicon, the transfer may be served one clk cycle later, so a testbench
that aims at a cycle keeps P at least 1 ns from every clk edge.

APB transfers
-------------

Every register except the response logic lives in the core clock domain.
A transfer crosses with a four-phase request and acknowledge handshake. The
pclk side holds address, data and direction in registers without reset,
loaded only when a transfer starts and the handshake is idle, and the core
holds read data and error in registers without reset, loaded only when it
serves a request. ``pready`` stays low until the acknowledge returns, and
then rises for one cycle. The core raises the acknowledge of a write 8
cycles after it applies it, so that a table or geometry write has reached
the lanes before the next transfer can be served.

The slave starts a transfer on ``psel`` whether it finds the setup or the
access phase, so a master that enters the access phase in the first cycle
after ``presetn`` rises is served. A transfer that finds the handshake still
busy with the previous transfer waits with ``pready`` low until it is idle.
After either reset the handshake is idle. A transfer is refused while the
pclk side sees the core in reset, and is otherwise served with the lengths
below.

A transfer's length is counted in pclk cycles from the first cycle with
``psel`` high (the setup phase) to the cycle in which ``pready`` is 1, both
included. We count from P as in Violation status, with the same assumption
about clk edges near P. The core raises the acknowledge at the 4th clk edge
after P for a read and at the 12th for a write. The slave's synchronizer
takes it at the first pclk edge after that, and the master samples
``pready`` at the third pclk edge after that one. With the handshake idle at
P this gives the following lengths, in pclk cycles, and figures.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - transfer
     - ``clk`` at 6.73 ns
     - ``clk`` at 8.51 ns
   * - read
     - 6, always: the 4th clk edge comes 20.2 to 26.9 ns after P, between
       the pclk edges at P + 20 and P + 40 ns
     - 6, always: the 4th clk edge comes 25.5 to 34.0 ns after P, between
       the pclk edges at P + 20 and P + 40 ns
   * - write, short
     - 8, when the first clk edge after P comes less than 5.97 ns after P
       (about nine phases in ten), so that the 12th comes before P + 80 ns
     - 9, when the first clk edge after P comes less than 6.39 ns after P
       (about three phases in four), so that the 12th comes before P + 100
       ns
   * - write, long
     - 9, otherwise
     - 10, otherwise
   * - pclk edge near which a 12th clk edge can give either write length in
       silicon
     - P + 80 ns
     - P + 100 ns
   * - back-to-back reads
     - 7 or 8
     - 7 or 8
   * - back-to-back writes
     - 9 or 10
     - 10, 11 or 12

A write that the core refuses, such as a write to INFO or STATUS, is as
long as any write, since the core waits the same 8 cycles before it
acknowledges. A transfer that the pclk side refuses because it sees the
core in reset has ``pready`` and ``pslverr`` in the cycle after P, so it
takes 2 cycles.

After a transfer that the core has served, the handshake is idle from the
third pclk edge after the third clk edge after the pclk edge at which
``pready`` rose. A master that starts its next setup phase right after
``pready`` therefore waits 1 cycle when that clk edge comes before the edge
at which it samples ``pready``, and 2 cycles otherwise. A transfer that
waits is longer by its wait, which gives the back-to-back lengths in the
table above.

Resets
------

Each clock domain has its own reset synchronizer: the reset is asserted at
once and released on the second rising edge of its clock after the pin
rises. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - event
     - rst_n alone (core)
     - presetn alone (APB)
   * - during reset
     - pipelines, lanes, registers, flash history, frame number, VIOLATED
       and VIOL_COUNT clear;
       beats are dropped; ``out_valid`` and ``rec_valid`` are 0; APB
       transfers end with PSLVERR once the pclk side sees the reset
     - ``pready`` and ``pslverr`` are 0; the core keeps running with its
       registers, and the stream is converted and measured as before
   * - transfer in flight
     - ends normally if the pclk side took its acknowledge at a pclk edge
       before ``rst_n`` fell; otherwise it ends with PSLVERR, with
       ``pready`` in the cycle after the third pclk edge after the fall, and
       so does a transfer whose ``psel`` is first sampled at one of those
       three edges (counted with no pclk edge in the setup and hold window
       of the fall); the core registers end at their reset values
     - a write is done with its own address and data, or not at all;
       the core ignores the request once it falls
   * - after release
     - measurement starts at the first ``in_sof`` with ENABLE set, so
       not before software sets ENABLE again
     - the first transfer is served, at once if the handshake is idle
   * - minimum length
     - 80 ns (4 pclk cycles)
     - 40 ns (2 pclk cycles)

The core reset's length lets the pclk side's two-flop synchronizer see it in
every phase of ``pclk``. With a shorter core reset the pclk side can miss it,
and a transfer in flight then waits with ``pready`` low until ``presetn``.
The core never acknowledges a request that has already fallen, but its
request synchronizer lags by up to 3 clk cycles (20.2 ns with ``clk`` at
6.73 ns, 25.5 ns at 8.51 ns). The 40 ns of
``presetn``, with the two-edge release after it, let the pclk side see any
acknowledge raised in that window before it starts the next transfer, so a
stale acknowledge can never end a new one. A ``presetn`` also holds the
request low for at least 80 ns (its own 40 ns, the two-edge release and the
edge that starts the next transfer), which the core's synchronizer shows as
low for at least 6 clk cycles. A write whose request falls there is dropped
in SETTLE, so its acknowledge can't end the next transfer.

The pclk side learns that the core has left reset through a two-flop
synchronizer as well. The core's reset synchronizer releases the core at
the second clk edge after ``rst_n`` rises, the core reports itself ready at
the third, and the pclk side sees that from the second pclk edge after this
third clk edge. Counted from P as in Violation status, an access whose P
comes at or before that second pclk edge ends with PSLVERR, with ``pready``
in the cycle after P. One whose P comes later is served. Depending on the
phases, the last refused P lies 33.5 to 60.2 ns after ``rst_n`` rises and
the first served P 53.5 to 80.2 ns after it with ``clk`` at 6.73 ns, and
37.0 to 65.5 ns and 57.0 to 85.5 ns with ``clk`` at 8.51 ns, so a test of
the boundary counts edges rather than time. The count assumes that no
clk edge falls in the recovery window of the rising ``rst_n`` and no pclk
edge in the setup and hold window around that third clk edge.

Ports of fal_lane
-----------------

The lane takes pixel pairs 2j and 2j+1 of the west bus
(``in_data[40j+39:40j]``) and returns their luminance as
``out_luma[24j+23:24j]``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - north
     - core clock and the top's synchronized core reset
   * - ``pix_valid``, ``pix_sof``, ``pix_eof``, ``pix_sol``, ``pix_eol``
     - in
     - west
     - the top's ``in_*`` markers
   * - ``pix_data[39:0]``
     - in
     - west
     - the lane's two pairs, low pair first
   * - ``lum_valid``, ``lum_sof``, ``lum_eof``, ``lum_sol``, ``lum_eol``
     - out
     - east
     - markers, 5 cycles after ``pix_*``
   * - ``lum_data[23:0]``
     - out
     - east
     - the two current luminances, low pixel first, 5 cycles after ``pix_*``
   * - ``cnt_valid``
     - out
     - east
     - a cell's total for this lane, on the last line of its cell row
   * - ``cnt_inc[8:0]``, ``cnt_dec[8:0]``
     - out
     - east
     - that cell's increase and decrease counts (at most 288)
   * - ``cnt_sof``, ``cnt_eof``
     - out
     - east
     - a frame starts and ends (one-cycle tokens)
   * - ``cnt_err``
     - out
     - east
     - the open frame is in error (level, cleared by a frame start whose
       first beat is correct)
   * - ``cfg_cell_w[5:0]``, ``cfg_cell_h[5:0]``
     - in
     - east
     - CELL_W and CELL_H
   * - ``cfg_delta_min[11:0]``, ``cfg_dark_max[12:0]``
     - in
     - east
     - classification thresholds
   * - ``cfg_tab_we``, ``cfg_tab_index[6:0]``, ``cfg_tab_entry[33:0]``
     - in
     - east
     - table write: entry = {B[9:0], A[11:0], S[11:0]}
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - the lane's four chains

All ``cnt_*`` outputs come 8 cycles after the beat that causes them (the
cell's last beat, the frame's first or last beat, or the beat that puts the
frame in error), so the four lanes' counts of one cell arrive in the same
cycle and ``cnt_eof`` arrives with the frame's last cell. ``cnt_err`` is
valid with every ``cnt_valid`` and ``cnt_eof``. In a cycle with both
``cnt_eof`` and ``cnt_sof`` (a frame cut short by the next ``in_sof``),
``cnt_err`` belongs to the frame that ends. A lane sends cell totals only
for cell rows 0 to 59 of an open frame that is not in error. ``cnt_inc`` and
``cnt_dec`` are undefined while ``cnt_valid`` is low.
