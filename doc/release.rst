CTAP release 1.0
================

Release 1.0 of ``ctap`` is the four-lane camera-link tap as one flat block on sky130hd, with its hand-off views, built from commit c58112e.
It is not signed off. The sign-off command's verdict on the release run is SIGNOFF FAIL, so ``signoff run signoff/ctap.toml --release`` was not run.
It is handed over from the release run's final database, with every open item and its figure below.

Release run
-----------

The release run is ``make signoff THREADS=8`` in a fresh clone of c58112e whose build folder started empty.
Every stage ran once from committed files at that commit, and no file changed during the run.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - c58112e
   * - Command
     - ``make signoff THREADS=8``
   * - Run time
     - 13,038 s (3 h 37 min) at eight threads, beside CI and a trial of the ECO stage
   * - Verdict
     - SIGNOFF FAIL, 24 checks passed, routing, DRC, slack, clocks and electrical failed
   * - Project's own checks
     - scan-sim and reset-sim pass, capture-budget, clock-report and check-floorplan fail
   * - CI (``.ci/run`` on a clean clone of c58112e)
     - passed in 1,045 s

Contents
--------

``make views`` writes the views from the final routed database into ``build/ctap/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ctap.gds``
     - layout with the standard cells and the SRAM macros
   * - ``ctap.lef``
     - abstract, signal pins on met2 and met3, supply pins on met5, obstructions on every layer
   * - ``ctap.v``, ``ctap.pg.v``
     - netlist without and with supply connections
   * - ``ctap_ss_100C_1v60.lib``, ``ctap_tt_025C_1v80.lib``, ``ctap_ff_n40C_1v95.lib``
     - timing model of each corner, each written in a session of its own
   * - ``ctap_ss_100C_1v60.spef`` and the other two corners
     - parasitics extracted with the kit's rules of each corner
   * - ``ctap_func_*.sdc``, ``ctap_shift_*.sdc``
     - plain SDC of each mode at each corner, read in a fresh OpenSTA session against the block's port slacks
   * - ``ctap_capture_budget.txt``
     - capture budget of every lane at ss and ff
   * - ``ctap_scan_chains.txt``
     - every scan flop in chain order

The abstract of the release has its obstructions end at x = 4175.42 um, 10.34 um short of the die's east edge, where the block has no shape.
Commit acd06e0 widens them to the whole outline, and ``make views`` at that commit on the release database writes the corrected abstract.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release run
   * - Cells
     - 32,198 by sign-off ``size`` (34,092 after synthesis), cell area 548,509 um2
   * - Die
     - 4185.76 x 1407.20 um, eight SRAM macros
   * - Power
     - 139.0 mW at the workload, tt
   * - Static IR drop
     - 0.05% per rail with the supplies fed over every met5 pin
   * - Setup at ss, functional mode
     - -1.60 ns on 3 endpoints (one SRAM read net, ``scan_in[2]`` and ``scan_in[3]`` against their crossing bound)
   * - Hold in shift mode
     - -0.127 ns at ss, -0.045 ns at tt, -0.036 ns at ff on 1 endpoint (``scan_in[1]``)
   * - Slew and capacitance
     - 128 slew and 2 capacitance pins at ss, 24 and 1 at tt and ff
   * - Routing and DRC
     - 2 met1 rules and 4 m1.1 markers at two places, 0 opens and shorts, antennas clean, LVS clean
   * - Core clock at ss, functional mode
     - 4.50 ns insertion, 1.23 ns skew
   * - Core clock at ss, shift mode
     - 6.00 ns insertion, 2.73 ns skew, port skew 1.50 ns
   * - Clock-pin slew at tt
     - 227 ps worst, 5 of 10,712 pins over 150 ps
   * - Capture budget
     - lane 0 misses by 0.022 ns on 2 bits at ss, lanes 1 to 3 pass
   * - Hand-off SDCs
     - the same port slacks as the block's own constraints at every mode and corner (380 ports, largest difference 0.0001 ns)
   * - Bench, coverage, mutants, equivalence, gate-level simulation, crossings
     - passed


Open items
----------

Every open item is listed with its reason in ``signoff/pending``, and the README's table gives each target against its limit.

- Repair on the routed database (``ctap_eco_repair``). The ECO round's detailed route stopped on DRT-1010, so the stage routed the whole block again. That route left a ``clkbuf_1`` of the round's own repair on a long SRAM read net with 22 diodes, which gives the worst setup miss and most of the slew misses, and the hold miss on ``scan_in[1]`` in shift mode. Two scan inputs still miss their 12 ns crossing bound in functional mode, by up to 1.41 ns.
- Routing and DRC (``ctap_route_drc``). Two met1 width faults on net6993 and net7604 appeared after the ECO stage's new route.
- Clock tree (``ctap_clock_tree``, ``ctap_clock_slew``). The core clock misses its insertion and skew limits in both modes, lane 1 reaches 3.05 ns, 97 port-path registers are more than 0.2 ns from their mean at ss, and five clock pins exceed 150 ps at tt.
- Capture budget (``ctap_capture_budget``). Lane 0 misses by 0.022 ns on two bits at ss.
- Scan-chain item of the floorplan check (``ctap_check_scan_links``). Eight links differ from the database's stitching in the check, while the scan simulation flushes every chain intact.
- Mutants (``ctap_mutant_survivors``). Three mutants survive, and none of them changes the ports in functional mode.

The SRAM figures rest on the macro's typical-only timing view, and the IR drop assumes ideal supplies at the met5 pins.

