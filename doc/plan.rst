CTAP design plan
================

CTAP is the camera-link tap of the data-logger interface chip.
It receives four camera lanes from the analog front end on its south edge, aligns and checks their words, moves them into the core clock, stamps every frame and line start with the chip time, buffers each lane in two SRAM banks and drains the banks as 128-bit beats to the storage fabric on its north edge.
Each lane's back channel is decoded into I2C tunnel events, which are merged into one stamped event log.
A request/acknowledge register port on the west edge configures the block and reads the log.
The ports, registers and record formats are specified in the interface document (CTAP interface).

The block is one flat level, ``ctap``, on sky130hd, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
Synthesis keeps the unit hierarchy up to mapping, so every cell keeps its instance path (for example ``lanes[2].lane_unit.packer``).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Copies
   * - capture and word aligner
     - ``ctap_aligner``
     - lane
     - 4
   * - lane FIFO, Gray pointers
     - ``ctap_lane_fifo``
     - lane and core
     - 4
   * - back-channel receiver
     - ``ctap_bc_rx``
     - core
     - 4
   * - packer and bank write
     - ``ctap_packer``
     - core
     - 4
   * - bank read and beat buffer
     - ``ctap_lane_reader``
     - core
     - 4
   * - drain
     - ``ctap_drain``
     - core
     - 1
   * - event arbiter and log
     - ``ctap_event_log``
     - core
     - 1
   * - register port
     - ``ctap_regs``
     - core
     - 1
   * - time spine
     - ``ctap_time_spine``
     - core
     - 1

``ctap_lane`` holds one lane's units, its two banks, its root clock mux and its two reset synchronizers.
Memories, clock gates, clock muxes and synchronizers are reached only through ``ctap_sram_bank``, ``ctap_clock_gate``, ``ctap_clock_mux``, ``ctap_sync`` and ``ctap_reset_sync``.

Lane pipeline
-------------

A lane word passes these stages:

1. Capture. The 20 data bits are registered on the lane clock by 20 capture flops placed at the lane's pins.
2. Alignment. A window of the current and previous raw word is tested at all 20 offsets at once.
   Each offset keeps its own count of consecutive good words, and lock needs exactly one offset at the match count.
3. Decode. The DC-balance inversion is undone, parity is checked and the word is classified as payload, word error or sync word.
4. FIFO write. The entry (three kind bits and 16 payload bits) enters the lane FIFO.
   A loss of lock enters the FIFO as a marker entry behind the last word, so the core side sees it in order.
5. Crossing. The Gray write pointer passes a two-stage synchronizer into the core clock.
6. Packing. The packer pops one entry in each core cycle in which one is visible and builds the storage stream.
   A frame or line start uses the time sample taken when the FIFO made it visible to the core side, held in the packer's four-entry queue until the entry is popped.
7. Bank read. The reader reads 64 bits a cycle, one row of each bank, into a three-entry beat buffer.
8. Drain. A round-robin arbiter sends one whole beat a cycle through a registered output stage with a skid buffer.

The packer never stalls the FIFO for long.
The core clock (82.5 MHz) is faster than any lane clock (at most 80 MHz), and the banks take two words a cycle against at most one payload halfword a lane cycle.
The only pauses are the cycles in which a record's stamp or pad is written, one cycle for each sync word, which the two words that the camera sends between sync words cover.
A frame start inside a frame writes its code in the halfword after the abort code, without pad, so it costs no more than any other sync word.

Beat-buffer refill loop
-----------------------

The reader claims a beat-buffer entry when a whole beat is counted in the packer's write pointer and fewer than three entries are claimed.
A claim granted in cycle ``g`` runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``g``
     - grant
   * - ``g+1``
     - first read address on the macro port (rows ``2k`` of both banks)
   * - ``g+2``
     - macro read of the first row, second address on the port
   * - ``g+3``
     - read registers hold words ``4k`` and ``4k+1``
   * - ``g+4``
     - read registers hold words ``4k+2`` and ``4k+3``
   * - ``g+5``
     - the entry is whole and offered to the drain
   * - ``g+6``
     - the take is registered and the entry can be claimed again

An entry is therefore held for six cycles, and three entries give one beat every two cycles per lane.
Two lanes then sustain one beat per core cycle at the drain, with no margin: any further stage in the loop lowers the rate, and two entries give 67%.

A lane's reset clears its reader and receiver asynchronously, in mid-cycle.
The drain and the event log see each lane's offers masked by that lane's registered reset bit, so a falling valid in mid-cycle never reaches their registers.

Storage budget
--------------

