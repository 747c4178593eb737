Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case that was shown, its severity, the
fix now in the specification and the test or run that covers it. The bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At power-up or reset with no traffic, clock gates that open only on
       work never pass an edge, so synchronous resets do not reach the done
       flops, contexts or pointers. A done flop left set retires its entry
       without a done event.
     - serious
     - The reset is part of every root and local gate's enable. The minimum
       reset length covers the pipeline, the gate and one gated edge.
     - ``reset_core``, ``reset_both``; four-state Icarus run; gate-level
       runs from random starts
   * - R2
     - ``cmpl_ready`` falls in the cycle after a transfer. A port register
       fed by a registered ready loads the next record and loses or repeats
       one.
     - serious
     - ``cmpl_ready`` drives the hold enable of the port register and its
       skid entries in the same cycle, a stated exception.
     - ``ready``; the ``cmpl_ready`` path in the timing report
   * - R3
     - A fence on a drained connection is never released, a fence behind
       many finished entries is released late, and ``cmpl_ready`` held low
       stops the release.
     - serious
     - The release is decided from the done word in the advance stage. A
       fence write sets a release-check flag that makes the connection
       eligible. A notice may carry a release with zero credit.
     - ``latency`` (drained, 31 finished entries, ``cmpl_ready`` low)
   * - R4
     - A duplicate done event for the head reaches the done map at the edge
       at which the head retires. If set won, entry ``seq + 32`` would start
       finished.
     - serious
     - Clear wins on a done flop. The coincidence is counted as a dropped
       event.
     - ``errors``; pipeline model
   * - R5
     - A core reset during a ring read leaves the ring side waiting for an
       answer, and a ring reset during a write looks like a new request to
       the core side.
     - serious
     - Each reset is also synchronized into the other domain. Four-phase
       handshake that starts only with the synchronized acknowledge low. A
       ring reset lowers the request. Minimum lengths of 5 ring cycles and
       16 core cycles.
     - ``reset_ring``, ``reset_core``, ``reset_both``; the crossings check
   * - R6
     - An isolated record with a registered arbiter choice, a chain register
       and a port register reaches the east port at cycle 12.
     - serious
     - The formatter writes the slice output register at edge 8, the grant
       is registered at 9 and the select chain feeds the port register at
       10. Notices reach the port at 9.
     - ``latency``
   * - R7
     - An isolated record lets the slice's root gate close, and the credit
       that the top returns later is lost. After a few gaps the slice hangs.
     - serious
     - A slice reports ``busy`` while any credit or grant is in flight.
       Issue credits are kept in the top.
     - ``gaps``
   * - R8
     - All traffic on one slice with its connections in lock step puts 32
       writes in a row on one bank, and the rate falls to 0.75 to 0.94.
     - serious
     - Bank ``(seq[1:0] + conn[1:0]) mod 4``.
     - ``workload`` (lock-step phase)
   * - R9
     - Three unsignaled entries ahead of a signaled one, with the head's done
       last, cost the formatter a cycle each, and the record leaves at
       cycle 14.
     - serious
     - Only signaled entries enter the retired-entry queue.
     - ``latency``
   * - R10
     - Per-slice scan wires and gated clocks along a spine sized at 58%
       leave too few tracks.
     - serious
     - Scan ports on the die edge beside each slice, root gates beside each
       slice, reserved issue bits not carried. The spine's 38 rows are set
       by its buses (60% of the M4 and M6 tracks), since the synthesized
       top needs only nine rows at 58%.
     - Floorplan check (``make check-floorplan-rob_top`` passes on run
       ``top-place-a``); run ``top-route-e`` routes the top with no
       overflow and no router violation
   * - R11
     - Only the slices are gated, so the top's free-running flops give an
       idle ratio of 17 to 25%.
     - serious
     - The top's registers are gated by their valids and increments.
     - Idle-power script: 10.6% on the routed levels (``make idle-power``
       on ``top-final-g``)
   * - R12
     - 70 um is not a whole number of rows and 112 um not a whole number of
       sites, so mirrored copies land off the grid.
     - minor
     - Every outline in whole sites and rows: slice 2,075 sites by 260 rows in
       the plan, 2,031 by 254 (109.674 x 68.58 um) since RTL freeze.
     - Floorplan check in CI
   * - R13
     - After a dropped record, the next record is stored in the dropped
       record's slot and completions go out for the wrong writes.
     - minor
     - A record whose ``seq`` is not the tail is dropped and changes no
       state.
     - ``errors``
   * - C1
     - Many connections with 31 finished unsignaled entries and a late head
       release eight notice slots per head, so the slices make about eight
       slots a cycle against two at the east port. A notice queue that does
       not hold the scanner overflows and credits are lost.
     - serious
     - The scanner picks only while the notice queue has a free slot for
       every scan in flight.
     - ``random``, ``workload``; pipeline model
   * - C2
     - After a core reset, a late done event from before the reset finishes
       a new entry with the same connection and ``seq``.
     - serious
     - The interface states that the first ``seq`` after reset is 0 and that
       a connection must not issue again until its old done events can no
       longer arrive. A late event with nothing issued is dropped as stale.
     - ``reset_core``
   * - C3
     - All traffic on one slice with late heads: scans read all four banks
       for many cycles in a row, no write proceeds, the write queues and the
       issue FIFO fill and the issue rate falls to about 0.86.
     - serious
     - No pick while any write queue holds three entries, so every bank
       writes at the next edge. The interface gives the minimum time from
       issue to done (64 cycles).
     - ``workload``, ``random``

