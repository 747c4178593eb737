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
Each run has a watchdog. Every copy of the slice runs as RTL inside this
bench. The slice's own sign-off bench is ``rob_slice_tb`` (see Slice bench).

The runs are listed under ``bench.plusargs`` in ``designs/rob_top.json``.
Twelve runs are allowed, and all twelve are used.

Connection count
----------------

The bench holds no connection count of its own. Right after the first reset
of every run it reads ``CONFIG`` over the register ring and takes the number
of connections served from it. The value must be a multiple of 8 between 192
and 256, which is ``8 * CONNS`` over the allowed range of ``CONNS`` in the
design specification (Parameters and names), or the run fails. Every later
read of ``CONFIG`` must return the same value. A connection number is built
as eight times the local connection plus the slice, so a run that drives all
connections, one slice or the last connection of a slice follows ``CONNS``
without an edit. The ``errors`` run ties the value to the function of the
block: on every slice the last served connection is accepted and every number
above it is dropped and counted. The bench has been run unchanged on copies of
the RTL with ``CONNS`` at 24 and 32.

The model's arrays span all 256 numbers of the 8-bit ``conn`` field. Verilator
5.046 copies an element of an array of queues whose size is not a power of
two, so with arrays of 224 entries every ``push_back`` on a connection's list
of owed records was lost. This caused the model mismatches seen after
``CONNS`` changed, such as ``completion for conn 24 seq 7, expected seq 32``.
The other failures of that state (``record conn 235 seq 0 expected
accepted``, ``no completion for conn 253 seq 0``) came from local connection
numbers up to 31 in the stimulus.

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
* completions and notice slots name served connections only,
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
     - One record and one done event per cycle, spread over all connections,
       then lock step on slice 5, then groups of eight with one signaled
       entry and a late first done on slice 2, and an idle stretch of 2,050
       cycles at the end
     - 1,000 issue transfers and 1,000 completions in every window of 1,000
       cycles, no drop and no port activity while idle. Prints the rate and
       idle-window figures.
     - R8, R11, C1, C3
   * - ``latency``
     - Isolated records and fences on every slice, a fence on a drained
       connection for every local connection, unsignaled entries ahead of a
       signaled one, fences behind 31 finished entries, a fence 31 entries
       ahead of a late head on every slice with head bit 1 set, and fences
       while ``cmpl_ready`` is low
     - Release within 9 cycles and completion within 11. Prints both
       maxima.
     - R3, R6, R9
   * - ``latency``, fence at the repick
     - On one connection of every slice, entry 0 and then a fence as entry 1,
       with the fence's transfer swept from two cycles before to six cycles
       after the done event of entry 0. The fence's own done event is sent
       only after the release.
     - Release within 9 cycles of the later of the transfer and the done
       event, the credit for entry 0 and its completion within 11. The
       printed release maximum includes these cases.
     - Fence written at an advance (protocol rules)
   * - ``errors``
     - Duplicates that meet their entry's retirement on every slice and both
       ports (one on the last connection of slice 7), stale and early
       events, two events for one entry in one cycle, a 33rd record, a
       second fence, records whose ``seq`` is not the tail. Then every
       number from ``8 * CONNS`` to 255 on the issue port and on both done
       ports, and random traffic on all connections with such numbers mixed
       in (see Special cases).
     - Exact ``DONE_DROPS`` and ``ISSUE_DROPS``. Entry ``seq + 32`` starts
       unfinished, and a dropped record changes no state. Numbers out of
       range are dropped, counted and change no connection.
     - R4, R13, Connections
   * - ``ready``
     - Random traffic with ``cmpl_ready`` toggling, random, low in bursts.
       Then lock step on each slice in turn with the tails skewed so that
       every round of records falls into one ring bank.
     - An offered record stays unchanged until taken, and nothing is lost
       or repeated. The bank rounds hold the issue FIFO and let
       ``issue_ready`` fall.
     - R2
   * - ``gaps``
     - Isolated records with gaps of 1 to 90 cycles and short bursts, then
       31 finished entries behind a late head on all connections, then four
       signaled entries behind a late head on all connections, with all heads
       finished within 112 cycles
     - Nothing is lost after a gap. No slice takes three notices while
       another slice with 16 or more retirable entries takes none, and no
       slice takes three completions while another slice with four or more
       credited records waiting takes none.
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

