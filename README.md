# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.

Release 1.2 (doc/release.rst) is built from commit 671d213 by `make signoff THREADS=8` from an empty build folder (run r20, runs/r20_second_session_fixes.rst).
It ends with SIGNOFF PASS (29 checks), every one of the project's own checks passes, and `signoff run signoff/ctap.toml --release` on the same build ends with SIGNOFF PASS, 30 checks passed (the release bars applied, `record` compared 17 of 17).
It is the first release with the second clock structure: an inverter trunk and H to four equal taps, ribs, clock gates, sized branch drivers and leaves, balanced on extracted parasitics in the ECO stage.

![ctap after routing, the ECO stage and the finish stage: eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

## Targets and results

Every figure comes from r20 at 671d213: the sign-off command's checks, or the project's own checks on the final database with the hand-off views' parasitics.
Figures that involve the SRAMs rest on the macro's typical-only timing view and are estimates.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells (locked ceiling 72,000) | 32,198 cells, FIFO depth 32 | `size` | met |
| Drain rate, two lanes backlogged | one beat per core cycle (100 per 100) | 100 | `bench` | met |
| Stamp latency | 5 lane plus 5 core cycles | 72.18% of the budget at most | `bench` | met |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | all killed | `mutants` | met |
| Outline | 3:1 at 46% utilization, die at most 5,900,000 um2 | 5,890,201 um2 die | `goals` | met |
| Routing, DRC, LVS, antennas | clean, met1 to met4 | clean | `routing`, `drc`, `lvs`, `antenna` | met |
| Static IR drop | 3% per rail | 0.047% VPWR, 0.041% VGND | `ir` | met |
| Setup and hold, both modes | met at ss, tt and ff | +0.145 / +0.049 ns | `slack` | met |
| Slew, capacitance, fanout | Liberty and SDC | pass | `electrical` | met |
| Core clock, func | 3.5 ns insertion, 0.7 ns skew | 3.487 / 0.605 ns at ss, 0.174 ns skew at ff | `make clock-report` | met |
| Core clock, shift, every flop | 3.5 ns insertion, 0.7 ns skew | 3.487 / 0.605 ns at ss, 0.214 ns skew at ff | `make clock-report` | met |
| Lane clock insertion | 3.0 ns | 2.357 ns at most | `make clock-report` | met |
| Port-path registers | within 0.2 ns of their mean | -0.173 to +0.187 ns | `make clock-report` | met |
| Clock-pin slew at tt | 150 ps | 138 ps | `clocks` | met |
| Shift-mode port skew | 1.2 ns | 0.254 ns | `clocks` | met |
| Capture budget, ss and ff | flops within 0.25 ns, data within 0.5 ns | 0.006 ns, worst bit -0.363 ns | `make capture-budget` | met |
| Scan shift, reset simulation | every pattern through, no unknown | pass | `make scan-sim`, `make reset-sim` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked | `make views` | met |

## Open items

The clock targets have thin margins on the final database (13 ps of core insertion, 13 ps of the port-path window, 12 ps of clock-pin slew), and each ECO round still routes the whole block again (`ctap_eco_repair` in `signoff/pending`), so a change anywhere before the ECO stage needs a full run to confirm them.
The static drop is computed with ideal supplies at the met5 pins, since no bump or pad plan is given for the block.
Release 1.1 (667bef1) remains buildable with the first clock structure, which misses the clock targets.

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
