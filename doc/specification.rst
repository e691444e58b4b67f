Bolero-SPT design specification
===============================

Bolero-SPT is the stream pattern tracker slice of the intrusion-prevention
ASIC. It scans the TCP payload of one eighth of the chip's flows against one
automaton, without reassembling the stream. Cells of up to 64 bytes arrive from
the flow classifier, wait in a cell buffer, and are scanned one byte a cycle by
eight engines, each with its own copy of the transition table. A cell that
starts past its flow's expected sequence number is scanned once from each of up
to four candidate start states, and the right result is picked when the gap
fills. Matches and configuration read responses leave through an asynchronous
FIFO on the event-fabric clock.

The block is implemented flat, as one level named ``bolero_spt``, in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks. What is seen at the ports (signals,
cell and command formats, records, ordering and reset behaviour) is binding in
the Bolero-SPT interface page, and this document does not repeat it. Here we
describe how the block is built: the units and their pipeline, the memories,
clocks and resets, test, the floorplan, the power grid and the timing closure
plan, with the main sizes and margins derived.

Figures that rest on the fakeram macros are estimates. Their Liberty view is
typical only (0.7 V, 25 C) with flat tables, and their LEF is an abstract
with no internal supply grid. Such figures are marked *(estimate)*.


Operation
---------

Take flow 17 with expected sequence 1000 and state 0. A 64-byte cell at 1000
is *in order*: it is dispatched to an engine, scanned from state 0, and the
expected sequence becomes 1064. If the next cell of flow 17 starts at 1064 and
its predecessor is still on an engine, it goes into that engine's second
descriptor slot and starts in the cycle after the predecessor's last lookup,
from the predecessor's end state.

Suppose instead that the cell at 1128 arrives before the one at 1064. It is
*early*: the engine scans it once from each configured candidate state (say
0, 5, 9 and 17) and writes an early record holding each pass's end state and
first match. When the cell at 1064 has been scanned and its end state is, for
example, 9, resolve finds candidate 2 equal to the true state, reports the
first match of pass 2, and moves the expected sequence to 1192 and the state
to pass 2's end state. If no candidate equals the true state, the flow goes to
the software rescan queue with its expected sequence and true state.

The classes (in order, overlapping, old, early, far, unarmed), the candidate
rules and every rescan reason are defined in the interface page, sections
Payload cells and Early cells and resolve.

Names and sizes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - name or size
   * - level, top module
     - ``bolero_spt``
   * - clocks
     - ``core_clk`` (870 MHz, 900 MHz after the ECO), ``ev_clk`` (700 MHz)
   * - resets
     - ``core_rst_n``, ``ev_rst_n``, active low, synchronous to their own clock
   * - modes
     - ``func``, ``shift`` (both clocks at 100 MHz, ``scan_en`` = 1, ``scan_mode`` = 1)
   * - engine count
     - ``NUM_ENGINES``, 7 or 8, planned 8
   * - module prefix
     - ``spt_``
   * - flows, cell slots, early records
     - 1,024, 128 of 64 bytes, 256 of 128 bits
   * - automaton
     - 256 states, 32 byte classes
   * - match FIFO
     - 16 entries of 72 bits

Throughput
~~~~~~~~~~

Each engine scans one byte a cycle, so the in-order throughput is
``NUM_ENGINES`` bytes a cycle. With eight engines that is 8 x 900 MHz x 8 bits
= 57.6 Gb/s at 900 MHz, and eight slices carry 460.8 Gb/s against the chip's
400. At 870 MHz a slice carries 55.7 Gb/s and eight carry 445 Gb/s. With seven
engines a slice carries 50.4 Gb/s at 900 MHz (403 Gb/s for eight slices) but
only 48.7 Gb/s at 870 MHz (390 Gb/s), so seven engines reach 400 Gb/s only
after the ECO.

The figure that the testbench measures is bytes of match records per 1,000
core cycles at the match output, over 16,000 cycles of steady full-size
in-order cells of flows drawn at random from 256 armed flows. The goal is
7,990 with eight engines (8,000 less the two window edges, which are counted on
the event clock) and 6,990 with seven.

The first synthesis counts the cells, and ``NUM_ENGINES`` is then set to 7 or
8, whichever gives the placed count nearer 50,000.

The first synthesis gave 106,887 cells, and after the changes that placement
called for the synthesized count is 100,904 cells with 16,462 flops and
12,600 um2 of cells (run place-4 in runs/). With seven engines it is 92,518.
The RTL with the mends of the plan review's DR-18 to DR-27 (the park store,
the predecessor handles, the third descriptor slots and the output queues)
synthesizes to 123,345 cells (route-15).
Both are near twice the plan's estimate, so neither count is near 50,000.
We keep ``NUM_ENGINES`` at 8: seven engines would save 8% of the cells and
cost 12.5% of the throughput, and the size target is missed either way.

A synthesis that keeps every module (synth-hier in the run table) shows
where the cells go. It gives 107,737 standard cells, 8% more than the flat
count of the same RTL (99,116). The engines take 4,293 each (34,344), the
ordering units 40,503 (dispatcher 18,472, resolve 14,283, flow context
7,748) and the class map with its eight read ports 15,663. Ingress,
configuration, FIFO, match output, handoff and the top level take the
remaining 17,227.


Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memories
     - function
   * - ingress
     - ``spt_ingress``
     - cell buffer, 2 x fakeram_256x128
     - beat checks, header errors, slot allocation, word writes, read arbiter,
       descriptor FIFO, registered ``in_ready``
   * - configuration
     - ``spt_config``
     - none
     - command decode, table writes and reads, parameter registers, counters,
       response records
   * - flow context
     - ``spt_flow_ctx``
     - 2 x fakeram_256x128
     - per-flow fields, operation pipeline, write buffer, clearing sweep
   * - dispatcher
     - ``spt_dispatch``
     - none
     - in-order check, record allocation, in-flight tracker with recent
       completions, due marking, wait pool, engine assignment, configuration
       barrier
   * - byte-class map
     - ``spt_class_map``
     - 256 x 5 flops
     - one map for all engines, with a read port for each
   * - scan engine (x ``NUM_ENGINES``)
     - ``spt_engine``
     - 1 x fakeram7_256x256 each
     - byte feed, next-state loop, first match, candidate passes, early record
   * - handoff
     - ``spt_handoff``
     - none
     - one registered stage that broadcasts every engine's end state to all
   * - resolve
     - ``spt_resolve``
     - early records, 1 x fakeram_256x128
     - record store, gap resolution, every rescan request
   * - match output
     - ``spt_match_out``, ``spt_async_fifo``
     - 16 x 72 flops
     - age-ordered arbiter, FIFO to ``ev_clk``, reset flush handshake
   * - wrappers
     - ``spt_ram_256x128``, ``spt_ram_256x256``, ``spt_clock_gate``, ``spt_sync``
     -
     - the only modules that name kit cells or macros

Every unit runs on ``core_clk`` except the read side of the FIFO and the match
output registers, which run on ``ev_clk``. Inside the core domain, every unit
takes the registered core reset. Control state, valid bits, pointers and
counters are reset, and datapath registers are not.

Numbers used across the units:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - note
   * - flow
     - 10
     -
   * - sequence number
     - 32
     - serial-number arithmetic
   * - length
     - 7
     - 1 to 64
   * - state
     - 8
     -
   * - class
     - 5
     -
   * - cell slot
     - 7
     - bank = slot[0], word address in the bank = {slot[6:1], word[1:0]}
   * - record pointer
     - 8
     -

Ingress and cell buffer
~~~~~~~~~~~~~~~~~~~~~~~

Ingress checks every beat against the rules of the interface page, section
Cells, and counts header errors. A good cell gets a slot at its ``in_sop``
beat. Two beats make one 128-bit word, which is written when its second beat
arrives or at ``in_eop``. Word ``w`` of a slot holds bytes 16w to 16w+15, byte
``k`` of the word in bits 8k+7:8k. A cell's descriptor (flow, sequence, length,
slot, configuration flag) enters an 8-deep descriptor FIFO only after its last
word is written.

The read arbiter serves one requester a cycle in each bank, with one port for
each engine and one for the configuration unit. Writes have priority, and the
requesters of a bank are served round robin. Read data comes two cycles after
the grant. Beats are registered at the port before the checks, and
``in_ready`` comes from a flop, so it must cover a first beat in the port
register and one more in the next cycle. It is high only when two slots and two
descriptor places are free, and it is held low during the clearing sweep and
in reset. A slot is
freed by the engine after the last read of its last pass, by the dispatcher
for a dropped cell, or by the configuration unit after its command.

Note that the buffer is larger than any stream can use. A slot is held only
by a cell that is being written (1), waits in the descriptor FIFO (8), is in
the flow-context pipeline (3), the pool (8), the park store (32) or the
descriptor register (1), sits in an engine slot (16) or in the configuration
unit (1), so at most 70 slots are ever held, and ``in_ready`` falls before
more can enter. The bench
saw at most 32 (Coverage, reset checks and four-state simulation, section
Mutants). The 128 slots follow from the macro's depth, not from a need.

Dispatcher
~~~~~~~~~~

The dispatcher takes one descriptor at a time and sends it down the
flow-context pipeline, whose stages are R (macro read), M (merge with the
write buffer), C (context out) and W (write). The cell is classed in C against
the expected sequence ``E`` in serial-number arithmetic, and in W it updates
the context, takes its record, enters the pool or is dropped. Two operations
on the same flow-context word never follow each other in the next cycle, and
M takes the word being written in W, so the next cell of a flow is classed
against the previous cell's advance of ``E`` two cycles later at most. That is
the limit of the block specification (section Floorplan and known risks).

The dispatcher then does the following for each class:

* In order or overlapping: ``E`` advances to the cell's end, and the cell
  goes to the wait pool with its start source.
* Old: the slot is freed and the old-cell counter counts it.
* Early: a record is allocated from the free list and pushed at the head of
  the flow's list, with its next pointer fixed now, so that every record is
  written exactly once. The cell goes to the pool as an early cell.
* Far, ninth record, or no free record: the flow is marked for rescan, the
  cell is dropped, and resolve makes the request once none of the flow's cells
  is in flight.
* Unarmed: the flow is marked for rescan with reason 6. A flow is armed only
  by a flow write, so a stream whose first two cells arrive swapped can never
  arm itself on the wrong cell.
* Flow waiting for rescan: the cell is dropped and counted.

