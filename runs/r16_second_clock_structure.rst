Second clock structure: inverter trunk, H to the taps, ribs and a sized gate level
==================================================================================

The second clock structure replaces the tree builder's region trees with a tree that the script builds level by level (``flow/ctap/cts.tcl``).
It was built in trials on the placement of the run at 667bef1, judged on the tree stage's placement estimates (trials N1 to N17, three or four threads each) and on global route (N18 and N20 to N23, which ran the whole tree stage with its timing repair and the global-route stage).
No trial met the global-route gate, so none went to detailed routing while the first structure stayed the flow's.
The trials' scripts are commits of main, restored from the trials' work trees: 385f01b (N18, with the parity check ``flow/lib/clock_parity.tcl`` and its test ``tests/clock_parity.tcl``), a398aa9 (N20), 57b74a4 (N21), 101bcee (N22) and 6f159ca (N23), with N22 and N23 reverted in caa5423, so the tree stage is trial N21's; its full run is runs/r17.

Stage study
-----------

``scripts/clock_stages.py`` times a line of six equal repeater stages in OpenSTA, each wire a ladder of 20 RC segments of the flow's met3/met4 clock wire at half its resistance (the double width and spacing rule), driven and loaded by the same cell.
Its table is runs/r16_clock_stages.txt. Some rows at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Repeater
     - Stage
     - Delay a stage
     - Delay a mm
     - Slew
   * - ``clkbuf_16``
     - 0.9 mm
     - 0.434 ns
     - 0.482 ns
     - 0.207 ns
   * - ``clkbuf_16``
     - 1.3 mm
     - 0.526 ns
     - 0.405 ns
     - 0.277 ns
   * - ``clkinv_8``
     - 1.0 mm
     - 0.391 ns
     - 0.391 ns
     - 0.313 ns
   * - ``clkinv_16``
     - 0.8 mm
     - 0.232 ns
     - 0.290 ns
     - 0.179 ns
   * - ``clkinv_16``
     - 1.0 mm
     - 0.270 ns
     - 0.270 ns
     - 0.210 ns
   * - ``clkinv_16``
     - 1.3 mm
     - 0.328 ns
     - 0.252 ns
     - 0.254 ns

