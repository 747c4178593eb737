Cell-list report on the final netlists
======================================

``make cell-report-final`` on the final netlists of ``slice-final-f`` and
``top-final-j``. The restricted list is built from the installed kit at build
time (``scripts/cell_list.py``), and the report counts banned instances and
the share of each threshold-voltage flavor per level. Both levels pass:

::

    level rob_slice
      cells            25806
      flops            4429
      clock gates      168
      macro fakeram7_256x32  4
      RVT              21506 (83.3%)
      LVT              3602 (14.0%)
      SLVT             698 (2.7%)
      PASS rob_slice: 0 problem(s), SLVT 2.7%
    level rob_top
      cells            8633
      flops            1394
      clock gates      50
      macro rob_slice  8
      RVT              6178 (71.6%)
      LVT              2212 (25.6%)
      SLVT             243 (2.8%)
      PASS rob_top: 0 problem(s), SLVT 2.8%

Of the top's 8,633 cells, 4,451 are buffers, of which hold repair added
2,169 in the tree stage (``top-cts-i``) and 24 at global route. This is not the release
run: ``make signoff`` has not been run whole.
