011 Own checks on the 1.44:1 layout
===================================

The project's own checks ran on the routed databases and netlists of commit
1502e93 (the top with its ECO stage), each with its failing case:
``make gate-checks`` with the routed netlists, ``make flat-timing-final``,
``make netlist-figures netlist-figures-fails`` and the floorplan checks of
both levels.

Floorplan: the top is 2,592.96 x 1,803.06 um, 1.438:1, and holds to its
targets (macros, pin sides, chains, layers, supply pins, outline between
1.4:1 and 1.6:1). The same check on the first signed-off outline, 2,473.92
x 1,954.26 um, fails with "outline 1.266:1 outside 1.4:1 to 1.6:1" (and
with the pins that its smaller height leaves inside the die).

Scan shift: all 20 chains of the top and the lane's four flush their
patterns with no bit wrong. The copy with two scan connections swapped fails
(401 of 582 flops measured on chain 1, 896 bits wrong).

Four-state reset check: after both resets no control output is unknown;
the copy with an unreset register fails.

Netlist figures: the bench's workload on the lane's routed netlist inside
the top's measures 8.000 pixel pairs a cycle, a luminance latency of 6
cycles and a record latency of 15, the RTL's figures. The run fails on a
lane with a luminance flop stuck and on a log with a record latency of 19.

Flat timing across the hierarchy, the routed netlists of both levels with
their wires extracted at each RC corner (capacitance 1.12 times nominal at
the slow corner, 0.88 at the fast), propagated clocks, no limit violations:

.. list-table::
   :header-rows: 1

   * - corner, RC and mode
     - setup WNS (ns)
     - hold WNS (ns)
   * - slow, maximum RC, func
     - +0.492
     - +0.259
   * - slow, maximum RC, shift
     - +1.106
     - +0.259
   * - fast, minimum RC, func
     - +3.511
     - +0.091
   * - fast, minimum RC, shift
     - +5.431
     - +0.091

Flat setup at the slow corner reads 0.075 ns below the top's sign-off
(+0.567), because flat timing counts the port budgets from the mean clock
arrival of all registers, the lanes' included, and reads the lanes' own
paths with the top's wires around them. The ten guards of the flat runs
(a missing or wrong RC-corner SPEF, the top's SPEF in the lane's place, a
lane left unlinked, a port renamed, a net cut from a SPEF, a clock at half
its period, 0.5 ns of hold uncertainty and a fanout limit of 2) each fail
as they must.

The grid and power analysis on this layout is in record 012.
