Chip integration
================

The reorder engine is delivered as one hard block, ``rob_top``, of
471.258 x 147.42 um on ASAP7. It holds eight copies of the hardened partition
``rob_slice`` (109.674 x 68.58 um), each with four ``fakeram7_256x32``
macros, so the block contains 32 SRAM macros. The core clock ``clk`` runs at
900 MHz (1.111 ns) and the register ring clock ``ring_clk`` at 200 MHz
(5.0 ns). Outline, layers and pins below are read from the views that
``make views`` writes from the final databases: for release 1.1 the ECO's top
(``top-eco-a``) on the slice ``slice-signoff-c``. The ECO adds 52 cells to the
top of release 1.0 (``top-signoff-c``) and changes no port, pin, outline,
clock tree or placement, so every figure of the views but the top's cells and
timing is that of release 1.0. What is still open is listed in `Open items`_.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 26 24

   * - Release
     - README commit
     - RTL, flow and configuration
     - Levels of record
     - ``make signoff`` record
   * - 1.0
     - f8feb9b
     - 94ab034
     - ``slice-signoff-c``, ``top-signoff-c``
     - runs/2026-12-26-make-signoff-release.rst
   * - 1.1
     - the commit that adds this row
     - 838a372, with the RTL of 1.0 and ``eco/``, and e2930e9 for the
       top's tree orientation, which leaves every layout as it was
     - ``slice-signoff-c``, ``top-eco-a`` on ``top-signoff-c``
     - runs/2026-12-27-rebuilt-base.rst, on the slice of
       runs/2026-12-27-make-signoff-empty-build.rst

Release 1.1 makes ``DONE_DROPS`` and ``ISSUE_DROPS`` clear on read, and
``ID`` reads 0x0B51 (interface specification, Register ring). Software that
must run on both releases tells them apart by ``ID``.

Views
-----

``make views`` writes every view into ``build/views`` (make variable
``VIEWS_DIR``), with one folder a level, and ends with ``manifest.rst``. The
manifest gives each file with its size, sha256, the command that wrote it, the
commit checked out and the run of its database. A missing or empty view, or a
view whose content does not match its level (outline, supply pins, blocked
layers, Liberty operating point, partitions merged in the GDS), stops the
target with a line starting ``views: FAIL``. The views are written again when
the content of a database, a script or a constraint file changes. A full build
takes about 12 minutes on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - Files in ``rob_top/`` and ``rob_slice/``
     - Origin
   * - GDS
     - ``rob_top.gds``, ``rob_slice.gds``
     - The ``6_final.gds`` of each level, which the signoff runs read. The
       top's stream holds the eight slices' layouts.
   * - LEF
     - ``rob_top.lef``, ``rob_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
       (``flow/views.tcl`` for the top, ``flow/abstract.tcl`` for the slice)
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model``, one corner a session, from ``model_func.sdc``
       beside them
   * - Netlist
     - ``rob_top.v``, ``rob_slice.v``
     - The ``6_final.v`` of each level (logic cells, no supply pins)
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - Final extraction of each level. The kit has one set of extraction
       rules, so both files hold the same RC.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift`` at
       ``ss``, ``tt`` and ``ff`` (``rob_top_func_ss.sdc`` and so on)
     - ``scripts/view_sdc.tcl`` from the constraints that the signoff runs
       read (``constraints/LEVEL_MODE.sdc``) and the final database at that
       corner, with the port budgets as numbers

The top's netlist holds the eight slices as instances of the cell
``rob_slice``. The views of ``rob_top`` alone are enough to place the block
and to time it at its ports. Timing with the top's netlist and SPEF also
needs the slice's Liberty views, or its netlist and SPEF read once for every
instance (``read_spef -path u_slice_N``) for a flat analysis.