Clock budget across the hierarchy
---------------------------------

The clock budget (design specification, Clock budget) changed the
architecture's clocking, so it was reviewed in the same way against the
requirements and the plan, on the reports of a trial of the top's tree stage
(``top-cts-h``). The reviewer recomputed the slices' padded arrivals (635.8
to 654.9 ps against the 646.7 ps target), the 90th-percentile rule, the port
skew limit of 55.6 ps, the tracking of the delay chains at FF (about 4 ps of
error on the slice's 190.9 ps) and the idle cost of the added buffers (about
0.1 to 0.2 mW at TT, a ratio of about 11 to 12%).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The balancing step walked only through the tree builder's listed
       buffers. The long-wire repair adds other sizes, so it saw 215 of the
       top's 1,319 registers, and the top still spread from 563.6 to
       713.8 ps.
     - serious
     - The walk passes every buffer, and the step stops unless it finds
       every ``clk`` register outside the macros and slices.
     - ``4_1_balance.rpt`` of every tree stage; ``top-cts-i`` covers all
       1,319
   * - K2
     - The target leaves out the top's latest tenth, and the ungated group's
       entry sits ahead of its whole subtree, so padding it made its late
       registers later (693.0 to 713.8 ps) and a port register 113 ps off
       the mean.
     - serious
     - The ungated registers get taps of their own (at most 20 um across)
       before the tree, so they are balanced by tap. The tail above the
       target is not yet bounded by a check of its own.
     - signoff's port skew on ``top-final-j`` (28.3 ps at SS, none of 255
       over); ``make clock-skew`` (the top's own registers within 61.9 ps)
   * - K3
     - A gate's clock pin leads its registers by the gate and its subtree
       (about 100 ps), and the ICG's setup is 72 to 79 ps at SS, so enable
       paths from late ungated registers missed by up to 308 ps before
       repair.
     - serious
     - Delay stays ahead of the gates; the ungated registers are balanced by
       tap (K2); repair meets the enables at the tree stage (+47.4 ps in
       ``top-cts-i``).
     - Setup at global route and on the routed top
   * - K4
     - The ungated registers hung on one long wire (``wire2210``, eight
       loads, 27.2 fF) with 147 ps of slew at SS, about the same at TT,
       against the 60 ps limit.
     - serious
     - Taps for the ungated registers (K2). No ``set_max_transition
       -clock_path`` is in the SDC yet, so the tree is not built to 60 ps
       at SS by a constraint.
     - signoff's clock slew check at TT on ``top-final-j`` (36.1 ps, none
       of 1,394 pins over)
   * - K5
     - ``make clock-skew`` failed on the pair skew of ``report_clock_skew``,
       which counts clock-gating checks, whose capture is a root gate's
       clock pin about 240 ps ahead of its slice's registers.
     - serious
     - The script holds the limit on the spread of register arrivals, which
       bounds every register pair, and reports the pair skew for
       information.
     - ``make clock-skew``
   * - K6
     - The top's side of ``cmpl_more`` took 597.6 ps and 32.3 ps of setup
       from the farthest slice pin, against the slice's 450 ps budget.
     - minor
     - The slice's budget for valid and more is 650 ps.
     - ``make flat-timing``
   * - K7
     - Slice inputs have a minimum input delay of 0 from the slice's own
       mean, while the budget's tolerances let the top launch up to about
       26 ps earlier.
     - minor
     - None yet. The slice's hold margin (15 ps) and the top's (25 ps)
       cover part of it.
     - Flat hold at FF (``make flat-timing``)
   * - K8
     - The clock arrival that the chip must present at ``clk`` is not
       given per corner.
     - minor
     - Chip integration notes (Clocks) give the final top's arrival at SS,
       TT and FF.
     - ``make views``, integration notes
   * - K9
     - The tree builder's own latency balancing inserts about 100 delay
       buffers ahead of gates before the budget step runs, so the target
       lands at 58% of the cycle, and derates cost about 56 ps between
       branches.
     - minor
     - Not changed in this run, to keep one change at a time on the tree.
     - Hold buffer count of the tree stage

