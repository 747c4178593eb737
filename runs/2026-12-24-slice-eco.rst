Repair of the routed slice
==========================

The routed slice (``slice-route-c``) read -29.7 ps of setup at SS once
extracted, with 765 failing endpoints (TNS -3,531.7 ps), and met hold
(+30.8 ps at SS, +6.5 ps at FF). The ECO stage (``flow/eco.tcl``) repairs it
on the routed database.

Incremental routing
-------------------

The first version of the stage repaired with every move and rerouted the
nets whose pins had changed. Repair made 84 changes (77 threshold-voltage
swaps and 7 larger cells), so 290 nets lost their wires. The detailed router
then routed the whole block again over its existing wires:

::

    [INFO DRT-0184] Done with 134108 vertical wires in 4 frboxes and 98964 horizontal wires in 3 frboxes.
        Completing 20% with 0 violations.
        Completing 30% with 477230 violations.

The run was stopped there. The cause was not found.

Threshold-voltage swaps only
----------------------------

The kit's three flavors of a cell have the same outline and pin shapes and
differ only in their implant layers, so a flavor swap needs no new wires.
The stage now repairs setup with ``repair_timing -sequence vt_swap`` and
checks afterwards that no instance was added, moved or given other pins.
``global_route -start_incremental`` must be open during the swaps, since
the router's callback on ``swapMaster`` crashed without it (signal 11 in
``grt::GlobalRouter::addDirtyNet``).

In the first such run the swaps included registers. A flop made faster
broke hold on its scan path to the next flop at FF, which has no logic
(``u_context.gen_entry[6].head[4]`` to ``u_context.gen_entry[4].fence_valid``,
-2.2 ps in the final stage). The stage's own session still read +6.5 ps
there. Registers now keep their flavor.

Those runs made the swaps in the repair's own session. The slice's sign-off
then found 420 nets open in the GDS and the same 420 with partial
parasitics, and extraction counted 295,283 wires against 308,349 before the
repair. The global router's callbacks, which ``global_route
-start_incremental`` opens, had cut the wires of the nets on the swapped
cells. The same 155 swaps made with ``swapMaster`` alone, on a freshly read
routed database, kept all 308,349 wires. The repair session
(``flow/eco.tcl``) now only writes the list of swaps, and a second session
(``flow/eco_swap.tcl``) makes them on the routed database before any timing
or routing command and checks that each new master has the same pins.

The final stage stopped on the first run with ``DPL-0050`` (no fillers for
LVTN), since the fill list named only RVT fillers. It now offers the fillers
of all three flavors.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Routed, extracted
     - Swaps with registers, final
     - Without registers, in their own session, final
   * - Swaps
     - 
     - 145
     - 155
   * - Setup at SS
     - -29.7
     - +10.7
     - +10.1
   * - Hold at SS
     - +30.8
     - +2.3
     - +30.8
   * - Hold at FF
     - +6.5
     - -2.2
     - +6.5
   * - Wires extracted
     - 308,349
     - 295,283
     - 308,349
   * - SLVT share
     - 
     - 
     - 2.7%

The last column is run ``slice-final-e``: 25,810 instances, 71%
utilization, 168 clock gates, no banned cell and 2.7% SLVT. Register
latency spans 172.1 to 310.3 ps at SS and 104.1 to 171.9 ps at FF.

Not done
--------

* A hold miss after routing has no repair. Hold buffers need new wires, and
  the incremental route above did not work, so the stage reports such a
  miss and leaves it to sign-off.
* The reason for the incremental router's failure was not investigated.