*Connection numbers at or above 8 x CONNS.* The interface document
(Connections) drops and counts a record or done event whose ``conn`` is not
served. The ``errors`` run first sends every such number once on the issue
port. Each record is followed by a record for its image, the served connection
of the same slice whose local number equals the stray one modulo ``CONNS``,
and by one for the last connection of the slice. Half of the stray records
carry ``seq`` 0 and half the tail of the image, so a stray record that
reached any connection state would be accepted and shift the tails seen
afterwards. Right after each group, the same number is sent on both done
ports in one cycle, with ``seq`` 0 on one port and the image's new, still
unfinished entry on the other, which would retire that entry early if the
event reached it. Then, on each slice, a stray event and an early event of
the last served connection meet in one cycle. Finally 1,500 cycles of random
traffic on all connections carry stray records and stray events (6% of the
records and of the free done-port slots) whose ``seq`` is 0 or near the head
or tail of a connection of the same slice. Both counters are read exactly
after each part. Seed 1 sends 123 stray records and 156 stray events. The
run fails if fewer than 60 records or 100 events were sent. At ``CONNS`` 32
no number is out of range, and this part prints so and is skipped.

*Bank rounds.* A slice places entry ``seq`` of local connection ``c`` in bank
``(seq + c) mod 4``. The ``ready`` run first issues unsignaled entries until
every connection of the slice has ``(tail + c) mod 4`` equal to 0, then runs
lock step on that slice for 400 cycles with ``cmpl_ready`` high. Every round
of ``CONNS`` records then goes to one bank while scans read all banks, so the
bank's write queue fills, the issue FIFO holds its oldest record and fills to
four entries, the credits run out, the skid entry of the issue port is used
and ``issue_ready`` falls. This is done on every slice in turn. Plain lock
step spreads the records over all four banks and never holds the FIFO.

*Issue FIFO bound.* The issue FIFO has six entries, and no input sequence
fills more than four (design specification, Sizes and margins). A write queue reaches four entries
only at the edge after a read that found it at three. No pick is made while
any queue holds three, so the cycle after that read has no read, and the full
queue writes to its bank. The FIFO is therefore held for single cycles, and
two held cycles are at least three cycles apart, because the pick behind the
second read would need every queue at two or fewer while the first is still
at three or four. Each of the six credits of a slice is in the top's
counter, with a record in the steering register or the FIFO, or in the
credit pulse. A fifth record needs a held cycle in which the FIFO holds four,
the steering register holds one and the pulse is high, and that state
follows only from another held cycle one or two cycles earlier. Stages 4
and 5 are loaded only by a fifth or sixth record, so after a reset they are
never loaded.

The bound was checked outside the bench, which may not look inside
``dut``. A probe bound to ``rob_slice_in`` in a separate build of the bench,
which is not kept in the repository, recorded the FIFO count of every slice in all twelve runs. The bank rounds of
``ready`` reach four on every slice (30 cycles at four and 12 held cycles per
slice), ``wrap`` reaches two and every other run one. A property check with
SymbiYosys (``abc pdr``, ``make fifo-bound``, ``formal/fifo_bound.sby``) on the top's issue steering, the slice's issue FIFO
and the four write queues, with the reset, the issue records, the connection
state seen by the issue checks and the scanner's pick left free apart from
the write-queue rule, proves that the count never exceeds four after a reset,
and a cover shows that it reaches four. With the write-queue rule taken out
of the pick, the same check finds five and six within 13 cycles of the
reset.

