make signoff from a clean checkout
==================================

``make signoff`` ran once from a fresh clone of 9b06a1f with an empty
``build/``, beside the other runs of the day (the machine's load stood at 13
to 25 on 15 cores for most of it). It was the first run of the whole target
to its end. 9b06a1f holds the top's BUFx4 root buffer but not the later
changes of the day: the slice's own bench, the upsizing of loaded tree
buffers, and the renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Slice, RTL to GDS
     - pass. Route 2 h 46 min on 8 threads (15:40 to 18:26), 0 violations
     - 13,332 s
   * - Slice views, three corners
     - pass
     - 174 s
   * - Top, floorplan to GDS, on those views
     - pass
     - 3,523 s
   * - Slice's whole signoff run (beside the top's build)
     - SIGNOFF PASS, 28 checks, figures within 2% of the record
     - 956 s
   * - Slice scan shift
     - pass
     - 84 s
   * - Top's whole signoff run
     - SIGNOFF FAIL on its record alone (see below); clocks pass with
       58.55 ps of clock slew at TT
     - 2,482 s
   * - Flat timing
     - FAIL. ``func`` SS setup -3.2 ps, hold +33.3 ps; FF +344.2 and
       +3.9 ps; ``shift`` passes at both corners
     - 1,768 s
   * - Clock skew through the hierarchy
     - FAIL at SS, spread 106.2 ps (limit 100 ps); FF 58.7 ps
     - 1,393 s
   * - Idle power
     - pass, 9.9% (1.2734 mW against 12.8674 mW)
     - 1,029 s
   * - Top scan shift, reset four-state run, cell report, floorplan check
     - pass
     - 1,145, 91, 2 and 116 s
   * - Static drop summed over the levels
     - pass, 0.463% (VDD) and 0.463% (VSS)
     - 0 s
   * - Whole run
     - FAIL on the top's record, flat timing and clock skew
     - 19,511 s (5 h 25 min)

::

   verdict: SIGNOFF PASS rob_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   verdict: SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   fail cell_area_um2: 1206.2, recorded as 1259.9 (within 25.2)
   fail power_mw: 70.484, recorded as 72.118 (within 1.44)

The top's record at 9b06a1f still held the figures of ``top-final-p``, and
the smaller clock buffers moved its cell area and power by more than 2%. The
record was renewed at 0a4dbaa from the whole run of ``top-final-s``. The lock
check is not applicable in a clone that stands outside the project's folder.

The rebuilt slice differs from ``slice-final-h``, which was built stage by
stage from the global route of ``slice-grt-g``: setup +7.5 ps against
+7.0 ps, hold at FF +3.9 ps, 26,092 instances against 26,204, and cell area
3,894.4 um2 against 3,914.1 um2. Its own run passes, but its registers' clock
arrivals reach 690.1 ps at SS where those of ``slice-final-h`` end at
659 ps, and the spread over both levels rises from 70.8 ps to 106.2 ps::

   clock_skew: ss earliest 583.9 ps at u_slice_6/u_context.gen_entry[7].tail[13]$_DFF_P_/CLK
   clock_skew: ss latest 690.1 ps at u_slice_3/u_ring.gen_bank[3].gen_stage[0].entry[29]$_DFF_P_/CLK
   clock_skew: ss spread 106.2 ps over 36751 registers, pair skew setup 375.2 ps hold 259.0 ps, limit 100 ps

So the skew through the hierarchy depends on the slice's own tree more than
the budget allows for, and a clean rebuild can miss it. The slice's route,
at 2 h 46 min, remains most of the run's time.
