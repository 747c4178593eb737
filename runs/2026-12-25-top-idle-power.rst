Top idle power, clock slew and the slice view's derates
========================================================

Idle power
----------

``top-final-p`` read 15.09% of idle against workload power (limit 15%). At
idle only the top's trunk and the free-running branches toggle, and the
tree builder had built the delay ahead of the top's clock gates, which
matches them to the slices' insertion delay, from 252 BUFx12, the root
buffer. ``flow/rob_top/settings.tcl`` now gives the top BUFx4 as the root
buffer, which the tree builder also uses for the delay buffers and the tree
buffers. ``top-final-q`` was built from the placement of ``top-final-p`` at
9b06a1f::

   idle_power: idle window 2277 ns, standard cells 1.2473 mW, clock 1.0291 mW, macros 4.1248 mW (not counted)
   idle_power: idle 1.2473 mW over workload 13.9638 mW is 8.9%, limit 15%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-p``
     - ``top-final-q``
   * - Delay buffers, tree buffers
     - 252 BUFx12 and 20 BUFx4, 196 BUFx12
     - 251 BUFx4, 196 BUFx4
   * - Hold buffers after the tree stage
     - 1,668
     - 2,332
   * - Idle, workload standard-cell power at TT
     - 2.2852 mW, 15.1444 mW (15.09%)
     - 1.2473 mW, 13.9638 mW (8.9%)
   * - Clock power, idle and workload
     - 2.0669 mW, 8.6979 mW
     - 1.0291 mW, 7.5111 mW
   * - Setup at SS, top's own run
     - +29.4 ps
     - +15.6 ps
   * - Flat timing, ``func`` at SS, setup
     - +2.5 ps
     - -10.5 ps
   * - Clock slew at TT
     - pass
     - 62.7 ps at one pin (limit 60)

The whole signoff run of ``top-final-q`` (``--record -j 4``) failed only its
clock check::

   fail slew/func/TT: 62.687 ps (at most 60), u_issue_steer.gen_slice[0].steer_valid$_SDFF_PN0_/CLK; 1 of 1394 pins over
   SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Clock slew
----------

The tree builder sizes every tree buffer as the root buffer, so a BUFx4 leaf
drove the 16 registers of one steering stage through 21.6 fF and gave them
84.3 ps at SS and 62.7 ps at TT. ``flow/cts.tcl`` now upsizes each tree buffer
whose net carries more than 3 fF for each unit of its drive to the next size
in ``cts_buffers``. On the placement of ``top-final-q`` this changed 11 leaf
buffers from BUFx4 to BUFx8, every one behind a clock gate, so the idle power
is not affected. ``top-final-s`` was built so at baad80c, from the tree stage
on the placement of ``top-final-q``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-q``
     - ``top-final-s``
   * - Worst clock slew at TT
     - 62.7 ps
     - 44.2 ps
   * - Setup at SS, hold at FF, top's own run
     - +15.6 ps, +16.4 ps
     - +19.2 ps, +15.2 ps
   * - Idle against workload (``make idle-power``)
     - 8.9%
     - 8.9% (1.2491 mW against 13.9616 mW)
   * - Flat timing, ``func`` at SS, setup
     - -10.5 ps
     - -6.4 ps (TNS -8.5 ps)
   * - Spread of core clock arrivals, SS and FF
     -
     - 70.8 ps, 41.5 ps
   * - Static drop, VDD and VSS, top; sum over the levels
     - 0.377%, 0.424%
     - 0.377%, 0.424%; 0.753%, 0.793%

::

   clocks: slew/func/TT 44.231 ps (at most 60), u_issue_steer.gen_slice[0].steer_valid$_SDFF_PN0_/CLK; 0 of 1394 pins over
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole run (``--record -j 4``) took 74 minutes beside other runs. Scan
shift through the 35 chains, the four-state reset run, the cell report
(SLVT 3.0%) and the floorplan check (fences 39.3% full) pass on
``top-final-s``. The top's power figure is now 165.6 mW against 72.1 mW,
because each slice counts with its own bench's full-rate workload (see
``2026-12-25-slice-bench-release.rst``).

The slice view's derates
------------------------

The flat miss of ``top-final-q`` runs from the reset pipeline's stage for
``u_slice_6`` into the slice's ``rst_n`` and through the slice's reset
buffers to a clock gate's enable. The top read that path at +15.6 ps against
the slice's view and flat timing at -10.5 ps. ``write_timing_model`` leaves
out ``set_timing_derate``, which a test on ``slice-final-h`` showed: the
setup check written for ``rst_n`` was 538.73 ps with and without the
derates loaded, while the path's own slack moved from +65.97 to +17.94 ps.

A first fix moved every input's setup and hold checks in the view by what the
derates take from that input's worst slack (at SS, up to 56.6 ps of setup and
31.8 ps of hold, ``rst_n`` by 15.4 and 28.1 ps). The top built on that view
from its floorplan (``top-grt-r``) reached the tree stage at -32.2 ps and
global routing at -66.6 ps, beyond the route's allowance of 20 ps, on
``cmpl_grant`` of ``u_slice_4``, whose setup check had grown from 520.6 to
577.2 ps. Flat timing had passed that path on ``top-final-p`` and
``top-final-q``, because the view also times every data input with an 80 ps
edge, while the top drives ``cmpl_grant`` with 9 ps. The view's two
corrections together are too pessimistic for the grant, so the change was
reverted (afd0a0a). A view that takes each input's slew from the placed top
and adds the derates is the next attempt. The flat miss is listed in
``signoff/pending``.

Release run
-----------

``signoff run signoff/rob_top.toml --release -j 6`` on ``top-final-s`` at
0a4dbaa took 56 minutes and passed, its record and its level check on the
slice's release run (``2026-12-25-slice-bench-release.rst``) included::

   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing and the clock spread after a clean rebuild are the project's
own targets, which signoff does not judge, and they stay open in
``signoff/pending``.
