make signoff for release 1.1
============================

``make signoff SIGNOFF_FLAGS=--release
ECO_BASE=/var/cache/rob-msignoff3/build/rob_top`` ran at 838a372 in a clone
whose ``build/`` already held the slice and the top. It is not a run from an
empty ``build/``:

* the slice database is a copy of the release 1.0 build's (``slice-signoff-c``),
  since the slice has repeated bit for bit in every build of its inputs,
* the top was built again from synthesis in the same clone at 0d27b8d, whose
  top inputs are those of 94ab034 (``top-rebuild-d``, runs/2026-12-26-eco-base.rst),
* the ECO's base is the release build's own top, named by ``ECO_BASE``,
  because the rebuilt top is not the release and the ECO stage stops on it.

The stages of the slice, the abstract and the top were therefore current, and
make ran the ECO, the three signoff runs with the release bars and the target
scripts. A first attempt at 3616b67 was stopped after the floorplan check
failed on the ECO's top: the ECO stage had left the eight slices and the tap
cells ``PLACED`` instead of their own status. 838a372 restores each cell's status and stops
if one differs.

Every step passed, in 4,760 s:

::

    build-slice    pass       2 s  gds-rob_slice
    abstract       pass       2 s  abstract-rob_slice
    build-top      pass       6 s  gds-rob_top
    scan-slice     pass     142 s  scan-shift-rob_slice
    signoff-slice  pass    1096 s  signoff-run-rob_slice
    eco            pass    1344 s  eco-rob_top
    signoff-top    pass    1843 s  signoff-run-rob_top
    cell-report    pass       2 s  cell-report-final
    clock-skew     pass    1114 s  clock-skew
    flat-timing    pass    1499 s  flat-timing
    floorplan-eco  pass      65 s  check-floorplan-eco
    idle-power     pass     671 s  idle-power
    reset-xcheck   pass      67 s  reset-xcheck
    scan-top       pass     954 s  scan-shift-rob_top
    signoff-eco    pass    1816 s  signoff-run-rob_top_eco
    ir-sum         pass       1 s  ir-sum
    whole run 4760 s
    verdict: SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    verdict: SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    verdict: SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold SS, TT, FF
   * - ``rob_slice``
     - ``slice-signoff-c``
     - SIGNOFF PASS, 29 checks
     - +7.5 ps
     - +28.8, +15.9, +3.7 ps
   * - ``rob_top``, rebuilt base
     - ``top-rebuild-d``
     - SIGNOFF PASS, 30 checks
     - +19.9 ps
     - +51.9, +32.8, +16.0 ps
   * - ``rob_top_eco``, release 1.1
     - ``top-eco-a``
     - SIGNOFF PASS, 31 checks
     - +29.1 ps
     - +52.7, +33.0, +17.0 ps

The ECO stage found its base to be the release and repeated the database of
the trial on the release build (runs/2026-12-26-eco-clear-on-read.rst) but
for the placement status of the slices and tap cells, which the trial had left
``PLACED`` (DEF sha256 ``5005517e...``). It added 52 cells, removed, moved and
resized none, and rerouted 109 nets with no router violation. The step took
22 minutes with the synthesis of the reference, the final stage and the GDS.

On the ECO level ``frozen`` (ports, pins, pin order, outline, clock tree and
placement against the release top), ``equiv`` (against the patched RTL
synthesized by the top's own script), ``rtl``, ``crossings``, ``gatesim``,
``coverage`` and ``mutants`` (26 of 30 and 18 of 20) passed, and the ECO's
goals held: 52 cells added, 0 removed, moved or resized, 198 nets rerouted
against a bound of 200.

Target scripts
--------------

All ran on the ECO's top with the slice ``slice-signoff-c``.

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.0 (``top-signoff-c``)
     - Release 1.1 (``top-eco-a``)
   * - Flat timing, ``func``, SS setup and hold
     - +10.8, +33.3 ps
     - +10.8, +33.3 ps
   * - Flat timing, ``func``, FF setup and hold
     - +341.9, +3.9 ps
     - +341.9, +3.9 ps
   * - Flat timing, ``shift``, SS and FF
     - +387.8/+63.3, +688.5/+25.6 ps
     - +387.0/+63.3, +688.0/+25.6 ps
   * - Register clock spread, SS and FF
     - 80.7, 59.4 ps
     - 80.7, 59.4 ps
   * - Ring macros' clock lead, SS and FF (limit 200 ps)
     - 136.3, 76.2 ps (views run)
     - 136.3, 76.2 ps
   * - Idle power against workload
     - 9.9%
     - 9.9% (1.2687 against 12.8659 mW)
   * - Scan shift
     - 35 chains, 36,826 flops
     - 35 chains, 36,826 flops
   * - Four-state reset
     - pass, 400 cycles
     - pass, 400 cycles
   * - Cell report, banned and SLVT
     - 0, 2.3% and 2.5%
     - 0, 2.3% and 2.4%
   * - IR sum, VDD and VSS
     - 0.725%, 0.787%
     - 0.725%, 0.787%
   * - Floorplan check of the final top
     - pass
     - pass

The flat FF hold in ``func`` stays at +3.9 ps, the smallest margin, on a path
that the ECO does not touch. The shift-mode setup moved by under 1 ps with the
new extraction.

Not run from this commit
------------------------

A ``make signoff`` from an empty ``build/`` was not run for release 1.1. It
would rebuild the slice (about 3 h 30 min here) and the top, and the ECO stage
would then stop unless the rebuilt top repeats the release, which the
mirroring step of the clock-tree stage makes a matter of chance
(``signoff/pending``, row ``eco-base``).

Views
-----

``make views`` at da13687 in the same clone wrote the views of release 1.1 from
the ECO's top and the slice: 30 views checked, the 12 SDC views each read
clean in a plain OpenROAD session, and the manifest names both databases by
the sha256 of their DEF (``slice-signoff-c``, ``e7b76d59...``; ``top-eco-a``,
``5005517e...``).
