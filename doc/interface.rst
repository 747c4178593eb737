Interface
=========

The reorder engine (``rob_top``) receives issue records from the transport
send engine and done events from the placement engine. It releases completion
records and retire notices so that, for every connection, they appear in the
order in which the connection's entries were issued. Everything that can be
seen at the ports and registers is given here. The pipeline behind the ports is
described in the design specification.

This document describes release 1.1. Release 1.0 differs only in three
registers. Its ``ID`` reads 0x0B50, and a read of ``DONE_DROPS`` or
``ISSUE_DROPS`` does not clear the counter. Each place where the releases
differ says so.

Throughout this document a cycle is a period of ``clk``. A transfer on a
valid/ready port happens at the rising edge that ends a cycle in which both
valid and ready are high. A valid-only port transfers at every edge that ends a
cycle in which valid is high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 6 6 54

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - west
     - ``issue_valid``
     - in
     - 1
     - Issue record offered
   * - west
     - ``issue_data``
     - in
     - 80
     - Issue record
   * - west
     - ``issue_ready``
     - out
     - 1
     - The block takes the offered record at this edge
   * - west
     - ``done0_valid``, ``done1_valid``
     - in
     - 1
     - Done event present, never back-pressured
   * - west
     - ``done0_data``, ``done1_data``
     - in
     - 24
     - Done event
   * - east
     - ``cmpl_valid``
     - out
     - 1
     - Completion record offered
   * - east
     - ``cmpl_data``
     - out
     - 64
     - Completion record
   * - east
     - ``cmpl_ready``
     - in
     - 1
     - The completion-queue writer takes the offered record
   * - east
     - ``retire_valid``
     - out
     - 1
     - Retire notice present, never back-pressured
   * - east
     - ``retire_data``
     - out
     - 32
     - Retire notice
   * - north
     - ``ring_in_strobe``, ``ring_in_data``
     - in
     - 1, 16
     - Register ring input, on ``ring_clk``
   * - north
     - ``ring_out_strobe``, ``ring_out_data``
     - out
     - 1, 16
     - Register ring output, on ``ring_clk``
   * - north
     - ``clk``
     - in
     - 1
     - Core clock, 900 MHz in functional mode
   * - north
     - ``ring_clk``
     - in
     - 1
     - Register ring clock, 200 MHz, asynchronous to ``clk``
   * - north
     - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - north
     - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - north
     - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - north, south
     - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - Scan chains, see `Scan`_

Every input is captured by a register at the port, and every output comes
straight from a register. The one exception is ``cmpl_ready``, which controls
the hold of the completion output register and of its skid entries in the same
cycle (see `Completion port`_).

Connections
-----------

A connection number (``conn``) has 8 bits. Bits 2:0 select one of the eight
slices and bits 7:3 select a connection inside the slice (the local
connection). Each slice holds ``CONNS`` connections (28 in this build), so the
block serves ``8 * CONNS`` connections (224, numbers 0 to 223). A record or
event whose ``conn`` is ``8 * CONNS`` or more (local connection 28 to 31) is
dropped and counted.

Each connection keeps a 16-bit head and tail. After a core reset both are 0
for every connection, so the first entry issued on a connection after reset has
sequence number (``seq``) 0. An entry is outstanding from the edge at which its
issue record is accepted until the edge at which it retires. The entries of a
connection retire in ``seq`` order, and at most 32 are outstanding at once.
Sequence numbers wrap modulo 2\ :sup:`16`.

Records
-------

Every record carries ``conn`` in bits 7:0 and ``seq`` in bits 23:8.

