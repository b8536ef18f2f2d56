024 Release 2.1: a metal-only ECO with spare cells on the routed 2.0 top
=========================================================================

Release 2.1 changes the flash rule (a measured frame in error clears the
stored sign and the open bit) and puts the revision into INFO[15:8]
(interface specification, Flash rule and Registers). The RTL, bench and
model changes are patches in ``eco/``, applied to copies in
``build/eco/src``; ``rtl/``, ``tb/``, ``model/``, the constraints and the
2.0 stages are untouched. The ECO is built on the routed 2.0 top by
``make eco-routed`` (specification, Release 2.1 change). The figures here
are those of run 031, the development build of commit eb56cc4 on the 2.0
layout of run 029, with THREADS=4; the release rebuild is record 025.

What changed
------------

Synthesis of the patched RTL gave 8,306 cells against 2.0's 8,313, and
the register-by-register comparison of the two netlists found five
registers whose next state changed: ``open``, ``stored`` and
``stored_decrease`` in ``u_measure.u_flash``, and ``response_value`` [8]
and [13] in ``u_regs``. The rules, each proved on the cones of the routed
2.0 netlist and the new netlist in one round (``eco_rules.json``):

.. list-table::
   :header-rows: 1

   * - registers
     - rule
     - condition nets
   * - the three flash flops
     - clear
     - ``u_measure.done[2]`` AND ``u_measure.done_error[2]``, the end token
       and its error flag at T5
   * - ``response_value`` [8], [13]
     - set
     - ``_00874_`` (the INFO decode) AND ``_01241_`` (a read), both
       existing nets

