Flat timing in shift, skew over every sink and the busy assertion
==================================================================

Three checks of release 1.1 were weaker than the targets. The flat timing
script read the kit's own sequential Liberty. The kit's clock gates carry the
rising ``CLK`` to ``GCLK`` arc without a condition and the falling arc under
``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 OpenSTA takes
that condition as met and drops the rising arc, so in ``shift`` no register
behind a clock gate was timed, and the unconstrained endpoints were only
counted. The skew script left the 32 ring macros out of the 100 ps spread and
held their lead on the registers to 200 ps, a limit of its own. The slice's
simulation assertion that ``busy`` covers every eligible connection fired in
scan shift, where ``scan_en`` holds every clock gate open.

Fixes
-----

* Flat timing, and through it the clock skew and idle power scripts and the
  top's flat repair stage, reads the copies of the sequential Liberty without
  the condition (``read_kit_liberty``), as the views and signoff do. It fails
  on any unconstrained endpoint in either mode and on any register clock pin
  that no rising edge reaches (8b161e9, 0395d73). The flat repair passes a
  cell without a timed hold path only when its outputs are constant in the
  mode or all its paths are max-delay crossings (ad59f1b).
* The skew script holds every ``clk`` sink, the macros included, to 100 ps,
  and the macro limit and ``MACRO_LIMIT_PS`` are gone (8b329b7). The design
  misses the target at SS, and the miss stands in ``signoff/pending``.
* ``eco/rtl.patch`` adds ``!scan_en`` to the assertion's condition (7b8bc0a),
  and all three levels' design files name the patched ``rob_slice.v``
  (2e74e59). The netlists synthesized from it are byte-identical to those of
  release 1.0. The 1.1 bench goes through three rounds of scan shift in
  ``reset_both`` (62faa15).

Each new check was seen to fail before the fix, on a planted case in CI:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Make target
     - At ee6a5b6
     - After the fix
   * - ``flat-timing-gated-fails``
     - the old script passed eight gated flops in ``shift``
     - 8 unconstrained endpoints and 8 clock pins without a rising edge on
       the kit's own files, timed on the copies
   * - ``flat-eco-gated-fails``
     - "0 of 1 swaps cost hold" for a swap behind a gate
     - "no hold path through u_data" on the kit's own files
   * - ``clock-skew-spread-fails``
     - passed (registers 4.7 ps, macro lead 137.3 ps against 200 ps)
     - "spread 137.3 ps above 100 ps"
   * - ``eco-shift-bench-fails``
     - (new bench)
     - release 1.0's ``rob_slice.v`` stops on the assertion in 3 of 8 seeds
   * - ``flat-timing-fails``, placed levels on the kit's own files
     - the old script passed ``shift``
     - 57,082 unconstrained endpoints in ``shift``

The run
-------

The machine had no build folder, so ``make signoff SIGNOFF_FLAGS=--release``
was started from an empty ``build/`` at ee6a5b6 in a fresh clone under
``env -i``, alone on the machine apart from the work on the fixes. Once the
slice and its abstract were built, that run was stopped and ``make signoff
SIGNOFF_FLAGS=--release`` was started again in the same build at 24e3df0,
which holds all three fixes. The slice's synthesis ran again there, because
its design file now names the patched ``rob_slice.v``, and gave the same
netlist, so no later stage of the slice ran again.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time
     - Result
   * - Slice, at ee6a5b6
     - 8,036 s
     - ``1_synth.v`` 07eb444c, DEF e7b76d59 (release 1.0), route passes
       12,261, 2,392, 2,209, 139, 23, 19, 19, 0
   * - Abstract, at ee6a5b6
     - 124 s
     -
   * - Top, at 24e3df0
     - 2,593 s
     - ``1_synth.v`` e0378562, ``4_cts.odb`` 81803e15 (release 1.0), route
       passes 4,571, 883, 644, 26, 0, flat repair "0 swaps proposed, flat
       setup 10.8 to 10.8 ps"
   * - ECO
     - 1,051 s
     - "base build/rob_top/6_final.odb has the release's layout digest
       de4e2f3b", 109 nets rerouted, 0 router violations
   * - Slice signoff
     - 513 s
     - SIGNOFF PASS, 29 checks
   * - Base top signoff
     - 1,403 s
     - SIGNOFF PASS, 30 checks, setup +29.1 ps, hold +15.6 ps at FF
   * - ECO level signoff
     - 1,320 s
     - SIGNOFF PASS, 31 checks, 52 cells added, 0 removed or moved, 198
       nets rerouted, setup +29.1 ps, hold +17.0 ps at FF, DEF 5005517e
       (``top-eco-a``)
   * - Target scripts on the ECO's top
     - up to 1,359 s
     - every one passes but ``clock-skew``: flat timing (below), idle power
       9.9%, scan shift 35 chains and 36,826 flops, four-state reset, cell
       report (SLVT 2.3% and 2.4%), floorplan check, IR sum 0.725% (VDD) and
       0.787% (VSS)
   * - Whole second run
     - 5,393 s
     - every step passes but ``clock-skew``, so ``make signoff`` fails

The rows ``slice-rebuild-c``, ``top-rebuild-g`` and ``top-eco-c`` of the run
table are this run. Every layout is that of release 1.1 as before, so the
fixes changed checks and simulations only.

Flat timing on the ECO's top with the slice, from ``make flat-timing`` in
that run, every register timed:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Corner
     - Mode
     - Setup WNS (ps), before and after
     - Hold WNS (ps), before and after
   * - SS
     - ``func``
     - +10.8, +10.8
     - +33.3, +33.3
   * - SS
     - ``shift``
     - +387.0, +390.3
     - +63.3, +33.3
   * - FF
     - ``func``
     - +341.9, +341.9
     - +3.9, +3.9
   * - FF
     - ``shift``
     - +688.0, +689.6
     - +25.6, +3.9

The figures before are those of ``make flat-timing`` at e2930e9 on the same
layouts (runs/2026-12-27-rebuilt-base.rst), read from the kit's own files.
``check_setup`` reports 0 unconstrained endpoints in both modes, and all
36,858 register clock pins see a rising edge. In ``func`` nothing moved. In
``shift`` the hold paths of the gated registers now count, and the worst is
the same slice path as in ``func``, so no repair was needed. Run on the base
top before the ECO, the script gave the same figures within 1.5 ps.

``make clock-skew``::

    clock_skew: ss earliest 555.2 ps at u_slice_5/u_ring.gen_bank[1].u_bank.u_ram/clk
    clock_skew: ss latest 691.5 ps at u_slice_3/u_ring.gen_bank[3].gen_stage[0].entry[29]$_DFF_P_/CLK
    clock_skew: ss spread 136.3 ps over 36783 sinks (36751 registers, 32 macros), registers alone 80.7 ps
    FAIL spread 136.3 ps above 100 ps at ss
    clock_skew: ff spread 76.2 ps over 36783 sinks (36751 registers, 32 macros), registers alone 59.4 ps
    clock_skew: PASS ff

Not checked or not met
----------------------

* Core-domain skew is missed at SS (136.3 ps against 100 ps), so ``make
  clock-skew`` and with it ``make signoff`` fail, and the design is not
  signed off on this target.
* The parasitic annotation step of the flat script prints ``Warning 101:
  object 'NULL' not found`` about 2,360 times, once for each unannotated
  driver pin that has no net. Such a pin has no load, so the count of drivers
  with loads and no parasitics (0) is right, but the script does not say why
  it skips them.
