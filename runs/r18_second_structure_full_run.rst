Second clock structure to a final database, and its full run
=============================================================

This record follows runs/r17_second_structure_routed.rst, whose run stopped in its second ECO session.
It has two runs of ``make signoff THREADS=8``:

- r18, in a clone of 2babde4 with the build folder of the run at 6468331 copied in. The content stamps found every stage through the first ECO session current, so only the second ECO session onward ran (5,215 s for that session). It is a trial of the second session's changes, not a release run.
- r19, in a fresh clone of 2babde4 with an empty build folder, updated to ec444d0 while its first ECO session ran. ec444d0 changes only ``flow/ctap/eco_second.tcl``, which the second ECO session alone reads, and that session had not started. Its results are in the section on r19 below.

Changes to the second ECO session
---------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Figure that decided it
   * - 5c7c3a1
     - a clock leaf split behind a ``clkbuf`` leaf becomes the leaf's sibling on the leaf's input net, not a buffer on its output net
     - r17: the 23 splits a level below their leaves put 82 pins up to 0.32 ns late, func 3.474/0.604 to 3.770/0.905 ns at ss
   * - 2babde4
     - the four lane root muxes go from ``mux2_4`` to ``mux2_8`` as the round's first edit, and the capture trims and chain-end moves are judged behind them
     - STA trial on r17's ``eco_repaired.odb`` with its extraction: shift 3.647/0.777 against 3.755/0.885 ns at ss, lanes 0.11 to 0.13 ns earlier in func, every lane's capture budget nearer its centre (lane 1's worst difference at ss -0.365 against -0.492 ns)
   * - ec444d0
     - the sibling stands at its leaf's place, not at its group's centre, and is a ``clkbuf_8`` (or the leaf's smaller master); its net is named ``clock_split_N_net``
     - r18 below: siblings at the group centres, and the name shared by buffer and net

r18: the second ECO session at 2babde4
--------------------------------------

The session swapped the four lane muxes, found no lane beyond the capture trim limit (so no trim), put 14 siblings at the centres of their pin groups (5 on three ``event_log`` storage gates, 9 on lane FIFO gates), moved no chain end (latest +0.434 ns over the shift mean of 3.024 ns), and ran its repair round and three diode rounds.
Its own end report read setup -0.007 ns in the clock groups (2 endpoints of ``core_clk``), hold -0.015 ns, no slew or capacitance miss and no antenna violation.

The sign-off command ended with SIGNOFF FAIL, 19 checks passed; the project's own checks ``scan-idle`` and ``check-floorplan`` passed.
Every failure but one has the same cause: each sibling and its output net were both named ``clock_split_N``.

- ``parasitics`` failed on 11 nets without parasitics, and ``make clock-report``, ``make capture-budget`` and the views' own check (``make views``) stopped on 56 to 58 loaded nets without parasitics: the extraction's internal nodes of net ``clock_split_10`` (``clock_split_10:35``) read back as pins of the instance of that name.
- ``rtl``, ``structure``, ``equiv``, ``crossings``, ``power``, ``ir`` and ``gatesim`` stopped in Yosys on the final netlist ("Cannot add cell ``\clock_split_0`` because a signal with the same name was already created"), and ``make scan-sim`` and ``make reset-sim`` on the same names in the netlist.
- ``slack`` failed on hold at ff in both modes: -0.0154 ns from ``event_log.storage[15].entry[45]`` to the scan input of ``event_log.storage[5].entry[33]``, 3 endpoints.
  That register's gate came out 0.17 ns later than on r17's first-session database (below), after the round's hold repair, which saw the new nets without parasitics.

``drc``, ``lvs``, ``routing``, ``antenna``, ``electrical``, ``clocks`` (10 of 10), ``placement``, ``grid``, ``macros``, ``corners``, ``sdc``, ``constrained``, ``exceptions``, ``bench``, ``coverage``, ``mutants``, ``design`` and ``size`` passed.

To read the clock figures, the 14 nets were renamed in a copy of the final database (not a flow step), which was then extracted as the ECO stage extracts and measured with ``make clock-report``:

.. list-table:: ns, max / mean / skew at ss unless named
   :header-rows: 1

   * - Figure
     - r17, after the first ECO session
     - r18, final (nets renamed)
   * - core, func
     - 3.474 / 3.165 / 0.604
     - 3.680 / 3.185 / 0.808
   * - core, func, skew at ff
     - 0.170
     - 0.227
   * - core, shift, max / skew
     - 3.755 / 0.885
     - 3.680 / 0.808
   * - core, shift, skew at ff
     - 0.252
     - 0.253
   * - lanes, max at ss
     - 2.494
     - 2.365
   * - port-path registers over 0.2 ns at ss
     - 3
     - 3
   * - worst clock-pin slew at tt
     - 0.146 before the splits
     - 0.113

The latest pins in both modes are now the ``event_log`` registers: the gates of ``event_log.storage[0]``, ``[4]`` and ``[5]``, which carry the five core siblings, switch 0.18, 0.18 and 0.17 ns later than on r17's first-session database, since each sibling at its group's centre hangs 100 to 290 um of wire on the gate's net.
Lane 3 is no longer the latest in shift: the ``mux2_8`` took it below the ``event_log`` registers.
So ec444d0 puts each sibling at its leaf's place, where the gate's net gains one buffer input and a short wire, and the sibling drives its group over the wire that the leaf drove before.

r19: the full run
-----------------

``make signoff THREADS=8`` in a fresh clone of 2babde4 with an empty build folder, the clone updated to ec444d0 during its first ECO session.
Its databases through the first ECO session are byte for byte those of the run at 6468331 (same MD5 for ``place.odb``, ``cts.odb``, ``global_route.odb``, ``route.odb`` and ``eco_first.odb``), so r17's figures up to that session are this run's too.
Stage times: synthesis 30 s, global placement 474 s, detailed placement 54 s, tree 902 s, global route 365 s, route 3,821 s, first ECO session 4,668 s.

The second ECO session swapped the lane muxes, trimmed no lane, put the same 14 leaf splits as r18 beside their leaves (12 ``clkbuf_8``, 2 ``clkbuf_4``), moved no chain end (latest +0.434 ns over the shift mean of 3.024 ns), and ran its round and diode rounds.

``make clock-report`` on the round's database (``eco_settled.odb``, before the diode rounds) and on the final database, each extracted as the ECO stage extracts:

.. list-table:: ns, max / mean / skew at ss unless named
   :header-rows: 1

   * - Figure
     - r17, after the first ECO session
     - r18, final (nets renamed)
     - r19, after the second ECO session's round
     - r19, final
   * - core, func
     - 3.474 / 3.165 / 0.604
     - 3.680 / 3.185 / 0.808
     - 3.540 / 3.174 / 0.676
     - 3.536 / 3.166 / 0.676
   * - core, func, skew at ff
     - 0.170
     - 0.227
     - 0.189
     - 0.189
   * - core, shift, max / skew
     - 3.755 / 0.885
     - 3.680 / 0.808
     - 3.540 / 0.676
     - 3.536 / 0.676
   * - core, shift, skew at ff
     - 0.252
     - 0.253
     - 0.214
     - 0.220
   * - lanes, max at ss
     - 2.494
     - 2.365
     - 2.366
     - 2.362
   * - port-path registers over 0.2 ns at ss
     - 3
     - 3
     - 3
     - 3
   * - worst clock-pin slew at tt (see below: the last three read on estimated parasitics)
     - 0.146 before the splits
     - 0.113
     - 0.131
     - 0.131

On the final database 12 core pins lie over 3.5 ns (21 on the round's), all behind ``event_log.storage[5]``'s gate: its two siblings add 0.039 ns to the gate (2.871 ns at its output against 2.832 ns on r17's first-session database), and the far group's ``clkbuf_8`` (``clock_split_3``) reaches its pins at 3.512 ns.
In shift the same registers are the latest; lane 3, behind its ``mux2_8``, no longer is, and the shift skew is within 0.7 ns for the first time.

Sign-off of r19
---------------

When this was written (00:36, about 23 minutes into ``signoff run --record`` of ``make signoff``), the command had passed design, size, structure, equiv, crossings, antenna, grid, placement, parasitics, electrical, slack (42 of 42, so setup and hold are met at ss, tt and ff in both modes), corners, macros, coverage, bench, routing, exceptions, constrained, rtl, sdc, gatesim (20 of 20), mutants and lvs, and had failed ``clocks``: clock-pin slew at tt of 163.4 ps on ``event_log.storage[4].entry[20]``, 5 of 10,712 pins over 150 ps, in both modes.
Power, ir and drc were still running, and the project's own checks had not started, so the run's verdict is SIGNOFF FAIL at least on ``clocks`` and is not recorded in runs/signoff.csv.
The 0.131 ns of the table's slew row was read wrongly: those ``make clock-report`` runs were given the slow and fast extractions only, so their tt row used parasitics estimated from placement.
With the ECO stage's own typical extraction (``eco_typical.spef``) on r19's final database, an STA session read 164.1 ps on ``event_log.storage[4].entry[20]`` and 145.1 ps on ``storage[0].entry[40]``, against sign-off's 163.4 and 145.0 ps: the flow's extraction and sign-off's agree on these nets within 1 ps.
``event_log.storage[4]``'s far group of 5 pins, about 300 um from ``core_clk_gated_leaf_766``, is driven by its leaf-side ``clkbuf_8`` (``clock_split_1``), weaker than the ``clkbuf_16`` leaf that drove them at 136 ps before the split.
With the five siblings made ``clkbuf_16`` on r19's final database (master swapped, sign-off's extraction kept), ``make clock-report`` read at most 139 ps at tt; core insertion stayed 3.538 ns at ss, now on ``event_log.storage[5]``'s own leaves behind its gate.
The fix (bba1c28) gives a sibling its leaf's master and splits only pins over 145 ps, which leaves the event_log leaves (136 to 141 ps before the split) whole; see r20.
