# CTAP, four-lane camera-link tap

CTAP is the camera-link tap of an automotive data-logger interface chip, built as one flat block, `ctap`, on sky130hd.
It captures four source-synchronous camera lanes (20-bit words on forwarded clocks of up to 80 MHz), aligns and checks their words, moves them into the 82.5 MHz core clock, stamps every frame and line start with the 64-bit chip time, buffers each lane in two `sky130_sram_2kbyte_1rw1r_32x512_8` banks and drains them as 128-bit beats to the storage fabric.
Each lane's Manchester back channel is decoded into I2C tunnel events, which are merged into one stamped log read through a request/acknowledge register port.
The block is not signed off: `make signoff` runs from a clean checkout to a verdict, which is SIGNOFF FAIL; the state of every target is in the table below and every open item in `signoff/pending`.

![ctap after detailed routing and the finish stage (second clone at 5d8f9d8): the eight banks in two rows, logic in the bands and channels, met4 and met5 straps](runs/layout.png)

## RTL freeze and outline

RTL freeze: the RTL, the bench and `design.json` are frozen at commit 09e3406.
The runs of the full pass (routing, the sign-off command in both modes, the project's own checks) called for no RTL change: every miss they found lies in the clock tree, routing or repair, so the frozen RTL is the one that was built.
Outline of the floorplan: die 4185.76 x 1407.20 um, core 4165.30 x 1384.48 um (3.009:1), eight macros in two rows with their top edges at 6.9 um multiples plus 0.8 um.

## Targets and results

Figures name the commit of the design and the run that gave them.
"Clean run" is `make signoff THREADS=8` run in a fresh clone whose build folder started empty: it started at ceaf3aa, was brought forward before the ECO stage to 1f9b599 (later commits there changed only the ECO and finish stages, whose stages then ran), and gave SIGNOFF FAIL with 23 checks passed and failures in routing, antenna, drc, slack, clocks and electrical (drc and routing only on minimum-area patches off the 5 nm grid).
Its build was then copied to a second clone at 5d8f9d8 (brought to c5860c7, a fix of the floorplan and scan check, before that check ran), where `make signoff` reran the finish stage (patches on the grid) and everything after it; the figures below come from that run unless a row says otherwise, and the stages before the finish stage are the clean run's.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Planned size | about 36,000 cells | 34,092 cells at a FIFO depth of 32 (sign-off `size`) | clean run | met |
| Drain rate, two lanes backlogged | at least 99.5 beats per 100 cycles | 100 | clean run, sign-off `bench` | met |
| Stamp latency | at most 5 lane plus 5 core cycles | 60.2% of the budget | clean run, sign-off `bench` | met |
| Coverage (in CI) | 90% of lines and branches | 98.9% of lines (644 of 651), 98.9% of branches (269 of 272), no exclusion | sign-off `coverage` in the clean run and in CI (`.ci/run` passed on a clean clone at 89a7796, about 18 min; later commits change only documents and pending rows) | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | clean run, sign-off `mutants` | met |
| Outline | 3:1 at 46% starting utilization | core 4165.30 x 1384.48 um, 46.1% at the floorplan, 49.7% after routing | clean run, `make check-floorplan`, final utilization | met |
| Routing | no overflow, no violation, met1 to met4 | global route 0 overflow, detailed route 0 violations, sign-off `routing` passed | clean run, second clone | met |
| Antennas | no violation | 74 nets | clean run, sign-off `antenna` | open |
| DRC | clean | the kit's deck finds nothing (SRAMs as black boxes, density not checked by the command) | second clone, sign-off `drc` | met |
| LVS | clean | 10 of 10 items, every pin and port on its net (SRAMs as black boxes) | clean run, sign-off `lvs` | met |
| Static IR drop | 3% per rail | 0.047% (0.85 mV) at the workload's power, supplies fed over the met5 pins | clean run, sign-off `ir` | met (ideal feed, see below) |
| Routed setup, both modes, ss | met | -0.577 ns at ss in func on 3 scan-input endpoints (scan_in[1] to a lane 1 FIFO entry); every clock group and shift mode met | clean run, sign-off `slack` | open |
| Routed hold, both modes, tt and ff | met | +0.054 ns worst over func and shift at tt and ff | clean run, sign-off `slack` | met |
| Slew and capacitance | Liberty and SDC | 1,536 slew pins at ss (mostly antenna-diode pins of slow nets), 163 capacitance pins at ss, SRAM dout1 loads at tt and ff; 179 ports without a buffer | clean run, sign-off `electrical` | open |
| Core clock insertion and skew, func | 3.5 ns and 0.7 ns | 3.78 ns insertion, 0.88 ns skew at ss; 1.28 ns and 0.30 ns at ff (after the tree, estimated: 3.63 ns and 0.66 ns) | clean run, `make clock-report` on the final database | open |
| Core clock insertion and skew, shift | 3.5 ns and 0.7 ns over every flop | 4.72 ns insertion, 1.92 ns skew at ss; 1.53 ns and 0.62 ns at ff | clean run, `make clock-report` | open |
| Clock-pin slew at tt | 150 ps | 512 ps worst, 4,174 of 10,712 clock pins over (leaves of up to 50 registers) | second clone, sign-off `clocks` | open |
| Lane clock insertion | 3.0 ns | 2.36 to 2.62 ns at ss, 0.76 to 0.83 ns at ff | clean run, `make clock-report` | met |
| Port-path registers about their mean | within 0.2 ns | -0.17 / +0.11 ns at ss, -0.07 / +0.03 ns at ff | clean run, `make clock-report` | met |
| Capture budget per lane, ss and ff | flops within 0.25 ns, data within 0.5 ns of clock | spread at most 0.004 ns; worst data offset 0.348 ns (lane 1, ss), all bits within 0.5 ns at ss and ff | clean run, `make capture-budget` with extracted parasitics | met |
| Scan shift through eight chains, DR-6 | every pattern through | all eight chains flushed on the final database, DR-6 case included | clean run, `make scan-sim` | met |
| Four-state reset simulation | no control output unknown | no control output unknown after reset, final netlist | clean run, `make reset-sim` on the final netlist | met |
| Hand-off views | GDS, LEF, Liberty a corner, netlist, SPEF, SDC of both modes | built by `make views` (Liberty and SPEF at ss, tt and ff, one session a corner) | second clone, `make signoff` step `views` | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; failed antenna, slack, clocks, electrical | second clone, `make signoff` | open |

The planned size stays about 36,000 cells. The locked limits' cell figure of 72,000 is a ceiling on synthesis, set at twice the planned size because synthesis settings alone move the count by half, so the size check is a bar the design must stay under, not a target.
The locked limits also cap the die area at 5,900,000 um2, the outline that 46% starting utilization at 3:1 gives the frozen RTL; the frozen outline is 5,890,200 um2.
Figures that involve the SRAM macros rest on their typical-only timing view and are estimates.
The memory input pins are held to the SDC's slew limit of 1.5 ns instead of their view's 0.04 ns (`[[timing.macro_pin]]`, with the reason).

What is open, with its cause (details in `signoff/pending` and `runs/`):

- Repair on the routed database. The ECO stage's repair round (repair of slew, capacitance, setup and hold on extracted parasitics at ss, tt and ff, antenna diodes, and the block routed again) stopped three times in the flow: twice in detailed routing with DRT-1010 on wires of untouched nets, once in its incremental global route with GRT-0232 and GRT-0116 after 584 diodes; a fresh global route after repair, tried outside the flow, had 83 overflows. It runs only with `ECO_REPAIR=1`; the signed database is the detailed route as it came out, with fill and minimum-area patches.
- The core clock tree misses its insertion and skew limits (figures above). After the tree, with estimated parasitics, core insertion was 3.63 ns and skew 0.66 ns; routing widens the spread, the latest registers being event-log entries behind their clock gates and the trunk wire that runs back west from the centre. In shift mode the tree below each lane mux takes about 2 ns against the plan's 0.8 ns.
- The static drop (0.047%) was computed with ideal supplies at all 101 met5 pin shapes, since no bump or pad plan is given for the block; it shows little about a real feed.
- The met3 pieces that the detailed router leaves under 0.24 um2 at via-to-via jogs are patched in the finish stage (1,021 on the clean run), since the router reports none of them.

## Building

The tools are those installed on the machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout and the project's sign-off command `signoff`, which judges every check and is a tool this project needs.
The sky130A kit is read from `$PDK_ROOT`, and nothing of it is copied into the repository.

| Command | What it does |
|---|---|
| `make signoff` | everything from a clean checkout: synthesis, scan, floorplan, grid, placement, clock tree, global and detailed route, ECO stage, fill and patches, GDS, hand-off views, then `signoff run --record` and the project's own checks, each run even when an earlier one failed |
| `make final gds` | the flow to the final database and the GDS streamed with KLayout |
| `make views` | GDS, LEF, Liberty and SPEF at ss, tt and ff (one session a corner), netlists, and the SDC of both modes |
| `make ci` | the test command of CI: function sign-off (lock, design, bench, mutants, coverage) beside the flow through global placement, the floorplan and scan check and the early sign-off |
| `make scan-sim`, `make reset-sim` | scan shift through all eight chains, four-state reset simulation |
| `make capture-budget`, `make clock-report`, `make check-floorplan` | the project's own checks of what the sign-off command does not measure |
| `python3 model/ctap_model.py --self-test` | reference model checks; `--figures` prints the ideal-drain counter and the storage budget |

`THREADS` sets the thread count (4 by default; the figures above come from 8).
`ECO_REPAIR=1` turns on the ECO stage's repair round, and `CLOCK_HUB=load` ends the clock spine at the median core register instead of the block's centre (a trial, see `runs/r06_clock_tree_rework.rst`).
Build products go to `build/`, which is not committed.
Every stage reruns when the content of its inputs changes.

## Documents

The specification is in `doc/`: `plan.rst` (units, pipeline, budgets, clocks, clock structure, resets, modes), `interface.rst` (ports, registers, formats and the outcome of concurrent requests), `integration.rst` and `design_review.rst`.
`runs/` holds the table of runs and a record of each run that decided something, with the layout picture.
