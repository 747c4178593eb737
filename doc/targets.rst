Targets across the hierarchy
============================

Sign-off times, checks and measures each level on its own, with the slice seen
by the top through its abstract. The targets below span both levels, so they
are measured by the project's own scripts on the flat design: the top's
netlist with its eight slice instances linked to the slice's netlist. Each
script exits with status 1 on a missed target and on anything that keeps it
from measuring (a missing file, an unlinked instance, a constraint that
matches nothing, an unparsed report).

.. list-table:: Targets
   :header-rows: 1
   :widths: 22 38 20 20

   * - Make target
     - Measures
     - Limit
     - Script
   * - ``flat-timing``
     - Setup and hold slack in ``func`` and ``shift``, at SS and FF
     - 0 ps
     - ``scripts/flat_timing.tcl``
   * - ``clock-skew``
     - Spread of the ``clk`` arrival over every core register and ring
       macro of both levels, and the worst launch-to-capture skew, at SS
       and FF
     - 100 ps
     - ``scripts/clock_skew.tcl``
   * - ``idle-power``
     - Standard-cell power of the idle window over that of the workload
       window, at TT
     - 15%
     - ``scripts/idle_power.tcl``
   * - ``ir-sum``
     - Static IR drop of the top plus that of the slice, for each rail
     - 2.5%
     - ``scripts/ir_sum.py``
   * - ``cell-report-final``
     - Banned cells and SLVT share of each level's final netlist
     - see the cell list
     - ``scripts/cell_report.py``

Inputs
------

Every target reads the routed levels by default. Make variables select
other data, so the same targets run on placed data before routing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Variable
     - Default
     - Use
   * - ``TARGET_STAGE``
     - ``6_final``
     - Stage whose netlist and database are read (``3_place`` before
       routing)
   * - ``TARGET_TOP_BUILD``, ``TARGET_SLICE_BUILD``
     - ``build/rob_top``, ``build/rob_slice``
     - Build folder of each level
   * - ``TARGET_TOP_NETLIST``, ``TARGET_SLICE_NETLIST``
     - ``STAGE.v`` in the level's folder
     - Netlists that are linked flat
   * - ``TARGET_PARASITICS``
     - ``extracted`` at ``6_final``, else ``estimated``
     - ``extracted`` reads ``STAGE_ss.spef`` and ``STAGE_ff.spef`` of each
       level, ``estimated`` writes and reads ``STAGE_estimate_ss.spef`` from
       the placed database, ``none`` reads no parasitics
   * - ``ACTIVITY``
     - ``build/targets/power/workload.tsv`` and ``idle.tsv``
     - Toggle tables of the two power windows
   * - ``IR_TOP_REPORT``, ``IR_SLICE_REPORT``
     - ``build/signoff/rob_top/report.json``, ``build/signoff/rob_slice/report.json``
     - Reports of whole sign-off runs

Reports are written to ``build/targets``. The slice's SPEF is read once for
every instance with ``-path u_slice_N``. The top's SPEF and the slice's must
be given together, and every net driver with a load must then carry
parasitics.

Flat timing
-----------

One OpenSTA session is run for each corner and mode. It reads the kit's
Liberty of that corner, with the sequential files taken from copies whose
clock gates carry no condition on the falling ``CLK`` to ``GCLK`` arc
(``scripts/kit_liberty.tcl``, written to ``build/targets/liberty``), and the
ring macro's view, never the slice's abstract. It links ``rob_top`` and reads ``constraints/rob_top_MODE.sdc`` as written, so
the port budgets still refer to the mean register arrival given by
``at_mean_arrival``. Tap and fill cells are the only instances allowed without
a Liberty view.

Clocks are propagated when the net from every level's clock root (the
``clk`` port of the top and of each slice) drives only buffers or inverters,
which is the case once the trees are built. Otherwise clocks are ideal, and
the first line of the report says so and names the levels without a tree.
The script fails on any unconstrained endpoint, in both modes, and on a
register clock pin that the rising edge of its clock does not reach. Read
from the kit's own files, the clock gates pass no rising edge in ``shift``,
because OpenSTA takes the fall arc's condition as met with ``scan_en`` at 1
and then drops the unconditioned rise arc, so no register behind a gate is
timed there. The placed levels then leave 57,082 endpoints unconstrained in
``shift`` (the scan and data pins and macro inputs behind every gate, and
the output ports that they drive) and 36,796 of 36,858 register clock pins
without a rising edge. Read from the copies, both counts are 0 in both
modes, and ``func`` timing is the same with either file, endpoint for
endpoint. The script also fails on register pins without a clock and on
combinational loops, and reports the three worst paths of each path group
with WNS and TNS for setup and hold.

