Reset mask and compact restart, full run
========================================

r21 is the first layout of the RTL in which the aligner masks raw words captured in reset and a frame start inside a frame writes its code in the halfword after the abort code (commit 7b069cd).
It is ``make final gds THREADS=12`` in a fresh clone with an empty build folder, then ``make signoff THREADS=12`` in the same clone and build folder once the testbench commits had landed.
r21t continues it with a third ECO session for r21's two sign-off misses (below).

Faults and tests
----------------

Two faults of the RTL against the interface document were mended in one change (7b069cd):

- The capture, previous and earlier raw-word registers of the aligner have no reset and kept sampling while the lane side was in reset, so the first match count after a release took the raw words of lane edges 1 and 2, and a lane locked one word early after ``core_rst_n`` and after a lane reset.
  Two flags, cleared by the lane reset, now mask the current and previous raw words in the match window until each holds a word captured after the release.
- A frame start inside a frame wrote an abort record (code, stamp, pad to the beat boundary) and then the frame start record: 8 bank words and about six packer cycles, against 3.1 core cycles for three lane words at 80 MHz.
  The backlog filled the four-entry stamp queue, stamps came late, and at FIFO depth 8 the lane side dropped words without a record.
  Abort records now carry no stamp and are padded like a frame end, and for a frame start inside a frame the frame start code follows the abort code in the next halfword, so a restart writes 3 or 4 words in two cycles.

The bench gained two runs, ``reset_release`` and ``restart``, and ``make fifo-depths`` runs both at FIFO depths 8 and 16 on copies of the RTL.
On the RTL of 632a53a they fail on the faults themselves: a frame after a reset with the frame start on lane edge 6, a payload word missing at depth 8 (33 of 34 words), frame start stamps 1.16 core cycles past the bound at depth 32 (2.07 at depth 8), and 165 frame start records for 400 frame starts.
On 7b069cd and later they pass at all three depths, and CI (``.ci/run`` on a clean clone at dc8fedc) passed: bench 19 of 19, coverage 99.69% of lines and 99.63% of branches, mutants 30 of 30 and 20 of 20 in control.
An extra mutant draw (``--seed 2``) meets its bars with six survivors; one, the lane reset mask on a lane's beat offer (``ctap.sv`` line 129), acts only in capture mode, where the interface defines no behaviour, and no test of the bench reaches it.

Flow
----

The first start stopped in the global-route stage: ``repair_antennas`` ended with GRT-0183 (heap underflow during 3D maze routing) on ``core_clk_rib_0_north_1415_net`` after inserting 487 diodes.
The stage now calls ``repair_diodes`` (flow/ctap/antenna_repair.tcl), which takes the clock nets' non-default rule off around the repair, as the route and ECO stages do (d56dd98), and the run went on from the tree stage's database.

Stage times at 12 threads: synthesis 30 s, global placement 430 s, detailed placement 60 s, tree 991 s, global route 307 s, route 2,531 s, first ECO session 3,956 s, second ECO session 6,177 s, finish 151 s, GDS 12 s.
The route stage left one antenna net after three diode rounds, the first ECO session three (its end report), and the second session none after four diode rounds (16, 264, 29 and 14 diodes).
Final utilization is 49.7% (536,979 um2 of cells, 55,145 um2 of taps, the eight macros), against 46% at the floorplan.

Clock figures
-------------

``make clock-report`` with the hand-off views' parasitics on the final database, against r20:

.. list-table:: ns at ss unless named
   :header-rows: 1

   * - Figure
     - r20, final
     - r21, global route
     - r21, final
     - Limit
   * - core, func, max / mean / skew
     - 3.487 / 3.178 / 0.605
     - 3.320 / 2.976 / 0.709
     - 3.466 / 3.158 / 0.700
     - 3.5 / - / 0.7
   * - core, shift, max / skew
     - 3.487 / 0.605
     - 3.536 / 0.925
     - 3.642 / 0.876
     - 3.5 / 0.7
   * - core skew at ff, func / shift
     - 0.174 / 0.214
     - 0.208 / 0.255
     - 0.188 / 0.247
     - 0.7
   * - lanes, max in func
     - 2.357
     - 2.424
     - 2.296 (lane 3)
     - 3.0
   * - port-path registers about their mean (395)
     - -0.173 to +0.187
     - 7 over, -0.202 to +0.238
     - -0.193 to +0.073, none over
     - 0.2
   * - clock-pin slew at tt, worst
     - 138 ps
     - 116 ps (estimated tt parasitics)
     - 135 ps
     - 150 ps

The shift insertion misses on lane 3 alone: its 2,226 registers average 3.264 ns in shift, against 3.090 to 3.128 ns for the other lanes, and 272 of them lie over 3.5 ns, up to 3.642 ns (``lanes[3].lane_unit.fifo.storage[4]``, behind ``lane3_clock_rib_488``, a ``clkbuf_16`` with ten gates).
The tree stage built lane 3's shift feed with two stages of two inverters and put the lane's mean 0.303 ns after the core's, and the first ECO session read the latest shift register at 3.556 ns on ``lane3_clock_rib_489``.
The second session moved that rib's four FIFO entry gates to a new rib, as it does, but every rib of the lane is late, so the step cannot reach the limit; a faster shift feed for lane 3 belongs to the tree stage and needs a full run.
The func skew of 0.700 ns lies between ``event_log.storage[5]``'s registers (3.466 ns) and the clock pin of lane 2's bank 0 macro (2.766 ns), and fails the limit in its fourth digit.

