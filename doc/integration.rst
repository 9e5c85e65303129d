CTAP integration notes
======================

``ctap`` is a hard block of 4,185.76 um by 1,407.20 um that sits between the analog front end on its south side and the storage fabric on its north side.
It has one supply pair, one functional mode and one scan shift mode, and it is handed over as the views that ``make views`` writes from the final routed database.

The figures below come from ``make signoff THREADS=8`` at commit 667bef1 in a fresh clone with an empty build folder (runs/r15_clean_run_tree_trials.rst), which is the build of release 1.1.
Tables marked "views" hold figures that ``make views`` computed on that run's final database, and the others come from that run's reports and sign-off.
The run's sign-off ended in SIGNOFF PASS with 29 checks passed, but the project's own clock report fails on the clock insertion and skew limits, so the block is not signed off.
The open items are named where they touch the parent.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ctap.gds``
     - layout with the standard cells and the SRAM macros
   * - ``ctap.lef``
     - abstract, with signal pins on met2 and met3, supply pins on met5 and every layer obstructed over the whole outline
   * - ``ctap.v``, ``ctap.pg.v``
     - netlist without and with supply connections
   * - ``ctap_ss_100C_1v60.lib``, ``ctap_tt_025C_1v80.lib``, ``ctap_ff_n40C_1v95.lib``
     - timing model of each corner, made with the functional SDC of that corner
   * - ``ctap_ss_100C_1v60.spef`` and the other two corners
     - parasitics extracted with the kit's rules of each corner
   * - ``ctap_func_ss_100C_1v60.sdc``, ``ctap_shift_ss_100C_1v60.sdc`` and the other corners
     - constraints of each mode at each corner, in plain SDC
   * - ``ctap_capture_budget.txt``
     - capture budget of every lane at ss and ff
   * - ``ctap_scan_chains.txt``
     - every scan flop in chain order

The block's own constraints count the core clock's port budgets from the mean arrival of ``core_clk`` at the block's registers, which is found when the constraints are read.
The hand-off SDCs carry that arrival as a number, so each SDC holds for one corner, and only with the ``sky130_fd_sc_hd__buf_4`` driver that it puts on ``core_clk``.
``make views`` reads every hand-off SDC in a fresh OpenSTA session with the cell Liberty, the kit's SRAM Liberty, the netlist and the SPEF of its corner.
It fails unless the setup and hold slack of every port, rise and fall, equals that of the block's own constraints within 0.2 ps.
On this run's database all 380 signal ports matched in both modes at all three corners, with a largest difference of 0.1 ps from the rounding of the SDC's numbers (views).

.. list-table:: Mean arrival of ``core_clk`` in the hand-off SDCs (views)
   :header-rows: 1

   * - Mode
     - Corner
     - Reference register clock pin
     - Late, ns
     - Early, ns
   * - func
     - ss
     - ``event_log.storage[10].entry[44]$_DFF_P_/CLK``
     - 3.9719
     - 3.5936
   * - func
     - tt
     - ``lanes[0].lane_unit.bank0.read_register[25]$_DFF_P_/CLK``
     - 2.2441
     - 2.0303
   * - func
     - ff
     - ``lanes[1].lane_unit.bc_rx.event_stamp[12]$_DFFE_PP_/CLK``
     - 1.5057
     - 1.3623
   * - shift
     - ss
     - ``lanes[0].lane_unit.aligner.count[59]$_DFFE_PN0P_/CLK``
     - 4.3768
     - 3.9582
   * - shift
     - tt
     - ``lanes[1].lane_unit.packer.arrival_stamps[0][24]$_DFFE_PP_/CLK``
     - 2.4584
     - 2.2242
   * - shift
     - ff
     - ``lanes[0].lane_unit.aligner.count[4]$_DFFE_PN0P_/CLK``
     - 1.6327
     - 1.4770

An input delay adds the late arrival to its ``-max`` value and the early arrival to its ``-min`` value, and an output delay subtracts them.

Clocks
------

