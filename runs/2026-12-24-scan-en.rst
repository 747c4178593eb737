Slice placement: buffering scan_en
==================================

Placing the top on the slice's abstract showed that the slice's ``scan_en``
pin loads 5,298 fF (its clock pin 470 fF), and the top's drivers of the eight
pins had slews of about 5 ns. Inside the slice the net had no buffer, because
``repair_design`` passes over a net that case analysis holds constant, and the
functional SDC holds ``scan_en`` at 0.

``flow/place.tcl`` now lifts the case analysis for ``repair_design`` and sets
it again before timing repair, at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Instances
     - Buffers
     - WNS at SS (ps)
     - TNS (ps)
     - Cells outside the macros
   * - ``slice-place-28b``
     - 23,603
     - 1,953
     - -3.8
     - -37.7
     - 54.2%
   * - ``slice-place-28c``
     - 24,018
     - 2,368
     - -3.8
     - -39.8
     - 55.7%

The 415 buffers of the ``scan_en`` tree take 1.5 points of utilization. The
top's own ``scan_en`` is buffered by the same step.
