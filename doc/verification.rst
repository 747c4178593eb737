Verification
============

The testbench ``rob_tb`` holds one ``rob_top`` as ``dut`` and drives its ports
from the class ``rob_env`` (``tb/rob_env.sv``). Inputs are driven and outputs
sampled at the falling edge of each clock. Every record, notice and register
response is checked against the reference model ``rob_ref``
(``model/rob_ref.sv``), which is written from the interface document alone and
knows nothing of the pipeline. A run stops at the first mismatch with
``BENCH FAIL`` and ends with ``BENCH PASS`` only after a final drain in which
every entry has retired, every record has left and every fence is released.
Each run has a watchdog. The slice level uses the same bench, with the slice
under test standing as ``dut.u_slice_0``.

The runs are listed under ``bench.plusargs`` in ``designs/rob_top.json`` and
``designs/rob_slice.json``. Twelve runs are allowed, and all twelve are used.

Checking rules
--------------

The model keeps each connection's head, tail and pending fence as they are
seen at the ports, so its head moves only with the credits received. It checks
the following:

* a completion record is owed, carries the next owed ``seq`` of its connection
  and the ring word of that entry, and leaves only after every entry up to it
  has finished,
* a notice slot is valid exactly when it carries credit or a release, credits
  only finished entries in ``seq`` order, never passes a pending fence, and
  releases a fence only when every entry ahead of it has finished,
* a record is accepted or dropped as the issue rules of the interface
  document say,
* both counters match the drops the model has counted, whenever they are
  read at a quiet point,
* register responses carry the right header, status and data within 4 ring
  cycles (ring registers) or 16 ring cycles (core registers).

A done event sent 64 or more cycles after the transfer of its record is
accepted if the entry is outstanding, as the interface document states. The
outcome of an earlier event depends on the traffic ahead of the record, so the
bench marks such an event as early and the model allows both outcomes. The
entry may then be credited from that event on, and each early event may add
one to ``DONE_DROPS``. A settled copy follows 64 cycles after the transfer
unless the entry has been credited by then, so no entry is left waiting. Runs
with early events read ``DONE_DROPS`` at a quiet point to settle the count
before an exact check.

When a duplicate done event can meet the retirement of its entry, the model
keeps ``DONE_DROPS`` as a range. Runs that need an exact count arrange the
meeting so that the outcome is certain.

Test plan
---------

The design review findings (R1 to R13) and review cases (C1 to C3) are those
of the design review document.

.. list-table::
   :header-rows: 1
   :widths: 12 36 34 18

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - One record and one done event per cycle, spread over all 256
       connections, then lock-step on slice 5, then groups of eight with
       one signaled entry and a late first done on slice 2, and an idle
       stretch of 2,050 cycles at the end
     - 1,000 issue transfers and 1,000 completions in every window of 1,000
       cycles, no drop and no port activity while idle. Prints the rate and
       idle-window figures.
     - R8, R11, C1, C3
   * - ``latency``
     - Isolated records and fences on every slice, a fence on a drained
       connection for all 32 local connections, unsignaled entries ahead of
       a signaled one, fences behind 31 finished entries, a fence 31 entries
       ahead of a late head on every slice with head bit 1 set, and fences
       while ``cmpl_ready`` is low
     - Release within 9 cycles and completion within 11. Prints both
       maxima.
     - R3, R6, R9
   * - ``errors``
     - Duplicates that meet their entry's retirement on every slice and both
       ports, stale and early events, two events for one entry in one cycle,
       a 33rd record, a second fence, and records whose ``seq`` is not the
       tail
     - Exact ``DONE_DROPS`` and ``ISSUE_DROPS``. Entry ``seq + 32`` starts
       unfinished, and a dropped record changes no state.
     - R4, R13
   * - ``ready``
     - Random traffic with ``cmpl_ready`` toggling, random, low in bursts
     - An offered record stays unchanged until taken, and nothing is lost
       or repeated
     - R2
   * - ``gaps``
     - Isolated records with gaps of 1 to 90 cycles and short bursts, then
       31 finished entries behind a late head on all 256 connections, with
       all heads finished within 128 cycles
     - Nothing is lost after a gap. No slice takes three notices while
       another slice with 16 or more retirable entries takes none.
     - R7, C1
   * - ``random`` (seeds 1, 2)
     - Random traffic with fences, wrong ``seq``, stale, early, duplicate
       and early-finished events, and every ``cmpl_ready`` pattern
     - Full model check, counters at quiet points
     - C1, C3
   * - ``reset_core``
     - Core reset with done flops set behind unfinished heads, register
       accesses during the reset, a record and an event in the first cycle
       out of reset and late events from before the reset. Then a
       core-register access held in flight by a stopped core clock and
       abandoned by a core reset, and a minimum-length reset in mid-traffic.
     - Outputs quiet in reset, ``issue_ready`` within 12 cycles, reuse from
       ``seq`` 0, late events dropped as stale, and status 1 for accesses in
       reset and for the abandoned access
     - R1, R5, C2
   * - ``reset_ring``
     - Ring resets started in every ring cycle of three kinds of access
       under traffic, a request sent during the reset, and a header 4 ring
       cycles after the release
     - At most one response, a write performed once or not at all, the
       request in reset lost and the traffic unaffected
     - R5
   * - ``reset_both``
     - A reset pulse below the minimum with random inputs, then both resets
       at minimum length, then core and both resets started in every ring
       cycle of a core-register access
     - Full function afterwards, status 0 or 1 around a core reset and no
       spurious access
     - R1, R5
   * - ``registers``
     - Every register, counters loaded, counting and saturating, a write to
       each counter in the middle of 160 cycles with a drop in every cycle,
       unmapped and read-only addresses, and frames for other nodes and
       responses
     - Values, statuses, the write outcome described below, and forwarding
       one cycle later
     - Register map
   * - ``wrap``
     - Connection 104 (slice 0) through 65,520 entries at one record per
       cycle with early done events. Then a full window from ``FFF0`` to
       ``000F`` with the fence at ``FFFF``, records outside the window,
       aliased events (``0045``, ``FFB8``, ``7FF3``, ``FFC0``), and release
       and retirement across the wrap. Then random traffic with errors on
       slice 0.
     - Exact drops around the wrap, release and completion bounds, full
       model check
     - ``seq`` wrap

