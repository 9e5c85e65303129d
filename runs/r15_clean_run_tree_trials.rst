Run from an empty build folder, and a fourth look at the clock tree
===================================================================

Two pieces of work ran side by side: ``make signoff THREADS=8`` at 667bef1 in a fresh clone with an empty build folder, and trials of a fourth clock tree on the tree stage and on global route, in scratch folders on the placement of the run at 700172a.

Run from an empty build folder
------------------------------

``make signoff THREADS=8`` at 667bef1 ran from 18:35 to 23:53 in a fresh clone whose build folder was empty, beside the tree trials below (2 to 4 threads each) and one run of ``.ci/run``.
Its synthesis netlist and scan chain list are byte for byte those of the run at 700172a, the logs of its global route, detailed route and first ECO session match that run's line for line apart from run times, and its final DEF and GDS are byte for byte those of the run at e43e22a (runs/r14_long_read_nets_slots.rst), whose second ECO session and finish stage it repeats.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stages
     - Time
   * - synthesis to placement (global placement 503 s)
     - 10 min
   * - clock tree
     - 479 s
   * - global route
     - 647 s
   * - detailed route
     - 3,400 s
   * - first ECO session
     - 3,601 s
   * - second ECO session (143 long-net buffers; diode rounds of 48, 4, 3, 1 and 1 nets)
     - 6,664 s
   * - finish stage (4 same-net slots filled, 1,076 met3 patches), GDS, views
     - about 8 min
   * - sign-off command
     - about 45 min (drc 2,702 s)
   * - the project's own checks
     - about 10 min

It ends with SIGNOFF PASS, 29 checks passed, and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.
``signoff run --record`` rewrote ``runs/signoff.csv`` with the same content as the run at e43e22a.
Every figure of the sign-off report matches that run's except the function checks, which ran with the bench of 19a2b53: coverage 99.7% of lines (649 of 651) and 99.6% of branches (271 of 272), mutants 30 of 30 and 20 of 20 in control, and 10 bench runs in the design check.
Setup +0.227 ns at ss in func, hold +0.065 ns at ff, 139.4 mW at the workload, 553,466 um2 of cells.

The project's own checks of the same run: views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan pass; clock-report fails with the figures of the run at e43e22a (core_clk 4.50 ns insertion and 1.285 ns skew at ss in func, 6.10 ns and 2.88 ns in shift; lane 1 at 3.17 ns; 102 of 395 port-path registers more than 0.2 ns from their mean; clock-pin slew 135 ps at tt).
The capture budget's report is the same as that run's (worst bit -0.372 ns at ss and -0.141 ns at ff, both lane 2).

.. code-block:: text

   SIGNOFF PASS ctap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   views            PASS    133 s  build/ctap/logs/signoff/views.log
   signoff-run      PASS   2713 s  build/ctap/logs/signoff/signoff-run.log
   scan-sim         PASS    186 s  build/ctap/logs/signoff/scan-sim.log
   scan-idle        PASS      3 s  build/ctap/logs/signoff/scan-idle.log
   reset-sim        PASS     21 s  build/ctap/logs/signoff/reset-sim.log
   capture-budget   PASS     66 s  build/ctap/logs/signoff/capture-budget.log
   clock-report     FAIL    187 s  build/ctap/logs/signoff/clock-report.log
   check-floorplan  PASS     53 s  build/ctap/logs/signoff/check-floorplan.log
   not signed off: clock-report

The layout and clock pictures drawn from this run's final GDS and database are byte for byte the committed ones.
``signoff run --release`` was not run, since the project's own clock limits stay open.

Clock tree: where the insertion goes
------------------------------------

The clock paths were read stage by stage with ``report_checks -format full_clock_expanded`` at ss_100C_1v60 on the final database of the run at e43e22a (extracted parasitics, ``eco_slow.spef``), whose stages up to the detailed route are those of the run at 700172a.

