Bolero-SPT interface
====================

This page gives everything that can be seen at the ports of ``bolero_spt``:
the signals, the cell and configuration formats, the records on the match
output, the rescan queue, the counters and the behaviour in reset. A
testbench written from this page alone must be able to predict every record
that leaves the block, up to the order that the page declares free.

Ports
-----

All ports except the match output and ``ev_rst_n`` are sampled or driven on
the rising edge of ``core_clk``. The match output and ``ev_rst_n`` belong to
``ev_clk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 870 MHz (900 MHz after the timing ECO), at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, asserted and released on ``core_clk``
   * - ``ev_clk``
     - in
     - 1
     -
     - event-fabric clock, 700 MHz
   * - ``ev_rst_n``
     - in
     - 1
     - ev_clk
     - event-side reset, active low, asserted and released on ``ev_clk``
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - the block takes the beat; driven from a flop
   * - ``in_sop``
     - in
     - 1
     - core_clk
     - first beat of a cell; the tags below are valid on it
   * - ``in_eop``
     - in
     - 1
     - core_clk
     - last beat of a cell
   * - ``in_cfg``
     - in
     - 1
     - core_clk
     - the cell is a configuration cell (valid with ``in_sop``)
   * - ``in_flow``
     - in
     - 10
     - core_clk
     - flow index (valid with ``in_sop``)
   * - ``in_seq``
     - in
     - 32
     - core_clk
     - TCP sequence number of the cell's byte 0 (valid with ``in_sop``)
   * - ``in_len``
     - in
     - 7
     - core_clk
     - cell length in bytes, 1 to 64 (valid with ``in_sop``)
   * - ``in_data``
     - in
     - 64
     - core_clk
     - payload, the beat's first byte in bits 7:0
   * - ``rq_valid``
     - out
     - 1
     - core_clk
     - a rescan request is offered
   * - ``rq_ready``
     - in
     - 1
     - core_clk
     - the rescan queue takes it
   * - ``rq_flow``
     - out
     - 10
     - core_clk
     - flow to rescan
   * - ``rq_seq``
     - out
     - 32
     - core_clk
     - sequence number from which software must rescan
   * - ``rq_state``
     - out
     - 8
     - core_clk
     - automaton state at ``rq_seq``
   * - ``rq_reason``
     - out
     - 3
     - core_clk
     - why the flow left the hardware path (table below)
   * - ``match_valid``
     - out
     - 1
     - ev_clk
     - a record is offered
   * - ``match_ready``
     - in
     - 1
     - ev_clk
     - the event fabric takes it
   * - ``match_data``
     - out
     - 72
     - ev_clk
     - match record or read response
   * - ``scan_en``
     - in
     - 1
     - core_clk, ev_clk
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - static test mode; holds both internal resets released
   * - ``scan_in``
     - in
     - 12
     - core_clk, ev_clk
     - chain inputs; chains 0 to 10 shift on ``core_clk``, chain 11 on ``ev_clk``
   * - ``scan_out``
     - out
     - 12
     - core_clk, ev_clk
     - chain outputs; tied low in the RTL and connected by the flow

Every valid/ready pair follows the usual rule: a transfer happens in a cycle
where both are high, and a source that raised valid keeps it and its data
unchanged until the transfer. A beat is taken only in a cycle where
``in_valid``, ``in_ready`` and ``core_rst_n`` are all high, because
``in_ready`` comes from a flop and is still high in the first cycle of a core
reset.

Cells
-----

A cell is ``ceil(in_len / 8)`` beats. The first beat carries ``in_sop`` and the
tags, the last carries ``in_eop``, and a one-beat cell carries both. Byte ``k``
of the cell is bits ``8*(k%8)+7 : 8*(k%8)`` of beat ``k/8``. Bytes past
``in_len`` in the last beat are ignored. Back-to-back cells need no idle cycle
between them.

A cell is dropped and the header-error counter is incremented when:

* ``in_len`` is 0 or greater than 64,
* a beat without ``in_sop`` arrives while no cell is open (each such beat counts once),
* ``in_sop`` arrives while a cell is open (the open cell is dropped and counted, and the new one starts),
* ``in_eop`` arrives on another beat than the last one that the length gives, or is missing on that beat (the cell is dropped at that beat, and later beats without ``in_sop`` count as above),
* a configuration cell has an unknown opcode or a length that differs from its command's.

A first beat with a bad length opens no cell, so each later beat of that cell
counts as a beat without ``in_sop``.

Payload cells
~~~~~~~~~~~~~

