005 Top clock trees and routing
===============================

The top was taken from placement through its clock trees, routing, GDS and
sign-off (``make top-routed``). Port buffers go in at the clock tree stage,
the ``clk`` trunk runs down the lane-to-ring channel and branches at
mid-height west to the four lanes and east over the ring channels, and the
trees are balanced against the lanes' insertion delay from their routed
views. 721 antenna diodes sit beside the lanes' inputs and the gates they
drive, because the lanes' abstracts carry no antenna data.

Most of the 7,784 buffers after placement came from timing-driven placement:
3,065 behind flop outputs and a tie-high tree of 659 buffers for 2,205 reset
pins. Repair at the clock tree stage removed 3,840 of them. The ring banks'
1,832 tied pins keep a tie cell each, because sharing them would add wire
along the bank pin rows, where routing is tightest.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ns)
     - hold (ns)
     - overflow (tracks / edges)
     - DRC
     - cell area (um2)
   * - 1
     - the lane's layer adjustments (Metal2 0.65, Metal3 0.5)
     - global route
     - +0.79
     - +0.08
     - 3,514 / 2,330
     - 
     - 320,000
   * - 2
     - plus a region cut in the channel
     - global route, rejected
     - +0.73
     - +0.09
     - 3,707
     - 
     - 320,000
   * - 3
     - Metal2 and Metal3 at 0.3, cell-area cuts 0.5 and 0.3
     - final
     - +0.82
     - +0.05
     - 1,540 / 1,372
     - 0
     - 319,000
   * - 4
     - port buffers kept, a buffer at the ``pclk`` port
     - final
     - +0.82
     - +0.07
     - 1,821 / 1,616
     - 0
     - 322,000
   * - 5
     - routed lane views, hold margin 0.1 ns at global route
     - sign-off
     - +0.934
     - +0.0125
     - 
     - 0
     - 323,000
   * - 6
     - routed lane views, hold margin 0.15 ns at global route
     - sign-off
     - +0.909
     - +0.083
     - 1,435 / 1,306
     - 0
     - 326,900

Run 3 failed sign-off's electrical check on the lanes' ``clk`` pins, whose
placed views carried 2 pF, and on ``presetn``, which had no port buffer.
From run 5 on the top reads the lanes' routed views (0.057 pF at ``clk``,
insertion 0.91 ns at the slow corner). The hold margin of 0.15 ns at global
route is there because hold into the bank address pins lost about 0.07 ns
between global route and sign-off, which left run 5 with only 12.5 ps at
the fast corner. The overflow of runs 3 to 6 is over the adjusted capacity
only; no edge is short of real tracks.

Runs 1 to 6 were made on the synthesis from before the RTL changes of the
review of the changed design. The sign-off run of the committed RTL is
record 006.
