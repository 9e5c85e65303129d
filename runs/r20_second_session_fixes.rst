Second ECO session fixes and the release run
============================================

This record follows runs/r18_second_structure_full_run.rst, whose full run r19 failed sign-off ``clocks`` on clock-pin slew and missed the core insertion limit and the port-path window by small margins.
It has two trials of the second ECO session and one full run:

- r20a, ``make signoff THREADS=8`` in a clone of bba1c28 with r19's build folder copied in. The content stamps found every stage through the first ECO session current, so the second ECO session and everything after it ran.
- r20b, the same at 987621d, stopped after the second session's round (``eco_settled.odb``) once its figures were read.
- r20, ``make signoff THREADS=8`` in a fresh clone of 18300f3 with an empty build folder. The clone was moved to 671d213 while its first ECO session ran; the commits between change only ``flow/ctap/eco_second.tcl``, which the second session alone reads, and documents. The second session had started at 84da64a and was stopped 1 minute in, and ``make signoff THREADS=8`` was started again in the same clone and build folder at 671d213, so that session and every later stage ran at 671d213.

Causes in r19
-------------

The slew failure came from the leaf splits beside ``event_log.storage[4]``'s leaf ``core_clk_gated_leaf_766``.
Its far group of 5 pins lies about 300 um from the leaf, and the sibling that took it was a ``clkbuf_8``, weaker than the ``clkbuf_16`` leaf that had driven the group at 136 ps: sign-off read 163.4 ps at tt.
The earlier reading of 131 ps was made with the slow and fast extractions only, so its tt row used parasitics estimated from placement; the ECO stage's own typical extraction reads 164.1 ps there, within 1 ps of sign-off on every pin compared.
With the five core siblings swapped to ``clkbuf_16`` on r19's final database (sign-off's extraction kept), ``make clock-report`` read at most 139 ps, but core insertion stayed at 3.538 ns, now on ``event_log.storage[5]``'s own leaves: the two splits of that gate's leaves add load to the gate, which switched 0.039 ns later than before the session.
Those leaves read 136 to 141 ps before the split, so the core needs no split at all.

The three port-path registers over the window (``time_spine.input_register[52]``, ``[56]`` and ``[57]``, up to +0.302 ns) hang on leaves below ``core_clk_branch_1332``, a ``clkbuf_2``.
Its slow edge made the ``clkbuf_16`` leaf ``core_clk_leaf_915`` take 0.586 ns, against about 0.37 ns for the neighbouring leaves.
With the branch swapped to ``clkbuf_4`` on r19's database the group read -0.181 to +0.191 ns about its mean; a ``clkbuf_8`` overshot to -0.250 ns.

