Clock budget across the hierarchy
=================================

The routed levels of ``top-final-g`` spread the core registers over 168.9 ps
at SS against the 100 ps limit, and flat timing missed setup by 136.8 ps
from a slice register clocked at 612.9 ps to a top register at 435 ps. The
top's tree had no common target with the slices: the tree builder balanced
the top's gates among themselves, the top's 30 ungated registers hung on one
long wire (136 ps of clock slew at TT), and 1,338 hold buffers followed the
tree (``top-cts-d``).

Budget
------

Every ``clk`` register of both levels now aims at one arrival at SS (design
specification, Clock budget). The abstract writes the slice's register
arrivals behind its clock pin beside its view (178.6 to 229.8 ps, mean
190.9 ps on ``slice-final-f``). After the tree the budget step puts
``BUFx4`` buffers ahead of each root gate until its slice's mean is within
12 ps of the target, and the balancing step aims every early group of the
top at the same target.

A first trial with a branch of its own for the root gates failed in the tree
builder, which does not build below a net that a buffer already drives:

::

    [WARNING CTS-0105] Net "clock_top_branch" already has clock buffer clock_top_branch. Skipping...

The budget was therefore applied after the tree builder's own tree, which
already counts the slice's insertion delay from its view.

Trials of the tree stage
------------------------

``top-cts-h`` ran on the placement of ``top-place-d`` with the view of
``slice-final-f``. The review of the budget (design review, K1 to K9) found
from its reports that the balancing step saw only 215 of the 1,319 top
registers, because the tree builder's long-wire repair adds buffer sizes
outside its list, and that the ungated registers still had 147 ps of slew.
``top-cts-i`` (e83ddd5) ran on a new placement of the top (with port buffers), with
the walk through every buffer, a check that every register is found, and a
tap buffer for each group of ungated registers within 20 um:

::

    clock: tap 1 for 4 ungated registers at 80.6 to 95.0, 69.5 to 78.2 um
    budget: target 558.5 ps, 26 buffers ahead of the root gates
    clock balance: 56 buffers to 558.5

.. list-table::
   :header-rows: 1

   * - Item (SS unless noted)
     - ``top-cts-d``
     - ``top-cts-h``
     - ``top-cts-i``
   * - Registers seen by balancing
     - not counted
     - 215 of 1,319
     - 1,319 of 1,319
   * - Top registers after balancing
     - 630.0 to 743.6 ps
     - 563.6 to 713.8 ps
     - 530.8 to 603.6 ps
   * - Slices' mean register arrival
     - not computed
     - 635.8 to 654.9 ps
     - 553.3 to 569.9 ps
   * - Spread of top registers and slice sinks (``balance.tcl``)
     - 138.0 ps
     - 150.2 ps
     - 76.2 ps
   * - Setup, hold SS, hold FF after the stage
     - 0.0, +26.1, +14.0 ps
     - +26.2, +23.4, +13.4 ps
     - +47.4, +63.8, +24.4 ps
   * - Hold buffers in the stage (hold margin)
     - 1,338 (15 ps)
     - 1,149 (15 ps)
     - 2,169 (25 ps)

Most hold buffers of ``top-cts-i`` sit on input ports. Their minimum input
delay of 0 is counted from the mean register arrival, and the west port
registers lie later than the mean. The margin of 25 ps also adds to every
such path. The fences reached 89% after the stage, so the fence sizing of the
floorplan is still open.

Routed top
----------

``top-grt-i`` stopped in ``repair_design`` with the 20% slew and capacitance
margins, which had not finished its first pass over 9,486 nets after
44 minutes, so the top repairs to the kit's limits (``top-grt-j``, +6.0 ps,
hold +64.6/+23.0 ps, no overflow). The detailed route (``top-route-j``, 7
threads, 58.5 minutes) ended with one short that 64 passes did not remove:

::

    violation type: Short
        srcs: inst:u_slice_7 net:scan_out[28]
        bbox = (467.3170, 8.5120) - (467.3700, 8.5440) on Layer M6

