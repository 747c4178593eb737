Design specification
====================

The reorder engine makes the completions and fences of sprayed RDMA writes
visible in issue order. The send engine sprays every write's packets over all
fabric paths and the host memory places them as they arrive, so the placement
engine reports finished packets (done events) in any order. The block keeps,
for each of its 224 connections, a window of up to 32 outstanding entries and
retires them in order as they finish. It is built for ASAP7 at 900 MHz on the
restricted cell list described in `Cell list`_.

The block is one top level, ``rob_top``, that holds eight copies of one
hardened partition, ``rob_slice`` (instances ``u_slice_0`` to ``u_slice_7``).
Slice i serves the connections whose number has bits 2:0 equal to i. What is
seen at the ports and registers is given in the interface document; this
document gives the structure behind it.

Parameters and names
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - ``CONNS``
     - Connections per slice, 28 (allowed range 24 to 32), so the block
       serves 224 connections. The ring macros stay sized for 32.
   * - Clocks
     - ``clk``, 1.111 ns in ``func``; ``ring_clk``, 5.0 ns in ``func``; both
       10.0 ns in ``shift``
   * - Resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), active low
   * - Modes
     - ``func`` (``scan_en`` 0) and ``shift`` (``scan_en`` 1)
   * - Corners
     - SS (0.63 V, 100 C) for setup, SS and FF for hold, TT for power and IR
       drop
   * - Memory
     - ``fakeram7_256x32`` behind ``rob_ring_bank``, four per slice
   * - Wrappers
     - ``rob_clock_gate`` (ICG cell), ``rob_sync`` (two-flop synchronizer),
       ``rob_ring_bank`` (ring macro)

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - ``rob_slice_in``
     - Done input registers and done filter, issue FIFO (six entries) with
       the issue checks, credit return to the top
   * - ``rob_context``
     - For each connection: head and tail (16 bits each), pending fence
       (valid and ``seq``), release-check flag
   * - ``rob_done_map``
     - 32 done flops per connection, set from both done ports and cleared by
       the scanner
   * - ``rob_ring``
     - Four ``rob_ring_bank`` macros and a four-entry write queue for each
   * - ``rob_scanner``
     - Eligibility, round-robin pick, head advance, release test, ring read
   * - ``rob_formatter``
     - Retired-entry queue (16 entries, signaled entries only, up to four in
       and one out per cycle), completion output register
   * - ``rob_notice``
     - Notice queue (four slots) and notice output register (two slots)

Done filter and done map
~~~~~~~~~~~~~~~~~~~~~~~~

The done input registers capture both ports at edge 3. In the next cycle each
event is checked against its connection's head and tail: the entry is
outstanding when ``seq - head`` is below ``tail - head`` (16-bit
differences). An outstanding event sets flop ``seq[4:0]`` of its connection's
done word at edge 4.

The scanner clears the flops of the entries that it retires at the edge at
which it writes the new head. A flop that is set and cleared at the same edge
is cleared. The filter compares against the head held in the context, which is
the head before that edge, so a duplicate event for an entry that retires at
that edge passes the filter. The clear wins, and the coincidence of a set and
a clear on one flop is counted as a dropped event one cycle later. Both rules
together make the done word exactly the set of finished outstanding entries.

Each done word has its own clock gate, enabled while either port addresses its
connection, while the scanner has picked the connection, or while reset is
asserted.

Issue checks and ring write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue FIFO is written at edge 3. Its oldest record is checked in the next
cycle (see the interface document) and, if accepted, enters the write queue of
its bank at edge 4, where the tail advances in the same edge. The FIFO holds
its oldest record while that bank's queue is full. A popped record returns one
credit to the top through a registered pulse, whether it was accepted or
dropped.

The ring entry of connection c and sequence number s lies in bank
``(s[1:0] + c[1:0]) mod 4`` at address ``{c, s[4:2]}``. The skew by the
connection spreads connections that issue in lock step with equal sequence
numbers over all four banks, while four consecutive entries of one connection
still lie in four banks. Each bank takes one write from its queue at every
edge at which it is not read.

Scanner
~~~~~~~

The scanner is a two-stage pipeline.

