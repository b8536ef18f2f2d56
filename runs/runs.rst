Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty. Placement
figures use estimated wires and ideal clocks, so hold is only indicative
before the clock tree. Areas are standard-cell area after the stage.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 14 8 8 9 9 6 14

   * - run
     - commit
     - level and stage reached
     - result
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - 0e50fdf
     - lane, synthesis
     - SEGMENTS 49 chosen (`001 first synthesis <001-first-synthesis.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 250,314
   * - 002
     - 731b59c
     - top, floorplan
     - failed: ring column taller than the lane stack (`002 <002-top-floorplan.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 003
     - 231f2ca
     - lane, placement
     - placed at 8.51 ns (`003 placement <003-placement.rst>`_)
     - +0.942
     - 0
     - -0.436
     - not run
     - not run
     - 295,484
   * - 004
     - 231f2ca
     - top, placement
     - placed at 8.51 ns (`003 placement <003-placement.rst>`_)
     - +0.806
     - 0
     - -0.568
     - not run
     - not run
     - 352,326
   * - 005
     - 1bae574
     - lane, sign-off
     - routed, 8 checks open (`004 lane route <004-lane-route.rst>`_)
     - +0.881
     - 0
     - +0.108
     - 0
     - 0
     - 306,505
   * - 006
     - dff4f60
     - lane, sign-off
     - SIGNOFF PASS (`006 sign-off <006-signoff.rst>`_)
     - +0.881
     - 0
     - +0.108
     - 0
     - 0
     - 306,505
   * - 007
     - dff4f60
     - top, sign-off
     - SIGNOFF PASS (`006 sign-off <006-signoff.rst>`_)
     - +0.701
     - 0
     - +0.097
     - 0
     - 0
     - 324,634
   * - 008
     - c44a61f
     - both, own checks on the routed design
     - all pass but the power claim (`007 own checks <007-own-checks.rst>`_)
     - +0.778 (flat)
     - 0
     - +0.078 (flat)
     - 
     - 
     - 
   * - 009
     - 1a16a7f
     - both, outline attempts
     - 1.42:1 placed at -1.269, 1.52:1 placed at +0.776 (`008 outline <008-outline.rst>`_)
     - +0.776
     - 0
     - -0.637
     - 
     - 
     - 
   * - 010
     - 1a16a7f
     - both, clean rebuild with ``make signoff``
     - SIGNOFF PASS at both levels, own checks pass but the power claim
     - +0.701 (top)
     - 0
     - +0.097 (top)
     - 0
     - 0
     - 
   * - 011
     - a4d3eb2
     - top, global route on the new outline
     - 1.44:1, 12 tracks over the adjusted capacity, none short of tracks
       (`009 outline <009-outline.rst>`_)
     - +0.596
     - 0
     - +0.150
     - 12
     - 
     - 342,238
   * - 012
     - a4d3eb2
     - lane, sign-off on the new outline
     - SIGNOFF PASS (`010 sign-off <010-signoff-outline.rst>`_)
     - +0.932
     - 0
     - +0.075
     - 54
     - 0
     - 308,384
   * - 013
     - d8d9b23
     - top, sign-off without the ECO stage
     - SIGNOFF PASS (`010 sign-off <010-signoff-outline.rst>`_)
     - +0.566
     - 0
     - +0.075
     - 12
     - 0
     - 342,240
   * - 014
     - 1502e93
     - top, sign-off with the ECO stage
     - SIGNOFF PASS, 10 hold buffers added (`010 sign-off <010-signoff-outline.rst>`_)
     - +0.567
     - 0
     - +0.080
     - 12
     - 0
     - 342,297
   * - 015
     - 1502e93
     - both, own checks on the routed design
     - scan shift, four-state, flat timing at both RC corners and netlist
       figures pass (`011 own checks <011-own-checks.rst>`_)
     - +0.492 (flat)
     - 0
     - +0.091 (flat)
     - 
     - 
     - 
   * - 016
     - 8634e75
     - top, grid and power on the 1.44:1 outline
     - failed: ground taps' stubs carry no current, ground drop 16.46 of
       16.50 mV (`012 power and grid <012-power-grid.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 017
     - 98857c3
     - top, sign-off on the 1.42:1 outline
     - SIGNOFF PASS (`013 release <013-release.rst>`_)
     - +0.611
     - 0
     - +0.098
     - 39
     - 0
     - 344,297
   * - 018
     - 0a57c2d
     - both, own checks and grid and power on the 1.42:1 outline
     - all pass but the power claim (`012 power and grid <012-power-grid.rst>`_)
     - +0.613 (flat)
     - 0
     - +0.091 (flat)
     - 
     - 
     - 
   * - 019
     - 0a57c2d
     - both, release 1.0: clean rebuild with ``make signoff``
     - SIGNOFF PASS at both levels, own checks pass but the power claim
       (`013 release <013-release.rst>`_)
     - +0.611 (top)
     - 0
     - +0.098 (top)
     - 39
     - 0
     - 344,297
   * - 020
     - 22a59a1
     - top, release 1.1 ECO on the routed 1.0 top, sign-off and own checks
     - SIGNOFF PASS for ``fal_top-eco`` with its [frozen] table; scan,
       four-state, flat timing and netlist figures pass (`014 ECO
       <014-eco.rst>`_)
     - +0.611
     - 0
     - +0.098
     - 
     - 0
     - 346,149
   * - 021
     - 604e21c
     - both, grid of the 1.0 layout solved at the open engine's power
     - pass: peak 15.18 / 13.36 mV of 24 at 1.25 times, 52.1% of the
       density limit; the layout tool's solve as the cross-check
       (``doc/power.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 022
     - f0db429
     - both and the ECO'd top, release 1.1: clean rebuild with ``make
       signoff``
     - SIGNOFF PASS for ``fal_lane``, ``fal_top`` and ``fal_top-eco``, 1.0
       GDS byte for byte, own checks pass on the ECO'd top but the power
       claim (`015 release <015-release.rst>`_)
     - +0.611 (top)
     - 0
     - +0.098 (top)
     - 39 (1.0 top)
     - 0
     - 346,149
   * - 023
     - 380bbf0
     - lane, steps 1 and 2 of the power recovery, through routing
     - sign-off's power check: 8.50 to 7.79 mW (settings and cell counter
       gates, working tree) and 6.91 mW (one segment register), lanes of
       104 rows (`017 power recovery <017-power-recovery.rst>`_)
     - +0.892
     - 0
     - +0.091
     - 
     - 
     - 
   * - 024
     - 380bbf0
     - top, step 3, through routing
     - top's own power 21.56 to 12.08 mW; die 2,532.96 x 1,825.74 um,
       1.39:1, under the outline's 1.4:1 (017)
     - +0.594
     - 0
     - +0.095
     - 
     - 
     - 
   * - 025
     - 2073df9
     - both, lanes of 98 rows, full sign-off
     - lane 7.28 mW, top with lanes 41.19 mW; everything else passed but
       the record, and the top's RTL check read the queue's array as a
       memory (fixed in 3547741) (017)
     - +0.620 (lane), +0.863 (top)
     - 0
     - +0.078, +0.111
     - 
     - 0
     - 
   * - 026
     - 4710ce8
     - both with spare cells, through routing and sign-off
     - tie nets named like their cells broke the netlist written from the
       layout; the top's 8 groups left logic 531 um from a group (`018
       spare cells <018-spare-cells.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 027
     - 2e74839
     - both, pre-release ``make signoff`` of release 2.0
     - SIGNOFF PASS at both levels, own checks pass, lane 7.13 mW, top
       with lanes 40.73 mW (`019 closure <019-closure.rst>`_)
     - +0.814 (top)
     - 0
     - +0.080 (top)
     - 
     - 0
     - 318,897
   * - 028
     - 0e55630
     - both, release 2.0: ``make signoff`` from a clean clone with
       ``build/`` empty, then ``make handoff``
     - SIGNOFF PASS at both levels, own checks pass, GDS byte for byte run
       027's, hand-off check passed (`020 release <020-release.rst>`_)
     - +0.814 (top)
     - 0
     - +0.080 (top)
     - 
     - 0
     - 318,897
   * - 029
     - cd5ca7d
     - both, ``make signoff`` on the replaced build machine from an empty
       ``build/``
     - SIGNOFF PASS at both levels, own checks pass, GDS and sign-off figures
       those of run 028; the stricter antenna check passes; the top's VSS
       strip traced (`021 replaced machine <021-replaced-machine.rst>`_)
     - +0.814 (top)
     - 0
     - +0.080 (top)
     - 
     - 0
     - 318,897
   * - 030
     - 6b81441
     - both, RTL and the run 029 layout: mutants of the 2.0 clock gates
     - 12 of 17 held-open gates and all reset terms survive the bench, up
       to 2.02 mW each at sign-off's workload (`022 gating mutants
       <022-gating-mutants.rst>`_); the survivors of sign-off's mutant runs
       explained (`023 mutant survivors <023-mutant-survivors.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 031
     - eb56cc4
     - top, release 2.1 ECO on the run 029 layout: rules, spares, route of
       the touched nets, final stage, sign-off of ``fal_top-eco``
     - SIGNOFF PASS, 13 spare gates, 29 nets rerouted on Metal1 to Metal3,
       nothing above Metal3 changed (`024 ECO with spares
       <024-eco-spares.rst>`_)
     - +0.814
     - 0
     - +0.080
     - 
     - 0
     - 318,897
   * - 032
     - e73b5dc
     - both and the ECO, ``make signoff`` of release 2.1 from an empty
       ``build/``
     - SIGNOFF PASS for ``fal_lane``, ``fal_top`` and ``fal_top-eco``; GDS of
       lane and 2.0 top byte for byte release 2.0's, ECO's run 031's; own
       checks pass; the ECO'd top's 2160p grid run, grid summary and hand-off
       not finished (`025 release <025-release.rst>`_)
     - +0.814
     - 0
     - +0.080
     - 
     - 0
     - 318,897
   * - 033
     - e73b5dc
     - both and the ECO, ``make signoff`` and ``make handoff`` of release
       2.1 from an empty ``build/``, run again to completion
     - exit code 0 for both; SIGNOFF PASS for ``fal_lane``, ``fal_top`` and
       ``fal_top-eco``; GDS as run 032; own checks and the ECO'd top's grid
       summary pass (2160p: 10.62 / 17.82 mV); hand-off check passes with the
       ECO'd top (`025 release <025-release.rst>`_)
     - +0.814
     - 0
     - +0.080
     - 
     - 0
     - 318,897
   * - 034
     - 99045b2
     - both, the routed release 2.0 lane and top timed at 6.73 ns (148.5
       MHz) on copies of the locked constraints, each level alone and flat,
       both modes (``make timing-148``)
     - measured only: setup misses in the lane converter (L2 to L4), the
       ring's read chain (the bank's data 6.80 ns after its clock), T2, T3 and the lane
       settings crossing; shift, hold and the running maximum pass (`026
       timing at 148.5 MHz <026-timing-148.rst>`_)
     - -0.966 (flat)
     - -459.262
     - +0.080 (flat)
     - 
     - 
     - 
   * - 035
     - ed5c023
     - both and the ECO, sign-off's function checks and the bench on each
       RTL and revision, development build
     - release 2.1's bench as ``tb/`` and ``model/`` with ``+revision``:
       all bench lists pass at their revision, mutants as run 033 but the
       2.0 top's 27/30; wrong revisions fail at start-up on INFO, no
       revision stops at time 0 (`027 bench revisions <027-bench-revisions.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 036
     - 25cacfc
     - both and the ECO, ``make signoff`` from an empty ``build/`` with
       the common bench, then ``make handoff`` and ``make timing-148``
     - SIGNOFF PASS for ``fal_lane``, ``fal_top`` and ``fal_top-eco``; all
       three GDS byte for byte run 033's; sign-off figures as run 033's but
       the 2.0 top's mutants (27/30); own checks, grid summaries and
       hand-off pass; ``make timing-148`` equal to run 034 (`027 bench
       revisions <027-bench-revisions.rst>`_)
     - +0.814
     - 0
     - +0.080
     - 
     - 0
     - 318,897
   * - 037
     - 470772e
     - both, sign-off's function checks and the RTL proof, development build
     - release 2.1's RTL with revision 0x30: bench passes at +revision=30 +period_ns=6.73, mutants 28/30 and 18/20 (lane), 28/30 and 19/20 (top); equivalent to release 2.1 register by register (`028 release 3.0 <028-release-3.0.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 038
     - 27de274
     - lane, through the final stage at 6.73 ns, development build, then sign-off
     - release 2.1's lane built for 6.73 ns meets the clock in the flow (+0.510 placed, +0.160 routed); sign-off reads -0.265 ns on weak gates driving long wires (`028 <028-release-3.0.rst>`_)
     - +0.160
     - 0
     - +0.100
     - 
     - 0
     - 
   * - 039
     - 5399f6c
     - top, grid analysis of release 2.0's layout at 148.5 MHz, work tree
     - top VSS 19.26 mV at 1.25 times the peak with release 2.0's grid, 12.26 mV with a ground strap over the logic rows (`028 <028-release-3.0.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 040
     - a727e69
     - top, through the final stage with release 2.0's lanes, work tree
     - banks clocked 1.24 to 1.30 ns ahead of their capture registers, every read met; rst_n to the lanes' gate enables 5.20 ns in shift (`028 <028-release-3.0.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 041
     - 1022677
     - both, CI on a clean clone
     - failed: the post-route ECO test's setup case was set for 8.51 ns and could not be repaired at 6.73 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - 042
     - 0873068
     - both, to GDS with sign-off and the own checks, development build
     - lane ECO margin 0.5 ns: lane sign-off passes but the power goal (11.694 of 10.8 mW); top slack passes; flat slow func +0.033 ns, shift +0.253, hold +0.100 (`028 <028-release-3.0.rst>`_)
     - +0.003
     - 0
     - +0.107
     - 
     - 0
     - 
   * - 043
     - a9394af
     - lane, re-pipelined converter through the final stage, work tree
     - 284 registers a lane more for +0.061 ns on the flow's extraction; proved equal to release 2.1's at the ports; not merged (`028 <028-release-3.0.rst>`_)
     - +0.221
     - 0
     - 
     - 
     - 
     - 
   * - 044
     - 0873068
     - lane, synthesis with a price on switching, to sign-off's power, work tree
     - 11.515 mW and setup -0.118 ns; not taken (`028 <028-release-3.0.rst>`_)
     - -0.118
     - 
     - 
     - 
     - 
     - 
   * - 045
     - 0873068
     - both, CI on a clean clone
     - every step passed in 2,723 s under load
     - 
     - 
     - 
     - 
     - 
     - 
   * - 046
     - 6a348ca
     - top, re-balanced T1 to T3 through global route, work tree
     - T3 and queue head +2.9 and +1.3 ns, proved at the window by k-induction, but the ring's margin spent and the die 15 um wider; not merged (`028 <028-release-3.0.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 047
     - c1655d9
     - both, to GDS with pins and outline of release 2.0, sign-off with ``--record`` and the own checks, work tree
     - SIGNOFF OPEN at both levels (power goals); every other sign-off check passes; flat func -0.024 ns inside the lanes, top insertion 31.3% (`028 <028-release-3.0.rst>`_)
     - +0.088
     - 0
     - +0.098
     - 
     - 0
     - 319,173
   * - 048
     - b7f58be
     - both, to GDS with the ECO's sizing and the top's ``buf_16`` tree, lane sign-off and flat timing, work tree
     - lane sign-off setup +0.225 ns, flat func +0.160 ns, top insertion 27.6%; lane SIGNOFF FAIL only on the record, whose figures had moved (`029 <029-release-3.0-closure.rst>`_)
     - +0.225
     - 0
     - +0.099
     - 
     - 0
     - 
   * - 049
     - e5749d5
     - both, run 048 with synthesis pricing switching, sign-off with ``--record`` and the own checks, work tree
     - SIGNOFF OPEN at both levels (power goals: lane 11.626, top 61.306 mW); flat timing, insertion (27.5%) and flat spread (5.0%) met (`029 <029-release-3.0-closure.rst>`_)
     - +0.197
     - 0
     - +0.096
     - 
     - 0
     - 322,831
   * - 050
     - b7f58be
     - both, CI on a clean clone with an empty HOME
     - every step passed in 1,545 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - 051
     - 0847477
     - both, rebuild from an empty ``build/``, stopped
     - lane SIGNOFF OPEN (power goal) with its figures equal to run 049's; stopped once run 052 found the top's spares over 2% (`029 <029-release-3.0-closure.rst>`_)
     - +0.197
     - 0
     - +0.096
     - 
     - 
     - 
   * - 052
     - 5ef21a1
     - both, CI on a clean clone with an empty HOME
     - failed in the top's floorplan check: spares 2.13% of the synthesized cells, over 2% (`029 <029-release-3.0-closure.rst>`_)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 053
     - 532952c
     - top with spares at 1.9%, on run 049's lane, sign-off with ``--record``, work tree
     - SIGNOFF OPEN (power goal 61.278 mW, levels); insertion 27.3%, flat func +0.149 ns (`029 <029-release-3.0-closure.rst>`_)
     - +0.504
     - 0
     - +0.115
     - 
     - 0
     - 321,628
   * - 054
     - 532952c
     - both, CI on a clean clone with an empty HOME
     - every step passed in 2,274 s, beside a rebuild
     - 
     - 
     - 
     - 
     - 
     - 
   * - 055
     - 532952c
     - both, rebuild from an empty ``build/`` with an empty HOME, ``make signoff`` and ``make handoff``
     - lane SIGNOFF OPEN (power goal); top SIGNOFF FAIL on the record's wire length (run 049's figures in that commit) with the power goal open; every own check and the grid summary pass; hand-off passes; GDS equal to runs 049 and 053 (`029 <029-release-3.0-closure.rst>`_)
     - +0.197
     - 0
     - +0.096
     - 
     - 0
     - 321,628
   * - 056
     - 5b9a5f6
     - both, CI on a clean clone with an empty HOME
     - every step passed in 1,226 s, beside a rebuild
     - 
     - 
     - 
     - 
     - 
     - 
   * - 057
     - 18cd61e
     - both, release rebuild from an empty ``build/`` with an empty HOME, ``make signoff`` and ``make handoff``
     - release 3.0: lane and top SIGNOFF OPEN on the power goals alone (top's ``levels`` with the lane), record checks pass; every own check and the grid summary pass; hand-off passes; GDS equal to runs 049, 053 and 055 (`030 <030-release-3.0-rebuild.rst>`_)
     - +0.197
     - 0
     - +0.096
     - 
     - 0
     - 311,716