**In-flight count.** A tracker of 24 entries, one for each flow with cells
in flight, counts the flow's cells from classification until their end state
has been written to the flow context (in order or overlapping) or their record
has been written (early). It also keeps the end state of the flow's last
completed cell, so a new cell of the flow starts from there while that state
is not yet in the macro. Resolve and every rescan start only when the flow has
no tracker entry, and the configuration barrier waits until the tracker is
empty. This covers a cell that was classified but still waits in the pool for
an engine, which an "on an engine" test would miss.

**Due marking.** The flow context keeps, for every flow with records, the
64-byte block of its nearest early record (bits 14:6 of its start, 9 bits).
A flow becomes *due* when an in-order or overlapping cell moves ``E`` into that
block or just past it. Nine bits wrap over the window, so the dispatcher takes
the record's block as a distance ahead of ``E``'s block (0 to 511, since every
record lies less than 32,768 bytes ahead) and the flow becomes due when that
distance is 0, or 1 and the cell ends in the next block. This can be up to 63 bytes early but never late, and an
early call costs only one resolve that finds the gap still open. A cell of a
due flow is not classed: it changes no context, takes no count and waits in
the pool as a held cell, and it goes down the flow-context pipeline again when
resolve clears due. In-order cells that do not reach
the nearest record use the normal handoff and are never held, so a flow with
records far ahead still keeps the four-cycle limit between its in-order cells.

**Engine assignment.** Cells of one flow are issued in order, and cells of
other flows may pass a waiting one. Each engine remembers the tracker entry of
the last cell sent to it and whether that cell was in order, and the
dispatcher counts every engine's slots exactly (active, next, after next and
a descriptor on its way), so it never waits for an engine's status to catch
up. A slot that frees by a retire in the current cycle counts as free,
because a descriptor chosen now reaches the engine two cycles later. The engine
whose last cell is the flow's last issued in-order cell is that flow's
*owner*. An early cell sent to an engine ends its ownership, because its
candidate passes leave no usable end state. An in-order or overlapping cell
whose flow has an earlier in-order cell still in flight is a *successor*, and
it is placed as follows:

1. If the owner holds fewer than three cells, the successor goes there and
   chains from the owner's end state. Other cells find room in an engine only
   while it holds fewer than two, so the third slot is kept for a flow's run
   of short cells, whose next cells then wait in their owner with their words
   fetched. It then starts in the cycle after the predecessor's
   last lookup when its first word has arrived by then, and as soon as the
   word arrives otherwise. The word arrives at least four cycles after the
   choice, and later when other engines read the same bank. This also holds
   after the predecessor has ended, because an idle engine keeps its last end
   state on the macro address.
2. If the owner has no slot left for it, or another cell was already placed behind
   the predecessor, the successor may take an empty engine and wait there for
   the predecessor's end broadcast, once the predecessor has reached its
   engine (it is not on its way) and has at most 16 lookups left (at most 8
   in the cell ahead of it and 8 in itself when it is its engine's second
   cell). When the predecessor is its engine's third cell, the bound covers
   only the active cell and the predecessor, so the empty engine can wait
   for the cell between them as well. The empty engine waits for those lookups, and longer when the cell
   ahead of the predecessor still waits for a handoff itself or is an early
   cell with more candidate passes to run, because an engine's count of
   lookups left covers only the current pass. Until then the
   successor waits in the pool, and no other cell may take a slot of its
   owner. For this the dispatcher keeps a handle of each flow's last issued
   in-order cell (its engine, its place in that engine's order of cells, its
   length class and whether it has made its last lookup), kept exact by
   counts of the cells issued to and retired by each engine.
3. While an engine is empty, a successor of one or two bytes takes rule 2
   rather than a chain on a busy owner. Chained, its last lookup would come
   four cycles after the predecessor's (see Engines), and on an empty engine
   it starts at t+3.
4. A successor never goes into the second slot of another busy engine, where
   the predecessor's end state would be broadcast before that engine could
   latch it.

An early cell starts from its candidates. An in-order cell with no
predecessor in flight starts from the flow's state, taken from the tracker
when the last completion has not yet reached the macro, and from the flow
context otherwise. Both can go into any free slot that is not reserved, and the pool sends the oldest ready cell first. Among successors that chain, those
whose predecessor is a short cell (8 bytes or fewer) go first, because the
predecessor ends within a few lookups, while a chain behind a full cell has
the rest of that cell to arrive. Empty engines are
chosen before second slots, and among them first those whose completion and
match outputs are free, then those that own no flow.

**Parked cells.** A new in-order cell is parked when its flow already has a
cell waiting in the pool, in its park list or on its way back to the pool, so
among new cells the pool of 8 holds at most one waiting in-order cell of a
flow. The park list of a flow hangs off its tracker entry, in a store of 32
entries. When the flow has no cell waiting in the pool, the head of its list
moves into the pool, one flow every other cycle. Flows whose last issued cell
is short (8 bytes or less) go first, because their successor must start within
four cycles of that cell's end, and among them, and then among the rest, the
lowest tracker entry goes first. A successor of a long cell
also parks while its owner has no room, and the head of a flow's list stays
parked while the flow's last issued cell is long and its owner has no room,
since in the pool it could only wait for that room. The owner of a flow with
parked cells is reserved for them. A burst of one flow therefore waits
outside the pool while other flows pass it, and the pool stays open to new
cells when every engine is busy with a backlog of full cells. For example, 32 back-to-back
64-byte cells of one flow followed by 56 cells of seven other flows in turn
take the first engine for about 2,000 cycles, and the other flows' cells are
scanned on the remaining engines as they arrive. Held cells are never parked.
Once resolve releases them, they go down the flow-context pipeline again from
their own pool entries, so several in-order cells of one flow can then wait in
the pool, each behind the older ones of its flow.

A cell is dispatched only after its last beat is written, so a successor can
start no earlier than its own dispatch allows. For back-to-back cells of one
flow of every length, the successor starts within 4 cycles of the
predecessor's last lookup, or as soon as it is ready when it arrives later,
whether an engine is empty or every other engine is busy. In the second case
the run of a flow's cells goes through its owner's three slots, one cell end
every four cycles.

Engines
~~~~~~~

An engine has three descriptor slots: active, next and after next. A
descriptor offered while the active slot is empty goes straight to active, and
the cells move up by one slot when the active cell retires. The start source is
one of three: an explicit start state from the dispatcher, a chain from the
end state of this engine's active cell, or a handoff from another engine's end
broadcast. One engine can end several cells of a flow in a row, so the
broadcast carries the flow, the end state and the low 8 bits of the sequence
number where the cell ended. A waiting cell takes the state only when the flow
matches and that sequence equals the sequence number of its own first
scanned byte (for an overlapping cell, ``E`` when it was classed).

Bytes come from a two-word buffer that the engine fills from the cell buffer.
A byte goes through the byte register, the class map and the class register,
and is looked up in the cycle after its class is registered. The next-state
loop is the macro's ``rd_out``, the 32-to-1 select of 8 bits by the class, the
start-state select and back to ``addr_in`` of the same macro, all in one cycle.
The row of 32 next states is read by the current state, and the byte's class
picks the next state. The macro address is the only register of the loop,
so in a cycle without a lookup the engine presents the same address again to
keep the row on the macro output. The engine fetches the next cell's first
word early enough that a chained cell starts with no bubble at full rate.

A state at or above the first accepting state ``A`` is a match, and a cell
reports its first match only. An early cell is scanned once for each of the
``K`` candidates, and its record is written after the last pass. The record
holds bits 15:0 of the start sequence, length minus one (6 bits), the next
pointer (8 bits) and, for candidate ``k`` at bit 30+23k, the end state (8),
first-match state (8), first-match offset (6) and a first-match valid bit.
Bits 127:122 are zero.

The match and end broadcast of an in-order cell go through an output queue
of two entries, and its completion through a completion queue of two. The
head of the output queue drives the match and the end broadcast and hands the
completion on as it is loaded. It is free once its match has left and the
completion queue has room, so a completion that waits for the flow context
holds back neither the next end broadcast nor the next match. The completion
queue moves up in the cycle after a take. A later cell of the same flow on
another engine can only start from the end broadcast, so the match records of
one flow keep their order across engines.

The flow context takes completions in the order they are raised, and a flow's
completions must reach it in the order its cells ended. A cell that started
from another engine's end broadcast can end while that engine still holds its
predecessor's completion unraised. Its completion therefore counts the
completions that the other engine holds unraised when it enters the queue, and
it is raised only after that engine has raised as many. An engine raises its
completions in order, so every one of them ended before it.
Chained successors and cells that start from the flow context need no count.

Two cycles before a cell's last lookup, the engine checks that the queue's
second entry (or the record output, for an early cell) is free, and that its
previous cell end was looked up at least two cycles earlier, and holds the byte
feed there until both hold. Cell ends on one engine are therefore at least four
cycles apart, which is the pace at which the slots behind a run of 1-byte cells
are refilled and their words fetched. The stall never reaches the next-state
loop itself.

A cell-buffer read is urgent when the engine's other word entry has fewer
than four bytes left. Urgent reads go before other reads of their bank, and
writes still go first.

Handoff
~~~~~~~

Let ``t`` be the cycle of a predecessor's last lookup.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t
     - last lookup of the predecessor
   * - t+1
     - end state registered at the head of the predecessor's output queue and
       put on its end bus with the flow and the end sequence, and its
       completion enters the completion queue. A chained successor in the
       same engine makes its first lookup.
   * - t+2
     - ``spt_handoff`` registers every end bus in the center channel and
       broadcasts it to every engine
   * - t+3
     - the waiting engine selects the predecessor's bus, checks the flow and
       the end sequence, and uses the state as its first lookup address

The table holds when the head of the predecessor's output queue is free. When
the match of the cell before it still waits there, or two completions wait in
the completion queue, the broadcast follows in the cycle after the head is
free, and the empty engine waits for it. A successor waits on an empty engine only for a long predecessor (rule 2
of Engine assignment), and then the cell before it has long left. The block
specification allows four cycles (section Floorplan and known risks), so one
cycle is kept in reserve. If the crossing from the farthest
engine fails timing after routing, a second register stage can be added and the
first lookup moves to t+4, still inside the limit.

Flow context
~~~~~~~~~~~~

One macro holds the expected sequence numbers, four flows a word (1,024 x 32
bits). The other holds the rest of each flow's context, also four flows a
word, in 32 bits a flow:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - state
     - 8
   * - head of the record list
     - 8
   * - record count
     - 4
   * - block of the nearest early record
     - 9
   * - armed, due, waiting for rescan
     - 3