.. list-table:: Issue record (``issue_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``conn``
     - Connection
   * - 23:8
     - ``seq``
     - Sequence number, must equal the connection's tail
   * - 24
     - fence
     - The entry is a fence
   * - 25
     - signaled
     - A completion record is wanted for this entry
   * - 28:26
     - kind
     - Operation kind, carried unchanged
   * - 40:29
     - WQE index
     - Carried unchanged
   * - 56:41
     - length
     - Carried unchanged
   * - 79:57
     - reserved
     - Ignored

Bits 56:25 form the entry's 32-bit ring word, which is stored in the
retirement ring and returned in the completion record. In the ring word,
bit 0 is the signaled flag, bits 3:1 the kind, bits 15:4 the WQE index and
bits 31:16 the length.

.. list-table:: Done event (``done0_data``, ``done1_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``conn``
     - Connection
   * - 23:8
     - ``seq``
     - Entry whose data has been placed

.. list-table:: Completion record (``cmpl_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``conn``
     - Connection
   * - 23:8
     - ``seq``
     - Entry that retired
   * - 55:24
     - ring word
     - Bits 56:25 of the entry's issue record
   * - 63:56
     - status
     - 0 (success); no other value is produced by this block

.. list-table:: Retire notice (``retire_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - slot 0 valid
     - Slot 0 carries a notice
   * - 8:1
     - slot 0 ``conn``
     - Connection
   * - 11:9
     - slot 0 credit
     - Entries retired, 0 to 4
   * - 12
     - slot 0 release
     - The connection's pending fence is released
   * - 25:13
     - slot 1
     - Same layout as bits 12:0
   * - 31:26
     - reserved
     - 0

A slot is valid whenever its credit is not zero or its release bit is set.
Slot 0 is always valid in a notice, and slot 1 may be valid or not. An empty
slot is all zeros. When both
slots carry the same connection, slot 0 is the older.

Operation
---------

Issue
~~~~~

An issue record is checked against its connection's state when it reaches the
slice. It is accepted when all of the following hold, and dropped and counted
otherwise:

* ``conn`` is below ``8 * CONNS``,
* ``seq`` equals the connection's tail,
* fewer than 32 entries are outstanding on the connection,
* the record is not a fence while an earlier fence of the connection is still
  pending (not released).

An accepted record stores its ring word, makes the entry outstanding and
increments the tail. A fence record also becomes the connection's pending
fence. A dropped record changes no state, so the record after it must carry
the same ``seq`` to be accepted. The window and the head used for the check
are those after the latest head advance. The send engine learns of freed
entries only from retire notices, so a record that respects the credits it has
received is never dropped for the window.

Done events
~~~~~~~~~~~

A done event finishes its entry if the entry is outstanding when the event
reaches the done map. Otherwise it is dropped and counted: this covers a stale
event (the entry has retired), an early event (the entry is not yet issued) and
a connection number out of range. Both done ports are equal, and a connection's
events may arrive on either port in any order.

A done event is accepted only if its issue record was accepted first. A done
event that arrives at its west port in the same cycle as the transfer of its
issue record, or earlier, is always dropped as early. One that arrives 64 or
more cycles after that transfer is always accepted if the entry is still
outstanding. Between these two times the outcome depends on the traffic ahead
of the issue record. The placement engine must therefore not send a done event
earlier than 64 cycles after the transfer of its issue record. A dropped event
leaves its entry unfinished, and the connection retires nothing from that entry
on until another done event for the entry is accepted or a core reset clears
the connection. ``DONE_DROPS`` counts the drop but does not name the entry.

Retirement
~~~~~~~~~~

Each slice repeatedly picks one connection whose head entry is finished, or
whose pending fence was just written, and retires up to four finished entries
of it, starting at the head. Retirement stops at the first unfinished entry
and before a pending fence that has not been released. Every retired entry
returns one credit in a retire notice, and every retired signaled entry
produces one completion record.

A fence is released when every entry issued before it on its connection is
finished. Those entries need not have retired, so the release can leave before
the credits of the entries ahead of the fence. A fence issued on a connection
with nothing outstanding is released without any done event. Once released, the
fence entry is an ordinary entry and retires after its own done event.

Order
~~~~~

Completion records of one connection leave in ``seq`` order. Retire notices of
one connection leave in the ``seq`` order of the entries that they credit. A
release is carried in the slot that credits the entries retired by the scan
that found the fence releasable, which may be a slot with zero credit. No
credit of an entry behind a fence leaves before its release. No order is kept
between the two east ports, or between connections.

Meetings on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two done events for one outstanding entry in one cycle, one on each port
     - The entry is finished. Neither event is counted as dropped.
   * - A done event for an entry that is already finished and still outstanding
     - No effect, not counted.
   * - A done event that reaches the done map at the edge at which its entry
       retires (a duplicate of the head's event)
     - The retirement wins. The event is dropped and counted, and the entry's
       flop is clear, so entry ``seq + 32`` later starts unfinished.
   * - An issue write and a retirement read on one ring bank in one cycle
     - The read goes first. The write waits in its bank queue. A read of an
       entry whose write is still queued takes the data from the queue.
   * - A fence written in the cycle in which the head reaches it
     - The fence is pending. It is released by the next scan of the
       connection, which is made without a done event.
   * - A second fence while one is pending
     - Dropped and counted. The records after it are checked as usual.
   * - Records of one connection on the issue port and notices for it
     - Independent. The window check uses the head after the latest advance.
   * - A register access during a core reset
     - Core registers answer with status 1 (see `Register ring`_). The ring
       registers answer normally.
   * - A register access during a ring reset
     - Lost: no response frame is sent.
   * - From release 1.1, a read of ``DONE_DROPS`` or ``ISSUE_DROPS`` at the
       edge at which the top adds a sum of drops to that counter
     - The read returns the count held before the edge. The counter is
       loaded with that sum instead of adding it, so those drops are
       returned by the next read.
   * - From release 1.1, a counter read while drops are earlier in the drop
       path (on a slice's drop output, or in the top's register of the
       slices' drop pulses)
     - Not affected by the read. The drops are added one or two edges after
       it and returned by the next read.
   * - A read and a write of one counter
     - Cannot meet. The ring carries one access to this block at a time, and
       the core performs each access alone at an edge of its own.
   * - A counter read during a core reset
     - Status 1 and data 0. The read clears nothing. A read that the core
       performed just before the reset reached it can also be answered with
       status 1. Its count is then lost, as the reset clears the counter in
       any case.
   * - From release 1.1, a counter read whose response a ring reset loses
     - The core may have performed the read before the reset reached it. The
       counter is then cleared and the count that the response carried is
       lost. This also holds for a response cut off after its header word.
       The next read returns the drops counted after the lost read if it
       was performed, and after the read before it if not.
   * - Completion records and retire notices of one connection
     - The order between the two east ports is free.

Completion port
---------------

``cmpl_valid`` and ``cmpl_data`` change only at an edge at which the record
offered is taken (``cmpl_ready`` high) or at which no record is offered. A
record offered while ``cmpl_ready`` is low stays offered unchanged until it is
taken. ``cmpl_ready`` may change in any cycle, including the cycle after a
transfer, and no record is lost or repeated. The ready input reaches the hold
enable of the output register and its skid entries in the same cycle, which is
the one path at the ports that is not register to port.

Retire port
-----------

``retire_valid`` is high for one cycle for each notice. The completion-queue
writer must take every notice; nothing holds the port.

Issue port
----------

``issue_ready`` comes from a register and may fall at any edge. A record
offered while ``issue_ready`` is low is not taken and must stay offered.
``issue_ready`` is low while the core is in reset.

Latency and rate
----------------

Latency is counted in cycles from the cycle in which an event is at its west
port (cycle 0) to the cycle in which the result is at its east port. The
bounds hold without contention: no other record or notice is waiting in the
slice or in the top, ``cmpl_ready`` is high, and at most seven finished
entries stand ahead of the entry (a scan retires four, so each further four
add a cycle).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Result
     - Counted from
     - Bound (cycles)
   * - Fence release in a retire notice
     - The done event that finishes the last unfinished entry before the
       fence, or the fence's issue transfer if that is later
     - 9
   * - Completion record
     - The done event after which the entry can retire
     - 11

A fence behind any number of finished entries meets the same bound, and so
does a fence behind entries whose records are held up by ``cmpl_ready``, as
long as at most five records of connections of the fence's slice (the same
``conn[2:0]``) wait to be taken at any time until the release. A record waits
from the retirement of its entry. With more, the retired-entry queue can hold
the scanner. The design reaches 9 cycles for a fence release. A completion
record takes 10 cycles with up to three finished entries ahead of the entry
and 11 with four to seven.

The block sustains one issue record, one done event and one completion record
in every cycle, spread over all connections, and also when all traffic goes to
one slice with its connections issuing in lock step. In both cases a workload
that offers one issue record and one done event in every cycle, with every
entry signaled and ``cmpl_ready`` high, sees 1,000 issue transfers and 1,000
completion records in every window of 1,000 cycles once the pipeline is full.
A done event may arrive on either port, and up to two may arrive in one cycle.

Register ring
-------------

The register ring runs on ``ring_clk``. A frame is two words on consecutive
cycles with ``ring_in_strobe`` high in both. The first word is the header and
the second the data.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - address
     - Register address
   * - 11:8
     - node
     - Node number; this block is node 0
   * - 13:12
     - status
     - 0 in a request; in a response, see below
   * - 14
     - write
     - 1 for a write, 0 for a read
   * - 15
     - response
     - 0 for a request, 1 for a response

The node forwards every frame that is not a request for node 0 unchanged, one
cycle later, on ``ring_out``. It takes a request for node 0 off the ring and
later sends one response frame in its place, with the request's address, node
and write fields, bit 15 set and the status below. The data word of a read
response holds the register value, and that of any other response is 0. While
no frame is sent, ``ring_out_strobe`` and ``ring_out_data`` are 0.

.. list-table:: Response status
   :header-rows: 1
   :widths: 15 85

   * - Value
     - Meaning
   * - 0
     - Done
   * - 1
     - The register is in the core domain and the core is in reset; nothing
       was read or written
   * - 2
     - No register at this address, or a write to a read-only register;
       nothing was written

The ring master keeps at most one request for node 0 outstanding and sends
nothing else on the ring until its response has passed. The node holds a
request from its header until the response's data word has left. A request for
node 0 that arrives while the node holds one is forwarded unchanged. A frame is
lost whole if its header reaches ``ring_in`` in the cycle before the
response's header appears on ``ring_out`` or in that same cycle. A frame whose
header arrives in the next cycle, while the response's data word is on
``ring_out``, is not lost. A response waits for the data word of a frame being
forwarded. A request that the node takes is dropped without a response if its
header is not followed by a data word. Any other header that is not lost is
forwarded one cycle after it arrives, whether or not a data word follows.

If the core reset is seen in the same ring cycle as the acknowledge of a core
register access, the response has status 1. A write, or from release 1.1 a
counter read, may then have been performed, but the core reset clears the
register in any case.

The header of the response to a ring-domain register, or to an address without
a register, leaves within 4 ring cycles of the request's last word. The header
of the response to a core register leaves within 16 ring cycles. The data word
follows in the next cycle.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - ring
     - read
     - The block's identifier, 0x0B51 from release 1.1 (0x0B50 in release
       1.0)
   * - 0x01
     - ``CONFIG``
     - ring
     - read
     - Connections served (``8 * CONNS``, 224)
   * - 0x10
     - ``CLOCK_FORCE``
     - core
     - read, write
     - Bit 0 holds every slice's root clock gate open; bits 15:1 read as 0.
       Cleared by a core reset.
   * - 0x11
     - ``DONE_DROPS``
     - core
     - read (clears), write
     - Done events dropped, saturating at 0xFFFF. From release 1.1 a read
       returns the count and clears it. A read in release 1.0 does not
       clear it. A write loads the value. Cleared by a core reset.
   * - 0x12
     - ``ISSUE_DROPS``
     - core
     - read (clears), write
     - Issue records dropped, saturating at 0xFFFF. From release 1.1 a read
       returns the count and clears it. A read in release 1.0 does not
       clear it. A write loads the value. Cleared by a core reset.

A drop is included in its counter no later than 16 cycles after the event or
record was at the west port. If a write to a counter meets an increment, the
written value is loaded and that increment is lost.

From release 1.1 a read of ``DONE_DROPS`` or ``ISSUE_DROPS`` clears the
counter. The core performs the read at one edge of ``clk``. The response
carries the count held before that edge, and the counter is loaded with the
drops that would have been added at that edge, so they are returned by the
next read. No drop is lost or returned twice, unless a core reset clears the
counter first or a ring reset loses the response (see
`Meetings on one resource`_). A drop is returned by the first read that the
core performs more than 16 cycles after its event or record was at the west
port, or by an earlier read. A saturated counter reads 0xFFFF and then counts
again from the drops of the read's edge, so the drops beyond saturation are
lost as in release 1.0. A write is not changed by release 1.1.

Software tells the releases apart by ``ID``. A driver that adds up its reads
counts too much on a release 1.0 part, whose reads do not clear (reads of 5 and
then 8 mean 8 drops, not 13), and a tool that takes the difference of two reads
can get a negative count on a release 1.1 part.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
inside the block, in its own domain and in the other domain.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum low time
     - Cleared
   * - ``rst_n``
     - 5 cycles of ``ring_clk`` and 16 cycles of ``clk``, whichever is longer
     - Every connection (head, tail, pending fence, done flops), every queue
       and output register of the core, the core registers
   * - ``ring_rst_n``
     - 5 cycles of ``ring_clk`` and 16 cycles of ``clk``, whichever is longer
     - The ring node, and any register access in flight on both sides of the
       crossing

A shorter reset pulse has no defined effect.

From no later than 5 cycles after ``rst_n`` falls until ``issue_ready``
first rises after it, ``issue_ready``, ``cmpl_valid`` and ``retire_valid`` are
low and done events are dropped without being counted. ``issue_ready`` rises within 12 cycles of
the rising edge of ``rst_n``. From the cycle in which it first rises, every
input is handled normally, including a done event in that cycle, which is
dropped and counted because no entry is outstanding. A core reset alone leaves
the ring node working. An access to a core register whose header reaches
``ring_in`` from 4 ring cycles after ``rst_n`` falls until 1 ring cycle before
it rises is answered with status 1, and one whose header arrives 1 ring cycle
or more after the rise is performed. Within 1 ring cycle of the rise either
can happen, depending on the ring edge at which the synchronizer takes the
rise.

From no later than 3 ring cycles after ``ring_rst_n`` falls until it rises,
``ring_out_strobe`` is 0. Nothing may reach ``ring_in`` from the fall of
``ring_rst_n`` until 4 ring cycles after its rise, and this includes frames of
other nodes in flight on the ring. Frames whose header arrives later are
handled normally. The node leaves reset expecting a header, so the data word of
a frame cut by the rise is forwarded as a lone word or, if it reads as a
request for node 0, taken as one. A ring reset alone leaves the core running:
the traffic ports are not affected, and a core register write that the core
had already performed stays performed. From release 1.1 the same holds for a
counter read, so the counter stays cleared although its response is lost.

After a core reset, a connection must not issue again until every done event
from before the reset has arrived or can no longer arrive. An event that
arrives later is dropped and counted as stale while the entry it names is not
outstanding, but it finishes the new entry of the same ``conn`` and ``seq`` if
that entry has been issued.

Scan
----

In scan shift ``scan_en`` is 1, both clocks run at 100 MHz, and every clock
gate is held open. There are 35 chains. Bits 4i to 4i+3 of ``scan_in`` and
``scan_out`` belong to slice i, bits 32 and 33 to the top's ``clk`` registers
and bit 34 to the top's ``ring_clk`` registers. No chain mixes the two clocks.
The chains are inserted after synthesis; the ports exist in the RTL, where
``scan_out`` is 0.
