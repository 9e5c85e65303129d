Second ECO round: long read nets, kept buffers and same-net slots
=================================================================

The run at 700172a (runs/r13_shift_ends_long_nets.rst) failed four sign-off checks, each on a few shapes or pins: antenna on ``net9953``, electrical on one ``nor4_4``, routing on one clock net's dogleg and DRC on that dogleg and one more place.
This work changed the second ECO session (``flow/ctap/eco_second.tcl``) and the finish stage (``flow/ctap/finish.tcl``).
The RTL, the constraints, every stage up to the detailed route and the first ECO session are unchanged.

Causes
------

- Antenna. ``net9953`` runs 1.37 mm from ``wire9954``, a ``buf_12`` repeater of the second round's ``repair_design``, to a single flop (``lanes[0].lane_unit.bank0.read_register[6]``, D pin, 0.159 um2 of gate).
  It carried 45 diodes after five antenna rounds and still read a met3 side-area ratio of 12,250 against 11,494.
  Three more such nets (``net9954``, ``net9958``, ``net9960``) came back after each of the last three diode rounds.
  The read registers sit near the drain in the middle of the die, up to 1.6 mm from their memories, so the memory read nets are the longest one-load nets of the block.
- Entry enable. The second round's long-net step had put ``slow_net_1`` (a ``buf_8``) on the enable that the ``nor4_4`` ``lanes[0].lane_unit.fifo._1856_`` drives to its clock gate 135 um away, but the setup repair that follows removed it again, with 10 of the other 48 such buffers.
  Sign-off then read 1.507 ns and 67.49 fF (limit 65.0) at ss on that pin.
- Routing. The route left a 125 nm dogleg of ``clknet_leaf_8_lanes[2].lane_unit.aligner.clk`` 20 nm above a run of the same wire, at (2476.2, 96.7) um.
  The router does not count a gap inside one net, but sign-off's routing check marks it three times as met1 spacing, and DRC once as m1.2.
- DRC. ``net6918`` jogs by 50 nm and ends at a pin with no extension, which leaves a 40 nm notch (one m1.1 and one m1.2 marker at (1153.96, 1013.03) um).
  The finish stage covered jogs only up to 20 nm.

Changes
-------

- Setup repair in the second round keeps every buffer (``-skip_buffer_removal``, besides no cloning and no buffering).
- After ``repair_design`` and the slow-net buffers, every net whose farthest load lies over 1 mm from its driver, with one or two loads besides diodes, gets a ``buf_8`` four fifths of the way to its far loads, moved off the memories, with those loads and their diodes (``eco_long_nets.txt``).
  A ``buf_8`` input has 0.7425 um2 of gate, 4.7 times a flop's D pin, so the long part of the net is held to a ratio about a fifth of before, and the short part keeps a fifth of the metal.
- The finish stage fills every slot between two pieces of one net (wire segments and via pads) that is narrower than the layer's spacing and that no third piece covers, with a rectangle over the two pieces' common span.
  The rectangle lies between metal of the one net, so it brings no other net closer.
- Jog covers reach 50 nm, and each covering rectangle keeps the extension of the wire's own end, so that an end the router left without extension is not lengthened.

Incremental detailed route
--------------------------

Every ECO round routes the whole block again, because a detailed route of a database read back from disk stops on DRT-1010.
The stop was examined on the first session's database of the run at 700172a, with ``detailed_route`` and no edit:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(49.45, 498.95) end=(35.65, 499.29), layer met1 on net net7788
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1494.77, 101.83) end=(1503.05, 101.49), layer met1 on net net6853

The router reads a few regions at a time and stops at the first with such a wire: the first attempt named 97 segments of 89 nets after 4 minutes, and a second attempt, with those nets' wires removed, named 48 segments of other nets.
Each named segment joins the first and the last point of a run of three or more points on one layer, without a via, that holds an extended end point (``POINT_EXT``).
The router writes such runs for pin access jogs: ``net6853`` has a via at (1503.05, 101.49) um, then the points (1503.05, 101.83) and (1494.77, 101.83), the last one extended, and the route reads them back as one oblique segment from the via to the end.
A scan of the database for such runs flagged 754 nets, all 137 named ones among them.

With those 754 nets' wires removed, the detailed route ran, but treated the kept wires as a first route full of faults:

.. list-table:: Incremental detailed route on the first session's database (8 threads)
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 411,725 (190,279 met2 shorts)
   * - 1
     - 409,207 at 90% of the block
   * - whole-block route of the same round, iteration 0
     - 28,728

The trial was stopped there, and the stage keeps routing the whole block again on its guides.

A first run of these changes
----------------------------