Placement had buffered every port, and the buffer of ``scan_out[28]``, a port
that runs over ``u_slice_7`` on M7 to the slice's own pin, could only stand in
the 3.9 um strip east of the slice, where its pin is reached past the slice's
blockage and a VSS strap. ``flow/place.tcl`` now keeps such port nets
unbuffered through the flow. ``flow/rob_top/slice_ports.tcl`` takes the
buffers off a routed top (32 input buffers and 124 buffers on the output
nets, which repair had added on the long wires) and routes again, but on the
routed database the router's first pass found 19,887 violations, and after
three passes (5,371) the run (``top-route-k``) was stopped. The final views
(``top-final-j``) come from ``top-route-j`` with its one short. A
placement with the change (``top-place-l``, 286ef10) inserted 132 input and 105
output port buffers, against 164 and 137 in ``top-place-i``, and all 64 scan
ports of the slices run straight to their slice pins (setup +9.9 ps at SS).
It was not taken further.

The signoff run on ``top-final-j`` (``--only`` timing, clocks, electrical and
layout checks, slice views of ``slice-final-f``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-final-g``
     - ``top-final-j``
   * - Setup at SS, func
     - +15.3 ps
     - +17.4 ps
   * - Hold at SS, TT, FF
     - +31.7, not read, -5.6 ps
     - +50.2, +27.7, +14.7 ps
   * - Port skew at SS (limit 55.6 ps)
     - 86.8 ps, 62 of 255 over
     - 28.3 ps, none over
   * - Clock slew at TT (limit 60 ps)
     - 136.0 ps, 30 pins over
     - 36.1 ps, none over
   * - Data slew at SS (limit 320 ps)
     - 18 pins over, worst 380 ps
     - 2 pins over, worst 344.7 ps
   * - Unbuffered ports
     - 87
     - 0
   * - Routing
     - 0 violations
     - 1 short
   * - Instances, SLVT share
     - 7,058, 4.9%
     - 8,641, 2.8%

::

    port_skew/func/SS/clk pass 0.028265 ns (at most 0.05555), u_issue_steer.port_valid$_SDFFE_PN0P_/CLK at 0.4986, mean 0.5268; 0 of 255 port registers over
    slew/func/TT pass 36.063 ps (at most 60), u_done_steer.gen_slice[0].steer1_valid$_SDFF_PN0_/CLK; 0 of 1394 pins over

Across the hierarchy
--------------------

Flat timing on ``top-final-j`` with ``slice-final-f`` still misses, by
about as much as before on setup:

::

    flat_timing: ss func setup wns -127.9 ps tns -1879.9 ps
    flat_timing: ff func hold wns -5.6 ps tns -47.9 ps

The worst setup path launches at ``u_slice_4/u_notice.queue_count[0]``,
clocked at 687.9 ps, and is captured at ``u_notice_merge.last_grant[4]``
at 480.6 ps. The root gate (``ICGx1``) reaches the slice's clock pin at
409.8 ps with 136.8 ps of slew, and the slice's registers follow 278 ps
later, where the budget counted 190.9 ps. The abstract takes the slice's
register arrivals with an ideal edge at the pin, so the slow edge that the
root gate gives is missing from the budget, and the slices are clocked about
80 ps later than the top's registers. The FF hold miss is the same offset
the other way, from a steering register into the slice's issue FIFO.

``make clock-skew`` shows the same offset in the arrivals at SS. The top's
own registers now lie within 61.9 ps (157.2 ps in ``top-final-g``) and each
slice's within 46.0 ps, but the slices' registers sit at 646.2 to 708.8 ps
against the top's 529.3 to 591.2 ps, a spread of 179.5 ps in all:

::

    rob_top         1319     529.3     591.2      61.9
    u_slice_4       4429     662.8     708.8      46.0
    clock_skew: ss spread 179.5 ps over 36751 registers, pair skew setup 355.4 ps hold -236.8 ps, limit 100 ps

The next fix is a strong driver in front of every slice clock pin (the stage
inserts one today only where the pin breaks the slew limit) and the slice's
register arrivals taken with the top's edge at the pin.

Idle power on ``top-final-j`` with ``slice-final-f`` rose from 10.6% to
13.2% of the workload's (limit 15%), since the delay chains, taps and
balancing buffers ahead of the gates run at idle:

::

    idle_power: idle window 2277 ns, standard cells 1.9028 mW, clock 1.6756 mW, macros 4.1248 mW (not counted)
    idle_power: idle 1.9028 mW over workload 14.4429 mW is 13.2%, limit 15%

Not done
--------

The ungated registers are balanced as one group, so their taps are padded
together and still spread from 530.8 to 603.6 ps. The tail above the target
is not bounded by a check of its own, and the SDC has no clock slew limit for
the tree builder. The tree builder's own latency balancing (about 100 delay
buffers ahead of gates) was left on.
