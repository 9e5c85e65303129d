ECO rounds, capture trim and clock leaf splits
==============================================

The release run (runs/r11_release.rst) failed routing, DRC, slack, clocks and electrical, and its own checks failed capture-budget, clock-report and the scan-chain item of check-floorplan.
Every miss outside the clock tree came from the ECO stage or from the checks themselves, so this work changed the ECO stage, the finish stage, two of the project's checks and the functional-mode constraints of the scan inputs.
The RTL and every stage before the ECO stage are unchanged.

ECO stage
---------

The ECO stage reads the routed database back from disk, and its first detailed route stops before routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(49.45, 498.95) end=(35.65, 499.29), layer met1 on net net7788
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(129.03, 809.37) end=(130.105, 808.69), layer met1 on net core_clk_trunk_west_0

The release stage then removed every signal wire and routed the whole block again on its guides.
That route changes every long net's load, and the repair of the round had been made before it, so the release database kept a ``clkbuf_1`` (``wire9881``) on a long SRAM read net with 22 diodes: setup -1.59 ns in the clock groups, 123 slew and 2 capacitance pins at ss.
The net's buffer came from the round's ``repair_design`` on a net whose split halves had no extracted parasitics (EST-0027).

A second repair round now follows on the extraction of the new route.
Run in the same session as the first round's whole route, its incremental global route aborted the program, on the release database and in the clean run at f536137 alike::

   [INFO GRT-0015] Inserted 15 diodes.
   [ERROR DRT-0073] No access point for clone9944/A (sky130_fd_sc_hd__clkbuf_16).
   terminate called after throwing an instance of 'std::runtime_error'
     what():  DRT-0073
   Signal 6 received

The abort cannot be caught in Tcl, so the stage failed.
The same round from the first round's database in a new session finished, so the stage now runs in two sessions (``ECO_SESSION=first`` and ``second``), and every round routes the whole block again instead of trying an incremental detailed route first.
The ECO's repair has no wire length limit, and the second round aims 25% under the slew and capacitance limits, because the antenna rounds after it took 88 repaired pins up to 9% over the slew limit at ss in the trial below.

In the second round two further edits run ahead of the repair:

- Capture trim. The capture delays are matched on estimated parasitics after the tree, and lane 0's routed clock path came out about 0.4 ns slower than its data (2 bits at -0.522 ns at ss against 0.5 ns). A lane whose data lead their clock by more than 0.4 ns at ss or ff gets one delay cell on each bit, of the type that centres the lane best at both corners.
- Clock leaf splits. Two slow-pin leaves of the tree span 588 and 454 um once routed, and 9 clock pins read over 135 ps at tt (226 ps worst). The far slow pins of each such leaf get a ``clkbuf_8`` beside the leaf's driver, which keeps the long branch off the driver. A buffer placed at the far pins instead left the branch on the driver, and the pins next to it still read 169 ps.

.. list-table:: Second round on the release ECO database (trial with margin 10 and splits at the far pins, flow constraints at ss)
   :header-rows: 1

   * - Figure
     - After the first round
     - After the second round
   * - setup in the clock groups
     - -1.591 ns
     - -0.029 ns (``scan_out[7]`` at the functional period, not timed in either mode at sign-off)
   * - hold
     - +0.061 ns
     - +0.060 ns
   * - slew pins, capacitance pins
     - 123, 2
     - 88, 1 (diodes of the antenna rounds after the repair, up to 1.64 ns)
   * - antenna nets
     - 0
     - 0 (27 and 3 nets repaired in two rounds)
   * - capture budget, worst bit
     - -0.522 ns (lane 0, ss)
     - -0.367 ns (lane 2, ss), every lane passes
   * - worst clock pin at tt
     - 226 ps
     - 169 ps

Finish stage
------------

The two met1 width faults of the release run sit on bends of the ECO's new route whose corner point has no wire extension, so neither segment covers the outer corner and a 0.07 um step remains.
Five such bends exist in the ECO database and none in the routed one; three lie under their net's own pin metal.
The finish stage now puts a square of the wire width on each such corner.
On a copy of the release ECO database, the patched finish stage gave no met1 width error in KLayout (4 before) and the same met3 patches as before.

Checks and constraints
----------------------

``make check-floorplan`` reported 8 links that differ from the database's stitching on the release database.
They were the chains' tails: the port repair puts a buffer between each ``scan_out`` gate and its pin, and the check stopped at that buffer.
It now traces through it, and finds no problem on the release database, while the exchanged-chain case still fails with 4 links.

The scan inputs missed setup in functional mode against a 6 ns input delay counted from the core clock's mean.
The plan times them against ``core_clk`` in shift mode only, and in functional mode ``scan_en`` is held low, so no scan input reaches a register.
They now carry the 12 ns bound of the other asynchronous inputs and no hold check in functional mode, and the flow keeps their clocked budget so that shift paths get hold repair.
``make scan-idle`` proves the exception structurally on the final database: each ``scan_in`` reaches only SCD pins, through buffers, of flops whose SCE comes from ``scan_en`` through buffers.
On the release database all 8 inputs pass; with the head flop's SCE moved to ``scan_mode``, or its D pin moved to the scan input, the check fails on ``scan_in[0]``.

