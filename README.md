# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.
Release 1.0 was built from commit c58112e (doc/release.rst). The block is not signed off: the latest sign-off run, at be0b1d2, ends with SIGNOFF FAIL (26 checks passed; antenna, DRC and electrical failed). The state of every target is in the table below and every open item in `signoff/pending`.
Later commits rework the ECO and finish stages, two of the project's checks and the scan inputs' functional-mode constraints (runs/r12_eco_rounds.rst, runs/r13_shift_ends_long_nets.rst). The run at be0b1d2 is `make signoff THREADS=8` in a fresh clone whose build folder held the stages up to the detailed route from the clean run at f536137 with unchanged content stamps, so it ran both ECO sessions, the finish stage, GDS, views, the sign-off command and the project's own checks; it is not a run from an empty build folder. A later run, `make signoff THREADS=8` at 700172a from the second ECO session onward in a copy of that build (repeater sizing by net span, a fifth antenna round, the finish stage's jog cover), ends with SIGNOFF FAIL with 25 passed: electrical is down to one `nor4_4` (2 slew and 1 capacitance pins at ss), the antenna net stays, and its route brings 3 met1 spacing markers on a clock net's dogleg (routing and DRC) and one more DRC place (runs/r13_shift_ends_long_nets.rst); its own checks pass except clock-report, as at be0b1d2. The table keeps the run at be0b1d2, which passed routing.

