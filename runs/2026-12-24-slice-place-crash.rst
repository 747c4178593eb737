Slice placement: repair_design crash
====================================

Run ``slice-place-28a`` (CONNS = 28) stopped in ``repair_design``, right after
the scan chains were stitched, in the same OpenROAD session as global
placement::

   Signal 11 received
    2# sta::dbNetwork::net(sta::Term const*) const
    3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    4# rsz::RepairDesign::repairDriver(...)

It crashed twice, once with ``global_connect`` called between the stages and
once without. The same steps (stitching, then ``repair_design``) passed on the
saved global-placement database in a new session. The run at CONNS = 32 had
passed with the stages in one session, so the fault depends on the netlist.

Global placement is now a stage of its own (``flow/global_place.tcl``, which
writes ``3_1_global.odb``), and ``flow/place.tcl`` stitches, repairs and
legalizes in a new session from that database. Supplies of the cells added by
repair are connected after the last timing command of the stage, before the
database is written.

The fault of OpenROAD itself was not reduced to a small case.
