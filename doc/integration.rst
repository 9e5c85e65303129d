CTAP integration notes
======================

``ctap`` is delivered as a hard block with its GDS, LEF, Liberty views for the slow, typical and fast corners, the netlist, parasitics and the constraints of both modes.
The block is placed between the analog front end on its south side and the storage fabric on its north side.

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, on met5 straps that run across the whole block, macros included.
The parent grid connects to these straps.
The SRAM macros take their supply on met4 through the block's own met5 straps.
The static drop limit of 3% per rail is the block's share, measured with the supply fed at its met5 straps.

Routing
-------

Signals inside the block use met1 to met4.
The parent may route over the block on met5 only, between the block's supply straps.

Pins
----

The lane pins of lane ``N`` lie in one group on the south edge, centred on that lane's column, with ``laneN_clk`` in the middle of the data pins and ``laneN_bc`` at the east end of the group.
Each lane's capture flops are placed next to its pins, so the front end must route each lane's clock and data to the block edge with matched lengths.
The storage-link pins are centred on the north edge.
The clock, reset, time bus, register port and scan pins are on the west edge, with ``core_clk`` level with the channel between the two rows of macros.

Clocks and resets
-----------------

``core_clk`` is balanced inside the block to one insertion delay for every sink, and the port budgets count from the mean arrival at the block's port registers.
The parent clock tree must treat the block's ``core_clk`` pin as a sink with that insertion delay, which the Liberty view gives.
The lane clocks are forwarded clocks and are not balanced against anything outside the block.
``core_rst_n`` is asynchronous and must stay low for at least 4 core cycles.

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and ``core_clk`` carries the 25 MHz scan clock to every flop, the lane domains included.
The eight chains run from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 3 hold lane 0 to 3's flops, and chains 4 to 7 the core domain.
The chain order is given in the chain report of the build.
