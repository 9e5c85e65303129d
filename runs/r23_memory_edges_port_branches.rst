Settings after a lane reset, full run
=====================================

r23 is the layout of the RTL with the settings mend (fc70a0a): a ``LANE_CONFIG`` transfer no longer starts while the lane side is in reset, so the first value that reaches the lane side after the release is the one the register holds then.
It is ``make signoff THREADS=14`` in a fresh clone of 94cae33 with an empty build folder (15:08 to 19:15 on 2026-12-29), one command and one commit.
The bench run ``settings`` covers the mend: on the RTL of 38fa20e it fails with "lane 0: 0 of 3 beats after LANE_CONFIG 2f, then 21 during the reset, frame start on edge 12", and from fc70a0a on it passes.

r22, the first run for this change
----------------------------------

r22 was the same command in a fresh clone of 36809dd, with the same RTL and tree stage.
It was stopped during its third ECO session when the machine's session ended, so it has no final database, but its second session's end database showed three misses of ``make clock-report`` (run on that database with the session's extraction):

- Core insertion 3.551 ns at ss in both modes, at ``event_log.storage[13]``, whose 78 registers hang on eight ``clkbuf_16`` leaves behind an ``sdlclkp_4`` that takes 0.82 ns into 0.13 pF.
- Core skew 0.740 ns, from the clock pin of lane 3's bank 1 at 2.811 ns.
  The SRAM launches its read data on the falling edge of ``clk0``, which the clock report reads, and that edge came 0.34 ns before the rising one behind the ``clkbuf_1`` branch driver ``core_clk_branch_1403``.
  The clock balance had sized the bank's leaf on the rising edge (3.150 ns, near the domain's mean).
- 59 port-path registers over their mean by up to +0.327 ns, the time spine's input registers behind ``core_clk_branch_1281``, a ``dlygate4sd2_1`` of 0.79 ns that the port-branch step left alone, since it resized only ``clkbuf_1`` and ``clkbuf_2`` drivers.

Lane 3's shift feed, the cause of r21t's miss, was mended by the tree stage's ``mux2_8`` roots and two-pass feed chooser: the shift tree's latest register was the same as the func tree's.
Stages up to the detailed route gave byte-identical databases in r22 and r23 (synthesis, placement, tree and route checked by checksum).

Fixes
-----

Two changes went into 94cae33, each tried on r22's end database and its extraction:

- The clock balance counts a memory pin at the mean of its rising and falling latencies (``flow/ctap/clock_balance.tcl``).
  On r22's database it resized nine memory leaves and the core spread fell from 0.740 to 0.649 ns, the earliest pin then being a register (2.901 ns).
- The port-branch step of the second ECO session also resizes a delay-buffer branch driver above a late port-path register, to the master that brings the port-path registers below it nearest their mean (``flow/ctap/eco_second.tcl``).
  On r22's database ``core_clk_branch_1281`` became a ``clkdlybuf4s15_2`` and its registers came within 0.041 ns of the mean.

Two ideas for the late event log entries were measured and dropped.
All eight leaves of ``event_log.storage[13]`` as ``clkbuf_8`` took its latest register from 3.551 to 3.485 ns, but the clock-pin slew at tt rose from 139 to 197 ps, over the 150 ps limit.
Gate leaves of 20 registers in place of 10 (``gated_size`` in the tree stage, tried on r22's placement) moved the event log's mean by +0.01 ns on placement parasitics.

Flow
----

Stage times at 14 threads: synthesis 17 s, global placement 233 s, detailed placement 34 s, tree 912 s, global route 159 s, route 1,404 s, first ECO session 3,068 s, second ECO session 4,151 s, third ECO session 2,736 s, finish 119 s, GDS 10 s, sign-off 1,582 s.
The second session ended with the clock groups at -0.063 ns, so the third session ran: it swapped no ``and2_0`` (none is left since synthesis), sized 11 cells up and routed the block again, its log reports 25, 60, 14 and 3 diodes inserted and its fourth antenna check found no violation, and it ended at 0.000 ns in the clock groups, hold +0.056 ns and no slew, capacitance or antenna miss.

Sign-off
--------

``make signoff THREADS=14``: SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.
Setup +0.108 ns (ss), +0.902 ns (tt), +1.038 ns (ff), hold +0.056 ns (ff), 137.9 mW, static drop 0.047%, 31,643 cells (the locked ceiling is 72,000), die 5,889,600 um2, clock-pin slew 143 ps at tt, shift port skew 0.362 ns, ``bench`` 19 of 19 (drain rate 100, stamp latency at most 72.18% of its budget), ``gatesim`` 24 of 24, ``mutants`` and ``coverage`` pass.
Of the project's own checks, views, scan-sim, scan-idle, reset-sim, capture-budget (spread at most 0.005 ns, worst bit -0.342 ns on lane 1 at ss) and check-floorplan pass, and ``make clock-report`` fails:

.. code-block:: text

   func   ss_100C_1v60        395    3.004    -0.229    0.219        3  FAIL
          -0.229 ns time_spine.input_register[40]$_DFF_P_/CLK
          +0.219 ns drain.st_data[125]$_DFFE_PP_/CLK
          +0.219 ns drain.st_data[126]$_DFFE_PP_/CLK
   clocks FAIL: 3 port-path registers off their mean by more than 0.2 ns in func at ss_100C_1v60; 3 port-path registers off their mean by more than 0.2 ns in shift at ss_100C_1v60

.. list-table:: ns at ss unless named
   :header-rows: 1

   * - Figure
     - r21t, final
     - r22, second session's end
     - r23, final
     - Limit
   * - core, func, max / mean / skew
     - 3.452 / 3.151 / 0.700
     - 3.551 / 3.210 / 0.740
     - 3.468 / 3.149 / 0.693
     - 3.5 / - / 0.7
   * - core, shift, max / skew
     - 3.699 / 0.947
     - 3.551 / 0.740
     - 3.472 / 0.696
     - 3.5 / 0.7
   * - core skew at ff, func / shift
     - 0.194 / 0.280
     - 0.242 / 0.242
     - 0.201 / 0.234
     - 0.7
   * - lanes, max in func
     - 2.305
     - 2.278
     - 2.278 (lane 3)
     - 3.0
   * - port-path registers about their mean
     - -0.197 to +0.082
     - -0.136 to +0.327, 59 over
     - -0.229 to +0.219, 3 over
     - 0.2
   * - clock-pin slew at tt, worst
     - 138 ps
     - 141 ps
     - 143 ps
     - 150 ps

The three port-path misses come from the last two whole routes, after the steps that judge the group.
``time_spine.input_register[40]`` hangs with ``regs.reg_rdata[15]`` on ``core_clk_branch_1287``, which the second session's step made a ``clkbuf_4`` for ``reg_rdata[15]`` (+0.187 ns then), and it reads 2.775 ns, the earliest pin of the core tree; the step judges only the register that triggers it.
``drain.st_data[125]`` and ``[126]`` lay within the step's threshold of 0.15 ns at the second session and reached +0.219 ns behind ``core_clk_branch_1381`` (``clkdlybuf4s15_2``) after the third session's route.
The insertion and skew now meet their limits, by 0.028 and 0.004 ns in shift.
``runs/signoff.csv`` stays the record of release 1.2, since r23 is not signed off.