.. list-table:: Latest core register (4.50 ns) and an early one (3.46 ns), ss, functional mode
   :header-rows: 1

   * - Stage
     - ``lanes[0].lane_unit.fifo.visible_binary[3]``, lane 0 region
     - ``lanes[3].lane_unit.bank1.read_register[2]``, lane 2 region
   * - pin and spine buffers (``clkbuf_16``, 900 um stages)
     - 0.99 ns after two stages
     - 1.94 ns after four stages of 0.42 to 0.49 ns
   * - padding buffers before the tap
     - five, 1.18 ns
     - none
   * - tap buffer, which drives only the builder's root buffer beside it
     - 0.22 ns
     - 0.30 ns
   * - builder's levels
     - root 0.34 ns, then 0.66 and 0.65 ns (0.38 and 0.20 pF, 7 loads each)
     - root 0.31 ns, then 0.48 ns (0.20 pF)
   * - leaf
     - 0.39 ns
     - slow-pin buffer 0.38 ns
   * - insertion
     - 4.50 ns
     - 3.46 ns

On the tree stage's estimates the region means before padding were 2.04 ns (west), 2.82 (lane 0), 3.72 (lane 1), 3.81 (lane 2) and 3.53 ns (lane 3).
The lane 2 region holds only 337 core registers, spread over the channel east of the lane 2 banks and the strips above and below them, yet its tree took about 1.9 ns from the spine, tap buffer included: the builder gave it 54 leaf buffers at an average sink wire length of 886 um and a path depth of 3 to 4.
The spine alone takes about 0.5 ns for each 900 um at ss, and a ``clkbuf_16`` stage takes 0.21 ns into a light load and 0.37 to 0.49 ns into one spine stage; so the far regions start their trees near 2 ns, and every other region is padded up to the latest one's mean.
Routing then adds about 0.3 to 0.4 ns to the tree stage's maximum (4.105 ns on the tree stage's estimates, 4.24 ns on global route, 4.50 ns extracted after the ECO).

In shift mode the path to a lane 3 FIFO entry runs through six ``clkbuf_16`` of the shift chain (2.85 ns at the mux), the root mux (a ``mux2_4`` driving 0.128 pF, 0.86 ns), the lane's root buffer with its 32 FIFO entry gates on one net (0.30 pF, 0.79 ns), the gate (0.51 ns) and two levels below it (0.57 ns): 5.58 ns at the tree stage.

Trials of a fourth tree
-----------------------

The trial switches are in ``flow/ctap/cts.tcl`` at c837af6, and at 5180ce6 for ``CTS_Y_BANDS`` (both restored from the work trees that the trials ran), and were reverted in 76ba30f, so the tree of 667bef1 stayed the flow's.
Each trial ran the tree stage of that script (4 threads, ``FLOW_SDC=constraints/ctap_flow.sdc``) on ``place.odb`` of the run at 700172a, then ``make clock-report DB=build/ctap/cts.odb`` on placement estimates; two of them also ran the global-route stage, whose parasitics were written with ``estimate_parasitics -global_routing -spef_file`` and read by the same report.

- ``CTS_TAP_BYPASS``: after the builder, its root buffer on each tap net takes the tap buffer's place on the trunk line and its input, and the tap buffer is removed, so that each region's tree starts one buffer earlier.
- ``CTS_LANE_ROOT_AT_MUX``: each lane's root buffer stands beside its root mux, so that the mux drives no long wire.
- ``CTS_GATE_DIRECT=24``: a clock gate with at most 24 registers (the FIFO entries, 19 each) drives them itself, one level above the leaves.
- ``CTS_OWN``: the region trees are built by the script instead of the builder, by median cuts into leaf groups of at most 20 registers within 100 um and upper levels of at most 6 (trial T2) or 10 (T2b) buffers.
- ``CTS_OWN_LANES``: the same for each lane's registers below a root buffer beside its mux.
- ``CTS_Y_BANDS``: each column's region is split at the lower banks' bottom edge, the trunk line and the upper banks' top edge (16 regions with registers), each tap on the trunk line at its registers' mean x.

