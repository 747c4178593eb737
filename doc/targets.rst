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
     - Spread of the ``clk`` arrival over every core register of both
       levels, and the worst launch-to-capture skew, at SS and FF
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
Liberty of that corner and the ring macro's view, never the slice's abstract,
links ``rob_top`` and reads ``constraints/rob_top_MODE.sdc`` as written, so
the port budgets still refer to the mean register arrival given by
``at_mean_arrival``. Tap and fill cells are the only instances allowed without
a Liberty view.

Clocks are propagated when the net from every level's clock root (the
``clk`` port of the top and of each slice) drives only buffers or inverters,
which is the case once the trees are built. Otherwise clocks are ideal, and
the first line of the report says so and names the levels without a tree.
The script then checks for unconstrained endpoints, register clock pins
without a clock and combinational loops, reports the three worst paths of
each path group, and prints WNS and TNS for setup and hold.

Clock skew
----------

The script loads the flat design as above in ``func`` and refuses to measure
while any level lacks a clock tree, because the arrival spread of an
unbuffered net says nothing about the tree. It takes the late arrival of the
rising edge at the clock pin of every ``clk`` register, clock gates and ring
macros excluded, and reports the earliest and latest register and the spread
for each level and for the whole block. The launch-to-capture skew is taken
from ``report_clock_skew`` for setup and hold, with the clock uncertainty
removed, and is reported only. That report also counts the clock-gating
checks, whose capture is a gate's clock pin, ahead of the gate's registers by
design (about 240 ps for a root gate). The spread must stay within 100 ps,
which bounds the skew between every pair of registers.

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
       cell that no library holds; a SPEF file that does not exist
     - ``unlinked instances``, ``missing file``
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
TARGET_TOP_BUILD=build/top/rob_top``, with wires estimated from placement:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - ``func``
     - -3.8
     - -5.8
     - -267.3
   * - SS
     - ``shift``
     - 946.7
     - -5.8
     - -126.4
   * - FF
     - ``func``
     - 376.1
     - -7.4
     - -696.0
   * - FF
     - ``shift``
     - 1034.3
     - -7.4
     - -172.5

The setup miss at SS (TNS -318.7 ps) is the slice's own placed miss (WNS
-3.8 ps, TNS -39.8 ps) in each of the eight copies. Note that the top was
placed on the abstract of an earlier placement of the slice
(``build/top/rob_slice``), not of the netlist linked here. Hold is not yet repaired
at this stage. Without parasitics (``TARGET_PARASITICS=none``) the SS
``func`` setup WNS is 113.4 ps and the hold WNS -10.8 ps, on the top's scan
inputs.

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
