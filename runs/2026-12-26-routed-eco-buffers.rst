Buffers in the routed ECO
=========================

The routed repair (``flow/eco.tcl`` and ``flow/eco_swap.tcl``) only swaps
threshold-voltage flavors, since an incremental route after sizing broke the
slice's wires in December (477,230 violations, see the record of the slice's
repair). A stage that inserts hold and slew buffers on the routed database
and routes them incrementally was written and tried on a copy of
``top-final-t``'s routed database, on 4 threads. The first five attempts
failed. The ninth routed clean, and the stage is now ``make
buffer-eco-DESIGN`` (``flow/eco_route.tcl``), which writes
``5_3_eco_route.odb`` beside the flow's own databases and feeds no later
stage.

The stage reads the routed database and the SPEF of the swap session,
stops on any filler, keeps the clock tree and every placed cell fixed, and opens
the incremental global route. ``repair_design`` and ``repair_timing -hold``
with the top's hold margin of 25 ps then run, only the new cells are
legalized, the wires of every net whose pins changed are destroyed, and the
incremental global route is closed before ``detailed_route``. It stops on
any router marker, unrouted net or net without a wire.

Before the edits, by extraction::

   eco_route: routed setup 19.9 ps, hold 51.9 ps at ss and 16.0 ps at ff, 0 and 0 nets over the slew limit
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco_route: 34 cells added, 0 resized, 0 removed

The 39 endpoints lie between the extracted +16.0 ps and the margin of 25 ps.
The resizer reported 9 buffers, while the database gained 34 ``BUFx2``
cells, which was not explained. Legalizing moved cells by 4.5 um in all and
1.1 um at most, and 73 nets were left to route (68 edited, 5 that lost their
wires outside the edits).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Router violations
     - End
   * - 1
     - first version
     - none, the router was not reached
     - stopped, its own wire check compared pointer strings
   * - 2
     - extraction in the same session
     - 340,407 after iteration 0
     - signal 11
   * - 3
     - the swap session's SPEF read instead
     - 526 after iteration 0, 460 at 70% of iteration 1
     - stopped
   * - 4
     - nets of cells within 1 um of a new cell rerouted too (283 nets)
     - 730 after iteration 0
     - stopped, change taken back
   * - 5
     - as attempt 3
     - 526 after iteration 0, 392 after iteration 1
     - ``DRT-1231`` in iteration 2, on the scan input of a flop whose net
       was not edited

Extraction in the editing session rewrites the wires of the database (one
net went from 69 wire entries and 28 shapes to 30 and 4), which explains the
second attempt and is the likely cause of the slice's failure in December.
Reading the SPEF that the swap session wrote avoids it.

The sixth attempt stopped the router after iteration 1 with a marker
report and mapped each marker against the boxes of the new cells, grown by
0.1 um. None of the 277 M1 and 105 M2 spacing markers was there. Every one
named a clock net that carries the tree's spacing rule (``CTS_NDR_*``, 36 nm
on M1 against the layer's 18 nm), and 82 of the 88 nets with that rule had
markers, although no edit had touched them. One was a via on
``clknet_0_u_issue_steer.port_gated_clk`` 25 nm from ``VSS``. The router
reads such a wire back against the rule's spacing at the cell pins, where
the route that drew it had passed, and it leaves the wire as it is, so the
markers never clear. The router's own checker on the same database finds 2
markers on M1.

The stage now takes the rule off every net that keeps its wires, routes, and
puts the rule back, so the clock nets' shapes and rules are the same before
and after. The DRT-1231 retry was also checked in OpenROAD: ``findITerm``
resolves the pin name as the message prints it, and a second
``detailed_route`` in one session routes. No attempt met DRT-1231 again,
so the retry has not run in the stage.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Router violations by iteration
     - End
   * - 6
     - attempt 5, router stopped after iteration 1 with a marker report
     - 526, 392
     - markers located
   * - 7
     - spacing rules off for nets that keep their wires
     - 172, 10, 7, 0
     - clean
   * - 8
     - stricter checks of the router log and marker report
     - 172, 10, 7, 0
     - clean
   * - 9
     - clock-tree cells released after the repair (attempt 8 wrote 708
       of them still ``dont_touch``, which the final stage's supply
       connection skips)
     - 172, 10, 7, 0
     - clean, 23 min of detailed route, 9.6 GB

Attempt 9 is the committed stage::

   eco_route: 73 nets rerouted, 3 other nets rewritten by the router, 0 router violations, 0 open nets, every net routed

Timing after the written database was extracted, with ``scan_en`` free for
hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS (ps)
     - +19.9
     - +19.8
   * - Hold at SS (ps)
     - +51.9
     - +54.9
   * - Hold at FF (ps)
     - +16.0
     - +20.9
   * - FF hold endpoints under 20, 25 and 30 ps
     - 4, 39, 352
     - 0, 7, 320
   * - Nets over the slew limit, SS and FF
     - 0, 0
     - 0, 0

Seven FF endpoints stay between +20.9 ps and the margin of 25 ps after
extraction. The resizer's count of 9 buffers against 34 new cells is still
not explained.

Not run on the stage's output: the flat repair stage, the final stage, GDS,
the kit's DRC and LVS, signoff, shift-mode timing and TT. The slice, 8
threads, the slew branch of ``repair_design`` (it changed nothing here) and
the make rule itself (only ``make -n``) were not run either. The routed
levels of record need no buffer, so the stage stays out of the flow's
chain.

The make rule on the release's top
----------------------------------

``make buffer-eco-rob_top SLICE_STAGE=6_final`` was run on a copy of the
build that ``make signoff`` made at 94ab034 (``top-signoff-c``), from a
checkout of that commit, on 8 threads. Make went straight to the stage and
remade nothing before it. Without ``SLICE_STAGE=6_final`` a first attempt
began to rebuild the slice's abstract from ``3_place``, the make default,
and was stopped. The stage added 32 buffers and routed them clean::

   eco_route: 32 cells added, 0 resized, 0 removed
   eco_route: 69 nets to route
   eco_route: 88 nets keep their wires and leave their spacing rule for the route
   eco_route: 69 nets rerouted, 93 other nets rewritten by the router, 0 router violations, 0 open nets, every net routed
   eco_route: rerouted setup 29.1 ps, hold 55.9 ps at ss and 20.8 ps at ff, 0 and 0 nets over the slew limit

The detailed route took 16 min (158 violations after the first pass),
and the stage 20 min in all. FF hold went from +15.6 to +20.8 ps, and setup
stayed at +29.1 ps. The final stage, GDS and signoff were again not run on
its output, and the release keeps ``top-signoff-c`` without it.

After the shared route block moved into ``flow/eco_common.tcl``
---------------------------------------------------------------

The stage was run again at ea81159 on a copy of the same ``5_3_eco.odb``
and its parasitics, by the stage's own command line on 4 threads while other
runs shared the machine. It printed the same lines as above (32 cells added,
69 nets rerouted, 0 router violations, setup +29.1 ps, FF hold +20.8 ps).
The detailed route took 36 min and the stage 40 min. The final stage, GDS
and signoff were not run on its output.