Each lane holds 1,024 words of 32 bits in its banks and 12 in its beat buffer.
At 80 MHz, 25 us of stall brings 2,000 lane words, which become 1,000 words when every lane word is payload.
Each line start adds a pad halfword and four stamp halfwords, so 2.5 words.
A frame boundary adds at most 3.5 words of frame-end pad and 2.5 words for the frame start.
The FIFO, the packer's pairing register and the shared output stage are not counted.

For a line period of ``L`` lane words, a 25 us window holds at most ``floor(2000 / L) + 1`` line starts, which bounds the words to hold by

``W(L) = 1000 + 2.5 * (floor(2000 / L) + 1) + 6``

``W(L)`` must not exceed 1,036, which holds from ``L = 200`` (1,033.5 words).
The bound is not exact below that, because whole beats only leave the banks and the pad after a line start depends on whether the line holds an odd number of halfwords.
The reference model packs the stream exactly for every position of the stall (``python3 model/ctap_model.py --figures``).
It finds 198 lane words as the shortest line period that fits, with odd periods from 173 to 197 needing 1,037 to 1,039 words.
The interface document therefore states 200 lane words.

An overflow drops the word that found no room and the rest of its frame.
The abort record needs at most 4 words (its code word and up to three words of pad), and it is written once that much room is free.

Timestamp latency
-----------------

The stamp is the value that ``time_bus`` held at its pins, and the budget runs from the sync word at the lane pins to that edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane cycles
     - Core cycles
   * - capture, alignment, decode and FIFO write
     - 4
     -
   * - pointer synchronizer, two stages and phase
     -
     - 3
   * - visible in the core domain and time sample
     -
     - 1
   * - time spine input register
     -
     - -1
   * - total, against 5 lane plus 5 core cycles
     - 4
     - 3

At 80 MHz and 82.5 MHz the worst case is about 86 ns against 123 ns.
The stamp never precedes the sync word, because the sample is taken after the word has crossed.
The FIFO makes entries visible one a cycle, and each frame start or line start asks for its time sample as it becomes visible.
The sample waits in a four-entry queue in the packer until the entry itself is popped.
Sampling at the pop instead left every stamp behind an abort record late: a pause of a few cycles leaves a backlog that the 3% margin of the core clock over the lane clock takes over a hundred cycles to drain, and the bench measured 142 ns against 123 ns.

Back-channel tracking loop
--------------------------

The receiver synchronizes its line with two stages and samples it at the core clock.
A frame starts at the first falling edge after the line has been high for two bit periods.
That edge restarts a 16-bit phase accumulator, in which 65,536 is one bit and zero the bit boundary, and clears the frequency term.
The phase advances by the rate step in every core cycle.

A line transition with the phase between a quarter and three quarters of a bit is the mid-bit transition.
Its new level is the bit value, and its offset ``e`` from half a bit is the phase error.
Other transitions are ignored.
For each mid-bit transition the frequency term ``F`` becomes ``F + (e >> integral shift)``, held within 6.25% of a bit, and the phase is pulled back once by ``(e >> proportional shift) + F``.
The gains are therefore per bit and do not depend on the rate.
With the reset gains (2 and 4) the loop poles sit at about 0.87 per bit, and a rate error of 2% is pulled in within the preamble.
A bit boundary reached without a mid-bit transition ends the frame as an error.
The frame is decoded 1/16 bit after the tracked end of its parity bit, and the event is stamped from the time spine in that cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup and hold
   * - ``core_clk``
     - west pin, chip clock generator
     - 12.121 ns
     - 0.364 and 0.050 ns
   * - ``lane0_clk`` to ``lane3_clk``
     - south pins, forwarded by the front end
     - 12.5 ns at most
     - 0.375 and 0.050 ns
   * - ``core_clk`` in shift mode
     - west pin, tester
     - 40 ns
     - 1.2 and 0.050 ns

The lane clocks are asynchronous to the core and to each other.
Every crossing goes through one of the schemes below, and each is bounded by ``set_max_delay -ignore_clock_latency`` of 12.0 ns with ``set_false_path -hold`` on the same paths.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - FIFO write pointer
     - lane to core
     - Gray code, two-stage synchronizer
   * - FIFO read pointer
     - core to lane
     - Gray code, two-stage synchronizer
   * - FIFO entries
     - lane to core
     - held in the FIFO, qualified by the synchronized write pointer
   * - lane settings
     - core to lane
     - held bus, loaded on a synchronized request level (four-phase handshake)
   * - settings acknowledge, lock, heartbeat, lane reset state
     - lane to core
     - single-bit levels, two-stage synchronizers
   * - lane reset
     - core to lane
     - reset synchronizer, asserted asynchronously
   * - ``core_rst_n``
     - pin to every domain
     - reset synchronizer, asserted asynchronously
   * - ``laneN_bc``
     - pin to core
     - two-stage synchronizer

