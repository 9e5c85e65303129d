# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.

Release 1.1, built from commit 667bef1 (doc/release.rst), is the current release. Its run, `make signoff THREADS=8` in a fresh clone with an empty build folder, ends with SIGNOFF PASS, 29 checks passed, and the project's own checks pass except the clock report, so the design is not signed off at the clock targets.
Main's flow builds the second clock structure: an inverter trunk and H to four equal taps with ribs, gates and sized branch drivers above sized leaves, balanced on extracted parasitics in the first ECO session, with the lane muxes upsized and slow leaves split beside themselves in the second.
Its full run, r19 (runs/r18_second_structure_full_run.rst), is `make signoff THREADS=8` in a fresh clone of 2babde4 with an empty build folder, updated to ec444d0 (which changes only the second ECO session) before that session ran.
It reached its final database and GDS. Its sign-off command, still running when this was written, had passed slack (setup and hold at every corner, both modes), lvs, routing, gatesim and most other checks, and failed `clocks` on clock-pin slew (163.4 ps at tt on 5 pins, limit 150 ps); so release 1.2 is not built and release 1.1 stays current.
On that final database the core clock meets the skew limit in both modes and misses the insertion limit by 0.036 ns, and the lanes meet theirs.

![ctap after routing, the ECO stage and the finish stage: eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

## Targets and results

Figures come from the release 1.1 run (667bef1) unless the run column names r19, the second structure's full run, measured with `make clock-report` on its final database, extracted as the ECO stage extracts.
Figures that involve the SRAMs rest on the macro's typical-only timing view and are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells (locked ceiling 72,000) | 32,198 cells, FIFO depth 32 | 667bef1, sign-off `size` | met |
| Drain rate, two lanes backlogged | 99.5 beats per 100 cycles | 100 | 667bef1, `bench` | met |
| Stamp latency | 5 lane plus 5 core cycles | 72.18% of the budget at most | 667bef1, `bench` | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | 667bef1, `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 667bef1, `mutants` | met |
| Outline | 3:1 at 46% utilization, die at most 5,900,000 um2 | 4165.30 x 1384.48 um core, 5,890,201 um2 die | 667bef1, `goals` | met |
| Routing, DRC, LVS, antennas | clean, met1 to met4 | clean | 667bef1, sign-off | met |
| Static IR drop | 3% per rail | 0.047% on VPWR, 0.041% on VGND, ideal feed at the met5 pins | 667bef1, `ir` | met |
| Routed setup and hold, both modes | met at ss, tt and ff | setup +0.227 ns, hold +0.065 ns | 667bef1, `slack` | met |
| Slew, capacitance, port buffers | Liberty and SDC | pass | 667bef1, `electrical` | met |
| Core clock, func | 3.5 ns insertion, 0.7 ns skew | 4.50 / 1.285 ns at ss; second structure 3.536 / 0.676 ns at ss, 0.189 ns skew at ff | 667bef1; r19 | open: 12 registers up to 0.036 ns over 3.5 ns |
| Core clock, shift, over every flop | 3.5 ns insertion, 0.7 ns skew | 6.10 / 2.88 ns at ss; second structure 3.536 / 0.676 ns at ss, 0.220 ns skew at ff | 667bef1; r19 | open: skew met in r19, insertion 0.036 ns over |
| Lane clock insertion | 3.0 ns | 3.17 ns (lane 1); second structure 2.362 ns at most | 667bef1; r19 | met in r19 |
| Port-path registers about their mean | within 0.2 ns | 102 of 395 over; second structure 3 over (at most 0.302 ns) | 667bef1; r19 | open |
| Clock-pin slew at tt | 150 ps | 135 ps; second structure 163.4 ps, 5 pins over (the flow's extraction reads 164.1 ps) | 667bef1, `clocks`; r19, `clocks` | met in 667bef1, open in r19 |
| Shift-mode port skew | 1.2 ns | 1.003 ns | 667bef1, `clocks` | met |
| Capture budget, ss and ff | flops within 0.25 ns, data within 0.5 ns | worst bit -0.372 ns | 667bef1, `make capture-budget` | met |
| Scan shift, reset simulation | every pattern through, no unknown | pass | 667bef1, `make scan-sim`, `make reset-sim` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked | 667bef1, `make views` | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 667bef1, `make signoff` | met for the command, not at the clock targets |

## Open items

The clock limits are the open item (`ctap_clock_tree` in `signoff/pending`).
In r19, 12 registers land up to 0.036 ns over 3.5 ns in both modes, all behind `event_log.storage[5]`'s clock gate, which its two leaf splits slow by 0.039 ns; three port-path registers (`time_spine.input_register` bits 52, 56, 57) sit up to 0.302 ns from their mean.
r19's sign-off fails `clocks` on 5 clock pins at 163.4 ps of slew at tt, behind the leaf splits beside `event_log.storage[4]`'s leaf, which drive their far groups over about 200 um; its drc, power and ir items and the own checks had not ended when the session had to land.
Each ECO round still routes the whole block again (`ctap_eco_repair`), and the static drop is computed with ideal supplies at the met5 pins, since no bump or pad plan is given for the block.

## Building

The tools are those installed on the machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout and the project's sign-off command `signoff`, which judges every check and is a tool this project needs.
The sky130A kit is read from `$PDK_ROOT`, and nothing of it is copied into the repository.

| Command | What it does |
|---|---|
| `make signoff` | everything from a clean checkout: the flow to the final database and GDS, the hand-off views, `signoff run --record` and the project's own checks |
| `make final gds`, `make views` | the flow alone; GDS, LEF, netlists, SPEF, Liberty and plain SDCs at ss, tt and ff |
| `make ci` | the test command of CI: function sign-off beside the flow through global placement and the early sign-off |
| `make clock-report`, `make capture-budget`, `make check-floorplan`, `make scan-sim`, `make scan-idle`, `make reset-sim` | the project's own checks of what the sign-off command does not measure |

`THREADS` sets the thread count (4 by default; the figures above come from 8). Build products go to `build/`, which is not committed, and every stage reruns when the content of its inputs changes.

## Documents

`doc/` holds the specification: `plan.rst` (units, pipeline, budgets, clocks and clock structure, resets, modes), `interface.rst`, `integration.rst`, `design_review.rst` and `release.rst` (releases, their runs and open items).
`runs/` holds the table of runs and a record of each run that decided something; `signoff/pending` lists what stays open, with its cause.