The flow's constraints count every port budget from the mean clock arrival
at the level's registers, which they take from the signoff tool's helper
``/opt/signoff/sdc.tcl``. A chip's timer has no such helper, so each SDC view
carries the budgets as plain numbers instead. At each corner the register
nearest the mean arrival is found on the final database as signoff finds it,
and its late latency is added to every ``-max`` input delay and taken off
every ``-max`` output delay, and its early latency likewise for ``-min``.
The latency differs by corner, so there is one file for each mode and
corner. The clocks are propagated, and every budget counts from the clock
edge at the level's clock pin. The files are meant for timing the level's
netlist and SPEF at that corner, with the kit's views, the macro's and, for
the top, the slice's. Their first lines name the script, the source file,
the corner and the database. ``model_func.sdc`` beside the Liberty views is
the record of what they were written from, and it still sources the helper.

``make views`` reads every SDC view in a plain OpenROAD session on the
level's netlist view, with the Liberty and LEF of the kit, of the macro and,
for the top, of the slice's abstract (``build/rob_slice/abstract``). It
stops with ``views: FAIL`` on an error, on a name that matches nothing, on
an unconstrained endpoint or on a register without a clock. ``make
views-sdc-fails`` shows the check refusing a view without ``ring_clk``, a
view without the budget of ``busy`` and the flow's own SDC.

Note that the kit's clock gates time the rise of ``GCLK`` only on an arc
without a condition, next to a conditioned fall arc. With ``scan_en`` held
at 1, OpenSTA takes the condition as met and drops the unconditioned arc, so
no rising edge passes a clock gate in ``shift``. Read that way, the shift
view of ``slice-signoff-c`` at SS leaves 4,793 endpoints unconstrained. The
views are therefore written and checked on copies of the kit's sequential
Liberty without that condition (``scripts/kit_liberty.tcl``), which is also
how the signoff runs, the flat timing, clock skew and idle power scripts and
the top's flat repair stage read it. A chip that times ``shift`` in OpenSTA
needs the same copies.

The views of ``slice-signoff-c`` and ``top-signoff-c`` were compared once
with the constraints that the release signoff runs wrote out for each mode
and corner (``effective.sdc``, with reference pins). Every view takes the
same reference register as signoff, and read in the same session on the same
SPEF, it gives the worst setup and hold slack of every port within 0.05 ps of
signoff's, which is the rounding of the budgets to 0.1 ps.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``rob_top``
     - ``rob_slice`` (inside the top)
   * - Outline (um)
     - 471.258 x 147.42
     - 109.674 x 68.58
   * - Routing layers used
     - M1 to M7 for signals, M7 to M9 for the grid
     - M1 to M6
   * - Layers blocked in the LEF
     - M1 to M9, over the whole outline
     - M1 to M6, over the whole outline
   * - Supply pins
     - VDD and VSS straps on M9
     - VDD and VSS straps on M6
   * - Signal pins
     - 340 on the four edges (M4, M5, M6, M7)
     - 194 on the south edge (M5)

Every layer from M1 to M9 is blocked over the whole block, so the chip can
route nothing across it and reaches it only at the pins. The layout reaches
slightly past the LEF outline, by 23 nm at the south edge (M5) and 27 nm at
the north edge (M5 to M7), as the views check reports in
``build/views/logs/check.log``. The chip's spacing to the block must allow
for this.

The slices of the north row (``u_slice_0`` to ``u_slice_3``) are placed R0 and
those of the south row (``u_slice_4`` to ``u_slice_7``) MX, with the top's
logic in a spine of 10.26 um between the rows (Design specification,
Floorplan, and Sizes and margins).

Ports
-----

Every input is captured by a register at the port and every output comes
from a register, except ``cmpl_ready``, which enables the hold of the
completion port register and its skid entries in the same cycle (Interface,
Completion port). The budgets are those of ``constraints/rob_top_func.sdc``.
A budget is the part of the cycle that the chip may take outside the block,
counted from the clock edge at the block's registers at their mean arrival
(``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), for an input before the
pin and for an output after it. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driver and every output with a 4 fF load. The minimum
input and output delay of every port is 0.

Pin positions are the centres of the pin shapes in ``rob_top.lef``, in um
from the lower left corner. West and east pins alternate between M4 and M6
and are 0.24 um long.