Resets
------

``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer in each domain.
Each lane has a reset bit in ``CONTROL``, which resets both sides of that lane.
The lane side enters reset asynchronously, so a stopped lane clock cannot leave a stale write pointer, and leaves it on its own clock.
Both resets have a minimum length of 4 core cycles.
The asynchronous assertion clears every control and state register at once, and the 4 cycles cover the two synchronizer stages of the core side with margin.
The settings handshake restarts after a lane reset: the core side marks the held settings for sending while it sees the lane side in reset, raises no request until the lane side runs, and then loads the value that ``LANE_CONFIG`` holds at that moment. A request raised just before the reset waits and is applied first.

Modes
-----

In functional mode ``scan_mode`` and ``scan_en`` are 0.
In shift mode both are 1: every lane root mux selects ``core_clk``, the raw input and the output of every reset synchronizer are held inactive, and every clock gate is open.
The raw input must be forced as well as the output, because the lane reset bits are scan flops that drive the raw inputs while patterns shift.
Eight scan chains are inserted after synthesis.
Chains 0 to 3 hold the flops of lane 0 to 3's clock domain and chains 4 to 7 those of the core domain, so no chain mixes functional clock domains.
The scan inputs are timed against ``core_clk`` in shift mode only.
In functional mode ``scan_en`` is 0, so every scan flop takes D and no scan input reaches a register.
There they carry the 12 ns bound of the other asynchronous inputs and no hold check, and ``make scan-idle`` proves on the final database that each ``scan_in`` reaches only scan-data pins of flops whose shift enable comes from ``scan_en`` through buffers.

Floorplan
---------

The core is the synthesized cell area (384,456 um2) and the macro area (2,276,308 um2) over 0.46, at 3:1.
That gives a core of 4,165.30 um by 1,384.48 um inside a die of 4,185.76 um by 1,407.20 um.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Contents
   * - south band, about 230 um
     - per lane: capture group at its pins, aligner, FIFO, receiver, packer
   * - bank 0 row, from y = 246.66 um
     - four macros, one per lane, orientation N
   * - middle channel
     - bank 0 read registers, bank 1 write registers, core clock trunk
   * - bank 1 row, from y = 771.06 um
     - four macros, one per lane, orientation N
   * - north band
     - bank 1 read registers, beat buffers, drain, storage-link pins

A west region of 267 um holds the register port, event log, reset synchronizers and time-spine register.
Each lane owns a column of 977.05 um with its two macros stacked at the column's west side.
The macro rows are placed so that each macro's top edge lies 0.8 um above a multiple of 6.9 um, where the router reaches the macro pins without overflow.
The placer is kept out of a 10 um halo round each macro, and soft blockages cover the channel between each lane's two banks.
Each lane's 22 south pins form one group centred on its column, with the clock pin amid the data pins and the back-channel pin at the east end.
The storage-link pins are centred on the north edge, and the west pins run south to north as scan, reset and clock, time bus and register port, with ``core_clk`` level with the middle channel.

Signals route on met1 to met4.
The grid has met1 rails and met4 and met5 straps, and met5 straps cross the macros to reach their met4 supply pins.

Clock structure
---------------

The core clock tree is built by script, without the tree builder, from the stage delays of the Liberty tables.
This is the second clock structure, the flow's tree stage from commit 57b74a4 on (trial N21 of runs/r16_second_clock_structure.rst); the first structure is built by the tree stage of 667bef1.
A first structure (a spine of ``clkbuf_16`` stages of 900 um, a tap buffer per region, the tree builder below each tap and padding up to the latest region) missed the limits in every rework: 4.50 ns of insertion and 1.285 ns of skew at ss in func, 6.10 ns and 2.88 ns in shift.
Each spine stage took 0.42 to 0.49 ns at ss, since a ``clkbuf_16`` is two stages, the builder's region trees spanned channels up to 900 um wide with three or four levels, and every region was padded to the latest.
The stage study (``scripts/clock_stages.py``, runs/r16_clock_stages.txt) gives 0.27 ns a mm for ``clkinv_16`` at 1.0 mm stages at ss and 0.25 ns a mm at 1.3 mm, against 0.46 and 0.41 ns a mm for ``clkbuf_16``, so the trunk is a line of ``clkinv_16`` stages of 1.0 to 1.6 mm.