Every operation (dispatch, completion, resolve read or write, flow read) reads
the word of its four flows from both macros in R, merges it with the write
buffer in M, hands the flow's fields out in C and forms the new word in W. The
macros have no write mask, so a new word is always a whole word. It goes into
a write buffer of four words in flops, and the buffer writes a word back in
any cycle in which no operation reads. Every read looks in the buffer first, so
a write that waits for the port never leaves a stale value behind, and a word
that is changed again while buffered is written once.

Completions are taken from the engines oldest first, by an age matrix over the
``NUM_ENGINES`` requests. A successor that was handed to another engine can end before
its predecessor's completion is taken, and the flow's state must still be
written in the order in which the cells ended. The message model found this
case, and the mixed bench case holds a stream of it.

Completions go before dispatch. A completion that waits holds its engine's
completion output, and the engine's next in-order cell stalls before its last
byte until it leaves, while a dispatch that waits only slows ``in_ready``. A
new cell's dispatch to the oldest completion's own word goes first, because
the completion would keep it out for two cycles, while the completion can then
skip the macros behind it. A completion whose flow still has a later in-order
cell in flight does not touch the macros: it passes down the pipeline only to
update the tracker, because the later cell's completion writes the state after
it. The tracker counts the flow's in-order and overlapping cells, and the count
drops only in W, so the completion skips only when that count less the flow's
completions already in M, C and W is two or more; the test for each tracker
entry is made a cycle ahead, with the oldest completion counted in as well. The
last completion of a flow writes the state, so resolve, rescan and a flow read,
which wait for the tracker to let the flow go, always find it in the macro.

After a core reset is released, a sweep of 256 cycles writes zero to every word
of both macros (unarmed, ``E`` = 0, state 0, no records) with ``in_ready``
low.

Resolve
~~~~~~~

Resolve owns the record store and carries out every resolve and every rescan.
It takes records from the engines (one a cycle) and writes them to the store.
It keeps a free list of the 256 records and a stale bit for each record in
flops. Any class, row, candidates or accepting write sets every stale bit, and
the dispatcher clears a record's bit when it takes the record for a new early
cell, so the bit is set exactly for the records scanned under the old tables.
No written bit is needed: a flow is resolved only when it has no cell in flight,
and an early cell stays in flight until the edge on which its record is
written, so every record that resolve walks is already in the store.

Flows that the dispatcher marks, as due or bound for rescan, wait in a work
queue. A flow is taken from it once it has no cell in flight, so its true state
is final and every record of the flow is written. Resolve reads the flow's
context, loads its list (at most 8 records) into a local table and takes the
unsigned 16-bit distance
of each record's start from ``E``, which is unambiguous because an early cell
must end within 32,704 bytes of ``E``. It then applies the records in sequence
order. A record that lies wholly before ``E`` is discarded. For the record at
``E``, the lowest candidate that equals the true state is kept, its first match
is reported with the full 32-bit sequence rebuilt from ``E``, and ``E`` and the
state advance past it. When two records start at ``E`` (the same bytes sent
twice), the longer is applied first, and of two of the same length the one
from the later cell, so the other is then discarded as lying wholly before
``E`` rather than taken as an overlap. The list holds the newest record first,
and a tie keeps the first in the list.
The records that remain are written back as a new list, the nearest block is
updated, and due is cleared.

The flow goes to rescan, with the reasons of the interface page, when no
candidate equals the true state, a record overlaps ``E``, a record is stale, a
record limit is hit or an early cell is too far. The request carries the flow,
``E`` and the true state, every record of the flow is freed, and the flow
drops its cells until a flow write re-arms it. A flow write to a flow with
records frees them through resolve without a report.

Configuration barrier
~~~~~~~~~~~~~~~~~~~~~

A configuration cell waits in the dispatcher until the tracker is empty, every
engine and resolve are idle, no flow is due, the flow-context write buffer has
drained, and the match output holds no record from before it. The
configuration unit then reads the cell through its own cell-buffer port, checks
opcode and length, executes the command, queues its responses, frees the slot
and signals the dispatcher, which resumes only after the last response is in
the FIFO. A command with a bad opcode or length is counted as a header error,
still passes the barrier, and has no effect. Cells before the barrier see the old
tables and cells after it see the new ones. Table writes go to every engine's
transition macro in the same cycle, which is safe because every engine is
idle.

Match output
~~~~~~~~~~~~

Each engine, resolve and the configuration unit hold one record. The arbiter
moves one record a cycle into the FIFO, oldest first by an age matrix, with ties
in one cycle broken by source index. Because a flow's cells finish in order and
its resolve records are made after the in-order cell that fills the gap, the
records of one flow enter the FIFO in sequence order. When the FIFO is full,
records wait in their sources, engines hold before the last lookup of their
next cell, and the stall reaches ``in_ready`` through the cell buffer.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

These are the only stalls and bypasses in the design. The protocol models
contain exactly these.

.. list-table::
   :header-rows: 1

   * - kind
     - where
     - condition
   * - bypass
     - flow-context write buffer
     - a read hits a word whose write has not reached the macro
   * - bypass
     - recent completion, kept in the tracker
     - a cell starts from a state not yet written to the macro
   * - stall
     - hold of a due flow
     - a flow's later cells wait while it is due, until resolve ends
   * - stall
     - admission
     - a new cell enters the flow-context pipeline only when the tracker, the
       pool or the park store, the resolve queue and the free records have
       room for it and for every cell ahead of it in the pipeline, so no
       capacity stall is taken after R; a parked cell goes into the pool
       before a new one
   * - stall
     - wait of a successor
     - the owner has no free slot and no empty engine may be used yet, or
       the flow already has a cell waiting, so the cell is parked
   * - stall
     - configuration barrier
     - a configuration cell waits for the block to drain
   * - stall
     - cell buffer full
     - ``in_ready`` is low while fewer than two slots or two descriptor
       places are free
   * - stall
     - output
     - the FIFO is full, so records wait in their sources and an engine holds
       its byte feed before the last lookup of a cell while its completion
       queue is full
   * - stall
     - cell-end pace
     - an engine holds its byte feed before a cell's last lookup until its
       previous cell end is four cycles old

Protocol models
~~~~~~~~~~~~~~~

The order of cells in a flow is the main job of this block, so the dispatch,
handoff and resolve protocol is model-checked with rumur. ``make model`` runs
two Murphi models outside CI, each at the smallest size at which requests
collide: two flows, two engines, three cells and two records. They check that
every engine slot and record has one owner, that only a successor chaining on
its owner takes an engine's third slot and no descriptor reaches an engine
with all three slots taken, that every start state, every
state used by resolve and the state that a flow keeps once the tracker lets it
go are the true in-order state, that a flow's cells scan and its records leave
in sequence order, that a successor waiting on an empty engine gets its
predecessor's end broadcast, that a live handle names an issued in-order cell
of its flow, and that nothing deadlocks. Each counterexample is turned into a
testbench case.

.. list-table::
   :header-rows: 1

   * - model
     - what it covers
     - what it leaves out
   * - ``model/spt_messages.m``
     - the messages between ingress, dispatcher, engines, flow context,
       resolve, configuration and match output, one message a step in any
       order, with table writes, flow writes and flow reads. It holds the
       tracker's counts, state and handle, engine ownership with the end
       state that an idle engine keeps, the rules of engine assignment
       (chain on the owner, also into its third slot, a tiny successor on a
       busy owner only while no engine is empty, and the handoff to an empty
       engine from the engine that the handle names), parking (a pool of 2
       and a park store of 2), completions as two messages, taken where the
       skip is decided and written where the tracker's count falls, and the
       engine's output queue of two, whose entry behind the head is raised by
       a message of its own once the head has left. A message that a state does
       not expect is an error.
     - timing (an issue may take any engine that the rules allow, and a
       successor may wait on an empty engine however many lookups its
       predecessor has left), the order of the flow-context port, the
       automaton (a state stands for the stream position it belongs to, and
       a one-unit cell stands for a tiny cell), sequence numbers wider than 3
       bits, more than two candidates, the 16-bit record sequence, counters,
       resets and the FIFO beyond its entry
   * - ``model/spt_pipeline.m``
     - the dispatch, handoff and resolve pipeline cycle by cycle. It holds the
       flow-context stages with the write buffer and the clash of two
       operations on one word, the port order (resolve, then completions,
       then dispatch, except that a dispatch to the completion's own word
       goes first), the skip decided in R, the pool of 3 in age order with
       each waiting entry's copy of the handle, the park store of 2, the
       tracker, issue in S1 and S2 with exact slot counts, a slot freed by a
       retire in the same cycle counted free, and ownership, the three engine
       slots with the kept address, the output queue of two, and the hold of
       a cell end until the previous end is four cycles back and the entry
       behind the head has been free for two cycles, the handoff stages,
       resolve and the records, and only the stalls and bypasses listed
       above. It also checks the two-cycle in-order check, the chain in the
       cycle after the predecessor's last lookup and the handoff two cycles
       after the end broadcast, which is t+3 when the head of the
       predecessor's queue is free.
     - the cell-buffer read and byte feed (a cell looks up in the cycle after
       it reaches a slot), sequence numbers wider than 4 bits and cells
       longer than 5 lookups (so a predecessor that has reached its engine is
       always within the 16 and 8 lookups of rule 2), more than one
       candidate, table and flow writes and unarmed flows (its only
       configuration cell is a flow read), back-pressure on the rescan queue,
       the capacity of the tracker, work queue, record prefetch and write
       buffer (which writes back every word in the first cycle without a
       read), the cell-buffer full stall, the one-cycle lag of an engine's
       idle flag, and resets

Each pipeline run starts with one of two layouts of the flow-context words.
With both flows in one word, every two operations in a row clash and a
dispatch that can go always goes ahead of a waiting completion. With one word
for each flow, only operations of the same flow clash, and a completion goes
ahead of the other flow's dispatch. The model reads the context in W rather
than in M with the word of W forwarded. Both see the same values, because two
operations on one word never follow each other. Every cell in the flow-context
pipeline claims a pool entry and a parking place, so a cell can park only when
the pool holds its waiting predecessor as well as the cell in flight. With
three cells that takes a pool of 3 and a park store of 2. With both flows in
one word, a run may start while the FIFO still holds the last record of the
run before, so that a completion can wait behind the head with three cells.
The other layout waits for the event fabric, to keep the run time.