Each flow has an expected sequence number ``E``, an automaton state and an
*armed* flag. A payload cell of an armed flow, with start ``S`` and length
``L``, is classed in serial-number arithmetic on 32 bits, where ``d = S - E``
as a signed 32-bit number:

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - action
   * - in order
     - ``d = 0``
     - scanned from the flow's state; ``E`` becomes ``S + L``
   * - overlapping
     - ``d < 0`` and ``S + L - E > 0``
     - scanned from the flow's state, from byte ``E - S`` on; ``E`` becomes ``S + L``
   * - old
     - ``d < 0`` and ``S + L - E <= 0``
     - dropped; the old-cell counter is incremented
   * - early
     - ``0 < d`` and ``d + L <= 32704``
     - scanned once from each candidate start state and kept as an early record
   * - far
     - ``d + L > 32704``
     - the flow goes to rescan with reason 5

A cell of a flow that is not armed sends that flow to rescan with reason 6,
with ``rq_seq`` set to the cell's start and ``rq_state`` 0, unless the flow
is already waiting for rescan. The flow's ``E`` and state are unchanged.
While a flow waits for rescan (from any reason until the next flow write),
every cell of it is dropped and counted in the rescan-drop counter.

The automaton has 256 states and 32 byte classes. The byte-class map gives
each byte value a class, and the transition table gives for each state and
class the next state. Scanning byte ``b`` in state ``s`` moves to
``T[s][C[b]]``. A state at or above the *first accepting state* ``A`` is
accepting. A cell reports its *first match*: the first byte after which the
state is accepting, with the sequence number of that byte and the state
reached. Later accepting bytes of the same cell report nothing.

Early cells and resolve
~~~~~~~~~~~~~~~~~~~~~~~

