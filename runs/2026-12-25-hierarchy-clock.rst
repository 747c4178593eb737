Clock arrival of the slices at the top
======================================

On ``top-final-j`` with ``slice-final-f`` the slices' registers sat about
117 ps after the top's at SS, and flat timing missed setup by 127.9 ps. Two
causes were found and fixed, and one more came to light on the way.

Slice clock pin driver
----------------------

The ``ICGx1`` root gate drove each slice's clock pin straight, with about
137 ps of slew. The abstract took the slice's register latency with an ideal
edge at the pin. A probe on ``slice-final-f`` (its SPEF read in, mean of the
4,429 register arrivals behind the pin at SS) gave the effect of the edge:

.. list-table::
   :header-rows: 1

   * - Slew at the pin (ps)
     - 0
     - 20
     - 40
     - 80
     - 137
   * - Mean arrival (ps)
     - 190.9
     - 197.0
     - 203.4
     - 212.3
     - 220.7

``flow/rob_top/clock.tcl`` now puts a ``BUFx16f`` 1 um in front of every
slice clock pin, and the abstract takes the arrivals with 20 ps of slew at
the pin (8df7a85). The top's ten clock taps hang at different points of the
trunk, and were balanced as one group, so their spread of 120 ps stayed. Each
tap is now a group of its own. At the tree stage of ``top-cts-m`` (on the
views of ``slice-final-f``):

::

    top registers 1319: min 564.1 mean 577.3 max 623.6 ps
    registers against slices -5.1 ps, spread of both 59.5 ps

With the taps as one group the same stage gave 128.1 ps. The hold buffers
after the tree were 2,247 (2,169 in ``top-cts-i``).

Routed top on the old slice views
---------------------------------

``top-route-m`` routed with no violation in 90 minutes on 4 threads (1,085
violations after the first pass, 0 after the fifth). The slices' scan ports
ran unbuffered from the die edge to the slice pins, so the short beside
``u_slice_7`` in ``top-route-j`` did not recur. ``top-final-m`` gave setup
+32.7 ps and hold +20.6 ps (SS) and +4.2 ps (FF) in its own report.

``signoff run --only timing,clocks,electrical,layout`` on ``top-final-m``
passed slack (30 items), clocks (16) and routing except the stale pending
row, and failed three items:

::

    fail pins: 16 supply pins are on no net of their kind ... u_slice_0_clock_driver2507/VDD ...
    fail port_buffers: 64 ports meet logic with no buffer or pad between: scan_in[0], ...
    fail slew/func/SS: 12 pins over; worst place1645/A 0.3854 ns (at most 0.32)

The clock drivers had been set ``dont_touch`` in the stage, and
``global_connect`` then left their supply pins open. The scan ports need a
buffer after all, so ``flow/place.tcl`` now places each one 1 um in front of
the slice pin that it drives or is driven by, away from the strips beside the
slices (b21c668).

Flat timing and clock spread on ``top-final-m`` with ``slice-final-f``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-final-j``
     - ``top-final-m``
   * - func setup at SS
     - -127.9 ps
     - -70.8 ps
   * - func hold at FF
     - -5.6 ps
     - +3.2 ps
   * - Clock spread at SS (limit 100 ps)
     - 179.5 ps
     - 100.7 ps
   * - Clock spread at FF
     - 87.7 ps
     - 58.8 ps

::

    rob_top         1319     569.7     619.9      50.2
    u_slice_5       4429     624.4     670.4      46.0
    clock_skew: ss spread 100.7 ps over 36751 registers, pair skew setup 335.3 ps hold 227.4 ps, limit 100 ps

The worst setup path still starts in a slice (``u_slice_0`` completion
valid, clocked at 637.7 ps) and ends at the merge's grant register (502.2 ps),
through the ``INVx1`` that drives the slice's ``cmpl_valid`` port with 287 ps
of slew. ``slice-final-f`` was built before the slice's output loads were
raised to 25 fF.

Abstract extraction
-------------------

The slices were still about 45 ps later than the budget. The clock path to the
same register, read once with the abstract's own extraction and once with the
slice's final SPEF, differs in the last two tree stages:

::

    in-session   4.6 fF  clkbuf_0_clk_regs/Y    189.2   8.2 fF  clkbuf_2_3_0_clk_regs/Y  218.0
    from SPEF   15.5 fF  clkbuf_0_clk_regs/Y    200.6  13.1 fF  clkbuf_2_3_0_clk_regs/Y  240.3

Used straight from the extractor in its own session, the parasitics leave out
the coupling capacitance, which the SPEF carries. ``flow/abstract.tcl`` now
writes its extraction to SPEF and reads it back, as ``flow/final.tcl`` and
signoff do (b21c668). On ``slice-final-h`` the mean register latency at SS
rose from 195.8 ps to 244.4 ps, and the timing views changed the same way.
Every top built before this fix was timed on a slice view that was too fast.