The dispatcher names a flow's last issued in-order cell by its engine and its
place in that engine's order of cells. The pipeline model names the cell
itself, clears the handle in the cycle of the cell's last lookup, copies it
into a pool entry as the entry is written or unparked and updates the entry
at every issue of its flow, as the dispatcher does. In the message model a
cell's last lookup and its end are one message, which raises its completion
and match and broadcasts its end state when the head of its engine's output
queue is free, and a later message raises them otherwise. Its handle stays
live until the end. That lets a successor wait on an empty engine a little
later than the dispatcher would, and it still gets the broadcast. The
pipeline model takes a match in the cycle it is raised, a cycle earlier than
the match arbiter does, so a head can leave a cycle earlier than in the RTL.

The RTL differs from the models in three timings, none of which lets it do
what the models forbid. It makes the skip test for each tracker entry a
cycle ahead, from the count less the entry's completions in M, C and W and
the oldest completion, which can only make it skip less often than the
models' rule. It updates the handles, the engines' ownership and their issue
counts at S2, a cycle after the choice, where the models update them at the
choice; no choice can see the difference, because the next one comes no
earlier than the cycle after S2. And admission leaves one pool entry for an
unpark while any flow has parked cells, which only admits less.

At this size the pipeline model's pool never fills and a flow parks one cell
at most, since each needs a fourth cell or a third engine. For the same
reason a successor there never finds another cell placed behind a
predecessor that has not yet ended, because that cell would have taken the
empty engine. The message model, in which an issue may take any engine,
reaches all three. A new cell in the pipeline model waits for every older
pool entry of its flow, where the dispatcher leaves out an entry unparked in
the cycle before its W, so the model does not let an early cell pass a
just-unparked in-order cell of its flow. A predecessor in the third slot with
its successor on an empty engine needs a fourth cell, so neither model
reaches it. Neither holds the parking of a successor whose owner has no room,
which also needs more cells than the models have.

With 4 threads the message model explores 7,517,405 states in 106 s and the
pipeline model 5,931,787 states in 248 s over both layouts, on a machine
shared with a global route, with no error and every cover reached. ``make
model`` takes about ten minutes with generating and compiling. The covers
include a successor waiting on an empty engine, also for a predecessor that
is second on its engine, a successor chained in the owner's second slot, in
its third slot and on an idle owner, a completion waiting behind the head
while a later cell of its flow waits on another engine for the broadcast, a
last lookup held for the spacing of cell ends, a tiny
successor chained on a busy owner while no engine is empty and one waiting
while its owner has a free slot, a parked cell and an unparked successor, a
skipped completion followed by a completion of its flow that writes the
state, a dispatch waiting behind a completion, and a dispatch to the
completion's own word going first.

Both models found one error in an earlier skip rule, under which a
completion skipped the macros whenever the tracker counted more than one
in-order cell of its flow in R. The count falls only in W, three cycles
later. When the last two completions of a flow are read within three cycles
of each other, both see a count of 2 and both are skipped, so the flow
context never gets the flow's state. Once the tracker lets the flow go, its
next cell starts from the state that the flow had before those two cells,
and resolve, a rescan and a flow read use that state as well. The shortest
case is an in-order cell A followed by a 1-byte cell B of the same flow, with
another engine empty.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t
     - last lookup of A
   * - t+1
     - A's completion is read in R and skipped, because the tracker counts A
       and B
   * - t+3
     - B's only lookup, on the empty engine, from the handoff
   * - t+4
     - B's completion is read while A's is in W, the tracker still counts 2,
       and it is skipped
   * - t+7
     - B's completion leaves W, and the tracker lets the flow go with the
       flow context unchanged

A directed bench run on the RTL, with a 16-byte and a 1-byte cell of one flow
and a flow read after them, showed the same cycles, and the flow read
returned the state from before the two cells. A 2-byte successor is read at
t+5, after A's W, so it fails only when A's completion was read late, for
example behind a resolve operation or an older completion. A chained
successor cannot fail this way, because its last lookup comes at least four
cycles after the predecessor's, so its completion is read after the
predecessor's has left W. The skip now takes the flow's
completions in M, C and W off the count (section Flow context), and at B's
read that leaves 1, so B writes the state. The mixed bench case holds a
stream of tiny cells of four flows under other flows' completions.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
     - accesses
   * - transition table
     - fakeram7_256x256
     - 8
     - one per engine, address = state, 32 next states of 8 bits a row
     - one read every cycle while scanning, row writes only while every engine
       is idle
   * - cell buffer
     - fakeram_256x128
     - 2
     - 128 slots of four 128-bit words, bank = slot[0]
     - word writes from ingress, word reads for the engines and configuration
   * - expected sequence
     - fakeram_256x128
     - 1
     - four flows a word, 32 bits a flow
     - read by the dispatch and completion of every cell, written back from
       the write buffer
   * - flow state
     - fakeram_256x128
     - 1
     - four flows a word, 32 bits a flow
     - read by the dispatch and completion of every cell, written back from
       the write buffer
   * - early records
     - fakeram_256x128
     - 1
     - 256 records of 128 bits
     - one write a record, one read and at most one write back at resolve

Every macro has one port, and its read data is undefined when ``ce_in`` was
low at the sampling edge, so every lookup holds ``ce_in`` high. The fakeram
simulation model ORs write data into the word, so our own models in tb/models
write plainly, as the silicon would. From the typical-only Liberty view
*(estimate)*, ``rd_out`` is valid 218 ps after the clock, and every input
needs 50 ps of setup and 50 ps of hold.

Flop memories are the class map (256 x 5 = 1,280 flops, clock-gated in groups of
eight entries), the FIFO (16 x 72 = 1,152 flops, written on ``core_clk``), and
the record free list with its stale bits (256 entries).

Cell-buffer bandwidth
~~~~~~~~~~~~~~~~~~~~~

At full rate ingress brings 8 bytes a cycle, so it writes 0.5 words a cycle.
Each engine reads one 16-byte word every 16 cycles, so eight engines read 0.5
words a cycle. The two banks offer 2 accesses a cycle, so they are 50% busy
on average. A full cell writes its bank every other cycle, which leaves every
bank at least 8 free cycles in 16 for reads even when the writes land there.
An engine asks for a word when it starts on the other word of its two-word
buffer, so it has 16 cycles of bytes in hand, and a read returns two cycles
after the grant. In the worst case all eight engines read from the bank being
written, and eight reads in 8 free cycles then just fit. The slot allocator
alternates banks where it can to keep this margin.

The buffer holds 128 cells (8 KB). At full rate a 64-byte cell holds its slot
for about 8 cycles of ingress, its wait in the pool, and 64 cycles of scanning,
or 64K cycles for an early cell. Eight engines with three slots each hold 24
cells, and the descriptor FIFO holds 8 more, so the rest covers bursts and
early cells.

Flow-context bandwidth
~~~~~~~~~~~~~~~~~~~~~~

Both macros are read together, one operation a cycle, and written back from
the buffer in cycles without a read. An in-order cell costs two operations
(dispatch and completion) and one write-back cycle, in which the sequence
macro takes the dispatch's new ``E`` and the state macro takes an earlier
completion, so about three cycles. With ``L``-byte cells at 8 bytes a cycle a
cell arrives every L/8 cycles, so the pipeline is 3 x 8 / L busy: 38% at
64-byte cells, 75% at 32-byte cells, and over 100% below 24 bytes, where
``in_ready`` falls more often. The rest serves resolve and configuration.
Smaller cells are handled correctly and only slow the block.

Cells of one flow touch the same word, and two operations on one word never
follow each other, but a completion that skips the macros touches no word.
Back-to-back tiny cells of one flow therefore cost a dispatch and a skipped
completion each, two cycles, and the handoff between engines (3 cycles) sets
their pace. In the bench's ``test=handoff`` on the RTL of commit 08f3de2, 40
back-to-back 1-byte cells of one flow leave at most 4 core cycles apart, and
2- and 3-byte cells at most 4 and 5.

Record-store bandwidth
~~~~~~~~~~~~~~~~~~~~~~

An early record is written once, and resolve reads it once and writes it back
at most once, so a record costs at most three accesses. At full rate with
64-byte cells at most one cell arrives every 8 cycles, so even if every cell
were early the store would be 37.5% busy. Short early cells can fill the port,
and then the engines wait at their record outputs.


Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - loads
   * - ``core_clk``
     - 1.149 ns (870 MHz), 1.111 ns (900 MHz) after the ECO
     - 10 ns
     - almost every register and all 13 macros
   * - ``ev_clk``
     - 1.428 ns (700 MHz)
     - 10 ns
     - the FIFO's read side and the match output registers only

The two clocks are asynchronous. The only functional paths between them are
the FIFO's Gray pointers, the FIFO words read under a synchronized pointer, and
the flush handshake flags, every one through a two-flop ``spt_sync``. Each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period (one shift period in shift mode), so the bits of a pointer arrive within
one cycle of each other, and hold is not checked across it. These exceptions
end on the D pins of the synchronizers' first stages and of the output register
``out_data``, so they cover no other path. No chain end and no FIFO word is
taken from a synchronizer's first stage.

In shift mode ``scan_en`` also reaches the event side, at the SE pins of chain
9 and the test enable of the output register's clock gate. These paths start
from its budget on ``core_clk`` and keep their setup and hold checks against
``ev_clk``, since both shift clocks run at 10 ns. ``scan_mode`` is held by case
analysis in both modes (0 in func, 1 in shift), so its path into the event
side's reset never switches in an analysis.

Reset behaviour
~~~~~~~~~~~~~~~

Both resets are synchronous to their own clock and active low. The chip's reset
controller releases each on its own clock, so the reset ports are timed inputs
(50% input delay) and every flop is a plain D flop. This matters because ASAP7
has no scan flop with an asynchronous reset. Inside the block each reset is
registered once on its own clock, and ``scan_mode`` holds both internal resets
released.

A core reset alone clears everything on ``core_clk``: the cells in the buffer
and on the engines, every early record, every flow (unarmed, ``E`` = 0, state
0), the counters and the write side of the FIFO, and it sets ``K``, the
candidates and ``A`` to the reset values of the interface page. The class map and transition table keep their contents.
A class write that the reset interrupts may be left partly written; software
writes it again. ``in_ready`` is low
from the second cycle of the reset until the 256-cycle sweep after the release
ends, and ``rq_valid`` is low from the second cycle. No beat is taken while
``core_rst_n`` is low, because ``in_ready`` comes from a flop and is still
high in the first cycle. A request that was offered on the rescan port and not
taken is lost. The FIFO is flushed, and the records in it are lost.