*Pick stage.* A connection is eligible when its head entry is finished
(``done[head[4:0]]``) or its release-check flag is set. The flag is set when a
fence is written and cleared when the connection is picked. A round-robin
arbiter picks one eligible connection, and the pick register captures its
one-hot number at edge 5. The pick register holds nothing else: the advance
stage reads the connection's head, fence and done word from the context and
the done map in the following cycle, after any advance written at edge 5, so
one connection can retire back to back without a forwarding path. The
eligibility of a connection being advanced is taken from its old head, so a
pick can find nothing to retire. Such a scan writes nothing and sends no
notice.

No pick is made in a cycle in which any of the following holds:

* a ring write queue holds three or more entries, so that at the next edge no
  bank is read and every bank can write,
* the retired-entry queue has fewer than four free places for every scan in
  flight, the new one included,
* the notice queue has no free slot for every scan in flight, the new one
  included.

*Advance stage.* The picked connection's done word is selected and the bits at
``head``, ``head + 1``, ``head + 2`` and ``head + 3`` are counted from the
head up to the first unfinished entry, stopping before a pending fence. The
head advances by the count at edge 6, and the same edge clears the retired
flops. The release test runs in the same stage on the unrotated word: the
fence is released when every flop from the head up to, but not including, the
fence is set, which is also true when the head equals the fence. A released
fence is no longer pending, so the fence entry itself retires in a later scan,
as an ordinary entry.

The ring read uses the pick register alone. All four banks are read at edge 6
at the addresses of entries ``head`` to ``head + 3``. A read whose entry is
still in its bank's write queue takes the queued word instead. The ring words
are registered at edge 7 together with the count and the connection.

A scan that retires entries or releases a fence writes one notice slot at
edge 7: connection, credit (the count) and release.

Formatter and notice
~~~~~~~~~~~~~~~~~~~~

Of the four ring words registered at edge 7, the retired ones whose signaled
bit is set are packed, in ``seq`` order, into the retired-entry queue. When
the queue is empty, the first of them is written straight into the completion
output register at edge 8. The output register holds one record until the top
grants it, and is loaded from the queue at the edge that ends the granted
cycle.

The notice output register holds up to two slots and is loaded from the
notice queue in the same way.

Interface to the top
~~~~~~~~~~~~~~~~~~~~

Completion records and notices move under a grant. The slice offers valid and
more, where more means that another record (or notice) stands behind the one
offered. The top registers a one-cycle grant for a slice whose valid is high,
and whose more is high when it was granted in the cycle before. The slice
takes the granted record out of its output register at the edge that ends the
granted cycle and loads the next one at that edge, so one slice can send in
every cycle.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock from the slice's root gate
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset pipeline, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains
   * - ``issue_valid``, ``issue_data``
     - in
     - 1, 54
     - Issue record: local connection 4:0, ``seq`` 20:5, fence 21, ring word
       53:22
   * - ``issue_credit``
     - out
     - 1
     - One FIFO entry freed
   * - ``done0_valid``, ``done0_data``
     - in
     - 1, 21
     - Done event: local connection 4:0, ``seq`` 20:5
   * - ``done1_valid``, ``done1_data``
     - in
     - 1, 21
     - Second done port
   * - ``cmpl_valid``, ``cmpl_more``, ``cmpl_data``
     - out
     - 1, 1, 53
     - Completion: local connection 4:0, ``seq`` 20:5, ring word 52:21
   * - ``cmpl_grant``
     - in
     - 1
     - The record offered is taken at the end of this cycle
   * - ``notice_valid``, ``notice_more``, ``notice_data``
     - out
     - 1, 1, 20
     - Two slots, each: valid 0, local connection 5:1, credit 8:6,
       release 9
   * - ``notice_grant``
     - in
     - 1
     - The notice offered is taken at the end of this cycle
   * - ``done_drop``
     - out
     - 2
     - Number of done events dropped in this cycle, 0 to 2
   * - ``issue_drop``
     - out
     - 1
     - An issue record was dropped in this cycle
   * - ``busy``
     - out
     - 1
     - The slice needs its clock

