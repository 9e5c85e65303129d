# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.
Release 1.1 is built from commit 667bef1 (doc/release.rst), by `make signoff THREADS=8` in a fresh clone with an empty build folder, which ends with SIGNOFF PASS, 29 checks passed (runs/r15_clean_run_tree_trials.rst); release 1.0 was built from c58112e. The project's own checks of the release 1.1 run pass except clock-report: the core clock tree misses the specification's insertion and skew limits, so the design is not signed off at those targets. A second clock structure (the flow's tree stage from 57b74a4, runs/r16_second_clock_structure.rst) reads at best 3.25 ns and 0.62 ns in func and 3.48 ns and 0.84 ns in shift at ss on global route, against 4.24 ns and 1.17 ns for the first, but misses the gate for a detailed route and has no full run, so it is not in release 1.1. The state of every target is in the table below and every open item in `signoff/pending`.
The run at 667bef1 built every stage from synthesis on. Its synthesis netlist, global and detailed route match those of the runs at 700172a and e43e22a, and its layout figures match those of the run at e43e22a (runs/r14_long_read_nets_slots.rst), which had reused the stages up to the first ECO session of the run at 700172a; the function figures come from the bench of 19a2b53, which that run did not yet have. Later commits change documents and add two scripts that the flow does not run (the stage study `scripts/clock_stages.py` and `scripts/clock_cells_picture.tcl`). The branch `tree4` holds the clock tree trials of runs/r15_clean_run_tree_trials.rst and the branch `tree5` the second structure of runs/r16_second_clock_structure.rst, which main does not build.

![ctap after detailed routing, the ECO stage and the finish stage (run at 667bef1 from an empty build folder): the eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

![clock nets and clock-tree cells of every clock over the macros, same run: the core trunk along the middle channel, the region trees, and each lane's tree from its root mux near the south pins](runs/clock_tree.png)

## RTL freeze and outline

RTL freeze: the RTL is frozen at commit 09e3406. The bench and `design.json` were frozen there too, until 19a2b53 added one bench run (`scan_capture`, capture in test mode) that catches the three mutants which had survived every earlier run; the RTL did not change.
The runs of the full pass (routing, the sign-off command in both modes, the project's own checks) called for no RTL change: every miss they found lies in the clock tree, routing or repair, so the frozen RTL is the one that was built.
Outline of the floorplan: die 4185.76 x 1407.20 um, core 4165.30 x 1384.48 um (3.009:1), eight macros in two rows with their top edges at 6.9 um multiples plus 0.8 um.

## Targets and results

Every row comes from the release 1.1 run, at 667bef1 from an empty build folder (runs/r15_clean_run_tree_trials.rst), whose verdict is SIGNOFF PASS, 29 checks passed, unless it names another run. `runs/signoff.csv` is that run's record, written by `signoff run --record`. `signoff run --release` was not run, since items of the project's own checks stay open.
The project's own checks of the run at 667bef1: views, scan-sim, scan-idle, reset-sim, capture-budget and check-floorplan pass; clock-report fails (core_clk 4.50 ns insertion and 1.285 ns skew at ss in func, 6.10 ns and 2.88 ns in shift, lane 1 at 3.17 ns, 102 port-path registers more than 0.2 ns from their mean; clock-pin slew 135 ps at tt passes).
The release 1.0 run (`make signoff THREADS=8` in a fresh clone of c58112e from an empty build folder, runs/r11_release.rst, doc/release.rst) failed routing, DRC, slack, clocks and electrical; its figures are given where a row names it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells, under the locked ceiling of 72,000 | 32,198 cells by sign-off `size`, 34,092 after synthesis, at a FIFO depth of 32 | 667bef1, sign-off `size` | met |
| Drain rate, two lanes backlogged | at least 99.5 beats per 100 cycles | 100 | 667bef1, sign-off `bench` | met |
| Stamp latency | at most 5 lane plus 5 core cycles | 60.2% of the budget on the workload run, 72.18% at most over the runs | 667bef1, sign-off `bench`, `goals` | met |
| Coverage (in CI) | 90% of lines and branches | 99.7% of lines (649 of 651), 99.6% of branches (271 of 272), no exclusion | 667bef1, sign-off `coverage`; `.ci/run` passed on a clean clone at bd559a0 (documents since) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control; ctap.sv:130, ctap_bc_rx.sv:251 and ctap_bc_rx.sv:261 are caught by the bench run `scan_capture` of 19a2b53, and ctap_regs.sv:88 is replaced as proved equivalent (be0b1d2: 28 of 30, 19 of 20) | 667bef1, sign-off `mutants` | met |
| Outline | 3:1 at 46% starting utilization, die at most 5,900,000 um2 | core 4165.30 x 1384.48 um, die 5,890,201 um2; the outline, macro, pin, layer and keep-out items of `make check-floorplan` pass | 667bef1, sign-off `goals`, `make check-floorplan` | met |
| Routing | no overflow, no violation, met1 to met4 | passes: no open, no short, nothing above met4; the finish stage fills same-net slots under the spacing rule (4 in this run) and covers runs beside jogs up to 50 nm (700172a: 3 met1 spacing markers at a clock net's 20 nm slot) | 667bef1, sign-off `routing` | met |
| Antennas | no violation | passes; the second ECO round puts a `buf_8` four fifths of the way along every net over 1 mm with one or two loads (143 in this run), and its five diode rounds found 48, 4, 3, 1 and 1 nets (be0b1d2 and 700172a: `net9953`, a 1.37 mm SRAM read net to one flop) | 667bef1, sign-off `antenna` | met |
| DRC | clean | passes, 3 of 3 items, with the finish stage's slot fills and jog covers (700172a: 1 m1.1 and 2 m1.2 markers at a clock net's 20 nm slot and at a 50 nm jog of `net6918`; be0b1d2: 4 markers at a 5 nm jog) | 667bef1, sign-off `drc` | met |
| LVS | clean | passes, 332,637 instances, 39,430 nets and 382 ports compared, every pin and port on its net (SRAMs as black boxes) | 667bef1, sign-off `lvs` | met |
| Static IR drop | 3% per rail | 0.047% (0.85 mV) on VPWR, 0.041% on VGND at the workload's power, supplies fed over the met5 pins | 667bef1, sign-off `ir` | met (ideal feed, see below) |
| Routed setup, both modes, ss | met | +0.227 ns at ss in func (`lane1_data[6]` to its capture flop; be0b1d2 +0.240 ns, release -1.60 ns), +15.04 ns in shift | 667bef1, sign-off `slack` | met |
| Routed hold, both modes, ss, tt and ff | met | +0.065 ns at ff, +0.144 ns at tt and +0.321 ns at ss in func; +0.294 ns at ss, +0.092 ns at tt and +0.065 ns at ff in shift (release: `scan_in[1]` at -0.127 ns) | 667bef1, sign-off `slack` | met |
| Slew and capacitance | Liberty and SDC | passes at ss, tt and ff, every slow-net buffer of the second ECO round in place (700172a: 2 slew and 1 capacitance pins on the `nor4_4` `lanes[0].lane_unit.fifo._1856_`, whose buffer took no load; be0b1d2: 111 and 3) | 667bef1, sign-off `electrical` | met |
| Port buffers | a buffer on every digital port | every port buffered | 667bef1, sign-off `electrical` | met |
| Core clock insertion and skew, func | 3.5 ns and 0.7 ns | 4.50 ns insertion, 1.285 ns skew at ss; 1.53 ns and 0.41 ns at ff (be0b1d2: 4.53 and 1.24 ns at ss); four attempts on the first structure (runs/r03, r06, r09, r15); second structure, not routed: 3.25 ns and 0.62 ns at ss, 0.18 ns skew at ff on global route (trial N21, runs/r16) | 667bef1, `make clock-report` | open |
| Core clock insertion and skew, shift | 3.5 ns and 0.7 ns over every flop | 6.10 ns insertion, 2.88 ns skew at ss; 2.00 ns and 0.88 ns at ff (be0b1d2: 6.15 and 2.86 ns at ss); second structure, not routed: 3.48 ns and 0.84 ns at ss, 0.25 ns skew at ff on global route (N18) | 667bef1, `make clock-report` | open |
| Clock-pin slew at tt | 150 ps | 135 ps worst, 0 of 10,712 clock pins over (be0b1d2 138 ps, release 227 ps) | 667bef1, sign-off `clocks`, `make clock-report` | met |
| Shift-mode port skew | 1.2 ns | 1.003 ns at ss (`lanes[3].lane_unit.fifo.storage[1].entry[7]`, the head of chain 3; be0b1d2 1.023 ns, release 1.50 ns) | 667bef1, sign-off `clocks` | met |
| Lane clock insertion | 3.0 ns | 2.72 to 3.17 ns at ss (lane 1 over at 3.17 ns, lanes 2 and 3 at 2.99 and 3.00 ns), 0.86 to 1.00 ns at ff (be0b1d2: lanes 1 to 3 over, up to 3.20 ns); second structure, not routed: at most 2.46 ns at ss on global route (N18) | 667bef1, `make clock-report` | open |
| Port-path registers about their mean | within 0.2 ns | -0.21 / +0.24 ns at ss, 102 of 395 registers over, in func and in shift (be0b1d2: 98 of 395); sign-off's port skew 0.212 ns at ss against its 0.5 ns; second structure, not routed: 7 of 395 over on global route (N18; 54 in N20) | 667bef1, `make clock-report`, sign-off `clocks` | open |
| Capture budget per lane, ss and ff | flops within 0.25 ns, data within 0.5 ns of clock | every lane passes: capture flops within 0.004 ns, worst bit -0.372 ns at ss (lane 2) and -0.141 ns at ff (lane 2) | 667bef1, `make capture-budget` with extracted parasitics | met |
| Scan shift through eight chains, DR-6 | every pattern through | all eight chains flushed intact on the final database, DR-6 case included; `make scan-idle` passes on all eight scan inputs; the scan-chain item of `make check-floorplan` passes | 667bef1, `make scan-sim`, `make scan-idle`, `make check-floorplan` | met |
| Four-state reset simulation | no control output unknown | no control output unknown after reset | 667bef1, `make reset-sim` | met |
| Hand-off views | GDS, LEF, Liberty a corner, netlist, SPEF, SDC of both modes | built by `make views`, one session a corner; the plain SDCs read in a fresh STA session and give the block's port slacks at every corner and mode (380 ports, largest difference 0.0001 ns) | 667bef1, `make signoff` step `views` | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, from an empty build folder (e43e22a: the same from a reused build; be0b1d2: SIGNOFF FAIL, 26 passed) | 667bef1, `make signoff` | met for the sign-off command; the own clock limits stay open |

The run's power is 139.4 mW at the workload and its cell area 553,466 um2, with setup +0.227 ns and hold +0.065 ns as the record's worst slacks (runs/signoff.csv of the run at 667bef1; be0b1d2 139.3 mW and 550,963 um2; release 139.0 mW and 548,509 um2).
The planned size stays about 36,000 cells. The locked limits' cell figure of 72,000 is a ceiling on synthesis, set at twice the planned size because synthesis settings alone move the count by half, so the size check is a bar the design must stay under, not a target.
The locked limits also cap the die area at 5,900,000 um2, the outline that 46% starting utilization at 3:1 gives the frozen RTL; the frozen outline is 5,890,200 um2.
Figures that involve the SRAM macros rest on their typical-only timing view and are estimates.
The memory input pins are held to the SDC's slew limit of 1.5 ns instead of their view's 0.04 ns (`[[timing.macro_pin]]`, with the reason).

What is open, with its cause (details in `signoff/pending`, runs/r13_shift_ends_long_nets.rst, runs/r14_long_read_nets_slots.rst, runs/r15_clean_run_tree_trials.rst and runs/r16_second_clock_structure.rst):

- Repair on the routed database. Each ECO round still routes the whole block again on its guides. A detailed route of a database read back from disk stops on DRT-1010 at runs of three points on one layer that end in an extended point, which the router itself writes for pin access jogs, and an incremental route with those 754 nets unrouted began with 411,725 violations and was stopped (runs/r14_long_read_nets_slots.rst). Every such route can bring new router shapes. The finish stage fills same-net slots and covers jogs up to 50 nm, which cleared the three kinds seen so far. One-load nets between 0.85 and 1 mm, under the long-net limit, still need several diode rounds: in the runs at e43e22a and 667bef1 the last two were `net9955` (970 um to one flop, 33 diodes) and `net5813` (845 um to an `o21ai_0`).
- The core clock tree misses its insertion and skew limits (4.50 ns and 1.285 ns at ss in func, 6.10 ns and 2.88 ns in shift, run at 667bef1), so the design is not signed off. In the first structure the spine takes about 0.5 ns for each 900 um stage at ss, so the far regions start their trees near 2 ns; each region's tree then has up to four levels of 0.35 to 0.65 ns, every other region is padded to the latest one's mean, and in shift mode the lane trees below the root muxes take about 2.2 ns, so the far lanes land well after the core mean. Four attempts on the first structure have missed the limits: the reworks of runs/r03, r06 and r09, and the trials of runs/r15_clean_run_tree_trials.rst (branch `tree4`), whose best, with the tap buffers bypassed, took about 0.2 ns off the core maximum on global route (4.03 against 4.24 ns). The ECO gives the late chain ends a shallower clock, which brings sign-off's shift port skew to 1.003 ns, but leaves the tree as built.
- The second clock structure (the flow's tree stage from 57b74a4, runs/r16_second_clock_structure.rst) replaces the spine and the tree builder with a `clkinv_16` trunk and an H to four equal taps, rib buffers, clock gates and sized branch drivers one level above sized leaves, lane ribs beside the root muxes and shift feeds of their own. On global route it reads 3.25 ns and 0.62 ns in func (trial N21) and 3.48 ns and 0.84 ns in shift (N18) at ss, lanes at most 2.46 ns, with no overflow; the gate for a detailed route is 3.2 ns and 0.55 ns in func and 3.1 ns and 0.45 ns in shift. What limits it: a clock gate and its leaves take about 1.0 ns below the rib, so every plain branch waits behind a delay buffer, and the latest register sat behind a `clkdlybuf4s50_2` branch of 1.08 ns until N21 left that cell out; the pin to the taps takes 1.49 ns; in shift mode lane 3's mux lies 4.4 mm of feed from the pin and its tree below the mux takes 2.1 ns with the mux, so its registers land up to 0.7 ns after the mean. It has not been routed, so the routed figures and the sign-off checks are not known for it.
- Lane 1 reaches 3.17 ns of clock insertion at ss (limit 3.0), and 102 port-path registers sit more than 0.2 ns from their mean at ss (run at 667bef1).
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

The specification is in `doc/`: `plan.rst` (units, pipeline, budgets, clocks, clock structure, resets, modes), `interface.rst` (ports, registers, formats and the outcome of concurrent requests), `integration.rst`, `design_review.rst` and `release.rst` (releases 1.1 and 1.0, their verdicts and open items).
`runs/` holds the table of runs and a record of each run that decided something, with the layout picture.
