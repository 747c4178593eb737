make signoff for release 1.1 from an empty build
================================================

``make signoff SIGNOFF_FLAGS=--release
ECO_BASE=/var/cache/rob-msignoff3/build/rob_top`` was started on 2026-12-27 in a
fresh clone of 52e4723 whose ``build/`` was empty. ``ECO_BASE`` names the
kept build of release 1.0, since a rebuilt top is not the release
(runs/2026-12-27-top-mirroring.rst). The run shared the machine for its first
three hours with CI, the experiments of that record and a buffer ECO trial,
so its times are longer than an unloaded run's.

The run was stopped at the end of the working session while the base top
was in its last stages, before the waves with the ECO, the signoff runs of
both tops and the target scripts. While the top was routing, the ECO stage
and the ECO level's release run were started by hand in the same build with
the same make targets and variables (``make eco-rob_top`` and ``make
signoff-run-rob_top_eco SIGNOFF_FLAGS=--release``), since they need only the
slice and the kept base. The steps of the run that had ended:

::

    build-slice    pass   15611 s  gds-rob_slice
    abstract       pass     269 s  abstract-rob_slice
    scan-slice     pass     100 s  scan-shift-rob_slice
    signoff-slice  pass     760 s  signoff-run-rob_slice
    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What repeated
-------------

.. list-table::
   :header-rows: 1

   * - Database
     - DEF sha256 in this run
     - Release record
   * - Slice, ``6_final``
     - ``e7b76d59...``
     - ``e7b76d59...`` (``slice-signoff-c``), the same
   * - Base top, ``1_synth.v`` and ``4_0_clock.odb``
     - file sha256 ``e0378562...`` and ``6ff0f2c7...``
     - the release build's files, the same
   * - Base top, ``4_cts``
     - ``93c653b7...``
     - ``2e57f2e0...``, one delay buffer oriented otherwise
   * - ECO top, ``6_final``, on the kept release top
     - ``5005517e...``
     - ``5005517e...`` (``top-eco-a``), the same

The slice built from synthesis gave the release slice's layout exactly, and
its detailed route passed through the same violation counts (12,261, 2,392,
2,209, 139, 23, 19, 19, 0). Its release run gave SIGNOFF PASS with 29 checks and
the figures of ``slice-signoff-c`` (setup +7.5 ps, hold +3.7 ps at FF, 23,248
synthesized cells), and its four chains shifted 4,429 flops.

The ECO stage found its base to be the release by the layout digest, added
52 cells, rerouted 109 nets with no router violation, and gave the DEF of
``top-eco-a`` exactly, in 1,207 s::

    eco: base /var/cache/rob-msignoff3/build/rob_top/6_final.odb has the release's layout digest de4e2f3b3c4c29fabc4f226c4af2a4cd3a01744459231d86e15651138381a8ab
    eco: 52 cells added
    eco: 109 nets rerouted, 89 other nets rewritten by the router, 0 router violations, 0 open nets, every net routed
    eco: routed setup 29.1 ps, hold 52.7 ps at ss and 17.0 ps at ff

The ECO level's release run had passed 26 checks when the session ended,
``frozen`` (against the kept release top), ``equiv``, ``rtl``, ``gatesim``,
``bench``, ``coverage``, ``routing`` and ``lvs`` among them, with none failed.
``mutants``, ``drc``, ``goals`` and ``record`` had not ended, so it gave no
verdict.

The top's synthesis and every stage up to the clock tree's first session
repeated the release build byte for byte. The tree stage then mirrored 3,065
cells (HPWL 118,157.9 um) against the release's 3,066 (118,158.0 um), and its
database differs from the release's in the orientation of
``delaybuf_220_clk`` alone, one of the eight delay buffers that the mirroring
record names. The rebuilt top therefore is not the release, as that record
predicts, and the ECO of this run would have started from the kept release
build.

Not run from this commit
------------------------

The release run of the base top, the target scripts and the IR sum were not
reached. They last ran in runs/2026-12-26-make-signoff-1-1.rst (838a372),
where every step passed. That run's slice and ECO top have the DEF of this
run's, so its target scripts ran on the layouts that this run would have
given them. A whole ``make signoff`` from
an empty ``build/`` takes about 5.5 hours on an unloaded machine.
