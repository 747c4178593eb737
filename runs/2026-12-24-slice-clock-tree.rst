Slice clock tree and first global route
=======================================

Run ``slice-cts-a`` built the slice's tree from a copy of ``slice-place-28b``
(before ``scan_en`` was buffered at placement) with ``make cts-rob_slice``,
clock wires estimated on M5 and the ring macros' clock pins hung on a leaf of
the register tree after the tree was built. Run ``slice-grt-a`` routed it
globally.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS at SS (ps)
     - Hold SS / FF (ps)
     - Skew SS / FF (ps)
     - Register latency at SS (ps)
     - Instances
   * - after the tree, macros on a far leaf
     - -136.9 / -33,001
     - -103.2 / -134.8
     - 257 / 188
     - 216 to 427
     - 23,105
   * - after the tree, macros on the nearest leaf
     - -136.9 / -32,957
     - -62.1 / -38.6
     - 200 / 133
     - 216 to 332
     - 23,105
   * - after repair (``4_cts``)
     - +1.0 / 0
     - +32.4 / +13.3
     - 200 / 133
     - 213 to 328
     - 25,461
   * - global route, before its repair
     - -63.1 / -44,358
     - +31.6 / +8.7
     - 203 / 135
     - 219 to 337
     - 25,461

Setup repair after the tree made 154 resizes, 144 of them Vt swaps, in about
17 minutes. Hold repair added 940 buffers in about 20 minutes against a 15 ps
margin, with ``scan_en`` free so that the scan chains were repaired as well.
The worst setup path after the tree ended on the pick register's clock gate
enable (``u_scanner.u_pick_gate.u_icg/ENA``), which is clocked ahead of the
registers that launch into it.

The tree builder treats the 168 clock gates as the sinks of one tree and
builds each gated net as a subtree of its own, and the 52 ungated registers
sit on another tree behind six delay buffers. The groups end up 100 to 200 ps
apart, which is the skew above and costs setup on paths from a late group to
an early one (the worst path at global route starts at a done input register
clocked at 307 ps). ``-balance_levels`` did not change it in a second run
(200.3 ps at SS). The skew is the main open item of the clock tree: the
target across the hierarchy is 100 ps.

The global route had no overflow. The run was stopped during its repair,
because ``scan_en`` had been found unbuffered (a 40.9 ns slew at the scan
enable pins), so detailed routing did not start from it.

Run ``slice-cts-b`` repeated the tree on ``slice-place-28c``, whose
``scan_en`` is buffered, with ``-balance_levels`` added to the tree builder.
It ended at -1.1 ps setup (TNS -3.7 ps), +33.7 ps hold at SS and +11.2 ps at
FF, with 25,855 instances and the same 200 ps of skew at SS (register latency
210 to 328 ps). Its global route (no overflow) read -46.1 ps of setup before
repair. The setup repair that follows had made fewer than 1,200 moves after
50 minutes on eight threads and was stopped; a stack sample showed it in
``Search::findArrivals1`` under ``RepairSetup::repairSetup_Legacy``, so each
move updates arrivals across the design. Port budgets that count from the
mean register clock arrival may be the cause, since every change on a clock
path moves them; this was not tested. Detailed routing was not started.
