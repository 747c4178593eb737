Release 1.1 ECO: drop counters clear on read
============================================

The change of release 1.1 was made by ``flow/rob_top/eco_clear_on_read.tcl``
on a copy of the release build (``top-signoff-c`` on ``slice-signoff-c``) at
8 threads. The stage found its base to be the release by its layout digest,
edited the netlist by query, legalized the new cells alone, routed the touched
nets and ran the flow's own final stage. It took 27 minutes, 20 of them in
detailed routing, which visits the whole top in each pass.

::

    eco: base build/rob_top/6_final.odb has the release's layout digest de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab
    eco: base setup 29.1 ps, hold 52.8 ps at ss and 15.6 ps at ff
    eco: STATE_CORE is u_regs.u_ring_node.state[5]
    eco: 52 cells added
    eco: 109 nets to route
    eco: 88 nets keep their wires and leave their spacing rule for the route
    eco: 109 nets rerouted, 89 other nets rewritten by the router, 0 router violations, 0 open nets, every net routed
    eco: routed setup 29.1 ps, hold 52.7 ps at ss and 17.0 ps at ff
    eco: every path through the new cells meets setup and hold at ss and ff

Cells
-----

Every source is a register output found by its RTL name, and every flop of
the kit has QN alone, so each source arrives inverted.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Function
   * - ``NOR3x1``, ``AND4x1``
     - 2 a counter
     - Read select: request, acknowledge low, read, address, core out of
       reset
   * - ``INVx1``
     - 1 a counter
     - Inverse of the read select
   * - ``OR2x2``
     - 1 a counter
     - Read select into the clock gate's enable
   * - ``INVx1``, ``AO22x1``
     - 5 and 5 (``DONE_DROPS``), 4 and 4 (``ISSUE_DROPS``)
     - The sum bit, and the cell before the D pin that takes it on a read
   * - ``AND2x2``
     - 11 and 12
     - The cell before each higher D pin, cleared by a read
   * - ``AND5x1``, ``AND5x1``, ``AO21x1``
     - 3
     - ``ID`` bit 0: address 0, a read, and not ``STATE_CORE``

The ring node's states are encoded one-hot by synthesis. The stage takes as
``STATE_CORE`` the single state bit in the read-data term of bit 0 of the
response, and stops if there is not exactly one.

A first attempt named each new cell as its output net. Verilog keeps nets and
instances in one name space, so signoff's Yosys refused the netlist
(``Cannot add cell `\eco_done_drop_sum_0' because a signal with the same name
was already created``) and the parasitics check found 19 nets without
parasitics. The cells now take a ``u_`` prefix.

Results
-------

The ECO level's signoff run on this database (``signoff/rob_top_eco.toml``,
every check but the function group, whose bench was not yet patched) passed
every check it ran except the goals that need bench figures and the run
table's missing row:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Cells added, removed, moved, resized
     -
     - 52, 0, 0, 0
   * - Nets rerouted (signoff's frozen check)
     -
     - 198
   * - Setup at SS
     - +29.1 ps
     - +29.1 ps
   * - Hold at SS, TT, FF
     - +52.8, +32.6, +15.6 ps
     - +52.7, +33.0, +17.0 ps
   * - Instances
     - 8,814
     - 8,866
   * - DRC violations
     - 0
     - 0

``equiv`` (against the patched RTL synthesized by the top's own script),
``rtl``, ``crossings``, ``frozen`` (ports, pins, pin order, outline, clock
tree and placement), ``routing``, ``lvs`` and ``levels`` passed. The 198
rerouted nets are the 109 of the plan and 89 that the router rewrote: the 88
clock nets whose spacing rule it lifts while the new wires are drawn and one
more. The goal on ``nets_rerouted`` is 200 for that reason.

Not run here: the function group (bench, coverage, mutants and gate-level
simulation), which ran on the patched bench in the run of ``make signoff``,
and the target scripts.

Repeat
------

The route-after-edits block that this stage shared with the buffer ECO was
moved into ``flow/eco_common.tcl`` (``route_edits``) after the run of
``make signoff``. The stage was then run again on a copy of the release build:
the same log lines, and the final DEF has the sha256 of ``top-eco-a``
(``5005517e...``), so the ECO repeats exactly on its base. The buffer ECO,
which uses the same procedure, was not run again.