The second session at 76ca5a1 (from the first session's database of the run at 700172a, 8 threads) was stopped in its fourth antenna round, because the same four kinds of read net came back in every round (51, 10, 5 and 4 nets).
Its log showed why:

.. code-block:: text

   [WARNING STA-0363] pin 'lanes\\[0\\].lane_unit.bank0.read_register\\[5\\]$_DFF_P_/D' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

The long-net and slow-net steps passed ``insert_buffer`` a Tcl list of the database's escaped pin names, which matched no pin, and ``insert_buffer`` only warned.
74 of 144 long-net buffers and 11 of 49 slow-net buffers took no loads and are missing from the databases that followed, while the step reported each as placed.
The same failure, not setup repair, had left ``slow_net_1`` off the ``nor4_4`` entry enable in the run at 700172a, since its load is a clock gate's ``GATE`` pin under ``lanes[0]``.
e43e22a looks the pins up one at a time (``sta::find_pin``) and stops the round when a load stays on the old net; on the first session's database the long-net step then places 153 buffers in 49 s with no warning.
The ``-skip_buffer_removal`` of 76ca5a1 stays, as setup repair in this round is meant to size only.

Finish stage on the database of the run at 700172a
--------------------------------------------------

The finish stage of bbd07b8 ran by hand on the ECO database of the run at 700172a (4 threads), then the GDS stream and ``signoff run --only routing,drc,antenna``.
It filled 6 same-net slots (two overlapping rectangles at the clock net's dogleg, and four slots of 60 to 120 nm on other nets that no check had marked) and covered 2,950 runs beside jogs up to 50 nm (2,242 at 20 nm).

.. list-table:: Sign-off of the finish stage on the same ECO database
   :header-rows: 1

   * - Check
     - 700172a
     - bbd07b8 finish stage
   * - routing
     - fail: 3 met1 spacing markers on the dogleg
     - pass, 6 of 6 items
   * - drc
     - fail: 1 m1.1, 2 m1.2 (the dogleg and ``net6918``)
     - pass, 3 of 3 items (2,501 s)
   * - antenna
     - fail: ``net9953``
     - fail: ``net9953`` (the database is unchanged up to the ECO)

Full run
--------

``make signoff THREADS=8`` at e43e22a ran in a scratch clone whose build folder held the stages up to the first ECO session from the run at 700172a (the first session's database of the run at be0b1d2), with unchanged content stamps.
So it ran the second ECO session, the finish stage, GDS, views, the sign-off command and the project's own checks; it is not a run from an empty build folder.
The second session took 127 minutes at 8 threads, with a single-threaded tail of up to 11 "guides tiles" iterations in each detailed route.

.. list-table:: Second ECO session, 700172a against e43e22a (flow constraints at ss, extracted)
   :header-rows: 1

   * - Figure
     - 700172a
     - e43e22a
   * - slow-net buffers placed, long-net buffers placed
     - 38 of 49, none
     - 49 of 49, 143 of 143
   * - antenna nets in the five diode rounds
     - 43, 11, 4, 4, 4
     - 48, 4, 3, 1, 1
   * - after the session: slew pins, capacitance pins, antenna nets
     - 2, 1, 1
     - 0, 0, 0
   * - hold
     - +0.063 ns
     - +0.065 ns

The finish stage filled 4 same-net slots, covered 2,960 runs beside jogs and put in 1,076 met3 patches.

.. list-table:: Sign-off of the run at e43e22a against 700172a
   :header-rows: 1

   * - Check
     - 700172a
     - e43e22a
   * - antenna
     - fail: ``net9953``
     - pass
   * - electrical
     - fail: 2 slew and 1 capacitance pins on one ``nor4_4``
     - pass, 19 of 19 items
   * - routing
     - fail: 3 met1 spacing markers
     - pass, 6 of 6 items
   * - slack, clocks
     - pass
     - pass, 42 of 42 and 10 of 10 items
   * - drc
     - fail: 3 markers at two places
     - pass, 3 of 3 items
   * - verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF PASS, 29 checks passed

The project's own checks of the run at e43e22a: views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan pass; clock-report fails (core_clk 4.50 ns insertion and 1.285 ns skew at ss in func, 6.10 ns and 2.88 ns in shift, lane 1 at 3.17 ns, 102 port-path registers more than 0.2 ns from their mean; clock-pin slew 135 ps at tt passes).

What is left
------------

- The ECO still routes the whole block again in every round, and each route can bring new shapes of the kinds above.
- One-load nets under the 1 mm limit can still need several diode rounds: in this run the last two were ``net9955`` (970 um from a ``buf_12`` repeater to one flop, 33 diodes, ratio 9,586 against 9,407 in round 3) and ``net5813`` (845 um to an ``o21ai_0``), which the fourth and fifth rounds cleared.
- The run reused the first ECO session of an earlier build, so it is not a run from an empty build folder.
- The core clock tree's own limits (``make clock-report``) were not worked on.
