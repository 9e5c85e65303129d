Placement with lane guides: FIFO read path
==========================================

The first placement of the full RTL used placement guides that kept each lane's cells in its column.
Setup at ss_100C_1v60 with ideal clocks failed by 10 ns on core_clk and by 2.5 ns on lane1_clk:

::

   group                wns_ns     tns_ns    failing
   core_clk            -10.039  -3407.731        675
   lane1_clk            -2.457    -17.666         10
   asynchronous         -0.875   -240.097        663

The worst core path ran from the FIFO read pointer through the 32-entry storage select into the packer's decode and on to its stamp register enable, with a 4.1 ns stage on an undersized gate driving a long wire:

::

   lanes[2].lane_unit.fifo.read_binary[0]/Q         1.11
   lanes[2].lane_unit.fifo._805_/Y (o21ai_0)        11.26
   lanes[2].lane_unit.packer.stamp[18]/D            21.30   slack -10.04

The lane path ran through the aligner's search for a second matching offset, written as a chain over 20 offsets.
The asynchronous group came from ``scan_mode`` with a 6 ns input delay in the flow constraints, reaching the recovery checks through the reset synchronizers.

Fixes: the FIFO got a registered head, so the storage select and the packer's decode sit in separate cycles.
The two-match search became a tree of four groups of five.
``scan_mode`` and ``scan_en`` got a 1 ns input delay in the flow constraints, since they are static.
The guides were removed, because legalization moved guided cells by up to 450 um.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS
     - lane WNS
     - Note
   * - guided placement, commit 130e24c
     - -10.04 ns
     - -2.46 ns
     - FIFO select and packer in one cycle
   * - unguided placement, commit 4012f39
     - +0.34 ns
     - +0.73 ns
     - registered FIFO head, shallow two-match search

Hold was not repaired at this stage. The placed lanes do not follow their columns: the receivers gather in the west region and the packers and readers drift toward the centre.
