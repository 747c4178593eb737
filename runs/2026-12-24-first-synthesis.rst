First synthesis and the choice of CONNS
=======================================

Both levels were synthesized at full size on the restricted cell list with
``make synth-rob_slice`` and ``make synth-rob_top`` (RTL of commit 4f93ece,
before the change of ``busy``). The counts come from
``scripts/cell_report.py`` on the Yosys netlists. Buffers are counted apart
because the floorplan stage removes them and placement rebuffers.

.. list-table:: First synthesis
   :header-rows: 1

   * - Level
     - CONNS
     - Cells
     - Without buffers
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT
   * - ``rob_slice``
     - 32
     - 24,216
     - 21,734
     - 4,728
     - 184
     - 3,428.9
     - 0%
   * - ``rob_top``
     - (none)
     - 4,283
     - 3,986
     - 1,380
     - 48
     - 637.3
     - 0%

The top is a quarter of the planned 17,000 instances. The plan's figure was an
estimate, and the top holds only the steering, merge, register and clock
control logic, so nothing was added.

The slice at CONNS = 32 placed with 26,905 instances (25,380 logic cells,
1,521 tap cells and four macros; run ``slice-place-32b``), 7.6% above the
planned 25,000. A second synthesis at CONNS = 24 gave the slope of the count
per connection.

.. list-table:: Slice count against CONNS
   :header-rows: 1

   * - CONNS
     - Cells
     - Without buffers
     - Flops
     - Cell area (um2)
     - Placed instances
   * - 24
     - 20,858
     - 18,117
     - 4,129
     - 2,928.1
     - not placed
   * - 28
     - 23,248
     - 20,126
     - 4,429
     - 3,161.6
     - see ``slice-place-28b``
   * - 32
     - 24,216
     - 21,734
     - 4,728
     - 3,428.9
     - 26,905

The cells without buffers fall by about 400 for each connection. CONNS was
set to 28 (commit c4f3415), so the block serves 224 connections, and the ring
macros stay sized for 32. The slice at 28 then placed with 23,603 instances
(22,078 logic cells, 1,521 taps and four macros; run ``slice-place-28b``).

.. list-table:: Placed slice against CONNS
   :header-rows: 1

   * - CONNS
     - Logic cells
     - Taps
     - Macros
     - Instances
   * - 28
     - 22,078
     - 1,521
     - 4
     - 23,603
   * - 32
     - 25,380
     - 1,521
     - 4
     - 26,905

Between these two runs a connection costs about 825 placed instances, more
than its 400 synthesized cells, because repair buffers follow the fanout of
the per-connection selects. At placement, 30 would land nearest 25,000 (about
25,250, from the line between the two runs). The clock tree and hold repair
still add instances: the macros' inputs need hold buffers at every corner, and
the scan chains, which join flops by placement, need hold repair in shift, so
a few hundred to about 1,500 more instances are expected after the tree. CONNS
= 28 is therefore expected to come nearest 25,000 placed instances in the
routed slice. This is an estimate until the slice is routed, and the routed
count is recorded in the run table. A placement at 30 was started and stopped
to free the machine, so its figure was not measured.

At CONNS = 28 the slice's cells, scan flops and taps fill 51.1% of the
112.05 x 70.2 um outline outside the macros at the floorplan, against the
planned starting utilization of 54%. The outline is kept until RTL freeze,
where it is derived again from the frozen netlist.
