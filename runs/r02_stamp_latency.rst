Bench: stamp latency behind an abort record
===========================================

The bench run ``test=faults`` (seed 4) failed the stamp latency budget of 5 lane plus 5 core cycles (123.1 ns) on lane 3:

::

   ERROR at 3030.250 ns: lane 3 stream 0 beat 26: stamp latency 142.246 ns (sync word at 2712.250 ns) over the budget of 123.105 ns
   ERROR at 3466.606 ns: lane 3 stream 0 beat 31: stamp latency 140.723 ns (sync word at 3162.250 ns) over the budget of 123.105 ns
   FIGURE stamp_latency_pct 117.69

A frame start inside a frame makes the packer write an abort record first, which pauses its pops for three to five cycles.
The packer sampled the stamp when it popped the sync entry, and the backlog left by the pause drains only at the 3% by which the core clock outruns an 80 MHz lane.
Line starts more than a hundred cycles later were still late.

Fix: the FIFO now makes entries visible one a cycle, and each frame start, line start and lock loss asks for its time sample as it becomes visible.
The sample waits in a four-entry queue in the packer until its entry is popped, so a wait in the packer no longer moves the stamp.

.. list-table::
   :header-rows: 1

   * - Commit
     - Worst stamp latency over the runs
     - ``test=faults``
   * - 130e24c, stamp at the pop
     - 117.69% of the budget
     - fail
   * - fbcac69, stamp as the entry becomes visible
     - 60.2% of the budget
     - pass
