Flat repair of the routed top
=============================

Flat timing missed setup at SS in ``func`` on both tops of the day: -6.4 ps on
``top-final-s`` with ``slice-final-h``, and -3.2 ps in the clean run of
``make signoff`` (``top-signoff-a``). Both paths start at a slice's reset
stage in the top and end at a clock gate's enable inside the slice::

   Startpoint: u_clock_ctrl.gen_slice[5].slice_stage_n$_DFF_P_
   Endpoint: u_slice_5/u_ring.gen_bank[1].gen_stage[2].u_gate.u_icg
   ...
     653.1 ^ u_clock_ctrl.gen_slice[5].slice_stage_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     752.3 ^ hold5225/Y (BUFx2_ASAP7_75t_R)
     784.8 ^ hold4160/Y (BUFx2_ASAP7_75t_R)
     808.5 ^ hold3495/Y (BUFx2_ASAP7_75t_SL)
     857.8 v place1665/Y (BUFx2_ASAP7_75t_L)
    1481.1 ^ u_slice_5/u_ring.gen_bank[1].gen_stage[2].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                              -3.2   slack (VIOLATED)

The top's own sessions read these paths with margin (+19.2 ps on
``top-final-s``), because the slice's view is written without the slice's
5% derates: ``write_timing_model`` gives the ``rst_n`` setup check as
538.73 ps with and without them. The first attempt, views with each input's
check moved by the derates (``top-grt-r``), was reverted, since together with
the view's 80 ps input edge it asked 66.6 ps more of the completion grant
than the flat design does.

Fix
---

This second attempt leaves the views as they are and repairs the routed top
against the flat design (``flow/flat_eco.tcl``, stage ``5_4_flat`` of
``mk/top.mk``). One session at SS in ``func`` reads both netlists and their
SPEF and gives the top's data-path cells on every flat path below 5 ps the
next faster flavor, one step a pass. Sessions at SS in ``shift`` and at FF in
both modes then take back any swap that leaves a path's hold below 10 ps,
unless that path's hold was already lower. The swaps are made on the routed
database as in the routed repair, since the three flavors of a cell have the
same outline and pins. The clock tree's cells and the slice are never
changed.

The first trial swapped clock cells too, since a path's pins run back from the
endpoint into the launch clock's tree. It then took the launch register's
clock early and the hold of the reset paths to -23.5 ps at SS. The stage now
takes the pins from the endpoint back to the startpoint only.

Result
------

On ``top-final-s`` with ``slice-final-h`` (the netlist and SPEF of its final
stage), three hold buffers of the reset paths took the LVT flavor::

   flat_eco: flat setup -6.4 ps at ss in func
   flat_eco: pass 0, 2 paths below 5.0 ps, 3 swaps, setup 10.3 ps
   hold5295 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
   hold5316 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
   hold5321 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
   flat_eco: 0 of 3 swaps cost hold at ff in func
   flat_eco: 0 of 3 swaps cost hold at ff in shift
   flat_eco: 0 of 3 swaps cost hold at ss in shift

The swaps were not made on that database, and ``make flat-timing`` was not
run on it.

On ``top-final-t``, built with the clock tree kept from repair (see the
record of the clock tree repair), the flat design met setup before the stage,
and nothing on the eight paths below 5 ps could be swapped, because they lie
inside the slices or their top cells are already SLVT::

   flat_eco: flat setup 2.8 ps at ss in func
   flat_eco: pass 0, 8 paths below 5.0 ps, 0 swaps, setup 2.8 ps