An event reset alone clears the read side of the FIFO and the match output
registers, and flushes the FIFO. The core side keeps running. While the flush
lasts, it sees the FIFO as full, so new records wait in their sources and no
record made after the reset is lost. ``match_valid`` is low from the first
cycle of the reset.

Both resets together, in either order or overlapping, do both of the above. The
flush then ends when the later reset has been released and the handshake below
has run.

FIFO flush handshake
~~~~~~~~~~~~~~~~~~~~

A plain reset of one side's pointer breaks the FIFO. Say the FIFO is empty with
both pointers at 5 and ``match_ready`` is high. A core reset clears the write
pointer to 0 and raises the reset indication on the same edge. If the
indication crosses one ``ev_clk`` cycle after the pointer, the event side sees
write pointer 0, read pointer 5 and no reset, takes the FIFO as non-empty, and
sends an old word again. The Gray code does not help, because the jump from 5 to
0 changes several bits at once. Simulation with equal synchronizer delays never
shows this.

So no pointer is cleared while the other side may still use it, and neither
side restarts before it has seen both pointers at zero. The core side leads
the flush with a phase register that steps through run, stop and clear, and
the event side echoes each phase once it has done its part. Phase and echo
are 3-bit Johnson codes, so one bit changes at each step and each crosses
through ``spt_sync`` cleanly. There are two sets of codes (A and B), used in
turn, so that the echo of one flush is never taken for the next. A core reset
is the one move that is not a step. It puts the phase at stop A whatever its
code, so that the phase is known after reset also in a netlist that starts
unknown, and from a B code up to three bits change at once. The echo follows
within three event cycles, because the event side echoes a stop from any
echo.

.. list-table::
   :header-rows: 1

   * - step
     - core side (``core_clk``)
     - event side (``ev_clk``)
   * - 1
     - On a core reset (from its first cycle, through the raw port), the
       phase goes to stop A from any code. On the event side's synchronized
       flush request, it goes from run to the stop of its set. The FIFO reads
       as full from then on.
     - An event reset sets the flush request, drops ``match_valid`` at once
       and stops reading.
   * - 2
     -
     - On seeing stop, the event side stops reading, clears its read pointer,
       and echoes stop. Out of reset, it then drops its flush request.
   * - 3
     - On seeing the stop echo, the core side clears its write pointer and goes
       to clear.
     -
   * - 4
     -
     - Out of reset, with the flush request low for two cycles and the
       synchronized write pointer at 0, the event side echoes clear.
   * - 5
     - Out of reset, on seeing the clear echo and the synchronized read pointer
       at 0, the core side goes to run (the other set of codes) and may write.
     -
   * - 6
     -
     - On seeing run, the event side echoes it and reads again.

Each pointer is cleared only while the other side is stopped, and neither side
uses the other's pointer again before it reads 0. Both synchronized copies
change only once during a flush, from their old value to 0, so a mixture of
old and new bits cannot read 0 early, and a pointer caught in mid-change is
never used. A core reset during a flush sends the phase back to stop A, and
an event reset in the clear phase sends the echo back to stop, which is a
superset of every later state. A flush takes about four crossings,
roughly 8 core and 8 event cycles (about 20 ns) after the later reset ends.

When a core reset changes several bits of the phase, the event side can see
one mixed code, for one cycle, because the crossing's bound keeps the bits
within one core period of each other, which is shorter than an event cycle.
Say the phase is at run B (111) and the event side is reading. It may see
clear A (011) or the unused code 101 for one cycle before stop A (001). A
mixed code can stop the event side or step its echo, but it never starts a
read, because reading needs the echo and the synchronized phase at the same
run code, and the echo reaches a run code only from the other set's clear.
The core side waits in stop A for the echo stop A, which the event side gives
only in a cycle in which it has stopped and cleared its read pointer, so the
write pointer is still cleared only while the event side is stopped.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset port drives a few flops directly and one reset register, whose
output is the reset of everything else in its domain. The table counts, in
cycles of the reset's own clock from the first cycle in which the port is low,
what must happen while the port is still low.

.. list-table::
   :header-rows: 1

   * - step
     - core reset
     - event reset
   * - flops on the raw port take the reset at the end of the first cycle:
       ``in_ready`` and beat acceptance, and the FIFO's phase goes to stop A
       (core), the flush request is set and ``match_valid`` is gated at once
       (event)
     - 1
     - 1
   * - the reset register takes the port, and every control flop of the domain
       is cleared at the next edge (synchronous reset, one edge)
     - 1
     - 1
   * - ``in_ready``, which comes from the raw port, must stay low until the
       clearing sweep holds it, so the port must still be low at the edge where
       the registered reset restarts the sweep
     - 2
     -
   * - the FIFO flush, whose phase and request are flops held until the
       handshake ends, so the flush does not depend on the reset's length
     - 0
     - 0
   * - needed
     - 2
     - 1
   * - the same, if the other side had to sample the reset level itself through
       two flops with one cycle of phase (3 x 1.428 ns and 3 x 1.149 ns), plus
       the register
     - 4.3 ns = 4 core cycles, plus 1, so 5
     - 3.4 ns = 3 event cycles, plus 1, so 4
   * - required by the interface page
     - 8
     - 8

A core reset of one cycle would leave ``in_ready`` high for one cycle, the
second with the port high again, before the sweep holds it low. Two cycles
close that window. The macro read pipelines need nothing more, because their
valid bits are cleared on the same edge as every other control flop and their
data registers mean nothing without them. Eight cycles cover what the design
needs with a margin of six on the core side and seven on the event side, and
they would still be enough if the other side sampled the reset level directly
(5 core or 4 event cycles) or if placement added a second reset register for
fanout. A reset of one side may start at any time, also during the other side's
reset or in the middle of a FIFO transfer.

After power-up both resets are asserted, in any order, for at least 8 cycles of
their clocks and released in any order. Software then waits for the sweep,
writes the class map, the transition table, the candidates and ``A``, and arms
its flows with flow writes.


Scan and clock gating
---------------------

Every register is on a scan chain. There are twelve chains: chains 0 to 10
shift on ``core_clk`` and chain 11 on ``ev_clk``, so no chain mixes clock
domains and no lockup latch is needed. A chain is at most about 2,000 flops.
The mended RTL places about 20,320 flops on ``core_clk`` and 103 on
``ev_clk`` (route-14), so the eleven core chains hold about 1,850 flops each
and chain 11 holds the event-side flops. Nine core chains, as in the RTL
before the mends, would have held 2,258. Shift runs
at 100 MHz, so loading the longest chain takes its length times 10 ns (about
18 us).

Synthesis maps flops to DFFHQNx1, whose scan twin is SDFHx1. Our own odb script
swaps every flop for its twin after the floorplan and stitches the chains by
location after global placement, because ``scan_replace`` crashes on ASAP7.
The flops of each clock are ordered along one serpentine over the core, in
bands 10 um high, and the order is cut into chains of equal even length.
SDFHx1 has only QN, so data inverts at every flop of a chain, and the chain
description handed to test must give each flop's parity. A chain of odd
length ends on an inverter, so a pattern leaves every chain unchanged. ``scan_en`` drives
every SE pin and is also the test enable of every clock gate. ``scan_mode`` is static in test and
holds both internal resets released, so that every flop shifts. The RTL
declares the scan ports with ``scan_out`` tied low, and the flow connects them.
Each ``scan_out`` pin is driven by a buffer that stands beside it, so that the
net from the chain's last flop ends on a cell input, whose transition limit
the repairs keep. A chain never ends on a synchronizer's first stage.

Clock gates are ``spt_clock_gate`` wrappers around ICGx1_ASAP7_75t_L, with
``scan_en`` on SE. Register banks of 8 bits or more that load on an enable are
gated. The gates of wide banks may be sized up to ICGx2 or larger for the
tree. A flop with a synchronous reset is not placed behind a gate unless the
gate's enable includes the reset. Note that OpenSTA passes no rising edge
through an ICG whose enable is held at 1 by case analysis, so a shift-mode
analysis in the flow leaves the gated registers untimed. Sign-off times them,
and its shift-mode figures are the reference.


Floorplan
---------

Core size
~~~~~~~~~

The thirteen macros take

* 8 x fakeram7_256x256 at 33.25 x 84.00 um = 8 x 2,793.0 = 22,344.0 um2,
* 5 x fakeram_256x128 at 16.72 x 84.00 um = 5 x 1,404.5 = 7,022.4 um2,

for 29,367 um2 in all. Standard cells, taps and macros fill 52% of the core, so
the core area is (29,367 + cell area) / 0.52, and at 1.6:1 its width is the
square root of 1.6 times that area.

.. list-table::
   :header-rows: 1

   * - cell and tap area (um2)
     - core area (um2)
     - core at 1.6:1 (um)
     - channel between macro rows (um)
   * - 6,000
     - 68,013
     - 329.9 x 206.2
     - 38
   * - 7,500
     - 70,898
     - 336.8 x 210.5
     - 42
   * - 9,000
     - 73,783
     - 343.6 x 214.7
     - 47

About 50,000 ASAP7 cells take 6,000 to 9,000 um2, so the core is about 330 x
206 um. Note that the height is also set by the two macro rows (2 x 84 = 168
um) and the center channel, so the height and the channel grow together. Width
is rounded to the 0.054 um site and height to the 0.27 um row. Until the first
synthesis the floorplan uses a core of 329.994 x 206.01 um (6,111 sites by 763
rows, 1.60:1) inside a die of 334.314 x 210.33 um, which leaves a 38 um channel.

The first synthesis had about twice the cells that the plan assumed, so the
core was sized from it: with 14,700 um2 of placed cells and taps and the
macros' 29,366 um2, 52% asks for 86,300 um2, which at 1.6:1 is a core of
371.5 x 232.2 um in a die of 375.8 x 236.5 um. Placement measures 51.1%
(First synthesis and placement).

Macros
~~~~~~

A fakeram has every pin on its west edge on M4, with ``rd_out`` in the lower
44% of the edge and ``addr_in``, ``ce_in``, ``we_in`` and ``clk`` near the top.

* The eight transition macros stand in two rows of four, flush with the north
  and south core edges, starting 100 um from the west core edge and leaving 40
  um free at the east. In each row two pairs face an engine column with their
  pin edges, and the pairs stand back to back. With a 330 um core this gives
  two engine columns of 28.5 um, whose centers are 95 um apart, each with four
  engines. Engines 0 to 3 are in the south row and 4 to 7 in the north row.
* In the south row the west macro of a pair is in MY and the east one in R0,
  so that their address pins are at the top, next to the center channel. The
  north row uses R180 and MX, which puts the address pins at the bottom, also
  next to the channel. The engines' state registers therefore sit at the
  channel, and the next-state loop stays short.
