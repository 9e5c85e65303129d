Release 1.0 run
===============

The release run is ``make signoff THREADS=8`` in a fresh clone of commit c58112e whose build folder started empty.
No file changed during the run, so every stage ran once from committed files at that commit.
CI (``.ci/run`` on a clean clone of c58112e with an empty ``HOME``) passed in 1,045 s beside it.

.. list-table:: Stage times at eight threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan, floorplan, grid
     - 70 s
   * - global placement
     - 554 s
   * - placement and repair
     - 61 s
   * - clock tree
     - 457 s
   * - global route with repair and antenna diodes
     - 632 s
   * - detailed route with three antenna rounds (67, 10 and 1 nets, then none)
     - 4,131 s
   * - ECO stage (repair round, whole block routed again, two antenna rounds)
     - 3,808 s
   * - finish and GDS
     - 50 s
   * - views (``-j4``)
     - 147 s
   * - sign-off command
     - 2,700 s
   * - the project's own checks
     - 420 s

The detailed route and the ECO stage ran beside CI and a trial of the ECO stage on the earlier routed database, so their times are longer than on an idle machine.

The verdict is SIGNOFF FAIL with 24 checks passed, so ``signoff run signoff/ctap.toml --release`` was not run.
``make views`` built every view (GDS, abstract, both netlists, Liberty and SPEF at ss, tt and ff, the plain SDCs of both modes at each corner, the capture budget and the scan chains), and the plain SDCs gave the block's port slacks in a fresh STA session at every mode and corner (380 ports, largest difference 0.0001 ns).
The failing items of the sign-off command::

   routing     rules/NS_Metal/met1: 2, net6993 at 2187.335 572.085 um, net7604 at 2090.735 602.275 um
   drc         rule/m1.1: 4 of 'm1.1 : min. m1 width : 0.14um' at (2090.73, 602.27) and (2187.34, 572.09)
   slack       setup/func/ss_100C_1v60: -1.603 ns, lanes[0].lane_unit.bank0.macro/dout1[13] to
               lanes[0].lane_unit.bank0.read_register[13]/D; 3 of 22136 endpoints miss, by 3.594 ns in all
               hold/shift/ss_100C_1v60: -0.12723 ns, scan_in[1] to lanes[1].lane_unit.fifo.storage[16].entry[5]/SCD
               hold/shift/tt_025C_1v80: -0.045469 ns, hold/shift/ff_n40C_1v95: -0.036426 ns, the same path
   clocks      slew/func/tt_025C_1v80: 227.14 ps (at most 150), 5 of 10712 pins over
               port_skew/shift/ss_100C_1v60/core_clk: 1.4999 ns (at most 1.2), 2 of 410 port registers over
   electrical  slew/func/ss_100C_1v60: 128 pins over; worst ANTENNA_6807/DIODE 6.048 ns (at most 1.5)
               capacitance/func/ss_100C_1v60: 2 pins over; worst wire9881/X 328.6 fF (at most 81.49)

The other two setup endpoints are ``scan_in[2]`` and ``scan_in[3]`` against their 12 ns crossing bound (-1.41 and -0.59 ns).

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-sim
     - PASS, all eight chains flushed intact, DR-6 case included
   * - reset-sim
     - PASS, no control output unknown after reset
   * - capture-budget
     - FAIL, lane 0 with 2 bits at -0.522 ns at ss (limit 0.5), lanes 1 to 3 pass
   * - clock-report
     - FAIL, core_clk 4.50 / 1.23 ns at ss in func and 6.00 / 2.73 ns in shift, lane 1 at 3.05 ns, 97 port-path registers over 0.2 ns, 5 clock pins over 150 ps at tt
   * - check-floorplan
     - FAIL on its scan-chain item (8 links differ from the database's stitching), every other item passes

Against the closure clean run (runs/r09), the repair before routing cut the routed database's slew pins at ss from 842 to 277 and its capacitance pins from 27 to 9.
The ECO stage then made the final database worse in setup, routing and DRC, as runs/r10_repair_before_route.rst and ``signoff/pending`` describe.
The scan inputs' 6 ns input delay counts from the core clock's mean arrival (3.97 ns at ss), which leaves about 2 ns for a path of 3 mm to a lane FIFO entry, and the worst one spends 1.68 ns in one ``buf_16`` stage (``wire9878``).
Not done: the two met1 width faults were not traced, and the floorplan check's scan-chain item was not examined.

