Top clock tree and routing on the placed slice's abstract
=========================================================

Run ``top-cts-a`` built the clock tree of ``rob_top`` on the abstract of the
placed slice (``slice-place-28b``) with ``make cts-rob_top``, at four threads
(11 min 47 s). A driver (``BUFx16f_ASAP7_75t_L``) stands in front of each
slice's clock pin, behind its root gate, and the generic tree stage then
balances the top's registers against the slice's pin arrival plus the
``max_clock_tree_path`` of its view. The stage failed in hold repair, and the
top was not routed.

.. list-table::
   :header-rows: 1

   * - Item (SS unless noted)
     - Root gate drives the pin
     - Driver at the pin
   * - Slice clock pin arrival
     - 3,211 to 3,599 ps
     - 553 to 617 ps
   * - Slew at the slice clock pin
     - beyond 1 ns
     - 510 to 517 ps
   * - Delay buffers from the tree builder
     - about 170 in one chain
     - 283
   * - Top registers (1,319), late rise
     - up to 4,310 ps
     - 989, mean 1,038, max 1,118 ps
   * - Registers against slice sinks (pin plus 448 ps)
     -
     - +2.1 ps
   * - Spread of registers and slice sinks
     -
     - 128.4 ps
   * - WNS, TNS after the tree
     -
     - -501.9 ps, -12,983 ps
   * - Hold after the tree, SS and FF
     -
     - -246.1 ps, -162.6 ps
   * - Setup after repair
     -
     - -324.6 ps
   * - Hold buffers
     -
     - 2,405, then RSZ-0060

The placed slice has no clock tree, so its view gives a clock pin of 470.7 fF
(the whole internal clock net) and a clock tree path of 0 ps early and
448 ps late (343 ps falling). No single cell of the kit drives that pin within
320 ps, and the root gate alone took 3.2 ns. With the driver, the late side
balances well, but the early side of the slice is 448 ps ahead of it. Hold
from the slices' outputs to the merges fails by up to 246 ps
(``u_slice_5`` to ``u_notice_merge.slice_grant[5]``), and hold repair runs
out of buffers. The enable of each root gate comes from registers that the
tree has delayed by about 450 ps against the gate's own clock pin, which
gives the worst setup path (``u_clock_ctrl.gen_slice[7].u_root_gate``,
-501.9 ps).

The top's tree can be balanced only against a view whose early and late clock
paths agree, that is, the slice's abstract from ``4_cts`` or later
(``SLICE_STAGE``). On such a view the driver at the pin may be dropped where
the root gate can drive the pin.

Global routing
--------------

OpenROAD's global router counts M7 as blocked over a block's whole outline,
although the slice's view blocks only M1 to M6. The slice is therefore read
as a core cell during global routing only (``flow/rob_top/route_class.tcl``)
and set back to a block before the database is written for detailed routing.
This keeps the pins on the slice's south edge and the scan ports on the die
edge, and it leaves the 64 scan nets to the normal router, with no second
routing step whose wires would have to be protected afterwards. As a core
cell, the slice's pins get their access points like a cell's (no pin without
one, 65 s on four threads), and M7 offers 1,542,015 tracks against 190,604
as a block.

Trial global routes on the placed top and on the top with the tree, with one
congestion iteration each, gave the overflow below. About 80% of it lies in
gcells of zero capacity, where horizontal wires cross a slice (only M3, M5
and M7 are free there), and most of the rest lies in the spine between
x = 240 and 320 um, around the clock entry and the central channel.

.. list-table::
   :header-rows: 1

   * - Layer
     - Placed
     - With tree
   * - M2
     - 1,410
     - 1,515
   * - M3
     - 39
     - 26
   * - M4
     - 2,103
     - 2,821
   * - M5
     - 8
     - 34
   * - M6
     - 8,041
     - 8,858
   * - M7
     - 35
     - 30
   * - Total
     - 11,636
     - 13,284

With the full congestion iterations, each extra iteration took 20 to 40 s,
and the router disabled the tree's non-default rules two nets at a time. Two
such runs were stopped, after 24 and 7 iterations, with overflow left. The
top's routing adjustment of 0.15 (0.25 in the slice) has not been tried.

Open
----

* The tree stage fails on this view, so global and detailed routing, the
  final stage, the GDS and the sign-off groups did not run.
* The spine's overflow with the tree is not solved. The delay chains and the
  trunk's non-default rules add to it, and both shrink on a clocked view.
* The balance report gives the late rise only, which is the slow corner's.
  Hold at FF was read from the tree stage's report.
* The slice's clock pin breaks the slew limit (320 ps) with any driver of the
  kit while its view comes from placement.