Sign-off
--------

``make signoff THREADS=12`` (00:44 to 01:23 on 2026-12-29; every own check ran: views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan pass, clock-report fails): SIGNOFF FAIL, 27 checks passed, ``slack`` and ``drc`` failed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 208 s
           fail setup/func/ss_100C_1v60: -0.118 ns (at least 0), regs.lane_reset[2]$_DFFE_PN0P_/Q to lanes[3].lane_unit.reader.entries[0].halves[0].gate.gate/GATE; 2 of 22262 endpoints miss, by 0.1357 ns in all
   FAIL  drc          3 of 4 items passed, 1683 s
           fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1154.22, 610.90) in ctap, (2237.52, 129.04) in ctap

The setup path runs 1.44 ns from the lane reset register's output into 246 fF, through the drain's offer logic (two ``nor2b_1`` of 0.75 and 0.81 ns) and lane 3's reader grant into the clock gate's enable, whose clock comes early from ``core_clk_rib_2_north_1410``.
The second ECO session's end report read -0.124 ns on the same two endpoints; its sizing repair ran before the round's route and diodes.
Both npc.2 notches sit at the left edge of an ``and2_0`` (``lanes[1].lane_unit.packer._1100_`` beside an ``o21ai_0``, ``lanes[2].lane_unit.aligner._1078_``): the cell's npc runs from 0.745 to 1.9 um, its neighbours' from 0.975 to 1.345 um (0.855 to 1.705 um for ``o21ai_0``), which leaves steps under 0.27 um at the abutment.

Other figures: setup +0.855 ns at tt and +1.014 ns at ff, hold +0.057 ns (shift at ff), 137.9 mW, static drop 0.047%, 31,910 logic cells, die 5,889,554 um2, clock-pin slew 135 ps at tt, shift port skew 0.219 ns, ``electrical`` 19 of 19, ``clocks`` 10 of 10, ``lvs`` 10 of 10, ``bench`` 19 of 19 (drain rate 100, stamp latency at most 72.18%), ``gatesim`` 24 of 24, ``mutants`` and ``coverage`` pass.
Of the project's own checks, ``make capture-budget`` passes (clock spread at most 0.004 ns, worst bit +0.349 ns on lane 3 at ss), and ``make clock-report`` fails as above.
``runs/signoff.csv`` stays the record of release 1.2, since r21 is not a release.

r21t: third ECO session
-----------------------

The third ECO session (``flow/ctap/eco_timing.tcl``) was added for the two misses: it reads the second session's database and, while the clock groups miss or an ``and2_0`` is left, swaps every ``and2_0`` for ``and2_1`` (same outline, npc from 0.975 to 1.345 um like its neighbours'), sizes cells on the failing paths without buffers, and routes the block again with up to five diode rounds.
r21t ran it in a copy of r21's build folder (clone of dc8fedc with the files of ea19c82 that add the session: Makefile, flow/ctap/eco_timing.tcl, flow/ctap/finish.tcl), then the finish stage and ``make signoff THREADS=12``.
The session swapped 18 ``and2_0`` cells and sized 10 cells up, its route ended with no violation, two diode rounds found 18 and 1 nets and a third none, and its end report reads 0.000 ns in the clock groups, hold +0.048 ns and no slew, capacitance or antenna miss (4,400 s).

Sign-off (02:34 to 03:06): SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.
Setup +0.186 ns (ss), +0.861 ns (tt), +1.017 ns (ff), hold +0.049 ns, 138.0 mW, static drop 0.047%, clock-pin slew 138 ps at tt, shift port skew 0.272 ns.
Of the project's own checks, views, scan-sim, scan-idle, reset-sim, capture-budget (spread at most 0.004 ns, worst bit -0.340 ns on lane 2 at ss) and check-floorplan pass, and ``make clock-report`` fails on shift:

.. list-table:: ns at ss unless named
   :header-rows: 1

   * - Figure
     - r21, final
     - r21t, final
     - Limit
   * - core, func, max / mean / skew
     - 3.466 / 3.158 / 0.700 (fails)
     - 3.452 / 3.151 / 0.700 (passes)
     - 3.5 / - / 0.7
   * - core, shift, max / skew
     - 3.642 / 0.876
     - 3.699 / 0.947
     - 3.5 / 0.7
   * - core skew at ff, func / shift
     - 0.188 / 0.247
     - 0.194 / 0.280
     - 0.7
   * - lanes, max in func
     - 2.296
     - 2.305
     - 3.0
   * - port-path registers about their mean
     - -0.193 to +0.073
     - -0.197 to +0.082
     - 0.2
   * - clock-pin slew at tt, worst
     - 135 ps
     - 138 ps
     - 150 ps

The whole route moved lane 3 later in shift again (mean 3.278 ns, 444 registers over 3.5 ns); the other lanes stay at 3.28 ns at most.