The delay a mm still falls at 1.3 mm, where the sweep ends, so the trunk uses ``clkinv_16`` at stages of 1.0 mm and longer (1.57 mm from the pin to the trunk's centre, then 0.98 and 0.48 mm in the H).
The placement estimates, which take the full-width clock wire, read about 0.31 ns a mm for the same line.

Structure
---------

The levels from the pin are: a ``clkbuf_16`` at the pin, two ``clkinv_16`` stages to the centre of the taps, two levels of ``clkinv_16`` in an H to four taps (the west region and the channels east of lanes 0, 1 and 2, each holding at least a twentieth of the gate level), ``clkbuf_16`` rib buffers at each tap, the gate level and the leaves.
Every tap is reached through the same four inverters and about 1.46 mm of wire from the centre.
The cells of trial N17, by level (the gates are the design's own):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
   * - port buffers (trunk, and shift feeds)
     - 2 ``clkbuf_16``
   * - trunk, H
     - 2 and 6 ``clkinv_16``
   * - core ribs, lane ribs
     - 39 and 17 ``clkbuf_16``
   * - clock gates
     - 168 ``sdlclkp_4``
   * - branch drivers
     - 173: 47 ``clkbuf_4`` to ``clkbuf_16``, 120 ``clkdlybuf4s15`` to ``clkdlybuf4s50``, 6 ``dlygate4sd1`` and ``dlygate4sd2``
   * - leaves below gates, plain leaves, memory leaves
     - 688, 552 and 16 ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``
   * - shift feeds
     - 4 ``clkbuf_16`` and 34 ``clkinv_16``
   * - slew buffers
     - 1 ``clkbuf_16`` (17 pins)

A gate's leaves (at most 10 registers within 120 um, ``clkbuf_16``) stand beside the gate, so the gate drives only their inputs.
The branch drivers and then every leaf are sized, in three rounds, to the mean arrival of their domain's gated registers, with leaves held to 0.17 ns of pin slew at ss.
The resizer re-estimates the nets of a swapped cell alone, which read about 0.30 ns early against a whole estimate of the tree (the same for every master tried), so each candidate is judged by its change against the whole estimate; before that was found (N11, N12), every branch came out about 0.3 ns late.

The lanes 1 to 3 root muxes stand at the south end of the channel west of their column, beside their FIFO, which takes 0.63 mm off each shift feed; lane 0's FIFO lies in its own column, so its mux stays at its pin.
Each shift feed starts on a second ``clkbuf_16`` at the pin and runs two or four stages of one to three ``clkinv_16`` side by side; the script keeps the start point, width and stage count that bring the lane's mean nearest the core mean in shift mode.

.. figure:: r16_clock_tree.png

   Clock cells of trial N20 on its global-route database, one colour a level: port buffers, trunk and H in the middle channel, the rib buffers at the four taps, gates and branch drivers, leaves (the dense groups are the leaves beside the event log's and readers' gates), and the shift feeds with the lane muxes. Drawn by ``scripts/clock_cells_picture.tcl`` with ``PICTURE_DB`` set to that database.

Every clock pin sits behind an even count of inversions in func and shift, checked before the database is written; ``tests/clock_parity.tcl`` on trial N14's database (the same on N18's global-route database):

.. code-block:: text

   PASS clock parity: every register and memory clock pin behind an even count of inversions in func and shift
   PASS clock parity fails on the tree without the 2 inverters that drive core_clk_trunk_1: 14472 clock pins behind an odd count of inversions, first core_reset_sync.stage2$_DFF_PN0_/CLK in func

Trials on the tree stage
------------------------

Figures from ``make clock-report`` on each trial's tree-stage database with placement estimates, without the stage's timing repair; insertion is max, mean and skew in ns at ss, skew at ff.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - func ss
     - func ff skew
     - shift ss max / skew
     - lanes max
   * - N2
     - H over four taps, every trunk and H cell ``clkinv_16`` (N1 sized tap inverters down to ``clkinv_2``, 6.36 ns)
     - 3.99 / 3.38 / 1.37
     - 0.39
     - 4.29 / 1.66
     - 2.35
   * - N4
     - gated leaves up to 250 um wide (3,052 slow pins, slew buffers on the gates)
     - 3.63 / 3.20 / 1.12
     - 0.33
     - 4.13 / 1.62
     - 2.36
   * - N7
     - gated leaves of at most 10 registers within 120 um beside their gate
     - 3.37 / 2.92 / 0.88
     - 0.30
     - 4.68 / 2.19
     - 2.84
   * - N9
     - branch drivers from delay buffers, sized per domain
     - 3.71 / 3.23 / 0.74
     - 0.24
     - 4.35 / 1.64
     - 2.39
   * - N12
     - leaves sized as well (each choice 0.3 ns late, see above)
     - 3.86 / 3.25 / 0.89
     - 0.30
     - 4.65 / 1.98
     - 2.67
   * - N13
     - sizing against the whole estimate, paired trunk and feed inverters, muxes of lanes 1 to 3 moved west
     - 3.58 / 3.20 / 0.58
     - 0.22
     - 3.77 / 0.98
     - 2.38
   * - N14
     - second port buffer for the feeds, feed width and start chosen per lane
     - 3.59 / 3.20 / 0.58
     - 0.19
     - 3.65 / 0.90
     - 2.31
   * - N17
     - single trunk inverters, ribs of at most 10 cells, ``clkbuf_16`` capture leaves beside the mux
     - 3.49 / 3.13 / 0.58
     - 0.21
     - 3.66 / 0.75
     - 2.32

The first structure read 4.11 / 3.71 / 1.03 in func on the same estimates (runs/r15_clean_run_tree_trials.rst).
Trial N16 put the capture leaf at the capture flops, 0.63 mm east of the moved mux, and every lane 1 to 3 register came 0.5 ns later (the mux drove the run); N17 puts it back beside the mux.

Global route
------------

N18 is N17 with the tree stage's timing repair and the global-route stage; N20 adds the capture leaf at its flops behind a buffer beside the mux, names the script's nets apart from its cells and sizes in three rounds; N21 leaves ``clkdlybuf4s50_2`` out of the branch drivers.
The parasitics are the global route's, written with ``estimate_parasitics -global_routing -spef_file`` and read by ``make clock-report``.
N18's SPEF named each of the script's nets like its driving cell, which the reader takes for that cell's pins, so its 1,485 such nets were renamed in a copy of the database and of the SPEF before the report (N20 names them apart).
All three routed globally with no overflow (0 / 0 / 0 on met1 to met4, 19.5% of the resources used).

.. list-table:: core_clk and lane clocks, ns, max / mean / skew at ss unless named
   :header-rows: 1

   * - Figure
     - First structure, tree stage
     - First structure, global route
     - First structure, final (667bef1)
     - N18, tree stage
     - N18, global route
     - N20, global route
     - N21, global route
   * - core, func
     - 4.11 / 3.71 / 1.03
     - 4.24 / 3.76 / 1.17
     - 4.50 / 3.97 / 1.29
     - 3.50 / 3.16 / 0.58
     - 3.28 / 2.96 / 0.65
     - 3.30 / 2.95 / 0.66
     - 3.25 / 2.95 / 0.62
   * - core, func, skew at ff
     - not measured
     - not measured
     - 0.41
     - 0.20
     - 0.21
     - 0.21
     - 0.18
   * - core, shift, max / skew
     - 5.58 / 2.50
     - 5.74 / 2.67
     - 6.10 / 2.88
     - 3.70 / 0.79
     - 3.48 / 0.84
     - 3.71 / 1.08
     - 3.75 / 1.12
   * - core, shift, skew at ff
     - not measured
     - not measured
     - 0.88
     - 0.24
     - 0.25
     - 0.34
     - 0.34
   * - lanes, max at ss
     - 2.89
     - 2.96
     - 3.17
     - 2.34
     - 2.46
     - 2.53
     - 2.53
   * - port-path registers over 0.2 ns
     - 91
     - 114
     - 102
     - 59
     - 7
     - 54
     - 54
   * - clock-pin slew at tt
     - not measured
     - not measured
     - 135 ps
     - 165 ps
     - 229 ps
     - 135 ps
     - 128 ps

The first structure's tree-stage and global-route columns are those of runs/r15_clean_run_tree_trials.rst on the placement of the run at 700172a.
Global route reads the second structure 0.2 ns earlier than the tree stage's estimates, since its trunk and ribs carry the double width rule, which the estimates leave out.
Against the gate for a detailed route (3.2 ns and 0.55 ns in func, 3.1 ns and 0.45 ns in shift, lanes 2.75 ns), the lanes and the overflow pass, and func misses by 0.05 ns of insertion and 0.07 ns of skew at best (N21), shift by 0.38 ns and 0.39 ns (N18).
Routing added 0.26 ns of insertion and 0.11 ns of skew to the first structure in func, which would put N21 near 3.51 ns and 0.73 ns.

Paths at global route
---------------------

Arrival at each cell's output in ns at ss on N20's global route, for the latest and earliest core sinks and each lane's latest register (inverter outputs given for the rising clock edge):

.. code-block:: text

   func
      lanes[3].lane_unit.packer.stamp[21]$_DFFE_PP_/CLK
        core_clk_port_buffer                                       clkbuf_16           0.380
        core_clk_trunk_0_inverter                                  clkinv_16           0.620
        core_clk_trunk_1_inverter                                  clkinv_16           0.942
        core_clk_tap_east_inverter                                 clkinv_16           1.117
        core_clk_tap_east_east_inverter                            clkinv_16           1.492
        core_clk_rib_3_south_1480                                  clkbuf_16           1.956
        core_clk_branch_1421                                       clkdlybuf4s50_2     3.038
        core_clk_leaf_1219                                         clkbuf_8            3.297
        lanes[3].lane_unit.packer.stamp[21]$_DFFE_PP_              sdfxtp_1            3.297
      lanes[2].lane_unit.bank1.macro/clk1
        core_clk_port_buffer                                       clkbuf_16           0.380
        core_clk_trunk_0_inverter                                  clkinv_16           0.620
        core_clk_trunk_1_inverter                                  clkinv_16           0.942
        core_clk_tap_east_inverter                                 clkinv_16           1.117
        core_clk_tap_east_east_inverter                            clkinv_16           1.492
        core_clk_rib_3_north_1487                                  clkbuf_16           1.944
        core_clk_branch_1432                                       clkbuf_4            2.459
        core_clk_memory_615                                        clkbuf_16           2.774
        lanes[2].lane_unit.bank1.macro                             sky130_sram_2kbyte_1rw1r_32x512_8  2.774
      lanes[0].lane_unit.fifo.read_pointer_sync.stage2[1]$_DFF_PN0_/CLK
        lane0_clock_port_buffer8251                                clkbuf_8            0.237
        lanes[0].lane_unit.clock_mux.mux                           mux2_4              0.699
        lane0_clock_rib_151                                        clkbuf_16           1.203
        lane0_clock_branch_140                                     clkdlybuf4s18_2     1.826
        lane0_clock_leaf_115                                       clkbuf_16           2.215
        lanes[0].lane_unit.fifo.read_pointer_sync.stage2[1]$_DFF_P sdfrtp_1            2.219
      lanes[1].lane_unit.fifo.read_pointer_sync.stage1[5]$_DFF_PN0_/CLK
        lane1_clock_port_buffer8252                                clkbuf_16           0.407
        lanes[1].lane_unit.clock_mux.mux                           mux2_4              0.950
        lane1_clock_rib_295                                        clkbuf_16           1.431
        lane1_clock_branch_289                                     clkdlybuf4s15_1     2.045
        lane1_clock_leaf_274                                       clkbuf_8            2.429
        lanes[1].lane_unit.fifo.read_pointer_sync.stage1[5]$_DFF_P sdfrtp_1            2.431
      lanes[2].lane_unit.aligner.write_entry[8]$_SDFF_PP0_/CLK
        lane2_clock_port_buffer8253                                clkbuf_16           0.393
        lanes[2].lane_unit.clock_mux.mux                           mux2_4              0.922
        lane2_clock_rib_406                                        clkbuf_16           1.417
        lane2_clock_branch_397                                     clkdlybuf4s18_2     2.058
        lane2_clock_leaf_379                                       clkbuf_8            2.416
        lanes[2].lane_unit.aligner.write_entry[8]$_SDFF_PP0_       sdfxtp_4            2.417
      lanes[3].lane_unit.aligner.misses[0]$_DFFE_PN0P_/CLK
        lane3_clock_port_buffer8254                                clkbuf_16           0.399
        lanes[3].lane_unit.clock_mux.mux                           mux2_4              0.935
        lane3_clock_rib_505                                        clkbuf_16           1.433
        lane3_clock_branch_497                                     clkdlybuf4s18_2     2.117
        lane3_clock_leaf_485                                       clkbuf_16           2.520
        lanes[3].lane_unit.aligner.misses[0]$_DFFE_PN0P_           sdfrtp_4            2.526

   shift
      lanes[3].lane_unit.aligner.misses[0]$_DFFE_PN0P_/CLK
        core_clk_shift_buffer                                      clkbuf_16           0.373
        lane3_shift_clock_0_inverter                               clkbuf_16           0.898
        lane3_shift_clock_1_inverter_1                             clkinv_16           1.077
        lane3_shift_clock_2_inverter_1                             clkinv_16           1.574
        lanes[3].lane_unit.clock_mux.mux                           mux2_4              2.123
        lane3_clock_rib_505                                        clkbuf_16           2.620
        lane3_clock_branch_497                                     clkdlybuf4s18_2     3.305
        lane3_clock_leaf_485                                       clkbuf_16           3.708
        lanes[3].lane_unit.aligner.misses[0]$_DFFE_PN0P_           sdfrtp_4            3.713
      lanes[2].lane_unit.bank1.macro/clk1
        core_clk_port_buffer                                       clkbuf_16           0.380
        core_clk_trunk_0_inverter                                  clkinv_16           0.621
        core_clk_trunk_1_inverter                                  clkinv_16           0.942
        core_clk_tap_east_inverter                                 clkinv_16           1.117
        core_clk_tap_east_east_inverter                            clkinv_16           1.492
        core_clk_rib_3_north_1487                                  clkbuf_16           1.944
        core_clk_branch_1432                                       clkbuf_4            2.459
        core_clk_memory_615                                        clkbuf_16           2.774
        lanes[2].lane_unit.bank1.macro                             sky130_sram_2kbyte_1rw1r_32x512_8  2.774
      lanes[0].lane_unit.fifo.read_pointer_sync.stage2[1]$_DFF_PN0_/CLK
        core_clk_shift_buffer                                      clkbuf_16           0.373
        lane0_shift_clock_0_inverter                               clkbuf_16           0.791
        lane0_shift_clock_1_inverter_2                             clkinv_16           0.894
        lane0_shift_clock_2_inverter_2                             clkinv_16           1.117
        lane0_shift_clock_3_inverter_2                             clkinv_16           1.196
        lane0_shift_clock_4_inverter_2                             clkinv_16           1.391
        lanes[0].lane_unit.clock_mux.mux                           mux2_4              1.863
        lane0_clock_rib_151                                        clkbuf_16           2.368
        lane0_clock_branch_140                                     clkdlybuf4s18_2     2.990
        lane0_clock_leaf_115                                       clkbuf_16           3.379
        lanes[0].lane_unit.fifo.read_pointer_sync.stage2[1]$_DFF_P sdfrtp_1            3.383
      lanes[1].lane_unit.fifo.read_pointer_sync.stage2[5]$_DFF_PN0_/CLK
        core_clk_shift_buffer                                      clkbuf_16           0.373
        lane1_shift_clock_0_inverter                               clkbuf_16           0.810
        lane1_shift_clock_1_inverter_2                             clkinv_16           0.919
        lane1_shift_clock_2_inverter_2                             clkinv_16           1.151
        lane1_shift_clock_3_inverter_2                             clkinv_16           1.263
        lane1_shift_clock_4_inverter_2                             clkinv_16           1.472
        lanes[1].lane_unit.clock_mux.mux                           mux2_4              1.959
        lane1_clock_rib_295                                        clkbuf_16           2.440
        lane1_clock_branch_289                                     clkdlybuf4s15_1     3.055
        lane1_clock_leaf_274                                       clkbuf_8            3.439
        lanes[1].lane_unit.fifo.read_pointer_sync.stage2[5]$_DFF_P sdfrtp_1            3.440
      lanes[2].lane_unit.aligner.write_entry[8]$_SDFF_PP0_/CLK
        core_clk_shift_buffer                                      clkbuf_16           0.373
        lane2_shift_clock_0_inverter                               clkbuf_16           0.852
        lane2_shift_clock_1_inverter_1                             clkinv_16           1.019
        lane2_shift_clock_2_inverter_1                             clkinv_16           1.323
        lanes[2].lane_unit.clock_mux.mux                           mux2_4              1.831
        lane2_clock_rib_406                                        clkbuf_16           2.326
        lane2_clock_branch_397                                     clkdlybuf4s18_2     2.968
        lane2_clock_leaf_379                                       clkbuf_8            3.326
        lanes[2].lane_unit.aligner.write_entry[8]$_SDFF_PP0_       sdfxtp_4            3.327
      lanes[3].lane_unit.aligner.misses[0]$_DFFE_PN0P_/CLK
        core_clk_shift_buffer                                      clkbuf_16           0.373
        lane3_shift_clock_0_inverter                               clkbuf_16           0.898
        lane3_shift_clock_1_inverter_1                             clkinv_16           1.077
        lane3_shift_clock_2_inverter_1                             clkinv_16           1.574
        lanes[3].lane_unit.clock_mux.mux                           mux2_4              2.123
        lane3_clock_rib_505                                        clkbuf_16           2.620
        lane3_clock_branch_497                                     clkdlybuf4s18_2     3.305
        lane3_clock_leaf_485                                       clkbuf_16           3.708
        lanes[3].lane_unit.aligner.misses[0]$_DFFE_PN0P_           sdfrtp_4            3.713

What limits the second structure:

- The gate level. A ``sdlclkp_4`` with its leaves beside it takes 0.4 to 0.68 ns, and its leaves 0.3 to 0.45 ns, so a gated register lands about 1.0 ns after its rib's output; every plain branch is padded to that with a delay buffer (``clkdlybuf4s15`` to ``clkdlybuf4s50``), and in N20 the latest core register sits behind a ``clkdlybuf4s50_2`` branch of 1.08 ns that overshoots its target (3.30 ns against a mean of 2.95 ns), with only two leaves below it; N21 leaves that cell out (3.25 ns and 0.62 ns), and its lanes in shift came out later still (3.75 ns). The earliest is an SRAM clock pin behind a ``clkbuf_4`` branch at 2.77 ns.
- The trunk. The pin to the taps takes 1.49 ns on global route: 0.37 ns for the port buffer, 0.57 ns for the two trunk stages over 1.57 mm and 0.55 ns for the H, then 0.45 ns for the rib.
- Shift mode. Lane 3's mux lies 4.4 mm of feed from the pin: its shift input arrives at 1.57 ns with two stages of paired ``clkinv_16``, the mux takes 0.55 ns, and below the mux the lane takes 1.59 ns (rib 0.50, branch 0.69, leaf 0.40), so lane 3's latest register lands at 3.71 ns against a mean of 3.02 ns over every flop in shift. The lane's branches are sized to the lane gates' mean, which the slow FIFO entry gates set.

Not done, and not judged:

- No detailed route, ECO stage or sign-off run of the second structure. The ECO stage's clock leaf splits and late-chain-end shortcuts, which were built for the first structure, were kept unchanged and were not run on it during these trials; the full run at caa5423 (runs/r17) is the first to run them.
- The FIFOs keep the placement of the run at 667bef1; the bit-aligned FIFO arrays and the comparison of their write-data and read-select wire length were not done.
- The capture budget, sign-off hold in shift and scan-sim were not run on a trial database.
- N19 (three sizing rounds alone) was stopped before its report to leave the cores to the release run.
- N22 (four sizing rounds) and N23 (the same with lane ribs of at most five cells) read 3.31 ns and 0.68 ns and 3.29 ns and 0.65 ns in func, 3.68 ns and 1.05 ns and 3.66 ns and 1.02 ns in shift on global route, with 7 port-path registers over 0.2 ns: within the spread of N18 to N21 and no better, so the tree stage stays at N21 (caa5423).