Special cases
-------------

*Counter write meeting an increment.* The interface document states that the
written value is loaded and the increment of that edge is lost. The edge of
the write cannot be seen at the ports, because the request crosses a
synchronizer. A drop counts within 16 cycles, so drops sent more than 16
cycles before the request are certainly overwritten, and drops sent after the
response certainly add to the written value. The read-back must lie between
the written value plus the certain drops and the written value plus every
drop from 16 cycles before the request on. A lost write fails this check. A
write that also added its own increment cannot be told from a write one edge
earlier, so it passes.

*Abandoned register access.* The core clock is held low by the bench after
the request is sent, so the access cannot be acknowledged. The core reset is
then asserted with the clock still stopped. The node must answer with
status 1 and data 0 within 16 ring cycles. The clock is restarted while the
reset is low, and the reset is held for its minimum length in both domains.

*Connection numbers at or above 8 x CONNS.* No such number exists in this
build. ``rob_top`` has no ``CONNS`` parameter and a bench may not override
parameters, so this rule is not exercised at either level.

Results
-------

.. list-table:: Bench
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Runs passing
     - 11 of 12 (``gaps`` fails, see Misses)
   * - ``rtl_simulation_s``
     - 19.0 s on a loaded machine
   * - Sum of run times, local build
     - 13.0 s, of which ``wrap`` 4.8 s and ``gaps`` 1.4 s
   * - Cycles, longest run
     - 67,767 (``wrap``)

Both bench figures come from
``signoff run signoff/rob_top.toml --only lock,design,bench --out
build/signoff_bench_b``, which took 84 s for the bench check. The design
check of that run fails on its ``macros`` item because ``rob_slice`` is now a
``[[macro]]`` of the top configuration.

.. list-table:: Mutants, bench before the additions above
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Level
     - Time
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Command
   * - top
     - 853 s
     - 21 of 30
     - 17 of 20
     - ``signoff run signoff/rob_top.toml --only mutants --out
       build/signoff_mut_top``
   * - slice
     - 332 s
     - 22 of 30
     - 15 of 20
     - ``signoff run signoff/rob_slice.toml --only mutants --out
       build/signoff_mut_slice``

The mutant and coverage checks need every run to pass without a mutant, so
neither can be run again until the ``gaps`` failure is fixed. The coverage
commands are ``signoff run signoff/rob_top.toml --only coverage --out
build/signoff_cov_top`` and the same for ``signoff/rob_slice.toml`` with
``--out build/signoff_cov_slice``. Both stop on the ``gaps`` run after about
100 s, and no coverage figure is available yet.