*Fence at the repick.* The pipeline model showed that a fence can wait for
its own done event if a fence write at the edge of an advance clears the
release-check flag. When the done event of entry 0 is at the west port in
cycle 0, the entry retires at edge 6, and the connection is picked again at
that edge because its eligibility is taken from the old head. This second
scan finds nothing and advances at edge 7. A fence transferred in cycle 3 is
written at edge 7, after the second scan has read the context, so only the
flag brings it to a later scan. The transfer is swept from cycle -2 to
cycle 6, so that a shift of a few cycles in either path still meets it. The
release latency is counted from the later of the transfer and the done event.

.. list-table:: Release latency by transfer cycle
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 8 8

   * - Transfer cycle
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Release (cycles)
     - 9
     - 8
     - 9
     - 8
     - 7
     - 9
     - 9
     - 9
     - 9

The shorter latencies are those of fences that are already written when the
scan retiring entry 0, or the second scan, reads the context.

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

Results
-------

.. list-table:: Bench and coverage
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``rob_top``
     - ``rob_slice``
   * - Bench
     - ``rob_tb``
     - ``rob_slice_tb``
   * - Runs passing
     - 12 of 12
     - 5 of 5
   * - ``rtl_simulation_s``
     - 24.5 s
     - 0.5 s
   * - Bench check, wall time
     - 86 s
     - 78 s
   * - Line coverage
     - 100 % (484 of 484)
     - 100 % (191 of 191)
   * - Branch coverage
     - 98.98 % (195 of 197)
     - 100 % (83 of 83)

The top's bench figures come from ``signoff run signoff/rob_top.toml --only
lock,design,bench --out build/signoff_tb3_top``, which passes its lock,
design and bench checks and reports ``bench_fence_release_latency_max`` 9 and
``bench_completion_latency_max`` 11. Its coverage figures come from the same
command with ``--only lock,design,bench,coverage``, run again once the design
files named the patched ``rob_slice.v``, whose assertion adds one line and
one branch. That bench did not yet have the fence at
the repick, and two later changes touch only a printed count and the layout
of the ``errors`` code. The slice's figures come from ``signoff run
signoff/rob_slice.toml --only design,bench,gatesim,coverage,mutants --out
build/slice_bench_check``, which passed all five checks, gate-level
simulation of the synthesized and final netlists of ``slice-final-h``
included.
The longest run is ``wrap`` with 67,789 cycles and the shortest
``registers`` with 3,410. The fence at the repick raised ``latency`` from
3,388 to 6,268 cycles.

The two branches not reached at the top are both in ``rob_ring_node``. The
decode state never waits for the acknowledge of the previous access to fall,
because the bench sends its next request only after the response, by which
time the acknowledge has fallen. The response state never waits for a
forwarded frame, because the ring master sends nothing while a request for
node 0 is open.

.. list-table:: Mutants
   :header-rows: 1
   :widths: 14 12 20 20 34

   * - Level
     - Time
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Command
   * - top
     - 990 s
     - 26 of 30 (one set aside)
     - 19 of 20 (one set aside)
     - ``signoff run signoff/rob_top.toml --only mutants -j 4``, with the
       patched ``rob_slice.v``
   * - slice
     - 225 s
     - 26 of 30
     - 17 of 20
     - ``signoff run signoff/rob_slice.toml --only
       design,bench,gatesim,coverage,mutants --out build/slice_bench_check``

The slice's row is from its own bench (see Slice bench). The top's bench,
which served the slice until then, caught 25 of 30 and 17 of 20 at the
slice level in 545 s (``--out build/tbmut/mut_slice``). The two runs with
the top's bench were run one after the other, on the bench of the bench
figures above, and find the same survivors as the runs before them
(``build/signoff_tb2_mut2_top`` in 1,178 s and
``build/signoff_tb2_mut2_slice`` in 414 s, side by side). With the bench
before the completion check and the bank rounds (``--out
build/signoff_tb2_mut_top`` and ``build/signoff_tb2_mut_slice``) the top caught 26 of 30 and 17 of 20 in
1,208 s, and the slice 25 of 30 and 17 of 20 in 455 s. The slice's
``conn_ok`` mutant, which survived every earlier bench, is now caught by the
``errors`` run.