Release 1.1
-----------

The plan of release 1.1 (design specification, Release 1.1) was reviewed in
the same way, and so was the written change of the interface document and the
design specification. The 1.1 bench will extend the ``registers``,
``reset_core`` and ``reset_ring`` runs (E5), and the ECO level is judged by its
own signoff run (``signoff/rob_top_eco.toml``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The ECO replaces the last gate of each counter bit's next-state cone
       and sweeps the old gates. Equivalence passes, but sign-off's frozen
       placement check counts every removed cell of the start database, so
       the ECO level fails sign-off.
     - serious
     - The ECO removes no cell. One new cell stands in front of each
       counter flop's D pin (an AND-OR on the bits that a sum can reach, an
       AND with the inverted read select above them), and a goal holds the
       removed cells at 0.
     - ECO level's signoff run: the ``frozen`` check and the
       ``cells_removed`` goal
   * - E2
     - ``make signoff`` for 1.1 builds the top again, and the top differs
       from build to build (4,372, 4,461 and 4,571 first-pass route
       violations, setup +17.3, +24.6 and +29.1 ps, from builds at
       different commits). The ECO could then run on a top that is not the
       released one, and the frozen check would compare that top with
       itself.
     - serious
     - The ECO stage checks that its base is the release by a digest of the
       layout's content that does not depend on the machine, and stops
       otherwise.
     - The ECO stage's base check: it passed on the release build and
       stopped on ``top-signoff-b`` and on a rebuilt top
       (runs/2026-12-26-eco-base.rst, ``make eco-base-check-fails``)
   * - E3
     - A 1.1 driver that adds up its reads runs on a 1.0 part (reads of 5
       and then 8 give 13 drops for 8), or a 1.0 tool that takes
       differences runs on a 1.1 part and reports -2.
     - medium
     - ``ID`` reads 0x0B51 from 1.1, and the register table states the read
       side effect and the release that has it.
     - 1.1 bench, ``ID`` read in the ``registers`` run; register table of
       the interface document
   * - E4
     - A read select decoded from the request, the acknowledge, the write
       flag and the address alone wins over the core reset at the new D-pin
       cells. At the first edge of a core reset the synchronized request can
       still be high, since its synchronizer is cleared at that same edge. A
       read of ``DONE_DROPS`` there, with a sum of 1, loads 1 where the RTL
       clears the counter to 0. The next edge clears it and no port shows
       it, but the next-state functions differ and equivalence fails.
     - serious
     - The read select holds only while the core is out of reset, so the
       reset keeps its priority at the D pins as in the RTL.
     - ECO level's signoff run, ``equiv`` check
   * - E5
     - ``eco/`` patches the RTL alone, so the ECO level's design file runs a
       copy of the 1.0 bench and model on the 1.1 RTL. Its bench check fails
       8 of the 12 runs, with ``register 00 read 0b51, expected
       0b50..0b50`` in ``registers``, ``reset_core``, ``reset_ring`` and
       ``reset_both``, and ``register 11 read 0010, expected 0013..0013`` in
       ``errors``. E3 and the meetings of the interface then have no test.
     - serious
     - The model and bench of 1.1 come as ``eco/bench.patch`` beside the
       RTL's, within the twelve runs: ``ID`` 0x0B51, a counter that each
       read clears at an edge that the bench computes, and the new meetings
       in the ``registers``, ``reset_core`` and ``reset_ring`` runs
       (Verification, Release 1.1 bench).
     - ECO level's signoff run, ``bench``, ``coverage`` and ``mutants``
       checks
   * - E6
     - With the base check of E2, a ``make signoff`` whose rebuilt top does
       not repeat the release stops at the ECO stage, so release 1.1 could
       not be signed off from a clean checkout. A rebuild at the release's
       inputs did not repeat it: at 8 threads the clock-tree stage's
       mirroring step orients eight delay buffers differently from run to
       run.
     - serious
     - The stop stands, since an ECO on another top would not be release
       1.1. A session after the mirroring gives the tree's 237 delay
       buffers their orientation in the release top, from a list written
       from that top's tree database, and stops on any other tree. The
       rebuilt top is then the release. Synthesis numbered 12 buffers of
       the merge chains by the process environment, and now numbers them as
       in the release netlist, from a list.
     - The ECO stage's base check on a rebuilt top and on the kept release
       build (runs/2026-12-26-eco-base.rst), the cause of the difference
       (runs/2026-12-27-top-mirroring.rst), the rebuilt base accepted
       in ``make signoff`` (runs/2026-12-27-rebuilt-base.rst), and the
       synthesis order (runs/2026-12-27-top-synthesis-order.rst), after
       which no whole ``make signoff`` has run