Changes to the second ECO session
---------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Figure that decided it
   * - bba1c28
     - a sibling takes its leaf's master; splits only over 145 ps at tt; a ``clkbuf_1`` or ``clkbuf_2`` branch above a port-path register more than 0.2 ns late becomes a ``clkbuf_4``
     - r19's database with the swaps above, sign-off's extraction
   * - 99ac09a, 987621d
     - in a lane within 0.05 ns of the shift tree's latest register, the latest rib's clock gates go to a new rib beside it when that rib also drives branches; the port step acts from 0.15 ns
     - r20a below: lane 3 at 3.530 ns in shift behind ``lane3_clock_rib_505`` (four gates and six branch drivers, 0.216 pF, 0.489 ns at ss against 0.39 to 0.43 ns for the lane's other ribs); ``input_register[5]`` and ``[8]`` at +0.206 ns, +0.187 ns when the step judged them. 99ac09a moved the gates onto the lane's other ribs, which the review (DR-20) found over the plan's 10 gate-level cells, so 987621d gives them a rib of their own
   * - 84da64a
     - a net with 20 diodes or more gets a slow-net buffer from 1.0 ns of slew at ss
     - r20a's sign-off ``electrical``: ``net7972`` (``reg_addr[3]`` to ``regs.request_address[3]``, 985 um, 45 diodes) at 1.697 ns at ss after the round's route, 1.09 ns before it; r20b's round database read 1.68 ns
   * - 671d213
     - lane leaves are split from 135 ps again, core leaves from 145 ps
     - r20b's round database: 149 ps at tt behind lane 1's unsplit ``leaf_236`` (142 ps before the round); the lanes keep about 0.6 ns of insertion margin

r20a and r20b
-------------

``make clock-report`` on r20a's final database and r20b's round database, each with the ECO stage's three extractions of that database:

.. list-table:: ns at ss unless named
   :header-rows: 1

   * - Figure
     - r19, final
     - r20a, final (bba1c28)
     - r20b, round (987621d)
   * - core, func, max / skew
     - 3.536 / 0.676
     - 3.487 / 0.624
     - 3.483 / 0.611
   * - core, shift, max / skew
     - 3.536 / 0.676
     - 3.530 / 0.667
     - 3.483 / 0.611
   * - core skew at ff, func / shift
     - 0.189 / 0.220
     - 0.178 / 0.226
     - 0.174 / 0.222
   * - lanes, max in func
     - 2.362
     - 2.355
     - 2.354
   * - port-path registers about their mean
     - 3 over, up to +0.302
     - 2 over, +0.206
     - none over, -0.182 to +0.197
   * - clock-pin slew at tt, worst
     - 164.1 ps
     - 142 ps
     - 149 ps

r20a's sign-off ended with SIGNOFF FAIL, 27 checks passed, and ``electrical`` failed: 46 pins of ``net7972`` over 1.5 ns at ss (1.697 ns), in both modes.
``clocks`` (10 of 10), ``slack`` (42 of 42), ``drc``, ``lvs``, ``routing``, ``antenna``, ``power``, ``ir``, ``gatesim`` (20 of 20), ``equiv``, ``structure`` and ``crossings`` passed.
Of the project's own checks, views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan passed, and clock-report failed on shift insertion and the two port-path registers above.
The net's 45 diodes come from the route stage and are the same in r19, whose route kept it under 1.5 ns; r20b's round database read it at 1.68 ns in the flow's extraction.
r20b's sign-off was not run.

r20
---

The databases through the first ECO session are byte for byte those of r19 (same MD5 for ``place.odb``, ``cts.odb``, ``global_route.odb``, ``route.odb`` and ``eco_first.odb``).
Stage times: synthesis 35 s, global placement 523 s, detailed placement 57 s, tree 889 s, global route 400 s, route 4,122 s, first ECO session 6,084 s, beside the two trials.

The second session at 671d213 swapped the lane muxes, moved lane 3's four FIFO entry gates from ``lane3_clock_rib_505`` to the new ``lane3_clock_rib_gates``, sized ``core_clk_branch_1332`` and ``core_clk_branch_1312`` to ``clkbuf_4``, trimmed no lane, split 9 lane leaves (none in the core), moved no chain end, and buffered 70 slow nets, 23 of them for their diodes (``net7972`` among them, its 46 loads behind ``slow_net_57`` at 494 um).
Its round took from 04:14 to 05:17, and its first diode round inserted 314 diodes and took 26 minutes.

``make clock-report`` on the round's database (``eco_settled.odb``) with the ECO stage's three extractions of it:

.. list-table:: ns at ss unless named
   :header-rows: 1

   * - Figure
     - r20, round
     - Limit
   * - core, func, max / mean / skew
     - 3.485 / 3.176 / 0.605
     - 3.5 / - / 0.7
   * - core, shift, max / mean / skew
     - 3.489 / 3.180 / 0.609
     - 3.5 / - / 0.7
   * - core skew at ff, func / shift
     - 0.173 / 0.215
     - 0.7
   * - lanes, max in func at ss
     - 2.365 (lane 1)
     - 3.0
   * - port-path registers about their mean (395)
     - -0.174 to +0.187, none over
     - 0.2
   * - clock-pin slew at tt, worst
     - 141 ps (``lanes[1].lane_unit.fifo.storage[16].entry[2]``)
     - 150 ps

On the same database and the slow extraction, no pin other than the SRAMs' listed inputs reads over 1.35 ns of slew at ss in func.

Four diode rounds followed (314, 43, 39 and 15 diodes; the fifth found none), and the session ended at 06:24 (7,836 s); the finish stage took 200 s and the GDS 20 s.
The session's end report reads setup -0.020 ns in the clock groups with all three corners loaded, hold +0.049 ns, and no slew, capacitance or antenna miss.
``make clock-report`` on the final database, with the ECO stage's three extractions of it:

.. list-table:: ns at ss unless named
   :header-rows: 1

   * - Figure
     - r20, final
     - Limit
   * - core, func, max / mean / skew
     - 3.487 / 3.178 / 0.605
     - 3.5 / - / 0.7
   * - core, shift, max / mean / skew
     - 3.487 / 3.179 / 0.605
     - 3.5 / - / 0.7
   * - core skew at ff, func / shift
     - 0.174 / 0.214
     - 0.7
   * - lanes, max in func at ss
     - 2.357 (lane 1)
     - 3.0
   * - port-path registers about their mean (395)
     - -0.173 to +0.187, none over
     - 0.2
   * - clock-pin slew at tt, worst
     - 138 ps (``event_log.storage[5].entry[55]``)
     - 150 ps

The clock nets and tree cells of the final database are drawn in runs/r20_clock_tree.png (``scripts/clock_picture.tcl``), and runs/layout.png as committed at 671d213 is its GDS (``scripts/layout_picture.py``).
The views took 125 s and the sign-off command 2,441 s, and it ended with SIGNOFF PASS, 29 checks passed (``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 697 s
   PASS  slack        42 of 42 items passed, 698 s
   PASS  clocks       10 of 10 items passed, 855 s
   PASS  drc          3 of 3 items passed, 2432 s
   SIGNOFF PASS ctap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures: setup +0.145 ns at ss in func, hold +0.049 ns at ff in shift, clock-pin slew 138.49 ps at tt, shift port skew 0.254 ns at ss, 138.8 mW at the workload, IR drop 0.047% on VPWR.
Every one of the project's own checks passed: views, scan-sim, scan-idle, reset-sim, capture-budget (spread at most 0.006 ns, worst bit -0.363 ns on lane 1 at ss) and clock-report (the figures above, unchanged with the views' parasitics) and check-floorplan.
``signoff run signoff/ctap.toml --release`` on the same build, with its own output folder, ended with SIGNOFF PASS, 30 checks passed, ``record`` compared with runs/signoff.csv (17 of 17).
So r20 is the build of release 1.2 (doc/release.rst).

What was not done: the trials ran beside r20, so its stage times are longer than on an idle machine; r20b's sign-off was not run; each ECO round still routes the whole block again.