Each survivor of the earlier draws is answered below. A survivor that legal
traffic could reach got a new test, and the others are explained. Top
mutant 0, the write-queue bypass from stage 3 of bank 2, is set aside by the
check as a change of unused reads.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Answer
   * - top 95 (control)
     - Stage 2 of the issue FIFO of slice 1 also written when the FIFO holds
       another count
     - Bank rounds in ``ready`` fill the FIFO of every slice to four
       entries. Caught by ``ready`` in the last run.
   * - top 21, 30, slice 8, 100, 111 (control)
     - Gate enable, data bit and write selects of issue FIFO stages 4
       and 5
     - Not reachable. A stage 4 or 5 record needs five or six records in
       the FIFO, which never holds more than four (see Issue FIFO bound).
       Slice 8 loads stage 4 at every edge, and stage 4 is used only when
       it holds the fifth record.
   * - top 15, 19, 98, 106 (control), slice 10, 27, 93 (control)
     - Slice ``busy``, steering hold, the tail gate enable of one
       connection and the ring rotation register's gate enable
     - Change only clock enables, and each one adds edges or drops a
       reset edge that no later read depends on. Slice 10 (and top 15, 19
       and 106) keeps the root gate open, which changes nothing because no
       register of a slice changes at an edge at which it reports no work
       and its steering registers are empty. The rotation
       register is read only by the scan in the cycle after a ring read,
       and that read has loaded it, so an extra load (slice 27) or a missing
       reset (slice 93) is overwritten before it is used. For top 98 the
       tail is written with its own value when no record is taken.
       A trial bench that read each slice's ``busy`` port through the idle
       stretch of the workload run caught slice 10 (``a slice asked for its
       clock in 2050 cycles of the idle stretch``), but signoff's design
       check fails a bench that reaches inside the design (``bench/inside``),
       so the check was taken out again. The slice bench (see Slice bench)
       reads ``busy`` at the slice's own port and catches slice 10 in its
       ``idle`` run.
   * - slice 11
     - Entry 6 of the retired-entry queue written while the queue is empty
     - Writes only entries that are not valid, since the change acts
       only while the queue is empty, and every entry is written again at
       the edge at which it becomes valid
   * - slice 25
     - Write-queue bypass from stage 2 of bank 0
     - Not reachable. In a read cycle stage 2 holds only the entry written
       at the edge before the read, whose done flop is still clear, so its
       word is never used.

Demonstrations
--------------

Each new check was shown to fail on a broken design. A copy of the RTL was
changed, the bench was built on the copy with the Verilator options of the
sign-off bench build, and the run named was run. The repository RTL was not
touched.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Change in the copy
     - Failing run
     - Message
   * - ``conn_ok`` in ``rob_slice_in`` tied to 1
     - ``errors``
     - ``register 12 read 000a, expected 0028..0028``
   * - ``priority_mask`` in ``rob_cmpl_merge`` set back to
       ``~(last_lower | last_grant)``
     - ``gaps``
     - ``slice 0 took 3 completions while slice 1 with 4 records waiting
       took none``
   * - Stage 2 target of the issue FIFO in ``rob_slice_in`` taken on
       ``fifo_count != 2`` when no record is popped, in every slice (top
       mutant 95)
     - ``ready``
     - ``traffic does not drain: conn 56 has 10 entries without credit``
   * - ``CONNS`` set to 24, and to 32, in ``rob_slice`` and
       ``rob_ring_node``
     - none
     - All twelve runs pass with the bench unchanged
   * - Release-check flag in ``rob_context`` cleared by an advance at the
       edge of a fence write (``check <= ((issue_here & fence_set) | check)
       & ~advance_here``)
     - ``latency``
     - ``no release for conn 144 (fence at the repick, transfer at done 3)``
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

