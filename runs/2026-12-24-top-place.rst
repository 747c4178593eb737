Top placement on the slice's abstract
=====================================

Run ``top-place-a`` placed ``rob_top`` (commit fb0d258) on the abstract of
the placed slice (``slice-place-28b``) with ``make place-rob_top``, at SS with
ideal clocks, 5% derates and 33 ps of setup uncertainty. It took 19 minutes
on four threads.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - WNS, TNS at SS
     - +27.4 ps, 0
   * - Standard cells
     - 5,697 (1,394 flops, 48 clock gates, 1,586 buffers)
   * - Taps and end caps
     - 5,658
   * - Cells in the spine
     - 830 of 4,926 um2 (16.8%), and 116 um2 outside it
   * - Scan chains
     - 32: 626 flops, 33: 693 flops (``clk``), 34: 75 flops (``ring_clk``)
   * - Congestion estimate
     - 8,357 overflow, all on the 64 slice scan nets

The worst path starts at the issue port register and ends at the skid entry's
clock gate enable (+27.4 ps): the port's slice decode meets the credit
counters, which are placed beside their slices, and comes back to the west
end. A registered credit flag per slice, computed from the counter's next
value, would take the long wire out of that cycle if the slack is lost after
the clock tree.

The global router blocks the whole outline of a block on every layer, M7
included, so the slices' scan nets, which reach the slices from the die edge
over them on M7, overflow. With the slice marked as a core cell for the
estimate, M7's capacity rises from 190,604 to 1,542,015 and the overflow
falls to 74 (M6 44, M3 17, M5 11, M4 2). The top is not routed yet, and the
way to route those nets (a different cell class for global routing only, or
ports in the channels) is open.

The spine's 38 rows are set by the buses, not by its cells, so its cells fill
only 16.8% of it against the 58% starting utilization of the plan. Hold and
routing were not checked.
