Runs
====

Each row is one flow or bench run that decided something.
Timing is setup and hold at ss_100C_1v60 with the flow constraints, 5% OCV and the specification's uncertainty.
Area is the synthesized standard-cell area, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - guided placement
     - 130e24c
     - detailed placement
     - -10.04 ns
     - -3,648 ns
     - not repaired
     - not routed
     - not routed
     - 435,326 um2 placed, 48.8%
     - r01_placement_fifo_read.rst
   * - unguided placement
     - 4012f39
     - detailed placement
     - +0.34 ns
     - 0
     - +0.14 ns
     - not routed
     - not routed
     - 384,456 um2 synthesized, 48.9%
     - r01_placement_fifo_read.rst
   * - bench, stamp at the pop
     - 130e24c
     - RTL bench
     - stamp latency 117.69%
     -
     -
     -
     -
     -
     - r02_stamp_latency.rst
   * - bench, stamp as visible
     - fbcac69
     - RTL bench
     - stamp latency 60.2%
     -
     -
     -
     -
     -
     - r02_stamp_latency.rst
   * - clock tree and global route
     - 391075d
     - global route
     - clock groups met, asynchronous -0.33 ns
     - -5.36 ns (asynchronous)
     - 48 endpoints left after the tree
     - 0 on met1 to met4
     - not routed
     - 384,456 um2 synthesized
     - r03_clock_tree.rst
   * - first route, before the ECO stage
     - 391075d
     - detailed route
     - -3.14 ns (scan_in in func)
     - -8.14 ns
     - -0.060 ns at tt, 9 endpoints
     - 0
     - 0 routing violations, 85 antenna nets
     - 384,456 um2 synthesized, 50% with taps and macros
     - r04_first_route.rst
   * - first full sign-off, final database of the first route
     - 1bdf8f8 (GDS at 8f14665)
     - sign-off, all checks
     - -3.14 ns (scan_in in func)
     - -8.14 ns
     - -0.060 ns at tt
     - 0
     - 947 m3.6, 2 m1.1, 2 m1.2; 85 antenna nets
     - 541,380 um2 of cells
     - r05_first_signoff.rst
   * - clock tree trials after the tree (estimated parasitics)
     - b202a5a to ceaf3aa
     - clock tree
     - clock groups met
     - 0 in clock groups
     - +0.06 to +0.09 ns
     - not routed
     - not routed
     -
     - r06_clock_tree_rework.rst
   * - second route, tree of 1b6828c
     - 1b6828c
     - detailed route; ECO stopped
     - -0.90 ns before the ECO (clock groups -0.32 ns)
     -
     - -0.129 ns at tt
     - 0
     - 0 routing violations, 86 antenna nets; ECO detailed route stopped with DRT-1010
     -
     - r06_clock_tree_rework.rst, r07_eco.rst
   * - clean run, make signoff from an empty build
     - ceaf3aa, ECO and finish at 1f9b599
     - sign-off, all checks and the own checks
     - -0.577 ns (3 scan-input endpoints in func)
     - -0.98 ns
     - +0.054 ns
     - 0
     - 0 routing violations; DRC 100 off-grid patch vertices on met3; 74 antenna nets
     - 533,237 um2 of cells, 49.7% with taps and macros
     - r07_eco.rst
   * - second clone, finish stage and after
     - 5d8f9d8 (check script c5860c7)
     - sign-off, all checks and the own checks
     - -0.577 ns
     - -0.98 ns
     - +0.054 ns
     - 0
     - routing clean; DRC see README; 74 antenna nets
     - 533,237 um2 of cells
     - r07_eco.rst
   * - tree-stage trials of the closure (estimated parasitics)
     - d232632 to 610e12b
     - clock tree
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
     - r09_closure.rst
   * - closure clean run, make signoff from an empty build
     - a22c546, brought forward to 9d66953
     - sign-off, all checks and the own checks
     - -1.07 ns (4 scan-input endpoints in func)
     - -1.45 ns
     - -0.013 ns (2 endpoints in shift)
     - 0
     - routing clean; antenna clean; DRC see README
     - see README
     - r09_closure.rst
   * - placement trials of the repair before routing (SRAM output buffers, wire length 600 and 2,000 um, margins)
     - c58112e's flow before commit
     - detailed placement
     - +0.269 ns (600 um trial -0.85 ns)
     - 0
     - not judged
     - not routed
     - not routed
     - not judged
     - r10_repair_before_route.rst
   * - ECO stage of c58112e on the closure clean run's routed database
     - 9d66953's build, ECO of c58112e
     - ECO stage
     - -0.163 ns in the clock groups (flow constraints)
     - not judged
     - -0.288 ns
     - 0
     - 0 routing violations, 0 antenna nets
     - not judged
     - r10_repair_before_route.rst
   * - release 1.0 run, make signoff from an empty build
     - c58112e
     - sign-off, all checks and the own checks
     - -1.60 ns (3 endpoints in func)
     - -3.59 ns
     - -0.127 ns (1 endpoint in shift)
     - 1 gcell over by one track after the last incremental global route, 0 routing violations
     - 2 met1 routing rules and 4 m1.1 DRC markers; antenna clean
     - 548,509 um2 of cells
     - r11_release.rst
   * - clean run of the ECO with a second round in the same session, make signoff from an empty build
     - f536137 (eco.tcl of 48008ad from the ECO stage on)
     - ECO stage, aborted on DRT-0073 in the second round's incremental global route
     - -1.591 ns in the clock groups after the first round
     - not judged
     - +0.061 ns
     - 0 routing violations after the first round
     - not checked
     - not judged
     - r12_eco_rounds.rst
   * - second ECO round in a new session, on the release ECO database's first round
     - 48008ad's ECO (margin 10, splits at the far pins)
     - ECO stage
     - -0.029 ns in the clock groups (``scan_out[7]``, untimed at sign-off)
     - not judged
     - +0.060 ns
     - 0 routing violations, 0 antenna nets
     - not checked; 88 slew and 1 capacitance pins at ss
     - not judged
     - r12_eco_rounds.rst
   * - two-session ECO stage on the clean run's routed database (second session by hand on a copy), finish and GDS
     - 95fd33a
     - finish and GDS, partial sign-off
     - -1.580 ns in the clock groups
     - not judged
     - +0.030 ns
     - 0 routing violations after each detailed route
     - 5 antenna nets left; 179 slew and 16 capacitance pins
     - not judged
     - r12_eco_rounds.rst
   * - second ECO session by hand on the release ECO database's first round (trial T1: chain moves, head delay cells, near-pin clock buffers; 6 threads), finish, GDS, partial sign-off
     - e78fff9's second session without its margin, antenna and weak-buffer changes, on dfefdd8's first session
     - partial sign-off (routing, antenna, slack, clocks, electrical)
     - sign-off setup +0.206 ns at ss
     - not judged
     - +0.062 ns (shift at ss +0.282 ns)
     - 0 routing violations
     - not run; clocks fail (357 ps on a moved chain end), electrical fail (37 slew, 1 capacitance pin)
     - not judged
     - r13_shift_ends_long_nets.rst
   * - make signoff THREADS=8, both ECO sessions onward, on the clean run's routed database
     - be0b1d2
     - sign-off and own checks
     - sign-off setup +0.240 ns at ss
     - 0
     - +0.063 ns (shift at ss +0.273 ns)
     - 0 routing violations
     - 4 markers at one place (m1.1, m1.2); SIGNOFF FAIL: antenna (1 net), drc, electrical (111 slew, 3 capacitance pins at ss)
     - 550,963 um2 cells, 50.0%
     - r13_shift_ends_long_nets.rst
   * - second ECO session of 7022729 by hand on the be0b1d2 run's first-session database (trial T2, 6 threads), finish, partial sign-off
     - 7022729 (finish of c1bb8c3, then 700172a)
     - partial sign-off (routing, antenna, slack, clocks, electrical)
     - sign-off setup +0.235 ns at ss
     - 0
     - +0.064 ns (shift at ss +0.305 ns)
     - 3 met1 spacing markers on one clock net's dogleg
     - not run; antenna 1 net, electrical 2 slew and 1 capacitance pin on one nor4_4
     - not judged
     - r13_shift_ends_long_nets.rst
   * - make signoff THREADS=8, second ECO session onward, on the be0b1d2 run's first-session database
     - 700172a
     - sign-off
     - sign-off setup +0.235 ns at ss
     - 0
     - +0.064 ns (shift at ss +0.305 ns)
     - 3 met1 spacing markers on one clock net's dogleg
     - 3 markers at two places; SIGNOFF FAIL: routing, antenna (1 net), drc, electrical (2 slew, 1 capacitance pin)
     - 551,440 um2 cells
     - r13_shift_ends_long_nets.rst

   * - detailed route with no edit on the first-session database of the 700172a run, by hand (8 threads): DRT-1010 examined, then an incremental route with the 754 nets of extended jogs unrouted
     - 700172a
     - detailed route, stopped in iteration 1
     - not judged
     - not judged
     - not judged
     - 411,725 violations in iteration 0 (whole-block route of the same database: 28,728)
     - not judged
     - not judged
     - r14_long_read_nets_slots.rst
   * - finish stage of bbd07b8 by hand on the 700172a run's ECO database (4 threads), GDS, partial sign-off
     - bbd07b8
     - partial sign-off (routing, drc, antenna)
     - not judged
     - not judged
     - not judged
     - routing passes (was 3 met1 spacing markers)
     - drc passes (was 3 markers); antenna 1 net (unchanged database)
     - not judged
     - r14_long_read_nets_slots.rst
   * - second ECO session of 76ca5a1 in make signoff on the 700172a run's first-session database
     - 76ca5a1
     - stopped in the fourth antenna round
     - not judged
     - not judged
     - not judged
     - not judged
     - 4 antenna nets in every round from the third: 74 of 144 long-net buffers took no loads
     - not judged
     - r14_long_read_nets_slots.rst
   * - sign-off bench and mutants of the scan_capture run (4 threads), and gate-level simulation of it on the 700172a run's netlists with bbd07b8's finish (3 threads)
     - the bench of 19a2b53 (run from a working tree whose commit is not in main's history)
     - partial sign-off (lock, design, bench, coverage, mutants; gatesim)
     - not judged
     - not judged
     - not judged
     - not judged
     - mutants 30 of 30, 20 of 20 in control; gatesim 20 of 20 items
     - not judged
     - r14_long_read_nets_slots.rst
   * - make signoff THREADS=8, second ECO session onward, on the 700172a run's first-session database
     - e43e22a
     - sign-off and own checks
     - sign-off setup +0.227 ns at ss
     - 0
     - +0.065 ns
     - 0 routing violations
     - SIGNOFF PASS, 29 passed; own checks pass except clock-report
     - 50.0%
     - r14_long_read_nets_slots.rst
   * - clock tree trials T1 to T4 on the placement of the run at 700172a (tree stage, 2 to 4 threads; the tree of 667bef1 and T3 also to global route)
     - c837af6 and 5180ce6 (switches restored from the trials' work trees), reverted in 76ba30f
     - tree stage, global route
     - not judged
     - not judged
     - not judged
     - not judged
     - core_clk maximum at ss 3.89 ns at best (T3, tap bypass and lane root at the mux) against 4.105 ns on the tree stage, 4.03 against 4.24 ns on global route; the 3.5 ns limit is not reached
     - not judged
     - r15_clean_run_tree_trials.rst
   * - make signoff THREADS=8 from an empty build folder, in a fresh clone
     - 667bef1
     - sign-off and own checks
     - sign-off setup +0.227 ns at ss
     - 0
     - +0.065 ns
     - 0 routing violations
     - SIGNOFF PASS, 29 passed; own checks pass except clock-report; final DEF and GDS byte for byte those of the run at e43e22a
     - 50.0%
     - r15_clean_run_tree_trials.rst
   * - second clock structure, trials N1 to N23 on the placement of the run at 667bef1 (tree stage, 3 or 4 threads; N18 and N20 to N23 with the stage's repair and global route)
     - 385f01b for N18, a398aa9 for N20, 57b74a4 for N21, 101bcee for N22, 6f159ca for N23 (restored from the trials' work trees; N22 and N23 reverted in caa5423)
     - tree stage, global route
     - not judged
     - not judged
     - +0.097 ns on global route (N18)
     - 0 on global route
     - core_clk at ss 3.25 ns and 0.62 ns in func (N21), 3.48 ns and 0.84 ns in shift (N18) on global route, against 4.24 ns and 1.17 ns for the first structure; lanes at most 2.53 ns; not routed
     - not judged
     - r16_second_clock_structure.rst
   * - second clock structure, trials N24 to N26 on the placement of the run at 667bef1 (tree stage, 3 threads; N24 also to global route, with its antenna repair left out for the measurement)
     - bf6edd3 and 072d021, reverted in 54200a7
     - tree stage, global route; N24 3.565 ns and 0.944 ns in func at ss on global route against N21's 3.251 ns and 0.621 ns, N25 no gate qualified, N26 stopped in the tree stage (EST-0104)
     - not judged
     - not judged
     - not judged
     - 0 on global route (N24)
     - not routed
     - not judged
     - r17_second_structure_routed.rst
   * - make signoff THREADS=8 in a fresh clone of caa5423, empty build folder
     - caa5423
     - route stage, stopped by GRT-0183 in repair_antennas; tree and global route byte for byte those of trial N21
     - not judged
     - not judged
     - not judged
     - 0 on global route
     - 0 after the detailed route, before the diodes
     - 50%
     - r17_second_structure_routed.rst
   * - the same clone updated to 6468331, make signoff resumed from the route stage
     - 6468331
     - second ECO session's round (later stages not recorded); core_clk 3.474 ns and 0.604 ns in func, 3.755 ns and 0.885 ns in shift at ss after the first session's clock balance and repair round, 3.770 ns and 0.905 ns, 3.783 ns and 0.918 ns after the second session's round with its clock leaf splits
     - -1.317 ns after the first ECO session (clock groups -0.094 ns; routed -1.324 and -0.395 ns)
     - not judged
     - +0.054 ns after the first ECO session, 238 slew pins over
     - 0
     - 0 after the route stage's diode rounds
     - 50%
     - r17_second_structure_routed.rst
   * - r18: make signoff THREADS=8 in a clone of 2babde4 with the build folder of the run at 6468331 copied in (second ECO session onward)
     - 2babde4
     - sign-off, SIGNOFF FAIL with 19 checks passed: buffer and net of each leaf split named alike (parasitics, netlist readers), hold -0.015 ns at ff; func and shift 3.680 ns and 0.808 ns at ss with the nets renamed in a copy
     - -0.007 ns in the clock groups (flow's end report)
     - not judged
     - -0.0154 ns at ff (sign-off)
     - 0
     - 0 (sign-off ``drc``, ``routing``)
     - 50%
     - r18_second_structure_full_run.rst
   * - r19: make signoff THREADS=8 in a fresh clone of 2babde4, empty build folder, updated to ec444d0 before its second ECO session
     - 2babde4, ec444d0
     - sign-off, still running when recorded: slack, lvs, routing, gatesim and 19 more passed, ``clocks`` failed (clock-pin slew 163.4 ps at tt, 5 pins); func and shift 3.536 ns and 0.676 ns at ss, lanes 2.362 ns, on the final database
     - -0.036 ns in the clock groups (flow's end report); sign-off slack passed (42 of 42)
     - not judged
     - +0.037 ns (flow's end report)
     - 0
     - 0 in the router's reports after the second ECO session's five diode rounds
     - 50%
     - r18_second_structure_full_run.rst
   * - r20a: make signoff THREADS=8 in a clone of bba1c28 with r19's build folder copied in (second ECO session onward)
     - bba1c28
     - sign-off, SIGNOFF FAIL with 27 checks passed, ``electrical`` failed (``net7972``, 46 pins at 1.697 ns at ss); ``clocks`` passed; func 3.487/0.624 ns, shift 3.530/0.667 ns at ss, 2 port-path registers at +0.206 ns, clock-pin slew 142 ps
     - sign-off slack passed (42 of 42)
     - not judged
     - sign-off slack passed
     - 0
     - 0 (sign-off ``drc``, ``routing``)
     - 50%
     - r20_second_session_fixes.rst
   * - r20b: the same at 987621d, stopped after the second ECO session's round
     - 987621d
     - second ECO session's round; func and shift 3.483/0.611 ns at ss, port-path group -0.182 to +0.197 ns, clock-pin slew 149 ps; ``net7972`` 1.68 ns at ss
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - 50%
     - r20_second_session_fixes.rst
   * - r20: make signoff THREADS=8 in a fresh clone of 18300f3, empty build folder, moved to 671d213 before its second ECO session (release 1.2)
     - 18300f3, 671d213
     - sign-off, SIGNOFF PASS with 29 checks passed, every own check passed; func and shift 3.487/0.605 ns at ss, lanes 2.357 ns, port-path group -0.173 to +0.187 ns, clock-pin slew 138 ps
     - +0.145 ns at ss (sign-off)
     - 0
     - +0.049 ns at ff (sign-off)
     - 0
     - 0 (sign-off ``drc``, ``routing``)
     - 50%
     - r20_second_session_fixes.rst
   * - r21, first start: make final gds THREADS=12 in a fresh clone of 7b069cd, empty build folder
     - 7b069cd
     - global route, stopped by GRT-0183 in repair_antennas on core_clk_rib_0_north_1415_net
     - not judged
     - not judged
     - not judged
     - 0
     - not routed
     - 384,051 um2 synthesized
     - r21_reset_mask_restart.rst
   * - r21: the same clone moved to d56dd98 (antenna repair with the clock rule off) from the tree stage's database, then dc8fedc for make signoff THREADS=12
     - 7b069cd, d56dd98, dc8fedc
     - sign-off, SIGNOFF FAIL with 27 checks passed (slack, drc); clock-report fails on shift 3.642/0.876 ns at ss (lane 3) and func skew 0.700 ns; lanes 2.296 ns, port-path group -0.193 to +0.073 ns, clock-pin slew 135 ps
     - -0.118 ns at ss (sign-off, 2 endpoints)
     - -0.136 ns
     - +0.057 ns at ff (sign-off)
     - 0
     - 2 npc.2 (sign-off ``drc``), 0 router
     - 49.7%
     - r21_reset_mask_restart.rst
   * - r21t: copy of r21's build folder, third ECO session (flow/ctap/eco_timing.tcl), finish and make signoff THREADS=12
     - 7b069cd RTL, ea19c82 flow
     - sign-off, SIGNOFF PASS with 29 checks passed; clock-report fails on shift 3.699/0.947 ns at ss (lane 3); func 3.452/0.700 ns, lanes 2.305 ns, port-path group -0.197 to +0.082 ns, clock-pin slew 138 ps
     - +0.186 ns at ss (sign-off)
     - 0
     - +0.049 ns at ff (sign-off)
     - 0
     - 0 (sign-off ``drc``, ``routing``)
     - 49.8%
     - r21_reset_mask_restart.rst
   * - r22: make signoff THREADS=14 in a fresh clone of 36809dd, empty build folder
     - 36809dd
     - third ECO session, stopped when the machine's session ended; at the second session's end clock-report reads 3.551/0.740 ns in both modes at ss and 59 port-path registers up to +0.327 ns
     - -0.233 ns in the clock groups at the second session's end
     - -0.305 ns
     - +0.051 ns
     - 0
     - not judged
     - not judged
     - r23_memory_edges_port_branches.rst
   * - r23: make signoff THREADS=14 in a fresh clone of 94cae33, empty build folder
     - 94cae33
     - sign-off, SIGNOFF PASS with 29 checks passed; clock-report fails on 3 port-path registers (-0.229 to +0.219 ns); func 3.468/0.693 ns and shift 3.472/0.696 ns at ss, lanes 2.278 ns, clock-pin slew 143 ps
     - +0.108 ns at ss (sign-off)
     - 0
     - +0.056 ns at ff (sign-off)
     - 0
     - 0 (sign-off ``drc``, ``routing``)
     - 537,000 um2 of cells
     - r23_memory_edges_port_branches.rst
   * - r24: make signoff THREADS=14 in a fresh clone of ebf0775, empty build folder, clone moved to 046791f during the second ECO session (only eco_timing.tcl and a document changed)
     - 046791f
     - sign-off, SIGNOFF PASS with 29 checks passed; clock-report fails on core insertion, 3.543 ns in func and shift at ss; skew 0.587/0.620 ns, port-path group -0.055 to +0.164 ns, lanes 2.275 ns, clock-pin slew 141 ps
     - +0.106 ns at ss (sign-off)
     - 0
     - +0.055 ns at ff (sign-off)
     - 0
     - 0 (sign-off ``drc``, ``routing``)
     - 536,864 um2 of cells
     - r24_port_group_every_register.rst
