Buffers in the routed ECO
=========================

The routed repair (``flow/eco.tcl`` and ``flow/eco_swap.tcl``) only swaps
threshold-voltage flavors, since an incremental route after sizing broke the
slice's wires in December (477,230 violations, see the record of the slice's
repair). A stage that inserts hold and slew buffers on the routed database
and routes them incrementally was written and tried on a copy of
``top-final-t``'s routed database, on 4 threads. It is not in the flow,
because no attempt reached a clean route.

The stage reads the routed database and the SPEF of the swap session,
removes fillers, keeps the clock tree and every placed cell fixed, and opens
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

The remaining violations are not understood. 277 of them are M1 spacing,
where the unedited database has 2, so they come with the edits, most likely
at the 34 new buffers, but their places were not read, because the router
writes its marker report only every fifth iteration. The routed database
itself is not clean to the router's own checker either: routed again with
no edit, it showed 143 violations at 30% of iteration 0. Each iteration
reroutes the whole top in about 15 minutes on 4 threads, however few nets
changed.

The next attempt stops the router after iteration 1 with a marker report
and locates the M1 spacing markers. Until an insertion routes clean, hold
and slew misses on a routed level are fixed by flavor swaps alone, and the
margins of the earlier stages are set so that none is left.
