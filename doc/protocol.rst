Protocol models
===============

The ordering of completions, fences and credits is model-checked in Murphi
with rumur. Two models cover it at two levels. The message model
(``protocol/messages.m``) treats the block as one slice that reacts to whole
messages, and checks the exchange with the send engine, the placement engine
and the completion-queue writer. The pipeline model (``protocol/pipeline.m``)
runs one ``rob_slice`` edge by edge, with the stalls and bypasses given in
the design specification, and checks that the pipeline keeps the same
promises.

Both models use two connections, the smallest number at which requests of
different connections meet on the issue path, the scanner, the ring banks
and the output queues. Every other size is scaled down from the design, as
given in the tables below.

Running the models
------------------

``make model`` runs ``protocol/run.sh``, which builds each model in a
temporary folder under ``build/protocol`` and runs one model at a time. The
generated C is compiled with ``cc -O2 -mcx16 -lpthread``, and each verifier
runs on four threads under a limit of 300 s. The script fails unless every
model reports no error and a completed search, and prints one line per model
with the states explored, the rules fired and the run time. The verifier's
output is kept in ``build/protocol/NAME.log``.

A single model is run with ``protocol/run.sh --model FILE``. With
``--expect-error`` the script succeeds only if the checker reports an error
and prints the failed property. ``make model-fails`` runs
``tests/cases/protocol_set_wins.m`` this way. That file is the pipeline model
with one planted fault: a done event that meets the clear of its flop sets
it. The checker reports the invariant on the done flops within about 100
states.

Message model
-------------

Every message is delivered by a rule of its own, so the interleavings of the
send engine, the placement engine, the slice and the completion-queue writer
are all explored. A message that its receiver does not expect in its current
state fails an assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Model
     - Design
   * - Connections
     - 2
     - 32 per slice
   * - Window (entries outstanding)
     - 3
     - 32
   * - Sequence numbers
     - modulo 6
     - modulo 65,536
   * - Entries retired per scan
     - 2
     - 4
   * - Issue channel, notice channel, completion channel
     - 2 records each
     - FIFO and queues in the specification
   * - Signaled entries
     - two of every three (``seq mod 3`` not 2)
     - chosen per record

.. list-table:: Rules
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Action
   * - ``send engine issues``
     - Sends the next record within its credits. Records behind a pending
       fence are sent, and a second fence is not. A fence is sent either
       held, when its done event is kept back until its release, or free.
   * - ``slice takes an issue record``
     - Applies the issue checks. A record within the credits must be
       accepted.
   * - ``stray issue record``
     - Delivers a record with the wrong ``seq``, a record to a full window
       or a second fence straight to the slice. Such a record must be
       dropped, and one that is accepted breaks the credit count.
   * - ``done event``
     - Any entry from two behind the head up to the tail, at any time and
       any number of times. The outstanding test of the specification is
       compared with the ghost history in both directions.
   * - ``slice scans a connection``
     - One whole scan: eligibility, count up to the first unfinished entry
       or the pending fence, release test, completions and one notice. It
       waits for one free notice place and two free completion places.
   * - ``send engine takes a notice``
     - Credits the oldest uncredited entries, then applies the release.
   * - ``host takes a completion``
     - Checks the record against the ghost history.

Pipeline model
--------------

One rule is one edge of ``clk``. The edge applies, in this order, the done
filter against the head and tail held before the edge, the advance stage of
the scan in the pick register, the pick of the next scan with its
forwarding, the issue check and bank write queues, the bank writes at edges
without a read, the notice queue and notice output register, the
retired-entry queue and completion output register, and last the done flops,
on which a clear wins over a set. The environment chooses at every edge one
done event (or none) and whether the top grants the completion and the
notice on offer. The send engine offers a record when the issue register is
free.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Model
     - Design
   * - Connections
     - 2
     - 32 per slice
   * - Done flops per connection
     - 4
     - 32
   * - Credits of the send engine
     - 3 on connection 0, 1 on connection 1
     - 32
   * - Fences
     - connection 0 only
     - every connection
   * - Sequence numbers
     - modulo 8
     - modulo 65,536
   * - Entries retired per scan
     - 2
     - 4
   * - Ring banks, bank of an entry
     - 2, ``(seq + conn) mod 2``
     - 4, ``(seq[1:0] + conn[1:0]) mod 4``
   * - Write queue per bank, pick withheld at
     - 4, 3 entries
     - 4, 3 entries
   * - Retired-entry queue
     - 4 records, 2 reserved per scan
     - 16 records, 4 reserved per scan
   * - Notice queue, notice output register
     - 2 slots, 2 slots
     - 4 slots, 2 slots
   * - Issue FIFO
     - 1 record
     - 6 records
   * - Signaled entries
     - every entry of connection 0, even ``seq`` on connection 1
     - chosen per record

The stages map onto the edges of the specification as follows. The pick
register is loaded at edge 5. The advance stage register stands for the ring
read captured at edge 6, and the format register for the ring words
registered at edge 7. The notice slot is written from the advance stage
register at edge 7, and the records from the format register at edge 8.