Runs
----

The clean run ``make signoff THREADS=8`` started at f536137 from an empty build folder, and before its ECO stage began the ECO script was brought to 48008ad (no input of an earlier stage changed, as the content stamps showed).
Its stages to the detailed route ran in 479 s of global placement, 52 s of placement, 466 s of clock tree, 592 s of global route and 3,707 s of detailed route, and the routed database was the release run's to the figure (ECO start: clock groups -0.314 ns, hold -0.038 ns, 277 slew and 9 capacitance pins).
The ECO's second round then aborted on DRT-0073 as quoted above, and the stage failed.

``make signoff`` in the same build at 95fd33a ran the two-session ECO stage from that routed database.
Its first session wrote a database byte-identical to the clean run's first round and to the first round of the trial above, so both second rounds started from the same database.
A copy of the build ran the second session on it by hand beside it, with ``ECO_SESSION=second`` and the same eight threads, and the run in the build was stopped once the copy had finished.
With a margin of 25% that round's repair touched 485 nets, against 183 with 10% in the trial, and the antenna rounds after it found 79, 18 and 8 nets, against 27 and 3, and left 5.

.. list-table:: Second ECO round from the same first-round database (flow constraints at ss)
   :header-rows: 1

   * - Figure
     - Trial, margin 10%, splits at the far pins
     - 95fd33a, margin 25%, splits beside the drivers
   * - nets with new guides in the round
     - 183
     - 485
   * - antenna rounds after it, nets found
     - 27, 3, then none
     - 79, 18, 8, and 5 left
   * - setup in the clock groups
     - -0.029 ns
     - -1.580 ns
   * - hold
     - +0.060 ns
     - +0.030 ns
   * - slew pins, capacitance pins
     - 88, 1
     - 179, 16

The larger margin made the result worse. Its repair changed more nets, the antenna rounds after the whole route then found far more nets, and their diodes add load after the repair; which nets carry the remaining misses was not examined.
The margin is back to 10% in both rounds (e9a237b), so the committed ECO stage is the trial's with the clock splits beside the drivers, and it has not been run in full.
The 95fd33a database went through the finish stage (one bend corner filled) and the GDS by ``make final gds`` in the copy, and then through a partial sign-off and the project's own checks, whose figures follow.

``signoff run signoff/ctap.toml --only routing,antenna,slack,clocks,electrical --out build/signoff/partial`` on that final database (a partial run, so no verdict)::

   PASS  routing      6 of 6 items passed
   FAIL  antenna      5 nets break an antenna rule: net5803 on met3 at lanes[3].lane_unit.packer._2010_/A2 (ratio 10011.37, at most 8872.64), ...
   FAIL  slack        setup/func/ss_100C_1v60: -1.6037 ns, lanes[0].lane_unit.bank0.macro/dout1[12] to lanes[0].lane_unit.bank0.read_register[12]/D; 8 of 22246 endpoints miss
                      hold/shift/ss_100C_1v60: -0.61723 ns, scan_in[1] to lanes[1].lane_unit.fifo.storage[16].entry[5]/SCD (tt -0.305, ff -0.204)
   FAIL  clocks       slew/func/tt_025C_1v80: 421.39 ps, lanes[3].lane_unit.packer.bank1_write_data[30]/CLK; 4 of 10712 pins over
                      port_skew/shift/ss_100C_1v60/core_clk: 1.453 ns (at most 1.2), lanes[3].lane_unit.fifo.storage[1].entry[7] at 5.655, mean 4.202
   FAIL  electrical   slew/func/ss_100C_1v60: 179 pins over; worst ANTENNA_7274/DIODE 6.001 ns
                      capacitance/func/ss_100C_1v60: 16 pins over; worst wire9963/X 330.6 fF, wire9964/X 314.8 fF

Routing passes, so the filled bend corner (one in this database) leaves no met1 width fault; DRC was not run.
The setup and electrical misses have the release run's shape: the second round's ``repair_design`` put ``wire9963`` and ``wire9964`` on long SRAM read nets, the whole route and the antenna rounds after it hung diodes on them, and nothing repaired them after that.
The buffers are sized on nets that have no extracted parasitics yet (EST-0027), which is the likely reason for their weak drive; it was not examined further.
The trial's second round, with a margin of 10%, left no such net (clock groups -0.029 ns), but the same mechanism can recur in any round whose repair buffers a long net before a whole route.

The project's own checks on that database: scan-idle, scan-sim, capture-budget (every lane, worst -0.384 ns at ss and -0.145 ns at ff) and check-floorplan (every item, scan chains included) pass.
clock-report fails: core_clk 3.96 ns mean and 4.68 ns largest insertion with 1.45 ns of skew at ss in func, lane 1 at 3.08 ns, 104 port-path registers more than 0.2 ns from their mean, and 4 clock pins over 150 ps at tt.

Not done: DRC, LVS and the function checks were not run on this database, the committed ECO stage (e9a237b and 6ceb0ce, equal to the trial's) has not been run in full, and the net-by-net cause of the remaining slew misses was not traced.
