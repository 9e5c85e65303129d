Repair before routing and the routed repair
===========================================

The closure clean run (runs/r09) failed sign-off's ``electrical`` check on 842 slew pins and 27 capacitance pins at ss and on SRAM output loads at tt and ff, and its ``slack`` check on four scan-input endpoints in func and two shift-mode hold endpoints.
Its ECO stage, which was to repair them on the extracted database, stopped in detailed routing and kept the routed database.

Slew and capacitance
--------------------

The 841 slew pins at ss with the 1.5 ns limit sat on 36 nets.
Most were point-to-point nets of 0.8 to 1.6 mm driven by ``buf_4`` repair buffers, each loaded with up to 61 antenna diodes, for example::

   61 net8009  driver=input8010 (buf_6)   2 loads, 61 diodes, 1639 um half perimeter
   55 net5939  driver=place5939 (buf_4)   2 loads, 55 diodes, 1013 um
   15 net6433  driver=place6433 (buf_4)  17 loads, 14 diodes, 1180 um, 407 fF at ss

The repair at global route had left 158 slew and 10 capacitance misses on its own estimates, and the extracted loads were larger still.
Over the 3,047 signal nets longer than 150 um of the routed database, the extracted load at ss divided by the placement estimate was:

.. list-table::
   :header-rows: 1

   * - Half perimeter
     - Nets
     - Median
     - 90th percentile
   * - 150 to 300 um
     - 1,706
     - 1.21
     - 1.48
   * - 300 to 600 um
     - 620
     - 1.24
     - 1.48
   * - 600 to 1,000 um
     - 484
     - 1.46
     - 1.97
   * - 1,000 to 2,000 um
     - 236
     - 1.44
     - 1.78

The estimate counts each layer's ground term and one neighbour's coupling, while long routed nets run between two occupied tracks.
A repair margin of 20% was therefore too small, and the margins were set to 40% for slew and load.

The SRAM read nets were the other cause.
The SRAM view allows 27.56 fF at each ``dout`` pin, and the routed read nets broke it at tt and ff where the estimate had read less.
Lowering that limit to 18 fF in the flow's copy of the view was tried first, and repair then built chains of small buffers from the pin, for example 26 buffers from ``lanes[3].lane_unit.bank0.macro/dout1[22]`` to its read register (5.6 ns, -0.85 ns of setup at placement).
Each of the 256 connected SRAM outputs now drives one ``buf_4`` placed 5 um from its pin.
At placement this cut the capacitance misses that repair found from 265 (clean run) to 16 and the buffers it inserted from 1,958 in 370 nets to 125 in 122 nets, with the same setup slack (+0.269 ns).

Scan-input setup
----------------

``scan_in[3]`` reached a lane 3 FIFO entry over 3.5 mm without a repeater and missed the 12 ns crossing bound by 1.07 ns at ss.
Repair now takes ``-max_wire_length 2000``.
A limit of 600 um was tried first and put 859 nets under repair, with chains of 4,069 buffers and -0.85 ns of setup at placement, and the resizer warned that spacings under about 3.3 mm cost delay (RSZ-0065).

Antenna diodes on the matched capture paths
-------------------------------------------

The tree stage sets ``dont_touch`` on the matched lane data and capture clock nets for its repair, and the attribute stayed in the database.
With the new placement, antenna repair at global route needed a diode on one of them and stopped::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net lane1_data_chained_128986

The nets are now released after each repair, so diodes can join them, and repair still leaves them as built.

Incremental global route after the diodes
-----------------------------------------

The incremental global route after the second repair (18 buffers after 5,700 diodes) ended with one gcell over capacity by one track and stopped with GRT-0116.
It now runs with ``-allow_congestion``, and the detailed route clears the remainder.

The routed repair
-----------------

A plain ``detailed_route`` on the routed database read back in a new session, with no edit at all, stopped with DRT-1231 (a flop's reset pin without an access point), and the ECO round's route stopped with DRT-1010 on nets it had not touched.
Removing the named nets' wires named new ones in each of five attempts (runs/r09).
The ECO round now removes every signal net's wire after such a stop, keeps the guides and routes the whole block again in the same session, and then repairs antennas in up to three rounds of diodes and detailed routing, as the route stage does.

The stage was tried on the closure clean run's routed database (9d66953's build, ECO stage of c58112e run beside the release run at six threads).
The round repaired 179 slew and 24 capacitance misses and 8 hold endpoints (7 hold buffers, 36 diodes, 605 touched nets), stopped on DRT-1010 as before, removed the wires of 39,673 signal nets and routed the block again to 0 violations.
Three antenna rounds followed (45, 9 and 4 nets, then none).
The stage took 7,178 s.

.. list-table:: Extracted, flow constraints, at the ECO stage's start and end
   :header-rows: 1

   * - 
     - Setup, clock groups
     - Hold
     - Slew pins
     - Capacitance pins
     - Antenna nets
   * - routed database (9d66953)
     - -0.428 ns
     - -0.023 ns
     - 842
     - 27
     - 0
   * - after the round and the new route
     - -0.163 ns
     - -0.288 ns
     - 105
     - 6
     - 0

Hold got worse by 0.27 ns, and the cause was not traced.
The worst hold path after the new route runs in shift mode at ss from ``regs.settings_bus[18]`` (launched at 3.65 ns on the lane 0 trunk) to ``lanes[2].lane_unit.aligner.match_count[2]`` (captured at 6.06 ns through the lane 2 shift chain and root mux), through ``wire8281``, a ``buf_16`` from the repair before routing.
The incremental global route also dropped the non-default rule of ``core_clk_spine_0`` to ease congestion (GRT-0273), so the new route of the clock nets may have moved the arrivals.
A hold round after the new route, in the same session, is the next step and was not tried.
