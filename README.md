# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.
The block is not signed off: `make signoff` runs from a clean checkout to a verdict, which is SIGNOFF FAIL; the state of every target is in the table below and every open item in `signoff/pending`.

![ctap after detailed routing and the finish stage (closure clean run at 9d66953): the eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

![clock nets and clock-tree cells of every clock over the macros, same run: the core trunk along the middle channel, the region trees, and each lane's tree from its root mux near the south pins](runs/clock_tree.png)

## RTL freeze and outline

RTL freeze: the RTL, the bench and `design.json` are frozen at commit 09e3406.
The runs of the full pass (routing, the sign-off command in both modes, the project's own checks) called for no RTL change: every miss they found lies in the clock tree, routing or repair, so the frozen RTL is the one that was built.
Outline of the floorplan: die 4185.76 x 1407.20 um, core 4165.30 x 1384.48 um (3.009:1), eight macros in two rows with their top edges at 6.9 um multiples plus 0.8 um.

## Targets and results

Figures name the commit of the design and the run that gave them.
"Clean run" is `make signoff THREADS=8` in a fresh clone whose build folder started empty at a22c546; it was brought forward, stage by stage and before each stage ran, to 9d66953 (fixes of the global-route repair after the diodes at 14c15a8 and of the ECO stage up to 9d66953, each found by the stage stopping), so every stage ran once from committed files at 9d66953's content.
Its verdict is SIGNOFF FAIL with 26 checks passed and slack, clocks and electrical failed; see the last row and `runs/r09_closure.rst`. The project's own checks on its final database: scan-sim, reset-sim and check-floorplan pass, capture-budget and clock-report fail.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells, under the locked ceiling of 72,000 | 32,198 cells by sign-off `size`, 34,092 after synthesis, at a FIFO depth of 32 | clean run | met |
| Drain rate, two lanes backlogged | at least 99.5 beats per 100 cycles | 100 | clean run, sign-off `bench` | met |
| Stamp latency | at most 5 lane plus 5 core cycles | 60.2% of the budget (sign-off figure; the settings run's new step reads 72.2%) | clean run, sign-off `bench` | met |
| Coverage (in CI) | 90% of lines and branches | 99.2% of lines (646 of 651), 99.3% of branches (270 of 272), no exclusion (helper run of the same bench, sign-off `coverage` with bench, coverage and mutants only) | clean run, sign-off `coverage` passed; CI | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93%), 19 of 20 (95%) in control; survivors ctap.sv:130 and ctap_bc_rx.sv:251 (and ctap_bc_rx.sv:261 in control) | clean run, sign-off `mutants` | met |
| Outline | 3:1 at 46% starting utilization, die at most 5,900,000 um2 | core 4165.30 x 1384.48 um, die 5,890,200 um2 | clean run, `make check-floorplan` | met |
| Routing | no overflow, no violation, met1 to met4 | global route 0 overflow, detailed route 0 violations after three antenna rounds, sign-off `routing` passed | clean run | met |
| Antennas | no violation | none (diodes at global route with jumpers, and three rounds after the detailed route: 101, 20 and 2 nets, then 0) | clean run, sign-off `antenna` | met |
| DRC | clean | the kit's deck finds nothing (SRAMs as black boxes, density not checked by the command) | clean run, sign-off `drc` | met |
| LVS | clean | 10 of 10 items, every pin and port on its net (SRAMs as black boxes) | clean run, sign-off `lvs` | met |
| Static IR drop | 3% per rail | 0.05% (0.85 mV) at the workload's power, supplies fed over the met5 pins | clean run, sign-off `ir` | met (ideal feed, see below) |
| Routed setup, both modes, ss | met | -1.07 ns at ss in func on 4 scan-input endpoints (scan_in[3] to a lane 3 FIFO entry's scan input, against the 12 ns crossing bound); every clock group and shift mode met | clean run, sign-off `slack` | open |
| Routed hold, both modes, tt and ff | met | -0.013 ns in shift at ff and -0.011 ns at tt on 2 endpoints (lane 1 FIFO read pointer into its synchronizer); functional mode met | clean run, sign-off `slack` | open |
| Slew and capacitance | Liberty and SDC | 842 slew pins at ss (mostly antenna-diode pins on slow nets), 27 capacitance pins at ss, SRAM dout1 loads at tt (3) and ff (1) | clean run, sign-off `electrical` | open |
| Port buffers | a buffer on every digital port | every port buffered (285 port buffers, four lane clock buffers, matched lane data buffers) | clean run, sign-off `electrical` | met |
| Core clock insertion and skew, func | 3.5 ns and 0.7 ns | 4.41 ns insertion, 1.18 ns skew at ss; 1.50 ns and 0.39 ns at ff | clean run, `make clock-report` on the final database | open |
| Core clock insertion and skew, shift | 3.5 ns and 0.7 ns over every flop | 6.26 ns insertion, 3.03 ns skew at ss; 2.06 ns and 0.94 ns at ff | clean run, `make clock-report` | open |
| Clock-pin slew at tt | 150 ps | 228 ps worst, 4 of 10,728 clock pins over (was 512 ps and 4,174 pins) | clean run, `make clock-report`; sign-off `clocks` failed on the same 4 pins | open |
| Lane clock insertion | 3.0 ns | 2.67 to 3.11 ns at ss (lanes 1 and 3 over by 0.08 and 0.11 ns), 0.84 to 0.99 ns at ff | clean run, `make clock-report` | open |
| Port-path registers about their mean | within 0.2 ns | -0.26 / +0.12 ns at ss (one register over), -0.09 / +0.04 ns at ff | clean run, `make clock-report` | open |
| Capture budget per lane, ss and ff | flops within 0.25 ns, data within 0.5 ns of clock | capture flops within 0.004 ns; lane 0 bits 0 and 14 reach their flops 0.519 and 0.517 ns ahead of the clock at ss, every other bit within 0.42 ns at ss and 0.25 ns at ff | clean run's final database, `make capture-budget` with extracted parasitics | open |
| Scan shift through eight chains, DR-6 | every pattern through | all eight chains flushed intact on the final database, DR-6 case included (after 8af8e4b, which lets the scan-out gate reach its port through the new port buffer) | clean run's final database, `make scan-sim` | met |
| Four-state reset simulation | no control output unknown | no control output unknown after reset | clean run's final netlist, `make reset-sim` | met |
| Hand-off views | GDS, LEF, Liberty a corner, netlist, SPEF, SDC of both modes | built by `make views`; the plain SDCs read in a fresh STA session and give the block's port slacks at every corner and mode (380 ports, largest difference 0.0001 ns) | clean run, `make signoff` step `views` | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; failed slack, clocks (4 slow clock pins at tt, shift port skew 1.63 ns against 1.2) and electrical | clean run, `make signoff` | open |

The clean run's power is 139.7 mW at the workload and its cell area 557,680 um2 (runs/signoff.csv).
The planned size stays about 36,000 cells. The locked limits' cell figure of 72,000 is a ceiling on synthesis, set at twice the planned size because synthesis settings alone move the count by half, so the size check is a bar the design must stay under, not a target.
The locked limits also cap the die area at 5,900,000 um2, the outline that 46% starting utilization at 3:1 gives the frozen RTL; the frozen outline is 5,890,200 um2.
Figures that involve the SRAM macros rest on their typical-only timing view and are estimates.
The memory input pins are held to the SDC's slew limit of 1.5 ns instead of their view's 0.04 ns (`[[timing.macro_pin]]`, with the reason).

What is open, with its cause (details in `signoff/pending` and `runs/r09_closure.rst`):

- Repair on the routed database. The ECO stage's repair round now touches only what it changes (609 nets), but its detailed route stops on DRT-1010, oblique wire segments at cell and macro pins, mostly on nets the round did not touch; removing the named nets' wires and starting again named 91, 40, 23, 17 and 11 nets in five attempts. The stage then keeps the routed database, so sign-off reads it unrepaired: the slew, capacitance, scan-input setup and shift hold misses above are what the round was to repair. The scan-input net crosses 3.5 mm with no repeater, which a wire-length limit in the repair before routing would also catch.
- The core clock tree misses its insertion and skew limits, and lanes 1 and 3 their insertion by up to 0.11 ns on the routed database (after the tree, estimated, they met). Each tap's tree has four levels of 0.35 to 0.45 ns at ss, and in shift mode the lane trees below the root muxes take about 2.2 ns, so the far lanes land well after the core mean. This is the third rework of the tree (runs/r03, r06, r09).
- Four clock pins exceed 150 ps at tt on the routed database (228 ps worst).
- The static drop was computed with ideal supplies at all 101 met5 pin shapes, since no bump or pad plan is given for the block; it shows little about a real feed.
- The met3 pieces that the detailed router leaves under 0.24 um2 at via-to-via jogs are patched in the finish stage, since the router reports none of them.
- Two mutants of sign-off's sample survive (ctap.sv:130 and ctap_bc_rx.sv:251), and ctap_bc_rx.sv:261 in the control set; the first two have no effect on the ports in functional mode (`signoff/pending`), and the control survivor was not examined.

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
| `make capture-budget`, `make clock-report`, `make check-floorplan` | the project's own checks of what the sign-off command does not measure |
| `python3 model/ctap_model.py --self-test` | reference model checks; `--figures` prints the ideal-drain counter and the storage budget |

`THREADS` sets the thread count (4 by default; the figures above come from 8).
`ECO_REPAIR=0` turns off the ECO stage's repair round, and `ECO_ANTENNA_ROUNDS` sets its rounds of diodes after repair (one by default).
Build products go to `build/`, which is not committed.
Every stage reruns when the content of its inputs changes.

## Documents

The specification is in `doc/`: `plan.rst` (units, pipeline, budgets, clocks, clock structure, resets, modes), `interface.rst` (ports, registers, formats and the outcome of concurrent requests), `integration.rst` and `design_review.rst`.
`runs/` holds the table of runs and a record of each run that decided something, with the layout picture.