``core_clk`` enters on the west edge and is balanced inside the block to one insertion for every register and SRAM clock pin.
The parent's tree must treat the ``core_clk`` pin as a sink with the insertion that the Liberty views give.
The lane clocks are forwarded with their data and are not balanced against anything outside the block.

.. list-table:: Clock tree path in the Liberty views, rising edge, functional mode (views)
   :header-rows: 1

   * - Clock
     - ss min, ns
     - ss max, ns
     - tt min, ns
     - tt max, ns
     - ff min, ns
     - ff max, ns
   * - ``core_clk``
     - 2.985
     - 4.209
     - 1.717
     - 2.376
     - 1.152
     - 1.586
   * - ``lane0_clk``
     - 2.195
     - 2.531
     - 1.209
     - 1.359
     - 0.796
     - 0.884
   * - ``lane1_clk``
     - 2.076
     - 2.958
     - 1.118
     - 1.597
     - 0.723
     - 1.035
   * - ``lane2_clk``
     - 1.986
     - 2.785
     - 1.070
     - 1.494
     - 0.696
     - 0.973
   * - ``lane3_clk``
     - 1.880
     - 2.791
     - 1.002
     - 1.492
     - 0.649
     - 0.970

The Liberty views take the clock pins undriven.
The clock report measures from the port with its ``buf_4`` driver over every register and SRAM clock pin, with late arrivals at ss and early arrivals at ff, both derated by 5%.
At tt this run's clock report measured only the slew at the clock pins.

.. list-table:: Insertion at the clock pins (run at 667bef1, clock report)
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Sinks
     - Earliest, ns
     - Latest, ns
     - Mean, ns
     - Skew, ns
   * - func
     - ss
     - ``core_clk``
     - 7,236
     - 3.217
     - 4.503
     - 3.972
     - 1.285
   * - func
     - ss
     - ``lane0_clk`` to ``lane3_clk``
     - 873 each
     - 2.044 to 2.365
     - 2.716 to 3.169
     - 2.484 to 2.908
     - 0.351 to 0.955
   * - func
     - ff
     - ``core_clk``
     - 7,236
     - 1.120
     - 1.532
     - 1.362
     - 0.412
   * - func
     - ff
     - ``lane0_clk`` to ``lane3_clk``
     - 873 each
     - 0.637 to 0.774
     - 0.857 to 1.002
     - 0.803 to 0.923
     - 0.083 to 0.305
   * - shift
     - ss
     - ``core_clk``
     - 10,728
     - 3.217
     - 6.101
     - 4.375
     - 2.883
   * - shift
     - ff
     - ``core_clk``
     - 10,728
     - 1.120
     - 1.998
     - 1.477
     - 0.878

The core clock misses its limits of 3.5 ns insertion and 0.7 ns skew at ss in both modes, and its skew limit at ff in shift mode.
``lane1_clk`` reaches 3.169 ns at ss, over its limit of 3.0 ns.
Both are open items of the block.
The lane figures include the 20 capture flops of each lane, which hang on their own leaf after the lane's root mux, behind delay cells chosen at clock tree synthesis to bring the leaf to the lane's mean insertion.
In shift mode the four lane domains are clocked by ``core_clk`` through the lane root muxes.

Port timing
-----------

The block times its core-clock ports against the mean arrival above, and its lane data against the lane clock at the pin.
Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries 10 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Delay
     - Counted from
   * - ``time_bus``
     - func
     - input, 4.8 ns max, 0 min
     - mean arrival of ``core_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - func
     - input, 6.0 ns max, 0 min
     - mean arrival of ``core_clk``
   * - ``reg_ack``, ``reg_rdata``
     - func
     - output, 6.0 ns max, 0 min
     - mean arrival of ``core_clk``
   * - ``st_ready``
     - func
     - input, 6.0 ns max, 0 min
     - mean arrival of ``core_clk``
   * - ``st_valid``, ``st_data``, ``st_lane``, ``st_restart``
     - func
     - output, 5.4 ns max, 0 min
     - mean arrival of ``core_clk``
   * - ``scan_out``
     - func
     - output, 6.0 ns max, 0 min
     - mean arrival of ``core_clk``
   * - ``laneN_data``
     - func
     - input, 10.9 ns max, 1.6 ns min
     - ``laneN_clk`` at its pin
   * - ``core_rst_n``, ``laneN_bc``, ``scan_in``
     - func
     - 12.0 ns to their synchronizers, no hold
     -
   * - ``laneN_bc``
     - shift
     - 40.0 ns to their synchronizers, no hold
     -
   * - every other data port
     - shift
     - 8.0 ns max, 0 min
     - mean arrival of ``core_clk``

