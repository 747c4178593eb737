ECO base: the release by its layout digest
==========================================

The release 1.1 ECO must start from the released top, ``top-signoff-c``
(commit 94ab034). Its ``6_final.odb`` has the sha256 ``b489a7f5...``, but a
clean clone of the release built on another machine of the same kind
repeated every figure and route count of the release while its databases'
sha256 differed (top ``50774874...``, slice ``89b1371f...``). The ECO stage
therefore names its base by the sha256 of the DEF that OpenROAD writes from
the database. The DEF holds the netlist, the placement and orientation of
every cell, the pins, the special nets and every wire, and leaves out the
database's own encoding, route guides and library data.

What repeats
------------

Rereading the release database and writing it again, each time in a new
OpenROAD session and with ``MALLOC_PERTURB_`` at 0, 85 and 170, gave the same
database bytes and the same DEF. The database holds no path of the build, no
host name and no parasitics (no RC segment on any of its 9,581 nets), so none
of these can set its bytes. The DEF that the final stage wrote beside the
database and the DEF written from it later are the same file.

.. list-table::
   :header-rows: 1

   * - Top
     - ``6_final.odb`` sha256
     - DEF sha256
   * - ``top-signoff-c`` (release 1.0)
     - ``b489a7f5...``
     - ``de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab``
   * - The same, reread and written three times
     - ``b489a7f5...``
     - ``de4e2f3b...``
   * - ``top-signoff-b`` (f23a1da)
     - ``0beb68d8...``
     - ``18fddb2c...``
   * - Rebuilt top, this machine, 2026-12-26
     - ``68adad1e...``
     - ``6b27d92a...``

The databases of the other machine's build are not on this machine, so what
differs in their bytes was not found. The digest was chosen because it holds
only layout content, and it is the release's wherever the layout is.

A rebuilt top that is not the release
-------------------------------------

The top was built again from synthesis in a clone at 0d27b8d, whose RTL, flow
and configuration are those of 94ab034, on the slice database of the release
build (copied, not rebuilt), with 8 threads as the flow pins them. It took
4,689 s. Every stage database up to ``4_0_clock.odb`` has the release's
sha256. ``4_cts.odb`` differs in the orientation of four delay buffers of the
tree, and everything after it follows from that:

::

    <     - delaybuf_181_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 235818 89100 ) N ;
    >     - delaybuf_181_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 235818 89100 ) FN ;
    <     - delaybuf_208_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 235656 132570 ) S ;
    >     - delaybuf_208_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 235656 132570 ) FS ;

The clock-tree stage was then run four more times from the same
``4_0_clock.odb``. Repair gave the same 2,271 hold buffers and the same
legalized HPWL (118,971.2 um) every time, but ``optimize_mirroring`` flipped a
different number of cells in each run, with address randomization on or off:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells mirrored
     - HPWL after
   * - Release build
     - 3,066
     - 118,158.0 um
   * - Rebuild above
     - 3,066
     - 118,158.2 um
   * - Two more runs
     - 3,067 and 3,066
     - 118,158.6 and 118,158.3 um
   * - Two runs under ``setarch -R``
     - 3,068 and 3,068
     - 118,159.0 and 118,159.0 um (different databases)

The mirroring step of OpenROAD is therefore not repeatable on the top, and a
rebuilt top equals the release only by chance. This one did not:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Rebuild
   * - First detailed-route pass
     - 4,571
     - 4,381
   * - Setup at SS, final stage
     - +29.1 ps
     - +19.9 ps
   * - Hold at SS and FF, final stage
     - +52.8, +15.6 ps
     - +51.9, +16.0 ps

This contradicts the integration notes' earlier reading that the differences
between top builds came only from builds at other commits.

The base check
--------------

``make eco-base-check-fails ECO_OTHER_BASE=...`` runs the ECO stage on a top
that is not the release and passes only if the stage stops with its base
message. It stopped on both other tops:

::

    eco: .../rob-msignoff4/build/rob_top/6_final.odb is not the release base: layout digest
    6b27d92a34448b583ef697f6f321b95261ab8de0b46f2fc5e42926e6dbb5ae41, expected
    de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab
    ok the ECO stage stops on a base that is not the release

and on the release build it goes on:

::

    eco: base build/rob_top/6_final.odb has the release's layout digest de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab

A ``make signoff`` for 1.1 rebuilds the top and stops at the ECO stage unless
that top repeats the release. ``ECO_BASE`` names a kept build of the release
for that case, and the stage checks it the same way. The mirroring step was
not changed, since the base's scripts must stay those of release 1.0.