West edge (x = 0)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 12 19 10 18

   * - Port
     - Dir
     - Width
     - Layer
     - y (um)
     - Clock
     - Budget in ``func`` (ps)
   * - ``issue_data``
     - in
     - 80
     - M4, M6
     - 68.604 to 74.768
     - ``clk``
     - 500
   * - ``issue_ready``
     - out
     - 1
     - M4
     - 74.844
     - ``clk``
     - 500
   * - ``issue_valid``
     - in
     - 1
     - M6
     - 74.896
     - ``clk``
     - 500
   * - ``done0_data``
     - in
     - 24
     - M4, M6
     - 74.988 to 76.752
     - ``clk``
     - 560
   * - ``done0_valid``
     - in
     - 1
     - M4
     - 76.860
     - ``clk``
     - 560
   * - ``done1_data``
     - in
     - 24
     - M4, M6
     - 76.944 to 78.732
     - ``clk``
     - 560
   * - ``done1_valid``
     - in
     - 1
     - M6
     - 78.800
     - ``clk``
     - 560

East edge (x = 471.258)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 12 19 10 18

   * - Port
     - Dir
     - Width
     - Layer
     - y (um)
     - Clock
     - Budget in ``func`` (ps)
   * - ``cmpl_data``
     - out
     - 64
     - M4, M6
     - 68.652 to 75.152
     - ``clk``
     - 450
   * - ``cmpl_ready``
     - in
     - 1
     - M4
     - 75.276
     - ``clk``
     - 450
   * - ``cmpl_valid``
     - out
     - 1
     - M6
     - 75.344
     - ``clk``
     - 450
   * - ``retire_data``
     - out
     - 32
     - M4, M6
     - 75.468 to 78.672
     - ``clk``
     - 500
   * - ``retire_valid``
     - out
     - 1
     - M4
     - 78.780
     - ``clk``
     - 500

North edge (y = 147.42)
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, resets, ring ports, ``scan_en`` and the top's own chains sit
above the central channel on M5, at a pitch of 0.096 um. The chains of the
north slices stand on M7 above their slice.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 12 19 10 18

   * - Port
     - Dir
     - Width
     - Layer
     - x (um)
     - Clock
     - Budget in ``func`` (ps)
   * - ``ring_in_data``
     - in
     - 16
     - M5
     - 233.532 to 234.972
     - ``ring_clk``
     - 2,000
   * - ``ring_in_strobe``
     - in
     - 1
     - M5
     - 235.068
     - ``ring_clk``
     - 2,000
   * - ``ring_rst_n``
     - in
     - 1
     - M5
     - 235.164
     - ``ring_clk``
     - see `Resets`_
   * - ``ring_clk``
     - in
     - 1
     - M5
     - 235.260
     - 
     - clock
   * - ``clk``
     - in
     - 1
     - M5
     - 235.356
     - 
     - clock
   * - ``rst_n``
     - in
     - 1
     - M5
     - 235.452
     - ``clk``
     - see `Resets`_
   * - ``scan_en``
     - in
     - 1
     - M5
     - 235.548
     - 
     - constant in each mode
   * - ``scan_in[32:34]``
     - in
     - 3
     - M5
     - 235.644 to 235.836
     - see `Scan`_
     - 500 (32, 33), 2,000 (34)
   * - ``scan_out[32:34]``
     - out
     - 3
     - M5
     - 235.932 to 236.124
     - see `Scan`_
     - 500 (32, 33), 2,000 (34)
   * - ``ring_out_data``
     - out
     - 16
     - M5
     - 236.220 to 237.660
     - ``ring_clk``
     - 2,000
   * - ``ring_out_strobe``
     - out
     - 1
     - M5
     - 237.756
     - ``ring_clk``
     - 2,000
   * - ``scan_in[0:15]``
     - in
     - 16
     - M7
     - 62.288 to 418.832
     - ``clk``
     - 500
   * - ``scan_out[0:15]``
     - out
     - 16
     - M7
     - 67.728 to 424.208
     - ``clk``
     - 500

South edge (y = 0)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 12 19 10 18

   * - Port
     - Dir
     - Width
     - Layer
     - x (um)
     - Clock
     - Budget in ``func`` (ps)
   * - ``scan_in[16:31]``
     - in
     - 16
     - M7
     - 56.912 to 413.456
     - ``clk``
     - 500
   * - ``scan_out[16:31]``
     - out
     - 16
     - M7
     - 73.104 to 429.648
     - ``clk``
     - 500