``busy`` is high while any queue, FIFO or output register holds an entry, a
pick or scan is in flight, a release check is pending, a write queue is not
empty, a done flop was set at the last edge, or a credit or drop pulse is on
an output. It is not taken from the eligibility itself, whose 32-way select
by the head is too slow for the root gate's enable. A connection turns
eligible only after a done flop is set, a head advance or a fence write, and
each of these keeps ``busy`` high for the cycle that follows. While it stays
eligible, either a pick is made in every cycle or a full queue holds the
pick, and both report work. A simulation assertion in the slice checks that
``busy`` is high whenever a connection is eligible outside reset and scan
shift, since ``scan_en`` holds every clock gate open in shift. Every output is driven by
a register except ``busy``, ``cmpl_more`` and ``notice_more``.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``rob_issue_steer``
     - Issue port register and a second skid entry, steering register beside
       each slice, one credit counter per slice (six credits); the reserved
       bits are not carried
   * - ``rob_done_steer``
     - Two done port registers, and a steering register beside each slice for
       both ports
   * - ``rob_cmpl_merge``
     - Round-robin grant over eight slices, select chain along the spine,
       completion port register with two skid entries
   * - ``rob_notice_merge``
     - Round-robin grant and select chain for the notices, retire port
       register
   * - ``rob_regs``
     - Ring node (``ring_clk``), registers, drop counters and their drop
       pipeline (``clk``), request and acknowledge crossing
   * - ``rob_clock_ctrl``
     - Reset synchronizers for both domains, reset pipelines to the slices,
       one root clock gate beside each slice

Issue records are sent to a slice only while the top holds a credit for it,
so the slice's FIFO never overflows. The credit loop (send, FIFO write, pop,
credit pulse, counter) is four cycles, and six credits let one slice take a
record in every cycle (see *Issue FIFO* under Sizes and margins). The port register
and its skid entry hold a record for a slice without credit, and
``issue_ready`` falls when both are full.

The completion merge registers a grant one cycle after the slice's output
register is loaded. In the granted cycle the record passes one select stage at
each slice column on its way east and is captured at the east port. The port
stage holds three records (the port register and two skid entries): a grant
is registered only if, counting the grant in flight, one place stays free, so
the grant never needs ``cmpl_ready``. The notice merge works the same way
without the skid entries, since the retire port is never held. The slice
number is inserted as ``conn[2:0]`` by the select stage of its column.

Pipeline and latency
--------------------

A cycle number is the edge at which a value is captured. The done event is at
its west port in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Place
     - Step
   * - 1
     - top, west
     - Done port register
   * - 2
     - top, spine
     - Steering register beside the slice
   * - 3
     - slice
     - Done input register
   * - 4
     - slice
     - Done flop set
   * - 5
     - slice
     - Pick register
   * - 6
     - slice
     - Head advance and release; ring read captured by the macros
   * - 7
     - slice
     - Notice queue slot; ring words registered
   * - 8
     - top, slice
     - Notice grant; completion output register
   * - 9
     - top
     - Retire port register (release visible); completion grant
   * - 10
     - top
     - Completion port register (record visible)

The issue path is one edge shorter on the slice side: port register at 1,
steering register at 2, FIFO at 3, tail and write queue at 4. A fence written
at edge 4 sets the release-check flag, so a fence on a drained connection is
picked at 5 and released at 6, and its notice reaches the retire port at 9,
nine cycles after the issue transfer. When the notice queue is empty, a slot
written at edge 7 is loaded into the notice output register at the same edge.

Records that come out of one scan leave one cycle apart. Unsignaled entries
make no record and cost no cycle.

Rates
-----

One issue record, one done event and one completion record per cycle are
sustained NIC-wide and on a single slice. Each slice accepts two done events
per cycle. A scan retires up to four entries, and the formatter sends one
record per cycle, so the retired-entry queue throttles the scanner.

The banks are read by every scan, so writes proceed only at edges without a
scan. Connections that issue in lock step fill each bank's queue at a quarter
of the issue rate. A pick is withheld while any queue holds three entries, so
every bank writes at the next edge. In the worst case one edge in four has no
scan, and the remaining scans retire the backlog of finished entries several
at a time, because a scan takes up to four.

A notice carries two slots and the retire port takes one notice per cycle, so
the east port carries two slots per cycle. A slice can make one slot per
cycle, and eight slices eight. The scanner waits for a free notice slot, so a
burst of retirements on many slices slows the scans instead of losing
credits.

Clocks, resets and modes
------------------------

The core clock enters at the north edge, runs down the central channel and is
split at the centre of the spine. Each slice's clock passes a root gate beside
the slice. The gate is enabled while the slice reports ``busy``, while its
steering registers hold a record or event for it, while ``CLOCK_FORCE`` bit 0
is set, while its reset is asserted, or while ``scan_en`` is high. Inside the
slice every done word, context entry, queue and FIFO stage has its own gate,
and the reset is part of every gate's enable. The top's registers are gated
the same way: each steering register on its slice's valid, the skid, merge and
select stages on their valids, and the counters on their increments, on
writes and, from release 1.1, on reads. With no traffic only the input port
registers, the synchronizers and the clock trunk run.

