Top clock tree and routing on the slice's clocked view
======================================================

The top was rebuilt from synthesis on the abstract of the slice's clock tree
(``slice-cts-c``), with the select chains kept (see the top congestion record).
The view gives the slice's clock pin 7.85 fF and a clock tree path of
155.6 ps early and 261.0 ps late at SS, against 470 fF and 0 to 448 ps from
the placed slice.

Slice clock drivers
-------------------

``flow/rob_top/clock.tcl`` now inserts the driver in front of a slice's clock
pin only where the pin breaks the slew limit with the root gate driving it.
On this view no pin does, so every slice is clocked straight from its root
gate (``ICGx1_ASAP7_75t_R``):

::

    clock: u_slice_0/clk driven by its root gate, slew 121.0 ps
    clock: 0 of 8 slice clock pins with a driver

Runs
----

Run ``top-cts-c`` and ``top-grt-c`` used the flow's setup margin of 0 in
repair. The global route had no overflow with the normal congestion
iterations, but setup at SS came out at -37.2 ps, beyond the 20 ps that the
detailed-route stage accepts. A scratch session on that database, routed again
and repaired with a margin of 30 ps, went from -24.3 ps to +31.2 ps with 43
cells resized and 3 buffers, so the top's repair now aims 30 ps above zero
(``setup_margin`` in the top's settings). Runs ``top-place-d``, ``top-cts-d``
and ``top-grt-d`` were built with it, and placement is the same as in
``top-place-c``.

.. list-table::
   :header-rows: 1

   * - Item (SS unless noted)
     - ``top-cts-c``, ``top-grt-c``
     - ``top-cts-d``, ``top-grt-d``
   * - Setup after the tree, before repair
     - -225.2 ps, TNS -1,284.6 ps
     - same
   * - Hold after the tree, before repair, SS and FF
     - -137.7 ps, -109.3 ps
     - same
   * - Setup, hold SS, hold FF after the tree stage
     - -35.4, +15.5, +14.0 ps
     - 0.0, +26.1, +14.0 ps
   * - Hold buffers in the tree stage
     - 1,277
     - 1,338
   * - Slice clock pin arrival
     - 335.6 to 361.6 ps
     - 344.6 to 376.6 ps
   * - Top registers (1,319), late rise
     - 557.7, mean 634.3, max 743.8 ps
     - 630.0, mean 661.7, max 743.6 ps
   * - Registers against slice sinks (pin plus 261.0 ps)
     - +19.0 ps
     - +31.5 ps
   * - Spread of registers and slice sinks
     - 186.1 ps
     - 138.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup at global route, before and after repair
     - -72.0, -37.2 ps (TNS -64.7 ps)
     - -19.4, -11.7 ps (TNS -19.7 ps)
   * - Hold at global route, SS and FF
     - +4.0, -3.3 ps
     - +17.2, -6.2 ps (TNS -9.5 ps)
   * - Instances after global route
     - 6,942
     - 6,992

Both global routes ran ``global_route`` without ``-allow_congestion``, and
both finished it and its incremental pass with no GRT-0115 warning and no
congestion report, that is with zero overflow.

The tree builder added 134 delay buffers (132 on ``clk``) to bring the
ungated registers up to the slice sinks. The worst setup path at global route
runs from a reset pipeline register (``u_clock_ctrl.gen_slice[3].slice_stage_n``,
clocked at 780 ps through that delay chain) into the slice's ``rst_n``,
through the view's ``rst_n`` to ``busy`` arc (262 ps) and back to the slice's
root gate enable, whose clock arrives before the slice's own 261 ps of tree.
The skid gate and port gate enables of ``u_issue_steer`` follow. The worst
hold path at FF goes from ``u_cmpl_merge.skid2_valid`` to
``u_clock_ctrl.gen_slice[7].gate_stage_n`` (-6.2 ps).

The ``skew`` figures of the stage summary (518 to 554 ps at SS) count the
slices' clock pins as sinks with no insertion of their own. The spread in the
balance report, which adds the view's late insertion, is the one to read.

Detailed route
--------------

Run ``top-route-d`` started ``make route-rob_top`` from ``top-grt-d``
(within the 20 ps allowance) on four threads. The violations fell from 4,457
after the first pass to 20 after the fifth iteration, and stayed there:

::

    [INFO DRT-0199]   Number of violations = 1096.
    [INFO DRT-0199]   Number of violations = 975.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 20.

Every one of the 20 in ``5_2_route_drc.rpt-5.rpt`` is a short or a spacing
miss on M3 between a signal and VDD or VSS in the spine rows, that is against
the M3 pads (0.50 um wide) of the grid's stacks from M2 to M7. The seventh
(stubborn tiles) iteration took over 20 minutes and 17.5 GB, and it was
stopped at 70%, so no routed database was written and the final stage did
not run.

Open
----

* Detailed routing is not clean. The stacks' M3 pads are the likely fix:
  ``-max_columns 1`` on the M2 to M7 connection in ``flow/rob_top/grid.tcl``
  narrowed them in a trial route on the old outline and gave about a fifth
  more M3 and M5 capacity, but it needs a new grid, placement and tree, and a
  check of the stacks' resistance.
* Hold at FF after global route is -6.2 ps on one path, which the hold repair
  of the stage did not reach.
* The slice view's early and late clock paths differ by 105 ps, and hold
  repair after the tree took 1,338 buffers. Hold against the routed slice's
  own views has not been checked.
* The reset pipeline into each slice's root gate enable is the worst setup
  path, and it depends on the view's ``rst_n`` to ``busy`` arc.
* Equivalence, sign-off timing and static IR drop were not run. The GDS needs
  the slice's GDS and was not built.
