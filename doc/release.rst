CTAP releases
=============

Release 1.2
-----------

Release 1.2 of ``ctap`` is built from commit 671d213 with the second clock structure: an inverter trunk and H to four equal taps, ribs beside each tap and each lane mux, clock gates one level above the leaves, sized branch drivers and leaves, balanced again on extracted parasitics in the first ECO session, and the lane muxes, lane 3's entry-gate rib, two port-path branch drivers and nine lane leaves changed in the second (doc/plan.rst, runs/r20_second_session_fixes.rst).
Its run, r20, is ``make signoff THREADS=8`` in a fresh clone of 18300f3 with an empty build folder.
The clone was moved to 671d213 while its first ECO session ran; the commits between change only ``flow/ctap/eco_second.tcl``, which the second session alone reads, and documents.
The second session had started at 84da64a and was stopped 1 minute in, and the same command was started again in the same clone and build folder, so that session and every later stage ran at 671d213.
Its databases through the first ECO session are byte for byte those of r19, and the stages before the second session do not read any file that changed, so a fresh run at 671d213 builds the same databases.
Its clock nets and tree cells over the macros are drawn in runs/r20_clock_tree.png.

Two earlier full runs of the second structure did not give a release.
The first, in a fresh clone of caa5423, stopped in the route stage with GRT-0183 in ``repair_antennas`` (runs/r17_second_structure_routed.rst).
The second, r19 (runs/r18_second_structure_full_run.rst), failed sign-off ``clocks`` on clock-pin slew behind the second ECO session's leaf splits; the session was fixed, and a trial of the fix on r19's first-session database (r20a) passed ``clocks`` and failed ``electrical`` on one register-port net with 45 diodes, which the session now buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 671d213 (run started at 18300f3, see above)
   * - Command
     - ``make signoff THREADS=8``, 00:50 to 07:15 on 2026-12-28, beside two trials
   * - Verdict
     - SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable
   * - Project's own checks
     - views, scan-sim, scan-idle, reset-sim, capture-budget, clock-report and check-floorplan pass
   * - Release bars
     - ``signoff run signoff/ctap.toml --release`` on the same build: SIGNOFF PASS, 30 checks passed, ``record`` compared (17 of 17), 07:11 to 07:52
   * - Record
     - ``runs/signoff.csv``, written by ``signoff run --record`` in that run

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 run
   * - Cells
     - 32,198 by sign-off ``size`` (34,092 after synthesis), cell area 543,132 um2
   * - Power
     - 138.8 mW at the workload, tt
   * - Setup
     - +0.145 ns at ss in func, +15.46 ns in shift
   * - Hold
     - +0.049 ns at ff in shift, +0.052 ns at ff in func
   * - Routing, DRC, LVS, antennas, slew and capacitance
     - pass
   * - Static IR drop
     - 0.047% on VPWR, 0.041% on VGND, supplies fed over the met5 pins
   * - Core clock at ss, functional mode
     - 3.487 ns insertion, 0.605 ns skew (limits 3.5 and 0.7 ns), 0.174 ns skew at ff
   * - Core clock at ss, shift mode, every flop
     - 3.487 ns insertion, 0.605 ns skew, 0.214 ns skew at ff; sign-off's shift port skew 0.254 ns (limit 1.2)
   * - Lane clocks at ss
     - 2.101 to 2.357 ns at the latest register of each lane (limit 3.0)
   * - Port-path registers
     - all 395 within -0.173 and +0.187 ns of their mean at ss
   * - Clock-pin slew at tt
     - 138 ps worst (limit 150)
   * - Capture budget
     - every lane passes, spread at most 0.006 ns, worst bit -0.363 ns at ss (lane 1)
   * - Bench, coverage, mutants, equivalence, gate-level simulation, crossings
     - pass; coverage 99.7% of lines and 99.6% of branches, every mutant killed