The last three rows were shown on the bench at ``CONNS`` 32 and have not been
repeated. On the copy with the release-check change the other eleven runs
pass. ``latency`` passes the transfers in cycles -2 to 2 on every slice and
fails at the first transfer in cycle 3.

Misses
------

With the top's bench alone the slice's mutant check caught 25 of 30 in its
``all`` draw, against a bar of 26. All five survivors of that draw (8, 10,
11, 25 and 27) change only clock enables or logic that no legal input
reaches (see Results and Issue FIFO bound), so no test at the top ports can
catch them. A release run leaves extra benches out, so while the slice bench
was an extra bench the slice's release run failed its mutant check. The
slice bench is now the slice's sign-off bench and catches 26 of 30 alone.

Weaknesses
----------

* ``CONFIG`` is checked only for a plausible value and against the drop
  boundary. A block that served a different number than the build intends,
  and reported it consistently, would pass.
* Early done events relax the credit and completion checks for the entries
  they touch until a settled copy or a credit decides them.
* The counter write check has a window of about 50 cycles in which a drop
  may fall either way, as explained above.
* The completion fairness check counts a record as waiting from its credit
  on, and needs four of them, because the port stage can hold three records
  of any slice.
* The ``wrap`` run takes about a third of the bench time and 67,789 cycles,
  which weighs on gate-level simulation. The bank rounds add about 7,500
  cycles to ``ready``.
* The fence at the repick meets the empty second scan only while that
  coincidence lies within the sweep, from two cycles before to six cycles
  after the done event. It lies at three cycles after today. The bench cannot
  see the flag, so a change of the pipeline depths could move the
  coincidence out of the sweep without any run failing.
* Issue FIFO stages 4 and 5 and the last write-queue bypass stages are never
  reached by any traffic that the interface allows, so their faults survive
  every bench.

Release 1.1 bench
-----------------