* The cell-buffer macros stand in the southwest (MY) and the flow-context and
  record macros in the northwest (R180), 12 um in from the west edge to leave a
  strip for the port registers, with 10 um between them. All have their pin
  edges facing east toward the ingress, dispatcher and resolve logic.

Regions
~~~~~~~

* The center channel of about 40 um runs east to west between the macro rows.
  It holds the class map near the middle, the byte feeds, the handoff stage and
  the cell-buffer read bus.
* The west region holds ingress, dispatcher, flow context and resolve logic.
* The east region holds the FIFO's read side and the output registers on
  ``ev_clk``, within 20 um of the east pins. The arbiter and the FIFO storage
  on ``core_clk`` stand next to the east engine column, which keeps the
  farthest ``core_clk`` sinks near the trunk.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``in_*`` (117), ``in_ready``, ``rq_*`` (54), ``rq_ready``, ``core_rst_n``
     - 174
   * - east
     - ``match_valid``, ``match_data`` (72), ``match_ready``, ``ev_clk``, ``ev_rst_n``
     - 76
   * - south, near the southwest corner
     - ``scan_en``, ``scan_mode``, ``scan_in`` (12), ``scan_out`` (12)
     - 26
   * - southwest corner
     - ``core_clk``
     - 1

``in_*`` pins sit on the southern half of the west edge (4 to 100 um), next to
ingress and the cell buffer, ``core_rst_n`` at 104 um, and ``rq_*`` on the
northern half (110 to 200 um), next to resolve. The match output is centered
on the east edge, with ``ev_clk`` and ``ev_rst_n`` in its middle. West and
east pins are on M4 and south pins on M5. At the M4 pitch of 0.048 um, 174
pins need about 8 um of a 206 um edge, so pin density is not a concern.

Clock trunk
~~~~~~~~~~~

The chip's clock spine ends at the block's southwest corner. The trunk runs from
the ``core_clk`` pin north through the west region to the center channel
(about 103 um), then east along the channel (about 250 um to the east engine
column), with a branch into each engine column (up to about 50 um). The
farthest sink is about 400 um from the root. The macros' clock pins are joined
to the register tree, not to a separate macro tree, because the tree builder
otherwise clocks the macros well before their registers.

The estimate below takes the trunk on M6 at double width and spacing, with the
kit's RC per micron (M6 11.9 ohm/um at minimum width, about 6 ohm/um at double
width, about 0.2 fF/um) and the SS Liberty of BUFx12f (about 0.47 kohm of
drive).

.. list-table::
   :header-rows: 1

   * - stage
     - delay at SS (ps)
   * - port buffer at the corner
     - 20
   * - trunk and branch, 400 um in four 100 um stages of BUFx12f on wide M6
       (about 16 ps intrinsic, 14 ps drive, 12 ps wire each)
     - 170
   * - clock gate
     - 30
   * - two leaf buffer levels
     - 60
   * - leaf wires
     - 20
   * - total
     - 300
   * - with 5% late derate
     - 315

Insertion delay must stay at most 350 ps and skew at most 80 ps at every
corner, over every register and macro clock pin, to balance with the
neighboring slices. The estimate leaves 35 ps. Sign-off's own clock figures
leave out macro clock pins, so our own script measures both over every
register and macro clock pin at every corner and fails above the limits. The
same trunk on M5 with BUFx12 came to about 380 ps with derate, which is why the
trunk was planned on wide M6. The kit allows only the widths of its width
tables on M4 to M7 (on M6, 0.032 um and then 0.16 um), so double width is
not a legal wire, and the tree below runs its lines at the kit's width on M6
and M7.

The flow builds ``core_clk``'s tree with its own script
(``flow/clock_tree.tcl``), before the tree builder runs, and leaves only
``ev_clk`` to the builder. The estimate above turned out short in two places:
the die grew to 371.5 x 232.2 um with the cell count, so the farthest sinks
(the class map's flops and the FIFO words) lie about 460 um from the pin, and
a repeated stage costs about 40 ps at SS, not 30. The tree has five levels:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - drives
   * - root, at the pin
     - BUFx24
     - one line driver for each hub (32)
   * - line, repeated evenly at most every 230 um, vertical leg first, each
       leg on its own column west of the first macro
     - BUFx24
     - the next repeater only
   * - hub
     - BUFx24
     - up to 8 branches within 150 um
   * - branch
     - BUFx16f
     - up to 12 gates, leaves and macro buffers within 60 um
   * - gate or leaf
     - ICGx4 or BUFx12f
     - a gate up to 16 flops within 30 um, a leaf up to 24 within 40 um; a
       macro's clock pin (25 fF) gets a BUFx16f of its own

A clock gate with more flops than that is cloned, one clone for each group,
with the same enables, so that gated and ungated flops are equally deep. Then
every node is delayed with BUFx4 pads until its latest sink arrives with its
latest sibling's, and a line's pads stand next to its hub. Before each of
its three passes the balance routes the whole block globally in a session of
its own and times every clock net on its own routes, at nominal delays, as
the routing stage does. A second route in the same session starts from the
first one's congestion and lays some lines differently, so the passes would
chase those changes.

The nets that drive clock cells (lines, hubs, branches and pads) are routed
on M6 and M7 at the kit's width, with no non-default rule, and the nets from
the gates, leaves and macro buffers to their pins are routed as signals. M6
runs beside its own straps, and M7 crosses the M6 straps only where the M7
straps stand, so a line meets no power via. On M4 a line would meet the power
vias under every M5 strap pair and pass each one by a dip to M2 or M3. Both
layers have about 0.63 of M4's resistance per um, which moves the best
repeater distance from about 140 um on M4 to about 175 um. For the farthest hubs,
about 460 um from the pin, two stages of 230 um and three of 153 um estimate
within a few ps of each other, so a line takes two. A wider line gains
nothing that sign-off measures, because its extraction holds one width for
each layer (Route-7: tree-5 detailed-routed).

On route-8's placement the script builds 32 lines with 87 trunk buffers, 256
branches, 261 register leaves, 218 gates with 1,399 clones and 13 macro
buffers, and the balance adds 130 pads (Clock tree settings (cts-1), section
Lines on M6 and M7 (tree-6)). Route-8 routed the 87 line and hub nets on M6
(6,367 um) and M7 (4,920 um), with 629 um on M2 to M5 (same record, section
Tree-6 detailed-routed). The balance's estimate and our own clock tree report,
over every register and macro clock pin at nominal delays, give for
``core_clk``:

.. list-table::
   :header-rows: 1

   * - run, parasitics
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - route-8, the balance's estimate on global routes at the tree stage
     - 333.8 to 387.6
     - 53.8
     - not read
     - not read
   * - route-8, global routes after their repair
     - 332.3 to 413.8
     - 81.4
     - 211.5 to 274.0
     - 62.5
   * - route-9, routed and extracted
     - 322.6 to 427.1
     - 104.5
     - 203.9 to 303.3
     - 99.4
   * - route-10, routed and extracted
     - 322.1 to 411.5
     - 89.4
     - not given
     - not given
   * - route-12e (the mended RTL), the balance's estimate at the tree stage
     - 431.3 to 521.9
     - 90.7
     - not read
     - not read

The route-8 rows come from Clock tree settings (cts-1), section Lines on M6
and M7 (tree-6), the route-9 row from Route-9: make signoff with the repair's
new hold pass, section Own checks, and the route-10 row from its row in Runs,
which gives the SS figures only. The route-12e row comes from Route-12 on the
mended RTL, section Clock tree balance (route-12e). On the mended design the latest sinks
before the balance, the engines' sequence registers and resolve's stale bits
in the northeast, lie about 510 um from the pin.

The routed tree misses both limits at SS, and route-9 misses the skew limit at
FF too. Distance sets the insertion. The latest sinks of
route-8's routed tree (the class map's group 14 in the center channel) sit
behind the root, a pad, the line driver, one repeater, the hub, a branch and
a gate, and the line's second segment alone takes 141.5 ps. Sign-off's
extraction gives the lines 0.225 fF per um, where the balance uses the
platform's 0.176, so the longest segments cost more than the balance counts
(Clock tree settings (cts-1), section Tree-6 detailed-routed).

The scan chains are reordered after the tree is built, so that a chain takes
the flops of one clock leaf after another (flow/scan_reorder.tcl). Chains
stitched by location alone crossed clock branches at random and needed over
12,000 hold buffers in shift mode; reordered, the tree builder's tree needed
about 4,200 and our own tree about 2,200.


Power grid
----------

The block has one supply pair, VDD and VSS. Each layer's straps alternate VDD
and VSS, and the pitches below are those of one net.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch (um)
   * - M1, M2
     - standard-cell rails and follow pins, on every row
     - 0.018, 0.54
   * - M4
     - the macros' own supply stripes (part of the macro, horizontal)
     - 0.096, 0.768
   * - M5
     - vertical straps over the core, twice as dense over the transition macros
     - 0.12, 5.4 (2.7 over the transition macros)
   * - M6
     - horizontal straps over the core and the macros
     - 0.288, 5.4
   * - M7
     - vertical straps that join M6 to the mesh, among the M7 signal tracks
     - 0.544, 10.8
   * - M8, M9
     - mesh, fed at the bumps, with the block's supply pins on M9
     - 1.6, 10

Signals use M1 to M7, and M8 and M9 carry only supply. Each net repeats every
10 um on M8 and M9, so a bump pad of about 16 um covers straps of its own net
wherever the chip's VDD and VSS bump grids fall (25 um apart in our
assumption).

Power density
~~~~~~~~~~~~~

The drop is judged at the typical corner (0.7 V), where 3% is 21 mV on each
rail.

.. list-table::
   :header-rows: 1

   * - item
     - power
     - area
     - density
     - current at 0.7 V
   * - transition macro
     - 8 mW
     - 2,793 um2
     - 2.86 W/mm2
     - 11.4 mA
   * - other macro
     - 3 mW
     - 1,404 um2
     - 2.14 W/mm2
     - 4.3 mA
   * - all 13 macros
     - 79 mW
     - 68,000 um2 of core
     - 1.16 W/mm2
     - 113 mA

The transition macros are 2.5 times the core's average from the macros
alone, and nearly twice the block's average once the standard cells' power is
added. Sign-off adds the fakeram's own Liberty power on top of the specified
macro power. On route-6's workload that came to 32.6 mW for the 13 macros,
about 2.5 mW a macro, so sign-off reads 111.6 mW for the macros against the
specified 79 mW, and its figure is pessimistic by that much.

