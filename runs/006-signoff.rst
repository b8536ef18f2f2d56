006 Sign-off of both levels
===========================

Both levels were signed off on the routed layouts of commit dff4f60, with
the RTL frozen at 4f6fc04: ``signoff run signoff/fal_lane.toml --record``,
then ``signoff run signoff/fal_top.toml --record``. Both end in SIGNOFF PASS
(excerpts in ``runs/signoff/``, figures in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - fal_lane
     - fal_top
   * - setup slack, func, slow / typical / fast (ns)
     - +0.881 / +1.841 / +2.360
     - +0.701 / +3.061 / +3.644
   * - setup slack, shift, slow (ns)
     - +26.90
     - +0.972
   * - hold slack, worst (fast corner) (ns)
     - +0.108
     - +0.097
   * - clock latency / skew (ns), clock slew (ps)
     - 1.001 / 0.168, 106
     - 1.793 / 0.222, 131
   * - router and KLayout DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - power at the workload (mW)
     - 8.30
     - 54.33, four lanes included
   * - static drop at the workload (sign-off)
     - 0.055% (0.66 mV)
     - 0.507% (6.09 mV)
   * - mutants caught, all modules / control
     - 26 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - passed (at least 90%)
     - 99.7% / 99.6%
   * - die (um), utilization reported by sign-off
     - 1,392.00 x 434.70, 60.1%
     - 2,473.92 x 1,954.26, 84.9%

The top's shift-mode setup slack is the reset bound: in test mode rst_n
drives every clear pin through its buffer tree, which must settle within the
8.5 ns bound. Sign-off times the top with the lanes' Liberty views, so the
project's flat timing (record 007) checks the paths inside the lanes
together with the top's.

The lane's four surviving mutants are lost resets of pipeline flops that
reload from reset values within one cycle of reset (``eol_l1``,
``cnt_dec``, ``frame_error``) and an inverted table write enable, which is
equivalent because the configuration registers hold their values between
writes. The top's survivor is one table entry's gate clock inverted, which
loads the same data half a cycle later and is equivalent in zero-delay
simulation.

Not checked by sign-off and covered by the project's own scripts: the scan
chains, the four-state reset behaviour, flat timing, current density and
the grid at 1.25 times the workload's power (record 007). Density fill was
not checked (sign-off's note), and the SRAMs are black boxes to DRC.