Each survivor of the first mutant run was answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Answer
   * - top 5
     - Row 6 of the head predecode of connection 29 in slice 1 lost
     - ``gaps`` now takes every connection through all 32 entries
   * - top 7
     - Coincidence offset of port 1 in slice 3 off by one
     - ``errors`` meets a retirement on every slice and both ports
   * - top 9
     - Notice queue entry 2 of slice 3 written on every push
     - ``gaps`` fills the notice queue of every slice
   * - top 11
     - Round-robin priority of the notice merge broken
     - Round-robin check in ``gaps``
   * - top 27
     - Fence wrap test of slice 5 with head bit 1 lost
     - ``latency`` puts a fence 31 entries ahead of a head with bit 1 set
       on every slice
   * - slice 4, 17
     - Release-check flag of local connections 15 and 0 ignored
     - ``latency`` releases a fence on every local connection
   * - top 0, slice 23
     - Write-queue bypass from stage 3 of bank 2, stage 2 of bank 0
     - Not reachable. Stage 3 is never valid in a read cycle, because no
       pick is made while a queue holds three entries. Stage 2 holds only an
       entry written at the edge before the read, whose done flop is still
       clear.
   * - top 21, slice 8, top 95 (control)
     - Issue FIFO stages 2 and 4
     - Not reached. A temporary instrumented copy of the RTL held at most
       one record in the FIFO in the ``workload``, ``gaps``, ``ready`` and
       ``random`` runs, and two in ``wrap``.
   * - top 15, 19, slice 10, 26, 93 (control)
     - Slice ``busy``, steering hold and a rotation register's gate enable
     - Change only clock enables, so the function at the top ports is the
       same
   * - slice 11
     - Entry 6 of the retired-entry queue written while the queue is empty
     - Writes only an entry that is not valid
   * - slice 27
     - Mask of the picked connection's release-check flag removed
     - Adds an empty scan, which delays another pick only when the queues
       are nearly full
   * - top 104, 107, slice 96, 99, 103, 109 (control)
     - Tail clock enable, notice busy, ``conn_ok``, FIFO stages 4 and 5
     - Same reasons as above. The control bar was met.

The six slice survivors in the ``all`` draw that cannot be reached (8, 10,
11, 23, 26 and 27) leave at most 24 of 30 for the slice, below the bar of 26.

Demonstrations
--------------

Each new check was shown to fail on a broken design. A copy of the RTL was
changed, the bench was built on the copy with the Verilator options of the
sign-off bench build, and all twelve runs were run. The repository RTL was not
touched.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change in the copy
     - Failing runs
     - Message
   * - ``high_ok`` in ``rob_slice_in`` ignores the borrow of the upper
       ``seq`` bits
     - ``wrap``, ``random`` seed 1
     - ``register 11 read 0006, expected 0008..0008``
   * - ``core_done`` in ``rob_ring_node`` waits for the acknowledge alone
     - ``reset_core``
     - ``no response to the request for register 11 abandoned by the core
       reset``
   * - ``done_drops`` in ``rob_core_regs`` takes the increment before the
       write
     - ``registers``
     - ``register 11 reads 0140 after a write of 5a00 met 320 drops``
   * - ``priority_mask`` set to ``last_lower`` in both merges (the fix
       below)
     - none
     - ``gaps`` passes with 1,023 notices checked

Misses
------

``gaps`` fails on the current RTL::

   BENCH FAIL slice 0 took 3 notices while slice 2 with 64 retirable
   entries took none (cycle 14464, 16069504)

In ``rob_notice_merge`` and ``rob_cmpl_merge``, ``priority_mask`` is
``~(last_lower | last_grant)``, which selects the slices below the last grant.
The lowest of them wins, so slices 0 and 1 alternate while they hold notices
and slices 2 to 7 wait. ``priority_mask = last_lower`` gives the round robin
that the design specification describes. The stimulus is the last part of
``gaps``: 32 entries on each of the 256 connections, the first one finished
last, and the 256 head events sent two per cycle.

Weaknesses
----------

* The fairness check covers the retire port only. The completion merge has
  the same fault, and no run checks its order.
* Early done events relax the credit and completion checks for the entries
  they touch until a settled copy or a credit decides them.
* The counter write check has a window of about 50 cycles in which a drop
  may fall either way, as explained above.
* The ``wrap`` run takes about a third of the bench time and 67,767 cycles,
  which weighs on gate-level simulation.
* Issue FIFO stages 2 to 5 and the last write-queue bypass stages are never
  reached by any traffic that the interface allows, so their faults survive
  every bench.
