First routed database
=====================

The first route of the full design finished detailed routing with no violation after about 35 minutes on 4 threads:

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2971635 um.
   [INFO ANT-0002] Found 85 net violations.

Global routing had no overflow on met1 to met4 (18.8% of the resource used).
The sign-off command's timing groups were run on this database before the ECO stage (``--only parasitics,slack,clocks,electrical``, with extracted parasitics):

::

   fail setup/func/ss_100C_1v60: -3.1391 ns, scan_in[3] to lanes[3].lane_unit.fifo.storage[10].entry[17]/SCD; 23 of 22128 endpoints miss
   fail hold/func/tt_025C_1v80: -0.06014 ns; 9 of 21923 endpoints miss
   fail port_skew/func/ss_100C_1v60/core_clk: 0.54393 ns (at most 0.5), regs.request_data[9]/CLK at 4.075, mean 4.619
   fail port_skew/func/ss_100C_1v60/lane3_clk: 1.8005 ns (at most 0.5), lanes[3].lane_unit.aligner.capture[16]/CLK at 0.6786, mean 2.479
   fail slew/func/tt_025C_1v80: 780.75 ps (at most 150), event_log.storage[2].entry[11]/CLK; 189 of 10712 pins over
   fail slew/func/ss_100C_1v60: 2226 pins over; worst lanes[0].lane_unit.fifo._1888_/Y 3.561 ns (at most 1.473)

Diagnosis:

- The setup misses are scan-input paths in functional mode, which cross the die from the west pins to the first flop of each lane chain with the 6.0 ns input delay the project gave ``scan_in``.
- The capture flops sit 1.3 to 1.8 ns before their lane's mean arrival on purpose. They are now listed under ``[[timing.offset]]`` with the reason.
- The clock-pin slew at the typical corner comes from the clock gates of the event log and the FIFOs, whose gated nets got no buffer tree.
- The slew and capacitance misses on data nets (FIFO storage enables, the time-spine register, the SRAM ``dout1`` pins) were left by routing without a repair pass on the routed parasitics.

Global routing used layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, and antenna repair with a ratio margin of 30 placed 5,860 diodes in five rounds, leaving 10 nets before detailed routing.
Detailed routing on 10 threads went from 27,623 violations to none in 18 iterations.

The ECO stage extracts both corners and reports the misses.
Its first repair round stopped in detailed routing with DRT-1010 (non-orthogonal wires left on nets whose cells had moved), so the repair round now runs only when ``ECO_REPAIR`` is set and the stage's database equals the routed one.
The finish stage places decap and fill after routing, and no DRC check has been run on its result.
On the routed database with extracted parasitics the clock report reads 5.47 ns of core insertion and 1.54 ns of skew at ss, worse than after the tree, which was not traced.
