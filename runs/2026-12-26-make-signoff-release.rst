make signoff with the release bars at 94ab034
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of 94ab034
with an empty ``build/``, from 09:53 to 14:55 on 26 December, with the
locked limits beside the clone. It rebuilt both levels from RTL to GDS,
ran each level's whole signoff run with the release bars, and ran every
target script on the final data. Every step passed, and both levels give
SIGNOFF PASS. This is the first run of ``make signoff`` that passed as a
whole, so the design is signed off at 94ab034. Release 1.0 is taken from
it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Slice, RTL to GDS
     - pass. Route on 8 threads, 12,261 violations after the first pass
       and 0 at the end. ``6_final.odb`` has the sha256 of
       ``slice-signoff-b`` (20cbdb9b)
     - 12,509 s
   * - Slice views, three corners
     - pass
     - 183 s
   * - Top, synthesis to GDS, on those views
     - pass. Route 31 min on 8 threads, 4,571 violations after the first
       pass and 0 at the end. Flat repair stage: flat setup +10.8 ps at
       SS, no swap
     - 3,466 s
   * - Slice's release run (beside the top's build)
     - SIGNOFF PASS, 29 checks
     - 567 s
   * - Slice scan shift
     - pass, 4 chains, 4,429 flops
     - 85 s
   * - Top's release run
     - SIGNOFF PASS, 30 checks, the level check on the slice's release
       run among them. Setup +29.1 ps, hold +15.6 ps at FF, clock slew
       45.7 ps at TT, port skew 20.0 ps at SS
     - 1,969 s
   * - Floorplan check of the routed top
     - pass
     - 91 s
   * - Cell report
     - pass, 0 banned cells, SLVT 2.3% (slice) and 2.5% (top)
     - 2 s
   * - Flat timing
     - pass. ``func`` SS setup +10.8 ps, hold +33.3 ps; FF +341.9 and
       +3.9 ps. ``shift`` SS +387.8/+63.3 ps, FF +688.5/+25.6 ps
     - 1,732 s
   * - Clock skew through the hierarchy
     - pass. Spread 80.7 ps at SS and 59.4 ps at FF over 36,751 registers
     - 1,289 s
   * - Idle power
     - pass, 9.9% (1.2686 mW against 12.8658 mW)
     - 937 s
   * - Top scan shift
     - pass, 35 chains, 36,826 flops
     - 985 s
   * - Reset four-state run
     - pass
     - 79 s
   * - Static drop summed over the levels
     - pass, 0.725% (VDD) and 0.787% (VSS)
     - 0 s
   * - Whole run
     - pass
     - 18,127 s (5 h 2 min)

::

   build-slice    pass   12509 s  gds-rob_slice
   abstract       pass     183 s  abstract-rob_slice
   build-top      pass    3466 s  gds-rob_top
   scan-slice     pass      85 s  scan-shift-rob_slice
   signoff-slice  pass     567 s  signoff-run-rob_slice
   cell-report    pass       2 s  cell-report-final
   clock-skew     pass    1289 s  clock-skew
   flat-timing    pass    1732 s  flat-timing
   floorplan-top  pass      91 s  check-floorplan-final-rob_top
   idle-power     pass     937 s  idle-power
   reset-xcheck   pass      79 s  reset-xcheck
   scan-top       pass     985 s  scan-shift-rob_top
   signoff-top    pass    1969 s  signoff-run-rob_top
   ir-sum         pass       0 s  ir-sum
   whole run 18127 s
   verdict: SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict: SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Levels
------

The slice is ``slice-signoff-c``. It is bit for bit ``slice-signoff-b``,
which ``make signoff`` built at f23a1da: the route repeated its counts
pass for pass, and the final database has the same sha256. The slice's
figures are therefore unchanged (setup +7.5 ps, hold +28.8 ps at SS and
+3.7 ps at FF, 26,092 instances).

The top is ``top-signoff-c``. As in the two runs before it, the top is
not bit for bit the run before. The first pass of its route had 4,571
violations, against 4,461 in ``top-signoff-b`` and 4,372 in
``top-final-t``, from the same scripts on 8 threads. Its own figures
are setup +29.1 ps at SS, hold +52.8 ps (SS), +32.6 ps (TT) and +15.6 ps
(FF), clock slew 45.7 ps at TT, port skew 20.0 ps at SS, 8,814 instances,
1,206.3 um2 of cell area and an IR drop of 0.372% (VDD) and 0.418% (VSS).
Against ``top-signoff-b``, setup is 4.5 ps better and FF hold 2.1 ps
worse.

The slice's level check at the top read the slice's release run in
``build/signoff/rob_slice``, which ended in the wave before the top's run
started, so the level check passed this time without a second run.

Cell list, from the final netlists (``make cell-report-final`` in the
run)::

   level rob_slice
     cells            26088
     flops            4429
     clock gates      168
     RVT              21241 (81.4%)
     LVT              4251 (16.3%)
     SLVT             596 (2.3%)
     PASS rob_slice: 0 problem(s), SLVT 2.3%
   level rob_top
     cells            8806
     flops            1394
     clock gates      50
     RVT              6395 (72.6%)
     LVT              2194 (24.9%)
     SLVT             217 (2.5%)
     PASS rob_top: 0 problem(s), SLVT 2.5%

Release bars and the lock
-------------------------

``SIGNOFF_FLAGS=--release`` passes ``--release`` to both signoff runs, so
the whole runs of ``make signoff`` are the release runs, and an open item
at either level would have failed the run. The clone stood beside the
locked limits, so the lock check ran at both levels and passed (2 of 2
items at the slice). In the run at f23a1da the clone had no lock beside it
and the check was not applicable.

Unchecked
---------

The ECO buffer stage (``make buffer-eco-rob_top``) is outside the flow's
chain and was not run. The views of the release were written from this
run's databases by ``make views`` afterwards (22 views checked), outside
``make signoff``.
