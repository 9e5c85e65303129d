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
   A word with bad parity is never a sync word.
4. FIFO write. The entry (three kind bits and 16 payload bits) enters the lane FIFO.
   A loss of lock enters the FIFO as a marker entry behind the last word, so the core side sees it in order.
5. Crossing. The Gray write pointer passes a two-stage synchronizer into the core clock.
6. Packing. The packer pops one entry in each core cycle in which one is visible and builds the storage stream.
   A frame or line start samples the time spine in the cycle in which it is popped.
7. Bank read. The reader reads 64 bits a cycle, one row of each bank, into a three-entry beat buffer.
8. Drain. A round-robin arbiter sends one whole beat a cycle through a registered output stage with a skid buffer.

The packer never stalls the FIFO for long.
The core clock (82.5 MHz) is faster than any lane clock (at most 80 MHz), and the banks take two words a cycle against at most one payload halfword a lane cycle.
The only pauses are the cycles in which an abort record is written ahead of a new frame start, which the FIFO absorbs.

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
The abort record needs at most 6 words (its code word, two stamp words and up to three words of pad), and it is written once that much room is free.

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
The FIFO makes entries visible one a cycle, and each frame start, line start or lock loss asks for its time sample as it becomes visible.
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

``core_rst_n`` clears every register asynchronously and is released through a two-stage synchronizer in each domain.
Each lane has a reset bit in ``CONTROL``, which resets both sides of that lane.
The lane side enters reset asynchronously, so a stopped lane clock cannot leave a stale write pointer, and leaves it on its own clock.
Both resets have a minimum length of 4 core cycles.
The asynchronous assertion clears every register at once, and the 4 cycles cover the two synchronizer stages of the core side with margin.
The settings handshake restarts after a lane reset because the core side sends the held settings again whenever it sees the lane side in reset.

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

``core_clk`` enters level with the middle channel and runs on a trunk along it, with a ``clkbuf_16`` repeater every 900 um, from the west pin to the middle of lane 3's column.
Each region (the west region and each lane column) has a tap buffer beside the trunk level with the region's middle, fed from the trunk segment that passes there, so that no wire runs back west.
The trunk and tap wires are routed at double width and spacing.
Below each tap the tree builder places its root buffer at the middle of the region's registers and balances the region, with leaves of at most 20 registers within 60 um driven by ``clkbuf_8`` or ``clkbuf_16``.
Each SRAM clock pin has a leaf buffer of its own beside the macro, fed from the level above the nearest register leaf.
Padding buffers in front of the tap buffers bring every region's mean arrival to that of the latest region, counted once, so that padding never chases its own overshoot.
A clock gate whose own tree is as deep as its region's hangs on the tap net, and a shallower one lower down, so that gated registers land with the others.
After padding, registers (and SRAM clock pins) that arrive more than 0.6 ns before the latest wait behind one buffer for their clock net's early group, and then registers on port paths (time bus, register port, storage link) that arrive more than 0.15 ns before their mean get the same.
Clock pins whose slew at the slow corner still exceeds 0.17 ns after the tree get a clock buffer of their own group beside them.

In shift mode each lane's root mux takes ``core_clk`` through a repeated chain of its own, so that the wire to the mux loads no core net.
The chain starts beside the driver of the point on the core path (the tap net, the padding before it or a trunk segment) at which the lane registers land nearest the core mean.

Each lane clock passes a clock buffer beside its pin and then its root mux.
The 20 capture flops hang on one leaf buffer fed from the mux net, and the tree builder builds the rest of the lane domain from the mux net itself; clock gates of the lane hang below its root.
Delay cells (``clkdlybuf4s25_1``) ahead of the capture leaf bring the capture flops to their lane's mean arrival, in both modes, and the same number of the same cells stands in each data bit's path, so that clock and data stay matched at every corner.
Lane-domain registers that global placement pulled more than 700 um from their lane's median (status, settings and reset synchronizers, counters) are moved to the lane's cluster before repair, since one far register moves the root of a lane tree and lengthens every branch.
Each data pin reaches its capture flop through an input buffer, the shared delay cells and a delay cell chosen to match the clock path, so each bit's pin-to-flop delay lies within 0.06 ns of the clock's at the slow corner after the tree.

A second structure, a ``clkinv_16`` trunk with an H to four equal taps, rib buffers, clock gates and sized branch drivers above sized leaves and shift feeds of their own, is built on the branch ``tree5`` and described in its copy of this section (runs/r16_second_clock_structure.rst).
It reads at best 3.25 ns and 0.62 ns in func and 3.48 ns and 0.84 ns in shift at ss on global route, but has not been routed, so main builds the first structure.
