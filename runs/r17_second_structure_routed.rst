Second clock structure routed, with a clock balance on extracted parasitics
===========================================================================

This run takes the second clock structure (runs/r16_second_clock_structure.rst, trial N21) through detailed routing and the ECO stage.
It started as ``make signoff THREADS=8`` in a fresh clone of caa5423 with an empty build folder and stopped in the route stage, when ``repair_antennas`` ended with GRT-0183 (heap underflow during 3D maze routing, on ``net5758``) after giving up the non-default rule on two rib nets.
The fix (6468331) takes the clock nets' non-default rule off while diodes go in and puts it back after (``flow/ctap/antenna_repair.tcl``), and adds the clock balance below to the first ECO session.
The same clone was then updated to 6468331 and ``make signoff THREADS=8`` resumed there, so the stages through global route are those of the first start, whose inputs 6468331 leaves unchanged in content, and the route stage onward ran at 6468331.
The tree and global-route databases are byte for byte those of trial N21 (same MD5), so N21's global-route figures are this run's.
It is not a release run, since it did not build every stage from an empty folder at one commit.

Trials before routing
---------------------

Three trials attacked the gate level that runs/r16_second_clock_structure.rst names as the first limit, each on the placement of the run at 667bef1 with three threads, switches at bf6edd3 and 072d021 and all reverted in 54200a7.
The per-register arrivals behind the text come from ``scripts/clock_paths.tcl`` (each clock pin's arrival and every driver up to the port, run like ``make clock-report`` with the database, mode, corner and parasitics in its environment), summed up by ``scripts/clock_paths.py``.

.. list-table:: core_clk at ss on global route, ns
   :header-rows: 1

   * - Trial
     - Change
     - func max / mean / skew
     - shift max / skew
     - Outcome
   * - N21 (57b74a4)
     - the tree stage as it stands
     - 3.251 / 2.947 / 0.621
     - 3.752 / 1.121
     - reference
   * - N24
     - ``clkbuf_1`` and ``clkbuf_2`` among the branch and leaf masters, gates sized among ``sdlclkp_1`` to ``_4`` (``CTS_FINE_SIZES``)
     - 3.565 / 2.989 / 0.944
     - 3.608 / 0.987
     - worse
   * - N25
     - a gate with at most 24 registers within 150 um drives them itself (``CTS_GATE_DIRECT``)
     - not measured
     - not measured
     - no gate qualified, so the tree was N21's
   * - N26
     - below each lane mux every gate copied for each group of at most 10 registers within 60 um, plain leaves on the lane ribs (``CTS_LANE_CLONES``)
     - not measured
     - not measured
     - the tree stage stopped (EST-0104)

In N24 the sizes were chosen on placement estimates, as in the tree stage, and the 11 latest level cells on global route were clock gates sized down to ``sdlclkp_2`` (3.21 to 3.52 ns against a domain mean of 2.99 ns), while five of the earliest were ``clkbuf_2`` branch drivers that still came out 0.2 ns early.
So a finer set of masters does not help while the choice rests on estimates that miss single branches by up to 0.3 ns.
N24's global-route stage also stopped in its antenna repair with GRT-0183 (heap underflow) on the rib net ``core_clk_rib_1_south_1467_net``, so its figures come from the same stage with the antenna repair left out, run for the measurement only.

N25 found that no FIFO entry's 19 registers lie within 150 um, since the FIFOs keep the placement of the run at 667bef1 (DR-14).
The design review of the switch estimated that an ``sdlclkp_4`` driving 19 clock pins gives about 0.19 ns of pin slew at ss before any wire, over the tree stage's 0.17 ns screen, so the idea was not carried further.

N26 stopped in the tree stage's slow-pin step: gate copies with pin slew over 0.17 ns at ss took a ``clkbuf_16`` from ``insert_buffer``, which failed with EST-0104 (inconsistent parasitics state).
The design review of the switch estimated 0.22 to 0.26 ns of pin slew at ss for a copy driving 10 registers within 60 um, and 12 to 21 rib buffers on each lane mux in place of 4 or 5, which would give back most of the 0.4 ns that the shallower lane saves.
So the gate level stays as in N21, and the branch drivers and leaves are balanced on extracted parasitics instead (below).

Routed figures
--------------

``make clock-report`` on the route stage's database with parasitics extracted as the ECO stage extracts them (maximum RC for ss, minimum for ff, the kit's cut resistances), against the global route of the same tree and the first structure:

.. list-table:: ns, max / mean / skew at ss unless named
   :header-rows: 1

   * - Figure
     - First structure, global route (r15)
     - First structure, final (667bef1)
     - Second, global route (N21)
     - Second, routed
     - Second, after the first ECO session
     - Second, after the second ECO session's round
   * - core, func
     - 4.24 / 3.76 / 1.17
     - 4.503 / 3.972 / 1.285
     - 3.251 / 2.947 / 0.621
     - 3.579 / 3.183 / 0.830
     - 3.474 / 3.165 / 0.604
     - 3.770 / 3.173 / 0.905
   * - core, func, skew at ff
     - not measured
     - 0.412
     - 0.176
     - 0.244
     - 0.170
     - 0.264
   * - core, shift, max / skew
     - 5.74 / 2.67
     - 6.101 / 2.883
     - 3.752 / 1.121
     - 4.072 / 1.323
     - 3.755 / 0.885
     - 3.783 / 0.918
   * - core, shift, skew at ff
     - not measured
     - 0.878
     - 0.342
     - 0.397
     - 0.252
     - 0.265
   * - lanes, max at ss
     - 2.96
     - 3.169 (lane 1)
     - 2.527
     - 2.585
     - 2.494
     - 2.466
   * - port-path registers over 0.2 ns at ss
     - 114
     - 102
     - 54
     - 91
     - 3
     - 3

Routing added 0.33 ns to the largest core insertion in func and 0.21 ns to the skew, against 0.26 ns and 0.12 ns from global route to the final database for the first structure.
The rib outputs moved from 1.83 to 1.98 ns on global route to 2.00 to 2.15 ns routed, and the delay-buffer branch drivers, sized on placement estimates to the gated registers' mean, came out up to 0.4 ns over it (``core_clk_branch_1427``, a ``clkdlybuf4s18_1``, 3.54 ns against a mean of 3.18 ns).

Clock balance on the routed database
------------------------------------

The first ECO session now balances the tree before its repair (``flow/ctap/clock_balance.tcl``): each clock gate, branch driver and leaf whose registers' mean lies more than 0.04 ns from its domain's mean in func at ss takes the master that lands nearest that mean, within 0.17 ns of pin slew, timed on the extracted parasitics of the routed database.
Its report (``eco_clock_balance.txt``) on this run, over the register and memory clock pins below the script's leaves (7,197 of the 7,236 core pins, the rest below slow-pin buffers), in func at ss before the round's legalization and route:

.. list-table:: ns, max / mean / spread at ss in func
   :header-rows: 1

   * - Domain
     - Pins
     - Before
     - After
   * - ``core_clk``
     - 7197
     - 3.579 / 3.183 / 0.708
     - 3.423 / 3.176 / 0.491
   * - ``lane0_clock``
     - 853
     - 2.334 / 1.991 / 0.464
     - 2.178 / 1.986 / 0.308
   * - ``lane1_clock``
     - 843
     - 2.491 / 2.203 / 0.446
     - 2.488 / 2.198 / 0.444
   * - ``lane2_clock``
     - 853
     - 2.440 / 2.107 / 0.437
     - 2.315 / 2.101 / 0.314
   * - ``lane3_clock``
     - 853
     - 2.585 / 2.131 / 0.572
     - 2.266 / 2.122 / 0.221

It resized 4 clock gates, 99 branch drivers (counting the second pass) and 123 leaves.
The core's earliest pins rose from 2.87 to 2.93 ns and its latest fell from 3.58 to 3.42 ns; what remains is the spread of the gated registers below their gates, whose leaves are already ``clkbuf_16``, and of single registers far from their leaf.

After the round's legalization, timing repair and route, ``make clock-report`` on the round's database (``eco_repaired.odb``, extracted in the same way) reads 3.474 ns and 0.604 ns in func at ss, 0.170 ns of skew at ff, lanes at most 2.494 ns and 3 port-path registers over 0.2 ns (the column "after the first ECO session" of the table above).
These are the first figures of either structure within the func limits of 3.5 ns and 0.7 ns, and within the lane limit of 3.0 ns.
The second ECO session's round then put 23 clock leaf splits a level below their leaves (next section), and on its database (``eco_settled.odb``, before its diode rounds) func reads 3.770 ns and 0.905 ns again, while the pins not behind a split stay within 3.470 ns.

Sign-off items on the first ECO session's database
---------------------------------------------------

