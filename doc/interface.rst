CTAP interface
==============

This document specifies what is seen at the ports and registers of ``ctap``.
A testbench written from it alone must be able to check every output.

Ports
-----

All ports are single-ended CMOS signals of the core supply.
``N`` is the lane number, 0 to 3, from west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 82.5 MHz in functional mode, 25 MHz scan clock in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Block reset, active low
   * - ``time_bus``
     - in
     - 64
     - ``core_clk``
     - Chip time, sampled for stamps
   * - ``reg_req``
     - in
     - 1
     - ``core_clk``
     - Register request
   * - ``reg_write``
     - in
     - 1
     - ``core_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``core_clk``
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - Request done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - Read data, valid with ``reg_ack``
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``core_clk`` in shift mode
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``core_clk`` in shift mode
     - Scan chain outputs
   * - ``laneN_clk``
     - in
     - 1
     - forwarded
     - Lane word clock, 20 to 80 MHz
   * - ``laneN_data``
     - in
     - 20
     - ``laneN_clk``
     - Raw deserialized bits, captured on the rising edge
   * - ``laneN_bc``
     - in
     - 1
     - asynchronous
     - Sliced back-channel line
   * - ``st_valid``
     - out
     - 1
     - ``core_clk``
     - Beat valid
   * - ``st_ready``
     - in
     - 1
     - ``core_clk``
     - Storage fabric ready
   * - ``st_data``
     - out
     - 128
     - ``core_clk``
     - Beat data
   * - ``st_lane``
     - out
     - 2
     - ``core_clk``
     - Lane of the beat
   * - ``st_restart``
     - out
     - 1
     - ``core_clk``
     - First beat of a lane after that lane's reset

In functional mode ``scan_mode`` and ``scan_en`` are 0 and ``scan_out`` is 0.
Every output except ``scan_out`` is driven from a register of ``core_clk``.
In the RTL ``scan_out`` is tied to 0, and in the netlist each ``scan_out[k]`` is the last flop of chain ``k`` gated by ``scan_en``.

Resets
------