The top's flat repair stage (``flow/flat_eco.tcl``) loads the design the same
way. A swap through whose cell no hold path is timed passes a hold check only
if the mode holds the cell's outputs constant or every setup path through the
cell is a ``set_max_delay`` crossing, whose hold the constraints leave out.
Any other such swap stops the stage. On the placed top 227 of the 4,395
cells other than registers have no hold path in either mode: 209 (208 in
``shift``) with constant outputs, 11 on the crossings and 7 merge chain
stages without a load, which no setup path passes.

Clock skew
----------

The script loads the flat design as above in ``func`` and refuses to measure
while any level lacks a clock tree, because the arrival spread of an
unbuffered net says nothing about the tree. It takes the late arrival of the
rising edge at the clock pin of every ``clk`` sink, the ring macros included
and the clock gates left out, since a gate is not a sink of the tree. It
reports the registers' and the macros' earliest and latest arrival for each
level, and the spread over every sink of the whole block, with the register
spread alone for information. The launch-to-capture skew is taken
from ``report_clock_skew`` for setup and hold, with the clock uncertainty
removed, and is reported only. That report also counts the clock-gating
checks, whose capture is a gate's clock pin, ahead of the gate's registers by
design (about 240 ps for a root gate). The spread over every sink must stay
within 100 ps, which bounds the skew between every pair of sinks.

Idle power
----------

The RTL is simulated with Verilator under ``sim/power/rob_power_tb.sv``,
which holds ``rob_tb`` and dumps every signal of ``dut`` to a VCD, in the
bench's ``workload`` run (``+test=workload``, four compile jobs, one
simulation thread). The run must end with ``BENCH PASS``.
``sim/power/activity.py`` reads the window figures that the bench prints and
counts the 0-1 transitions of every bit inside each window.

.. list-table:: Power windows of the ``workload`` run
   :header-rows: 1
   :widths: 40 30 30

   * - Window
     - Start (ns)
     - End (ns)
   * - Workload (``workload_start_ns``, ``workload_end_ns``)
     - 411
     - 7,479
   * - Idle (``idle_start_ns``, ``idle_end_ns``)
     - 11,790
     - 14,067

Synthesis names each flop after the register bit that it holds, followed by
the cell suffix (``u_context.gen_entry[2].head[2]$_DFF_P_``), and the clock
gates keep their RTL instance names. ``scripts/idle_power.tcl`` maps every
flop's outputs and every clock gate's ``GCLK`` onto these names, and the
input ports onto the ports of ``dut``, and annotates them with
``set_power_activity`` relative to ``clk``. The gated clocks are annotated
because the power engine would otherwise derive them from the enables with a
duty of one half. Other nets take the activity propagated through the logic.
If fewer than 95% of the flops, clock gates or input ports are annotated in
either window, the script stops without a figure.

Power is taken at TT in ``func`` with ``report_power``. The standard-cell
power is the total less the ``Macro`` and ``Pad`` groups. The ring macros are
counted at 1.2 mW each by the specification, independent of the window, and
are left out of both figures.

IR drop over the levels
-----------------------

``scripts/ir_sum.py`` reads the ``ir`` check of the top's and the slice's
``report.json``. Each run must be whole (not ``--early``), its ``ir`` check
must have run and give ``ir_drop_pct``, and every rail must have its
``drop/NET`` item. The drops of each rail are added over the two levels and
must not exceed 2.5% of the supply. A rail that appears at one level only
fails.

Bad inputs
----------