The following cases were worked through the written change and the patched
RTL and were found sound.

* A drop in the sum register, in the register of the slices' pulses or on a
  slice's drop output at the edge of a read is returned by the next read, and
  by no other.
* Two reads in a row are many core cycles apart, because the node starts a
  request only after the acknowledge of the last one has fallen. Each sum
  falls between two reads or is loaded by one.
* A saturated counter reads 0xFFFF and restarts from the sum of the read's
  edge. A counter one sum short of saturation returns its count and keeps the
  sum, where release 1.0 would have saturated.
* A read and a write never meet, since the ring carries one access at a time.
* A core reset in any phase of the handshake clears the counter. A read that
  the core performed just before the reset reached it can be answered with
  status 1, and its count is lost with the rest of the counter, as the
  interface states. While the core is in reset its request synchronizer is
  held clear, and the reset wins at the counter. The ring node lowers the
  request when it sees the reset, well before the core leaves it, so no read
  answered with status 1 is performed afterwards.
* A ring reset before the core has performed a read clears the request
  synchronizer, and nothing is read. A ring reset after the read is
  performed can lose the response or cut it off after its header, which is
  the stated case. The request is low for at least two ring cycles before the
  core's crossing leaves reset, and the node has no retry, so no read is
  performed twice. Both resets together lose no more than the two alone.
* A read at the edge at which the pipeline's clock gate closes finds the sum
  already 0, since the gate stays open while any stage holds a drop.
* No flop is added, so the scan chains and their shift are unchanged.
* The read select takes the write flag and address that the handshake holds,
  as the write select does, and the functional constraints already bound
  every path from them to ``clk`` registers.
* Fillers give way to the new cells. The frozen check does not count them,
  and a routed top with one filler taken out gives no change of placement and
  0 removed cells.
