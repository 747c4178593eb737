Gate-level checks
=================

Two simulations check what the sign-off leaves to the project: the scan
chains of a netlist are shifted end to end, and the block is reset from an
unknown state with its clock gates closed by default. Both run on Icarus
Verilog with four-state values, so an unknown value fails them where a
two-state simulator would hide it. The scripts and benches are in ``sim/``,
and every run writes its logs under ``build/gatesim/``.

Cell models
-----------

A netlist is simulated on the kit's own cell models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell``). ``sim/cell_library.py``
makes a run-time copy of them in the run's folder, with three changes:

* The kit ships RVT models only. The LVT and SLVT cells of the netlist get
  renamed copies, since their function is the same.
* The specify blocks, the gates that feed only them and the delayed copies of
  the inputs are removed. Timing is not simulated, and Icarus runs twice as
  fast without them.
* Every flop and latch output is delayed by 50 ps. With zero-delay cells, a
  flop behind a clock gate or a clock buffer sees its clock a delta cycle
  late and would capture the new value of the flop before it in the chain.

The SRAM macros use the behavioural model ``tb/models/fakeram7_256x32.v``.

Scan shift
----------

``sim/scan_chains.py`` first traces every chain in the netlist, from
``scan_out[i]`` back through the SI pins to a ``scan_in`` port. Buffers and
inverters may stand between flops, and on the top the trace enters each slice
through its ports. It records each chain's length and number of inversions
(every SDFH stage inverts, since the flop has only a QN output), and fails
when a chain ends anywhere other than ``scan_in[i]``, passes through any
other cell, is tied, or when the chains do not hold every scan flop exactly
once.

The bench ``sim/scan_shift_tb.v`` then holds ``scan_en`` high with ``clk``
and ``ring_clk`` at 10 ns and in phase, and every other input at 0. Every
clock gate is open, because its SE pin is joined to ``scan_en``. A random
sequence is applied to each ``scan_in`` at the falling edge, after
``scan_out`` is sampled, for 128 cycles more than the longest traced chain.
Each flop therefore passes at least 64 bits that are compared at
``scan_out``.

A chain passes when every sample from its traced length on equals the bit
applied that many cycles earlier, inverted when the count of inversions is
odd. A stuck or unknown stage, a wrong length, or a flop that captures its D
input instead of SI fails the chain. For a failing chain the bench also
searches for any length up to 64 beyond the longest chain at which the data
does come through, and reports the length it finds, or the first unknown
sample.

.. list-table:: Scan shift targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Run
   * - ``make scan-shift-rob_slice``
     - The slice's four chains in ``SLICE_NETLIST``
   * - ``make scan-shift-rob_top``
     - All 35 chains of ``TOP_NETLIST``, with ``SLICE_NETLIST`` linked in for
       the eight slice instances
   * - ``make scan-shift-fails``
     - A copy of ``SLICE_NETLIST`` made by ``tests/cases/scan_break_chains.py``,
       with the middle flop of chain 1 cut from its predecessor (SI tied low)
       and the middle flop of chain 2 taken out of shift (SE tied low). Both
       chains must fail, chains 0 and 3 must pass.

``SLICE_NETLIST`` defaults to ``build/rob_slice/3_place.v`` and
``TOP_NETLIST`` to ``build/rob_top/3_place.v``. Any stage's netlist can be
given instead, for example
``make scan-shift-rob_slice SLICE_NETLIST=build/rob_slice/6_final.v``.
The second fault of ``scan-shift-fails`` leaves the chain's connections
intact, so only the simulation can find it.

Reset from an unknown state
---------------------------

Every flop has a synchronous reset, and most of them sit behind a clock gate.
A gate that is opened only by work never clocks its flops while the block is
idle, so a reset that is missing from its enable leaves them unknown. The
bench ``sim/reset_xcheck_tb.v`` holds one ``rob_top`` with every flop unknown
at time 0, runs ``clk`` at 1.111 ns and ``ring_clk`` at 5.0 ns, and holds
``rst_n`` and ``ring_rst_n`` low from time 0 for the minimum low time of the
interface document (25 ns, set by the five ``ring_clk`` cycles). No traffic is
applied, ``cmpl_ready`` is high and ``scan_en`` is low.

The run fails on any of the following:

* ``issue_ready``, ``cmpl_valid`` or ``retire_valid`` is not low from the
  fifth clock cycle of the reset on,
* in any of the 400 cycles after the release, one of these is unknown:
  ``issue_ready``, ``cmpl_valid``, ``retire_valid``, ``ring_out_strobe``,
  ``scan_out``, and at every slice instance ``issue_valid``,
  ``issue_credit``, ``done0_valid``, ``done1_valid``, ``cmpl_valid``,
  ``cmpl_more``, ``cmpl_grant``, ``notice_valid``, ``notice_more``,
  ``notice_grant``, ``issue_drop``, ``done_drop``, ``busy``, ``rst_n`` and
  ``clk``,