Every flop has a synchronous reset, because no scan flop of the kit has an
asynchronous one. Each reset is synchronized by two flops in its own domain,
and the core reset is pipelined to the slices through two registers. Each
reset is also synchronized into the other domain.

Register accesses cross between ``ring_clk`` and ``clk`` by a four-phase
handshake. The ring side raises a request level with the address, write flag
and data held stable, the core side synchronizes it, performs the access once
and raises an acknowledge with the read data held stable, and the ring side
takes the data and lowers the request. The ring side starts a new request only
when the synchronized acknowledge is low. A ring reset lowers the request, so
the core side never sees a spurious rising request. While the core reset is
seen in the ring domain, the ring side answers core-register requests with
status 1 and abandons a request in flight. From release 1.1 a read of a drop
counter also clears the counter at the edge at which the core performs it (see
`Release 1.1`_).

The minimum reset length covers the slowest of these: the synchronizer (two
cycles), the reset pipeline (two cycles), the slice's own reset register (one
cycle), one gated edge for every clock gate, and the round trip of the other
domain's synchronizer and the handshake (four ring cycles). This gives 5
``ring_clk`` cycles and 16 ``clk`` cycles.

Scan shift runs at 100 MHz on both clocks. Latches other than the clock gate
are banned, so there are no lockup latches, and no chain mixes the two
domains. Each slice has four chains, and the top has two in the ``clk`` domain
and one in the ``ring_clk`` domain. No chain ends on a synchronizer's first
stage.

Clock budget
~~~~~~~~~~~~

Every ``clk`` register of both levels aims at one clock arrival at SS, the
target, counted from the ``clk`` pin. A slice's registers lie a fixed latency
behind its clock pin, so the top delivers each slice pin that much ahead of
the target and its own registers at the target. The figures below are from the
tree stage of run ``top-final-n`` on the view of ``slice-final-h``.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Share
     - Figure at SS
     - Source
   * - Slice, clock pin to its registers
     - 227.2 to 266.9 ps, mean 244.4 ps
     - the slice's final database, written beside its view
       (``rob_slice_clock_ss.txt``)
   * - Slice, clock tree paths of its view
     - 137.6 ps early, 248.2 ps late
     - the view, which counts the macros' early clock
   * - Top, ``clk`` to each slice pin
     - target less 244.4 ps
     - the tree, then a chain of ``BUFx4`` ahead of each root gate
   * - Top, ``clk`` to its registers
     - target
     - the tree, then buffers ahead of each early clock gate
   * - Target
     - 629.5 ps
     - the later of the slices' mean and the top registers' 90th
       percentile after the tree

