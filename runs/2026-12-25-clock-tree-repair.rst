Clock tree changed by setup repair
==================================

The clean run of ``make signoff`` at 9b06a1f (``top-signoff-a`` on
``slice-signoff-a``) spread the core registers over 106.2 ps at SS, against
the limit of 100 ps. The levels of record, built stage by stage, gave
70.8 ps. The report of the clean run put the slices' registers at different
offsets from their pins' common target:

::

   level      registers    min_ps    max_ps spread_ps
   rob_top         1319     615.4     662.5      47.1
   u_slice_3       4429     633.2     690.1      56.9
   u_slice_5       4429     611.5     668.4      56.9
   u_slice_6       4429     583.9     640.8      56.9
   u_slice_7       4429     633.2     690.1      56.9
   clock_skew: ss spread 106.2 ps over 36751 registers

At the tree stage the budget had put every slice pin within 20.5 ps of the
others (396.1 to 416.6 ps at SS, ``4_cts_balance.rpt``). On the routed top,
``u_slice_6`` was clocked about 50 ps early. Its clock path in the flat
design ran through seven ``BUFx4_ASAP7_75t_SL`` and an ``ICGx1_ASAP7_75t_SL``
root gate, where every other slice has the ``_L`` buffers and ``_R`` gate
that the tree stage placed. The databases of each stage show where the
flavors changed::

   4_cts.odb:   u_slice_6_clock_delay_02872=BUFx4_ASAP7_75t_L  (delay buffers, SL: 0)
   5_1_grt.odb: u_slice_6_clock_delay_02872=BUFx4_ASAP7_75t_SL (delay buffers, SL: 7)

Setup repair at global route had started from -4.6 ps and swapped the cells
ahead of ``u_slice_6``'s pin to the fastest flavor. The slice's view counts
its clock pin as the start of every path out of the slice, so a faster clock
to the pin mends such a path in the top's session and moves all 4,429
registers of the slice in the flat design.

Fix
---

After the tree and its balancing, every cell between a clock source and the
registers' clock pins is marked dont_touch (``protect_clock_network`` in
``flow/backend.tcl``, 2d9671b). The tree stage, global route and the routed
repair mark them before their repairs. On the top that is 708 cells.

The first build with the fix kept the marks in the database, and the final
stage's ``global_connect`` skipped the marked cells::

   [WARNING ODB-0383] balance_buffer_572936 is marked do not touch and will be skipped in global connections.
   fail pins: 1276 supply pins are on no net of their kind (global_connect ties cells that were added late)

The marks now come off after each stage's repairs (58b8138), and the top was
built again from the tree stage. Its tree stage and global route gave the
same figures as the first build.

Result
------

``top-final-t`` was built with the fix from the placement of the clean run
(tree stage to final, 8 threads) on the slice of the clean run, which is the
top that ``make signoff`` builds at this commit. Global route started its
repair at +0.5 ps and ended at +17.1 ps, the routed repair read +19.9 ps,
and no delay buffer or root gate of the final netlist is SLVT (8 in
``top-signoff-a``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-a``
     - ``top-final-t``
   * - Slice pins' spread at SS (flat, from the registers' earliest arrival)
     - 49.3 ps
     - 23.5 ps
   * - Core registers' spread at SS
     - 106.2 ps (FAIL)
     - 80.4 ps (PASS)
   * - Core registers' spread at FF
     - 58.7 ps
     - 59.3 ps
   * - Top setup after the routed repair
     - +17.3 ps
     - +19.9 ps

::

   clock_skew: ss spread 80.4 ps over 36751 registers, pair skew setup 367.4 ps hold 249.2 ps, limit 100 ps
   clock_skew: PASS ss
   clock_skew: ff spread 59.3 ps over 36751 registers, pair skew setup 207.4 ps hold 141.8 ps, limit 100 ps
   clock_skew: PASS ff

The slice of the clean run spreads its own registers over 56.9 ps at SS,
where ``slice-final-h`` spreads them over 39.7 ps, so most of the 80.4 ps now
lies inside the slice. A whole ``make signoff`` at this commit has not run.

The slice's tree stage and global route were run again at 58b8138 from the
clean run's placement, on 8 threads as ``make signoff`` runs them. They kept
1,198 tree cells from repair and gave the same stage summaries as the clean
run (``4_cts_summary.rpt`` and ``5_1_grt_summary.rpt`` equal), so the marks
leave the slice as it was built.