* ``issue_ready`` does not rise within 12 cycles of the release,
* on the RTL, a clock gate holds an unknown enable at a rising clock edge
  after the release.

The slice signals are read through the ports of ``dut.u_slice_0`` to
``dut.u_slice_7``, which exist in the RTL and in the slice netlist alike.

On the RTL the clock gate is modelled by ``sim/cells/ICGx1_ASAP7_75t_R.v``
instead of ``tb/cells/ICGx1_ASAP7_75t_R.v``. With an unknown enable it keeps
the gated clock low and reports the gate. The model in ``tb/cells`` passes an
unknown enable on as an unknown clock, and a Verilog flop takes a 0 to X
transition as a rising edge, so the reset reaches flops that the gate would
never clock. With that model the planted fault below passes.

.. list-table:: Reset targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Run
   * - ``make reset-xcheck``
     - The RTL, from the file list of ``designs/rob_top.json``
   * - ``make reset-xcheck RESET_NETLISTS="TOP SLICE"``
     - The top's netlist with the slice's netlist linked in, on the kit's
       cell models
   * - ``make reset-xcheck-fails``
     - A copy of the RTL in which ``tests/cases/reset_done_gate.sed`` removes
       the reset from the enable of every done word's clock gate. An unknown
       ``busy`` or an unknown clock gate enable in a slice must be reported.

Limits
------

* Neither simulation has timing. Hold and skew in shift and the reset
  recovery at the synchronizers are left to static timing.
* Only the shift is simulated. Capture cycles and the data a pattern
  captures are not checked.
* The reset sequence is the one case of both resets together, for the
  minimum time, from power-up. A core or ring reset alone, and a reset
  during traffic, are runs of the testbench.
* The release falls 2.5 ps after a rising edge of ``clk`` and is not moved
  within the cycle.
* Data outputs (``cmpl_data``, ``retire_data``, ``ring_out_data``) are not
  checked for unknown bits.
* On a netlist the clock gates are the kit's, which give an unknown clock for
  an unknown enable, and the gate report of the RTL run is not made. An
  unknown flop behind such a gate still shows at the signals above when it
  reaches them.
* Gate-level simulation of four-state values is pessimistic where paths
  reconverge, so an unknown on a netlist can be a false failure. Such a
  result must be traced to its flop before it is accepted or waived.

Results
-------

All runs on Icarus Verilog 13.0.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Command
     - Result
     - Run time
   * - ``make scan-shift-rob_slice`` (``build/rob_slice/3_place.v``)
     - pass, 4 chains of 1,108, 1,108, 1,108 and 1,105 flops, 4,429 in all
     - 78 s
   * - ``make scan-shift-fails``
     - chains 1 and 2 fail, chains 0 and 3 pass
     - 62 s
   * - ``make scan-shift-rob_top TOP_NETLIST=build/rob_top/1_synth.v``
     - chains 0 to 31 pass, 35,432 slice flops in all, and chains 32 to 34
       fail, since ``scan_out[34:32]`` is still tied low in this netlist
     - 13 min 53 s
   * - ``make reset-xcheck``
     - pass, ``issue_ready`` high 4 cycles after the release
     - 26 s
   * - ``make reset-xcheck RESET_NETLISTS="build/rob_top/1_synth.v build/rob_slice/3_place.v"``
     - pass, ``issue_ready`` high 4 cycles after the release
     - 74 s
   * - ``make reset-xcheck-fails``
     - fails, ``busy`` of all eight slices unknown 4 cycles after the release,
       and the pick and root gates of every slice with an unknown enable
     - 25 s

On the final netlists (runs ``slice-final-f`` and ``top-final-g``):

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Command
     - Result
     - Run time
   * - ``make scan-shift-rob_slice SLICE_NETLIST=build/rob_slice/6_final.v``
     - pass, 4 chains, 4,429 flops
     - 79 s
   * - ``make scan-shift-rob_top`` on both final netlists
     - pass, 35 chains, 36,826 flops
     - 18 min
   * - ``make reset-xcheck`` on both final netlists
     - fails, ``scan_out[4i]`` of every slice unknown in all 400 cycles,
       since chain 0 of the slice ends on a data flop of the issue FIFO,
       which has no reset (``u_slice_in.gen_fifo[5].entry[29]``)
     - 66 s

The top's placed netlist is not yet built, so the top was shifted on its
synthesized netlist, in which the top's own chains are not yet stitched. The
top's run takes about eleven times as long as the slice's, and the compile of
the nine netlists takes about two minutes of it.
