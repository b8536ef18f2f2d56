007 Own checks on the routed design
===================================

The project's own checks ran on the routed netlists and databases of commit
c44a61f (``make gate-checks`` with the routed netlists, ``make
flat-timing-final``, ``make grid-analysis power-model`` and their failing
cases).

Scan shift: all 20 chains of the top (581 to 582 flops through each lane,
920 in each of the top's three ``clk`` chains, 83 in its ``pclk`` chain) and
the lane's four flush a walking one, an alternating and a random pattern
with no bit wrong. A copy of the lane netlist with two scan connections
swapped fails (572 of 582 flops on chain 1, 306 bits wrong).

Four-state reset check: after both resets at their minimum lengths no
control output is unknown, and the data outputs are 0 while their valid is
low. A copy of the top netlist with the reset of the measured-frame register
tied off fails (STATUS reads X).

Flat timing across the hierarchy, the top's and the lane's routed netlists
with their extracted wires and propagated clocks:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS (ns)
     - hold WNS (ns)
   * - slow, func
     - +0.778
     - +0.320
   * - slow, shift
     - +0.665
     - +0.320
   * - fast, func
     - +3.612
     - +0.078
   * - fast, shift
     - +5.190
     - +0.078

TNS is 0 in every run. Both corners use the one nominal extraction of each
level, so flat hold at the fast corner does not include the minimum RC that
sign-off applies. Five bad inputs (a missing SPEF, a renamed lane port, an
unlinked lane, a lane SPEF short of one net, a clock at half its period)
each fail.

Grid at 1.25 times the workload's power, fed from the five taps of each rail
(details in the power and grid report, ``doc/power.rst``): the worst drop is
10.12 mV (VDD) at the top and 3.05 mV (VSS) in a lane, against 16.5 and
7.5 mV, so at most 12.8 mV for both levels against 24 mV. The worst current
density is 3.11 mA in one TopVia2 cut of the VSS south tap 2 array, 44.5% of
the 70% limit. With that tap's bridge removed the connectivity check fails,
as it must.

Power model: the signed change is the busiest datapath word (4.71 toggles a
cycle simulated, 5.11 by the dual-bit-type model), but the signed-change and
sum datapaths draw only 1.7% of a lane's power and 6.0% of the top's. The
requirement's claim is not shown and stays open.