The levels from the pin to a register are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placement
   * - port buffer
     - ``clkbuf_16``, whose input is all the pin drives
     - at the ``core_clk`` pin
   * - trunk
     - an even count of ``clkinv_16`` stages (two)
     - along the middle channel, from the pin to the centre of the taps
   * - H
     - two levels of ``clkinv_16``, one for each half of the taps
     - in the middle channel, at the centre of each half
   * - rib
     - ``clkbuf_16``, each driving at most 10 gate-level cells within 400 um
     - at the tap, one row north or south of the trunk
   * - gate level
     - the clock gates (``sdlclkp_4``), and a branch driver over at most four plain leaves
     - the gate at the middle of its registers, the branch driver at the middle of its leaves
   * - leaf
     - ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``
     - at most 20 registers within 100 um (10 within 120 um below a gate, the leaf beside the gate)

The budget at ss, planned on the tree stage's estimates and measured on the global route of trial N20:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Global route, N20
   * - port buffer
     - 0.25 ns
     - 0.38 ns
   * - trunk, 1.57 mm
     - 1.3 ns for trunk and H together
     - 0.56 ns
   * - H to the taps, 1.46 mm
     -
     - 0.55 ns
   * - rib
     - 0.3 ns
     - 0.45 ns
   * - gate level (gate, or branch driver sized to the gates)
     - 0.3 to 0.5 ns
     - 0.4 to 0.68 ns for a gate, up to 1.08 ns for a branch
   * - leaf
     - 0.4 ns
     - 0.25 to 0.45 ns
   * - core insertion
     - 2.6 to 2.8 ns
     - 2.64 to 3.30 ns, mean 2.95 ns

In shift mode the lanes' muxes take their feeds at 1.39 ns (lane 0), 1.47 ns (lane 1), 1.32 ns (lane 2) and 1.57 ns (lane 3), and the latest registers of the lanes land at 3.38, 3.44, 3.33 and 3.71 ns against a mean of 3.02 ns over every flop.
The limits stay 3.5 ns and 0.7 ns at ss and ff in both modes, over every flop, and the structure misses the shift skew and, once routed, probably the func insertion (runs/r16_second_clock_structure.rst).

