Runs
====

Each row is one run of the flow. Setup slack is at the SS corner and hold at
SS and FF, with 5% derates and the stated uncertainty. Instances count every
placed instance (logic, taps and macros). A record of the runs that decided
something is in this folder, named by date and subject.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, CONNS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Record
   * - ``slice-synth-32``
     - 4f93ece
     - slice, 32
     - synthesis
     -
     -
     -
     -
     -
     - 24,216 cells
     - 3,428.9
     - first-synthesis
   * - ``top-synth``
     - 4f93ece
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 4,283 cells
     - 637.3
     - first-synthesis
   * - ``slice-place-32a``
     - before 4f93ece
     - slice, 32
     - repair, stopped
     - -345.1
     - -177,913
     - not run
     - not run
     - not run
     -
     -
     - slice-busy-path
   * - ``slice-place-32b``
     - 4f93ece
     - slice, 32
     - detailed placement
     - -5.2
     - -268.7
     - not run
     - not run
     - not run
     - 26,905
     - 3,915
     - slice-busy-path
   * - ``slice-synth-24``
     - 883963f with CONNS = 24
     - slice, 24
     - synthesis
     -
     -
     -
     -
     -
     - 20,858 cells
     - 2,928.1
     - first-synthesis
   * - ``slice-place-28a``
     - 883963f with CONNS = 28
     - slice, 28
     - repair, crashed
     -
     -
     -
     -
     -
     -
     -
     - slice-place-crash
   * - ``slice-synth-28``
     - c4f3415
     - slice, 28
     - synthesis
     -
     -
     -
     -
     -
     - 23,248 cells
     - 3,161.6
     - first-synthesis
   * - ``slice-place-28b``
     - c4f3415
     - slice, 28
     - detailed placement
     - -3.8
     - -37.7
     - not run
     - not run
     - not run
     - 23,603
     - 3,502
     - first-synthesis
   * - ``slice-place-28c``
     - 1df06a2
     - slice, 28
     - detailed placement
     - -3.8
     - -39.8
     - not run
     - not run
     - not run
     - 24,018
     - 3,540
     - scan-en
   * - ``top-place-a``
     - fb0d258
     - top, on the slice's abstract
     - detailed placement
     - +27.4
     - 0
     - not run
     - 8,357 (scan nets over the slices)
     - not run
     - 11,363
     - 1,111
     - top-place
   * - ``slice-cts-a``
     - 7e115e8 (stages), placement of ``slice-place-28b``
     - slice, 28
     - clock tree
     - +1.0
     - 0
     - +32.4 SS, +13.3 FF
     - not run
     - not run
     - 25,461
     - 
     - slice-clock-tree
   * - ``slice-grt-a``
     - 7e115e8
     - slice, 28
     - global route, stopped in repair
     - -63.1
     - -44,358
     - +31.6 SS, +8.7 FF
     - 0
     - not run
     - 25,461
     - 
     - slice-clock-tree
   * - ``top-cts-a``
     - see the top-route record
     - top, on the placed slice's abstract
     - clock tree, failed (RSZ-0060)
     - -501.9 (-324.6 after repair)
     - -12,983
     - -246.1 SS, -162.6 FF
     - not reached
     - not reached
     - 
     - 
     - top-route
   * - ``slice-cts-b``
     - 1df06a2 (placement), 7e115e8 (stages)
     - slice, 28
     - clock tree
     - -1.1
     - -3.7
     - +33.7 SS, +11.2 FF
     - not run
     - not run
     - 25,855
     - 
     - slice-clock-tree
   * - ``slice-grt-b``
     - 7e115e8
     - slice, 28
     - global route, repair stopped after 50 min
     - -46.1 (before repair)
     - -30,724
     - +33.3 SS, +8.2 FF
     - 0
     - not run
     - 25,855
     - 
     - slice-clock-tree
   * - ``slice-place-d``
     - 639e168
     - slice, 28, outline of RTL freeze
     - placement
     - -1.6
     - -5.1
     - not run
     - not run
     - not run
     - 22,555
     -
     - repair-speed
   * - ``slice-cts-c``
     - 67e4807
     - slice, 28
     - clock tree
     - +13.5
     - 0
     - +17.6 SS, -1.2 FF
     - not run
     - not run
     - 25,630
     -
     - repair-speed
   * - ``slice-grt-c``
     - 67e4807
     - slice, 28
     - global route
     - -11.2 (-39.0 before repair)
     - -49.1
     - +31.4 SS, +5.1 FF
     - 0
     - not run
     - 25,810
     -
     - repair-speed
   * - ``top-place-b``
     - working tree
     - top, on ``slice-place-d``
     - placement
     - +31.2
     - 0
     - not run
     - 2,220 in a trial route
     - not run
     - 5,607 cells
     - 1,095
     - top-congestion
   * - ``top-place-c``
     - working tree
     - top, on ``slice-cts-c``, chains kept
     - placement
     - +0.6
     - 0
     - not run
     - 114 in a trial route
     - not run
     - 5,128 cells
     - 1,036
     - top-congestion
   * - ``top-cts-c``
     - working tree
     - top, on ``slice-cts-c``
     - clock tree
     - -35.4
     - -45.5
     - +15.5 SS, +14.0 FF
     - not run
     - not run
     - 6,879
     - 1,223
     - top-clock-tree
   * - ``top-grt-c``
     - working tree
     - top, on ``slice-cts-c``
     - global route
     - -37.2
     - -64.7
     - +4.0 SS, -3.3 FF
     - 0
     - not run
     - 6,942
     - 1,228
     - top-clock-tree
   * - ``top-cts-d``
     - working tree
     - top, on ``slice-cts-c``, setup margin 30
     - clock tree
     - 0.0
     - 0
     - +26.1 SS, +14.0 FF
     - not run
     - not run
     - 6,944
     - 1,228
     - top-clock-tree
   * - ``top-grt-d``
     - working tree
     - top, on ``slice-cts-c``, setup margin 30
     - global route
     - -11.7
     - -19.7
     - +17.2 SS, -6.2 FF
     - 0
     - not run
     - 6,992
     - 1,232
     - top-clock-tree
   * - ``top-route-d``
     - working tree
     - top, on ``slice-cts-c``, setup margin 30
     - detailed route, stopped in the 7th iteration
     -
     -
     -
     - 0
     - 20 (M3 against the grid)
     -
     -
     - top-clock-tree
   * - ``slice-route-c``
     - 02bc1de
     - slice, 28
     - detailed route
     - not extracted
     -
     -
     - 0
     - 0
     - 25,810
     -
     - repair-speed
   * - ``slice-eco-a``
     - 67e4807
     - slice, 28
     - ECO with sizing and reroute, stopped in the first routing pass
     -
     -
     -
     -
     - 477,230 at 30%
     -
     -
     - slice-eco
   * - ``slice-final-d``
     - d16083a
     - slice, 28
     - final, swaps in the repair session
     - +10.7
     - 0
     - +2.3 SS, -2.2 FF
     -
     - 420 open nets
     - 25,810
     -
     - slice-eco
   * - ``slice-final-e``
     - ec904fe
     - slice, 28
     - final and whole signoff run
     - +10.1
     - 0
     - +30.8 SS, +6.5 FF
     -
     - 0
     - 25,810
     -
     - slice-eco
   * - ``top-grt-e``
     - d16083a
     - top, on slice-route-c
     - global route, one repair round
     - -75.3
     - -93.5
     - +22.7 SS, -3.3 FF
     - 0
     -
     - 6,887
     -
     - top-routed
   * - ``top-grt-f``
     - d16083a
     - top, on slice-route-c
     - global route, two repair rounds
     - +20.2
     - 0
     - +43.8 SS, +14.8 FF
     - 0
     -
     - 7,058
     -
     - top-routed
   * - ``slice-final-f``
     - e90df54
     - slice, 28
     - final and whole signoff run, slew driver swapped
     - +10.1
     - 0
     - +30.8 SS, +6.5 FF
     -
     - 0
     - 25,810
     -
     - slice-eco
   * - ``top-route-e``
     - d16083a
     - top, on slice-route-c
     - detailed route, 8 threads
     -
     -
     -
     - 0
     - 0
     - 7,058
     -
     - top-routed
   * - ``top-final-g``
     - bbd10c3
     - top, on slice-final-f
     - final
     - +15.3
     - 0
     - +31.7 SS, -5.6 FF
     -
     - 0
     - 7,058
     -
     - top-routed
   * - ``slice-place-g``
     - b4bc521
     - slice, 28
     - placement, port buffers, chains ending on a reset flop
     - -0.4
     - -0.4
     -
     -
     -
     -
     -
     - slice-rebuild
   * - ``slice-cts-g``
     - d2c3468
     - slice, 28
     - clock tree
     - +3.2
     - 0
     - +34.9 SS, +13.3 FF
     -
     -
     - 25,974
     -
     - slice-rebuild
   * - ``slice-grt-g``
     - d2c3468
     - slice, 28
     - global route, adjustments 0.5 M2, 0.35 M3, 0.2 above
     - +2.2
     - 0
     - +28.5 SS, +8.4 FF
     - 0
     -
     - 26,204
     -
     - slice-rebuild
   * - ``slice-route-g``
     - b4bc521
     - slice, 28
     - detailed route, stopped in the fifth pass at 104 violations (2 h 25 min)
     -
     -
     -
     - 0
     - 104
     - 26,204
     -
     - slice-rebuild
   * - ``top-cts-h``
     - 0592b27
     - top, placement of top-place-d, on slice-final-f
     - clock tree with the budget step (trial)
     - +26.2
     - 0
     - +23.4 SS, +13.4 FF
     -
     -
     - 6,921
     -
     - clock-budget
   * - ``top-place-i``
     - 66088c9
     - top, on slice-final-f
     - placement with port buffers
     - +0.9
     - 0
     -
     -
     -
     -
     -
     - clock-budget
   * - ``top-cts-i``
     - e83ddd5
     - top, on slice-final-f
     - clock tree with taps, budget and balancing over every register
     - +47.4
     - 0
     - +63.8 SS, +24.4 FF
     -
     -
     - 8,617
     -
     - clock-budget
   * - ``top-grt-i``
     - e83ddd5
     - top, on slice-final-f
     - global route, stopped in repair_design after 44 min
     - -8.8 before repair
     - -17.1
     - +67.1 SS, +21.6 FF
     - 0
     -
     - 8,617
     -
     - clock-budget
   * - ``top-grt-j``
     - 59fff83
     - top, on slice-final-f
     - global route, repair to the kit's limits
     - +6.0
     - 0
     - +64.6 SS, +23.0 FF
     - 0
     -
     - 8,641
     -
     - clock-budget
   * - ``top-route-j``
     - 59fff83
     - top, on slice-final-f
     - detailed route, 64 passes, 7 threads, 58.5 min
     -
     -
     -
     - 0
     - 1 (short, scan_out[28] beside u_slice_7)
     - 8,641
     -
     - clock-budget
   * - ``top-route-k``
     - 59fff83
     - top, on slice-final-f
     - route-ports ECO: 156 buffers off the slices' scan port nets, reroute stopped after 3 passes
     -
     -
     -
     -
     - 5,371
     - 8,485
     -
     - clock-budget
   * - ``top-final-j``
     - 59fff83
     - top, on slice-final-f
     - final from top-route-j, signoff --only timing, clocks, electrical and layout
     - +17.4
     - 0
     - +50.2 SS, +14.7 FF
     -
     - 1
     - 8,641
     - 1,225.9
     - clock-budget
   * - ``top-place-l``
     - 286ef10
     - top, on slice-final-f
     - placement, the slices' scan ports unbuffered
     - +9.9
     - 0
     -
     -
     -
     -
     -
     - clock-budget
   * - ``top-cts-m``
     - 8df7a85
     - top, on slice-final-f
     - tree with a driver at each slice clock pin and the taps balanced one by one
     - +46.4
     - 0
     - +39.5 SS, +17.4 FF
     -
     -
     - 8,209
     -
     - hierarchy-clock
   * - ``top-final-m``
     - 8df7a85
     - top, on slice-final-f
     - routed in 90 min on 4 threads, final, signoff --only timing, clocks, electrical and layout
     - +32.7
     - 0
     - +20.6 SS, +4.2 FF
     -
     - 0
     - 8,236
     - 1,157.1
     - hierarchy-clock
   * - ``slice-route-h``
     - b4bc521
     - slice, 28
     - detailed route from slice-grt-g, 2 h 14 min on 8 threads
     - -11.8
     - -628.4
     - +4.7 FF
     - 0
     - 0
     - 26,204
     -
     - hierarchy-clock
   * - ``slice-final-h``
     - 695dc20
     - slice, 28
     - ECO (75 swaps), final, view from SPEF, whole signoff run: OPEN on mutants only
     - +7.0
     - 0
     - +29.7 SS, +4.7 FF
     - 0
     - 0
     - 26,204
     - 3,914.1
     - hierarchy-clock
   * - ``top-final-n``
     - b21c668
     - top, on slice-final-h
     - placement to final (route 68 min on 8 threads), signoff --only timing, clocks, electrical and layout
     - +51.9
     - 0
     - +54.5 SS, +15.6 FF
     - 0
     - 0
     - 8,126
     - 1,165.4
     - hierarchy-clock
   * - ``top-final-o``
     - 1bd82e4
     - top, on slice-final-h with the 80 ps input views
     - placement to final (route 49.5 min on 8 threads), signoff --only timing, clocks, electrical, layout and ir
     - +30.2
     - 0
     - +42.1 SS, +12.1 FF
     - 0
     - 0
     - 8,718
     - 1,256.9
     - top-slew-ir-grant
   * - ``top-final-p``
     - 40c1142
     - top, on slice-final-h with the 80 ps input views
     - placement to final (route 57 min on 8 threads beside other runs), whole signoff run
     - +29.4
     - 0
     - +41.5 SS, +13.8 FF
     - 0
     - 0
     - 8,746
     - 1,259.9
     - top-slew-ir-grant
   * - ``top-final-q``
     - 9b06a1f
     - top, on slice-final-h with the 80 ps input views
     - tree stage to final from the placement of top-final-p, BUFx4 root buffer (route 61 min on 4 threads), whole signoff run: FAIL on clock slew
     - +15.6
     - 0
     - +55.0 SS, +16.4 FF
     - 0
     - 0
     - 8,861
     - 1,209.4
     - top-idle-power
   * - ``top-grt-r``
     - 77305a4
     - top, on slice-final-h with views carrying the derates
     - floorplan to global route, stopped by the route's setup allowance
     - -66.6
     - -68.1
     - +50.5 SS, +25.1 FF
     -
     -
     - 8,804
     -
     - top-idle-power
   * - ``top-final-s``
     - baad80c
     - top, on slice-final-h with the 80 ps input views
     - tree stage to final from the placement of top-final-q, leaf buffers upsized for clock slew (route 44 min on 6 threads), whole signoff run: PASS
     - +19.2
     - 0
     - +54.2 SS, +15.2 FF
     - 0
     - 0
     - 8,860
     - 1,212.2
     - top-idle-power
   * - ``slice-signoff-a``
     - 9b06a1f
     - slice, 28
     - RTL to GDS in the clean run of ``make signoff`` (route 2 h 46 min on 8 threads, machine loaded), whole signoff run: PASS; whole run at 2d9671b and release run at 58b8138 with the slice's own bench: PASS
     - +7.5
     - 0
     - +30.9 SS, +3.9 FF
     - 0
     - 0
     - 26,092
     - 3,894.4
     - make-signoff
   * - ``top-signoff-a``
     - 9b06a1f
     - top, on slice-signoff-a
     - floorplan to GDS in the clean run of ``make signoff`` (route 34 min on 8 threads), whole signoff run: FAIL on the record alone; clock spread 106.2 ps
     - +17.3
     - 0
     - +51.8 SS, +18.7 FF
     - 0
     - 0
     - 8,820
     - 1,206.2
     - make-signoff
   * - ``top-final-t``
     - 58b8138
     - top, on slice-signoff-a
     - tree stage to final from the placement of top-signoff-a, clock tree kept from repair, flat repair stage with no swap (route 37 min on 8 threads)
     - +19.9
     - 0
     - +51.9 SS, +16.0 FF
     - 0
     - 0
     - 8,814
     - 1,206.3
     - clock-tree-repair
   * - ``top-buffer-eco-a``
     - 54a8e7b
     - top, on slice-signoff-a
     - buffer ECO on a copy of the routed database of top-final-t: 34 hold buffers, 73 nets routed again, 0 router violations after 4 passes (detailed route 23 min on 4 threads), from the stage as committed less one comment line
     - +19.8
     - 0
     - +54.9 SS, +20.9 FF
     - 0
     - 0
     - 8,848
     -
     - routed-eco-buffers
   * - ``slice-signoff-b``
     - f23a1da
     - slice, 28
     - RTL to GDS in make signoff at f23a1da (route 2 h 38 min on 8 threads, machine loaded), line for line slice-signoff-a; whole signoff run and release run: PASS
     - +7.5
     - 0
     - +30.9 SS, +3.9 FF
     - 0
     - 0
     - 26,092
     - 3,894.4
     - make-signoff
   * - ``top-signoff-b``
     - f23a1da
     - top, on slice-signoff-b
     - synthesis to GDS in make signoff at f23a1da (route 31 min on 8 threads), flat repair stage with no swap; whole signoff run: PASS; release run: PASS once the slice's release run had ended (a first one, started before that, failed its level check)
     - +24.6
     - 0
     - +51.5 SS, +17.7 FF
     - 0
     - 0
     - 8,814
     - 1,206.3
     - make-signoff
   * - ``slice-signoff-c``
     - 94ab034
     - slice, 28
     - RTL to GDS in make signoff with the release bars at 94ab034 (route on 8 threads), bit for bit slice-signoff-b; release run: PASS
     - +7.5
     - 0
     - +30.9 SS, +3.9 FF
     - 0
     - 0
     - 26,092
     - 3,894.4
     - make-signoff-release
   * - ``top-signoff-c``
     - 94ab034
     - top, on slice-signoff-c
     - synthesis to GDS in make signoff with the release bars at 94ab034 (route 31 min on 8 threads), flat repair stage with no swap; release run: PASS; every target script passes; release 1.0
     - +29.1
     - 0
     - +52.8 SS, +15.6 FF
     - 0
     - 0
     - 8,814
     - 1,206.3
     - make-signoff-release
   * - ``top-rebuild-d``
     - 0d27b8d
     - top, on slice-signoff-c
     - synthesis to GDS again at the release's inputs (8 threads); differs from top-signoff-c from the clock-tree stage on (optimize_mirroring); first route pass 4,381; release run at 838a372: PASS
     - +19.9
     - 0
     - +51.9 SS, +16.0 FF
     - 0
     - 0
     - 8,814
     - 1,206.3
     - eco-base
   * - ``top-eco-a``
     - 838a372
     - top ECO, on top-signoff-c and slice-signoff-c
     - release 1.1 ECO on the routed top-signoff-c (52 cells added, 109 nets rerouted), fill, GDS, in make signoff with the release bars; release run: PASS; every target script passes; release 1.1
     - +29.1
     - 0
     - +52.7 SS, +17.0 FF
     - 0
     - 0
     - 8,866
     - 1,211.0
     - eco-clear-on-read, make-signoff-1-1
   * - ``slice-rebuild-a``
     - 52e4723
     - slice, 28
     - RTL to GDS from an empty build/ in make signoff for release 1.1 (8 threads, machine shared); same DEF as slice-signoff-c; release run: PASS
     - +7.5
     - 0
     - +30.9 SS, +3.9 FF
     - 0
     - 0
     - 26,092
     - 3,894.4
     - make-signoff-empty-build
   * - ``top-rebuild-e``
     - e2930e9
     - top, on slice-rebuild-a
     - tree stage to GDS in make signoff with the release bars (8 threads), the tree's delay buffers set to their release orientation after the mirroring; 6_final.odb bit for bit top-signoff-c; release run: PASS
     - +29.1
     - 0
     - +52.8 SS, +15.6 FF
     - 0
     - 0
     - 8,814
     - 1,206.3
     - rebuilt-base
   * - ``top-eco-b``
     - e2930e9
     - top ECO, on top-rebuild-e and slice-rebuild-a
     - release 1.1 ECO in the same make signoff, base accepted by its layout digest; same DEF as top-eco-a; release run: PASS; every target script passes
     - +29.1
     - 0
     - +52.7 SS, +17.0 FF
     - 0
     - 0
     - 8,866
     - 1,211.0
     - rebuilt-base
   * - ``slice-rebuild-b``
     - 34ec86e
     - slice, 28
     - RTL to GDS from an empty build/ in make signoff for release 1.1 (8 threads, alone on the machine); same DEF as slice-signoff-c; release run: PASS
     - +7.5
     - 0
     - +30.9 SS, +3.9 FF
     - not read
     - 0
     - 26,092
     - 3,894.4
     - top-synthesis-order
   * - ``top-rebuild-f``
     - 34ec86e
     - top, on slice-rebuild-b
     - RTL to GDS in the same make signoff; 12 chain buffers of 1_synth.v numbered unlike the release, so the layout differs (DEF 99076fdd); the ECO stage stopped on this base; release run: PASS
     - +24.5
     - 0
     - +52.1 SS, +15.4 FF
     - not read
     - 0
     - 8,814
     - 1,206.3
     - top-synthesis-order
   * - ``slice-rebuild-c``
     - ee6a5b6
     - slice, 28
     - RTL to GDS from an empty build/ in make signoff for release 1.1 (8 threads); same DEF as slice-signoff-c; release run at 24e3df0 on the patched rob_slice.v: PASS
     - +7.5
     - 0
     - +30.9 SS, +3.9 FF
     - not read
     - 0
     - 26,092
     - 3,894.4
     - flat-shift-and-skew
   * - ``top-rebuild-g``
     - 24e3df0
     - top, on slice-rebuild-c
     - RTL to GDS in make signoff with the release bars (8 threads); 1_synth.v and 4_cts.odb as the release, flat repair with the patched Liberty proposed no swap, layout digest de4e2f3b; release run: PASS
     - +29.1
     - 0
     - +52.8 SS, +15.6 FF
     - not read
     - 0
     - 8,814
     - 1,206.3
     - flat-shift-and-skew
   * - ``top-eco-c``
     - 24e3df0
     - top ECO, on top-rebuild-g and slice-rebuild-c
     - release 1.1 ECO in the same make signoff; same DEF as top-eco-a; release run: PASS; every target script passes but clock-skew (136.3 ps over every sink at SS)
     - +29.1
     - 0
     - +52.7 SS, +17.0 FF
     - not read
     - 0
     - 8,866
     - 1,211.0
     - flat-shift-and-skew

WNS, TNS and hold are read from the stage's own report
(``reports/6_final_summary.rpt`` for a final stage). The stage times SS and
FF in one session, while signoff times each mode and corner in a session of
its own, so slack on the port paths can differ by a few ps. The status table
of the README reads the release signoff runs instead. For
``slice-signoff-c`` the release run's ``report.json`` gives the same setup
of +7.5 ps but hold of +28.8 ps at SS and +3.7 ps at FF, where the stage
report gives +30.9 and +3.9 ps. For ``top-signoff-c`` both sources give the
figures of the table.
