A rebuilt top that is the release
=================================

The release 1.0 top could be rebuilt from its scripts only by chance, because
``optimize_mirroring`` in its clock-tree stage orients eight stacked delay
buffers in an order that changes from run to run at 8 threads
(runs/2026-12-27-top-mirroring.rst). Everything before that step repeats, and
no other cell or field of the layout differs.

Fix
---

The top's tree stage now has one more session after ``flow/cts.tcl``
(``flow/rob_top/tree_orientation.tcl``). It reads
``flow/rob_top/tree_orientation.txt``, which lists the 237 delay buffers of
the tree with their master, lower-left corner and orientation, and gives each
buffer its listed orientation while keeping its corner. The list is generated
by ``scripts/tree_orientation.tcl`` (``make tree-orientation-list
RELEASE_TOP_CTS=...``) from the release build's ``4_cts.odb``. The session
stops if a listed buffer is missing, has another master or lies elsewhere, or
if the tree has a buffer that is not listed, since the list then belongs to
another tree. The slice's flow is unchanged.

``setOrient`` alone keeps the cell's origin, so a turned buffer moved by its
width (``delaybuf_220_clk`` from x 236.196 to 235.818 um). The session
therefore sets the corner again after the orientation.

Checks
------

.. list-table::
   :header-rows: 1

   * - Input to the session
     - Buffers turned
     - Output ``4_cts.odb`` sha256
   * - Release build's ``4_cts.odb``
     - 0
     - ``81803e15...``, its own bytes
   * - Tree database of the empty-build run of 52e4723
       (runs/2026-12-27-make-signoff-empty-build.rst)
     - 1 (``delaybuf_220_clk``)
     - ``81803e15...``, the release's
   * - Release ``4_0_clock.odb`` up to the mirroring, then the mirroring in a
       session of its own (3,064 cells)
     - 4
     - ``81803e15...``, the release's
   * - Placed top (``3_place.odb``), no tree
     - stops: ``no delaybuf_0_clk, so the tree is not release 1.0's``
     - none
   * - Release ``4_cts.odb`` with one corner of the list changed by hand
     - stops: ``delaybuf_220_clk is not where release 1.0 has it``
     - none

make signoff on the rebuilt base
--------------------------------

``make signoff SIGNOFF_FLAGS=--release``, with no ``ECO_BASE``, ran at e2930e9
in the clone and build of the empty-build run of 52e4723
(runs/2026-12-27-make-signoff-empty-build.rst), which had been stopped in the
top. No input of the slice had changed, so its stages and abstract were found
up to date. The top's stamps from ``4_cts_level`` on had changed, so it was
built again from the tree stage, and everything after it ran. The machine ran
CI beside it for 25 minutes.

::

    build-slice    pass       6 s  gds-rob_slice
    abstract       pass       4 s  abstract-rob_slice
    build-top      pass    4409 s  gds-rob_top
    scan-slice     pass      97 s  scan-shift-rob_slice
    signoff-slice  pass     703 s  signoff-run-rob_slice
    eco            pass    2421 s  eco-rob_top
    signoff-top    pass    3191 s  signoff-run-rob_top
    cell-report    pass       2 s  cell-report-final
    clock-skew     pass    1776 s  clock-skew
    flat-timing    pass    2331 s  flat-timing
    floorplan-eco  pass     117 s  check-floorplan-eco
    idle-power     pass    1296 s  idle-power
    reset-xcheck   pass     111 s  reset-xcheck
    scan-top       pass    1291 s  scan-shift-rob_top
    signoff-eco    pass    2654 s  signoff-run-rob_top_eco
    ir-sum         pass       0 s  ir-sum
    whole run 10265 s
    verdict: SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    verdict: SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    verdict: SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tree orientation session turned three buffers (``delaybuf_179_clk``,
``delaybuf_181_clk`` and ``delaybuf_209_clk``) after a mirroring of 3,067
cells, and from there the top repeated the release:

.. list-table::
   :header-rows: 1

   * - Database
     - This run
     - Release 1.0 build
   * - ``4_cts.odb``, sha256
     - ``81803e15...``
     - the same
   * - ``5_1_grt``, route guide and DEF
     - ``88efa2de...`` and ``c35264db...``
     - the same (the database's bytes differ)
   * - Detailed route, violations after each pass
     - 4,571, 883, 644, 26, 0
     - the same
   * - ``5_2_route.odb``, sha256
     - ``8164a49b...``
     - the same
   * - ``6_final.odb``, sha256, and DEF
     - ``b489a7f5...`` and ``de4e2f3b...``
     - the same
   * - ECO top ``6_final.def``
     - ``5005517e...``
     - ``top-eco-a``, the same

The ECO stage accepted the rebuilt base::

    eco: base build/rob_top/6_final.odb has the release's layout digest de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab
    eco: base setup 29.1 ps, hold 52.8 ps at ss and 15.6 ps at ff
    eco: 52 cells added
    eco: 109 nets rerouted, 89 other nets rewritten by the router, 0 router violations, 0 open nets, every net routed
    eco: routed setup 29.1 ps, hold 52.7 ps at ss and 17.0 ps at ff

The figures below came out as in the records of ``slice-signoff-c``,
``top-signoff-c`` and ``top-eco-a``. The base top's release run gave setup
+29.1 ps and FF hold +15.6 ps, the ECO level's +29.1 ps and +17.0 ps, and the
slice's +7.5 ps and +3.7 ps. Flat timing in ``func`` gave +10.8/+33.3 ps at SS
and +341.9/+3.9 ps at FF, and in ``shift`` +387.0/+63.3 ps and +688.0/+25.6 ps.
The register spread was 80.7 ps at SS and 59.4 ps at FF, with a macro lead of
136.3 and 76.2 ps. Idle power was 9.9%, the IR sum 0.725% (VDD) and 0.787%
(VSS), the SLVT shares 2.3% (slice) and 2.4% (top), and 35 chains shifted 36,826 flops.

``make tree-orientation-fails`` then stopped the session on the build's
``3_place.odb`` as expected, and the same target failed when pointed at the
build's own ``4_cts.odb``, whose tree is the release's.

``make views`` in the same build at 572ff28 wrote and checked 30 views. The 12
SDC views read clean on the final netlists, and the manifest names the
databases ``slice-signoff-c`` and ``top-eco-a`` by their layout digests.

Not run
-------

The slice was not built in this run. It is the slice of the empty-build run
of 52e4723, whose DEF is the release slice's. A single ``make signoff`` from
an empty ``build/`` to the end has not run at e2930e9 or later. It takes about
5.5 hours unloaded.