The scan ports of a slice stand on the die edge beside it, in the gaps
between the M7 supply straps (``flow/rob_top/pins.tcl``). In ``shift``
every port of the core and chains 0 to 33 have a budget of 3,000 ps against
``clk`` at 10 ns, and the ring ports and chain 34 the same against
``ring_clk`` (``constraints/rob_top_shift.sdc``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold (ps)
     - Registers
   * - ``clk``
     - 1.111 ns
     - 10.0 ns
     - 33 and 8
     - Every register of the slices and the top's core registers
   * - ``ring_clk``
     - 5.0 ns
     - 10.0 ns
     - 33 and 8
     - The register ring node (``u_regs``) and chain 34

The two clocks are asynchronous to each other. The only paths between them
are the request and acknowledge levels of the register access handshake and
the data that the handshake holds, each bounded to 1,111 ps with no hold
check (``constraints/rob_top_func.sdc``, register access crossing), and each
reset into the other domain's synchronizer.

``clk`` enters at the north edge, runs down the central channel and is split
at the centre of the spine, and each slice's clock passes a root gate beside
the slice (Design specification, Clocks, resets and modes). The insertion delay
from the ``clk`` pin to the core registers of both levels, measured by
``make clock-skew`` on ``top-eco-a`` with ``slice-signoff-c`` (the ECO left the
tree of ``top-signoff-c`` as it was, and the arrivals moved by 0.1 ps with the
new extraction), is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Registers
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - Top (1,319)
     - 622.3
     - 663.0
     - 359.5
     - 396.6
   * - Slices (8 x 4,429)
     - 610.8
     - 691.5
     - 354.0
     - 413.4

The spread over all core registers is 80.7 ps at SS and 59.4 ps at FF, and
56.9 ps of it at SS lies inside each slice. The 32 ring macros are clocked
ahead of the registers (Design specification, Ring macro clock). Their clock
pins see the edge at 555.1 to 611.3 ps at SS and 337.1 to 380.8 ps at FF on
``top-signoff-c`` with ``slice-signoff-c``, so the spread over every ``clk``
sink is 136.3 ps at SS and 76.2 ps at FF. The core-domain skew target of
100 ps is missed at SS.

Clock budget
~~~~~~~~~~~~

Every core register of both levels aims at one clock arrival at SS, set by
the top's tree stage (Design specification, Clock budget). The port budgets of
``constraints/rob_top_func.sdc`` are counted from the mean clock arrival at
the top's registers, so the chip's clock must reach ``clk`` early by that
mean. On ``top-signoff-c`` signoff reports it as follows, and the ECO's tree
is the same:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Mean clock arrival at the top's ``clk`` port registers (ns)
     - 0.604
     - 0.449
     - 0.358
   * - Worst port register from that mean (ns)
     - 0.020
     - 0.017
     - 0.019

These figures rest on the slice's view of ``slice-signoff-c``. The chip's
clock at ``clk`` is modelled with a ``BUFx2`` driver, and a slower edge adds
to every figure above.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
by two flops in its own domain and in the other domain (Interface, Resets).
The wire from each reset pin to every first synchronizer stage is bounded to
1,111 ps with clock latency ignored, and hold is not checked on it
(``constraints/rob_top_func.sdc``, resets).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Minimum low time
     - Effect at the ports
   * - ``rst_n``
     - 5 cycles of ``ring_clk`` and 16 cycles of ``clk``, whichever is
       longer
     - ``issue_ready``, ``cmpl_valid`` and ``retire_valid`` are low from no
       later than 5 cycles after the fall. ``issue_ready`` rises within 12
       cycles of the rise.
   * - ``ring_rst_n``
     - 5 cycles of ``ring_clk`` and 16 cycles of ``clk``, whichever is
       longer
     - ``ring_out_strobe`` is 0 from no later than 3 ring cycles after the
       fall. Frames are taken again from 4 ring cycles after the rise.

A shorter pulse has no defined effect. The minimum length covers the
synchronizer, the reset pipeline to the slices, the slice's own reset
register, one gated edge of every clock gate and the round trip of the other
domain's synchronizer and handshake (Design specification, Clocks, resets and
modes).

