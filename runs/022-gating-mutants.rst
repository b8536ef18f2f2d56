022 Gating mutants of release 2.0
=================================

Release 2.0 added 17 clock gates to the RTL, four in the lane and 13 at the
top. They stand for four gate cells in each lane and 31 in the top's
netlist, because the ring banks, queue entries and maximum trackers are
instantiated more than once. The specification (Power recovery, Function and
test) claimed that a gate held open that opens on a change, or an enable
without its reset term, changes power and not function, and that a held-open
gate that stands for a load condition makes its registers load in other
cycles, which the testbench sees. This record tests the claim with the
locked testbench and measures the power of every mutant that survives.

The mutants are listed in ``tests/gating_mutants.txt``: each new gate with
its enable held at 1 (17), and each of the six enables with a ``|| !rst_n``
term with that term taken away. A mutant changes the module, so every copy
of the gate changes with it: eight ring banks, four queue entries, both
maximum trackers, and the lane's gates in all four lanes. The table gate of
the lane is release 1.0's and has no mutant. A control mutant holds the ring
banks' write buffers shut and must be killed.

How it was run
--------------

``make -j3 gating-mutants`` (``scripts/gating_mutants.py``) copies ``rtl/``
once a mutant, replaces the listed text, which must stand exactly once in
its file, and runs every line of both levels' bench lists at RTL in the
simulator, 24 runs a mutant. The two lists hold the same twelve runs on the
same sources in another file order, and no verdict differed between them.
A run fails on a non-zero exit or a log without ``BENCH PASS``. A run that
did not build, crashed or timed out (300 s) would be counted as such and
fail the target, and none did. The unmutated RTL passed all 24 runs first.
The 600 runs took 25 minutes on three cores. The table was run twice with
the same verdicts, because the first pass's logs were removed when the
copies were prepared again after a change to the script.

Kills and survivors
-------------------

The control was killed by 20 of its 24 runs (``sweep`` checks no record and
``registers`` one), and so were the held-open gates of the ring banks' write
buffers, the queue entries and the first ring operands. Two more held-open
gates were killed by fewer runs, so 5 of the 17 were killed in all. Every
reset term survived.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 42

   * - mutant
     - copies
     - flops
     - verdict (failing runs, test/seed)
     - reason
   * - ``lane_config_open``
     - 1 a lane
     - 41
     - survived
     - opens on a change, so the settings reload the value they hold
   * - ``lane_config_reset``
     - 1 a lane
     - 41
     - survived
     - reset term (see below)
   * - ``cells_stored_open``
     - 1 a lane
     - 18
     - survived
     - ``captured`` changes only after a read in the kit's SRAM model, so the
       copy equals the one loaded under ``read_l6``
   * - ``cells_total_open``
     - 1 a lane
     - 25
     - killed (gaps/2, gaps/3, recovery/4)
     - the total and its column move on while the write-back waits behind
       a read, and only cells taller than one line write back
   * - ``cells_count_open``
     - 1 a lane
     - 18
     - survived
     - ``send`` is also the load condition inside the register's process
   * - ``cells_count_reset``
     - 1 a lane
     - 18
     - survived
     - reset term
   * - ``bank_buffer_open``
     - 8 banks
     - 408
     - killed (10 tests)
     - the buffer moves on before the macro has taken it
   * - ``bank_hold_open``
     - 8 banks
     - 336
     - survived
     - ``capture_data`` changes only after a read in the SRAM model, and the
       open gate loads it at the same edge as ``capture_valid`` does
   * - ``queue_entry_open``
     - 4 entries
     - 336
     - killed (10 tests)
     - every entry loads in every cycle, so the queue holds only the newest
       operands
   * - ``ring_first_open``
     - 1
     - 84
     - killed (10 tests)
     - ``above`` and ``left`` are overwritten by the second operand read
   * - ``ring_second_open``
     - 1
     - 84
     - survived
     - ``upper`` and ``corner`` are read only in the cycle after their load
       (``combine``)
   * - ``max_open``
     - 2
     - 64
     - survived
     - the load condition is also inside the process
   * - ``max_reset``
     - 2
     - 64
     - survived
     - reset term
   * - ``flash_history_open``
     - 1
     - 127
     - survived
     - ``done`` and ``silent`` are also inside the process
   * - ``flash_history_reset``
     - 1
     - 127
     - survived
     - reset term
   * - ``flash_record_open``
     - 1
     - 60
     - survived
     - the record fields are read only under ``record_valid``, the cycle
       after their load
   * - ``flash_count_open``
     - 1
     - 92
     - survived
     - the count fields are read only under ``count_valid``, the cycle after
       their load
   * - ``flash_port_open``
     - 1
     - 64
     - survived
     - ``count_valid`` and the clear to zero are inside the process
   * - ``flash_port_reset``
     - 1
     - 64
     - survived
     - reset term
   * - ``regs_capture_open``
     - 1
     - 42
     - survived
     - the APB slave holds the transfer from its start until the core has
       seen the request drop, so every copy is the same
   * - ``regs_serve_open``
     - 1
     - 30
     - killed (violations/12)
     - the response is taken some cycles after the serving one, which
       shows when a violation lands in between
   * - ``regs_config_open``
     - 1
     - 117
     - survived
     - ``apply`` and the address hits are inside the process
   * - ``regs_config_reset``
     - 1
     - 117
     - survived
     - reset term
   * - ``control_bank_buffer_shut``
     - 8 banks
     - 408
     - killed (10 tests)
     - control, no write reaches a bank

