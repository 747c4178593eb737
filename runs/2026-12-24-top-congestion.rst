Top congestion in the spine
===========================

Run ``top-place-b`` placed ``rob_top`` on the outline of RTL freeze (die
471.258 x 147.42 um, channels of 153 sites) with ``make place-rob_top``, on
the abstract of the placed slice (``slice-place-d``). The floorplan check
passed (utilization 11.8%, 340 signal pins on their edges, chains 32 to 34
complete), and setup at SS was +31.2 ps with ideal clocks. The placed top had
5,607 cells, 1,492 of them buffers.

Trial global routes were then run in scratch sessions on the placed top with
the settings of the global-route stage (slice read as a core cell, 0.15 on M2
to M7, ``pin_access``) and one congestion iteration, so that the overflow
shows where the demand lies. Every slice pin got an access point
(``#stdCellPinNoAp = 0``).

Cause
-----

The overflow lay in the spine between x = 240 and 320 um (1,293, all
horizontal) and in the zero-capacity gcells over the slices next to it (814).
The nets in the slice gcells were spine nets, mostly repair buffers on the
completion and notice data, pushed up to 12 um over the slices on both sides
of the central channel (x = 220 to 320 um) because the spine beside them was
full, and the jogs of the slice scan nets (105 overflowing gcells). The clock
net passed 59 overflowing gcells of the spine, and none lay at the slice pins.

A vertical cut through the spine at x = 280 um is crossed by 450 nets. Traced
back through the buffers to their drivers, 188 of them are slice completion
data and 65 slice notice data, from every slice west of the cut. Both merges
build their select in the RTL as a chain with one stage per slice column, but
flat mapping folds each bit into AO222 and AO22 trees whose inputs come from
any column:

::

    cmpl _4303_ AO222x2_ASAP7_75t_R: 0 3 6
    cmpl _4256_ AO222x2_ASAP7_75t_R: 0 1 6

Of the 171 first gates on the completion data, 150 take slices of two or three
columns. The placer put these gates at x = 305 to 333 um, so each slice's 53 completion
bits and 20 notice bits ran along the spine to them. The derivation of the
spine's height counts about 225 bus bits across any cut, and the folded select
alone added about 250.

The power grid's vias take a further share of the horizontal tracks. Each M7
strap is joined to every rail of its net in the spine by a stack from M2 to
M7 whose pads are 0.51 to 0.54 um wide on M3 to M6, which blocks two or three
M4 and M6 tracks per rail in the strap's gcell column. Removing the grid in a
scratch session brought the overflow from 2,220 to 205. Keeping a stack only
at every second or fourth crossing brought it to 1,520 and 1,286, since the
demand was the larger part.

Fix
---

The top is now synthesized by ``flow/rob_top/synth.tcl``, which is the shared
synthesis script with the ``chain`` wires of ``rob_cmpl_merge`` and
``rob_notice_merge`` kept (``chain_modules`` in the top's settings), so that
each column's stage is mapped on its own. A rule in ``mk/top.mk`` runs it in
place of the generic synthesis stage. Cell area rises from 655.7 to 669.1 um2,
and the merges become AO22 stages in each column and an OR down the chain:

::

    AO221 A2 slice_cmpl_data[388] (u_slice_7), B1 slice_cmpl_data[176] (u_slice_3),
          C u_cmpl_merge.chain[2][20]

Run ``top-place-c`` placed the top with this netlist on the abstract of the
slice's clock tree (``slice-cts-c``). The grid is unchanged.

.. list-table::
   :header-rows: 1

   * - Trial global route, one iteration
     - ``top-place-b``
     - ``top-place-c``
   * - M2
     - 462
     - 4
   * - M3
     - 65
     - 35
   * - M4
     - 401
     - 0
   * - M5
     - 11
     - 6
   * - M6
     - 1,271
     - 69
   * - M7
     - 10
     - 0
   * - Total overflow
     - 2,220
     - 114
   * - Demand (gcell tracks)
     - 286,873
     - 196,776
   * - Buffers after placement
     - 1,492
     - 1,016
   * - Setup at SS, ideal clocks
     - +31.2 ps
     - +0.6 ps

The 114 left were the scan nets' jogs and the ring ports in the central
channel. The global-route stage of ``top-grt-c``, after the clock tree and
with the normal congestion iterations, finished without overflow.

Setup at placement fell to +0.6 ps, because the notice data now pass four
chain stages (``u_notice_merge.port_data[25]``), which is the structure that
the slice's output budget of 0.8 ns was set for.

Not done
--------

* The grid was left as it is. Thinning the stacks in the spine would give back
  part of M4 and M6 but needs a step after ``pdngen`` and a drop analysis, and
  it is not needed for zero overflow now.
* The trial routes of ``top-place-b`` ran on the abstract of the placed slice
  and ``top-place-c`` on that of the slice's tree, so the table compares two
  views as well as two netlists. The cut count was taken on ``top-place-b``
  only.
* Equivalence of the new netlist with the RTL was not checked by the sign-off
  tool in this run.