Each script is shown to fail on a bad input by its own make target. The
target expects exit status 1 and a failure that names the fault.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Make target
     - Input
     - Failure
   * - ``flat-timing-fails``
     - ``tests/cases/flat_slice_unlinked.v`` as the slice, with a flop of a
       cell that no library holds; a SPEF file that does not exist; the
       placed levels in ``shift`` read from the kit's own sequential Liberty
     - ``unlinked instances``, ``missing file``, ``unconstrained endpoints
       in shift``
   * - ``flat-timing-gated-fails``
     - Eight slices with one ``DFFHQNx1`` behind an ``ICGx1`` each, with
       ``scan_en`` held at 1 (``tests/cases/flat_gated_*``), read from the
       kit's own sequential Liberty, then from the copies
     - ``8 unconstrained endpoints in shift`` and 8 clock pins without a
       rising edge. The copies must pass, with a path to a gated flop among
       the worst
   * - ``flat-eco-gated-fails``
     - The same case, with a swap of the top's buffer into the first slice's
       gated flop (``tests/cases/flat_gated_swaps.txt``), in the repair's
       hold check in ``shift``
     - ``no hold path through u_data``. The copies must time the buffer
   * - ``clock-skew-spread-fails``
     - Planted trees (``tests/cases/skew_spread_*``): eight slices of 128
       flops and four macros, the macros 137.3 ps ahead of the latest
       register at SS, the registers within 4.7 ps
     - ``spread 137.3 ps above 100 ps``
   * - ``clock-skew-fails``
     - The placed levels, which have no clock tree
     - ``no clock tree at rob_top``
   * - ``idle-power-fails``
     - ``tests/cases/power_sparse_workload.tsv`` and ``power_sparse_idle.tsv``
       with four bits each
     - ``annotation of flops at 0.0%``
   * - ``ir-sum-fails``
     - ``tests/cases/ir_slice_over.json`` (VDD sums to 2.56%) and
       ``ir_slice_no_ir.json`` (no ``ir`` check), each with
       ``tests/cases/ir_top.json``
     - ``above 2.5``, ``did not run``

Last results
------------

These results are estimates. They were measured on the placed slice
(``build/rob_slice/3_place``) and the top placed on the slice's abstract
(``build/top/rob_top/3_place``), before clock tree synthesis and hold repair,
so clocks are ideal.

Flat timing, from ``make flat-timing TARGET_STAGE=3_place
TARGET_PARASITICS=none`` on the placed slice of the layout run of
2026-12-27 and the top placed on its abstract at 4 threads, with the
sequential Liberty read from the copies, without wires and with ideal
clocks:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - ``func``
     - +130.9
     - +5.5
   * - SS
     - ``shift``
     - +668.3
     - +5.5
   * - FF
     - ``func``
     - +457.7
     - -7.3
   * - FF
     - ``shift``
     - +896.0
     - -7.3

Hold is not yet repaired at this stage, and the FF misses (TNS -4,621.3 ps)
are the slices' ring entry flops into the macros. The shift setup figure at
SS is the 1,111 ps bound of the register access crossing. Read from the kit's
own files, the same levels gave +958.8 ps and +34.5 ps in ``shift`` at SS,
with most of the block untimed. The scan input ``scan_in[3]`` into the first
flop of a chain in ``u_slice_0``, timed only with the copies, has +21.5 ps of
hold at SS and +6.0 ps at FF.

Idle power, from ``make idle-power TARGET_STAGE=3_place
TARGET_TOP_BUILD=build/top/rob_top`` (wires estimated from placement), and
from ``scripts/idle_power.tcl`` on the same netlists and activity tables
without parasitics (``TARGET_PARASITICS=none``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Parasitics
     - Workload
     - Idle
   * - Standard cells (mW)
     - estimated
     - 7.371
     - 1.627
   * - Of which clock network (mW)
     - estimated
     - 0.808
     - 0.035
   * - Standard cells (mW)
     - none
     - 5.471
     - 0.763
   * - Annotated flops
     - both
     - 36,823 of 36,826
     - 36,823 of 36,826
   * - Annotated clock gates
     - both
     - 1,392 of 1,392
     - 1,392 of 1,392

The ratio is 22.1% with estimated wires, which fails the 15% limit, and
13.9% without wires. Most of the idle standard-cell power is switching power
of combinational nets. In the idle window the issue and done port
registers (``u_issue_steer.port_data``, ``u_done_steer.port0_data`` and
``port1_data``) still toggle in about every other cycle, because the bench
drives random data while the valids are low and the port registers load
whenever they are free. Their outputs run along the spine to all eight
slices.

The activity of the input ports themselves is not usable. Verilator records
no change of the signals that the bench writes through its bus interface, so
every input port appears quiet in both windows. The registers behind the
ports carry their own, correct activity.

The three flops without activity are ``u_regs.u_ring_node.state[3]`` to
``[5]``, which synthesis added when it re-encoded the ring node's state
machine.

Clock skew was not measured, because neither level has a clock tree yet.
``ir-sum`` has run only on the cases in ``tests/cases``, since no whole
sign-off run exists. ``cell-report-final`` waits for the final netlists.