Flops are counted in the routed netlists, from each gate cell's output
through the clock buffers behind it. The reset terms survive because the
reset reaching the registers goes from unknown to low at the start of every
bench run, which the RTL takes as a falling edge, so the registers reset
at once and the clock edges during reset load nothing new. This bench
therefore cannot show the case that the terms are there for, a reset that
is low from power-up without an edge.

The claim holds for the settings gate and the reset terms, but not for load
conditions in general. Eleven of the 16 held-open gates that stand for a
load condition survive, in three groups:
the gate's condition is also written inside the register's process (five
gates), the registers are read only in the cycle after their load (three),
or their source holds still between loads (three, one of them the APB
transfer). Two of the last group rest on the SRAM holding its read data over
a write with the read enable low, and the kit's macros do that. In the kit's
behavioral model (module ``SRAM_1P_behavioral_bm_bist``, its clocked
process, which both macros instantiate) the output register loads only on a
read or a write-through. Each macro's datasheet (Operation Tables, Timing
Diagrams) keeps a write apart from a write-through, and its diagram changes
the output on a read and a write-through only. In each macro's netlist the
control block gates the read clock with the registered read enable, and only
that clock reaches the sense amplifier flop that drives ``A_DOUT``. The
Liberty of both cells (bus ``A_DOUT``) has one unconditional rising-edge arc
from ``A_CLK`` and says nothing either way. The lane and the banks never
write with the read enable high, so ``captured`` and ``capture_data`` change
only at the edge after the macro is clocked for a read. Held open, either
gate reloads the same word until the edge at which the gated register takes
the next read's word, so ``cells_stored_open`` and ``bank_hold_open`` are
equivalent on the kit's macros and cost power alone. The comment in the
lane's RTL that says the macro does not keep its output over a later write
is wrong. Corrected in release 2.1: this paragraph had left open, on that
comment, whether the two survivors are harmless.

Power of the survivors
----------------------

Each survivor's power was measured on the 2.0 layout of run 029, a rebuild
of commit cd5ca7d whose GDS is byte for byte release 2.0's, at sign-off's workload, the bench's workload
run from time 0 (``make -j3 THREADS=1 gating-mutants-power``, started in
parts while the release build still held most of the cores). For a held-open
gate, a copy of the routed netlist of its level gets the gate cells' GATE
pin tied high, and the bench's workload run goes through the power steps of
the Makefile: the gate-level run with the activity of every net, one
activity file a level, and the open engine's power of each lane and of the
top on the routed DEF and the SPEF of the layout tool's bench_workload run
(the layout is unchanged, so are its wires). The unmutated netlists ran
through the same steps. Their activity file is byte for byte the build's
own, and their power equals the build's bench_workload reports: lanes 7.1728
to 7.1772 mW, top 11.849 mW, 40.55 mW with its lanes. A gate-level run took
about 8 minutes on one core.

