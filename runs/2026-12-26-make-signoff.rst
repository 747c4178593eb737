make signoff at f23a1da
=======================

``make signoff`` ran from a fresh clone of f23a1da with an empty
``build/``, from 02:24 to 07:57 on 26 December, beside other runs on the
machine (load 7 to 28 on 15 cores). It rebuilt both levels from RTL to GDS.
Both levels pass their whole signoff runs, and every target script passes
on the run's data. The run itself still ended in FAIL. In its last wave the
floorplan check's make rebuilt the slice's final stage, two other steps
stopped on the half-written SPEF, and the floorplan check was stopped by
hand.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Slice, RTL to GDS
     - pass. Route 2 h 38 min on 8 threads, 12,261 violations after the
       first pass and 0 at the end
     - 12,506 s
   * - Slice views, three corners
     - pass
     - 144 s
   * - Top, synthesis to GDS, on those views
     - pass. Flat repair stage: flat setup +7.5 ps at SS, no swap
     - 3,686 s
   * - Slice's whole signoff run (beside the top's build)
     - SIGNOFF PASS, 28 checks
     - 688 s
   * - Slice scan shift
     - pass, 4 chains, 4,429 flops
     - 77 s
   * - Top's whole signoff run
     - SIGNOFF PASS, 29 checks. Setup +24.6 ps, hold +17.7 ps at FF,
       clock slew 45.2 ps at TT, port skew 22.3 ps at SS
     - 3,636 s
   * - Cell report, reset four-state run
     - pass, pass
     - 2 and 146 s
   * - Idle power
     - pass, 9.9% (1.2674 mW against 12.8647 mW)
     - 1,623 s
   * - Top scan shift
     - pass, 35 chains, 36,826 flops
     - 1,594 s
   * - Flat timing
     - FAIL. The SS ``func`` session stopped on a SPEF syntax error. The
       other three sessions passed.
     - 1,827 s
   * - Clock skew through the hierarchy
     - FAIL. The SS session stopped on a SPEF syntax error. FF passed,
       59.2 ps.
     - 881 s
   * - Floorplan check of the routed top
     - FAIL, stopped by hand (see below)
     - 1,394 s
   * - Static drop summed over the levels
     - pass, 0.725% (VDD) and 0.787% (VSS)
     - 0 s
   * - Whole run
     - FAIL on flat timing, clock skew and the floorplan check
     - 19,972 s (5 h 33 min)

::

   whole run 19972 s
   verdict: SIGNOFF PASS rob_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   verdict: SIGNOFF PASS rob_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Error: 1670 build/rob_slice/6_final_ss.spef line 1466496, syntax error
   Error: 1670 build/rob_slice/6_final_ss.spef line 1592504, syntax error

Cause
-----

The slice's final stage ran three times. It ran once in the slice's build,
again inside the top's build once the top reached its flat repair stage,
and a third time at 06:56 inside the floorplan check of the last wave.
The third run rewrote the slice's netlist and SPEF between 06:56 and
06:58, while the flat timing and clock skew sessions at SS were reading
the SPEF. The new SPEF carries a new ``*DATE`` line, so the stamp of the
top's flat repair stage changed too. The floorplan check then went on to
rebuild the top's flat stage and would have rewritten the top's final
database under the top's signoff runs. It was stopped at 07:19, before it
wrote any database of the top. Only the SPEF's date line differs between
the runs of the slice's final stage. Its DEF, netlist and SPEF are those of
``slice-signoff-a`` line for line, and its GDS matches by ``strmcmp``.

The slice's final stage was a pattern rule with six targets. Run with
``make -d`` on a copy of the build, a make of the top's final database
remade it although its stamp was older than every target::

   Prerequisite 'build/rob_slice/6_final.sha' is older than target 'build/rob_slice/6_final.v'.
   Must remake target 'build/rob_slice/6_final.v'.
   mk/backend.mk:58: update target 'build/rob_slice/6_final.v' due to: unknown reasons

A make of ``build/rob_slice/6_final.v`` alone did not remake it. The top's
chain reaches the slice's final stage twice, through the slice's views and
through the flat repair stage, and the second visit found a reason to
remake the group that make does not name. The clean run at 9b06a1f had
rebuilt the slice's final stage inside the top's build too, with no reader
at that moment.

Fix
---

The final stage of each level now has its database as its one target,
and the DEF, netlists and SPEF follow it with an empty recipe
(mk/backend.mk, mk/top.mk). On the same copy of the build, the make of
the top's final database no longer remade the slice's final stage.

Steps run again
---------------

The three failed steps were run again on the run's data once nothing was
rewriting it, from the same clone, with the same scripts and variables,
into ``build/targets_rerun`` and ``build/rerun``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Flat timing
     - pass. ``func`` SS setup +7.5 ps, hold +33.3 ps; FF +337.9 and
       +3.4 ps. ``shift`` SS +385.4/+64.2 ps, FF +687.6/+24.9 ps
   * - Clock skew
     - pass. Spread 80.4 ps at SS and 59.2 ps at FF over 36,751 registers
   * - Floorplan check of the routed top
     - pass, 1,394 of 1,394 scan flops on a chain

A step run again by hand is not a run of ``make signoff``, so the design
is not signed off by this run. The next ``make signoff`` is the check of
the fix.

Release runs
------------

The release runs were first run on the clone's build folder itself, named
by its absolute path, from a checkout at ef4e0fe with the locked limits
beside it. The slice passed (29 checks, 20 min beside the top's build). The
top failed its level and record checks, because a run records only the
files inside the project, so no slice run was found for the slice's GDS and
the slice's power was left out of the top's figure::

   fail rob_slice: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 2.7134, recorded as 165.58 (within 3.31)

Both were run again on a copy of the run's three build folders under the
project's ``build/`` (``-D build=build/msig2``), from 34afb1e, whose flow
and configuration equal f23a1da's apart from the make rules of the final
stages:

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Time
     - Verdict
   * - ``rob_slice``
     - ``signoff run signoff/rob_slice.toml --release -j 4``
     - 26 min, beside the top's run
     - SIGNOFF PASS, 29 checks
   * - ``rob_top``
     - ``signoff run signoff/rob_top.toml --release -j 6``
     - 51 min, started a minute after the slice's
     - SIGNOFF FAIL on levels and record, 28 checks passed

::

   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   fail rob_slice: no run of its own has judged this GDS; see 'signoff help levels'

The slice's run on the copy records the same GDS as the top's run reads
(``build/msig2/rob_slice/6_final.gds``, sha256 95e163e0). The top's run
started while the slice's run had emptied its folder and not yet written
its report, which is the likely reason that it found none. This is not
confirmed. Started again once the slice's run had ended, with ``-j 8``, the top's
release run passed in 39 min::

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top is not bit for bit ``top-final-t``, which was built from the same
placement and scripts. Its tree stage mirrored 3,068 cells against 3,066,
and the first pass of its route had 4,461 violations against 4,372. Its
own figures are in the table of runs as ``top-signoff-b``.

Cell list, from the final netlists::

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
     macro rob_slice  8
     RVT              6395 (72.6%)
     LVT              2194 (24.9%)
     SLVT             217 (2.5%)
     PASS rob_top: 0 problem(s), SLVT 2.5%