The run wrote the hand-off views from its final database (``make views``).
The integration notes (doc/integration.rst) quote this run.
The clock limits were open in every release before this one (``ctap_clock_tree``, now removed from signoff/pending): the first structure read 4.50 ns and 1.285 ns in func and 6.10 ns and 2.88 ns in shift at ss after four reworks, and the second structure's routed figures are traced from the tree stage to the final database in runs/r16_second_clock_structure.rst, runs/r17_second_structure_routed.rst, runs/r18_second_structure_full_run.rst and runs/r20_second_session_fixes.rst.
Their margins are thin (13 ps of core insertion, 13 ps of the port-path window, 12 ps of clock-pin slew), and each ECO round routes the whole block again (``ctap_eco_repair``), so a change before the ECO stage needs a full run to confirm them.

Release 1.2's RTL locks a lane one word early after a reset, and a frame start inside a frame costs its packer about six cycles, so at two words of spacing its stamps come late and, at FIFO depth 8, words are lost.
Commit 7b069cd mends both and changes the abort record, which no longer carries a stamp and, for a frame start inside a frame, is followed at once by the frame start record.
The layout of the RTL with the later settings mend (fc70a0a), r24 (a fresh clone of ebf0775 moved to 046791f during its second ECO session), ends with SIGNOFF PASS, but its core clock insertion reads 3.543 ns at ss in ``make clock-report`` against 3.5 ns (runs/r24_port_group_every_register.rst), so no release carries these mends yet.

Release 1.1
-----------

