Top synthesis that changed with the environment
===============================================

``make signoff SIGNOFF_FLAGS=--release`` was started on 2026-12-27 in a fresh
clone of 34ec86e with ``build/`` empty and no ``ECO_BASE``, under ``env -i``
with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``HOME`` only.
It ran alone on the machine until the top was routed. The slice repeated the
release, and the top did not, so the ECO stage stopped on its base as it is
meant to:

::

    build-slice    pass   14338 s  gds-rob_slice
    abstract       pass     156 s  abstract-rob_slice
    build-top      pass    3345 s  gds-rob_top
    scan-slice     pass      68 s  scan-shift-rob_slice
    signoff-slice  pass     510 s  signoff-run-rob_slice
    eco            FAIL      28 s  eco-rob_top
    signoff-top    pass    2301 s  signoff-run-rob_top
    cell-report    FAIL       2 s  cell-report-final
    clock-skew     FAIL      19 s  clock-skew
    flat-timing    FAIL      40 s  flat-timing
    floorplan-eco  FAIL      27 s  check-floorplan-eco
    idle-power     FAIL      90 s  idle-power
    reset-xcheck   FAIL       1 s  reset-xcheck
    scan-top       FAIL       1 s  scan-shift-rob_top
    signoff-eco    FAIL       2 s  signoff-run-rob_top_eco
    ir-sum         FAIL       1 s  ir-sum
    whole run 20231 s
    verdict: SIGNOFF FAIL rob_top_eco (not signed off): 1 passed; failed: design, bench, ...
    verdict: SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    verdict: SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO stage stopped with::

    Error: eco_clear_on_read.tcl, 16 eco: build/rob_top/6_final.odb is not the release base: layout digest 99076fdddae4fd6e5a58bf52c410f89549010ffa4b270e70865c04c36570c5ef, expected de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab

.. list-table::
   :header-rows: 1

   * - Result
     - This run
     - Release record
   * - Slice ``6_final.def``, sha256
     - ``e7b76d59...``
     - ``slice-signoff-c``, the same
   * - Slice detailed route, violations after each pass
     - 12,261, 2,392, 2,209, 139, 23, 19, 19, 0
     - the same
   * - Slice release run
     - SIGNOFF PASS, 29 checks, setup +7.5 ps, FF hold +3.7 ps
     - the same
   * - Top ``1_synth.v``, sha256
     - ``440db53e...``
     - ``e0378562...``
   * - Top ``4_cts.odb``, sha256, and delay buffers turned by the
       orientation session
     - ``1eb159ec...``, 6
     - ``81803e15...``
   * - Top detailed route, violations after each pass
     - 4,577, 907, 622, 25, 4, 2, 2, 0
     - 4,571, 883, 644, 26, 0
   * - Top stage report, setup and hold at SS and FF
     - +24.5, +52.1, +15.4 ps
     - +29.1, +52.8, +15.6 ps

Every step after the ECO needs the ECO's top, so each of them failed within
seconds. The rebuilt top, which is not the release, gave SIGNOFF PASS in its
own release run with 30 checks (setup +24.5 ps, FF hold +15.4 ps, 1,206.3 um2
of cells). The slice took 14,338 s to GDS against 12,509 s in the release 1.0 run on this
machine (runs/2026-12-26-make-signoff-release.rst), with the same layout and
route passes.

Cause
-----

The two netlists hold the same lines in another order. Only 12 buffers
differ, the ones that ``insbuf`` puts on the constant and pass-through stages
of the merges' select chains (``u_cmpl_merge.chain[0][0]`` and the like,
kept by ``setattr -set keep``). They are numbered ``_6098_`` to ``_6109_`` in
every netlist, but each number drives another chain wire. The placer reads
the instances in that order, so everything after synthesis moved.

The top's synthesis was run again outside make, with one script and one
RTL list, in several environments:

.. list-table::
   :header-rows: 1

   * - Runs
     - Environment and build folder
     - ``1_synth.v`` sha256
   * - 4, side by side, and 2 more with ``setarch -R``
     - the login environment, absolute build folder
     - ``7a0043d2...`` in all 6
   * - 5, side by side
     - ``env -i`` with ``FOO`` of two lengths and two ``PWD`` values,
       absolute build folder
     - ``03ff4ff5...`` in all 5
   * - 2, in two clones
     - the login environment, ``build/`` relative
     - ``e0378562...``, the release's
   * - 2, in the same two clones
     - ``env -i``, ``build/`` relative
     - ``cd26263e...``
   * - 2, same clones, ``YOSYS_MAX_THREADS=1``
     - as the two rows above
     - ``e0378562...`` and ``cd26263e...`` again
   * - 2
     - ``env -i`` with ``LANG`` added, and the login environment without
       ``LANG``
     - ``87deb426...`` and ``e2b1ae8f...``

Each environment repeats its own netlist, at one thread or more and with
or without address randomization, and most environments give another one.
Written out after each step, the design first differs after ``splitnets``,
``flatten`` and ``opt -purge``, in the order of the split wires. The netlist
of release 1.0 and of the earlier empty-build run (52e4723) came from
environments that gave ``e0378562...``, and this run's did not.

Fix
---

After ``insbuf`` the top's synthesis script (``flow/rob_top/synth.tcl``) finds
the buffers that ``insbuf`` put on chain wires, sorts their names, and hands
the names out in the order of ``flow/rob_top/chain_buffer_order.txt``. That
list holds the 172 chain wires driven by a buffer, in the order of the
buffers' numbers in the release 1.0 netlist, and is generated by
``scripts/chain_buffer_order.tcl`` (``make chain-buffer-order-list
RELEASE_TOP_SYNTH=...``). The step stops if a chain buffer drives a wire
that the list does not hold. The ECO's reference synthesis uses the same
script, and the list is an input of both synthesis stamps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Full synthesis in four ``env -i`` environments of different content
     - ``e0378562...`` in all four, ``synth: 12 chain buffers numbered as in
       release 1.0``
   * - The step alone on two designs saved after ``opt_clean -purge``,
       whose netlists had been ``2d9ba875...`` and ``1b7919a9...``
     - ``e0378562...`` for both
   * - The step with ``u_cmpl_merge.chain[0][0]`` taken out of the list
     - stops: ``chain buffers on nets that flow/rob_top/chain_buffer_order.txt
       does not list: {u_cmpl_merge.chain[0][0]}``
   * - ``make chain-buffer-order-list`` on the release build's ``1_synth.v``
     - the committed list, unchanged

The top was then built up to its tree stage at 80b677a in another fresh
clone under ``env -i``, on that run's slice, with ``make SLICE_STAGE=6_final
build/rob_top/4_cts.odb``. Its netlist was the release's, and so was every
database up to the tree:

.. list-table::
   :header-rows: 1

   * - Database, sha256
     - This build
     - Release 1.0 build
   * - ``1_synth.v``
     - ``e0378562...``
     - the same
   * - ``2_1_floorplan.odb``, ``2_2_pdn.odb``, ``3_1_global.odb``
     - ``9ef91d3e...``, ``99f3b371...``, ``00c2b4c1...``
     - the same
   * - ``3_place.odb``, ``4_0_clock.odb``
     - ``de18d72d...``, ``6ff0f2c7...``
     - the same
   * - ``4_cts.odb``, after 4 delay buffers were turned
     - ``81803e15...``
     - the same

Not run
-------

``make signoff`` was not run again after the fix. That build was not taken
past the tree stage, and from there on the stages were shown to repeat the
release in runs/2026-12-27-rebuilt-base.rst. The slice's synthesis gave
the same netlist (``07eb444c...``) in all four builds on this machine and in
three more environments (the login environment with an absolute build
folder, ``env -i``, and ``env -i`` with ``LANG`` and another variable), although
its script has the same ``splitnets``, ``flatten`` and ``insbuf`` steps. It
keeps no wire, and the order of its inserted buffers was not examined further.
