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

The ECO stage, which repairs design rules, setup and hold on the routed database and repairs antennas, was running when the session ended, so no after-ECO figures exist.
