Port-path group judged on every register, full run
==================================================

r24 is ``make signoff THREADS=14`` in a fresh clone of ebf0775 with an empty build folder (21:55 on 2026-12-29 to 02:27 on 2026-12-30).
The clone was moved to 046791f at 00:40, while its second ECO session ran.
The commits between change only ``flow/ctap/eco_timing.tcl``, which the third session alone reads, and ``doc/plan.rst``; the third session's stamp was taken at 046791f, and no stage before it reads a file that changed, so a run from an empty build folder at 046791f runs the same stages on the same inputs.
The RTL is that of r23 (the settings mend, fc70a0a).

Changes since r23
-----------------

- ebf0775: the port-path step (``flow/ctap/port_branches.tcl``, taken out of the second session's script) judges a register more than 0.12 ns early or late of the group's mean at ss, sizes its branch driver and then its leaf to the master that brings every port-path register below the cell nearest the mean, and runs again at the start of the third session's round, whose route is the last.
  The third session now runs when a port-path register is off by more than 0.12 ns.
  In r23 the step judged only the register that triggered it, and ``core_clk_branch_1287``, made a ``clkbuf_4`` for ``regs.reg_rdata[15]``, took ``time_spine.input_register[40]`` below it to -0.229 ns.
- 046791f: in the third session a candidate master may keep the clock pins below the cell at the balance's limit of 0.17 ns at ss or at their present slew, if higher.
  r24's second session showed the need: its rule, the pins within 0.17 ns, refused every master for ``core_clk_branch_1281`` (``dlygate4sd2_1``, 19 port-path registers at +0.317 ns over their mean), since its leaves give their pins 0.172 to 0.176 ns whatever the branch.
  Trials without a route: on r24's first-session database the new rule made that branch a ``clkdlybuf4s15_2`` with its registers within 0.041 ns of the mean; on r23's second-session database, with ``eco_timing.tcl`` run up to its first edit, no port-path register was left beyond 0.120 ns.
  A rule on the slew at the cell's own loads was tried first, and on r23's database it refused ``core_clk_branch_1287``'s delay buffer (-0.198 ns left).

Flow
----

Databases through the first ECO session are byte for byte r23's (placement, tree, global route, route and ``eco_first.odb`` checked by checksum).
Stage times at 14 threads: synthesis 27 s, global placement 412 s, detailed placement 47 s, tree 1,454 s, global route 212 s, route 2,198 s, first ECO session 4,106 s, second 3,148 s, third 2,594 s, finish 136 s, GDS 13 s, sign-off 1,566 s.
The stages took 0.76 (second session) to 1.77 (global placement) times r23's time on the same machine; short trials ran beside global placement, the tree and the ECO sessions.

- Second session: the port-path step changed 11 branch drivers and 2 leaves and kept 8 cells, among them ``core_clk_branch_1281`` (see above).
  The session ended with the clock groups at -0.150 ns and hold +0.053 ns.
  ``make clock-report``'s script on its database and extraction read core insertion 3.535 ns, mean 3.181 ns and skew 0.614 ns in func at ss (one session, func at ss only).
- Third session: 34 port-path registers lay more than 0.12 ns off their mean.
  The step made ``core_clk_branch_1281`` a ``clkdlybuf4s18_2`` (its registers within 0.014 ns of the mean), ``core_clk_branch_1279`` a ``clkbuf_2`` and ``core_clk_leaf_1104`` a ``clkbuf_8``, and left one register at +0.136 ns.
  Setup repair sized 10 cells up; the log reports 1, 98 and 22 diodes inserted and a third antenna check with no violation; the session ended at 0.000 ns in the clock groups, hold +0.058 ns, no slew, capacitance or antenna miss.

Sign-off
--------

``make signoff THREADS=14``: SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.
Setup +0.106 ns (ss), +0.901 ns (tt), +1.038 ns (ff), hold +0.055 ns (ff), 137.9 mW, static drop 0.047%, 31,643 cells (the locked ceiling is 72,000), die 5,889,554 um2, clock-pin slew 141 ps at tt, port skew 0.228 ns in func and 0.217 ns in shift at ss, ``bench`` 19 of 19 (drain rate 100, stamp latency at most 72.18% of its budget), ``gatesim`` 24 of 24, coverage 99.69% of lines and 99.63% of branches, ``mutants`` pass.
Of the project's own checks, views, scan-sim, scan-idle, reset-sim, capture-budget (spread at most 0.005 ns, worst bit -0.345 ns on lane 1 at ss) and check-floorplan pass, and ``make clock-report`` fails on core insertion:

.. code-block:: text

   mode   corner        clock       sinks  min_ns  max_ns  mean_ns  skew_ns  result
   func   ss_100C_1v60  core_clk     7232   2.956   3.543    3.205    0.587  FAIL insertion over 3.5
   shift  ss_100C_1v60  core_clk    10732   2.923   3.543    3.196    0.620  FAIL insertion over 3.5
   func   ss_100C_1v60        395    3.021    -0.055    0.164        0  PASS   (port-path registers)
   clocks FAIL: core_clk insertion over 3.5 in func at ss_100C_1v60; core_clk insertion over 3.5 in shift at ss_100C_1v60

.. list-table:: ns at ss unless named
   :header-rows: 1

   * - Figure
     - r23, final
     - r24, second session's end
     - r24, final
     - Limit
   * - core, func, max / mean / skew
     - 3.468 / 3.149 / 0.693
     - 3.535 / 3.181 / 0.614
     - 3.543 / 3.205 / 0.587
     - 3.5 / - / 0.7
   * - core, shift, max / skew
     - 3.472 / 0.696
     - not measured
     - 3.543 / 0.620
     - 3.5 / 0.7
   * - core skew at ff, func / shift
     - 0.201 / 0.234
     - not measured
     - 0.183 / 0.217
     - 0.7
   * - lanes, max in func
     - 2.278
     - 2.272
     - 2.275 (lane 3)
     - 3.0
   * - port-path registers about their mean
     - -0.229 to +0.219, 3 over
     - not measured
     - -0.055 to +0.164, none over
     - 0.2
   * - clock-pin slew at tt, worst
     - 143 ps
     - not measured
     - 141 ps
     - 150 ps

The port-path group now lies within its window with 0.036 ns to spare, and the skew within its limit with 0.080 ns to spare.
The core insertion misses by 0.043 ns in both modes, at ``event_log.storage[13]``: its 78 registers hang on eight ``clkbuf_16`` leaves behind one ``sdlclkp_4``, which takes 0.82 ns into 0.13 pF, and read 3.51 ns on average.
The whole core tree came about 0.06 ns later than in r23 (mean 3.205 against 3.149 ns), from the trunk: on the flow's extraction after the third session's route ``core_clk_trunk_0``, the net from the first trunk inverter to the second, reads 0.320 pF against 0.297 pF in r23, and the stage to the second inverter's output takes 0.416 ns against 0.347 ns, with the same cells.
Each ECO round routes every net again (``ctap_eco_repair``), the trunk included, so its wire and the insertion move from run to run: 3.551 ns in r22's second session, 3.468 ns in r23 and 3.543 ns in r24, with the same tree stage.

Trials on r24's third-session database after its first antenna round (no route), for the late gate: its eight leaves as ``clkbuf_8`` take the latest register from 3.548 to 3.485 ns at ss, but the clock-pin slew at tt from 133 to 197 ps, over the 150 ps limit; one or two ``clkbuf_8`` leaves move it by at most 0.021 ns (143 ps at tt), and three to seven give 3.504 to 3.567 ns with 186 to 197 ps at tt.
Not written or run: keeping the trunk's wires through the ECO routes, or routing the trunk first on fixed layers, so that the insertion no longer moves with each whole route; and two gates for ``event_log.storage[13]`` in the tree stage.
Each needs a full run.
``runs/signoff.csv`` stays the record of release 1.2, since r24 is not signed off.
