Top slew, supply drop and the completion grant
==============================================

Three misses of ``top-final-n`` were read from its signoff run
(``--only timing,clocks,electrical,layout``) and its flat timing. The top was
then rebuilt twice from the floorplan on the views of ``slice-final-h``:
``top-final-o`` at 1bd82e4 and ``top-final-p`` at 40c1142.

Slew on the select chain
------------------------

Twenty pins were over the 320 ps limit at SS. Sixteen of them sit on the
completion select chain, whose stage at one slice column drives the stage at
the next over 118 um of wire from an AO22x1 or AO221x1::

   _4189_/C                              320.00  386.53  -66.53 (VIOLATED)
   _4215_/C                              320.00  377.10  -57.10 (VIOLATED)
   _4188_/Y                              320.00  352.14  -32.14 (VIOLATED)

The placed estimate of ``_4189_/C`` was 253 ps, so the top's repair at
placement, which aimed at the limit itself, left the net alone, and the
global route's repair saw no violation either. The top's placement repair now
aims 40% under the limit (``place_slew_margin``), while its global-route
repair keeps its margin of zero, which a crowded spine needs to finish. In
``top-place-o`` it found 346 nets and inserted 835 buffers (0.2% of the
area).

The completion grant
--------------------

The flat setup miss of 3.7 ps ran from ``u_cmpl_merge.slice_grant[2]``
through an INVx1 with a fanout of 14 to the slice pin ``cmpl_grant``, with
153.5 ps of slew there. The slice's first buffer then took 60.4 ps instead of
about 21 ps. The slice's view had been timed with ideal edges at its data
inputs, so the top's own timing passed the path with 43 ps to spare, and its
repair never upsized the inverter.

The view is now timed at SS and TT with 80 ps of slew at every data input,
and carries 80 ps as those pins' slew limit, which the top's repair meets. In ``top-final-p`` a BUFx2 stands
between the inverter and the pin of ``u_slice_2``. The
fast view keeps ideal edges, which are the worst case for hold. The setup
constraint of ``cmpl_grant`` at SS went from 495.6 to 520.6 ps (rise) and its
hold constraint from 105.0 to 79.9 ps.

Supply drop at the north edge
-----------------------------

The VDD drop of 2.22% (15.5 mV against the top's share of 14 mV) sat at the
north edge of the central channel, among the port cells. The first reading
blamed the M8 straps, whose last VDD strap lay 9.6 um below the edge, and
``top-final-o`` was built with M8 straps every 2.7 um. The drop grew to 3.55%
at the same place::

   fail drop/VDD: 3.5524 % (at most 2), 24.9 mV at delaybuf_231_clk (237.33, 147.15)

Everywhere else the drop stayed below 4.1 mV, so the cause was local. The 44
north pins of the channel stand on M5 along the edge, and pdngen could not
put a via stack on the VDD rail of the two rows beneath them. That rail
reached the M7 strap only through a stub at x = 232.8 um and 5 um of the
0.018 um rail, and a clock delay buffer had been placed there in
``top-final-o``. The two rows of the channel under the pins are now removed
with their end caps (``flow/rob_top/pins.tcl``). A placement blockage was
tried first, and failed the placement check because it covered the end caps.
The M8 change was kept.

Idle power
----------

The idle ratio was 14.98% on ``top-final-n`` and is 15.2% on
``top-final-o`` and 15.09% on ``top-final-p``::

   idle_power: idle window 2277 ns, standard cells 2.2852 mW, clock 2.0669 mW, macros 4.1248 mW (not counted)
   idle_power: idle 2.2852 mW over workload 15.1444 mW is 15.1%, limit 15%

Nearly all of the idle power is clock. The tree stage matches the top's
registers to the slices' insertion delay with delay buffers ahead of the
top's clock gates, 252 of them in ``top-cts-p``, all BUFx12 because the
tree builder takes its root buffer for them. They toggle in every cycle. An
estimate from the kit's internal energy (1.17 fJ a rising edge for BUFx12_L
at TT, 0.39 fJ for BUFx4_L) puts about 0.7 mW of the idle clock power in
them. A tree stage with BUFx4 as the root buffer, run on the placement of
``top-final-p``, made all 230 delay buffers and 196 tree buffers BUFx4 and
left setup at the tree stage unchanged (+12.5 ps against +12.6 ps), with
2,332 hold buffers against 1,668. It was not routed, and the idle ratio stays
in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-n``
     - ``top-final-o``
     - ``top-final-p``
   * - Slew pins over the limit at SS (signoff)
     - 20, worst 386.5 ps
     - 0
     - 0
   * - VDD drop (signoff, limit 2%)
     - 2.22%
     - 3.55%
     - 0.87%
   * - Flat setup, func, SS
     - -3.7 ps
     - +10.9 ps
     - +2.5 ps
   * - Flat hold, func, FF
     - +4.7 ps
     - +4.7 ps
     - +4.7 ps
   * - Core clock spread, SS and FF (limit 100 ps)
     - 72.6 ps, 49.9 ps
     - 88.8 ps, 48.9 ps
     - 62.3 ps, 47.3 ps
   * - Idle power against workload (limit 15%)
     - 14.98%
     - 15.2%
     - 15.09%
   * - Router violations after the first pass
     - 4,959
     - 4,171
     - 4,247
   * - Detailed route, 8 threads
     - 68 min
     - 49.5 min
     - 57 min, beside other runs
   * - Hold buffers after the tree
     - 2,195
     - 2,206
     - 1,668