.. list-table:: Worst port slack, functional mode (views)
   :header-rows: 1

   * - Ports
     - ss setup, ns
     - ss hold, ns
     - tt setup, ns
     - tt hold, ns
     - ff setup, ns
     - ff hold, ns
   * - ``time_bus``
     - 4.555
     - 0.717
     - 5.761
     - 0.308
     - 6.190
     - 0.186
   * - register port inputs
     - 3.443
     - 0.321
     - 4.618
     - 0.156
     - 5.040
     - 0.079
   * - ``reg_ack``, ``reg_rdata``
     - 2.298
     - 2.166
     - 3.996
     - 1.082
     - 4.622
     - 0.703
   * - ``st_ready``
     - 1.898
     - 1.250
     - 3.742
     - 0.601
     - 4.451
     - 0.359
   * - storage-link outputs
     - 2.772
     - 1.964
     - 4.526
     - 0.973
     - 5.131
     - 0.617
   * - ``scan_in``
     - 8.213
     - not timed
     - 9.892
     - not timed
     - 10.599
     - not timed
   * - ``lane0_data`` to ``lane3_data``
     - 0.227
     - 0.966
     - 0.809
     - 1.213
     - 0.962
     - 1.356

The functional-mode constraints give ``scan_in`` the 12 ns bound of the other asynchronous inputs and no hold check, because ``scan_en`` is held low in that mode, so the top level should treat the scan inputs as static there and time them against ``core_clk`` in shift mode only.
The worst ``scan_in`` slack against that bound is 8.213 ns at ss, on ``scan_in[3]``.
``reg_wdata[31:24]`` reach no register.
``scan_out`` is held at 0 in functional mode, so it has no timed path there.
In shift mode every data port has at least 26.5 ns of setup slack (views).
The worst hold slack in shift mode is 0.294 ns at ss, 0.092 ns at tt and 0.089 ns at ff, each on ``lane3_data[1]`` (views).

Lane pins and the front end
---------------------------

Each lane's 22 pins form one group on the south edge, on met2, 0.14 um wide at a pitch of 1.84 um.
From west to east a group holds ``laneN_data[0]`` to ``laneN_data[9]``, ``laneN_clk``, ``laneN_data[10]`` to ``laneN_data[19]`` and ``laneN_bc``.

.. list-table:: Lane pin groups, pin centres from the west edge
   :header-rows: 1

   * - Lane
     - First data pin, um
     - Clock pin, um
     - Last data pin, um
     - Back-channel pin, um
   * - 0
     - 736.23
     - 754.63
     - 773.03
     - 774.87
   * - 1
     - 1713.27
     - 1731.67
     - 1750.07
     - 1751.91
   * - 2
     - 2690.31
     - 2708.71
     - 2727.11
     - 2728.95
   * - 3
     - 3667.35
     - 3685.75
     - 3704.15
     - 3705.99

The specification's window applies at these pins, where each data bit must be valid from 1.6 ns before to 1.6 ns after the rising edge of its lane clock.
Inside the block each bit's pin-to-flop delay is matched to its clock's pin-to-flop insertion, so the front end must deliver clock and data to the pins matched as well.
The lane data slack above is what the block leaves of the window.
At ss the front end may therefore let a data bit arrive up to 0.23 ns later or 0.97 ns earlier against its clock than the window allows, and at ff 0.96 ns later or 1.36 ns earlier.

