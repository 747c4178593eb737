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
