004 Lane clock tree, routing and sign-off
=========================================

The lane was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS (``make lane-routed``), and signed off
with ``signoff run signoff/fal_lane.toml``. Repair runs in four timing
scenes, both modes at the slow and the fast corner, so that the scan chains
get hold repair too.

Three runs decided the hold repair into the SRAM.

.. list-table::
   :header-rows: 1

   * - run
     - hold repair
     - result
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - 1
     - 0.1 ns margin at global route
     - routed and signed off
     - +0.899
     - +0.024 (SRAM A_DIN, fast)
     - 306,349
   * - 2
     - flat 0.18 ns margin at global route
     - stopped at global route: 499 hold buffers on 656 endpoints
     - 
     - 
     - 310,406
   * - 3
     - 0.08 ns more hold uncertainty at the SRAM's clock pin, during repair
       only
     - routed and signed off
     - +0.881
     - +0.108
     - 306,505

Hold at the SRAM inputs reads about 0.08 ns better on global routes than at
sign-off, which is why run 1 came so close. Run 3 spends 30 hold buffers
where run 2 spent 499, because only the SRAM's inputs get the extra margin.

Sign-off of run 3, slack in ns:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, slow
     - +0.881
     - +0.351
   * - func, typical
     - +1.841
     - +0.200
   * - func, fast
     - +2.360
     - +0.108
   * - shift, slow
     - +26.90
     - +0.351
   * - shift, fast
     - +28.73
     - +0.108

TNS is 0 in every scene. The tree has 568 buffers in 7 levels, insertion
1.001 ns at the slow corner, skew 0.168 ns and typical clock slew 106 ps.
Global routing had no overflow (14 edges over the adjusted capacity, all
with free tracks), the router and KLayout DRC (with the extra rules) found
no marker, LVS passed, and one antenna diode was enough. The routed netlist
is proved equal to the RTL.

Open in that run: the bench did not build at the lane's level, because the
lane's sign-off configuration had no entry for the ring banks' SRAM, which
the whole design's bench simulates; with it, power and IR drop had no
activity. Five unread inputs (``cfg_cell_w`` bits 0, 1, 2 and 5 and
``test_mode``) had no allowance. Both are fixed in the configuration since.
