Clock tree: insertion over the limit
====================================

The first clock trees were built as the plan designs them: a spine along the middle channel to the centre, a trunk east and west with a tap for the west region and one per lane column, padding buffers to equalize the taps, the tree builder below each tap, the capture flops of each lane on one leaf right after its root mux, and an input buffer and delay cell on every lane data pin.
The clock report after the tree (estimated parasitics) gives:

::

   mode   corner        clock       sinks  min_ns  max_ns  mean_ns  skew_ns  result
   func   ss_100C_1v60  core_clk     7236   3.617   4.363    4.121    0.746  FAIL insertion over 3.5, skew over 0.7
   func   ss_100C_1v60  lane3_clk     873   0.696   3.270    2.425    2.575  FAIL insertion over 3.0
   shift  ss_100C_1v60  core_clk    10728   2.948   6.794    4.397    3.846  FAIL insertion over 3.5, skew over 0.7

The taps themselves sit at about 4.1 ns at ss, so the spine, trunk and padding already take most of the 3.5 ns before the column trees start.
The lane domains of lanes 2 and 3 were placed far from their root muxes (the lanes do not follow their columns, see the placement record), which stretches the lane 3 branch to 3.3 ns and puts the lane flops up to 6.8 ns from the pin in shift mode.

The capture budget, by contrast, holds at both corners on every lane:

::

   lane 2 PASS: ss_100C_1v60 spread 0.000 ns, worst difference 0.070 ns (0 bits over); ff_n40C_1v95 spread 0.000 ns, worst difference -0.042 ns (0 bits over)

Not yet done: a shorter trunk with fewer, stronger buffers and no padding on the far taps, and lane placement kept in the columns so that each lane tree stays near its mux.
After the tree's repair the slack report lists no failing endpoint in the clock groups, while its total over all groups reads -3.12 ns, which was not traced before the session ended.
At global route the asynchronous group (recovery at the reset synchronizer outputs) is 0.33 ns short on 59 endpoints, with no routing overflow on any layer.