The tree is built from the entry over the eight root gates, the top's clock
gates and its ungated registers, with the slice's insertion delay taken from
its view. Tree clusters are at most 25 um across and long wires get a buffer
every 50 um, because the ungated registers (reset pipelines and the root
gates' enable stages) lie along the whole spine. After the tree the budget
step (``flow/rob_top/clock_budget.tcl``) sets the target and puts buffers
ahead of each root gate until its slice's mean register arrival is within
12 ps of it. The balancing step then puts buffers ahead of every clock gate
of the top whose registers are early. The west and east port registers each
sit behind a gate of their own, so they are balanced as groups like the
others. The target is set by the latest registers, because a tree can be
slowed but not sped up. The top's latest tenth is left out of it, since those
registers sit at the far ends of the spine behind long subtrees.

Once the tree is balanced, every cell between a clock source and the
registers' clock pins is marked dont_touch, so that the repairs of the later
stages never size or swap it. A slice's view starts every path out of the
slice at its clock pin, so without the mark setup repair can mend such a path
by speeding up the clock ahead of the pin, which moves every register of that
slice in the flat design.

Each slice clock pin is driven by a ``BUFx16f`` placed 1 um in front of it,
behind the root gate, so that the pin sees a sharp edge whatever the gate's
drive. The slice's share is taken with 20 ps of slew at the pin, which the
abstract sets on the clock port before it reads the register arrivals. On
``slice-final-f`` the mean arrival behind the pin rises by about 6 ps for every
20 ps of slew there (190.9 ps with an ideal edge, 197.0 ps at 20 ps and
220.7 ps at 137 ps). Driven straight from the ``ICGx1`` root gate, the pin had
137 ps of slew in run ``top-final-j``, and the slices sat about 117 ps after
the top's registers in the flat design. The view and the register arrivals are
taken from the slice's SPEF, because parasitics used straight from the
extractor leave out the coupling capacitance (195.8 ps against 244.4 ps on
``slice-final-h``). On the final levels of ``top-final-n`` and
``slice-final-h`` the core registers spread over 72.6 ps at SS. Port
budgets are counted from the mean register arrival, so the chip's clock must
reach ``clk`` early by the block's mean insertion delay, which signoff reports as the clock arrival at SS, TT and FF.

Ring macro clock
~~~~~~~~~~~~~~~~

The four ring macros of a slice are clocked ahead of its registers. The tree
stage takes their clock pins off before the tree is built and joins each to
the nearest leaf of ``clk``, which mostly drives clock gates, so a macro sees
the edge about one gate and two buffers before the registers behind those
gates (``flow/cts.tcl``). The macros are sinks of ``clk`` like the
registers, so the core-domain skew of 100 ps is held over both. ``make
clock-skew`` takes the late clock arrival at every ``clk`` register and
macro clock pin, at SS and FF, and fails when the latest less the earliest
is above 100 ps. The design misses this target at SS, where the earliest
sink is a macro and the latest a register (see the table below), and it is
not signed off on it.

The lead pays for the hold of the macros' inputs. The macro's model is
typical only and asks for 50 ps of hold at every corner, while its write
data and address come from the write queue's flops through one or two cells.
At FF the shortest such path takes 64.2 ps from the flop's clock pin to
``wd_in``, and the hold is met by +11.5 ps. Every picosecond of lead counts
in that margin, so the lead must not shrink by more than 11.5 ps.

The same lead costs setup on the paths into the macros and hold on the paths
out of them. The table gives each macro path's worst slack from
``report_checks`` on the final database of ``slice-signoff-c`` and its SPEF,
timed alone with the functional SDC, and the lead at which that path would
reach zero slack with the rest of the path unchanged (its slack plus the
late clock arrival of its register less that of its macro).

.. list-table::
   :header-rows: 1
   :widths: 46 10 18 26

   * - Path
     - Corner
     - Slack (ps)
     - Lead at zero slack (ps)
   * - Read address, pick register to ``addr_in``, setup
     - SS
     - +183.0
     - 254.5
   * - Read data, ``rd_out`` to the formatter's retire registers, hold
     - SS
     - +189.7
     - 227.8
   * - Read data, ``rd_out`` to the formatter's retire registers, hold
     - FF
     - +193.1
     - 208.6
   * - Read data, ``rd_out`` to the formatter's retire registers, setup
     - SS
     - +586.2
     - none, the path gains from the lead
   * - Write data and address into the macro, hold
     - FF
     - +11.5
     - none, the path gains from the lead

The read data's hold at FF bounds the lead. The read data changes 196.2 ps
after the macro's clock (218 ps in the model, less the macro's early derate
of 10%) and passes two ``AO21`` cells of the formatter (37.1 ps at FF). The
capturing register needs 3.4 ps of hold and 8 ps of uncertainty, and the
macro's own branch of the tree reads 13.3 ps earlier in the early analysis
than in the late one. This leaves 208.6 ps, so the lead could grow to that
figure before a macro path fails. Bringing every sink within 100 ps would
take about 36 ps out of the lead at SS and, if the lead scales between the
corners as it does now, about 20 ps at FF. That is more than the 11.5 ps of
write hold, so the write data and address would need hold repair in front
of every macro.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Macro clock pins, earliest to latest
     - 555.1 to 611.3
     - 337.1 to 380.8
   * - Lead inside each slice
     - 112.5
     - 47.5
   * - Every ``clk`` sink, earliest (a macro) to latest (a register), limit 100
     - 136.3
     - 76.2

The figures are from ``make clock-skew`` on ``top-signoff-c`` with
``slice-signoff-c``.

Protocol rules settled by the models
------------------------------------

The two Murphi models (see the protocol models document) needed answers that
the plan did not give. The design follows them.

* The send engine may issue ordinary records behind a pending fence, up to
  its credits. They finish as usual and retire only after the release. The
  fence entry's own done event may come before or after the release.
* A fence written at the edge at which the scanner advances its connection
  leaves the release-check flag set, so the fence is tested in a later scan.
  If the clear won, a fence written while its connection is picked again from
  the old head would wait for its own done event.
