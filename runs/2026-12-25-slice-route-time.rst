Slice detailed route time
=========================

The detailed route of ``slice-route-h`` took 2 h 14 min on 8 threads
(16.0 CPU hours), plus 3 min of pin access, for a block of 26,204
instances. Its violation counts by iteration were these.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 12,213
     - 2,516
     - 2,198
     - 104
     - 0
   * - Elapsed
     - 30:13
     - 36:46
     - 37:07
     - 21:12
     - 8:24

The database of ``slice-grt-g`` was read again without changing it: the
global route's gcell map, the cell and pin density in 5 x 5 um bins, and
the violations left after iteration 1 (2,516, of them 789 M2 end-of-line
keep-out, 361 M3 metal spacing, 229 M4 end-of-line keep-out and 153 M2
end-of-line). A repeat of the route on 2 threads from the same database
gave the same counts after iterations 0 and 1.

Causes
------

Wire demand on M2 to M4 comes first. Outside the macros M2 to M4 carry 79%
of the global route's demand, and M5 and M6 are three quarters free.

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand over resource
     - In x 35 to 55, y 10 to 30 um
   * - M2
     - 0.69
     - 0.77 to 0.91
   * - M3
     - 0.56
     - 0.66 to 0.83
   * - M4
     - 0.56
     - 0.68 to 0.91
   * - M5
     - 0.23
     -
   * - M6
     - 0.29
     -

The hot area is the south centre, where the 476 nets of ``u_context`` over
10 um long cross the block. Bins at a demand of 0.6 or more have 2.7 times
the violations of the others.

The clock tree stage comes second. It adds 341 um2 (9.6%) after global
placement: 1,841 hold buffers, 1,610 of them on scan inputs between
flops of different clock-gate groups (188 ps apart), and 789 BUFx12
buffers, the only size in ``cts_buffers``. The south band went from a
density of 0.662 to 0.752, and the bins above 0.80 from 1 to 43. A bin
that is both dense and in demand has eight times the violations of one
that is neither.

The supply via stacks from M2 to M5 under every M5 strap (4,201 of them at
a 5.4 um pitch) hold 16% of the violations left after iteration 1, most of
the M3 metal spacing.

Neither the macro pin channels (M3 at 0.31 to 0.38) nor pin density alone
nor the router's options were found to be a cause. The router runs on its
defaults.

Trial: layers and chain order
-----------------------------

One trial took the first two causes together, from the floorplan of
``slice-final-h``, on 6 threads beside the top's runs (the machine's load
stood at 14 to 20 on 15 cores, so its times run long). It was made on a
copy of the tree with two changes, which were not committed:

* the slice's global route adjustments ``M2 0.5 M3 0.45 M4 0.35 M5-M6 0.1``
  (the flow's are ``M2 0.5 M3 0.35 M4-M6 0.2``),
* scan chains ordered so that the flops of one clock-gate group form one
  stretch of each band's path. In the old order 1,718 hold buffers sat on the
  3,597 links between groups and 35 on the 828 links within one. The trial
  has 270 links between groups, and its scan wiring grew from 17.5 to
  25.7 mm.

An M5 strap pitch of 10.8 um was not tried. At offset 0.3 um banks 1 and 2
get no M5 strap (PDN-0233), and at 5.7 um an ``analyze_power_grid``
estimate on the placed slice put the worst VDD drop at 4.64% against 0.88%
for today's grid, about 1% of the supply once scaled to the signoff figure,
against the slice's share of 0.5%. Smaller buffers in ``cts_buffers`` left
every tree buffer a BUFx12, and BUFx4f as the leaf buffer changed 42 of them,
added 50 ps of latency and more hold buffers, so neither was kept.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ``slice-grt-g``
     - Trial
   * - Hold buffers at the tree stage
     - 1,841
     - 374
   * - Cell area
     - 3,914 um2
     - 3,792 um2
   * - Density bins above 0.80 (above 0.90)
     - 43 (10)
     - 25 (5)
   * - Demand over all tracks, M3 and M4, hot area
     - 0.44, 0.61
     - 0.39, 0.50
   * - Demand, M5 and M6, die
     - 36.5k, 32.3k
     - 56.9k, 48.0k
   * - Setup at global route
     - +2.2 ps
     - -2.8 ps (TNS -3.7 ps)

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``slice-route-h`` (8 threads)
     - Trial (6 threads, loaded machine)
   * - 0
     - 12,213 in 30:13
     - 11,571 in 36:05
   * - 1
     - 2,516 in 36:46
     - 2,025 in 58:45
   * - 2
     - 2,198 in 37:07
     - 1,755 in 43:23
   * - 3
     - 104 in 21:12
     - stopped at 60% with 907

The trial lowered every pass's count by 5 to 20% and freed the south band,
but M2 end-of-line keep-out, the largest class, stayed at 3,861 markers
after the first pass (3,843 before), and the route was not faster. The
remaining cause is read as pin access on M2 along the dense rows, which
neither change touches. A violation map after the first pass
(``-drc_report_iter_step 1``) and padding on the pin-dense masters are the
next steps. The slice of the release stays ``slice-final-h``.

Layer adjustments and scan order by clock leaf
----------------------------------------------

Two further changes were judged from the clean run's slice
(``slice-signoff-a``), on 4 threads, by global route and by the first
routing pass, which was stopped after iteration 0. That slice's own route
gave 12,261 violations after iteration 0 and 2,392 after iteration 1, in
2 h 43 min on 8 threads.

The first moves wire from M3 and M4 up to M5 and M6, with adjustments of
0.5, 0.45, 0.35 and 0.1 on M2, M3, M4 and M5 to M6 for the slice alone. In
the hot band (x 35 to 55, y 10 to 30 um) M3 demand fell by 16% and M4
demand by 20%, and M5 and M6 took it up. Six gcells beside the west macros
overflowed by one track (one in the baseline), which the stage allows.

The second reorders each scan chain after the tree, one clock leaf net at a
time. The location order changes leaf net on 3,884 of the 4,425 shift paths,
and a hold check between two leaves carries the 5% derates on both branches
below their split, so most of those paths took a hold buffer. An order by
clock arrival alone (1,563 hold buffers, tree-stage setup -8.7 ps) did not
help. Walking each leaf net before the next kept the chains' flops, lengths
and end flops and left 645 leaf changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Layers
     - Layers and scan order
   * - Hold buffers at the tree stage
     - 1,881
     - 1,881
     - 613
   * - South band density at the tree stage, bins above 0.80
     - 0.743, 37
     - 0.743, 37
     - 0.715, 24
   * - Setup at global route
     - -7.4 ps (TNS -71.9 ps)
     - -1.5 ps (TNS -2.5 ps)
     - +2.7 ps
   * - Hold at FF at global route
     - +11.5 ps
     - +11.7 ps
     - +9.5 ps
   * - Violations after iteration 0
     - 12,261
     - 11,097
     - 10,646
   * - CPU time of iteration 0
     - 2:41:34
     - 2:20:04
     - 2:20:44

Together the two changes took 13% off the first pass. M2 end-of-line
keep-out, a third of its markers, hardly moved (3,981 to 3,624), so the
route would still take about two hours at that rate. No full route, shift
timing, scan flush or signoff run was made with either change, so neither
is in the flow yet, and the levels of record keep the flow that built them.

Where the first pass puts its M2 markers
----------------------------------------

The first pass was run again from the clean run's ``5_1_grt.odb`` with
``detailed_route -droute_end_iter 0 -output_drc``, on 3 threads, so that it
ended by itself and wrote its markers (``-droute_end_iter 1`` goes on into
the second pass before it writes anything). It repeated the clean run's
count and classes exactly::

   [INFO DRT-0199]   Number of violations = 12261.
   [INFO DRT-0267] cpu time = 02:45:59, elapsed time = 00:56:09

The router gives each end-of-line keep-out as its area and both of its
edges, so the 3,981 M2 keep-out markers are 1,327 places. 1,117 of them lie
between the nets of two input pins of one cell, and 1,011 are exactly
0.026 um wide. Two V1 landing pads on pins one site (0.054 um) apart sit on
the same M2 track, and their ends are 0.026 um apart against the 0.031 um
that the rule needs. 491 of the 592 M2 end-of-line markers are of the same
kind. The wide AND-OR and OR-AND cells carry them:

.. list-table::
   :header-rows: 1

   * - Cell
     - Markers per 100 instances
     - Share of the markers
     - Share of the cell area
   * - AO221x1
     - 162.0
     - 4.1%
     - 0.4%
   * - AO222x2
     - 102.2
     - 4.7%
     - 0.8%
   * - OA222x2
     - 85.9
     - 25.9%
     - 5.3%
   * - OA211x2
     - 35.0
     - 15.8%
     - 5.3%
   * - AO21x1
     - 23.6
     - 18.4%
     - 6.9%
   * - SDFHx1
     - 5.6
     - 6.2%
     - 41.0%

The leading pin pairs are A2 and B of AO21x1 (216 places), A2 and B2 of
OA222x2 (134) and B and C of OA211x2 (105). No M2 end-of-line marker has a
supply net as a source, none lies within 1 um of a macro, and 114 of the
3,981 name a clock net. Per 10 um bin the keep-out count follows cell
density weakly (correlation 0.44) and the scan flops hardly at all (0.09).
The access points stored at global route never put two neighbouring input
pins on one track (15,073 pairs checked), so the conflicts arise where the
first pass leaves the preferred points.

The 581,560 M1 and 664,631 V1 shapes that the router reads are cell
geometry (99.8% of the M1) and the V1 arrays that join the M1 and M2
follow-pins (597,364 cuts), which the platform's own grid also has.

One router setting was judged, ``-min_access_points 6``, from the same
database: 12,274 violations (M2 keep-out 4,011, end-of-line 630), with pin
access taking 31 min of cpu against 20, so it gains nothing. Padding on
the scan flops was stopped at global route once the markers showed that
they are not the cells at fault. The next candidates follow from the table
and need a rebuild from synthesis or placement, so none was run: keeping
OA222x2, AO222x2, AO221x1 and AO33x2 out of synthesis, and relieving the
densest bins.

Wide AND-OR and OR-AND cells kept out
-------------------------------------

The slice was built again from synthesis at 94ab034 with AO221x1,
AO221x2, AO222x2, OA222x2, OA211x2 and AO33x2 added to the flow's avoid
list, so that neither synthesis nor repair used them. The flow ran on
4 threads beside ``make signoff``, and the route was stopped after
iteration 1. The baseline is the slice of that ``make signoff``, built
from the same commit on 8 threads, whose route repeated ``slice-signoff-b``
pass for pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Wide cells kept out
   * - Synthesized cell area
     - 3,161.6 um2
     - 3,260.5 um2
   * - Instances at global route
     - 26,092
     - 26,555
   * - Setup at global route
     - -7.4 ps (TNS -71.9 ps)
     - -6.7 ps (TNS -100.8 ps)
   * - Hold at FF at global route
     - +11.5 ps
     - +9.5 ps
   * - Wire length after iteration 0
     - 190,262 um
     - 196,870 um
   * - Violations after iteration 0 (M2 keep-out)
     - 12,261 (3,981)
     - 9,778 (1,977)
   * - CPU time of iteration 0
     - 2:34:35
     - 2:30:01
   * - Violations after iteration 1 (M2 keep-out)
     - 2,392 (726)
     - 1,818 (282)
   * - CPU time of iteration 1
     - 4:16:41
     - 4:26:55

The M2 keep-out markers fell by half and each pass's count by a fifth,
but the CPU time of each pass did not move, so the route would take as
long as before. The markers are therefore not what sets the route's time,
and the change cost 3% of cell area, so it was not kept.
This is the third change judged against the route time, after the layer
adjustments with the scan order and the router's access setting. None of
them is in the flow, and the slice's route stays at about 2 h 40 min on
8 threads.