![ctap after detailed routing, the ECO stage and the finish stage (run at be0b1d2): the eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

![clock nets and clock-tree cells of every clock over the macros, same run: the core trunk along the middle channel, the region trees, and each lane's tree from its root mux near the south pins](runs/clock_tree.png)

## RTL freeze and outline

RTL freeze: the RTL is frozen at commit 09e3406. The bench and `design.json` were frozen there too, until 19a2b53 added one bench run (`scan_capture`, capture in test mode) that catches the three mutants which had survived every earlier run; the RTL did not change.
The runs of the full pass (routing, the sign-off command in both modes, the project's own checks) called for no RTL change: every miss they found lies in the clock tree, routing or repair, so the frozen RTL is the one that was built.
Outline of the floorplan: die 4185.76 x 1407.20 um, core 4165.30 x 1384.48 um (3.009:1), eight macros in two rows with their top edges at 6.9 um multiples plus 0.8 um.

## Targets and results

Figures come from the sign-off run at be0b1d2 (runs/r13_shift_ends_long_nets.rst; `runs/signoff.csv` is its record) unless a row says otherwise.
Its verdict is SIGNOFF FAIL with 26 checks passed and antenna, DRC and electrical failed, so the block is not signed off and `signoff run --release` was not run.
The project's own checks of that run: views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan pass; clock-report fails.
The release 1.0 run (`make signoff THREADS=8` in a fresh clone of c58112e from an empty build folder, runs/r11_release.rst, doc/release.rst) failed routing, DRC, slack, clocks and electrical; its figures are given where a row names it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells, under the locked ceiling of 72,000 | 32,198 cells by sign-off `size`, 34,092 after synthesis, at a FIFO depth of 32 | be0b1d2, sign-off `size` | met |
| Drain rate, two lanes backlogged | at least 99.5 beats per 100 cycles | 100 | be0b1d2, sign-off `bench` | met |
| Stamp latency | at most 5 lane plus 5 core cycles | 60.2% of the budget | be0b1d2, sign-off `bench` | met |
| Coverage (in CI) | 90% of lines and branches | 99.7% of lines (649 of 651), 99.6% of branches (271 of 272), no exclusion | bench of 19a2b53, sign-off `coverage` (partial run); `.ci/run` passed on a clean clone at 56641fe | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control; ctap.sv:130, ctap_bc_rx.sv:251 and ctap_bc_rx.sv:261 are caught by the bench run `scan_capture`, and ctap_regs.sv:88 is replaced as proved equivalent (be0b1d2: 28 of 30, 19 of 20) | bench of 19a2b53, `signoff run --only lock,design,bench,coverage,mutants` | met |
| Outline | 3:1 at 46% starting utilization, die at most 5,900,000 um2 | core 4165.30 x 1384.48 um, die 5,890,201 um2; the outline, macro, pin, layer and keep-out items of `make check-floorplan` pass | be0b1d2, sign-off `goals`, `make check-floorplan` | met |
| Routing | no overflow, no violation, met1 to met4 | passes: 0 router violations, no open, no short, nothing above met4; the release run's two met1 faults at ECO bends are gone (the finish stage fills such corners, 2 in this run) | be0b1d2, sign-off `routing` | met |
| Antennas | no violation | 1 net: `net9953` on met3 into `lanes[0].lane_unit.bank0.read_register[6]` (ratio 11,724 against 8,830), an SRAM read net behind a `clkbuf_4` repeater of the ECO's second round, after four antenna rounds | be0b1d2, sign-off `antenna` | open |
| DRC | clean | 2 m1.1 and 2 m1.2 markers at (1003.1, 950.8) um, where the ECO route of `net7062` jogs by 5 nm beside an `sdfrtp_1` (the net drives `RESET_B` pins of `lanes[1].lane_unit.bc_rx.phase`) and the GDS stream joins the jog into an outline with a 40 nm notch; since c1bb8c3 the finish stage covers the runs beside such jogs with rectangles (a KLayout probe of met1 width and spacing there: 3 markers before, none after; not yet signed off); the release run's 4 m1.1 markers at ECO bends are gone | be0b1d2, sign-off `drc` | open |
| LVS | clean | passed, every pin and port on its net (SRAMs as black boxes) | be0b1d2, sign-off `lvs` | met |
| Static IR drop | 3% per rail | 0.047% (0.85 mV) on VPWR, 0.041% on VGND at the workload's power, supplies fed over the met5 pins | be0b1d2, sign-off `ir` | met (ideal feed, see below) |
| Routed setup, both modes, ss | met | +0.240 ns at ss in func (`lane1_data[11]` to its capture flop; release -1.60 ns), +15.26 ns in shift | be0b1d2, sign-off `slack` | met |
| Routed hold, both modes, ss, tt and ff | met | +0.063 ns at ff, +0.140 ns at tt and +0.320 ns at ss in func; +0.273 ns at ss, +0.078 ns at tt and +0.063 ns at ff in shift (release: `scan_in[1]` at -0.127 ns, -0.617 ns at 95fd33a) | be0b1d2, sign-off `slack` | met |
| Slew and capacitance | Liberty and SDC | at ss, 111 slew pins (1.751 ns worst) and 3 capacitance pins (374.9 fF against 330.5), on three 1.4 mm SRAM read nets behind `clkbuf_4` repeaters of the ECO's second round with their diodes, and one `nor4_4`; tt and ff pass (release: 128 and 2 at ss). with 7022729's repeater sizing, 2 slew and 1 capacitance pins at ss, all on the `nor4_4` `lanes[0].lane_unit.fifo._1856_` and the clock-gate pin it drives (run at 700172a) | be0b1d2 and 700172a, sign-off `electrical` | open |
| Port buffers | a buffer on every digital port | every port buffered | be0b1d2, sign-off `electrical` | met |
| Core clock insertion and skew, func | 3.5 ns and 0.7 ns | 4.53 ns insertion, 1.24 ns skew at ss; 1.54 ns and 0.40 ns at ff | be0b1d2, `make clock-report` | open |
| Core clock insertion and skew, shift | 3.5 ns and 0.7 ns over every flop | 6.15 ns insertion, 2.86 ns skew at ss; 2.01 ns and 0.87 ns at ff | be0b1d2, `make clock-report` | open |
| Clock-pin slew at tt | 150 ps | 138 ps worst, 0 of 10,712 clock pins over (release 227 ps) | be0b1d2, sign-off `clocks`, `make clock-report` | met |
| Shift-mode port skew | 1.2 ns | 1.023 ns at ss (`lanes[3].lane_unit.fifo.storage[1].entry[7]`, the head of chain 3; release 1.50 ns) | be0b1d2, sign-off `clocks` | met |
| Lane clock insertion | 3.0 ns | 2.69 to 3.20 ns at ss (lanes 1 to 3 over, lane 1 worst), 0.85 to 1.01 ns at ff | be0b1d2, `make clock-report` | open |
| Port-path registers about their mean | within 0.2 ns | -0.20 / +0.24 ns at ss (98 of 395 registers over), -0.07 / +0.08 ns at ff | be0b1d2, `make clock-report` | open |
| Capture budget per lane, ss and ff | flops within 0.25 ns, data within 0.5 ns of clock | every lane passes: capture flops within 0.004 ns, worst bit -0.385 ns at ss (lane 2) and -0.145 ns at ff; lane 0 trimmed by the ECO (release: -0.522 ns) | be0b1d2, `make capture-budget` with extracted parasitics | met |
| Scan shift through eight chains, DR-6 | every pattern through | all eight chains flushed intact on the final database, DR-6 case included; `make scan-idle` passes on all eight scan inputs; the scan-chain item of `make check-floorplan` passes | be0b1d2, `make scan-sim`, `make scan-idle`, `make check-floorplan` | met |
| Four-state reset simulation | no control output unknown | no control output unknown after reset | be0b1d2, `make reset-sim` | met |
| Hand-off views | GDS, LEF, Liberty a corner, netlist, SPEF, SDC of both modes | built by `make views`; the plain SDCs read in a fresh STA session and give the block's port slacks at every corner and mode (380 ports, largest difference 0.0001 ns) | be0b1d2, `make signoff` step `views` | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; failed antenna, DRC and electrical. At 700172a (second ECO session onward): 25 passed; failed routing, antenna, DRC and electrical (2 slew and 1 capacitance pins) | be0b1d2, `make signoff`; 700172a, `make signoff` from the second ECO session | open |

The run's power is 139.3 mW at the workload and its cell area 550,963 um2 (runs/signoff.csv; release 139.0 mW and 548,509 um2).
The planned size stays about 36,000 cells. The locked limits' cell figure of 72,000 is a ceiling on synthesis, set at twice the planned size because synthesis settings alone move the count by half, so the size check is a bar the design must stay under, not a target.
The locked limits also cap the die area at 5,900,000 um2, the outline that 46% starting utilization at 3:1 gives the frozen RTL; the frozen outline is 5,890,200 um2.
Figures that involve the SRAM macros rest on their typical-only timing view and are estimates.
The memory input pins are held to the SDC's slew limit of 1.5 ns instead of their view's 0.04 ns (`[[timing.macro_pin]]`, with the reason).

What is open, with its cause (details in `signoff/pending`, runs/r12_eco_rounds.rst and runs/r13_shift_ends_long_nets.rst):

- Repair on the routed database. A detailed route of a database read back from disk stops on DRT-1010, so each ECO round routes the whole block again on its guides, and a second round in a second session repairs on the extraction of that route. In the run at be0b1d2 that round's `repair_design` split three 1.4 mm SRAM read nets with `clkbuf_4` repeaters, sized without the new nets' parasitics (EST-0027); with their diodes they left 111 slew and 3 capacitance pins at ss and the one antenna net. 7022729 sizes new repeaters by their net's span and adds a fifth antenna round: in the run at 700172a electrical is down to one `nor4_4` (2 slew, 1 capacitance pin), `net9953` still breaks the antenna rule (the same four nets came back after each of the last diode rounds), and that route has 3 met1 spacing markers on a 125 nm dogleg of `clknet_leaf_8_lanes[2].lane_unit.aligner.clk` and a DRC place at (1153.96, 1013.0) um, neither examined further.
- One DRC place: 2 m1.1 and 2 m1.2 markers where the ECO route of `net7062` jogs by 5 nm beside an `sdfrtp_1`, which the GDS stream joins into an outline with a 40 nm notch. c1bb8c3 covers the runs beside such jogs with rectangles in the finish stage; not yet signed off.
- The core clock tree misses its insertion and skew limits (4.53 ns and 1.24 ns at ss in func, 6.15 ns and 2.86 ns in shift). Each tap's tree has four levels of 0.35 to 0.45 ns at ss, and in shift mode the lane trees below the root muxes take about 2.2 ns, so the far lanes land well after the core mean. This is the third rework of the tree (runs/r03, r06, r09). The ECO gives the late chain ends a shallower clock, which brings sign-off's shift port skew to 1.023 ns, but leaves the tree as built.
- Lanes 1 to 3 reach 3.01 to 3.20 ns of clock insertion at ss (limit 3.0), and 98 port-path registers sit more than 0.2 ns from their mean at ss (up to +0.24 ns).
- The static drop was computed with ideal supplies at all 101 met5 pin shapes, since no bump or pad plan is given for the block; it shows little about a real feed.
- The met3 pieces that the detailed router leaves under 0.24 um2 at via-to-via jogs are patched in the finish stage, since the router reports none of them.

## Building

The tools are those installed on the machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout and the project's sign-off command `signoff`, which judges every check and is a tool this project needs.
The sky130A kit is read from `$PDK_ROOT`, and nothing of it is copied into the repository.

| Command | What it does |
|---|---|
| `make signoff` | everything from a clean checkout: synthesis, scan, floorplan, grid, placement, clock tree, global and detailed route, ECO stage, fill and patches, GDS, hand-off views, then `signoff run --record` and the project's own checks, each run even when an earlier one failed |
| `make final gds` | the flow to the final database and the GDS streamed with KLayout |
| `make views` | GDS, LEF, netlists, SPEF and Liberty at ss, tt and ff (one session a corner), plain SDCs of both modes at each corner that read without the sign-off command's helper (checked in a fresh STA session against the block's port slacks), the capture budget at ss and ff and the scan chain list |
| `make ci` | the test command of CI: function sign-off (lock, design, bench, mutants, coverage) beside the flow through global placement, the floorplan and scan check and the early sign-off |
| `make scan-sim`, `make reset-sim` | scan shift through all eight chains, four-state reset simulation |
| `make scan-idle` | structural proof that no scan input reaches a register with `scan_en` low, behind the scan inputs' functional-mode exceptions (`SCAN_IDLE_FAULT=enable` or `data` plants a fault and must fail) |
| `make capture-budget`, `make clock-report`, `make check-floorplan` | the project's own checks of what the sign-off command does not measure |
| `python3 scripts/integration_figures.py build/ctap` | every figure that `doc/integration.rst` quotes, read from a finished build with its source file |
| `python3 model/ctap_model.py --self-test` | reference model checks; `--figures` prints the ideal-drain counter and the storage budget |

`THREADS` sets the thread count (4 by default; the figures above come from 8).
The ECO stage runs as two stages, `make eco_first` (the first session, on the routed database) and `make eco` (the second, on the first one's database). `ECO_REPAIR=0` turns off its repair rounds, and `ECO_ANTENNA_ROUNDS` sets its rounds of diodes after repair (by default three in the first session and five in the second).
Build products go to `build/`, which is not committed.
Every stage reruns when the content of its inputs changes.

## Documents

The specification is in `doc/`: `plan.rst` (units, pipeline, budgets, clocks, clock structure, resets, modes), `interface.rst` (ports, registers, formats and the outcome of concurrent requests), `integration.rst`, `design_review.rst` and `release.rst` (release 1.0, its verdict and open items).
`runs/` holds the table of runs and a record of each run that decided something, with the layout picture.