* The advance stage sees the head and fence written at the edge before it.
  The RTL reads them from the context in that stage, and the pipeline model
  forwards them into its pick register, which gives the same values.
* A read that finds two queued writes to its bank address takes the newest.
  Neither model reaches that case.
* A pick reserves four retired-entry places for itself and for each scan in
  the pick, advance and ring-word stages, and one notice slot for itself and
  for each scan in the pick and advance stages.
* The completion and notice output registers are loaded at an edge at which
  they are empty or granted, oldest entries first, so a new notice slot can
  share the output register with a queued one.
* The issue check compares against the head held before the edge, so an
  advance at that edge is seen one cycle later. This never drops a record
  that respects the credits already received.
* The round-robin pointer moves only when a pick is made.

RTL freeze
----------

The RTL is frozen at commit 8a2f7d7, with CONNS = 28. The slice's outline
below was derived from that netlist. A later change to the RTL needs a reason
from a timing or power report, a review finding or a failing test, and is
listed here with that reason.

Release 1.1 changes ``rob_core_regs`` and ``rob_ring_node``, because a read
of a drop counter now clears it and ``ID`` tells the releases apart (see
`Release 1.1`_). The change is the patch in
``eco/``, which the build applies to a copy of the RTL, so ``rtl/`` stays as
released in 1.0.

Sizes and margins
-----------------

*Slice outline.* The outline was set at RTL freeze from the frozen netlist
(CONNS = 28). At the floorplan stage, with every flop swapped for its scan
twin and the tap cells in, the slice's cells cover 3,300 um2. The four macros
(8.36 x 42.0 um each) take 1,404.5 um2. A starting utilization of 54% outside
the macros needs 6,112 um2 for the cells, or 7,517 um2 in all, which at 1.6 to
1 is 254 rows by 2,031 sites (109.674 x 68.58 um, 1.6 to 1). That leaves
6,117 um2 outside the macros, and the cells fill 54.0% of it.

*Top outline.* The die is 8,727 sites by 546 rows (471.258 x 147.42 um): 72
sites at each end, four slices of 2,031 sites and three channels of 153 sites
(8.26 um, below the 12 um limit) in each row, and 254 + 38 + 254 rows from the
south. The slices step by 2,184 sites, a multiple of eight, so that their M5
pins stay on the top's M5 tracks. The spine of 38 rows (10.26 um) is set by its wires, not by its cells.
It carries about 225 bus bits along its length on M4 and M6, which have
213 and 160 horizontal tracks in 10.26 um, so the buses take 60% of them. The
top's synthesized cells (637 um2) would fill 58% of a spine only 2.3 um high
(nine rows), which could not carry the buses. The top logic is therefore kept
to fences in front of each slice and to the spine's ends, at the utilization
given in the run records.

*Issue FIFO.* The credit loop between the top and a slice is four cycles
(send, FIFO write, pop, credit pulse into the counter), and six credits let
one slice take a record in every cycle. The FIFO has six entries but never
holds more than four records. A write queue is full only at the edge after a
read that found it at three entries. No pick is made while any queue holds
three, so the next cycle has no read and the queue writes to its bank. A full
queue therefore holds the FIFO for one cycle at a time, and two such cycles
are at least three cycles apart. A fifth record would need a held cycle with
four records in the FIFO, one in the steering register and a credit pulse in
flight, and that state follows only from another held cycle one or two cycles
earlier. ``make fifo-bound`` proves the bound of four on the RTL of the issue
path (``formal/fifo_bound.sby``), covers four, and finds a fifth record within
13 cycles once the pick ignores the queue rule. The depth was left at six at
RTL freeze, so entries 5 and 6 are never written.

*Write queues.* A queue takes at most one record per cycle. A pick is not made
while any queue holds three or more, and the read of a pick comes one edge
after the pick register, so a queue at two entries can receive two more
records before its bank writes again. Four entries never overflow.

*Retired-entry queue.* A pick needs four free places for itself and for every
scan in flight (pick, scan and ring-word registers). With 12 entries the last
pick is still allowed, and the three scans in flight add at most four each,
so the queue holds 16.

*Notice queue.* A pick needs one free slot for itself and for each scan in
flight, so a queue of four slots never overflows.

