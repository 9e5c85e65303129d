Closure of the clean run's misses
=================================

The clean run (runs/r08) failed sign-off on clock-pin slew, port buffers, slew and capacitance, antennas and three scan-input setup paths, and the project's clock report on core insertion and skew.
Each class below was worked at its cause and judged at the stage that shows it: the tree stage with ``make clock-report`` on estimated parasitics, and global route with its overflow and repair counts.

Clock trees
-----------

The tree was read level by level on the tree stage's database with ``report_checks -format full_clock_expanded`` at ss.
Three causes stood out.
The leaves carried up to 50 registers over 150 um and the builder was free to drive them with ``clkbuf_4``, which left 4,174 clock pins over 150 ps at tt (worst 512 ps).
The shift-mode buffer of each lane sat beside the region's tap but took its input from a trunk net up to 2.8 mm away, so that one trunk net carried 0.475 pF in functional mode too, and the next trunk buffer saw a 0.59 ns edge and took 0.93 ns.
The capture flops of each lane hang on a leaf right after the lane's root mux and led the rest of their lane by about 1.4 ns, which alone broke the shift-mode skew over every flop.

The changes, in the order they were judged (``make clock-report`` on the tree stage, estimated parasitics; core figures at ss in functional mode):

.. list-table::
   :header-rows: 1

   * - Change
     - core max / skew
     - lanes max
     - shift max / skew
     - clock pins over 150 ps at tt
   * - clean run, routed (r08)
     - 3.78 / 0.88 ns
     - 2.62 ns
     - 4.72 / 1.92 ns
     - 4,174 (512 ps)
   * - trunk from the west pin with a repeater every 900 um and a tap beside each region, leaves of 20 within 60 um from ``clkbuf_8`` and ``clkbuf_16``, event-log, reader and FIFO entries packed behind their gates
     - 4.72 / 0.66 ns
     - 2.90 ns
     - 5.13 / 2.41 ns
     - 20 (247 ps)
   * - leaves of 30 within 80 um (trial)
     - 4.46 / 0.62 ns
     - 2.81 ns
     - 5.05 / 2.35 ns
     - 78 (350 ps)
   * - repeaters every 1,800 um (trials with leaves of 20 and of 30)
     - 4.51 and 4.67 ns
     - 2.81 to 2.88 ns
     - 5.04 and 5.09 ns
     - 25 and 47
   * - leaves of 40 within 100 um on ``clkbuf_16`` (trial)
     - 4.34 / 0.72 ns
     - 2.77 ns
     - 4.94 / 2.34 ns
     - 1,136 (301 ps)
   * - shift chains built from the chosen trunk point, capture leaf and data bits delayed together, memory clock pins on buffers of their own
     - 4.35 / 0.83 ns
     - 2.97 ns
     - 5.72 / 2.20 ns
     - 15 (235 ps)
   * - trim buffers placed at the pins instead of the instance centre, slow clock pins on a buffer on the level above their leaf, finer capture delay cells, gated entries left where global placement put them
     - 4.02 / 0.93 ns
     - 2.89 ns
     - 5.57 / 2.47 ns
     - 0 (110 ps)

Packing each gated entry behind its gate kept every gated tree local, but it spread each write-data and read-mux bit over the whole entry array, since global placement had laid the entries out bit by bit.
The first global route on that placement was still in its overflow rounds after 13 rounds and ten minutes (the placement without packing needs 19 rounds of a few seconds each), so the packing was taken out again.
An early trim buffer was placed at the centre of the instance it fed, which for an SRAM clock pin put the buffer 700 um away and left the pin at 263 ps; trims are now placed at their pins.

The clock-pin slew is met with margin at the tree stage.
Core insertion is about 0.5 ns over the 3.5 ns limit and skew about 0.2 ns over its 0.7 ns.
The latest region sets the padding target: a region tree below its tap has four levels of about 0.35 to 0.45 ns each at ss, and the trunk to lanes 1 and 2 adds three repeaters.
In shift mode the lane trees below their root muxes take about 2.2 ns, so lane 3's registers land about 1.4 ns after the core mean even with the chain fed from the first trunk segment.
Both limits stay open (signoff/pending ``ctap_clock_tree``) with the figures of the final run below.

Ports
-----

``buffer_ports`` now runs in the placement stage on every input and output except the lane data bits, which get their matched input buffers in the tree stage, and the clock pins, which it skips.
Its default cell was ``clkdlybuf4s15_1``, a delay cell, so the stage names ``buf_4``.
Each lane clock pin gets a ``clkbuf_8`` beside its root mux, which the capture budget then counts in the matched clock path.
On the placement of the final run the stage inserted 112 input and 173 output buffers and four lane clock buffers.

Slew, capacitance and antennas
------------------------------

The slew misses of the clean run were mostly antenna-diode pins on slow nets: the diodes were added after the repair at global route, and nothing repaired the nets again.
Repair at placement and at global route now runs with 20% margins on slew and load, and the diodes are followed by a second ``repair_design`` inside an incremental global route.
That second repair first stopped with ``[ERROR EST-0104] inconsistent parasitics state`` when it ran on the global route's parasitics after the antenna jumpers, so it runs on placement estimates.
The detailed route is followed by up to three rounds of diodes, each routed again in place, as the stock flow does.

