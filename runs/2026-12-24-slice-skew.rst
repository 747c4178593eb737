Slice clock skew: balancing the gated groups
============================================

The slice's tree was rebuilt from ``3_place.odb`` with the first half of
``flow/cts.tcl`` (up to ``4_1_tree``), and its figures equal those of the
stage's own report. Arrivals were read with propagated clocks, placement
parasitics and clock wires on M5. All latencies below are late rising
arrivals at register clock pins, without the macros and the tree's dummy
loads.

Cause
-----

The 200 ps that ``report_clock_skew`` gives at SS is a clock gating check,
from an ungated register to the CLK pin of a gate::

   301.8 source latency u_slice_in.fifo_count[0]$_SDFF_PN0_/CLK ^
  -134.5 target latency u_slice_in.gen_fifo[0].u_gate.u_icg/CLK ^
   33.0 clock uncertainty
  200.3 setup skew

A gate's CLK pin leads its own registers by the gate and two subtree levels
(about 90 ps at SS), so this figure stays well above the register spread
however the groups are balanced. The registers themselves spanned 250 to
332 ps at SS, and the 169 groups (168 gates and the ungated registers) had
means from 250 to 329 ps with a median of 299 ps. Within a group the spread
is under 10 ps. Three causes were found.

* The tree over the gates is not level. Ten gates (leaves ``clknet_leaf_9``,
  ``22``, ``26`` and ``41``) sit three buffers from the root with CLK at 156
  to 163 ps, while the other 158 sit behind a fourth (delay) buffer at 184 to
  225 ps. Their groups are the early ones (250 to 280 ps).
* The macro hookup slows two leaves. The four SRAM clock pins hang on
  ``clknet_leaf_12`` and ``clknet_leaf_19``, 21 to 39 um from the driver. The
  eight ring stage gates of banks 0 and 2 on those leaves see CLK at 214 to
  225 ps and take 39 to 40 ps, against 27 to 33 ps for every other gate.
  Their groups are the late outliers (318 to 329 ps), 6 to 17 ps beyond the
  next group.
* The ungated registers pass nine buffers (six of them delay buffers of the
  tree builder) and arrive at 291 to 302 ps, close to the median.

Every gate drives exactly two subtree levels, so subtree depth adds nothing
to the spread. Wire delay is small on every leaf except the two above.

Fix
---

``flow/clock_balance.tcl`` runs in the tree stage after the macro hookup and
before repair. It groups the register clock pins by the gate above them,
finds each group's entry (the highest pin that clocks that group alone, the
gate's CLK pin or the input of the ungated tree), and adds one clock buffer
(``BUFx12_ASAP7_75t_L``) a pass at the entry of every group whose mean at SS
is more than 12 ps below the target. Delay goes ahead of the gate, so that the
gate's enable check gains what its registers gain. After legalization it
writes ``4_1_balance.rpt`` with every group before and after.

Two targets were tried, the latest group and the median group. The latest
group is an outlier caused by the macro hookup, so aiming at it delays nearly
every group by 20 to 80 ps. That costs 242 buffers, adds 13 ps of insertion
delay and moves the registers further from the gate CLK pins, which the
enable checks pay for (the pick gate's enable went from -138.4 to -150.5 ps).
The median target is used. It costs 27 buffers and no insertion delay, and
leaves setup unchanged.

Results
-------

Before repair, on the tree database (``4_1_tree``):

.. list-table::
   :header-rows: 1

   * - Point
     - Registers at SS (ps)
     - Registers at FF (ps)
     - Clock skew SS / FF (ps)
     - Setup WNS / TNS at SS (ps)
     - Hold SS / FF (ps)
     - Hold TNS SS / FF (ps)
     - Buffers added
   * - after the tree
     - 250.1 to 332.2
     - 137.6 to 179.8
     - 200.3 / 132.8
     - -138.4 / -31,664
     - -60.7 / -38.1
     - -5,585 / -7,198
     - 0
   * - median target
     - 286.0 to 332.2
     - 158.4 to 179.8
     - 163.2 / 109.6
     - -138.4 / -31,255
     - -56.7 / -35.4
     - -7,136 / -5,948
     - 27
   * - latest target
     - 315.0 to 345.3
     - 168.7 to 193.6
     - 174.9 / 121.1
     - -150.5 / -34,376
     - -55.3 / -35.4
     - -6,864 / -5,769
     - 242

The register spread fell from 82 to 46 ps at SS and from 42 to 21 ps at FF
with the median target. What remains at SS is the eight ring stage groups
above the target. With the latest target it is 30 and 25 ps, set by the
quantization of one buffer (21 to 24 ps at SS).

The same step was run on a copy of the repaired ``4_cts`` database. There the
repair had been made against the unbalanced tree, so balancing undoes part
of it. With the median target, setup went from -1.1 to -30.5 ps (TNS -3.7 to
-103.3 ps) and hold from +33.7 / +11.2 to -0.4 / -8.1 ps at SS / FF. With the
latest target, setup went to -54.5 ps (TNS -2,230.5 ps) and hold to -3.3 /
-9.7 ps. The step belongs before repair for this reason.

Open items
----------

Repair was not run after the step, so the final setup, hold and buffer count
of a balanced stage are not known. Skew through the hierarchy with the top was
not measured. Moving the SRAM clock pins off the gate leaves (each behind a
buffer of its own) should bring the eight late groups back to about 300 ps,
but it also moves the SRAMs' early clock that covers their hold time, and it
was not tried. On the repaired copy, the latest groups read 4 ps later after
the step's legalization, which was not traced.