A reset term cannot be taken out of a routed netlist, so those rows are
derived, not simulated at gate level. The RTL workload run of each such
mutant and of the unmutated RTL counts the rising edges of the gate's
clock, and the difference is priced at the energy that the gate's
registers draw at their clock pins for one edge. That energy comes from the
open engine's per-instance report of the unmutated layout with the
register data held (``HOLD_REGISTER_DATA``), divided by the gated clock's
edges in the gate-level run.

.. list-table:: Power at sign-off's workload, open engine (mW)
   :header-rows: 1
   :widths: 24 12 8 18 18

   * - mutant
     - how
     - flops
     - each lane
     - top with its lanes
   * - ``lane_config_open``
     - simulated
     - 41
     - +0.2639
     - +1.056
   * - ``cells_stored_open``
     - simulated
     - 18
     - +0.1204
     - +0.482
   * - ``cells_count_open``
     - simulated
     - 18
     - +0.0576
     - +0.230
   * - ``bank_hold_open``
     - simulated
     - 336
     - 0
     - +2.015
   * - ``ring_second_open``
     - simulated
     - 84
     - 0
     - +0.431
   * - ``max_open``
     - simulated
     - 64
     - 0
     - +0.405
   * - ``flash_history_open``
     - simulated
     - 127
     - 0
     - +0.794
   * - ``flash_record_open``
     - simulated
     - 60
     - 0
     - +0.378
   * - ``flash_count_open``
     - simulated
     - 92
     - 0
     - +0.574
   * - ``flash_port_open``
     - simulated
     - 64
     - 0
     - +0.408
   * - ``regs_capture_open``
     - simulated
     - 42
     - 0
     - +0.267
   * - ``regs_config_open``
     - simulated
     - 117
     - 0
     - +0.741
   * - ``lane_config_reset``
     - derived
     - 41
     - -0.000034
     - -0.000137
   * - ``cells_count_reset``
     - derived
     - 18
     - -0.000015
     - -0.000058
   * - ``max_reset``
     - derived
     - 64
     - 
     - -0.000052
   * - ``flash_history_reset``
     - derived
     - 127
     - 
     - -0.000104
   * - ``flash_port_reset``
     - derived
     - 64
     - 
     - -0.000053
   * - ``regs_config_reset``
     - derived
     - 117
     - 
     - -0.000097

A held-open gate on the settings costs each lane 0.26 mW, close to the
0.20 mW that the specification gives for that change, and the three lane
survivors together 0.44 mW a lane. At the top the nine survivors add
6.01 mW to the 40.55 mW of the design, the ring banks' holding registers
2.02 mW of it. Every lane drew exactly its unmutated power in the top's
mutant runs, and the top its own in the lanes' runs. The engine gives its
totals to five digits (0.0001 mW for a lane, 0.001 mW for the top).

The reset terms are worth nothing at this workload. Without its term a gate
stays shut through the 10 clock edges of the workload run's reset, and the
registers' clock pins take 0.7 to 5.3 pJ an edge (1.76 pJ for the lane's 41
settings flops, 43 fJ a flop), so each such mutant saves 0.05 to 0.14 uW. Its
reason to exist is function, not power.

Not checked: the macros' output over a write was read from the kit's model,
datasheets and netlists, not simulated at transistor level, and no kit text
states it in words for a write that follows a read. The reasons in the table
come from the RTL and the runs' error lines, and none was traced in a
waveform. The derived rows leave out the gate cell and the clock buffers
behind it, and the simulated rows keep the enable logic of a held-open
gate, which synthesis would remove. The layout tool's power engine was not
run on the mutants, and no other workload was measured.