The drop estimate below used a default activity of 0.1 at 870 MHz and gave
323 mW in all, 111 mW of it in the macros (an estimate; the workload's power
run comes with routing).

Straps
~~~~~~

The M5 straps are vertical, so they cross the macros' horizontal M4 stripes,
and every crossing gets a via. Over a transition macro the current density
is J = 2.86 W/mm2 / 0.7 V = 4.1 uA/um2. A strap that collects the current of
a band ``p`` wide and is fed at both ends of a span ``s`` drops at most
J x p x r x s^2 / 8, with ``r`` its resistance per micron. Using the kit's
sheet resistance (about 0.46 ohm/sq on M5, 0.38 on M6 and 0.40 on M7):

.. list-table::
   :header-rows: 1

   * - layer
     - r (ohm/um)
     - band p (um)
     - span s (um)
     - worst drop (mV)
   * - M5 over a transition macro
     - 3.9
     - 2.7
     - 5.4 (M6 pitch)
     - 0.16
   * - M6
     - 1.3
     - 5.4
     - 10.8 (M7 pitch)
     - 0.43
   * - M7
     - 0.74
     - 10.8
     - 10 (M8 pitch)
     - 0.41

The local straps therefore cost about 1 mV *(estimate)*, and the drop is set
by the M8 and M9 mesh and by how it is fed. The denser M5 straps over the
transition rows halve that layer's share and spread the current over twice as
many M4 to M5 vias.

Mesh and bumps
~~~~~~~~~~~~~~

The M8 and M9 mesh is fed at bump sites on a 50 um grid for each rail, so one
bump serves 2,500 um2. Over a transition macro that is 4.1 uA/um2 x 2,500 um2
= 10.2 mA a bump. Sign-off's ASAP7 reference point is 2.7% of drop at 1.6
W/mm2 with one source point a bump, and 1.3% with points spread across a 16 um
pad. Drop scales with current density, so at 2.86 W/mm2 these become 4.8% with
one point, which fails, and 2.3% with spread points *(estimate)*. We therefore
give each bump several feed points across its pad as ``power.sources``. That
leaves about 0.7% (5 mV) of the 3%, against about 1 mV for the straps.

For a 330 x 206 um core, each rail's 50 um grid gives about 7 x 4 sites, with
the VDD and VSS grids offset by 25 um. The chip's bump map sets the real sites.

The flow's own analysis of the built grid, with bump-site sources on a 50 um
grid for each rail and the macro power added, gave 2.76% on VDD and 2.75% on
VSS at SS (Trial clock tree and drop estimate on the placed design).
Sign-off's ir check comes with the routed design.


Closure plan
------------

Corners and margins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corner
     - FF, and hold is also checked at SS
   * - period, base
     - 1.149 ns (870 MHz)
   * - period, ECO
     - 1.111 ns (900 MHz)
   * - event period
     - 1.428 ns (700 MHz)
   * - setup uncertainty (3%)
     - 34.5 ps base, 33.4 ps ECO, 42.9 ps event
   * - hold uncertainty
     - 8 ps
   * - OCV, cells and nets
     - 5% early and late
   * - OCV, fakeram macros (typical view only)
     - 10% early and late
   * - shift mode
     - 10 ns, 300 ps setup uncertainty
   * - threshold voltages
     - flops and clock buffers LVT, repair may use RVT, LVT and SLVT, SLVT at
       most 35% of cells

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must
be within about 5% of the period before routing starts, which is a WNS of
-57 ps at 1.149 ns.

Next-state loop
~~~~~~~~~~~~~~~

Each engine's loop launches and captures at the same macro clock pin, so clock
skew is zero and common-path pessimism removal cancels the clock's OCV. Only
the data path counts.

.. list-table::
   :header-rows: 1

   * - item (ps)
     - 870 MHz
     - 900 MHz
   * - period
     - 1,149
     - 1,111
   * - setup uncertainty
     - -34.5
     - -33.4
   * - macro clock to ``rd_out``, 218 + 10% *(estimate)*
     - -239.8
     - -239.8
   * - macro ``addr_in`` setup, 50 + 10% *(estimate)*
     - -55.0
     - -55.0
   * - left for select logic and wire
     - 819.7
     - 782.8
   * - class select (five levels of 2:1), start select and about 80 um of wire,
       with 5% derate
     - -370
     - -370
   * - margin
     - 450
     - 413

The class register drives the select lines and settles early in the cycle,
so only the ``rd_out`` data path is critical.

Byte feed and class map
~~~~~~~~~~~~~~~~~~~~~~~

A byte leaves the engine's byte register, crosses to the class map near the
middle of the channel (up to about 60 um), goes through a 256-to-1 select of 5
bits, and comes back to the engine's class register. The estimate is about 600
ps of the 1,111 - 33.4 - 70 (launch) - 25 (setup) = 983 ps available at 900
MHz, so about 380 ps remain.

In-order check
~~~~~~~~~~~~~~

The check starts at the C-stage register, which holds the merged flow-context
word. It selects the flow's 32 bits from the word, subtracts ``E`` from the
cell's start and end, and classes the cell with the window compare, the flags
and the record count into the W-stage registers. We estimate about 0.7 ns for
this. The plan review's figure of 0.92 ns assumed the macro read
in the same cycle, and it stays the upper bound: 1,111 - 33.4 - 920 = 158 ps
at 900 MHz and 195 ps at 870 MHz. This is the closest logic path in the
block. The subtraction and the class logic are kept as shallow cones, with the
late signals near the cone's output, and the ECO may use majority-based
restructuring to move a late input closer still.

Handoff timing
~~~~~~~~~~~~~~

Each hop of the handoff is one cycle. The first, from the predecessor's end
register to the handoff register in the channel, is about 70 ps of launch, up
to about 100 um of buffered wire (about 80 ps) and 25 ps of setup, so about 175
ps.
The second, from the handoff register to the successor's ``addr_in``, is launch,
about 60 um of wire, the 10-bit flow compare, the 8-to-1 bus select, the
start-state select and 55 ps of macro setup, about 430 ps. Both fit easily in
1,078 ps. The fourth cycle of the allowance stays in reserve, as described in
Handoff above.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the clock
tree's insertion does not come out of the budgets. What is left inside the block
is the period less the outside share and the setup uncertainty. It must hold
the launching flop's clock to output, or the capturing flop's setup, and the
wire to the pin, at 5% derate.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside share
     - outside at 870 / 900 MHz (ps)
     - inside at 870 / 900 MHz (ps)
   * - ``in_*`` inputs
     - core
     - 45% input
     - 517 / 500
     - 597 / 578
   * - ``in_ready``
     - core
     - 50% output
     - 575 / 556
     - 540 / 522
   * - ``rq_*`` outputs
     - core
     - 55% output
     - 632 / 611
     - 483 / 467
   * - ``rq_ready``
     - core
     - 55% input
     - 632 / 611
     - 483 / 467
   * - ``core_rst_n``
     - core
     - 50% input
     - 575 / 556
     - 540 / 522
   * - ``match_*`` outputs
     - event
     - 40% output
     - 571
     - 814
   * - ``match_ready``
     - event
     - 40% input
     - 571
     - 814
   * - ``ev_rst_n``
     - event
     - 50% input
     - 714
     - 671
   * - ``scan_*``
     - core or event, shift
     - 40% input and output
     - 4,000
     - 5,700

``rq_*`` is the tightest, because the rescan queue sits across the die.
``rq_valid`` and the request fields therefore come straight from flops placed
near the west pins, and ``rq_ready`` goes to one flop. Every port register must
also sit close to the mean clock arrival, since its offset from the mean comes
out of the inside share. ``match_valid`` is low from the first cycle of an
event reset, so ``ev_rst_n`` reaches it through one gate. That port-to-port
path has 1,428 - 714 - 571 - 42.9 = 100 ps, and it must stay one gate next to
the east pins.

Hold
~~~~

Hold is checked at FF with 8 ps of uncertainty and 5% early derate. Every
fakeram input needs 50 ps of hold *(estimate)*, about 55 ps with the macro
derate, while a flop's clock to output at FF is about 29 ps. Every macro input
driven from a flop therefore needs about 35 ps of added delay, two or three
small buffers. That is about 2,750 inputs (the transition macros' write data,
write enables and chip enables, and every input of the other five macros), so
hold repair may add about 8,000 buffers. The transition macros' ``addr_in``
needs none, because it is driven from ``rd_out``, which is 196 ps late even at
10% early derate. These buffers are part of the placed count of about 50,000.

High-fanout nets
~~~~~~~~~~~~~~~~

The timing-driven global placement removes the synthesis buffer trees and its
repair builds them again, judging slew on placement estimates. On route-6 it
hung 120 loads of ``stale_all`` on one BUFx10, which the estimates put at
107 ps at FF. Routed, the net was 163 um long and its loads read 331.8 ps at FF
against Liberty's 320 ps, while the driver itself switched in 20 ps, so nearly
all of that slew was the wire's. A wire's share of the slew grows with its
resistance times the capacitance beyond it, and at a given density both grow
with the number of loads, so that share goes with the square of the load count.

The repair in global placement is therefore held to 48 loads a net
(``set_max_fanout`` in ``flow/place_fanout.tcl``). At the density of the
120-load net, 48 loads give about 331 x (48/120)^2 = 53 ps at FF, which keeps
the count's share under a fifth of the limit, and 64 loads would give 94 ps.
Route-6's placement had 323 signal nets above 48 loads. The count does not cover a net whose loads are spread
wide: on route-6 a net of 26 loads over 41 x 67 um routed to 193 um and read
301 ps at FF, and such nets are left to the slew repairs.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's last repair runs on global-route parasitics, and the extracted
wires are slower: route-3 read +5.4 ps of setup slack there and -31.9 ps at
sign-off. The routed database therefore gets a repair stage of its own
(``flow/eco_repair.tcl``) before the finishing steps. It extracts the wires
with the kit's extraction rules and via resistances, as sign-off does, and
repairs slew (20% margin), capacitance (10%), setup (25 ps) and hold (20 ps)
at SS and FF. ``scan_en`` gets its zero hold budget in that session, so that the
shift-mode paths to the SE pins are repaired with the functional ones, and
every port that meets logic directly gets a buffer, since the chains are
relinked after the flow's own port buffers. A clock gate or leaf buffer whose
register clock pins pass 68 ps of slew at SS is made larger first (ICGx4 to
ICGx5, then ICGx8DC), because sign-off holds clock pins to 60 ps at TT and
route-5's worst pin read 69.1 ps at TT and 82.4 ps at SS. Only new and
resized cells move, and then every net is routed again on new guides.
Given the standing wires as ordinary nets, the router counted 1.5 million
markers within a fifth of its first pass, with the changed nets' guides
alone as with every net's (Repair with standing wires). Held as fixed metal
instead, as the 900 MHz rounds hold them (below), route-9's 19,493 changed
nets took about 20 minutes a pass, two thirds of a pass over every net, and
had 1,773 markers left after two passes; that route was not finished
(Repair with standing wires, section Standing nets as fixed metal). The
repair's route therefore still lays every net again.

