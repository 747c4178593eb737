Slice outline at RTL freeze, and the speed of timing repair
===========================================================

Outline
-------

The RTL was frozen at 8a2f7d7 and the slice's outline derived from that
netlist at 54% outside the macros: 2,031 sites by 254 rows
(109.674 x 68.58 um), against 2,075 by 260 before. The top's die follows
with 153-site channels (8,727 sites by 546 rows). Run ``slice-place-d``
placed the frozen netlist on it with ``make place-rob_slice`` (639e168).

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cells outside the macros
     - WNS / TNS at SS (ps)
   * - ``slice-place-28c``
     - 112.05 x 70.2
     - 55.7%
     - -3.8 / -39.8
   * - ``slice-place-d``
     - 109.674 x 68.58
     - 58.9%
     - -1.6 / -5.1

The floorplan check and ``signoff run --early`` pass on the new placement.
A second run of the same stages from the same inputs gave the same figures.

Repair speed
------------

Setup repair after the tree took 17 minutes in ``slice-cts-b``, and on the
global route it made fewer than 1,200 moves in 50 minutes (``slice-grt-b``).
Port budgets that count from the mean register arrival (``-reference_pin``)
were suspected first. A session that replaced them by fixed delays at the
same mean arrival repaired no faster, so they are not the cause.

A profile of the repair on the global route showed the time in OpenSTA's
path tags and the reconvergence pessimism search:

::

     8.80%  sta::Tag::matchCmp
     6.28%  sta::VertexPathIterator::findNext
     4.79%  sta::TagGroup::hasTag
     1.50%  sta::CheckCrpr::findCrpr
     0.85%  sta::ArrivalVisitor::pruneCrprArrivals

With reconvergence pessimism removal on, each arrival carries the clock path
that it came from, and the slice's 168 gated subtrees multiply the tags.
The same setup repair (margin 30 ps, placement estimates) on the database of
``slice-cts-b`` ran as follows:

.. list-table::
   :header-rows: 1

   * - Setting
     - Repair steps
     - Time
   * - pessimism removal on
     - 10
     - about 120 s
   * - pessimism removal off
     - 1,200
     - 94 s

On the global route's wires, with removal on, 27 steps took about four
minutes.

The flow now turns pessimism removal off for setup repair
(``sta::set_crpr_enabled 0`` in ``flow/cts.tcl``, ``flow/grt.tcl`` and
``flow/eco.tcl``) and on again for hold repair and every report. Without the
removal each path loses its credit on the common clock path (11 ps on the
worst path after the tree), so the repair works against slightly worse
slack than the reports show. In run ``slice-cts-c`` the setup repair after
the tree went from -117.3 ps to +0.003 ps with 212 resizes (202 Vt swaps) in
under five minutes. Hold repair still runs with removal on, since without
the credit it would add buffers on every short path under a shared gate.

Its global route (``slice-grt-c``) had no overflow and read -39.0 ps of
setup before repair. The repair took it to -11.2 ps (TNS -49.1 ps) with 244
resizes, and added 182 hold buffers for +31.4 ps at SS and +5.1 ps at FF, in
about 15 minutes for the whole stage against more than 50 minutes for an
unfinished setup repair before. That is within the 20 ps at which detailed
routing may start. The stage's repair steps each count their own
improvement against the stage before, so the -11.2 ps left are the paths
that resizing alone could not close on the global route's wires.

Detailed routing of that global route (``slice-route-c``) ended with no
router violation and every net routed, after about three hours on eight
threads: 16,218 violations after the first pass (5,247 of them M2
end-of-line keep-outs), 3,691 after the second and 3,015 after the third,
most of them on M2 and M3. Extracted at SS and FF by the ECO stage, it read -29.7 ps of setup (TNS
-3,531.7 ps, 765 endpoints without pessimism removal) and +30.8 ps and
+6.5 ps of hold. The ECO stage's setup repair reached -6.8 ps and was
stopped before its reroute, so the final views and GDS were not written. A trial global route with larger M2 and
M3 adjustments (0.45 and 0.35), meant to spread M2, was started and stopped
before it finished once the first route had converged.