Slice rebuild
-------------

``slice-route-h`` routed the global route of ``slice-grt-g`` with no
violation in 2 h 14 min of detailed routing on 8 threads (12,213, 2,516,
2,198, 104 and 0 violations after the five passes). The ECO stage took setup
from -11.8 ps to +7.0 ps with 75 threshold-voltage swaps, and left hold at
+4.7 ps at FF (``slice-final-h``). The four-state reset run passes on it with
the netlist of ``top-final-m``:

::

    reset_xcheck: pass, issue_ready high 4 cycles after the release, 400 cycles checked

Top on the slice's new view
---------------------------

``top-final-n`` was built from floorplan at b21c668 on the view of
``slice-final-h``, with the scan ports buffered in front of the slice pins.
The budget set a target of 629.5 ps (578.6 ps on the old view), and the tree
stage read a spread of 41.6 ps over both levels. 2,195 hold buffers followed
the tree. The route took 68 minutes on 8 threads (4,959 violations after the
first pass, 0 after the fifth), and the final report gave setup +51.9 ps and
hold +54.5 ps (SS) and +15.6 ps (FF).

``signoff run --only timing,clocks,electrical,layout`` on ``top-final-n``
passes placement, grid, routing, slack, clocks and the port buffers, and
fails on 20 slew pins and on the static drop:

::

    fail slew/func/SS: 20 pins over; worst _4189_/C 0.3865 ns (at most 0.32), _4215_/C 0.3771 ns (at most 0.32)
    fail drop/VDD: 2.2184 % (at most 2), 15.5 mV at hold3064 (238.923, 147.15)

The run's power is 72.0 mW, of which the top's own cells are 3.7 mW. Earlier
top runs gave 2.8 mW (``top-final-g``), so the slices' current was not on
the top's grid then. The grid was not changed in this session, and the slew
pins were not read further.

Flat timing with ``slice-final-h``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-final-m`` with ``slice-final-f``
     - ``top-final-n`` with ``slice-final-h``
   * - func setup at SS
     - -70.8 ps
     - -3.7 ps (TNS -6.0 ps)
   * - func hold at SS
     - +30.8 ps
     - +29.8 ps
   * - func setup and hold at FF
     - +320.2, +3.2 ps
     - +339.8, +4.7 ps
   * - shift at SS
     - +443.1, +65.6 ps
     - +394.4, +65.7 ps

The three failing paths run from the merge's grant register
(``u_cmpl_merge.slice_grant[2]``, clocked at 621.3 ps) through an ``INVx1``
with a fanout of 14 (153.5 ps of slew) into the slice's formatter, where a
hold buffer and an input buffer stand before ten levels of logic, to
``u_formatter.gen_entry[10].stored[45]`` (clocked at 522.9 ps after the
period). The top's own timing passes this path against the view by a wide
margin, so neither level's repair sees it.

The four-state reset run and the top's scan shift pass on the final netlists
of both levels:

::

    reset_xcheck: pass, issue_ready high 4 cycles after the release, 400 cycles checked
    scan_chains: 35 chains hold 36826 of 36826 scan flops
    scan_shift rob_top: pass in 682 s

The clock spread through the hierarchy now meets the limit at both corners:

::

    rob_top         1319     611.5     649.4      37.8
    u_slice_4       4429     623.4     663.1      39.7
    clock_skew: ss spread 72.6 ps over 36751 registers, pair skew setup 371.5 ps hold 258.9 ps, limit 100 ps
    clock_skew: ff spread 49.9 ps over 36751 registers, pair skew setup 220.0 ps hold 154.7 ps, limit 100 ps

Idle power passes with no margin left (``make idle-power``, activity of the
RTL workload run):

::

    idle_power: idle 2.2459 mW over workload 14.9883 mW is 15.0%, limit 15%

It was 13.2% on ``top-final-j`` with ``slice-final-f``. The cause of the rise
was not looked into.

The floorplan check now holds every fence to the specification's 58% for top
logic, counting every cell inside the fence's rows, and fails on a fence drawn
around one flop (the planted fault). Every fence of ``top-place-n`` and of
``top-final-n`` is 39.2 to 39.3% full (42.1 of 107.2 um2), so the hold
buffers of the tree stage stand outside the fences. On ``top-final-n`` the
check first failed chain 33, whose scan input passes six hold buffers before
its first flop, more than the walk's limit of eight cells allowed for in all;
the limit is now 64 and the check passes:

::

    ok    fence fence_u_slice_0 39.3% full (42.1 of 107.2 um2), at most 58%
    ok    chain 33 from scan_in to scan_out: 684 flops
    check_floorplan rob_top: pass

Not run on these levels: the top's DRC and LVS, the hierarchy's IR sum and
the hand-off views.
