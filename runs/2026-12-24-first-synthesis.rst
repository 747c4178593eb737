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

The cells without buffers fall by about 400 for each connection, and
placement adds buffers and taps in proportion, so about 466 placed instances
go with each connection. CONNS = 28 comes nearest 25,000 (about 25,040
expected), against 25,506 at 30 and 24,110 at 26. CONNS is 28 from commit
that follows this record, so the block serves 224 connections. The ring macros
stay sized for 32.

At CONNS = 28 the slice's cells, scan flops and taps fill 51.1% of the
112.05 x 70.2 um outline outside the macros, against the planned starting
utilization of 54%. The outline is kept until RTL freeze, where it is derived
again from the frozen netlist.