Release 1.1 of ``ctap`` is built from commit 667bef1 with the first clock structure, the spine of ``clkbuf_16`` stages with the tree builder below each tap.
Its run is ``make signoff THREADS=8`` in a fresh clone of 667bef1 whose build folder started empty (runs/r15_clean_run_tree_trials.rst).
Main's commits up to bd559a0 changed only documents and two scripts that the flow does not run; from 385f01b on, main's tree stage builds the second structure, so the first structure is built from 667bef1 itself.
Its clock nets and tree cells over the macros are drawn in runs/clock_tree.png as committed at 667bef1 (the core spine along the middle channel, the region trees, and each lane's tree from its root mux).
A second run of the same command in a fresh clone of 2f30d60 was started beside the trials of the second structure and stopped in its second ECO session, since at that pace it could not end in the time left, so it gives no figure here.
The second clock structure (runs/r16_second_clock_structure.rst, trial N21 at 57b74a4) is not in release 1.1, since it has no full run: no trial of it met the global-route gate that a detailed route needs, and a full run takes about 5 h 20 min.
Release 1.1 is not signed off.
The sign-off command passes, but the project's own clock report fails on the clock insertion and skew limits, so ``signoff run signoff/ctap.toml --release`` was not run.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 667bef1
   * - Command
     - ``make signoff THREADS=8``, 18:35 to 23:53 on 2026-12-26
   * - Verdict
     - SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable
   * - Project's own checks
     - views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan pass, clock-report fails
   * - Record
     - ``runs/signoff.csv``, written by ``signoff run --record`` in that run
   * - CI (``.ci/run`` on a clean clone)
     - passed at a38053b and at 2f30d60

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 run
   * - Cells
     - 32,198 by sign-off ``size`` (34,092 after synthesis), cell area 553,466 um2
   * - Power
     - 139.4 mW at the workload, tt
   * - Setup, ss
     - +0.227 ns in func, +15.04 ns in shift
   * - Hold
     - +0.065 ns at ff in func and in shift
   * - Routing, DRC, LVS, antennas, slew and capacitance
     - pass
   * - Static IR drop
     - 0.047% on VPWR, 0.041% on VGND, supplies fed over the met5 pins
   * - Core clock at ss, functional mode
     - 4.50 ns insertion, 1.285 ns skew (limits 3.5 and 0.7 ns)
   * - Core clock at ss, shift mode
     - 6.10 ns insertion, 2.88 ns skew; sign-off's shift port skew 1.003 ns (limit 1.2)
   * - Lane clocks at ss
     - 2.72 to 3.17 ns (lane 1 over its 3.0 ns limit)
   * - Port-path registers
     - 102 of 395 more than 0.2 ns from their mean at ss
   * - Clock-pin slew at tt
     - 135 ps worst (limit 150)
   * - Capture budget
     - every lane passes, worst bit -0.372 ns at ss and -0.141 ns at ff (lane 2)
   * - Bench, coverage, mutants, equivalence, gate-level simulation, crossings
     - pass; coverage 99.7% of lines and 99.6% of branches, mutants 30 of 30 and 20 of 20

The run wrote the hand-off views from its final database (``make views``, the files listed for release 1.0), with the abstract's obstructions over the whole outline.
The integration notes quoted this run until release 1.2.

The RTL is frozen at commit 09e3406; the bench and ``design.json`` were frozen there too, until 19a2b53 added one bench run (``scan_capture``, capture in test mode) that catches the three mutants which had survived every earlier run, with no RTL change.
The planned size stays about 36,000 cells. The locked limits' cell figure of 72,000 is a ceiling on synthesis, set at twice the planned size because synthesis settings alone move the count by half, so the size check is a bar the design must stay under, not a target.
The locked limits cap the die area at 5,900,000 um2, the outline that 46% starting utilization at 3:1 gives the frozen RTL; the frozen outline is 5,890,201 um2.
The memory input pins are held to the SDC's slew limit of 1.5 ns instead of their view's 0.04 ns (``[[timing.macro_pin]]``, with the reason).

Open items of release 1.1, each with its reason in ``signoff/pending``:

- Clock tree (``ctap_clock_tree``). The first structure misses the core insertion and skew limits in both modes, lane 1's insertion and the port-path window. The second structure took the core at best to 3.25 ns and 0.62 ns in func and 3.48 ns and 0.84 ns in shift on global route, against 4.24 ns for the first; it has not been routed.
- Repair on the routed database (``ctap_eco_repair``). Every ECO round routes the whole block again, and one-load nets of 0.85 to 1 mm take several diode rounds.

Release 1.0
-----------

Release 1.0 of ``ctap`` is the four-lane camera-link tap as one flat block on sky130hd, with its hand-off views, built from commit c58112e.
It is not signed off. The sign-off command's verdict on the release run is SIGNOFF FAIL, so ``signoff run signoff/ctap.toml --release`` was not run.
It is handed over from the release run's final database, with every open item and its figure below.

Release run
~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

Every open item is listed with its reason in ``signoff/pending``, and the README's table gives each target against its limit.

- Repair on the routed database (``ctap_eco_repair``). The ECO round's detailed route stopped on DRT-1010, so the stage routed the whole block again. That route left a ``clkbuf_1`` of the round's own repair on a long SRAM read net with 22 diodes, which gives the worst setup miss and most of the slew misses, and the hold miss on ``scan_in[1]`` in shift mode. Two scan inputs still miss their 12 ns crossing bound in functional mode, by up to 1.41 ns.
- Routing and DRC (``ctap_route_drc``). Two met1 width faults on net6993 and net7604 appeared after the ECO stage's new route.
- Clock tree (``ctap_clock_tree``, ``ctap_clock_slew``). The core clock misses its insertion and skew limits in both modes, lane 1 reaches 3.05 ns, 97 port-path registers are more than 0.2 ns from their mean at ss, and five clock pins exceed 150 ps at tt.
- Capture budget (``ctap_capture_budget``). Lane 0 misses by 0.022 ns on two bits at ss.
- Scan-chain item of the floorplan check (``ctap_check_scan_links``). Eight links differ from the database's stitching in the check, while the scan simulation flushes every chain intact.
- Mutants (``ctap_mutant_survivors``). Three mutants survive, and none of them changes the ports in functional mode.

The SRAM figures rest on the macro's typical-only timing view, and the IR drop assumes ideal supplies at the met5 pins.