.. list-table:: Capture budget, pin-to-flop delay of data less that of the clock (views)
   :header-rows: 1

   * - Lane
     - ss clock spread, ns
     - ss worst difference, ns
     - ff clock spread, ns
     - ff worst difference, ns
   * - 0
     - 0.004
     - 0.260
     - 0.002
     - -0.117
   * - 1
     - 0.004
     - 0.255
     - 0.003
     - -0.062
   * - 2
     - 0.003
     - -0.372
     - 0.002
     - -0.141
   * - 3
     - 0.002
     - -0.301
     - 0.001
     - -0.120

The limits are 0.25 ns of clock spread over the 20 capture flops and 0.5 ns of difference for every bit, at ss and ff.
Every lane meets the budget at both corners, and the worst bit, in lane 2 at ss, reaches its capture flop 0.372 ns ahead of the clock.
The capture budget was not measured at tt.

Other pins
----------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Extent, um
   * - ``st_valid``, ``st_ready``, ``st_data``, ``st_lane``, ``st_restart``
     - north
     - met2
     - x from 1,971.26 to 2,214.28, above the drain
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - met3
     - y from 665.23 to 711.77
   * - ``core_rst_n``
     - west
     - met3
     - y from 714.19 to 714.49
   * - ``core_clk``
     - west
     - met3
     - y from 716.91 to 717.21, level with the channel between the macro rows
   * - ``time_bus``
     - west
     - met3
     - y from 719.63 to 891.29
   * - register port
     - west
     - met3
     - y from 893.71 to 1,095.29

Supplies and IR drop
--------------------

The block has one supply pair, ``VPWR`` and ``VGND``, and its pins are met5 straps that run east to west across the whole block, macros included.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Pitch of one net, um
     - Use
   * - met1
     - east to west
     - 0.48
     - cell rows
     - rails
   * - met4
     - north to south
     - 1.6
     - 27.6
     - straps over the cells, joined to the rails and to met5
   * - met5
     - east to west
     - 1.6
     - 27.2
     - supply pins, 50 of ``VPWR`` and 51 of ``VGND``, from x = 10.12 um to 4,175.42 um

The SRAM macros take their supply on their met4 pins through the met5 straps that cross them.
The static drop was 0.047% (0.85 mV) on ``VPWR`` and 0.041% (0.74 mV) on ``VGND`` at the workload's 139.4 mW at tt, of which the sign-off puts 76.6 mW in the SRAM macros.
That analysis held every point of every met5 pin shape at the supply, since no feed is given for the block.
The drop of the parent's grid up to the straps adds to it, and the two together must stay within the 3% per rail.
A feed at the strap ends alone was not analysed.
By hand, a strap of 4,165 um at 0.0285 ohm a square has about 74 ohm, and with the block's current shared evenly over 50 straps and fed at both ends, the middle of a strap would lie about 14 mV (0.8%) below its ends.

Routing over the block
----------------------

Signals inside the block use met1 to met4, and met5 carries only the supply straps.
The abstract obstructs nwell, pwell and every layer from li1 to met5 over the whole outline, so the parent routes nothing over the block and reaches its pins at the edges.
Between its straps met5 holds no shape of the block, but the abstract does not open those gaps, and no abstract that opens them was made.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Minimum length
     - Release
   * - ``core_rst_n``
     - asynchronous, low
     - 4 cycles of ``core_clk``
     - through a two-stage synchronizer in the core domain and in each lane domain
   * - lane reset, a bit of ``CONTROL`` for each lane
     - asynchronous on both sides of the lane
     - 4 cycles of ``core_clk``
     - on each side's own clock through its synchronizer

