Repeatability of the top's clock-tree stage
===========================================

A rebuilt top differs from the release 1.0 top (``top-signoff-c``) from the
clock-tree stage on (runs/2026-12-26-eco-base.rst). The stage was run again
from the release build's ``4_0_clock.odb``, in the flow's own script with the
database written just before ``optimize_mirroring`` and the DEF just after it.
Each result was compared with the DEF written from the release's
``4_cts.odb``.

Cause
-----

Everything up to the mirroring step repeats. The database written before it
had the same sha256 (``0cc22fa0...``) in all eight stage runs, at 1 and at 8
threads. The step then gives each of eight delay buffers an orientation that
changes from run to run. They are the buffers that the tree builder inserted
for latency balancing, in two chains stacked in the central channel
(``delaybuf_177_clk`` to ``delaybuf_224_clk``, at x 235.7 to 236.2 um, each
driving the next). No other cell and no other field of the DEF differs.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Cells mirrored
     - HPWL after (um)
     - Delay buffers oriented unlike the release
   * - Release build
     - 8
     - 3,066
     - 118,158.0
     - none
   * - Four stage runs
     - 8
     - 3,066, 3,065, 3,065, 3,066
     - 118,158.4, 118,158.0, 118,158.0, 118,158.2
     - 4, 5, 7 and 2, each set different
   * - Two stage runs, ``set_thread_count 1`` just before the step
     - 8, then 1
     - 3,068 and 3,066
     - 118,158.9 and 118,158.4
     - 4 and 4, different sets
   * - Two stage runs
     - 1
     - 3,066 and 3,066
     - 118,158.3 and 118,158.3
     - the same 4 in both
   * - Six sessions of the step alone on the database written before it,
       three with address randomization off
     - 1
     - 3,064 each
     - 118,157.6 each
     - the same 4 in all six

The step is therefore repeatable in itself, on one thread and in a session of
its own. Its result depends on the order in which it visits the cells, and
that order follows where their objects lie in memory. In a stage run at 8
threads the earlier multi-threaded steps (tree building, repair and timing
updates) leave memory laid out differently each time, so the order differs
too. Setting one thread just before the step does not help, because the
layout is already set by then.

Consequence
-----------

The release top can be rebuilt from its scripts only by chance. None of the
eleven stage runs at 8 threads, the flow's setting, on this machine (six
here and five on 2026-12-26) gave the release's orientation of the eight
buffers. Each of these differences changes the
first detailed-route pass and every stage after it, as the rebuild of
2026-12-26 showed (4,381 first-pass violations against 4,571). The release
1.1 ECO therefore takes its base from the kept release build, named by
``ECO_BASE``, whose layout digest the ECO stage checks.

A base that make can rebuild exactly needs the mirroring step either in a
session of its own on the stage's saved database or in a stage run at one
thread. Neither was applied, because either change gives a top that is not
the release. The fix that was applied instead sets the eight buffers, with
every other delay buffer of the tree, to the release's orientation after the
step (runs/2026-12-27-rebuilt-base.rst).

The first was tried through detailed routing. Two builds from the release's
``4_0_clock.odb`` ran the tree stage without its mirroring step, the step in
a session of its own, and then the top's balance, global route and detailed
route scripts unchanged, side by side on 3 threads each. Both gave the same
DEF after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF sha256, both builds
   * - ``4_cts``, mirroring in its own session (3,064 cells)
     - ``c23c4c8d...``
   * - ``5_1_grt``
     - ``35b9fe3d...``
   * - ``5_2_route``
     - ``f2557eae...``

Their detailed routes passed through the same violation counts (4,370, 828,
657, 21, 0) in 84 minutes. The later stages of the top, the flow's 8 threads
and a build from synthesis were not tried this way.

Not done
--------

Only the clock-tree stage was studied at the flow's 8 threads. That the later
stages of the top repeat there once their input repeats rests on the two
builds above at 3 threads and on the slice, whose flow has the same stages
and has repeated bit for bit in every build of its inputs.
