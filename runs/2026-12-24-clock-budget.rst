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

Not done
--------

The ungated registers are balanced as one group, so their taps are padded
together and still spread from 530.8 to 603.6 ps. The tail above the target
is not bounded by a check of its own, and the SDC has no clock slew limit for
the tree builder. The tree builder's own latency balancing (about 100 delay
buffers ahead of gates) was left on.
