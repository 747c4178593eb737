Routed top on the routed slice
==============================

The top was built again from its floorplan on the abstract of the routed
slice (``SLICE_STAGE=5_2_route``, LEF identical to the final slice's), with
two changes, and routed with no router violation. Its final views were timed
on the abstract of ``slice-final-f``.

Power grid stacks
-----------------

In ``top-route-d`` detailed routing stopped at 20 shorts and spacing misses
on M3 between signals and the M3 pads (0.50 um wide) of the grid's stacks
from M2 to M7 in the spine. The connection now uses one cut column
(``add_pdn_connect -max_columns 1`` in ``flow/rob_top/grid.tcl``), which
leaves pads one cut wide. Run ``top-route-e`` on eight threads converged in
1 h 11 min:

::

    [INFO DRT-0199]   Number of violations = 4223.
    [INFO DRT-0199]   Number of violations = 1092.
    [INFO DRT-0199]   Number of violations = 699.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 router violations, every net routed

Repair rounds at global route
-----------------------------

The first global route on the new placement (``top-grt-e``) repaired setup
to -2.7 ps, but after hold repair (71 buffers) and legalization it read
-75.3 ps. Legalization in the spine, at 88% utilization, had moved a cell
36.2 um, and the worst path was the skid gate enable of ``u_issue_steer``,
whose launch flop's clock net then had 76 ps of wire delay. The global route
stage now repeats repair and legalization on the new routes while either
slack is negative, up to ``grt_repair_rounds`` (3 for the top, 1 for the
slice). In ``top-grt-f`` the second round ended at +20.2 ps, with a largest
move of 2.7 um, and the third was not needed.

Routed timing and the ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``top-grt-e``
     - ``top-grt-f``
     - routed, extracted
     - ``top-final-g``
   * - Setup at SS
     - -75.3
     - +20.2
     - +15.3
     - +15.3
   * - Hold at SS
     - +22.7
     - +43.8
     - +22.5
     - +31.7
   * - Hold at FF
     - -3.3
     - +14.8
     - -9.3 (TNS -14.9)
     - -5.6

The ECO stage found no setup to repair. It gave the drivers of 14 nets over
the slew limit their SLVT flavor (4 were not SLVT yet), and it slowed one
reset pipeline flop (``u_clock_ctrl.gen_slice[4].slice_stage_n``) for the
-9.3 ps hold miss on its scan path. The remaining -5.6 ps at FF is the scan
path from ``u_done_steer.port0_data[1]`` to
``u_done_steer.gen_slice[0].steer0_data[5]``: no logic, an RVT flop, and a
capture clock 63 ps later through the steering register's gated branch. Only
a hold buffer mends it, and the ECO adds none.

``top-final-g`` has 7,058 instances, 50 clock gates, 88% utilization in the
spine, no banned cell and 4.9% SLVT. Register latency spans 273.1 to
628.5 ps at SS, which counts the slices' clock pins as sinks.

Not done
--------

* The FF hold miss above.
* The top was placed before ports were buffered at placement (6f7afce).