The first search took ``u_regs.write`` inverted for the read. Its wire
climbs to Metal4, so routing it again on Metal1 to Metal3 took away a
Via3 and a Metal4 segment, and sign-off's frozen check failed on both
layers. Keeping the old wire and only extending it did not help: the
router routed the net anew along its new global route. Nets with wire above
Metal3 are now never taken. The next search took ``_01227_``, which
already drove eight pins, so the ECO broke the fanout limit of 8 at one
driver (final stage's limits report). Nets at the limit are now never
taken either, and the search ended on ``_01241_``.

Spares used
-----------

Thirteen spare gates in four groups (``reports/eco_spares.txt``). Each
cluster took the nearest group that held every kind it needed. The first
set rule ended in NAND2, which then drove 400 um to its register; every
register's chain now ends in an inverter, and an inverter that drives more
than 150 um takes its group's ``inv_2``, by trading with a nearer ECO
inverter where needed (the response bits' shared condition drove 364 um on
``inv_1`` before that trade).

.. list-table:: Spare gates and their longest new connection (pin to pin, Manhattan)
   :header-rows: 1

   * - cluster
     - group (distance)
     - gates
     - longest connection
   * - flash condition
     - 1 (35 um)
     - ``nand2_1``
     - 200 um to group 2's NAND2s
   * - ``open``
     - 1 (35 um)
     - ``nand2_1``, ``inv_1``
     - 29 um
   * - ``stored``
     - 2 (127 um)
     - ``nand2_1``, ``inv_1``
     - 131 um
   * - ``stored_decrease``
     - 2 (118 um)
     - ``nand2_1``, ``inv_2``
     - 119 um
   * - response condition
     - 0 (48 um)
     - ``nand2_1``, ``inv_2``
     - 324 um to group 9's NOR2
   * - ``response_value`` [13]
     - 0 (62 um)
     - ``nor2_1``, ``inv_1``
     - 98 um
   * - ``response_value`` [8]
     - 9 (298 um)
     - ``nor2_1``, ``inv_2``
     - 337 um

Layers, masks and nets
----------------------

29 nets were routed again: the 13 new ones, the five old data nets, the four
condition nets and seven tie nets that lost a spare input. All of them lie
on Metal1 to Metal3 alone (``reports/eco_nets.txt``). Against release 2.0's
GDS, the top cell differs on Metal1 (22 shapes), Metal2 (126), Metal3 (93)
and in 71 Via1 and 216 Via2 placements; no cell instance and no layer from
Via3 up differs (``reports/masks.txt``, ``make eco-masks``, which fails on a
copy with one Metal4 box added). So five masks change: Metal1, Via1, Metal2,
Via2 and Metal3.

.. list-table:: Slack of the paths through the ECO's nets (ns, extracted wires, ``reports/eco_nets.txt``)
   :header-rows: 1

   * - scene
     - worst through an ECO net
     - whole design
   * - func, slow, setup
     - +2.27 (``stored_decrease``)
     - +0.81
   * - func, fast, hold
     - +0.17 (``done_error[2]``)
     - +0.08
   * - shift, slow, setup
     - +33.76
     - 
   * - shift, fast, hold
     - +0.17
     - 

Sign-off
--------

``signoff run`` of ``fal_top-eco`` on this build (with ``--record``,
which wrote its row in ``runs/signoff.csv``) gave SIGNOFF PASS with 31
checks. The [frozen] table found no change in ports, pins, pin order,
outline, placement, clock tree, base layers or any layer from Via3 up, and
the goals hold: no cell added, removed, resized or moved, 29 nets rerouted
(at most 40) and 39.11 mW (at most 49.99). That power averages the
workload run with ``short_row`` appended, so it is lower than release
2.0's 40.73 mW on the workload alone and not comparable with it one to one.
Setup +0.814 ns and hold +0.080 ns are release 2.0's, DRC, LVS and antennas
are clean, and the static drop at the workload is 1.95 mV (VDD) and
4.05 mV (VSS). The equivalence check proves the final netlist equal to the
patched RTL's netlist and the RTL check matches it to the patched RTL.
The bench passes on the RTL and the netlists (gatesim 24 of 24), coverage
is 99.7% of lines and 97.8% of branches, and the mutants are 28 of 30 and
19 of 20.

.. list-table:: The ECO's [frozen] figures against its goals (sign-off)
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - 0 each
   * - ``nets_rerouted``
     - 29
     - at most 40
   * - ``power_mw``
     - 39.11
     - at most 49.99

The own checks of release 2.0, run on the ECO'd top: scan shift through
all 20 chains (pass), the four-state check (pass, 11 outputs known), flat
timing with the lanes at both RC corners (+0.814 and +1.169 ns setup in
func and shift at slow with maximum RC, +0.080 ns hold at fast with
minimum RC), the netlist figures (8.000 pairs a cycle, 6 and 15 cycles),
the floorplan check with the 13 used spares left out (151 spare cells,
1.82% of the synthesized cells, farthest logic 489 um of 540), and each of
their failing cases. These ran on the first ECO layout of this session,
which differs from run 031 only in which of group 0's inverters drives the
shared condition net; the release rebuild runs them all again on the final
layout (record 025), with the grid at 1.25 times the peak workload.

Bench, model and mutants
------------------------

The patched model follows ``+revision`` (20 or 21). Sign-off takes at most
12 bench runs, and the locked list has 12, so the new tests run appended to
five of them (``+also``), each after both resets: ``short_row`` after the
workload, ``flicker_valid`` after ``gaps`` at CELL_W 16, ``table_race``
after ``resets``, ``flash_rule`` after ``sweep``, and ``info`` and
``abort_cut`` after ``registers``.

.. list-table:: The 2.1 bench (Verilator as sign-off runs it, and the simulator of the project's runs)
   :header-rows: 1

   * - RTL and revision
     - 12 runs
   * - 2.1 RTL, revision 21
     - all pass in both simulators
   * - 2.0 RTL, ``+revision=20``
     - all pass
   * - 2.0 RTL, ``+revision=21``
     - the five extended runs fail; ``flash_rule`` and ``flicker_valid`` on
       flash records, the others on INFO
   * - the locked bench on the 2.1 RTL
     - every run fails at start-up (INFO reads 0x2131)

Correction (record 027): the row for the 2.0 RTL at ``+revision=21`` does not
hold for the bench as committed. Run 033's patched bench fails all 12 runs
there at start-up, on INFO (REVISION 00, expected 21), before any flash
record is compared.

The old ``flicker`` and ``flash`` runs use one-line error frames as
fillers, so from 2.1 each filler clears the pairing, and their expected
counts now follow the revision (2 Hz: 2 flashes at 2.0, none at 2.1). Their
counts are exact at both revisions, but on the 2.1 RTL they no longer show a
real flicker being counted. ``flicker_valid`` does that with 13 full frames
at FRAME_RATE 8: flashes at the 2nd, 4th, 6th and 8th transition,
VIOLATION on the 4th flash and off again once the first leaves the window,
and after an error frame a fall that only opens and a rise that completes.

The open cases:

* V1.1-R1: with frame A cut at edge t and an ABORT applied at t+8, A's
  record is taken at t+15 and the aborted frame's at t+16. The ABORT's
  record latency is 8 cycles in the Latencies convention, not 7 as the
  interface said, which is corrected. ``abort_cut`` checks both cycles.
* The table gate with its clock inverted (record 023's bench gap): killed
  by ``table_race``, which writes table entries while beats of their
  segment stream and checks the change-over beat exactly.
* A frame that ends inside the last cell row: ``short_row`` sends such
  frames at CELL_H 2 and 3 and kills ``row_end`` stuck at 1 in all lanes.
  The lane-3-only form that sign-off draws stays equivalent at the ports.
* Held-open gates whose source changes between loads: none can be shown.
  The kit's SRAM model and datasheet keep the data output over a write
  with the read enable low (record 022, corrected), so the lane's stored
  word and the ring banks' holding registers reload the same word, and the
  APB capture copy is read only in the cycle after its load.
* A core reset held low from time 0 without an edge: ``reset_from_start``
  (``make eco-reset-from-start``) holds ``rst_n`` at 0 through its
  declaration and checks that no falling edge occurs. It passes in the
  sign-off's two-state simulator from zero start values and kills
  ``regs_config_reset``. From random start values it fails, because the
  lane table's clock gates have no reset term and a simulated reset acts
  only on an edge, so it is kept out of sign-off's list, whose gate-level
  runs start at random (seen: gatesim, seed 3). In silicon the flops'
  clear is level-sensitive. The other simulator starts four-state, where
  unknown to low is an edge, so it cannot hold this case.

Mutants. Sign-off's mutant run of the 2.1 top caught 28 of 30 and 19 of
20. Its three survivors are in record 023's list and equivalent at the
chip's ports (``done_silent`` and ``end_delay`` never reset, ``row_end``
stuck at 1 in lane 3 alone). The gating mutants on the 2.1 RTL and bench
(``make gating-mutants-eco``, 300 runs, 12.5 minutes) kill the same six
as in record 022, now also through ``flash_rule``, and the same 12
held-open gates and 6 reset terms survive for record 022's reasons. Only
``reset_from_start`` kills a reset term (``regs_config_reset``).

Not checked
-----------

No waveform was dumped; the ABORT latency rests on the bench's record of
``rec_valid`` each cycle. ABORTs at t+7 and t+9 were not aimed. The lane
level was not signed off again with the 2.1 bench. The GDS comparison
reads the top cell's own shapes and its instances; the cells' layouts are
compared by name and size only, and the lane's GDS is release 2.0's file.
