# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.

The layout on main, r24 (runs/r24_port_group_every_register.rst), is one `make signoff THREADS=14` from an empty build folder in a fresh clone of commit ebf0775, which was moved to 046791f during its second ECO session; the commits between change only the third ECO session's script (`flow/ctap/eco_timing.tcl`) and a document, so a run at 046791f runs the same stages on the same inputs. No run from an empty build folder at 046791f itself has been made.
Its sign-off ends with SIGNOFF PASS, 29 checks passed.
Of the project's own checks, `make clock-report` fails on core clock insertion, 3.543 ns in both modes at ss against 3.5 ns, and the others pass, so the layout is not signed off and is not a release.
Release 1.2 (doc/release.rst, commit 671d213) is the last release. Its RTL lacks three later mends: a lane that locked one word early after a reset, a frame start inside a frame that the packer could not keep up with at two words of spacing (both 7b069cd), and lane settings sent after a lane reset that first ran with the value from before the reset (fc70a0a).
Every stage of the flow, the three ECO sessions included, ran in r24, and no script or patch of an ECO or metal change is specific to an earlier layout: the ECO stages act on what they measure in each run.

![ctap after routing, the ECO stages and the finish stage (r24): eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

## Targets and results

Every figure comes from r24 (ebf0775, moved to 046791f during the second ECO session): the sign-off command's checks, or the project's own checks on the final database with the hand-off views' parasitics.
Figures that involve the SRAMs rest on the macro's typical-only timing view and are estimates.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells (locked ceiling 72,000) | 31,643 cells, FIFO depth 32 | `size` | met |
| Drain rate, two lanes backlogged | one beat per core cycle (100 per 100) | 100 | `bench` | met |
| Stamp latency | 5 lane plus 5 core cycles | 72.18% of the budget at most | `bench` | met |
| FIFO depths 8 and 16 | reset-release and restart runs pass | pass | `make fifo-depths` | met |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | all killed | `mutants` | met |
| Outline | 3:1 at 46% utilization, die at most 5,900,000 um2 | 5,889,554 um2 die | `goals` | met |
| Routing, DRC, LVS, antennas | clean, met1 to met4 | clean | `routing`, `drc`, `lvs`, `antenna` | met |
| Static IR drop | 3% per rail | 0.047% | `ir` | met |
| Setup and hold, both modes | met at ss, tt and ff | +0.106 / +0.055 ns | `slack` | met |
| Slew, capacitance, fanout | Liberty and SDC | pass | `electrical` | met |
| Core clock, func | 3.5 ns insertion, 0.7 ns skew | 3.543 / 0.587 ns at ss, 0.183 ns skew at ff | `make clock-report` | insertion missed, skew met |
| Core clock, shift, every flop | 3.5 ns insertion, 0.7 ns skew | 3.543 / 0.620 ns at ss, 0.217 ns skew at ff | `make clock-report` | insertion missed, skew met |
| Lane clock insertion | 3.0 ns | 2.275 ns at most | `make clock-report` | met |
| Port-path registers | within 0.2 ns of their mean | -0.055 to +0.164 ns at ss | `make clock-report` | met |
| Clock-pin slew at tt | 150 ps | 141 ps | `clocks` | met |
| Shift-mode port skew | 1.2 ns | 0.217 ns at ss | `clocks` | met |
| Capture budget, ss and ff | flops within 0.25 ns, data within 0.5 ns | 0.005 ns, worst bit -0.345 ns (lane 1) | `make capture-budget` | met |
| Power | estimate | 137.9 mW | `power` | reported |

## Open items

The insertion miss is listed in `signoff/pending` (`ctap_clock_tree`) with its cause: the latest registers are `event_log.storage[13]`'s, behind one `sdlclkp_4` that drives eight `clkbuf_16` leaves, and the whole core tree came 0.06 ns later than in r23 (3.468 ns, same tree stage), because every ECO round routes the clock trunk again and its first net's capacitance moved from 0.297 to 0.320 pF.
Keeping the trunk's wires through the ECO routes, or two gates for that entry group, has not been written or run; either needs a full run.
The second ECO session's port-path step refuses every master for a branch whose leaves alone give their pins more than 0.17 ns at ss; the third session's step, whose rule allows the pins' present slew, sized the one such branch in r24.
Each ECO round still routes the whole block again (`ctap_eco_repair` in `signoff/pending`).
The bench run `settings` fails at seeds other than the one sign-off runs (`ctap_bench_seeds`): its model applies a `LANE_CONFIG` write at once, where the lane side may take it up to the interface's bound later.
The static drop is computed with ideal supplies at the met5 pins, since no bump or pad plan is given for the block.
An extra mutant draw (`--seed 2`) leaves one survivor that no test reaches: the lane reset mask on a lane's beat offer, which acts only in capture mode, where the interface defines no behaviour.

## Building

The tools are those installed on the machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout and the project's sign-off command `signoff`, which judges every check and is a tool this project needs.
The sky130A kit is read from `$PDK_ROOT`, and nothing of it is copied into the repository.

| Command | What it does |
|---|---|
| `make signoff` | everything from a clean checkout: the flow to the final database and GDS, the hand-off views, `signoff run --record` and the project's own checks |
| `make final gds`, `make views` | the flow alone; GDS, LEF, netlists, SPEF, Liberty and plain SDCs at ss, tt and ff |
| `make ci` | the test command of CI: function sign-off, the flow through global placement with the early sign-off, and `make fifo-depths`, side by side |
| `make fifo-depths` | the bench's reset-release and restart runs on copies of the RTL with FIFO depths 8 and 16 (the sign-off bench runs depth 32) |
| `make clock-report`, `make capture-budget`, `make check-floorplan`, `make scan-sim`, `make scan-idle`, `make reset-sim` | the project's own checks of what the sign-off command does not measure |

`THREADS` sets the thread count (4 by default; the figures above come from 14). Build products go to `build/`, which is not committed, and every stage reruns when the content of its inputs changes.

## Documents

`doc/` holds the specification: `plan.rst` (units, pipeline, budgets, clocks and clock structure, resets, modes), `interface.rst`, `integration.rst`, `design_review.rst` and `release.rst` (releases, their runs and open items).
`runs/` holds the table of runs and a record of each run that decided something; `signoff/pending` lists what stays open, with its cause.