*Static IR drop.* The budget of 2.5% of the supply is split into 2.0% for the
top's grid (M7 to M9) and 0.5% inside a slice (M1 to M6), since the drops
add. At 0.7 V (TT) these are 14 mV and 3.5 mV.

*Idle power.* With no traffic, only the input port registers, the
synchronizers, the register ring node and the clock trunk up to the root
gates run. These are about 200 of the 36,800 flops and clock gates of the
block, so the idle power stays well under the 15% limit if every gate closes.
The project's idle-power script measures the ratio from the workload run's
busy and idle windows at TT.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is timed alone with budgets at its ports, against the mean clock
arrival at its registers. Inputs come from registers in the top's fences in
front of the slice, and outputs go to the top's select chain and root gates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget outside the slice (ns)
     - Reason
   * - every input
     - 0.25
     - a steering register in the fence in front of the pin
   * - ``cmpl_data``, ``notice_data``
     - 0.8
     - the select chain's stage in the slice's column, then the east port
       register, within the granted cycle
   * - ``busy``
     - 0.5
     - the root gate's enable logic and the clock gate's setup
   * - ``cmpl_valid``, ``cmpl_more``, ``notice_valid``, ``notice_more``
     - 0.65
     - the arbiter's request logic and the grant register, which took
       0.63 ns with setup from the farthest slice pin in ``top-cts-h``
   * - other outputs
     - 0.3
     - a register in the fence in front of the pin

Output loads are taken from the routed top of run ``top-final-g``: the
longest wire on each port group over the eight slices (SPEF at SS), rounded
up with the pins that it drives.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Load (fF)
     - Longest top wire (fF)
   * - ``cmpl_valid``, ``cmpl_more``, ``notice_valid``, ``notice_more``
     - 25
     - 23.4 (``cmpl_more``)
   * - ``issue_credit``, ``issue_drop``, ``done_drop``, ``busy``
     - 20
     - 17.9 (``done_drop``)
   * - ``scan_out``
     - 12
     - 10.0
   * - ``cmpl_data``, ``notice_data``
     - 4
     - 1.2

The output budgets are counted from the slice's mean register arrival, which
the top's clock budget puts at the same time as the top's own registers, so
the outside share in the table above holds at the top within the budget's
tolerance of 12 ps.

Every data input may see up to 80 ps of slew at SS. The slice's view is
timed with that edge at each data input and carries it as the pin's slew
limit, so the top's repair drives every slice pin within it. The fast view
is timed with ideal edges, since a sharp edge is the worst case for hold. On
``top-final-n``, 824 of the 896 slice inputs saw 40 ps or less. The rest were
grants, valids, resets and ``scan_en`` of wide fanout, up to 286 ps, and the
view's ideal edges had hidden the 39 ps that the completion grant lost in
the slice's first buffer.

The view leaves out the slice's 5% derates, because ``write_timing_model``
ignores them, so a path across the slice boundary can pass at the top and
miss by a few ps in the flat design. The routed top is therefore repaired
against the flat design in a stage of its own (``flow/flat_eco.tcl``). At SS
in ``func``, the top's data-path cells on each flat path with less than 5 ps
of slack take the next faster threshold-voltage flavor. A swap is taken back
where it leaves a path's hold below 10 ps at SS or FF in either mode, unless
that path's hold was already lower. The slice and the clock tree are never
changed.

Floorplan
---------

A slice is 109.674 x 68.58 um (2,031 sites by 254 rows, 1.6 to 1, landscape)
with every signal pin on its south edge. Two macros stand at each end against
the north edge, each with its pins facing the slice's centre and a pin channel
of about 5 um in front of it. The done flops and the scanner fill the middle,
and the input registers, FIFOs and formatter lie along the pin edge. Slice
routing uses M1 to M6, and the supply pins are M6 straps.

The top is 471.258 x 147.42 um. Four slices stand in each row, 8.26 um apart,
with the spine of top logic between the rows. The north row (``u_slice_0`` to
``u_slice_3``, west to east) is placed R0 and the south row (``u_slice_4`` to
``u_slice_7``) MX, so every pin edge faces the spine. Issue and done ports
sit at the west end of the spine, completion and retire ports at its east
end, and the ring, clocks, resets, ``scan_en`` and the top's own scan ports at
the north edge above the central channel. Their M5 pins leave no room for a
supply via stack on the VDD rail of the two rows beneath them, so those two
rows of the central channel are removed. A slice's scan ports stand on the
die edge beside it and reach it over the slice on M7. Top routing uses M1 to
M7, and M8 and M9 carry the top's supply grid.