A tap stands in each vertical channel that holds at least a twentieth of the gate level: the west region and the channels east of lanes 0, 1 and 2.
The east strip holds few registers, which join the nearest tap.
The taps are the leaves of the H, so every tap is reached through the same four inverters and the same length of wire (about 1.46 mm from the trunk's centre).
Each SRAM clock pin has a leaf buffer of its own, fed from a branch driver like a register leaf.
The branch drivers are sized to the mean arrival of their domain's gated registers, from buffers and delay buffers (``clkbuf_4`` to ``clkbuf_16``, ``clkdlybuf4s15`` to ``clkdlybuf4s25``, ``dlygate4sd1`` and ``dlygate4sd2``), and then each leaf is sized to the same arrival within 0.17 ns of pin slew at ss.
These choices rest on placement estimates, which miss single branches by up to 0.3 ns once routed, so the first ECO session balances the tree again on the routed database's extracted parasitics (``flow/ctap/clock_balance.tcl``).
There each clock gate (``sdlclkp_1`` to ``sdlclkp_4``), branch driver (the masters above, with ``clkbuf_1``, ``clkbuf_2``, ``dlygate4sd3_1`` and ``clkdlybuf4s50_1``) and leaf (``clkbuf_2`` to ``clkbuf_16``) whose registers' mean lies more than 0.04 ns from its domain's mean in func at ss takes the master that lands nearest that mean, within 0.17 ns of pin slew, and the branch drivers are balanced once more after the leaves.
A memory leaf drives one SRAM clock pin of 6.9 fF, whose arrival its size barely moves, so it may also take ``clkdlybuf4s15`` to ``clkdlybuf4s25`` (``_1`` and ``_2``), so that the banks' pins, otherwise the earliest of the core tree, can reach the domain's mean.
An SRAM captures on the rising edge of its clock and launches its read data on the falling one, which behind a ``clkbuf_1`` branch driver came 0.34 ns earlier (r22), so a memory pin counts the mean of its two edges' latencies, and a register pin its rising edge.
A swap keeps the routed nets' parasitics, so each candidate is timed as it will be routed, and the round's legalization and route follow.
The second ECO session changes the tree three times more, as the first edits of its round, each judged on the first session's extraction.
In a lane whose registers come within 0.05 ns of the latest register of the shift tree at ss, the latest rib, if it drives both clock gates and branch drivers, gives its gates to a new rib of its own master beside it on the mux net, since a rib carries at most 10 gate-level cells and the lane's gate-only ribs are full.
On the test database this moves lane 3's four gates off ``lane3_clock_rib_505``, which with six branch drivers took 0.49 ns at ss against 0.39 to 0.43 ns for the lane's other ribs.
A port-path register that lies more than 0.12 ns (the 0.2 ns window less a margin of 0.08 ns for the later routes) early or late of its group's mean at ss has its branch driver, and then, if it is still out, its leaf driver resized (``flow/ctap/port_branches.tcl``).
Each takes the master that brings all port-path registers below it nearest the group's mean (the largest distance of any of them), if nearer than now, while every clock pin below it stays within the core tree's earliest and latest arrivals as measured and its slew within the clock balance's limit (0.17 ns at ss), or in the third session within that limit or the pins' present slew, if higher.
The second session's stricter rule refuses every master for a branch whose leaves alone give their pins more than the limit (in r24 ``core_clk_branch_1281``, a ``dlygate4sd2_1``, with 19 port-path registers at +0.317 ns and pins at 0.172 to 0.176 ns), which the third session then sizes.
A branch may take ``clkbuf_1`` to ``clkbuf_8``, ``clkdlybuf4s15_2`` to ``clkdlybuf4s25_2``, ``dlygate4sd1_1`` or ``dlygate4sd2_1``, a leaf ``clkbuf_2`` to ``clkbuf_16``.
All registers below the cell count, since in r23 a branch sized for ``regs.reg_rdata[15]`` (+0.187 ns) alone took ``time_spine.input_register[40]`` below it to -0.229 ns.
A leaf whose far register pins read over 145 ps of slew at tt gets, for each group of them within 100 um, a buffer of the leaf's own master beside the leaf on the leaf's input net that drives that group, so that its pins keep their depth in the tree and the gate's net gains only one buffer input (runs/r18_second_structure_full_run.rst).
A weaker sibling left its far group slower than the leaf had driven it, and each sibling on a gate's net delays that gate's other leaves, so the limit leaves the pins under 150 ps that the flow's extraction, which reads sign-off's within 1 ps, already puts there.
A third ECO session (``flow/ctap/eco_timing.tcl``) reads the second session's database and routes the block once more when the clock groups still miss after that session's route and diodes, when a port-path register lies more than 0.12 ns from its group's mean, or when the netlist holds an ``and2_0``.
It runs the port-path step again first, since its route is the last, sizes cells on the failing paths, without buffers, and swaps every ``and2_0`` for the ``and2_1`` of the same outline.
No tool may pick ``and2_0`` from synthesis on, because its npc layer reaches 0.23 um past its neighbours' and leaves npc.2 notches where it abuts them, so the swap finds none in a run from an empty build folder.
Every path from the pin to a register or memory clock pin passes an even count of inverters in both modes, which the tree script checks before it writes the database (``tests/clock_parity.tcl`` shows the check failing on a tree with one trunk stage taken out).

Each lane clock passes a clock buffer beside its pin and then its root mux, which for lanes 1 to 3 stands at the south end of the channel west of the lane's column, beside the lane's FIFO.
The tree stage makes each root mux a ``mux2_8`` in place of the RTL's ``mux2_4``: behind lane 3's 3.7 mm shift feed the ``mux2_4`` took 0.55 ns at ss and the ``mux2_8`` 0.48 ns (placement parasitics on r21's tree-stage database).
Below the mux a lane has the same depth as the core below a tap: rib buffers beside the mux (at most 10 gate-level cells each), the lane's clock gates and branch drivers, and leaves.
The 20 capture flops hang on one leaf at their middle, fed from the mux net.
Delay cells (``clkdlybuf4s18_1``) ahead of the capture leaf bring the capture flops to their lane's mean arrival, in both modes, and the same number of the same cells stands in each data bit's path, so that clock and data stay matched at every corner.
Each data pin reaches its capture flop through an input buffer, the shared delay cells and a delay cell chosen to match the clock path.
Lane-domain registers that global placement pulled more than 700 um from their lane's median (status, settings and reset synchronizers, counters) are moved to the lane's cluster before repair.

In shift mode each lane mux takes ``core_clk`` through a feed of its own: one ``clkbuf_16``, or as many side by side as the later stages have, on the output of a second port buffer (or of the trunk's centre), then two or four stages of one to three ``clkinv_16`` side by side, along the middle channel, down the channel west of the lane's column and along the south band.
The script tries both starting points and every width and stage count, and keeps the one that brings the lane's mean nearest the core mean in shift mode.
Since the feeds share the second port buffer, it chooses every lane twice, the second time with the other lanes' feeds in place.
The inverters of one feed stage share their input and output nets, so the sign-off structure check lists those output nets under ``[[allow]]`` as nets with several drivers.