``core_rst_n`` asserts asynchronously and must be held low for at least 4 cycles of ``core_clk``.
While it is low, every control and state register of the block is cleared, including those of the lane side of every lane, whether or not its lane clock runs.
Data registers have no reset (for example the lane FIFO entries and the drain's output register and skid buffer).
The core side leaves reset on the third rising edge of ``core_clk`` after ``core_rst_n`` rises, which is the first edge at which it samples ``reg_req``.
The lane side of a lane leaves reset on the third rising edge of its lane clock after ``core_rst_n`` rises.
The back-channel receivers are part of the core side, so after ``core_rst_n`` they run whether or not their lane clock does.

A lane reset is held by writing 1 to its bit in ``CONTROL`` and released by writing 0.
The bit must stay 1 for at least 4 cycles of ``core_clk``, which two back-to-back register writes always give.
While the bit is 1, the lane's capture and aligner, both sides of its FIFO, its packer, bank reader, back-channel receiver and their counters are held in reset.
The lane side enters reset at once, even with a stopped lane clock, and leaves it on the third rising edge of its own lane clock after the bit clears.
Other lanes, the drain, the event log and the registers are not affected, and the lane's settings in ``LANE_CONFIG`` are kept and sent again to the lane side when it leaves reset.
Until they arrive, the lane side runs with the reset values, a match count of 4 and a miss count of 2.
The lane's events that are already in the log stay there, and events still waiting in its receiver are lost.

No port accepts a transfer while the logic behind it is in reset.
While the core side is in reset, ``reg_ack`` and ``st_valid`` stay 0 and requests are ignored.
``core_rst_n`` clears ``reg_ack`` and ``st_valid`` at once, so a request in progress gets no acknowledge and a beat on offer is withdrawn and lost.
A request that is still held when the core side leaves reset is taken as a new request, first sampled at the third edge.
Lane words that arrive while a lane is in reset are discarded.
A lane reset takes effect at the edge at which the ``CONTROL`` write takes effect.
A beat of that lane that the drain has taken by that edge, into its output register or its skid buffer, is still delivered, because ``st_valid`` is never withdrawn.
The lane's stream is cut where it stands, without an abort record, and the words in its FIFO, banks and beat buffer are discarded.
Every beat that follows belongs to the new stream.
The first beat of a lane after a lane reset or after ``core_rst_n`` carries ``st_restart`` at 1.

Lane link
---------

Raw words
~~~~~~~~~

The front end delivers 20 bits per rising edge of ``laneN_clk``.
Bit 0 of ``laneN_data`` is the earliest bit in time and bit 19 the latest.
The serial stream carries link words of 20 bits at an unknown offset from these raw words.
A link word ``W`` starts at any bit of a raw word and may continue into the next one.
Its bit ``W[i]`` is the i-th bit of the word in time.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``W[19]``
     - Clock bit, always 1
   * - ``W[18]``
     - Clock bit, always 0
   * - ``W[17]``
     - DC-balance flag. 1 when ``W[15:0]`` carries the inverted payload
   * - ``W[16]``
     - Parity. The exclusive OR of ``W[17:0]`` is 0 for a good word
   * - ``W[15:0]``
     - Payload, inverted when ``W[17]`` is 1

The payload is ``W[15:0]`` when ``W[17]`` is 0 and ``~W[15:0]`` when it is 1.

Sync codes
~~~~~~~~~~

Payload values from 0xFF00 to 0xFF07 are reserved.
The camera sends four of them as sync words:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
   * - 0xFF01
     - frame start
   * - 0xFF02
     - frame end
   * - 0xFF03
     - line start
   * - 0xFF04
     - line end

A word with correct clock bits, good parity and one of these four payloads is a sync word.
A word is a word error when its clock bits are wrong, when its parity is bad or when its payload is a reserved value other than the four sync codes.
A word error is stored in place of a payload word.
Its stored value is its payload, except where that payload is reserved, in which case 0xFEFF is stored instead.
Each word error while the lane is locked adds one to ``LANE_WORD_ERRORS``.

Alignment and lock
~~~~~~~~~~~~~~~~~~

The aligner tests all 20 offsets in every lane cycle.
The candidate words of a lane cycle are those that end in the raw word just captured: for offset ``k`` (0 to 19), the last ``19 - k`` bits of the previous raw word followed by the first ``k + 1`` bits of the current one.
Bits captured while the lane side is in reset read as 0, so the first candidate words after a reset end in the raw word captured on the edge at which the lane side leaves reset, and the raw word before it reads as 0.
A candidate word at an offset matches when its clock bits are 1 and 0 and its parity is good.
Each offset keeps a count of consecutive matching words, which a non-matching word clears.
While unlocked, the lane locks at an offset when that offset's count has reached the match count of ``LANE_CONFIG`` and no other offset matches the same word.
Constant data can keep a wrong offset matching in every word, one word ahead of or behind the right one, and the lane then stays unlocked until the data tells them apart.
On random data all other offsets miss the same word about one time in seventeen, so with a match count of 4 lock comes after about 20 words on average.

While locked, a word at the locked offset that does not match is a miss.
The lane drops lock when the consecutive misses reach the miss count of ``LANE_CONFIG``.
Words that miss before that point are word errors and are stored.
While unlocked, no word is passed on, including the word that completes the match count.
The miss that reaches the miss count is not stored and not counted, because the loss of lock takes its place.
After the lock is dropped the search starts again from cleared counts.

A match count or miss count of 0 acts as 1.

Lane settings
~~~~~~~~~~~~~

The lane side applies a new ``LANE_CONFIG`` value within 12 lane cycles plus 12 core cycles of the register write, and never a mixture of an old and a new value.
Values written while the lane clock is stopped or the lane side is in reset are applied once the lane side runs.
The register always reads back the last written value.

Lane clock activity
~~~~~~~~~~~~~~~~~~~

The core side counts the core cycles since the last sign of lane clock activity.
When the count reaches ``CLOCK_TIMEOUT``, the lane clock is taken as stopped.
It is taken as running again after the next sign of activity.
A lane clock below ``82.5 MHz / CLOCK_TIMEOUT`` reads as stopped.
``CLOCK_TIMEOUT`` must be at least 8, so that the words captured before the last four rising edges of a stopped lane clock reach the packer before the clock is taken as stopped.

Storage stream
--------------

Records
~~~~~~~

Each lane writes a stream of 16-bit halfwords.
Two halfwords form a 32-bit word, the first in bits 15:0.
Four words form a 128-bit beat, the first in bits 31:0 of ``st_data``.

The stream holds frames only.
A frame begins with a frame start record and ends with a frame end record or an abort record.
Inside a frame, lines begin with a line start record and end with a line end code.
Payload words between a line start and a line end are stored in arrival order.
Words outside a frame, and words inside a frame between a line end and the next line start, are discarded.

.. list-table::
   :header-rows: 1

   * - Record
     - Halfwords
   * - payload
     - the payload halfword
   * - frame start
     - code 0xFF01, a pad halfword 0xFF00 if the code sits in the low half of its word, then the stamp as two words, stamp bits 31:0 first
   * - line start
     - code 0xFF03, pad as for frame start, then the stamp as two words
   * - line end
     - code 0xFF04
   * - frame end
     - code 0xFF02, then pad halfwords 0xFF00 up to the next beat boundary
   * - abort
     - code 0xFF05, then pad halfwords 0xFF00 up to the next beat boundary
   * - abort for a frame start inside a frame
     - code 0xFF05, then the frame start record in the next halfword, without pad

A frame therefore starts at a beat boundary, with the word 0xFF00_FF01 and the two stamp words, unless it follows an abort for a frame start inside a frame.
Such a frame starts with the word 0xFF01_FF05, or with 0xFF00_FF01 behind a word that holds the abort code in its high half.
A sync word costs the packer up to two core cycles, a frame start inside a frame included, so the camera must send at least two payload or idle words between sync words, as every camera link does.
A line end, frame end or frame start inside a line ends that line and is handled as such.
A line start inside a line ends the open line without a line end code.
A line end outside a line is discarded.

Aborts
~~~~~~

The lane closes an open frame with an abort record, and then discards every word until the next frame start, in these cases:

- The lane loses lock. The abort follows every word that was received before the loss.
- The lane clock is taken as stopped. The abort follows every word captured before the last four rising edges of the lane clock. The words of those four edges reach the core side after the abort, when the clock runs again.
- A frame start arrives inside a frame. The abort code is written first, then the new frame start record.
- A record or payload word finds no room in the lane's banks (overflow).

With no frame open, these cases write nothing.
Each abort record adds one to the abort count of ``LANE_EVENTS``, and each overflow one to its overflow count.

Overflow
~~~~~~~~

A lane holds 1,024 words in its two banks and 12 in its beat buffer.
A word's room is freed when it has been read from the banks.
Up to two more beats of any lane can wait in the drain's output register and skid buffer, and their room is already free.
With ``st_ready`` held at 0 from an empty block, a single active lane therefore takes 1,044 words before a word finds no room.
When a word that must be written finds no room, it is dropped together with the rest of the frame.
Room is checked for each 32-bit word, so a record can be cut short (for example a frame start code without its stamp), and the abort record then closes it.
A frame start whose first word finds no room opens no frame and writes no abort.
The abort record is written as soon as 4 words are free.
A frame start that arrives before that is discarded with its frame and is not counted as an overflow.
The lane holds 25 us of stall at 80 MHz for any line period of 200 lane words or more, with a frame boundary inside the stall.

Stamps
~~~~~~

A stamp is a value that ``time_bus`` held at a rising edge of ``core_clk``.
For a frame start or line start, the stamp's edge comes after the lane clock edge at which the last bit of the sync word was at the lane pins, and at most 5 lane cycles plus 5 core cycles after it.
Lane cycles are counted as rising edges of the lane clock, which covers a sync word held in the lane pipeline while the clock is stopped.
The sample is taken when the word reaches the core side, so a wait in the packer behind another record does not move it.
Abort records carry no stamp.

Storage link
------------

A beat is transferred on every rising edge of ``core_clk`` at which ``st_valid`` and ``st_ready`` are both 1.
Once ``st_valid`` is 1, it and ``st_data``, ``st_lane`` and ``st_restart`` hold until the beat is transferred.
While ``st_valid`` is 0, ``st_data``, ``st_lane`` and ``st_restart`` are undefined.
``st_ready`` may change in any cycle and may be 1 while ``st_valid`` is 0.

The beats of one lane leave in stream order.
If its three-entry beat buffer has room and no earlier beat of the lane waits to be read from the banks, a lane holds a beat whole at most 8 core cycles after the packer has written the beat's last word.
Lanes that hold whole beats are served round-robin, so no lane waits more than three other beats once its beat is ready.
With ``st_ready`` held at 1 and two or more lanes each holding whole beats, one beat leaves in every cycle.
The order between lanes is otherwise free.

Back channel
------------

Line code
~~~~~~~~~

Each ``laneN_bc`` carries Manchester-coded frames at 1 to 5 Mbit/s.
A bit is low in its first half and high in its second for 1, and high then low for 0.
The idle line is high.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - preamble
     - 8
     - 1, 0, 1, 0, 1, 0, 1, 0
   * - delimiter
     - 2
     - 1, 1
   * - direction
     - 1
     - 0 from the chip to the camera, 1 from the camera to the chip
   * - type
     - 2
     - most significant bit first. 0 start, 1 address, 2 data, 3 stop
   * - data
     - 8
     - most significant bit first. The address byte with its read/write bit, or the data byte. 0 for start and stop
   * - acknowledge
     - 1
     - the I2C acknowledge bit as on the bus, 0 for an acknowledge
   * - parity
     - 1
     - the exclusive OR of direction to parity is 0

At least 4 bit times of idle separate frames.
With the reset loop gains, the receiver tracks a rate within 2% of the rate programmed in ``BC_CONFIG``.
A frame is dropped and adds one to the frame error count of ``LANE_EVENTS`` when its parity is bad, when a bit has no mid-bit transition, or when its preamble or delimiter is wrong.
A low glitch on the idle line counts in the same way.
A frame is received only after the line has been idle for at least two bit times, and a frame that starts earlier is lost without being counted.
After a reset the two bit times are counted from the edge at which the receiver leaves reset.

Events
~~~~~~

Each good frame becomes one event, stamped with a value that ``time_bus`` held at an edge between the end of the frame's parity bit and 16 core cycles later.
Events enter a log of 16 entries in the order in which the arbiter takes them.
The events of one lane enter in the order of their frames.
Events of several lanes that are ready in the same cycle are taken round-robin, one a cycle, and their order is otherwise free.
An event that finds the log full at the start of a cycle is dropped and counted in ``EVENT_STATUS``, even if the same cycle reads an entry out.

Register port
-------------

Protocol
~~~~~~~~

A request is presented by raising ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``.
The request and its fields must hold up to and including the cycle in which ``reg_ack`` is 1.
In the cycle after that, ``reg_req`` is either 0 or the start of a new request.

Edges are counted from the rising edge ``t`` of ``core_clk`` at which ``reg_req`` is first sampled at 1.
``reg_ack`` is 1 for exactly one cycle, from edge ``t + 2`` to edge ``t + 3``.
For a read, ``reg_rdata`` carries the data in that cycle and is 0 otherwise.
The samples of ``reg_req`` at edges ``t + 1`` to ``t + 3`` belong to the same request, and the next request can be first sampled at edge ``t + 4``.
Back-to-back requests therefore take four cycles each.
A write takes effect at edge ``t + 2``.
A read returns the register's value in the cycle from edge ``t + 1`` to edge ``t + 2``, before any effect of that cycle.
Unused addresses read 0 and ignore writes, and writes to read-only registers are ignored.
Bits that a register does not define read 0 and ignore writes, and no register uses ``reg_wdata[31:24]``.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4354_4150
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bits 3:0 lane reset, one bit a lane
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000_2222
     - four bits a lane at bits ``4N+3:4N``: bit 0 locked, bit 1 lane side in reset, bit 2 lane clock running, bit 3 zero
   * - 0x03
     - ``CLOCK_TIMEOUT``
     - RW
     - 256
     - bits 15:0, core cycles without lane clock activity before the clock is taken as stopped
   * - 0x04
     - ``BC_CONFIG``
     - RW
     - 0x0042_0635
     - bits 15:0 rate step, bits 19:16 proportional shift, bits 23:20 integral shift
   * - 0x05
     - ``EVENT_STATUS``
     - RO
     - 0
     - bits 4:0 entries in the log, bits 31:16 dropped events, holding at 0xFFFF
   * - 0x08
     - ``EVENT_DATA0``
     - RO
     - 0
     - stamp bits 31:0 of the oldest entry
   * - 0x09
     - ``EVENT_DATA1``
     - RO
     - 0
     - stamp bits 63:32 of the oldest entry
   * - 0x0A
     - ``EVENT_DATA2``
     - RO
     - 0
     - the oldest entry's event. Reading it removes the entry
   * - 0x10 + N
     - ``LANE_CONFIG``
     - RW
     - 0x24
     - bits 3:0 match count, bits 7:4 miss count
   * - 0x14 + N
     - ``LANE_WORD_ERRORS``
     - RO
     - 0
     - bits 15:0 word errors, holding at 0xFFFF
   * - 0x18 + N
     - ``LANE_EVENTS``
     - RO
     - 0
     - bits 7:0 abort records, bits 15:8 overflows, bits 23:16 back-channel frame errors, each holding at 0xFF

The lane counters clear on ``core_rst_n`` and on that lane's reset.
A word error counts in the cycle in which the packer stores or discards the word, and an overflow in the cycle in which a word finds no room.
An abort counts in the cycle in which the last word of its record is written, also after a wait for room.
A back-channel frame error counts at the end of a bit without a mid-bit transition, and otherwise in the cycle in which a good frame would have been stamped.

``STATUS`` locked reads 1 only while the lane is locked, its clock is running and its lane side is out of reset.
Locked follows a change of lock within 3 lane cycles plus 8 core cycles of the rising edge that captured the last bit of the word causing it.
Clock running reads 1 within 2 lane cycles plus 8 core cycles once the clock runs and the lane side is out of reset.
While its lane side is in reset, after ``core_rst_n`` or its ``CONTROL`` bit, a lane reads 2, whether or not its clock runs.
Bit 1 clears when the lane side's reset synchronizer releases, after the second rising edge of the lane clock and at most 3 core cycles after the third.

``EVENT_DATA2`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - data byte
   * - 8
     - acknowledge bit
   * - 10:9
     - type
   * - 11
     - direction
   * - 13:12
     - lane
   * - 30:14
     - zero
   * - 31
     - 1 when the entry exists

Reading ``EVENT_DATA2`` with an empty log returns 0 and changes nothing.
The oldest entry changes only when ``EVENT_DATA2`` is read or when an event enters an empty log.
Once ``EVENT_STATUS`` shows at least one entry, reads of ``EVENT_DATA0``, ``EVENT_DATA1`` and ``EVENT_DATA2`` in that order therefore return one whole entry, whatever the arbiter writes between them.
``EVENT_DATA0`` and ``EVENT_DATA1`` read 0 with an empty log.
An event written in the same cycle as a read of ``EVENT_DATA2`` is kept, and ``EVENT_STATUS`` counts both changes.

The rate step is ``round(rate * 65536 / 82.5 MHz)``, 794 to 3972 for 1 to 5 Mbit/s.
The reset value 1589 gives 2 Mbit/s.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

The register port takes one request at a time, so requests meet only the block's own activity.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a counter or status read in the cycle of a change
     - the read returns the value before the change
   * - ``LANE_CONFIG`` read while its value is on the way to the lane
     - the read returns the last written value
   * - ``LANE_CONFIG`` written twice before the first value reaches the lane
     - the lane applies the second value, and may apply the first before it
   * - ``LANE_CONFIG`` written while the lane clock is stopped or the lane side is in reset
     - the lane applies the value once its lane side runs
   * - ``CONTROL`` sets a lane reset while a ``LANE_CONFIG`` value is on the way
     - the transfer starts again when the lane side leaves reset, and the lane runs with the reset values until it arrives
   * - ``CONTROL`` clears a lane reset while a ``LANE_CONFIG`` write is pending
     - the lane applies the value after it leaves reset
   * - ``CLOCK_TIMEOUT`` written while a lane clock is quiet
     - the new value applies from edge ``t + 2``, and a value not above the count reached by then takes the clock as stopped at edge ``t + 3``
   * - ``BC_CONFIG`` written while a frame is being received
     - the receivers use the new rate step and shifts from edge ``t + 2``, inside that frame too
   * - a lane reset during traffic
     - beats the drain has taken are delivered, the rest of the lane's stream is discarded without an abort record, and its next beat carries ``st_restart``
   * - a lane reset while the lane has events waiting
     - the waiting events are lost, and the lane's entries in the log are kept
   * - ``core_rst_n`` during a register request
     - no acknowledge, and a request still held when the reset ends is taken as a new one
   * - ``core_rst_n`` while ``st_valid`` is 1
     - ``st_valid`` falls at once and the beat is lost
   * - events of several lanes in one cycle
     - taken round-robin, one a cycle
   * - a read of ``EVENT_DATA2`` while the log is full
     - an event arriving in that cycle is dropped, later ones find room
   * - a read of ``EVENT_DATA2`` in the cycle an event is written
     - both take effect, and the read returns the oldest entry, or 0 if the log was empty, never the event being written