.. list-table:: Tree trials, core_clk and lane clocks at ss in func, shift at ss (estimates of the tree stage unless named)
   :header-rows: 1

   * - Trial
     - core min / max / mean / skew
     - lanes max
     - shift max / skew
     - port-path registers over 0.2 ns
   * - tree of 667bef1 (the tree stage of the run at 700172a)
     - 3.077 / 4.105 / 3.707 / 1.028 ns
     - 2.52, 2.89, 2.72, 2.84 ns
     - 5.578 / 2.501 ns
     - 91
   * - the same, global route
     - 3.069 / 4.241 / 3.757 / 1.172 ns
     - 2.55, 2.96, 2.94, 2.90 ns
     - 5.743 / 2.674 ns
     - 114
   * - T1a: tap bypass
     - 2.832 / 3.889 / 3.481 / 1.057 ns
     - as the tree of 667bef1
     - 5.578 / 2.746 ns
     - 12
   * - T1: tap bypass, lane root at the mux, gates of up to 24 registers drive them
     - 2.832 / 3.892 / 3.481 / 1.061 ns
     - 2.97, 3.00, 2.73, 2.74 ns (lane skew up to 1.62 ns)
     - 5.478 / 2.646 ns
     - 12
   * - T2, T2b: own region trees, fanout 6 and 10
     - 3.949 / 4.962 / 4.649 / 1.013 and 3.349 / 4.271 / 3.983 / 0.922 ns
     - 2.26, 3.00, 2.35, 2.53 ns
     - 5.520 / 1.571 and 5.249 / 1.899 ns
     - 0
   * - T3: tap bypass, lane root at the mux
     - 2.815 / 3.892 / 3.474 / 1.077 ns
     - 2.26, 3.00, 2.35, 2.53 ns
     - 5.269 / 2.453 ns
     - 12
   * - T3, global route
     - 2.841 / 4.034 / 3.546 / 1.193 ns
     - 2.35, 3.09, 2.39, 2.63 ns
     - 5.511 / 2.670 ns
     - 12
   * - T4a: regions split by height
     - 2.861 / 4.889 / 4.514 / 2.028 ns
     - as the tree of 667bef1
     - 5.593 / 2.732 ns
     - 1
   * - T4: regions split by height, tap bypass, lane root at the mux
     - 2.861 / 4.465 / 4.238 / 1.604 ns
     - 2.26, 3.00, 2.35, 2.53 ns
     - 5.288 / 2.427 ns
     - 30
   * - T3b: tap bypass, own lane trees
     - not judged (the trial code left the core tap nets out of the builder's list)
     - 2.27, 2.97, 2.58, 2.52 ns
     - not judged
     - not judged

What the trials show:

- The tap bypass takes about 0.2 ns off the core maximum and mean (0.21 ns on the tree stage, 0.21 ns on global route) and brings the port-path registers from 91 to 12 over 0.2 ns; skew stays near 1.1 ns, since the spread inside each region is unchanged.
- A lane root beside its mux takes 0.26 and 0.37 ns off the maxima of lanes 0 and 2 and 0.31 ns off the shift maximum, but raises the skew of lanes 1 and 3 (1.27 and 0.85 ns) and puts lane 1 at 3.09 ns on global route, over its 3.0 ns.
- Gates driving their FIFO entries directly left 2,461 clock pins over 0.17 ns at ss, which took 143 slow-pin buffers, and raised lane skew to 1.6 ns: rejected.
- The script's own region trees, without the builder's balancing and with every level's wire set by median cuts, came out 0.17 to 0.86 ns later than the builder's: rejected.
- Split by height (T4), most regions' means before padding fell to 1.10 to 3.34 ns, but one, the lower half of the lane 2 column (256 registers along the middle channel and the channel east of the lower bank, a 955 x 454 um sink region with 829 um of average sink wire), came to 4.21 ns and set the padding target for all, and the event log's gated trees, whose gates hang on the west taps, then landed latest at 4.46 ns: worse than T3 as a whole.
- None of them comes near what a routed 3.5 ns needs, about 3.1 ns on the tree stage's estimates, since routing adds 0.3 to 0.4 ns.
  The far regions start their trees at about 2 ns after four spine stages, and the spread inside the bulk regions' trees is about 1 ns.

The tree of 667bef1 stays as built, and the limits stay open in ``signoff/pending`` (``ctap_clock_tree``) with the figures of the run above.
This is the fourth attempt (runs/r03, r06, r09 and this one).
What might still reach the limit, not tried: ribs down each channel from the spine with shallow local trees under each rib buffer, so that no region needs an H-tree over a whole column; and for shift mode, lane trees of two levels below a buffer at the mux, with each FIFO entry gate on a leaf level.
