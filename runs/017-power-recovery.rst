017 Power recovery of release 2.0
=================================

The breakdown of release 1.1 (record 016) showed that clocking draws most of
the block's power: 61% at the open engine, with the top's registers idle in
almost nine cycles of ten. Each step below was synthesized and laid out
through routing (about two minutes a level), and judged by the sign-off
command's power check at sign-off's workload (``signoff run --only power``).
Steps 1 and 2 ran on the lane of 104 rows, step 3 on the top with those
lanes; steps 4 and 5 are the outline change and the closure.

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 18 18

   * - step
     - change
     - lane (mW)
     - top, own (mW)
     - setup lane / top (ns)
   * - 
     - release 1.1 (run 022)
     - 8.50
     - 21.56
     - +0.932 / +0.611
   * - 1
     - lane: settings behind one gate that opens on a change, cell counter's
       stored, total and output words behind their load conditions
       (working tree, committed with step 2)
     - 7.79
     - 
     - 
   * - 2
     - lane: one segment register a converter in place of three (380bbf0)
     - 6.91
     - 
     - +0.892 / 
   * - 3
     - top: gates on the ring banks' buffers and holding registers, queue
       entries, ring operands, maximum tracking, flash history, record,
       count and port words, register block's transfer copy, response and
       settings (380bbf0)
     - 
     - 12.08
     - / +0.594
   * - 4
     - lanes of 98 rows for a 1.44:1 die (2073df9), full sign-off
     - 7.28
     - 12.0 (41.19 with lanes)
     - +0.620 / +0.863
   * - 5
     - load conditions kept inside the gates that open in reset, queue
       storage as packed words, spare cells (record 018); pre-release
       build (record 019)
     - 7.13
     - 12.1 (40.62 with lanes)
     - +1.070 / +0.909

Step 1 alone moved the lane's registers as planned (settings 0.20 mW, cell
counter 0.19 mW), and its combinational cells read 0.35 mW lower, from a
new placement with fewer repair buffers. Step 2 took out 48 flops of 6 uW
each (0.31 mW) and the leaf buffers that clocked them. The lane's setup
margin held at +0.89 ns, so the three copies were not needed for timing.
Step 3 took the top's own power from 21.56 to 12.08 mW. Of the 1,800 gated
flops, the ring banks' write buffers and holding registers saved 3.0 mW, the
queue 1.3 mW, the flash unit 1.6 mW and the register block 0.7 mW (from the
per-instance reports). Its clock tree fell from 4.12 to 2.41 mW, because
most leaves now sit behind gates that are shut, and its repair buffers by
0.34 mW. The capture registers, ``out_luma`` and the window's datapath,
which still load every cycle, kept their power.

Taller lanes cost the lane 0.37 mW in step 4 (longer wires in a 1,578 um
strip), which step 5's new placement mostly won back. Nothing was tried that
did not save, so no step was undone. The gates add no level of logic to a
register's data path. Their enables are timed by the sign-off's setup and
hold checks at both corners, which pass at both levels.

The equivalence checker proves the RTL of step 5 equal to release 1.1's
(``make rtl-equivalence``): the top register by register, with each of its
31 gates as an enable; the lane from reset with registers free, since the
two removed segment copies have no partner, with its 53 gates as enables.
The proof fails, as it must, on a table gate with its write term inverted
(exit 1), on the APB transfer loaded on ``psel`` alone (exit 1), and on an
undeclared renamed register (exit 3). The declarations are in
``signoff/power_registers.txt``.

The mutant runs of the sign-off (30 mutants over all modules and 20 in
control logic at each level) pass their bars. Their survivors are listed
in the sign-off reports and in record 019; none of them is a gate's enable
held open, so no survivor of the new gating had to be explained by power.
