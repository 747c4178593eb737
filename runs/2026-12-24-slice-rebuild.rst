Slice rebuild with port buffers, output loads and routing adjustments
=====================================================================

The slice was built again from synthesis (``slice-place-g`` to
``slice-grt-g``, commit b4bc521) to take in the changes that the routed
``slice-final-f`` predates: a buffer on every switching port, scan chains
that end on a flop with a reset, and three changes made for this run.

* Output loads from the routed top (design specification, Slice port
  budgets) in place of 4 fF on every output. ``cmpl_more`` alone carried
  23.4 fF of the top's wire, driven from an ``INVx1``.
* Repair to 20% below the kit's slew and capacitance limits, and a flow
  fanout limit of 24, in placement, the tree stage and global route. The
  net of ``place3421`` (a ``BUFx10`` with about 50 loads) had reached
  330.9 ps against 320 ps once routed.
* Global-route adjustments of 0.5 on M2, 0.35 on M3 and 0.2 above, in
  place of 0.25 on every layer, to leave M2 tracks for pin access.

Placement buffered the ports and split four high-fanout nets:

::

    [INFO RSZ-0027] Inserted 106 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 86 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 437 buffers in 4 nets.

On the tree of ``slice-final-f`` the new adjustments gave a global route
with no overflow (M2 at 67.6% of its adjusted capacity). Global route of the
rebuilt slice also had none, and its repair took setup from -83.4 ps (TNS
-74,950 ps) to +2.2 ps with 249 resized cells, 205 of them flavor swaps.

Detailed route
--------------

The first pass of the router is the figure that sets the run time:

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment
     - Violations after the first pass
     - M2 end-of-line keep-out
     - First pass
   * - ``slice-route-c``
     - 0.25 on every layer
     - 16,218
     - 5,247 (end-of-line on M2)
     - 28.6 min
   * - ``slice-route-g``
     - 0.5, 0.35, 0.2
     - 12,213
     - 3,843
     - 27.8 min

::

    [INFO DRT-0199]   Number of violations = 12213.
    eolKeepOut           0   3843      0    374      0    753      0     62      0      9

The adjustment cut the first pass's violations by a quarter but not its
time, and M2 end-of-line keep-out is still the largest class, so the cause
lies in pin access along the rows rather than in the global route's layer
assignment. Placement padding where pins crowd and a lower placement density
were not tried.

The run (``slice-route-g``, 8 threads, beside the top's route on 7) went
through four passes before it was stopped in the fifth to free the cores for
the top's final stages, so the rebuilt slice has no routed database:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 12,213
     - 27.8 min
   * - 1
     - 2,516
     - 51.7 min
   * - 2
     - 2,198
     - 37.3 min
   * - 3
     - 104
     - 28.0 min

``slice-route-c`` needed 3 h 05 min in all. The passes after the first take
as long as the first, so the time is set by how many violations each pass
leaves, and the remaining classes are M2 end-of-line keep-out and metal
spacing near the pins. The slice's figures in the records therefore remain
those of ``slice-final-f``.
