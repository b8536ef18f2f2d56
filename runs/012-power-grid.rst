012 Power and grid on the routed layout
=======================================

The power and grid analysis was rebuilt (``doc/power.rst`` gives the
method): each workload is a gate-level run of the bench's power test on the
routed netlists of both levels, and each level's power run reads the wires
that it extracts from its own routed database. The SRAMs' access power is
counted wherever the workload accesses them. The lane SRAM is not accessed
at cells of one line, the short frames' geometry, so its figure there is
leakage; at 2160p it draws 3.09 mW in the four lanes.

The first run on the 1.44:1 outline (commit 8634e75, run 016) failed the
grid check at the top: every ground tap's stub "carries no current", and
the ground rail's drop at 1.25 times the peak workload was 16.46 mV of the
top's 16.50 mV. With one row of die margin the ground taps' TopVia2 arrays
lay under their 10 um pins, so no current ran along a stub. The check also
stopped on a bridge over an end bank, where the banks' own via arrays below
it were taken for the tap's. The die margins went to four rows (record 009),
and the tap tracing keeps to the via arrays between the bridge and the
stub's layer. The failing cases of the grid and power runs now also check
that they fail for the reason that they plant.

On the 1.42:1 layout of commit 0a57c2d (run 018), at 1.25 times each
workload's power (from ``build/fal_top/grid/summary.rpt``):

.. list-table::
   :header-rows: 1

   * - run
     - power (mW)
     - lane VDD / VSS (mV)
     - top VDD / VSS (mV)
     - sum VDD / VSS (mV, at most 24)
     - worst density (of the 70% limit)
     - role
   * - peak
     - 44.81
     - 2.48 / 2.99
     - 10.90 / 8.26
     - 13.38 / 11.25
     - 41.5%
     - required
   * - peak_2160p
     - 42.87
     - 2.48 / 3.00
     - 9.94 / 7.10
     - 12.42 / 10.10
     - 38.1%
     - 
   * - random
     - 59.08
     - 2.58 / 3.07
     - 12.22 / 9.27
     - 14.80 / 12.34
     - 53.7%
     - margin
   * - still
     - 49.39
     - 2.51 / 3.03
     - 11.71 / 8.63
     - 14.22 / 11.66
     - 45.7%
     - margin
   * - fade
     - 49.51
     - 2.51 / 3.04
     - 11.70 / 8.67
     - 14.22 / 11.71
     - 45.8%
     - margin
   * - flash
     - 47.51
     - 2.49 / 3.02
     - 11.40 / 8.49
     - 13.89 / 11.51
     - 44.0%
     - margin

The short-frame peak run draws 1.94 mW more than the 2160p one and is the
required run. Its worst density is a TopVia2 cut of the ground tap south 2
(2.9 mA), and no tap path carries more than 12.2 mA, 26% of its rail's 46.6 mA. The
open timing engine reads 55.68 mW for the same peak activity and wires,
against the layout tool's 44.81 mW: the whole difference is the scan flops'
internal power (27.84 against 16.42 mW). Scaled to the open engine's figure
the required run reads 16.51 / 13.84 mV and 51.6%, still within the limits.
Sign-off's power check reads 55.48 mW.

The power claim, second attempt: of the five workloads at the short
geometry, the peak one draws the least in the signed-change datapath (0.331
mW, against 0.529 mW under random frames) and in the sum datapaths (0.545
against 0.839 mW), in the model's toggles as in the simulation's. Together
they are 2.0% of the design under the peak workload. Neither reading of the
claim holds, and the item stays in ``signoff/pending``.

Failing cases, each seen to fail for its reason: the required run with the
bridge of ground tap south 2 removed, the summary with the top's drops
tripled, an activity file naming a net that the design lacks, and a missing
activity file for the model.
