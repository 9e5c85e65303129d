Second ECO round: chain ends, long nets and clock leaves
=======================================================

The build at 95fd33a (runs/r12_eco_rounds.rst) left these misses in its partial sign-off: hold -0.617 ns at ss in shift mode on ``scan_in[1]``, shift-mode port skew 1.453 ns (limit 1.2), a clock pin at 421 ps at tt, setup -1.60 ns and 179 slew and 16 capacitance pins at ss on SRAM read nets that the second round's ``repair_design`` had split with weak buffers, and 5 antenna nets.
This work changed only the ECO stage (``flow/ctap/eco.tcl``, ``flow/ctap/eco_second.tcl``), the extraction settings it shares with the views, and the makefile's stages.
The RTL, the constraints and every stage up to the detailed route are unchanged.

Causes
------

- Shift-mode reference. Sign-off's shift constraints count the tester ports' budgets from the register nearest the mean clock arrival of the whole shift tree (``lanes[0].lane_unit.fifo.read_gray[1]``, 3.99 ns at ss), and hold every port register within 1.2 ns of that mean.
  The flow times both modes at once with ``scan_mode`` free, so its mean, and its reference register, lie later, and its hold repair saw no miss on the scan inputs.
  The chain heads of lanes 1 to 3 are FIFO entries two buffer levels below their clock gate, clocked through the lane trees in shift mode; at ss they sit 0.72 to 1.49 ns after the shift mean, and two chain tails (``lanes[2].lane_unit.aligner.heartbeat``, ``lanes[3].lane_unit.lane_reset_sync.stage2``) 0.99 and 1.38 ns (ECO reports ``eco_chain_ends.txt``).
  Sign-off's hold path on ``scan_in[1]`` reads 0.59 ns from the reference clock to the head's scan input against 1.63 ns from the reference clock to the head's clock pin (95fd33a).
- Weak buffers on routed nets. A buffer that ``repair_design`` or setup repair puts on a routed net is sized without that net's parasitics (EST-0027), and the weakest were left on long nets: ``wire9881``, a ``clkbuf_1`` driving 1.5 mm and 23 loads (6.05 ns at ss), in the first round on the release database.
- No repeaters on extracted nets. ``repair_design`` on extracted parasitics sizes drivers but puts no repeater on a long routed net. In the trial below, the ``scan_in[7]`` net from ``wire8818`` (``buf_16``) ran 1.9 mm to three clones made by an earlier setup repair and read 2.45 ns at ss in sign-off.
- Cut resistance. The platform's technology LEF gives the cuts no resistance, so the ECO's extraction had none, while sign-off's takes the kit's nominal values (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm a cut). On the first round's database the ECO now counts 175 slew pins at ss with them.
- Clock pins. After the far pins of a slow leaf got their own buffer, the register pins left near the leaf's driver still read 169 ps at tt behind the long branches.

Changes
-------

- The ECO's two sessions are two make stages (``eco_first.odb``, ``eco.odb``); the second session's code is in ``eco_second.tcl``, so a change to it no longer reruns the first session (62 minutes at 8 threads).
- Both sessions extract with the kit's cut resistances (``flow/ctap/cut_resistance.tcl``, shared with the views).
- Both rounds keep ``repair_design`` and setup repair off ``buf_1``, ``buf_2``, ``clkbuf_1`` and ``clkbuf_2``.
- Second round only:

  - a chain end more than 0.6 ns after the shift mean at ss takes its clock from two buffer levels higher: a FIFO entry from its clock gate's output, a register below a tree net through a ``clkbuf_8`` of its own beside it (on the lane root net directly, ``lane_reset_sync.stage2`` read 357 ps at tt in the trial);
  - every chain head gets a ``dlygate4sd3_1`` ahead of its scan input, and the session bounds the scan inputs by 12 ns without clock latency, as functional sign-off does, so that setup repair does not undo the cells;
  - the register pins left on a split clock leaf get a ``clkbuf_8`` of their own;
  - after ``repair_design``, a net with a load over the slew limit less the round's margin at ss gets a ``buf_8``: halfway to the centre of its far loads (over 40% of the farthest distance), or beside the driver for a net under 300 um (``eco_slow_nets.txt``);
  - setup repair only sizes and swaps pins (no cloning or buffering);
  - slew margin 20%, four antenna rounds; the capture trims are held through the repair.

Trial on the release database
-----------------------------

Trial T1 ran the second session on the release ECO database's first round (the same database as the trial in runs/r12), at 6 threads, by hand, with an earlier state of these changes: chain moves without the buffer for tree nets, head delay cells, near-pin clock buffers and the scan input bound, but a 10% margin, three antenna rounds, the weakest buffers allowed, no long-net buffers, no cut resistances and setup repair with every move.
It moved six chain ends, trimmed lane 0 (``dlygate4sd1_1``, 0.524 -> 0.168 ns) and split two clock leaves with 7 buffers; its antenna rounds found 26, 5 and 0 nets.
The finish stage and GDS then ran by hand, and ``signoff run --only routing,antenna,slack,clocks,electrical``:

