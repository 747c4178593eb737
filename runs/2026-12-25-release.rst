Release runs of slice-final-h and top-final-p
=============================================

The hand-off was taken from the best routed databases, ``slice-final-h``
(scripts of 695dc20) and ``top-final-p`` (40c1142, on the slice's views of
1bd82e4). ``make signoff`` was not run whole from a clean checkout, so these
are whole signoff runs on databases built stage by stage with the committed
scripts.

Whole signoff runs
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Commit
     - Time
     - Verdict
   * - ``rob_slice``
     - ``signoff run signoff/rob_slice.toml --record -j 4``
     - 771c661
     - 57 min, beside the top's runs
     - SIGNOFF PASS
   * - ``rob_slice``
     - ``signoff run signoff/rob_slice.toml --release -j 2``
     - 771c661
     - 67 min, beside the top's runs
     - SIGNOFF FAIL on mutants
   * - ``rob_top``
     - ``signoff run signoff/rob_top.toml --record -j 5``
     - 36978a1
     - 61 min, beside the slice's release run
     - SIGNOFF PASS
   * - ``rob_top``
     - ``signoff run signoff/rob_top.toml --release -j 6``
     - a6158e8
     - 52 min
     - SIGNOFF FAIL on levels

::

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rob_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The slice's release run leaves its extra bench out, as the release bars
require, so the ``all`` mutant draw catches 25 of 30 against a bar of 26
there, while the whole run with the slice bench catches 26::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivor that the slice bench catches, number 10, holds ``busy`` high,
which only the slice's own ports show (doc/verification.rst). A pending row
for the release miss would fail the whole run, which has nothing under it,
so none is listed. The top's release run passes every check of its own,
the five goals among them, and fails its level check on the slice's release
run::

   fail rob_slice: /var/cache/rob-build/release/rob_slice/report.json says FAIL

Target scripts
--------------

On ``top-final-p`` with ``slice-final-h``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - PASS. ``func`` SS setup +2.5 ps, hold +29.8 ps; FF setup +341.1 ps,
       hold +4.7 ps. ``shift`` SS +393.3/+68.2 ps, FF +685.2/+26.1 ps.
   * - ``make clock-skew``
     - PASS. Spread 62.3 ps at SS and 47.3 ps at FF over 36,751 registers.
   * - ``make idle-power``
     - FAIL. 15.09% (2.2852 mW idle against 15.1444 mW, TT).
   * - ``make ir-sum``
     - PASS. VDD 0.868% (top) + 0.186% (slice) = 1.054%, VSS 0.575% +
       0.195% = 0.769%, against 2.5%.
   * - ``make cell-report-final``
     - PASS. 0 banned instances; SLVT 2.3% (slice), 2.7% (top).
   * - ``make scan-shift-rob_top``
     - PASS. 35 chains shift 36,826 flops.
   * - ``make reset-xcheck``
     - PASS. No control output unknown after reset, 400 cycles.
   * - ``check_floorplan`` on ``6_final.odb`` of the top
     - PASS. Fences 39.2 to 39.3% full.

Cell list, from the release run's final netlists::

   level rob_slice
     cells            26200
     flops            4429
     clock gates      168
     RVT              21282 (81.2%)
     LVT              4315 (16.5%)
     SLVT             603 (2.3%)
     PASS rob_slice: 0 problem(s), SLVT 2.3%
   level rob_top
     cells            8738
     flops            1394
     clock gates      50
     macro rob_slice  8
     RVT              6324 (72.4%)
     LVT              2178 (24.9%)
     SLVT             236 (2.7%)
     PASS rob_top: 0 problem(s), SLVT 2.7%

Views
-----

``make views`` wrote and checked 22 views from the two databases into
``build/views/`` with their manifest::

   views: build/views/rob_top/rob_top.gds 471.258 x 147.470 um, 178 cells, 8 x rob_slice
   views: 22 views checked, manifest build/views/manifest.rst