No register has an asynchronous reset. The synchronizers sample each reset pin
as data, so assertion as well as release takes two edges of the receiving
clock, and both clocks must run while a reset is low. A reset that is low while
a clock is stopped does not reach that clock's domain. With ``clk`` stopped,
for example at power-up before the clock generator locks, ``issue_ready``,
``cmpl_valid`` and ``retire_valid`` keep the values that they had.

Scan
----

``scan_en`` selects the mode: 0 in ``func`` and 1 in ``shift``. It is held
constant by case analysis in each SDC and is not timed, so it must be settled
before the clocks run in the new mode. With ``scan_en`` high every clock gate
is open and both clocks shift at 100 MHz. There are no lockup latches and no
chain mixes the two clocks.

The block has 35 chains holding 36,826 scan flops. Bits 4i to 4i+3 of
``scan_in`` and ``scan_out`` belong to slice i, bits 32 and 33 to the top's
``clk`` registers and bit 34 to its ``ring_clk`` registers. The lengths below
were traced on the final netlists by ``sim/scan_chains.py`` (top ``6_final.v``
of ``top-eco-a`` with slice ``6_final.v`` of ``slice-signoff-c``), and are those
of release 1.0, since the ECO adds no flop. Every scan
flop passes its data inverted, so a chain of odd length delivers the
complement of what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 24 12 12

   * - Chains
     - Owner
     - Clock
     - Length (flops)
     - Ports
     - Layer
   * - 4i, 4i+1, 4i+2
     - slice i, i = 0 to 7
     - ``clk``
     - 1,108 each
     - north for i = 0 to 3, south for i = 4 to 7
     - M7
   * - 4i+3
     - slice i, i = 0 to 7
     - ``clk``
     - 1,105 each (odd)
     - north for i = 0 to 3, south for i = 4 to 7
     - M7
   * - 32
     - top
     - ``clk``
     - 635 (odd)
     - north
     - M5
   * - 33
     - top
     - ``clk``
     - 684
     - north
     - M5
   * - 34
     - top
     - ``ring_clk``
     - 75 (odd)
     - north
     - M5

``make scan-shift-rob_top`` with the final netlists shifts every chain
(README, status table). Every chain ends on a flop with a reset, so no
``scan_out`` is unknown after reset in the four-state reset run
(``make reset-xcheck`` on the same netlists).

Power and ground
----------------

The block has one supply, VDD, with ground VSS. M8 and M9 carry the top's
grid and join each slice's M6 straps through M7 (Design specification,
Power). The chip connects to the M9 straps, which are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Use
   * - M9
     - vertical
     - 1.6
     - 10.8
     - 2.0
     - Supply pins: 43 VDD straps (the first from x = 6.6) and 44 VSS straps
       (the first from x = 1.2), each over the full height
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - 1.0
     - Top grid, no pins; VDD and VSS alternate every 2.7 um (the first
       VSS strap from y = 0.2, the first VDD strap from y = 2.9)
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 1.35
     - Top grid and the joins to the slices' M6 straps

Strap sizes are those of ``flow/rob_top/settings.tcl`` and the pin shapes
those of ``rob_top.lef``. Supply is fed at points on the M9 straps at a 50 um
pitch (Design specification, Power).

The specification's static IR-drop budget is 2.5% of the supply, split into
2.0% for the top's grid (M7 to M9) and 0.5% inside a slice (M1 to M6), or
14 mV and 3.5 mV at 0.7 V (Design specification, Sizes and margins). The
whole budget is taken inside the block, measured from the M9 straps. The drop
of the chip's own grid and bumps up to the M9 straps is not part of it and
must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - ``rob_top`` (limit 2.0%)
     - ``rob_slice`` (limit 0.5%)
     - Sum (limit 2.5%)
   * - VDD
     - 0.372%
     - 0.353%
     - 0.725%
   * - VSS
     - 0.418%
     - 0.369%
     - 0.787%

