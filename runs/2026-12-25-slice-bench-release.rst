Slice bench as sign-off bench, and the slice's release run
=========================================================

The slice's release run of 771c661 failed its mutant check, because a
release run leaves extra benches out and the slice bench was an extra bench::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

A hardened block may have a bench of its own instead of being tested where it
stands, so ``designs/rob_slice.json`` now names ``rob_slice_tb`` as the
slice's bench, and the extra bench is gone from ``signoff/rob_slice.toml``.
An ``[[extra_bench]]`` cannot carry ``instance``, so the top's bench could not
stay beside it::

   SIGNOFF ERROR: unknown setting extra_bench[].instance (did you mean extra_bench[].inc?)

Alone, the slice bench caught 24 of 30 (survivors 2, 8, 11, 16, 25 and 27).
Mutants 2 and 16 touch only the fence check of a drained connection, on
connections 7 and 0, and the bench's only fence on a drained connection was
on connection 4. The ``directed`` run now ends with a fence on every drained
connection in turn, each released within the bound and then finished. A
``workload`` run was added for the slice's power figure: 3,000 cycles with a
record whenever a credit is free and two done events in every cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Result
   * - ``--only design,bench,coverage,mutants`` (trial copy of the
       configuration, bench without the new cases)
     - 9b06a1f, on a copy of the configuration
     - 144 s of mutants
     - 24 of 30, 17 of 20
   * - ``--only design,bench,gatesim,coverage,mutants --out
       build/slice_bench_check``
     - daae46a
     - 225 s of mutants
     - PASS. 26 of 30, 17 of 20. Lines 100% (191), branches 100% (83),
       gate-level 10 of 10, ``bench_issue_per_kcycle`` 996
   * - ``--record -j 4``, whole run on ``slice-final-h``
     - daae46a
     - 25 min
     - SIGNOFF PASS, 28 checks
   * - ``--release -j 4`` on ``slice-final-h``
     - 30e4f7a
     - 22 min
     - SIGNOFF PASS, 29 checks

::

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run took 25 minutes against 57 before, because gate-level
simulation and mutants now run 0.5 s of slice bench in place of 24.5 s of the
top's bench.

The slice's power now comes from the slice bench's ``workload`` run, one
record a cycle on one slice, where before it came from ``u_slice_0`` in the
top's workload, which spreads the rate over eight slices. The figures that
follow from it moved, and ``runs/signoff.csv`` was written again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's bench (771c661)
     - Slice bench (daae46a)
   * - ``power_mw`` at TT
     - 8.54
     - 20.36
   * - Static drop, VDD and VSS
     - 0.186%, 0.195%
     - 0.376%, 0.369% (limit 0.5%)

The top's bench still runs every slice as RTL, and the top's power and drop
are unchanged by this. The slice's gate-level runs now use the slice bench
only, so the slice's netlist is no longer simulated inside the top's bench
at this level.