A ring word is reduced to the ``seq`` of its entry, so a read that returns
the word of another entry, or a word not yet written, fails an assertion.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Property
     - Message model
     - Pipeline model
   * - Order
     - ``completion out of order``, ``credit for an unknown entry``
       (credits are applied oldest first and must name finished, retired
       entries)
     - ``completion out of order``, ``retired an unfinished entry``
   * - Window
     - ``send engine window``, ``credits are conserved``, ``record within
       the credits dropped``, the ``stray issue record`` rules, and the
       range of the outstanding count
     - ``send engine window``, ``credits are conserved``, ``record within
       the credits dropped``, ``done flops hold the finished outstanding
       entries``
   * - Fence release
     - ``release ahead of an unfinished entry``, ``credit for the fence or
       an entry behind it before its release``, ``one release per fence``,
       ``pending fence is the send engine's``; a held fence must be
       released for the model to drain
     - the same release and credit checks, ``one release per fence``, ``a
       pending fence at the head is about to be scanned``, ``pick register
       head is stale``
   * - No lost or duplicated record
     - ``every retired signaled entry owes one completion``, ``duplicated
       completion``, ``done word holds the finished outstanding entries``
     - ``records are conserved``, ``completion for an entry that has not
       retired``, ``ring read returned another entry's word``, queue
       overflow assertions
   * - Deadlock
     - rumur's deadlock check and the liveness property ``drains`` (from
       every state, a state with nothing outstanding or in flight can be
       reached)
     - rumur's deadlock check, ``drains``, and ``slice stalls with work
       pending`` (an edge with no event and every offer granted must change
       the state of a busy slice)

A numeric field that leaves its range (for example the outstanding count or a
queue count) is also an error in rumur.

Results
-------

The latest run of ``make model`` gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Run time (s)
     - Result
   * - ``messages.m``
     - 1,519,458
     - 23,186,484
     - 161
     - no error
   * - ``pipeline.m``
     - 485,380
     - 7,603,372
     - 194
     - no error

The liveness proof runs on one thread after the search and takes about half
of the message model's run time and two thirds of the pipeline model's. No
counterexample of the specified design was found.

Reductions
----------

The state space is kept small in three ways. Fields that hold no live value
are undefined: empty queue places, pipeline registers without a scan,
fence numbers without a pending fence, ring words and done marks of retired
entries. The numbers of each connection are shifted down when its oldest live
entry passes half the sequence space (message model) or the bank count
(pipeline model), with the flop and ring arrays turned to match, so states
that differ only by that shift are stored once. Signaled flags follow a fixed
pattern instead of being chosen per record.

What the models leave out
-------------------------

Both models leave out the top (merges, skid entries, credit counters), the
register ring, resets, scan, clock gating, ``busy`` and the drop counters.
These carry no ordering decision. The retire port is taken to deliver
notices in order, and the completion port to deliver records in order, as
the interface requires.

The message model has no timing. A scan is one atomic step, so the
coincidences of the pipeline (a done event that meets the clear of its flop,
a fence written in the cycle in which the head reaches it, forwarding into
the pick register) are left to the pipeline model. Done events further than
two entries behind the head, and events that alias a live entry after the
16-bit sequence number wraps, are not generated.

The pipeline model was cut down to run within the time limit:

* Only connection 0 issues fences. Connection 1 has one credit, so it meets
  connection 0 on the pick, the banks, the notice queue and the retired-entry
  queue, but its own window never holds two entries. With fences on both
  connections the search holds about 2.5 times as many states.
* Connection 0 uses three of its four entries, so the window-full drop is
  checked in the message model only.
* One done event is offered per edge. Two events for one entry in one cycle
  set one flop as a single event does, and two events for different entries
  reach the same done words one edge apart, so the second port adds no
  ordering case. The drop count of the coincidence is not modeled.
* Scans of connection 0 retire only signaled entries and scans of connection
  1 retire one entry, so a scan that mixes signaled and unsignaled entries is
  not covered.
* The top's grant is free to come in any cycle in which the slice offers a
  record or a notice. ``cmpl_more`` and ``notice_more`` are not modeled, so
  the rule that the top grants back to back only when more was high is not
  checked.
* With a retired-entry queue of two scans' worth of records, at most one scan
  besides the new one can be in flight when records fill the queue, against
  three in the design.

Decisions
---------

The specification leaves the following points open. The models were built
with these answers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Decision
   * - Records behind a pending fence
     - The send engine may issue ordinary records behind a pending fence,
       up to its credits. They are accepted and finish as usual, and retire
       only after the release.
   * - Done event of a fence entry
     - It may arrive before or after the release. A fence whose earlier
       entries are finished must be released without it.
   * - Release-check flag set and cleared at one edge
     - A fence write and a pick of the same connection at one edge leave the
       flag set, because the pick register does not hold the new fence. If
       the clear won, a fence written at the edge at which the scanner picks
       its connection again from the old head would stay pending at the head
       until its own done event (``a pending fence at the head is about to be
       scanned`` fails within 200 states).
   * - Fence state forwarded into the pick register
     - The head and the release are forwarded from the advance stage. The
       pending fence itself is taken from the context, which already holds
       a fence written after the first pick.
   * - Write-queue bypass with two queued writes to one address
     - The read takes the newest queued write to its bank address. The
       models do not reach two queued writes to one address that a read
       then needs (taking the oldest write gives no error either), so the
       choice is not exercised.
   * - Scans in flight for the reservations
     - For the retired-entry queue: the scans in the pick register, the
       advance stage and the ring-word register, and the new one. For the
       notice queue: the scans in the pick register and the advance stage,
       and the new one, because the ring-word stage has already written its
       slot.
   * - Loading the output registers
     - The completion and notice output registers are loaded at an edge at
       which they are empty or granted, with the oldest records (or up to
       two oldest slots) of the queue followed by those written at that
       edge. A new slot can therefore share the notice output register with
       a slot that was queued.
   * - Head used by the issue check
     - The check uses the head and tail held in the context before the
       edge, so a head advance at the same edge is seen one cycle later.
       This drops no record that respects the credits received.
   * - Round-robin pointer
     - The search for the next pick starts after the connection picked
       last, and the pointer moves only when a pick is made.