Power
-----

M8 and M9 carry the top's grid, which joins each slice's M6 straps through
M7. The M8 straps alternate between VDD and VSS every 2.7 um, so that each
supply has a strap within 3 um of the north and south edges. The static drop budget of 2.5% of the supply is shared: 2.0% for the top
and 0.5% inside a slice. Supply is fed at points on the M9 straps at a 50 um
pitch. Each ring macro counts 1.2 mW.

Cell list
---------

The restricted cell list is built from the installed kit at build time. It
removes every logic cell with a drive below x1 (fill and tap cells stay),
every latch other than the integrated clock gate, and the full-adder and
majority cells. SLVT cells may make up at most 28% of the instances at each
level.

Release 1.1
-----------

Release 1.1 makes ``DONE_DROPS`` and ``ISSUE_DROPS`` clear on read, so that
software that reads a counter once per collective phase counts every drop
once. In release 1.0 a drop that falls between a read and the write that
clears the counter is lost. ``ID`` reads 0x0B51 instead of 0x0B50, so that
software can tell the releases apart. The ports, the slices' netlists,
``CLOCK_FORCE``, ``CONFIG``, the response timing and scan are those of
release 1.0. The slice's RTL differs only in its ``busy`` assertion, which
release 1.0 also checked in scan shift, where it could fire.

*Counters.* Each slice reports its drops as registered pulses. The top
registers the pulses of all eight slices, sums them at the next edge
(``done_drop_sum``, ``issue_drop_sum``) and adds each sum to its counter at the
edge after that, saturating at 0xFFFF. A sum stands in its register for one
edge only, because the pipeline's clock gate stays open while any of its
stages is not zero. The core performs a register access at the edge at which
the synchronized request is high and the acknowledge is still low. At the edge
of a counter read the read data register takes the counter, and the counter is
loaded with the sum of that edge instead of adding it. A drop anywhere in the
pipeline at that edge is therefore returned by the next read. A write has
priority over the sum, as in release 1.0. The core reset has priority over
writes, reads and the sum. Each counter's clock gate is enabled by a sum, a
write, a read or the reset. The read select is decoded from the write flag and
address that the handshake holds, as the write select is, so the crossing and
its constraints are unchanged.

*Build.* Release 1.1 is built as a functional ECO on the routed database of
the signed-off release 1.0 top, not by changing the top's RTL or scripts. The
build makes the release 1.0 top again from its own RTL and scripts. A database
of the top differs in its bytes from one machine to another, even where its
layout is the same. The ECO stage therefore checks its base
against the release by the sha256 of the DEF written from it, which holds the
netlist, placement, pins and wires and not the database's own encoding, and
stops if they differ. At 8 threads the mirroring step of the top's clock-tree
stage orients a few of the tree's stacked delay buffers differently from run
to run. A session after that step gives every delay buffer of the tree the
orientation that it has in the release top (``flow/rob_top/tree_orientation.txt``,
written from that top's tree database), so the rebuilt top is the release. The
session stops on a tree whose buffers are not those of the list. In the same
way the top's synthesis numbers the 12 buffers that it puts on the merge
chains' constant and pass-through stages as in the release netlist
(``flow/rob_top/chain_buffer_order.txt``), since their order otherwise changes
with the process environment. The make
variable ``ECO_BASE`` can name another build of the release, which the stage
checks the same way.

In front of the D pin of each of the 32 counter flops the ECO places one new
cell. For the bits that a sum can reach (4:0 of ``DONE_DROPS`` and 3:0 of
``ISSUE_DROPS``) it is an AND-OR that takes the sum on a read and the old next
state otherwise. Above them it is an AND with the inverted read select. The
cone that fed each D pin is left as it was. The read select is decoded from
the synchronized request, the acknowledge, the write flag and the address, and
holds only while the core is out of reset, so that the reset keeps its
priority at the D pins as in the RTL. Further new cells add the read select to
each counter's clock-gate enable and set bit 0 of the response to an ``ID``
read. No flop is added, so the scan chains are those of release 1.0.

The new cells take sites held by fillers, which the frozen check does not
count and the final stage places again. No cell of the base is removed, moved
or resized. Sign-off's frozen check compares the result with the released
database (ports, pins, pin order, outline, clock tree and placement), and a
goal holds the removed cells at 0. The equivalence reference is the patched
RTL synthesized by the top's own script.
