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

Stream-out of the mirrored slices
---------------------------------

The first whole signoff run of the top failed LVS and DRC with
``gds/cells: u_slice_4 (rob_slice) is not at its place in the GDS ... only
the GDS has a rob_slice at 3.888 0.000 um``. KLayout's DEF reader had placed
the four MX slices (``FS`` in the DEF) at their DEF location with a mirror and
no shift by the slice's height, so they lay below the die. ``flow/gds.py``
now places every ``CLASS BLOCK`` macro again from the DEF's location and
orientation. The slice's SRAMs, placed ``FN`` and ``N``, land exactly where
they did before.

Whole signoff runs
------------------

The second whole run of the top (GDS of 711377e) ended in SIGNOFF OPEN: 25
checks pass, DRC and LVS among them, and slack, clocks, electrical and levels
fail on their pending rows only.

::

    OPEN  electrical   8 of 13 items passed
    OPEN  slack        28 of 30 items passed
    OPEN  clocks       11 of 16 items passed
    PASS  drc          3 of 3 items passed, 2758 s
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN rob_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

The project's scripts on the final levels gave:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
   * - Flat timing, func, SS setup
     - -136.8 ps (TNS -2,132.6 ps)
     - 0
   * - Flat timing, func, FF hold
     - -10.3 ps
     - 0
   * - Flat timing, shift, SS and FF
     - +470.0/+42.1 ps, +723.7/+17.0 ps
     - 0
   * - Core register spread, SS and FF
     - 168.9 ps, 104.8 ps
     - 100 ps
   * - Idle power at TT
     - 10.6%
     - 15%
   * - Static IR drop summed, VDD and VSS
     - 0.779%, 0.518%
     - 2.5%

The flat setup miss runs from ``u_slice_0/u_formatter.queue_count[0]``
through three gates to an INVx1 that drives the slice's completion valid pin
and 31 fF of the top's wire (297 ps of slew), and then through the top's
arbiter to ``u_cmpl_merge.last_grant[6]``. The slice's register is clocked
at 612.9 ps and the top's at 435 ps. Neither level sees this path as it is:
the slice's budget counts 4 fF and 0.45 ns outside the pin, and the top reads
the slice's view. The flat hold miss at FF runs from ``scan_in[3]`` into the
slice's first scan flop in the ``func`` mode.

Not done
--------

* The FF hold miss above, the flat timing misses and the skew through the
  hierarchy.
* Data and clock-pin slew and port skew at the top (see ``signoff/pending``).
* The top was placed before ports were buffered at placement (6f7afce).
* ``make signoff`` was not run whole; the stages ran one by one.