Release 1.1 runs the same twelve runs from ``designs/rob_top_eco.json`` on the
patched copy of the RTL, bench and model (``eco/bench.patch``). The model
reads ``ID`` as 0x0B51 and gives each drop the core edge at which it reaches
its counter: 7 cycles after a done event and 6 after an issue record. A read
at a known edge must return exactly the drops that arrived before that edge,
and the drops of that edge and later belong to the next read. The bench
computes the core edge of every counter access from the clock times (the
request rises one ring edge after the data word, and the access is the third
core edge after that), and all 90 planned accesses of ``registers`` fall on
the predicted edge. A read whose request rises exactly on a core edge is
judged over both edges, and every run checks that its reads add up to the
drops made.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - 1.1 cases
   * - ``registers``
     - A read that clears (5 drops, then 0), a written value read and
       cleared, reads and writes met by 0, 1 or 2 done drops and 0 or 1
       issue drop at each edge from three before to four after the access
       (already counted, in the sum, in the top's pulse register, in the
       slice's pulse register and still inside the slice), 15 back-to-back
       reads of both counters under 593 done and 480 issue drops, and a read
       of a saturated counter (0xFFFF, then the drops of the read's edge)
   * - ``reset_core``
     - Reads of both counters during a core reset (status 1, data 0), then
       the counters after the reset
   * - ``reset_ring``
     - A ring reset swept over a read of ``ISSUE_DROPS``: each step is not
       performed, performed and lost, or answered, and a performed read
       leaves the counter at 0. All three outcomes occur (4, 3 and 5 steps).
   * - ``reset_both``
     - After the release 1.0 cases, three rounds of scan shift (below), then
       random traffic and a full drain
   * - every run
     - ``ID`` reads 0x0B51

*Scan shift.* Each round runs random traffic for 600 to 2,000 cycles at the
functional rates, then holds the issue port idle and stops the done events
with entries still open. ``scan_en`` is then raised, both clocks run at
100 MHz with ``ring_clk`` a quarter period behind ``clk``, and ``scan_in``
takes a random value in every cycle for 116 to 216 cycles. Both resets are
asserted for the last 16 of them, so that the slices of the RTL are in reset
when ``scan_en`` falls. Both resets are then applied at their minimum length,
and every register must read its reset value. The slice's assertion that
``busy`` covers every eligible connection is on throughout, and holds only
while ``scan_en`` is low (``eco/rtl.patch``). Release 1.0's assertion fires
within 11 ns of the start of shift in the start states where it fires. The
rounds stand in ``reset_both`` because all twelve runs are used.
``+test=shift`` runs the rounds alone, ``+rounds=N`` of them.

.. list-table:: Scan shift runs
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Patched ``rob_slice.v``
     - Release 1.0 ``rob_slice.v``
   * - ``reset_both`` in ``signoff run --only bench`` (18,718 cycles)
     - passes
     - stops on the assertion in round 1, the other eleven runs pass
   * - ``make eco-shift-bench``, ``make eco-shift-bench-fails``, seeds 1 to
       8, one round each
     - 8 of 8 pass
     - fires in seeds 3, 5 and 8
   * - ``+test=shift +rounds=1``, seeds 1 to 40
     - not run
     - fires in 18 of 40

In the netlist the top's reset synchronizers and reset pipeline lie on the
chains, so for up to four ``clk`` edges after ``scan_en`` falls a slice can
be out of reset on the state that shift left. The rounds were also run once
outside signoff on a top placed from the patched sources, with its chains and
the slice as RTL, cells without delay from the TT Liberty and random or
all-ones starts. ``reset_both`` passed from 12 starts and ``+test=shift
+rounds=10`` from 80. A slice was out of reset after shift in 3,164 of 6,400
slice rounds, for 1 to 4 edges, and never had an eligible connection while
reporting no work. With release 1.0's ``rob_slice.v`` the same runs stop on
the assertion. That harness is not part of the repository, and the gate-level
runs of the signoff command on the final netlist are the check of record.

The workload, latency and rate figures are those of release 1.0 (1,000
records per 1,000 cycles, fence release 9 and completion 11 cycles, 12,672
cycles in ``workload``), and the twelve runs take 19.3 s of simulation
(``signoff run signoff/rob_top_eco.toml --only lock,design,bench``). Coverage is
100% of lines (488) and 98.995% of branches (197 of 199), the two missed
branches being those of ``rob_ring_node`` explained above. The mutant check
catches 26 of 30 in the ``all`` draw and 19 of 20 in ``control``
(``signoff run signoff/rob_top_eco.toml --only mutants -j 4``, 1,018 s).
Control mutant 98, the tail gate enable answered above, was set aside by the
check's rule in that run and its replacement was caught, where earlier runs
kept it as a survivor. The base top's run with the release 1.0 bench sets it
aside in the same way and gives the same figures (990 s), so the change does
not come from the shift rounds. The other survivors (15, 19, 21, 30 and 106) are the
release 1.0 survivors answered above, and the four drawn mutants in
``rob_core_regs`` and ``rob_ring_node`` were caught. Four hand-made faults of the
clear-on-read logic (a read that zeroes the counter, a read that also counts
its edge's drops, a clear one edge late, a saturated read that restarts at 0)
each fail ``registers``. On the release 1.0 RTL the 1.1 bench fails
``registers``, ``reset_core``, ``reset_ring``, ``reset_both``, ``errors``,
both ``random`` runs and ``wrap``, and with ``ID`` set back the read-clears,
back-to-back, saturation and ring-reset cases each fail on their own.

Weaknesses of the 1.1 cases:

* The ports can bring at most two done drops and, in practice, one issue
  drop to one edge, so the top-level bench does not simulate sums of 3 to 16
  done drops and 2 to 8 issue drops. The unit bench below simulates them on
  ``rob_core_regs`` alone, and equivalence covers the netlist against the RTL
  for every sum.
* An issue drop is taken as exact only when no record was accepted in the 32
  cycles before it, since a held issue FIFO can delay it by up to 16 cycles.
  This rule is the bench's own reading of the pipeline.
* A status-1 read that cleared its counter cannot be told from one that did
  not, because the core reset clears the counter in any case.
* The exact checks follow today's pipeline depths, so a legal added stage
  would fail the bench.

The unit bench ``rob_core_regs_tb`` (``eco/regs_bench.patch``, run by
``make eco-regs-bench``) drives the patched ``rob_core_regs`` alone, so the
sums of 3 to 16 done drops and 2 to 8 issue drops are simulated there. It
first measures the drop latency with one drop and a read 0 to 8 edges after
it, and holds every later check to the measured value. A drop on a slice's
output at edge P is added to either counter at edge P+2. A read of each
counter is then met by every done sum from 0 to 16 and every issue sum from
0 to 8, with the ones and twos of the done sums spread over all slices. Each
sum is taken at every edge from six before to three after the read, alone
and also with drops at all of these edges at once, and the read and the next
one must split the drops at the measured edge. The bench also makes 240
back-to-back reads of both counters, two edges apart, under random drops at
every edge. It writes each counter and reads it, meets writes with drops,
reads ``CLOCK_FORCE``, saturates both counters and reads them while a sum
arrives, and makes accesses in a core reset and just before a core or ring
reset. Every read is checked against the bench's own counters, and in the
sweep and the back-to-back reads every drop made must be returned by exactly
one read. The run takes about 1 s for 7,255 core edges and 1,182 checked
reads, and ``make eco-regs-bench`` takes about 2 s.

The status 1 of an access in a core reset is made by the ring node, so the
unit bench sees only that the access is not acknowledged and changes
nothing. A read in the reset cannot be told from the reset's own clearing
here either. On release 1.0's ``rob_core_regs.v`` the bench fails at the
second read of a counter that held 5 drops (``make eco-regs-bench-fails``),
and a copy whose read loads 0 instead of the sum of its edge fails in the
sweep.

Slice bench
-----------

The bench ``rob_slice_tb`` (``tb/rob_slice_tb.sv``) holds one ``rob_slice``
as ``dut`` and drives its ports the way the top does. It is the slice's
bench in ``designs/rob_slice.json``, so signoff runs it for the slice's
bench, gate-level, coverage and mutant checks, and takes the slice's power
from its ``workload`` run. Inputs are driven at the falling edge of ``clk`` and outputs are
sampled a quarter period later, so ``busy`` and the two ``more`` outputs are
seen with the inputs of their own cycle. Issue records are sent only against
six credits, and a credit pulse can be spent from the cycle after it, as in
the top's counter. A grant follows a cycle in which the output was valid, and
a second grant in a row follows only if ``more`` was high. A done event is sent
only after the credit of its record has come back, so that its outcome is
certain.

The bench keeps each connection's head, tail, pending fence and owed
completions as they are seen at the ports. In every cycle after reset it
checks the following:

* a completion record carries the oldest owed signaled entry of its
  connection and that entry's ring word, and every entry up to it has
  finished,
* a notice slot is valid exactly when it carries credit or a release, slot 0
  is always valid and an empty slot is zero, credits cover finished entries
  in order without passing a pending fence, and a release comes only when
  every entry ahead of the fence has finished,
* an offered completion record stays unchanged until it is granted, an
  offered notice keeps its valid slots (an empty slot 1 may be filled),
  ``more`` is never high without valid, and a grant with ``more`` high is
  followed by another record or notice,
* each record returns one credit pulse, no pulse comes without a record, and
  no drop is reported that the test did not cause,
* ``busy`` is high while a record or notice is offered, while a credit or
  drop pulse is out, while a record waits for its credit, and two cycles
  after a done event that finishes an entry, when its done flop has just been
  set,
* ``busy`` is low within 16 cycles once the slice has nothing left to do, that
  is with no record waiting for its credit, no record or notice offered or
  owed, no finished entry at a head and no fence that can be released.

No bound is specified for ``busy`` to fall. The bench allows 16 cycles, well
over the six edges from the slice's input registers to its output registers.
At the end of each run every entry has been credited, every fence released,
every owed record sent and every credit returned.

.. list-table:: Slice bench runs
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - 3,000 cycles in which a record for a random connection is sent
       whenever a credit is free and the window allows, one done event on
       each port in every cycle for a random finished-to-be entry, 75% of
       entries signaled, and every grant given at once
     - The full set of checks above. Prints ``FIGURE issue_per_kcycle``, the
       records sent over the last 2,000 cycles (996).
   * - ``idle``
     - 400 idle cycles after reset, one entry, then four entries on one
       connection with entries 1 to 3 finished before entry 0
     - ``busy`` low in every idle cycle from the fourth after reset, high
       after the record and after the done event, and low again after the
       drain. Nothing is credited behind the unfinished head, and entry 0
       then retires all four in one slot with credit 4.
   * - ``directed``
     - One entry, a fence on a drained connection, a fence behind three
       entries with two entries behind it, four connections in lock step
       finished in reverse, drops of every kind, a full window finished in
       reverse, completions held for 120 cycles and then notices, a reset
       in mid-traffic, and a fence on each drained connection in turn
     - Completion within 7 cycles of the done event and release within 5
       cycles of the later of the fence's transfer and the last done event
       ahead of it (6 and 5 measured). Exact drop counts, held outputs
       unchanged, outputs quiet in reset, ``busy`` low after it and ``seq`` 0
       accepted again.
   * - ``traffic`` (seeds 1 and 2)
     - Twelve phases of 240 cycles of random traffic on all connections, on
       one and on four, with fences, unsignaled entries, done events on both
       ports (some on both for one entry) and grant rates from 0 to 100%
     - The full set of checks above, and ``busy`` low at a pause after each
       phase on one connection

The drops of the ``directed`` run are a record with the wrong ``seq``, a
record for local connection 29, a second fence while one is pending, a 33rd
outstanding record, a stale and an early done event in one cycle, and done
events for local connections 30 and 31 in one cycle.

The five runs take 0.5 s of simulation together (3,109 cycles for
``workload``, 1,041 for ``idle``, 1,394 for ``directed``, and 3,264 and 3,341
for ``traffic``). On a copy of the RTL in which the ``~rst_n`` term of the
slice's ``busy`` is inverted (slice mutant 10), every run fails. The ``idle``
run stops with ``busy is high in cycle 1 of 400 of the idle stretch after
reset``, and the others with ``busy is still high 16 cycles after the slice
ran out of work``.

Alone, the bench catches 26 of 30 mutants in the ``all`` draw and 17 of 20
in the control draw (``--out build/slice_bench_check``, 225 s). Mutant 10 is
caught by the ``idle`` run. Before the fence on each drained connection was
added, mutants 2 (the fence check flag of connection 7 never set) and 16
(connection 0 never eligible on its check flag alone) survived, because the
only fence on a drained connection was on connection 4, and the draw stood
at 24 of 30. The survivors are 8, 11, 25 and 27 in the ``all`` draw and 93,
100 and 111 in the control draw, all explained under Results.

The bench does not check the following.

* The scan ports, and ``scan_en`` at 1.
* ``seq`` wrap, duplicate done events that meet their entry's retirement, and
  late done events from before a reset.
* More than four records in the issue FIFO. Credits are spent as the top
  spends them, so FIFO stages 4 and 5 are not reached.
* ``busy`` in the cycle after a done event, while the event stands in the
  input register, and during reset.
* Whether ``more`` is high whenever another record stands behind. A low
  ``more`` only costs rate, and rate is not measured.
* Latency bounds outside the isolated cases of the ``directed`` run.