The figures come from ``make ir-sum`` on the signoff runs of both levels
(the release runs of ``top-eco-a`` and ``slice-signoff-c`` in ``make
signoff`` at 838a372, which gave the drops of ``top-signoff-c``), at TT and
0.7 V. Each slice counts with the power of
its own bench's workload run, 20.1 mW at one record a cycle, so the top's run puts eight slices at full
rate on the top's grid, which is more than the NIC's sustained rate. That analysis
holds every M9 strap at the supply over its full length
(``build/signoff/rob_top/ir/VDD.tcl``), not at points 50 um apart, so the
drop with the chip's feed points has not been measured.

Standard-cell power at TT is 12.87 mW in the workload window and 1.27 mW
idle (9.9%, ``make idle-power`` on ``top-eco-a`` with ``slice-signoff-c``),
within the specification's 15%. Each ring macro counts 1.2 mW (Design
specification, Power).

Timing views
------------

The Liberty views model the block at its ports only, with the clock
latencies of the built trees included in the arcs. They are written from
``model_func.sdc``, which is the functional SDC without ``set_driving_cell``
and without the case analysis on ``scan_en``, so the chip sets ``scan_en``
itself and the views keep the scan arcs of both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Basis
   * - Pins, outline, blocked layers, supply pins
     - Exact, from the final databases
   * - Port arcs of ``rob_top`` at SS, TT and FF
     - The top's final extraction, with the slice seen through its own
       views. The TT views were timed on ``6_final_ss.spef``, since no TT
       extraction exists and the RC is the same at every corner.
   * - Data inputs of ``rob_slice``
     - Timed with 80 ps of slew at SS and TT, which is also each pin's slew
       limit in the view, and with ideal edges at FF (Design specification,
       Slice port budgets)
   * - Arcs through the SRAM macros at SS and FF
     - Estimates. ``fakeram7_256x32`` has a typical-only model (0.7 V,
       25 C), which is used at every corner with a cell derate of 10% in the
       slice's SDC.
   * - Paths inside the block between the slices and the top
     - Not in the views. The top was timed on the slice's abstract and
       repaired against the flat design, which passes at +10.8 ps at SS
       (``make flat-timing`` on ``top-eco-a`` with ``slice-signoff-c``).

Open items
----------

``signoff/pending`` is empty. The items below are open outside the signoff
command and the target scripts, on ``top-eco-a`` with ``slice-signoff-c``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Flat hold at FF
     - +3.9 ps in ``func`` (``make flat-timing``), the smallest margin
       of the release. A change to the chip's clock at ``clk`` or to the
       slices' placement moves it first.
   * - Slice route time
     - About 2 h 40 min to 3 h on 8 threads (3 h 2 min in
       runs/2026-12-27-top-synthesis-order.rst), which keeps ``make
       signoff`` at about 6 hours. Three changes were judged against it and
       none was kept (runs/2026-12-25-slice-route-time.rst).
   * - Repeatability of the top
     - At 8 threads ``optimize_mirroring`` in the top's clock-tree stage
       orients a few stacked delay buffers of the tree differently from
       run to run (runs/2026-12-27-top-mirroring.rst). A session after it
       gives the tree's 237 delay buffers their release 1.0 orientation
       (``flow/rob_top/tree_orientation.txt``), so the rebuilt top is the
       release byte for byte (runs/2026-12-27-rebuilt-base.rst). The list
       holds only for the release 1.0 tree, and the session stops on any
       other. A later change of the top's tree needs its own list or
       another fix. The top's synthesis numbered 12 buffers of the merge
       chains in an order that changed with the process environment, so a
       ``make signoff`` from an empty ``build/`` at 34ec86e rebuilt a top
       that is not the release, and the ECO stage stopped on it. The
       buffers now take their release 1.0 numbering from
       ``flow/rob_top/chain_buffer_order.txt``, and four environments gave
       the release netlist (runs/2026-12-27-top-synthesis-order.rst). A whole
       ``make signoff`` from an empty ``build/`` has not passed since.
   * - Timing of the slice's view
     - ``write_timing_model`` leaves the slice's derates out of the view,
       so the top's own timing of a path into a slice can read a few ps
       better than the flat design. The flow repairs the routed top
       against the flat design, and a chip that times the block through
       its views should keep that margin in mind.
   * - IR drop with point feeds
     - Not measured (see `Power and ground`_).