The margins cover what that route changes. On route-6 the repair left
+10.9 ps of setup and +5.0 ps of hold, and sign-off read -2.1 and -8.7 ps
after the route, so the worst endpoints moved by 13.0 and 13.7 ps. One net's
slew rose 19% (278.5 to 331.8 ps at FF). A setup margin of 25 ps, a hold
margin of 20 ps and a slew margin of 20% cover these shifts with a few ps to
spare. On route-8 the route moved the worst setup endpoint by 13.9 ps
(+1.7 to -12.2 ps), within the margin, but the setup margin was no longer
there when the route began: the hold pass, which kept setup only above
zero, had spent 24 of its 25 ps. The hold pass therefore works to the same
setup margin as the setup pass.

The extraction must reach every net. Our clock tree names each net after the
buffer that drives it, and the SPEF reader takes a node of such a net
(``ctree_leaf_29:97``) for a pin of that instance and leaves the net on
estimates. The stage therefore renames these nets first
(``flow/net_names.tcl``), and it stops when any driven net lacks extracted
parasitics. Route-5's repair ran before this check existed, with 2,243 clock
nets on estimates, and saw the launch clock of the worst FF hold link at
119 ps where sign-off reads 237 ps.

The route of every net moved the worst setup endpoint by 13 to 23 ps
(route-6 and route-9), and a clean rebuild's repair reached only +22.2 ps
before that route, since detailed routing does not repeat exactly. The
finishing step therefore mends what the route leaves (``flow/touchup.tcl``,
run by the fill step's hook). The routed database is extracted in a session
of its own, and on that SPEF every cell on a setup path under 5 ps at SS
goes to SLVT, then every cell on a hold path under 5 ps at FF goes one
threshold slower where its setup slack is at least 10 ps. These are the
900 MHz round's threshold steps at the base period, except that the hold
step goes one pass at a time and takes back a pass that leaves setup below
its start and the margin, since it judges each cell alone. Threshold twins share
footprint and pins, so no cell moves and no wire changes, and registers,
macros and the clock tree are left alone. The 5 ps margins rest on the
agreement of our extraction with sign-off's, which read the same worst
slacks on eco900-r9b (+3.0 ps setup, +6.8 ps hold). Where nothing lies under
the margins, the routed database goes on unchanged.

ECO to 900 MHz
~~~~~~~~~~~~~~

The netlist freezes at 870 MHz. Going to 1.111 ns takes 38 ps from every path,
3.3% of the period, and the uncertainty shrinks by 1.1 ps. Every path with
less than 37 ps of slack at the base period must be mended by the ECO. A round
may resize, re-threshold, buffer or move standard cells. It adds no flop and
touches no clock-tree cell, macro, pin or power-grid shape. The RTL,
floorplan, macros, pins, power grid and clock tree stay frozen, and so does
the logic, apart from the restructuring below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - base count
     - the standard cells (taps, fill and macros aside) of the routed base
       that round 1 starts from: 110,751 in route-10's and route-11's final
       databases
   * - cap on changed instances, all rounds together
     - 3% of the base count, rounded down: 3,322 for route-10 and route-11
   * - what counts
     - every instance added, removed, resized, re-thresholded or moved, once

Each round is a script in eco/ that runs on a copy of the database before it,
round 1 on the routed base's final database, and prints its own counts and
the running total. It stops above the cap. Round 1 takes the base count from
the database that it starts on, because detailed routing does not repeat
exactly and a base that ``make`` rebuilds may differ by a few cells (route-8
had 110,757, route-9 110,767, route-10 110,751). Each round writes the count
that it used beside its database (``6_0_edit.base``). The sign-off
configuration at 900 MHz states the cap as the maximum of its goal
``eco_instances``, and ``make signoff-900`` first runs
``scripts/eco900_limits.py --base-count`` on the last round's count, which
stops the sign-off unless that maximum is 3% of the count, rounded down.
Given the count without ``--check``, the script writes the maximum. A round
writes its database into a flow variant of its own (``eco900_1``), where the
flow's final report and GDS follow. The base database is never written.

A round first takes every cell on a path under the setup margin at SS to
SLVT, in up to eight passes. A cell and its twins at the other thresholds
share footprint and pin shapes, so no wire moves. A path whose cells are all
SLVT already then gets larger cells of the same threshold: each cell on the
worst path to an endpoint under the margin is tried at every larger drive of
its family, and the one change that gains the most at that endpoint stays,
unless it leaves another endpoint worse than the step's start and below the
margin, up to 40 cells a round. Where no larger cell gains any more and an
endpoint is still under the margin, the resizer's setup repair runs on the
endpoints under the margin. It may split a net's loads with a buffer, put
a buffer in a long net or size the cells it meets, with the cells that the
flow may use, and it makes no pin swap and no gate clone, so that each of
its changes is a new buffer or a new master as the count reads them. Then a
cell on a path under the hold margin
at FF goes one threshold slower where the setup slack through it is at least
twice the setup margin. Both margins are 5 ps.

The new and larger cells are legalized with every other cell locked, and
the nets of those cells lose their wires. ``eco/route.tcl`` then routes them, in a
session of its own, around every standing wire (``flow/keep_wires.tcl``):
each standing net is made special for the route, with a special-wire copy
of each of its shapes, which the global and detailed routers take as fixed
metal, and its own wire is detached; afterwards the copies go, the wires
are attached again and a checksum of every standing wire's encoding must be
what it was. The access points that the flow's router stored are cleared
first: with them, the router stopped on writing its own at the end (out of
memory, or a segmentation fault). The route puts the fill back, writes its
database, then extracts it and reports its slack. It stops if any cell
other than fill changed, if the router leaves a marker or an antenna
violation, or if a standing wire changed. No clock-tree cell changes, so no
clock net is routed again.

The router holds its new wires to the corner-to-corner spacing of M2 and
M3 (20 nm) among the nets that it routes, but not against the held nets'
shapes, and its own checker, run in the routing session, still sees those
nets as fixed metal and finds nothing. ``eco/route.sh`` therefore checks
each route in a new session (``eco/route_check.tcl``), with the router's
checker in a box 1 um around every routed net, and keeps each marker that
names a routed net. If there is one, the nets are routed again from the
round's database with a routing obstruction over each shape of the held
net within one track pitch of every marker found so far, exactly the
shape's size, because the router spaces its wires from an obstruction by
the layer's rules. A marker of an end-of-line rule, or one within the
routed nets, also gets an obstruction over its own box, 1 nm larger on
each side, since an obstruction does not carry the end-of-line keep-out
of the line end that it copies. A corner marker's own box is not
obstructed: it ends on the routed net's shape, and where that shape is a
pin access pad the router cannot clear it. The obstructions are removed
before the database is written. The route stops after five routes with
markers left.

A larger cell's pin can also come to lie under a held net's wire, which the
router may not move, and then the short stays through every pass. When a
route ends with markers, each held net that a marker names together with a
routed net is released: the next route destroys its wire and routes it with
the round's nets. A clock net is never released, since the tree stays as
built.

The extraction rewrites every wire of the database that it reads, in its
own order and without the router's patches, and a GDS streamed from such a
database lost shapes. The round therefore reads an extraction made in a
session that writes no database (``eco/extract.tcl``), and the route writes
its database before it extracts. That extraction reads the same setup
figure as sign-off's (route-6: -39.0 ps in both), so the margins only cover
what the round does not time: the TT corner, the shift mode, the scan
enable's paths and the new wires.

Sign-off at 900 MHz has a configuration of its own. Its limits are the
locked ones with ``core_clk`` at 1.111 ns and 33.4 ps of setup uncertainty
(3%, rounded up to 0.1 ps as in the SDC), and its ``[frozen]`` table holds
the last round against the routed base: ports, pins, pin order, outline,
clock tree and logic. The functional SDC takes the period from
``CORE_PERIOD_PS``, so the 870 MHz constraints are unchanged, and the power
workload runs the bench with ``core_clk`` at 1.111 ns.

The handoff compare and the dispatcher's issue compare (the sequence
compare) may be restructured into majority form, to move a late input
closer to the cone's output. A round that does so must name the cone that
it replaces and the proof that covers it, and the ``[frozen]`` table then
lists the cone as an exception to logic. No round does so yet.

On route-6, an OpenSTA session on sign-off's extracted parasitics at SS, in
functional mode, reads -2.1 ps at 1.149 ns, as sign-off does, and 215
endpoints with less than 38 ps of setup slack. At 1.111 ns 197 endpoints
fail, WNS -39.0 ps and TNS -2,166.9 ps. Route-5 had 222 endpoints under 38
ps. The ECO's rounds start from route-6's paths.


Verification
------------

The testbench is written from the interface page and checks every record
against the reference model's expected output. Its runs are ``test=workload``
(the throughput figure and the power activity), ``test=mixed``,
``test=config`` (with the header errors at its end), ``test=handoff``,
``test=handoff_busy`` (short cells of one flow while every other engine is
busy), ``test=handoff_full`` (runs of ten short cells while every engine is
busy, with ``+ev_locked``, which runs ``ev_clk`` at the core period with a
fixed phase so that the pairs are timed at the port with no crossing
allowance), ``test=far_record`` (in-order cells beside a record at the far edge of
the window), ``test=completion_order`` (handoff successors that end
while their predecessors' completions wait unraised, run after
``far_record``), ``test=pressure``, ``test=reset_core``, ``test=reset_ev`` and
``test=reset_both``, each with its case files in tests/cases. A run can play
several cases in turn, each after the first from a reset of both sides. Each reset is
tested alone in mid-traffic, with an access in the first cycle after it ends,
and both resets at the minimum length of 8 cycles, alone and together, from a
random start and at event-reset offsets of 0 to 3 cycles, so that each cycle
of a FIFO transfer is hit. The review findings and the test or run that covers
each one are in the plan review table.