Routed repair
-------------

The ECO stage's repair round now removes only the wires of the nets it touched, adds diodes without jumpers, and is on by default.
The two DRT-1010 stops of runs/r07 both named wires with oblique segments on nets the round had not touched, after antenna repair with jumpers on the routed database; if the detailed route still stops on DRT-1010, the stage removes the named net's wire and starts the route again.
A round that stops for any other reason keeps the last whole database (the routed one, or the repaired one ahead of the antenna rounds) and says so in ``eco_after.txt``, so that the stage always finishes.

The clean run
-------------

``make signoff THREADS=8`` ran in a fresh clone from an empty build folder at a22c546 and was brought forward before each later stage ran, to 9d66953.
Two stops came from the new scripts and were fixed before their stage ran again: the second repair at global route (EST-0104, 14c15a8) and the ECO stage's handling of DRT-1010 (5720c15 and 9d66953, where an escaped clock net name was not found).

The ECO stage's repair round found 179 slew and 24 capacitance misses, resized 82 cells, added 34 buffers, 29 clones, 7 hold buffers and 37 diodes, and routed 609 touched nets again.
Its detailed route stopped each time on wires it could not read back:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3488.93, 247.19) end=(3489.1, 243.1), layer met4 on net lanes\[3\].lane_unit.bank0.write_data\[30\]
   ECO repair: wires of 91 nets removed after DRT-1010
   ECO repair: wires of 40 nets removed after DRT-1010
   ECO repair: wires of 23 nets removed after DRT-1010
   ECO repair: wires of 17 nets removed after DRT-1010
   ECO repair: wires of 11 nets removed after DRT-1010
   round stopped, route.odb kept: ECO repair: detailed route stopped: DRT-1010

A scan of the routed database that follows junctions found no oblique segment in any wire, so the segments appear during the round, at pins of cells that were resized or moved and at macro pins; the cause was not found.
The stage kept the routed database, and sign-off read it unrepaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean run of r08 (5d8f9d8)
     - this clean run (9d66953)
   * - antenna nets
     - 74
     - 0
   * - ports without a buffer
     - 179
     - 0
   * - clock pins over 150 ps at tt, worst
     - 4,174, 512 ps
     - 4, 228 ps
   * - slew pins at ss, worst
     - 1,536, 3.37 ns
     - 842, 2.09 ns (antenna-diode pins)
   * - capacitance pins at ss
     - 163
     - 27
   * - setup at ss, func
     - -0.577 ns, 3 scan-input endpoints
     - -1.07 ns, 4 scan-input endpoints
   * - hold at tt and ff
     - +0.054 ns
     - -0.013 ns, 2 endpoints in shift
   * - core insertion / skew at ss, func
     - 3.78 / 0.88 ns
     - 4.41 / 1.18 ns
   * - core insertion / skew at ss, shift
     - 4.72 / 1.92 ns
     - 6.26 / 3.03 ns
   * - lane insertion at ss
     - 2.36 to 2.62 ns
     - 2.67 to 3.11 ns

Sign-off on the clean run's final database (``signoff run --record`` inside ``make signoff``), the failing items:

::

   FAIL  electrical   11 of 19 items passed
         slew/func/ss_100C_1v60: 842 pins over; worst ANTENNA_4987/DIODE 2.091 ns (at most 1.5)
         capacitance/func/ss_100C_1v60: 27 pins over; worst input7990/X 424.6 fF (at most 353.4)
         capacitance/func/tt_025C_1v80: 3 pins over; worst lanes[3].lane_unit.bank1.macro/dout1[2] 33.65 fF (at most 27.56)
   FAIL  slack        39 of 42 items passed
         setup/func/ss_100C_1v60: -1.0688 ns, scan_in[3] to lanes[3].lane_unit.fifo.storage[1].entry[7]/SCD; 4 of 22089 endpoints miss
         hold/shift/tt_025C_1v80: -0.01059 ns, lanes[1].lane_unit.fifo.read_gray[2]/Q to lanes[1].lane_unit.fifo.read_pointer_sync.stage1[2]/D
         hold/shift/ff_n40C_1v95: -0.012741 ns, the same path
   FAIL  clocks       7 of 10 items passed
         slew/func/tt_025C_1v80: 228.12 ps (at most 150), lanes[3].lane_unit.packer.bank1_write_data[30]/CLK; 4 of 10712 pins over
         port_skew/shift/ss_100C_1v60/core_clk: 1.6302 ns (at most 1.2), lanes[3].lane_unit.fifo.storage[1].entry[7]/CLK at 5.843, mean 4.213

The project's own checks on the same database: scan-sim PASS (after 8af8e4b), reset-sim PASS, check-floorplan PASS, capture-budget FAIL (lane 0 bits 0 and 14 at -0.519 and -0.517 ns at ss, limit 0.5), clock-report FAIL (figures above).

Not done or not checked: the slew misses on the unrepaired database were not traced net by net; a limit on wire length in the repair before routing (the scan-input nets run 3.5 mm unbuffered) was not tried; the cause of the oblique wires in the ECO round was not found.