An early cell is scanned once from each of the ``K`` configured candidate start
states (``K`` from 1 to 4), and the end state and first match of every pass
are kept in an early record. A flow holds at most 8 early records, and the
block holds 256. When the flow's in-order data reaches the start of a record
(``E`` equals the record's start), resolve compares the flow's true state with
the candidates. If candidate ``k`` equals the true state, the record stands
for a scan from the true state: its first match from pass ``k`` is reported,
and ``E`` and the state advance past the record. Resolve then tries the next
record in sequence order. When several candidates equal the true state, the
lowest ``k`` is taken. When two records start at ``E``, the longer is applied
first, and of two of the same length the one from the later cell.

A record that lies wholly before ``E`` when it is examined is discarded
without a report, stale or not (its bytes were scanned in order by another
cell). The flow goes to rescan when, at resolve:

.. list-table::
   :header-rows: 1

   * - reason
     - ``rq_reason``
     - case
   * - no candidate
     - 1
     - no candidate of the record at ``E`` equals the true state
   * - overlap
     - 2
     - a record starts before ``E`` and ends after it
   * - stale
     - 3
     - a table write came between the record's scan and its resolve
   * - record limit
     - 4
     - a ninth record of one flow, or no free record in the block
   * - far
     - 5
     - an early cell past the window of 32,704 bytes
   * - unarmed
     - 6
     - a cell of a flow that is not armed

Records before ``E`` are examined first, so one that ends after ``E`` gives
reason 2 even if stale. A stale record at ``E`` gives reason 3 whatever its
candidates.

A rescan request carries the flow, ``E`` and the true state at ``E``. All of
the flow's records are freed, and its later cells are dropped until a flow
write re-arms it. A request is made only when none of the flow's cells is
being scanned, so ``rq_state`` is the state at ``rq_seq``. Reasons 4 and 5
from a cell of a flow that still has cells in flight wait for them. A flow
leaves at most one request for each arming.

Nothing ages early records. The records of a flow whose gap never fills stay
until the flow goes to rescan or a flow write frees them, so software must
find such flows with a flow read (bits 45:42) and free them with a flow write.

Configuration cells
-------------------

A configuration cell has ``in_cfg`` high on its first beat. Beat 0 is the
command word, and the later beats carry write data. A configuration cell
waits until every cell before it has finished scanning and every record of
those cells is in the match FIFO, then runs. Cells after it see its effect.
Its response records enter the FIFO before any record of a later cell. The
match of an early cell before it can still come out later, when that record
is resolved.

Command word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 7:4
     - zero
   * - 15:8
     - tag, copied into every response record
   * - 31:16
     - index
   * - 63:32
     - immediate

Bits that a command does not use are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - length
     - index and immediate
     - data beats
     - responses
   * - 1
     - class write
     - 48
     - index 1:0 = block ``b``
     - beats 1 to 5 as one 320-bit word, low beat first; entry ``64b + j`` in bits ``5j+4 : 5j``
     - none
   * - 2
     - class read
     - 8
     - index 1:0 = block ``b``
     -
     - 8 words; word ``w`` data bits ``5j+4 : 5j`` = entry ``64b + 8w + j``, j = 0 to 7
   * - 3
     - row write
     - 40
     - index 7:0 = state ``s``
     - beats 1 to 4; next state of class ``c`` in byte ``c % 8`` of beat ``1 + c/8``
     - none; written into every engine's table copy
   * - 4
     - row read
     - 8
     - index 7:0 = state ``s``, index 10:8 = engine
     -
     - 8 words; word ``w`` data bits ``8k+7 : 8k`` = next state of class ``4w + k``, k = 0 to 3; an engine number of ``NUM_ENGINES`` (the top level's parameter) or more reads zero
   * - 5
     - candidates write
     - 8
     - index 2:0 = count ``K`` (1 to 4; 0 is taken as 1, 5 to 7 as 4); immediate byte ``k`` = candidate ``k``
     -
     - none
   * - 6
     - accepting write
     - 8
     - immediate 7:0 = first accepting state ``A``
     -
     - none
   * - 7
     - parameter read
     - 8
     -
     -
     - 1 word: data 31:0 candidates (byte ``k`` = candidate ``k``), 34:32 ``K``, 47:40 ``A``
   * - 8
     - flow write
     - 16
     - index 9:0 = flow; immediate = ``E``
     - beat 1: bits 7:0 state, bit 8 armed
     - none
   * - 9
     - flow read
     - 8
     - index 9:0 = flow
     -
     - 1 word: data 31:0 ``E``, 39:32 state, 40 armed, 41 waiting for rescan, 45:42 early records held
   * - 10
     - counter read
     - 8
     -
     -
     - 1 word: data 15:0 header errors, 31:16 old cells, 47:32 rescan drops
   * - 11
     - counter clear
     - 8
     -
     -
     - none

A flow write frees every early record of the flow without a report, clears a
waiting rescan, and sets ``E``, the state and the armed flag. Writing
armed = 0 disarms the flow. A class, row, candidates or accepting write marks
every early record held in the block as stale. Counters are 16 bits and stop
at 65,535. Header errors are counted as their beats are taken, so a counter
read or clear covers every beat taken before it runs, which can include beats
after the command. The class map and transition table are not reset, so
software writes them after power-up. After a core reset ``K`` is 1, all four
candidates are state 0 and ``A`` is 255.

Match output records
--------------------

.. list-table::
   :header-rows: 1

   * - bits
     - match record
     - read response
   * - 71:70
     - 0
     - 1
   * - 69:60
     - flow
     - tag in 69:62, word number in 61:56
   * - 59:28
     - sequence number of the matching byte
     - data 55:0
   * - 27:20
     - accepting state
     -
   * - 19:0
     - zero
     -

Data bits that a response does not use are zero.

Order on the match output:

* the records of one flow leave in sequence order;
* the records of different flows are in no fixed order;
* the responses of a configuration cell leave in word order, after the
  records of every cell before it (early records that are still unresolved
  aside) and before the records of every cell after it.

Throughput
----------

Each engine scans one byte a cycle, and eight engines give 8 bytes a cycle
for full-size cells of different flows. Full rate needs cells of 32 bytes or
more on average: smaller cells are handled correctly and hold ``in_ready``
low more often. An early cell takes ``K`` passes.

A flow's next in-order cell starts its first lookup at most 4 cycles after its
previous cell's last lookup, unless the flow waits for resolve, so the records
of two back-to-back in-order cells of one flow leave at most ``L`` + 3 core
cycles apart (``L`` bytes scanned in the second cell), plus up to 2 ``ev_clk``
cycles of the crossing. A cell is dispatched only after its last beat, so a
cell that arrives after that point starts as soon as it is ready, as a lone
cell offered at the same moment would. Back-to-back 1-byte cells of one flow
leave every 3 to 4 core cycles, and every 4 when every other engine is busy.

Reset
-----

Both resets are active low and synchronous to their own clocks.

A core reset clears the core side: every cell in the buffer and in the
engines, every early record, every flow (all flows become unarmed with
``E`` = 0 and state 0), the counters and the match FIFO, and it sets ``K``,
the candidates and ``A`` to their reset values (section Configuration cells).
Records still in the FIFO at the moment of a reset are lost. The class map
and transition table keep their contents. A class write that the reset
interrupts may be left partly written; software writes it again. ``in_ready``
is low from the second cycle of the reset until the clearing sweep of 256
cycles after the release ends, and ``rq_valid`` is low from the second cycle of the reset. Counting
the rising edges of ``core_clk`` at which ``core_rst_n`` is high, ``in_ready``
rises at the 258th, so the first beat can be taken at the 259th. No beat is
taken while ``core_rst_n`` is low. The event side sees no record from the
moment it learns of the reset until the FIFO is empty again on both sides,
and no record made before the reset leaves after it.

An event reset clears the event side and flushes the FIFO. Records in the FIFO
are lost. The core side sees the FIFO as full while the flush lasts, so
records made then wait in their units, and no record is lost after the
flush ends. ``match_valid`` is low from the first cycle of the reset.

Each reset must be held low for at least 8 cycles of its own clock. A reset
of one side may start at any time, also in the middle of the other side's
reset or of a FIFO transfer.
