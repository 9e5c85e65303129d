# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.
Release 1.0 was built from commit c58112e (doc/release.rst). The block is not signed off, because `make signoff` from a clean checkout ends with SIGNOFF FAIL. The state of every target is in the table below and every open item in `signoff/pending`.
Later commits change the ECO and finish stages, two of the project's checks and the scan inputs' functional-mode constraints (runs/r12_eco_rounds.rst). No full sign-off run has been made with them, so the table still gives the release run's figures, with the figures of the changes beside them from an ECO trial on the release database and from a partial sign-off of a build at 95fd33a (routing, antenna, slack, clocks and electrical, and the project's own checks), whose ECO differs from the committed one in its repair margin and clock splits.

![ctap after detailed routing, the ECO stage and the finish stage (release run at c58112e): the eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

![clock nets and clock-tree cells of every clock over the macros, same run: the core trunk along the middle channel, the region trees, and each lane's tree from its root mux near the south pins](runs/clock_tree.png)

## RTL freeze and outline

RTL freeze: the RTL, the bench and `design.json` are frozen at commit 09e3406.
The runs of the full pass (routing, the sign-off command in both modes, the project's own checks) called for no RTL change: every miss they found lies in the clock tree, routing or repair, so the frozen RTL is the one that was built.
Outline of the floorplan: die 4185.76 x 1407.20 um, core 4165.30 x 1384.48 um (3.009:1), eight macros in two rows with their top edges at 6.9 um multiples plus 0.8 um.

## Targets and results

Figures come from the release 1.0 run unless a row says otherwise: `make signoff THREADS=8` in a fresh clone of c58112e whose build folder started empty, with no file changed during the run (runs/r11_release.rst, doc/release.rst).
Its verdict is SIGNOFF FAIL with 24 checks passed and routing, DRC, slack, clocks and electrical failed, so the block is not signed off and `signoff run --release` was not run.
The project's own checks on its final database: scan-sim and reset-sim pass, capture-budget and clock-report fail, and check-floorplan failed its scan-chain item, which passes on the same database since 4e9326c. `make scan-idle` came after the release; on the release database all eight scan inputs pass.
The closure clean run before it (a22c546 brought forward to 9d66953, runs/r09_closure.rst) passed routing and DRC, and its figures are given where they differ.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells, under the locked ceiling of 72,000 | 32,198 cells by sign-off `size`, 34,092 after synthesis, at a FIFO depth of 32 | c58112e, release run | met |
| Drain rate, two lanes backlogged | at least 99.5 beats per 100 cycles | 100 | c58112e, sign-off `bench` | met |
| Stamp latency | at most 5 lane plus 5 core cycles | 60.2% of the budget | c58112e, sign-off `bench` | met |
| Coverage (in CI) | 90% of lines and branches | 99.2% of lines (646 of 651), 99.3% of branches (270 of 272), no exclusion | c58112e, sign-off `coverage`; CI passed on c58112e | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93%), 19 of 20 (95%) in control; the survivors ctap.sv:130, ctap_bc_rx.sv:251 and ctap_bc_rx.sv:261 have no effect in functional mode (`signoff/pending`) | c58112e, sign-off `mutants` | met |
| Outline | 3:1 at 46% starting utilization, die at most 5,900,000 um2 | core 4165.30 x 1384.48 um, die 5,890,200 um2; the outline, macro, pin, layer and keep-out items of `make check-floorplan` pass | c58112e, `make check-floorplan` | met |
| Routing | no overflow, no violation, met1 to met4 | 2 met1 rules at (2187.3, 572.1) and (2090.7, 602.3) um on net6993 and net7604, which the detailed route did not report; one gcell over by one track after the last incremental global route; the closure clean run had none. Both are bends of the ECO's new route without wire extension at the corner; since 12ee96c the finish stage fills such corners; a copy of the release ECO database through it has no met1 width error in KLayout, and sign-off `routing` passes on the 95fd33a build (DRC not run there) | c58112e, sign-off `routing`; 95fd33a partial sign-off, runs/r12 | open |
| Antennas | no violation | none (diodes at global route, three rounds after the detailed route and two in the ECO stage) | c58112e, sign-off `antenna` | met |
| DRC | clean | 4 markers of m1.1 (met1 width) at the same two places as the routing rules; the closure clean run had none; corners filled since 12ee96c (see Routing) | c58112e, sign-off `drc` | open |
| LVS | clean | passed, every pin and port on its net (SRAMs as black boxes) | c58112e, sign-off `lvs` | met |
| Static IR drop | 3% per rail | 0.05% (0.85 mV) at the workload's power, supplies fed over the met5 pins | c58112e, sign-off `ir` | met (ideal feed, see below) |
| Routed setup, both modes, ss | met | -1.60 ns at ss in func on 3 endpoints: `lanes[0].lane_unit.bank0.macro/dout1[13]` to its read register through a `clkbuf_1` that the ECO round's repair inserted (-1.60 ns), and `scan_in[2]` and `scan_in[3]` into lane FIFO entries against the 12 ns crossing bound (-1.41 and -0.59 ns, was -1.07 ns); shift mode met. Since 37bcae3 the scan inputs carry the asynchronous inputs' 12 ns bound in functional mode (8.56 ns of slack on the release database), proved idle by `make scan-idle`; since 2eab734 a second ECO round repairs on the extraction of the ECO's new route (trial on the release database: clock groups -1.591 -> -0.029 ns with flow constraints) | c58112e, sign-off `slack`; runs/r12 | open |
| Routed hold, both modes, ss, tt and ff | met | -0.127 ns at ss, -0.045 ns at tt and -0.036 ns at ff in shift, 1 endpoint (`scan_in[1]` to a lane 1 FIFO entry's scan input); functional mode met | c58112e, sign-off `slack` | open |
| Slew and capacitance | Liberty and SDC | 128 slew pins at ss and 24 at tt and ff, 2 capacitance pins at ss and 1 at tt and ff, nearly all on the net of that `clkbuf_1` with its 22 diodes (6.05 ns at ss); the closure clean run had 842 and 27 at ss | c58112e, sign-off `electrical` | open |
| Port buffers | a buffer on every digital port | every port buffered | c58112e, sign-off `electrical` | met |
| Core clock insertion and skew, func | 3.5 ns and 0.7 ns | 4.50 ns insertion, 1.23 ns skew at ss; 1.53 ns and 0.40 ns at ff | c58112e, `make clock-report` on the final database | open |
| Core clock insertion and skew, shift | 3.5 ns and 0.7 ns over every flop | 6.00 ns insertion, 2.73 ns skew at ss; 1.98 ns and 0.84 ns at ff | c58112e, `make clock-report` | open |
| Clock-pin slew at tt | 150 ps | 227 ps worst, 5 of 10,712 clock pins over; with the ECO's leaf splits beside the drivers 421 ps (95fd33a), with them at the far pins 169 ps in the trial (flow's own measurement), which the committed ECO does | c58112e, sign-off `clocks`; 95fd33a partial sign-off | open |
| Shift-mode port skew | 1.2 ns | 1.50 ns at ss (`lanes[3].lane_unit.fifo.storage[1].entry[7]`, 2 of 410 port registers over) | c58112e, sign-off `clocks` | open |
| Lane clock insertion | 3.0 ns | 2.68 to 3.05 ns at ss (lane 1 over by 0.05 ns), 0.84 to 0.98 ns at ff | c58112e, `make clock-report` | open |
| Port-path registers about their mean | within 0.2 ns | -0.20 / +0.23 ns at ss (97 of 395 registers over, `regs.reg_rdata` among them), -0.07 / +0.07 ns at ff | c58112e, `make clock-report` | open |
| Capture budget per lane, ss and ff | flops within 0.25 ns, data within 0.5 ns of clock | capture flops within 0.004 ns; lane 0 misses with 2 bits at -0.522 ns at ss, every other bit within 0.39 ns at ss and 0.25 ns at ff. Since 5c35d6f the ECO trims a lane whose data lead by over 0.4 ns; every lane passes on the trial's ECO database (worst -0.367 ns at ss, -0.139 ns at ff) and on the 95fd33a final database (-0.384 and -0.145 ns) | c58112e, `make capture-budget` with extracted parasitics; 95fd33a, runs/r12 | open |
| Scan shift through eight chains, DR-6 | every pattern through | all eight chains flushed intact on the final database, DR-6 case included; `make check-floorplan` failed its scan-chain item on the release database because it stopped at the `scan_out` port buffers; traced through them since 4e9326c, the item passes on that database | c58112e, `make scan-sim`; 4e9326c, `make check-floorplan` on the release database | met |
| Four-state reset simulation | no control output unknown | no control output unknown after reset | c58112e, `make reset-sim` | met |
| Hand-off views | GDS, LEF, Liberty a corner, netlist, SPEF, SDC of both modes | built by `make views`; the plain SDCs read in a fresh STA session and give the block's port slacks at every corner and mode (380 ports, largest difference 0.0001 ns); the abstract's obstructions stop 10.34 um short of the east edge, widened at acd06e0 | c58112e, `make signoff` step `views` | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; failed routing, DRC, slack, clocks and electrical | c58112e, `make signoff` | open |

The release run's power is 139.0 mW at the workload and its cell area 548,509 um2 (runs/signoff.csv).
The planned size stays about 36,000 cells. The locked limits' cell figure of 72,000 is a ceiling on synthesis, set at twice the planned size because synthesis settings alone move the count by half, so the size check is a bar the design must stay under, not a target.
The locked limits also cap the die area at 5,900,000 um2, the outline that 46% starting utilization at 3:1 gives the frozen RTL; the frozen outline is 5,890,200 um2.
Figures that involve the SRAM macros rest on their typical-only timing view and are estimates.
The memory input pins are held to the SDC's slew limit of 1.5 ns instead of their view's 0.04 ns (`[[timing.macro_pin]]`, with the reason).

What is open, with its cause (details in `signoff/pending`, runs/r10_repair_before_route.rst and runs/r11_release.rst):

- Repair on the routed database. The ECO round's detailed route stops on DRT-1010 on a database read back from disk, so the stage routes the whole block again on its guides. In the release run that route left a `clkbuf_1` of the round's own repair on a long SRAM read net with 22 diodes (setup -1.60 ns and most of the slew misses) and a hold miss on `scan_in[1]` in shift mode. The stage now repairs a second time on the extraction of the new route, in a second session, because the same round in the first session aborted the program on DRT-0073 (runs/r12_eco_rounds.rst). On the release database that round took the clock groups from -1.591 to -0.029 ns with 88 slew pins left at ss, up to 1.64 ns, on nets that the antenna rounds after it hung diodes on. A margin of 25% in that round, meant to absorb those diodes, made it worse in the run at 95fd33a (485 nets repaired, 79 antenna nets after the whole route and 5 left, clock groups -1.580 ns, 179 slew and 16 capacitance pins), so the margin is back to 10% (e9a237b) and the committed stage has not been run in full.
- The core clock tree misses its insertion and skew limits. Each tap's tree has four levels of 0.35 to 0.45 ns at ss, and in shift mode the lane trees below the root muxes take about 2.2 ns, so the far lanes land well after the core mean. This is the third rework of the tree (runs/r03, r06, r09).
- Five clock pins exceed 150 ps at tt on the routed database (227 ps worst). They hang on two slow-pin leaves that span 588 and 454 um once routed. The ECO gives the far pins of such a leaf a buffer at their centre (169 ps worst in the trial, the flow's own measurement); a buffer beside the leaf's driver read 421 ps in the 95fd33a build.
- Shift-mode port skew (sign-off `clocks`) fails on 2 of 410 port registers, the worst the head of chain 3 (`lanes[3].lane_unit.fifo.storage[1].entry[7]`). Chain heads of lanes 0 to 3 are lane FIFO entries, clocked through the lane trees in shift mode, and that one lands 1.50 ns after the core mean (limit 1.2 ns).
- Lane 1's clock insertion reaches 3.05 ns at ss, and 97 port-path registers sit more than 0.2 ns from their mean at ss (up to +0.23 ns).
- Lane 0's capture budget misses by 0.022 ns on two bits at ss in the release run. The ECO's capture trim passes every lane in the trial, but not yet in a full run.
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
`ECO_REPAIR=0` turns off the ECO stage's repair round, and `ECO_ANTENNA_ROUNDS` sets its rounds of diodes after repair (three by default).
Build products go to `build/`, which is not committed.
Every stage reruns when the content of its inputs changes.

## Documents

The specification is in `doc/`: `plan.rst` (units, pipeline, budgets, clocks, clock structure, resets, modes), `interface.rst` (ports, registers, formats and the outcome of concurrent requests), `integration.rst`, `design_review.rst` and `release.rst` (release 1.0, its verdict and open items).
`runs/` holds the table of runs and a record of each run that decided something, with the layout picture.
