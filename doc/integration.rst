CTAP integration notes
======================

``ctap`` is a hard block of 4,185.76 um by 1,407.20 um that sits between the analog front end on its south side and the storage fabric on its north side.
It has one supply pair, one functional mode and one scan shift mode, and it is handed over as the views that ``make views`` writes from the final routed database.

The figures below come from run r20 at commit 671d213 (runs/r20_second_session_fixes.rst), which is the build of release 1.2.
That run is ``make signoff THREADS=8`` in a fresh clone of 18300f3 with an empty build folder, moved to 671d213 before its second ECO session.
Tables marked "views" hold figures that ``make views`` computed on that run's final database, and the others come from that run's reports and sign-off.
The run's sign-off ended in SIGNOFF PASS with 29 checks passed, and every one of the project's own checks passes, the clock report included.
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
     - ``lanes[3].lane_unit.bc_rx.parity$_SDFFE_PP0P_/CLK``
     - 3.1787
     - 2.8759
   * - func
     - tt
     - ``lanes[3].lane_unit.bc_rx.event_stamp[28]$_DFFE_PP_/CLK``
     - 1.8168
     - 1.6438
   * - func
     - ff
     - ``lanes[3].lane_unit.packer.bank1_write_data[1]$_DFF_P_/CLK``
     - 1.2228
     - 1.1063
   * - shift
     - ss
     - ``lanes[3].lane_unit.packer.overflows[0]$_DFFE_PN0P_/CLK``
     - 3.1753
     - 2.8728
   * - shift
     - tt
     - ``lanes[3].lane_unit.reader.claimed_entries[1]$_DFFE_PN0P_/CLK``
     - 1.8061
     - 1.6341
   * - shift
     - ff
     - ``lanes[2].lane_unit.packer.arrival_count[1]$_DFF_PN0_/CLK``
     - 1.2164
     - 1.1006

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
     - 2.616
     - 3.192
     - 1.502
     - 1.793
     - 1.018
     - 1.197
   * - ``lane0_clk``
     - 1.549
     - 1.943
     - 0.855
     - 1.057
     - 0.571
     - 0.701
   * - ``lane1_clk``
     - 1.730
     - 2.153
     - 0.944
     - 1.178
     - 0.626
     - 0.781
   * - ``lane2_clk``
     - 1.750
     - 2.061
     - 0.964
     - 1.136
     - 0.643
     - 0.753
   * - ``lane3_clk``
     - 1.721
     - 1.948
     - 0.957
     - 1.088
     - 0.637
     - 0.728

The Liberty views take the clock pins undriven.
The clock report measures from the port with its ``buf_4`` driver over every register and SRAM clock pin, with late arrivals at ss and early arrivals at ff, both derated by 5%.
At tt this run's clock report measured only the slew at the clock pins.

.. list-table:: Insertion at the clock pins (r20, clock report)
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
     - 2.882
     - 3.487
     - 3.178
     - 0.605
   * - func
     - ss
     - ``lane0_clk`` to ``lane3_clk``
     - 873 each
     - 1.690 to 1.915
     - 2.101 to 2.357
     - 1.874 to 2.079
     - 0.236 to 0.442
   * - func
     - ff
     - ``core_clk``
     - 7,236
     - 1.007
     - 1.181
     - 1.106
     - 0.174
   * - func
     - ff
     - ``lane0_clk`` to ``lane3_clk``
     - 873 each
     - 0.561 to 0.635
     - 0.684 to 0.773
     - 0.614 to 0.690
     - 0.087 to 0.147
   * - shift
     - ss
     - ``core_clk``
     - 10,728
     - 2.882
     - 3.487
     - 3.179
     - 0.605
   * - shift
     - ff
     - ``core_clk``
     - 10,728
     - 0.981
     - 1.195
     - 1.098
     - 0.214

The core clock meets its limits of 3.5 ns insertion and 0.7 ns skew in both modes at both corners, with its latest pin at 3.487 ns and a skew of 0.605 ns at ss.
Every lane clock stays within its limit of 3.0 ns, and the latest, ``lane1_clk``, reaches 2.357 ns at ss.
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
     - 4.396
     - 0.921
     - 5.668
     - 0.422
     - 6.112
     - 0.277
   * - register port inputs
     - 2.577
     - 0.728
     - 4.056
     - 0.392
     - 4.663
     - 0.239
   * - ``reg_ack``, ``reg_rdata``
     - 3.712
     - 0.913
     - 4.688
     - 0.461
     - 5.118
     - 0.268
   * - ``st_ready``
     - 0.145
     - 1.799
     - 2.876
     - 0.799
     - 3.946
     - 0.459
   * - storage-link outputs
     - 4.963
     - 0.691
     - 5.660
     - 0.330
     - 5.916
     - 0.198
   * - ``scan_in``
     - 8.699
     - not timed
     - 10.177
     - not timed
     - 10.792
     - not timed
   * - ``lane0_data`` to ``lane3_data``
     - 0.342
     - 1.061
     - 0.884
     - 1.201
     - 1.026
     - 1.320

The functional-mode constraints give ``scan_in`` the 12 ns bound of the other asynchronous inputs and no hold check, because ``scan_en`` is held low in that mode, so the top level should treat the scan inputs as static there and time them against ``core_clk`` in shift mode only.
The worst ``scan_in`` slack against that bound is 8.699 ns at ss, on ``scan_in[3]``.
``reg_wdata[31:24]`` reach no register.
``scan_out`` is held at 0 in functional mode, so it has no timed path there.
In shift mode every data port has at least 25.19 ns of setup slack (views).
The worst hold slack in shift mode is 0.694 ns at ss and 0.340 ns at tt, both on ``st_data[44]``, and 0.204 ns at ff on ``st_data[123]`` (views).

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
At ss the front end may therefore let a data bit arrive up to 0.34 ns later or 1.06 ns earlier against its clock than the window allows, and at ff 1.03 ns later or 1.32 ns earlier.

.. list-table:: Capture budget, pin-to-flop delay of data less that of the clock (views)
   :header-rows: 1

   * - Lane
     - ss clock spread, ns
     - ss worst difference, ns
     - ff clock spread, ns
     - ff worst difference, ns
   * - 0
     - 0.006
     - 0.241
     - 0.004
     - -0.048
   * - 1
     - 0.005
     - -0.363
     - 0.003
     - -0.198
   * - 2
     - 0.004
     - -0.265
     - 0.002
     - -0.173
   * - 3
     - 0.004
     - -0.329
     - 0.003
     - -0.188

The limits are 0.25 ns of clock spread over the 20 capture flops and 0.5 ns of difference for every bit, at ss and ff.
Every lane meets the budget at both corners, and the worst bit, in lane 1 at ss, reaches its capture flop 0.363 ns ahead of the clock.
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
The static drop was 0.047% (0.85 mV) on ``VPWR`` and 0.041% (0.74 mV) on ``VGND`` at the workload's 138.8 mW at tt, of which the sign-off puts 76.6 mW in the SRAM macros.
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

.. list-table:: Scan chains (r20, chain report)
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