.. list-table:: Partial sign-off of trial T1 (both modes, ss, tt, ff)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +0.206 ns (func ss, ``lane1_data[6]`` to its capture flop), hold +0.062 ns (ff); shift hold +0.282 ns at ss (was -0.617 ns at 95fd33a)
   * - routing, antenna
     - pass, pass (0 nets)
   * - clocks
     - fail: shift port skew 1.017 ns at ss passes (was 1.453); clock-pin slew 357 ps at tt on ``lanes[3].lane_unit.lane_reset_sync.stage2``, moved onto the lane root net, 2 of 10,712 pins over
   * - electrical
     - fail: 37 slew pins at ss (``clone9945/A``, ``clone9946/A``, ``clone9949/A`` 2.45 ns and ``wire8817/A`` 2.19 ns on the ``scan_in[7]`` net; two 0.9 to 1.0 mm nets of the repair before routing with their diodes, 1.62 and 1.57 ns), 1 capacitance pin (``lanes[0].lane_unit.fifo._1856_/Y``, a ``nor4_4``, 67.4 fF against 65.0)

The committed second round (56641fe) answers the two failing items: the buffer beside a chain end on a tree net, the long-net buffers, setup repair without cloning or buffering, and the 20% margin with cut resistances.

Full run
--------

The committed stage ran in full at be0b1d2: ``make signoff THREADS=8`` in a fresh clone, in a build folder holding the stages up to the detailed route from the clean run at f536137 (runs/r12_eco_rounds.rst), whose content stamps were unchanged (``make route`` did nothing there), so the run covered both ECO sessions, the finish stage, the GDS, the views, the sign-off command and the project's own checks.
The first session took 3,742 s (its script unchanged since e78fff9; attempts at dfefdd8 and abbac2a were stopped to take in the cut resistances and the weak-buffer change), the second 4,951 s (attempts at e78fff9 and 56641fe were stopped: the first to take in the trial's findings, the second once its long-net buffers, all placed on SRAMs, kept the legalizer busy for over 20 minutes).

First session: 17, 6 and 2 antenna nets in its three rounds; it ended with clock groups -0.055 ns, hold +0.063 ns, 175 slew and 2 capacitance pins and 2 antenna nets at ss with the cut resistances (flow constraints).
Second session: lane 0 trimmed (``dlygate4sd1_1``, worst difference 0.524 -> 0.169 ns at its own measure), 6 chain ends moved (lanes 1 to 3; two through a ``clkbuf_8``), 8 head delay cells, two clock leaves split with 7 buffers, 49 long-net buffers (one net left: ``net5737``, no cell driver), 398 nets with new guides; antenna rounds found 38, 6, 5 and 3 nets; it ended with clock groups -0.075 ns, hold +0.063 ns, 111 slew and 3 capacitance pins and 1 antenna net.

Sign-off: SIGNOFF FAIL, 26 passed, failed antenna, drc and electrical (2,530 s).

.. list-table:: Sign-off at be0b1d2 against the release run
   :header-rows: 1

   * - Check
     - Release (c58112e)
     - be0b1d2
   * - slack
     - fail: setup -1.60 ns at ss (func), hold -0.127 ns at ss (shift)
     - pass: setup +0.240 ns at ss, hold +0.063 ns at ff; shift hold +0.273 ns at ss
   * - clocks
     - fail: shift port skew 1.50 ns, clock-pin slew 227 ps at tt
     - pass: shift port skew 1.023 ns at ss (limit 1.2), clock-pin slew 138 ps at tt (limit 150), 0 of 10,712 pins over
   * - routing
     - fail: 2 met1 rules
     - pass
   * - drc
     - fail: 4 m1.1 at two bends
     - fail: 2 m1.1 and 2 m1.2 at (1003.1, 950.8) um, where the route of ``net7062`` jogs by 5 nm (DEF ``( 1003490 950810 ) ( * 950805 )``) beside an ``sdfrtp_1`` (the net drives ``RESET_B`` pins of ``lanes[1].lane_unit.bc_rx.phase``); the bends are filled (2 this run)
   * - antenna
     - pass
     - fail: 1 net, ``net9953`` on met3 to ``lanes[0].lane_unit.bank0.read_register[6]`` (ratio 11,724 against 8,830)
   * - electrical
     - fail: 128 slew and 2 capacitance pins at ss
     - fail at ss only: 111 slew pins (1.751 ns worst, on diodes of three 1.4 mm SRAM read nets behind ``clkbuf_4`` repeaters that the second round added, and ``lanes[0].lane_unit.fifo._1856_``), 3 capacitance pins (``wire9960/X`` 374.9 fF, ``wire9954/X`` 358.8 fF against 330.5); tt and ff pass
   * - lvs, equiv, gatesim, crossings, ir and the rest
     - pass
     - pass

Own checks of the run: views, scan-sim, scan-idle, reset-sim, capture-budget (worst difference -0.385 ns at ss, lane 2; every lane passes) and check-floorplan pass; clock-report fails on insertion and skew (core 4.53 ns and 1.24 ns at ss in func, 6.15 ns and 2.86 ns in shift; lanes 1 to 3 3.01 to 3.20 ns; 98 port-path registers over 0.2 ns from their mean at ss) while its clock-pin slew item passes (138 ps at tt).

The electrical and antenna misses share one cause: the second round's ``repair_design`` split three 1.4 mm SRAM read nets with ``clkbuf_4`` repeaters sized without the new nets' parasitics, and the long-net buffers cannot see a net that has none.
7022729 sizes such new repeaters by their net's span (over 400 um ``buf_8``, over 800 um ``buf_12``) and adds a fifth antenna round; not yet run in full when this record was written.
The DRC fault is new with this route. In the GDS, the stream joined the 5 nm jog into a path whose merged met1 outline leaves a 40 nm notch at x 1003.06 to 1003.10 um beside the pin; a KLayout width and spacing check of merged met1 there gives the three places sign-off marks.
c1bb8c3 makes the finish stage cover the runs on both sides of every jog shorter than the wire width with rectangles: 3,861 runs on this run's ECO database; the same probe in 3,073 windows around the covered jogs finds 3 markers in this run's GDS and none in the GDS of that finish stage (run by hand on a copy). Sign-off drc has not been run on it.

Repeater sizing: trial T2
-------------------------

Trial T2 ran the second session of 7022729 by hand at 6 threads on the first-session database of the run above (its finish stage with the jog cover of c1bb8c3, then with the 20 nm limit of 700172a), and ``signoff run --only routing,antenna,slack,clocks,electrical``.
Its repair sized 23 new repeaters up (``clkbuf_4`` on the SRAM read nets to ``buf_12``), and its five antenna rounds found 43, 11, 4, 4 and 4 nets; the same four nets came back after each diode round.
The ECO's own figures at the end: clock groups -0.120 ns, hold +0.063 ns, 2 slew pins and 1 capacitance pin, 1 antenna net.

.. list-table:: Partial sign-off of trial T2
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +0.235 ns, hold +0.064 ns; shift hold +0.305 ns at ss
   * - clocks
     - pass: shift port skew 0.990 ns at ss, clock-pin slew 137 ps at tt
   * - electrical
     - fail at ss: 2 slew pins and 1 capacitance pin, all on ``lanes[0].lane_unit.fifo._1856_`` (a ``nor4_4``, 1.507 ns against 1.496, 67.49 fF against 65.01) and the clock gate it drives; the 111 and 3 pins of the run at be0b1d2 are gone
   * - antenna
     - fail: ``net9953`` again (met3, ratio 12,250 against 11,494)
   * - routing
     - fail: 3 met1 spacing markers on ``clknet_leaf_8_lanes[2].lane_unit.aligner.clk`` at (2476.3, 96.7) um, a 125 nm dogleg of the ECO route, with either jog cover and with no cover on that net

The remaining electrical miss is one gate: the ``nor4_4`` (the largest ``nor4``) that drives a FIFO entry's clock-gate enable reads 1.507 ns at ss; the long-net step gave that net a ``buf_8`` (``slow_net_1``) in both runs, and why the driver and the gate's pin still read so was not examined; the antenna net needs more than diodes, which the ECO's rounds alone do not give (jumpers stopped the incremental global route with GRT-0232 earlier).

Run at 700172a
--------------

``make signoff THREADS=8`` at 700172a ran in a copy of the be0b1d2 run's build (its first-session database unchanged by content stamp), from the second ECO session onward, at 8 threads.
Its second session gave the same figures as trial T2 at 6 threads (antenna rounds 43, 11, 4, 4, 4; 23 repeaters sized up), and sign-off found what T2's partial run found, plus DRC:
SIGNOFF FAIL, 25 passed; failed routing (the 3 met1 spacing markers of the clock net's dogleg), antenna (``net9953``), drc (1 m1.1 and 1 m1.2 at (1153.96, 1013.0) um and 1 m1.2 at (2476.17, 96.68) um, the dogleg) and electrical (2 slew and 1 capacitance pins at ss on the ``nor4_4``); slack (+0.235 ns, +0.064 ns) and clocks (port skew 0.990 ns, 137 ps) pass.
Its own checks: views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan pass; clock-report fails as at be0b1d2.
The DRC place at (1003.1, 950.8) um of the run at be0b1d2 is not in this route; the cause of the new place at (1153.96, 1013.0) um was not examined.
Against the run at be0b1d2 the repeater sizing took the electrical misses from 111 slew and 3 capacitance pins to 2 and 1, and the antenna net stayed; this route added the routing and DRC markers.