The core side samples its first register request at the third rising edge of ``core_clk`` after ``core_rst_n`` rises.
A lane side leaves reset on the third rising edge of its lane clock, so a lane whose clock is stopped stays in reset and shows so in ``STATUS``.
``core_rst_n`` is timed only as a bounded path of 12.0 ns to its synchronizers, without a hold check.
In shift mode ``scan_mode`` holds every reset synchronizer inactive, so ``core_rst_n`` resets nothing there.
The behaviour at the ports around each reset is given in the interface document (CTAP interface, Resets).

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and ``core_clk`` carries a 25 MHz scan clock to every flop, the lane domains included, and every clock gate is open.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_out[k]`` is the last flop of the chain gated by ``scan_en``.
Every link goes from a flop's ``Q`` to the next flop's scan input without inversion.
``ctap_scan_chains.txt`` lists every flop with its chain and its order, order 0 being the flop next to ``scan_in``.

.. list-table:: Scan chains (run at 667bef1, chain report)
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``lane0_clk``
     - 873
     - ``lanes[0].lane_unit.fifo.storage[20].entry[6]$_DFF_P_``
     - ``lanes[0].lane_unit.fifo.storage[20].entry[5]$_DFF_P_``
   * - 1
     - ``lane1_clk``
     - 873
     - ``lanes[1].lane_unit.fifo.storage[16].entry[5]$_DFF_P_``
     - ``lanes[1].lane_unit.fifo.storage[29].entry[3]$_DFF_P_``
   * - 2
     - ``lane2_clk``
     - 873
     - ``lanes[2].lane_unit.fifo.storage[8].entry[12]$_DFF_P_``
     - ``lanes[2].lane_unit.aligner.heartbeat$_DFF_PN0_``
   * - 3
     - ``lane3_clk``
     - 873
     - ``lanes[3].lane_unit.fifo.storage[1].entry[7]$_DFF_P_``
     - ``lanes[3].lane_unit.lane_reset_sync.stage2$_DFF_PN0_``
   * - 4
     - ``core_clk``
     - 1,793
     - ``lanes[0].lane_unit.packer.arrival_stamps[2][5]$_DFFE_PP_``
     - ``event_log.storage[4].entry[67]$_DFF_P_``
   * - 5
     - ``core_clk``
     - 1,821
     - ``lanes[0].lane_unit.fifo.head_entry[6]$_DFFE_PP_``
     - ``event_log.storage[13].entry[20]$_DFF_P_``
   * - 6
     - ``core_clk``
     - 1,808
     - ``lanes[1].lane_unit.fifo.visible_binary[0]$_DFFE_PN0P_``
     - ``lanes[0].lane_unit.bc_rx.bit_count[2]$_DFFE_PN0P_``
   * - 7
     - ``core_clk``
     - 1,798
     - ``lanes[2].lane_unit.fifo.read_binary[3]$_DFFE_PN0P_``
     - ``drain.st_data[66]$_DFFE_PP_``

The chains hold all 10,712 flops, and the SRAM macros are in none of them.
The scan shift simulation flushed all eight chains on this run's final database.
Only shift is constrained.
A capture cycle, with ``scan_mode`` at 1 and ``scan_en`` at 0, has no SDC of its own and was not timed.

SRAM typical-only model
-----------------------

The SRAM macro has a Liberty view only for the typical corner (1.8 V, 25 C).
At ss and ff the block times each macro with that view, derated by 10% instead of 5%, so the figures below are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - How it rests on the typical view
   * - setup and hold of the paths from ``dout1`` to the read registers, and into ``din0``, ``addr0``, ``addr1``, ``csb0`` and ``csb1``
     - macro arcs of the typical corner at every corner
   * - clock insertion and skew of ``core_clk``
     - the macro clock pins are sinks, loaded with their typical pin capacitance
   * - slew at the macro input pins
     - held to the SDC's 1.5 ns instead of the view's 0.04 ns, beyond which the view's tables are extrapolated
   * - power and static IR drop
     - the macro power is what the view and the sign-off's per-macro figure give
   * - Liberty views of the block at ss and ff
     - internal paths through the macros use the typical arcs

No port path passes through a macro, and the macros' clock pins are not among the registers whose mean sets the port budgets.
The port slacks and the hand-off SDCs' numbers therefore rest on the typical view only through the load that the macro clock pins put on the core clock tree, and the capture budget does not rest on it at all.
