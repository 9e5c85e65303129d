# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.
The block is not signed off: the state of every target is in the table below and in `signoff/pending`.

![ctap after detailed routing, commit 391075d, before the ECO stage: the eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

## Targets and results

Figures name the commit of the design and the run that gave them.
"Open" means not yet measured on a routed database or not met.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells | 34,094 cells at a FIFO depth of 32 | 4012f39, `make synth` | met |
| Drain rate, two lanes backlogged | at least 99.5 beats per 100 cycles | 100 (workload and DR-1 runs) | 09e3406, `signoff run --only bench` | met |
| Stamp latency | at most 5 lane plus 5 core cycles | 60.2% of the budget, worst over the nine runs | 09e3406, `signoff run --only bench` | met |
| Coverage | 90% of lines and branches | 96.6% of lines, 97.4% of branches | 4e1461a, `signoff run --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 in control | 09e3406, `signoff run --only mutants` | met |
| core_clk setup at placement, ss, OCV | within 5% of the period | +0.34 ns, ideal clocks | 4012f39, `make place` | met |
| lane clock setup at placement, ss, OCV | within 5% of the period | +0.73 ns, ideal clocks | 4012f39, `make place` | met |
| shift mode setup and hold at placement, ss | met | setup +14.96 ns, hold +0.14 ns, ideal clocks, `ctap_shift.sdc` | 4012f39, placed database timed alone | met |
| Outline | 3:1 at 46% starting utilization | core 4165.30 x 1384.48 um (3.009:1), 46.1% | 4012f39, `make check-floorplan` | met |
| Clock insertion and skew, func | core 3.5 ns and 0.7 ns, lanes 3.0 ns | core 4.36 ns insertion, 0.75 ns skew at ss; lanes 2.38 to 3.27 ns (lane 3 over) | 391075d, `make clock-report` after the tree, estimated parasitics | open |
| Clock insertion and skew, shift | core 3.5 ns and 0.7 ns over every flop | 6.79 ns insertion, 3.85 ns skew at ss | 391075d, `make clock-report` after the tree | open |
| Capture budget per lane, ss and ff | flops within 0.25 ns, data within 0.5 ns of clock | spread 0.001 ns, worst data offset 0.070 ns, all four lanes at both corners | 391075d, `make capture-budget` after the tree, estimated parasitics | met before routing |
| Routing | no overflow, no violation, met1 to met4 | global route 0 overflow, detailed route 0 violations, 85 antenna nets before the ECO stage | 391075d, `make route` | open (antennas) |
| Routed timing, ss and ff, both modes | setup and hold met | setup -3.14 ns (23 scan-input endpoints), hold -0.060 ns at tt (9 endpoints), before the ECO stage | 391075d, sign-off timing groups on the routed database | open |
| Slew, capacitance, clock-pin slew | Liberty, SDC, 150 ps at tt | 2,226 slew and 163 capacitance misses at ss, clock-pin slew 781 ps at tt | 391075d, sign-off `electrical` and `clocks` | open |
| DRC, LVS, IR drop, full sign-off | SIGNOFF PASS | not run | | open |

The locked limits give a planned size of 72,000 cells, while the requirements plan about 36,000; the item stands in `signoff/pending` (`ctap_planned_cells`) and the size check is judged against the locked figure.
Figures that involve the SRAM macros rest on their typical-only timing view and are estimates.
Not yet done: a clock tree within its insertion and skew limits, the ECO stage's results, a full `make signoff` verdict (DRC, LVS, IR drop, equivalence, gate-level simulation), and the RTL freeze.

## Building

The tools are those installed on the machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout and the project's sign-off command `signoff`, which judges every check and is a tool this project needs.
The sky130A kit is read from `$PDK_ROOT`, and nothing of it is copied into the repository.

| Command | What it does |
|---|---|
| `make place` | synthesis, scan flops, floorplan, power grid, global placement with chain stitching, detailed placement |
| `make ci` | the test command of CI: function sign-off (lock, design, bench, mutants, coverage) beside the flow through global placement, the floorplan and scan check and the early sign-off |
| `make scan-sim`, `make reset-sim` | scan shift through all eight chains, four-state reset simulation |
| `make capture-budget`, `make clock-report`, `make check-floorplan` | the project's own checks of what the sign-off command does not measure |
| `python3 model/ctap_model.py --self-test` | reference model checks; `--figures` prints the ideal-drain counter and the storage budget |

Build products go to `build/`, which is not committed.
Every stage reruns when the content of its inputs changes.

## Documents

The specification is in `doc/`: `plan.rst` (units, pipeline, budgets, clocks, resets, modes), `interface.rst` (ports, registers, formats and the outcome of concurrent requests), `integration.rst` and `design_review.rst`.
`runs/` holds the table of runs and a record of each run that decided something.