Some sign-off items were run on ``eco_repaired.odb`` with a copy of the configuration that names it as the final database (not committed), to find faults of the second structure before the run's own sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``equiv``, ``rtl``, ``crossings``, ``gatesim``
     - pass (6 of 6, 6 of 6, 8 of 8, 20 of 20), with the four resized FIFO entry gates
   * - ``structure``
     - fail, 12 nets with drivers that can fight: the output nets of the shift feed stages with two or three ``clkinv_16`` side by side (``lane0_shift_clock_1`` and 11 more); with those nets listed under ``[[allow]]`` what = "drivers" (1c80ce0), 7 of 7 pass
   * - ``clocks``
     - pass, 10 of 10
   * - ``slack``, ``electrical``
     - fail on this database, which the second ECO session repairs again: setup -0.142 ns at ss in func (``event_log.read_pointer[1]`` to ``regs.reg_rdata[0]``), 238 pins over the 1.5 ns slew limit at ss, the worst at diodes of the first session's antenna rounds (1.648 ns)

Steps of the second ECO session built for the first structure
--------------------------------------------------------------

The second ECO session judges its clock steps on the first session's database, and on this tree they came out as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure that decides
     - What it did here
     - Judgement
   * - clock leaf splits (pins over 135 ps at tt)
     - worst clock-pin slew at tt before the splits 0.146 ns, against sign-off's 150 ps; on the session's database (``eco_settled.odb``) 29 of the 82 pins behind the split buffers land above 3.4 ns at ss, the latest at 3.770 ns
     - 14 buffers at far pins and 9 for the near pins, each a ``clkbuf_8`` on the leaf's output net, so a level below the leaf (0.32 ns below ``core_clk_gated_leaf_761`` for ``event_log.storage[5]``)
     - change: on this tree a split must stand beside the leaf, fed from the leaf's input net as the tree stage's slow-pin buffers are, or the clock balance must run after it; not done in this run, which keeps the splits
   * - late-chain-end shortcuts (chain ends more than 0.6 ns over the shift mean)
     - latest chain end +0.504 ns over the shift mean of 3.062 ns (``lanes[3].lane_unit.fifo.storage[1].entry[7]``)
     - none moved
     - kept as a guard; it changes nothing on this tree
   * - capture trims
     - worst data-to-clock difference 0.492 ns in lane 1 and 0.409 ns in lane 3
     - a ``clkdlybuf4s25_1`` on each of lane 1's 20 bits and a ``clkdlybuf4s15_1`` on each of lane 3's, leaving 0.080 and 0.094 ns
     - kept

Shift mode
----------

Lane 3 remains the latest domain in shift mode. On the routed database its latest register lands at 4.07 ns: the feed reaches the mux input at 1.59 ns, the mux (``mux2_4``) takes 0.76 ns, the rib 0.52 ns, and a plain branch padded with a ``clkdlybuf4s18_2`` 0.75 ns before its leaf.
The balance brings that branch back to the lane's mean in func, which takes about 0.3 ns off it in shift too, but lane 3's gated registers still land at 3.54 to 3.75 ns in shift, 0.6 ns after the core's mean.

On ``eco_repaired.odb`` lane 3's latest register lands at 3.755 ns in shift: mux input 1.61 ns, mux output 2.36 ns, rib 2.89 ns, its FIFO entry's gate 3.41 ns and the gate's leaf 3.74 ns, against a core mean of 3.17 ns and a core minimum of 2.87 ns.
Swapping the four lane muxes to ``mux2_8`` in an STA session on that database, with its parasitics kept, moved the latest register to 3.639 ns and the shift skew to 0.769 ns; that swap is not in the flow.

Not done, and open
------------------

- The second ECO session's diode rounds, the finish stage, the views, ``signoff run`` and the project's own checks of this run are not in this record, since the run was stopped in the second session's diode rounds to land within the session, so the capture budget, sign-off hold in shift, scan-sim and the final database's clock figures are not judged here.
- The clock leaf splits of the second ECO session are to stand beside their leaves, fed from the leaf's input net, or the clock balance is to run after them; neither is in the flow yet.
- Shift mode misses 3.5 ns and 0.7 ns after the balance; the lane mux swap above and a shift-mode target for the lanes' branch drivers are not in the flow.
- The global-route stage still calls ``repair_antennas`` with the clock nets' rule on; N24's global route stopped there with GRT-0183, while this tree's did not.
- The clock-pin slew at tt was not measured on typical-corner extracted parasitics in these sessions (``make clock-report`` here read ss and ff from extraction only).
- The gate sizes that the balance chose (four FIFO entry gates to ``sdlclkp_2`` or ``sdlclkp_1``) passed ``equiv`` and ``rtl`` on the first ECO session's database only; the run's own sign-off on its final database is not in this record.
