Bolero-SPT plan review
======================

The plan was checked against the block specification. Concrete cases were
worked through it and its budgets were recomputed, and each fault found is
listed below with the case that fails, the fix or the reason for none, its
severity and the test or run that covers it. The plan was fixed before any
RTL was written. DR-13 to DR-17 came from a second pass over the fixed
plan. DR-18 to DR-22 are faults found in the laid-out design, and DR-23 to
DR-27 came from a review of the changed dispatcher by a pass that had only
the requirements and the changed specification. DR-28 and DR-29 were found
by the handoff cases with every engine busy, and the mend of DR-28 was
checked by a pass that had only the changed specification and its RTL. Bench runs are named by their ``test=`` argument, with their stimulus
and expected output in tests/cases, and ``make model`` runs the two Murphi
models.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - fix, or reason for none
     - severity
     - covered by
   * - DR-1
     - early cell at S+64, then the in-order cell at S completes and resolve
       never starts
     - the in-order cell that reaches a record makes the flow due, and
       resolve runs once no cell is in flight
     - high
     - ``test=mixed``, ``make model`` (pipeline)
   * - DR-2
     - resolve applies the record at S+128 to the state at S+64, and the
       second cell's completion overwrites it
     - resolve and rescan wait until no cell of the flow is in flight and its
       state is written
     - high
     - ``test=mixed``, ``make model`` (pipeline)
   * - DR-3
     - a table write between an early scan and resolve, and resolve takes the
       end state from the old table
     - every table write marks the records stale, and a stale record sends
       the flow to rescan
     - high
     - ``test=config``
   * - DR-4
     - a successor on any free engine costs two idle cycles a handoff, 7,000
       bytes per kilocycle at best
     - the successor chains in its predecessor's second slot and starts at
       t+1
     - high
     - ``test=workload``
   * - DR-5
     - a successor in a busy engine's second slot misses the end-state
       broadcast, and starts wrong or hangs
     - successors go only to the predecessor's engine or an idle one, which
       latches the state
     - high
     - ``test=mixed``, ``make model`` (messages, pipeline)
   * - DR-6
     - with ``match_ready`` low, a later match overtakes or splits a read
       response
     - the dispatcher waits for the whole response, and the arbiter grants in
       order of creation
     - medium
     - ``test=config``, ``test=pressure``
   * - DR-7
     - a beat in the first cycle of a core reset is taken and lost
     - beats are taken only with ``core_rst_n`` high
     - medium
     - ``test=reset_core``, ``test=reset_both``
   * - DR-8
     - an early cell at E+32,768 reads as -32,768 in 16 bits and is dropped
     - early cells end within 32,704 bytes of E, and resolve uses the
       unsigned distance
     - medium
     - ``test=mixed``
   * - DR-9
     - 16-byte cells need 1.5 macro accesses a cycle, and a late write-back
       is read stale
     - a write buffer holds unwritten words and is read first
     - medium
     - ``test=mixed``, ``make model`` (pipeline)
   * - DR-10
     - sinks 413 um from the southwest root take about 380 ps against 350
     - FIFO and arbiter moved east and our own tree from the pin, which still
       misses at SS (open)
     - medium
     - clock tree runs in the run table, our own clock tree report
   * - DR-11
     - 2.9 W/mm2 over the transition macros, 4.8% of drop with one feed point
       a bump
     - denser straps there, an M8 and M9 mesh and several feed points a bump
     - medium
     - the flow's drop estimate after the grid, sign-off's ir check
   * - DR-12
     - the cell limit passes a synthesis at twice the plan
     - none, since the limit is a ceiling against a runaway synthesis and we
       count the size ourselves
     - medium
     - first synthesis and placement counts in the run table
   * - DR-13
     - resolve runs while the gap-filling cell waits in the dispatcher for an
       engine
     - each flow counts its cells from classification until their state or
       record is written
     - high
     - ``test=mixed``, ``make model`` (pipeline)
   * - DR-14
     - two swapped first cells of an unarmed flow, and the earlier one is
       never scanned
     - only a flow write arms a flow, and a cell of an unarmed flow asks for
       a rescan
     - high
     - ``test=mixed``, ``make model`` (messages)
   * - DR-15
     - a core reset clears the write pointer first, and the event side sends
       an old record again
     - no pointer is cleared until both sides have stopped
     - medium
     - ``test=reset_core``, ``test=reset_ev``, ``test=reset_both``, sign-off's
       crossing check
   * - DR-16
     - a cell short of the flow's first record makes the flow due, and the
       next cell starts after t+4
     - the flow becomes due only when a cell reaches its nearest record's
       block
     - medium
     - ``test=mixed``, ``make model`` (pipeline)
   * - DR-17
     - a burst of 32 cells of one flow holds all eight engines
     - such a successor waits in the dispatcher, with first claim on its
       predecessor's second slot
     - medium
     - ``test=mixed``, ``test=handoff``, ``make model`` (pipeline)
   * - DR-18
     - with seven engines the record port skips the engine served last, a
       lone early record is never written and the block hangs
     - the arbiter's search and pointer wrap at ``NUM_ENGINES``
     - high
     - ``make engines7`` (CI step engines7)
   * - DR-19
     - in-order cells of 1 to 3 bytes of one flow leave 13 to 15 cycles
       apart, and a successor that arrives near its predecessor's end
       starts about 12 cycles after it
     - ownership and a predecessor handle decide chain or handoff, tiny
       successors take the handoff, completions go first and skip the
       macros while a later cell is in flight
     - medium
     - ``test=handoff``
   * - DR-20
     - 32 cells of one flow fill the pool with waiting successors, and
       other flows wait about 1,500 cycles (DR-17's fix was not enough)
     - a flow keeps at most one waiting cell in the pool, the rest are
       parked in a list of its own
     - medium
     - ``test=handoff`` (two bursts)
   * - DR-21
     - the crossing's exceptions ran from clock to clock, so in shift mode
       the paths from ``scan_en`` into the event side had no hold check
     - the exceptions end on the synchronizers' first stages and the FIFO
       words
     - medium
     - sign-off's constrained and exceptions checks, shift mode
   * - DR-22
     - a netlist started unknown keeps ``match_valid`` unknown, because the
       flush phase has no reset of its own, and the four-state check ran on
       RTL only
     - a core reset puts the phase at stop A, and the four-state check runs
       on each grade's final netlist
     - medium
     - own check xcheck in ``make signoff``
   * - DR-23
     - two completions of one flow taken in consecutive cycles both skip
       the macros, and the flow's state is never written
     - the skip counts off the flow's completions already in the pipeline
     - high
     - ``test=mixed``, both runs; ``make model`` (both)
   * - DR-24
     - an early cell behind the predecessor passes as its owner, or an
       overlapping successor waits for a broadcast that never matches
     - the plan's words: early cells end ownership, the handoff compares the
       first scanned byte (the RTL already did both)
     - low
     - ``test=handoff``, ``test=mixed``
   * - DR-25
     - a tiny successor waits for an idle owner while every engine is busy,
       a cell is dispatched only after its last beat, and a cell of another
       flow behind the predecessor takes the chain away
     - tiny successors chain when no engine is empty, into the owner's third
       slot if need be, cell ends on one engine are four cycles apart behind
       a completion queue of two, short cells' reads go first, the handoff no
       longer needs the predecessor to be last, and the limit is stated from
       the later of the predecessor's end and the successor's readiness
     - medium
     - ``test=handoff``, ``test=handoff_busy``
   * - DR-26
     - the pool, park store and tracker fill while a dispatch waits in the
       pipeline
     - every capacity stall is taken before R, and a parked cell goes into
       the pool before a new one
     - medium
     - ``test=handoff``, ``make model`` (both)
   * - DR-27
     - an early record 32,703 bytes ahead aliases the 9-bit block of ``E``,
       and each in-order cell in that block makes the flow due again
     - the record's block is taken as a distance ahead of ``E``'s block,
       which is 0 to 511 over the whole window
     - low
     - ``test=far_record``
   * - DR-28
     - every engine ends cells, and a short cell's record and end broadcast
       wait behind the completion of the cell before it on its engine, which
       waits 4 to 5 cycles at the flow context
     - the output queue drives the match and the end broadcast alone, and
       completions wait in a queue of their own, a handoff successor's
       behind the completions that its predecessor's engine held unraised
     - medium
     - ``test=handoff_full`` with ``+ev_locked``
   * - DR-29
     - seven engines all busy, a short successor parked behind its flow's
       waiting cell leaves the park store after other flows' parked cells and
       starts its first lookup 5 cycles after its predecessor's last
     - the park store releases the flows whose last issued cell is short
       first
     - medium
     - ``make engines7`` (``engines7_full``)

Findings
--------

**DR-1.** Flow f expects S. An early cell at S+64 is dispatched, then the
in-order cell at S, which completes while the early cell is still in its
passes. Nothing started resolve later, so every later cell of f was early
until the record limit sent f to rescan. *Fix:* the in-order cell that
reaches a record makes the flow due, its later cells wait, and resolve runs
once the flow has no cell in flight. The mixed case sends the pair with and
without later cells.

**DR-2.** Two in-order cells at S and S+64 with a record at S+128. The first
completed, resolve applied the record against the state at S+64, and the
second cell's completion then overwrote the result. A rescan made by the
dispatcher likewise sent ``rq_state`` early and freed a record still being
scanned. *Fix:* resolve and every rescan start only when none of the flow's
cells is in flight and its state has reached the flow context. The
dispatcher only marks the flow. The mixed case has both streams, and a
record of another flow that reuses the freed entry.

**DR-3.** Candidates 0, 5, 9 and 17, an early cell scanned, then candidate 2
written as 12. The gap-filling cell ends in 12, and resolve took the end
state that was computed from 9. *Fix:* every table write marks every
allocated record stale, and a stale record sends the flow to rescan (reason
3). A flow write frees the flow's records without a report, and the barrier
waits for the flow-context buffers to drain. The config case writes each
table with records pending and writes a flow that holds records.

**DR-4.** 7,990 bytes per kilocycle leaves 0.08 idle cycles per 64-byte
cell. Putting a successor on any free engine cost two idle cycles per
handoff, and seven engines cap the figure at 7,000. *Fix:* a successor
chains in its predecessor's own second slot and starts at t+1, other flows
pass a waiting cell, and the goal scales with ``NUM_ENGINES``. The workload
run prints the figure and fails below the goal.

**DR-5.** Engine 1 runs a long early cell and successor B of cell A (engine
0) sits in engine 1's second slot. A's end state is broadcast while engine 1
is busy, so B later starts from a wrong state or hangs. *Fix:* a successor
goes only to its predecessor's engine or to an idle engine, and a waiting
engine latches the state when the flow tag and end sequence match. The bench
times back-to-back cells of one flow against the four-cycle handoff, and the
burst of DR-17 fills the predecessor's second slot.

**DR-6.** With ``match_ready`` low, a read response waited in the
configuration unit while a later cell made a match, and the arbiter could
send the match first or split the response. *Fix:* the dispatcher resumes
only when the response's last record is in the FIFO, and the arbiter grants
in the order in which records were made. The pressure case stalls
``match_ready`` while reads are outstanding.

**DR-7.** ``in_ready`` comes from a flop, so it is still high in the first
cycle of a core reset, and a first beat or a command would be taken and
lost. *Fix:* a beat is taken only with ``core_rst_n`` high, and the
classifier holds ``in_valid`` low in reset. The reset cases offer a beat in
the first reset cycle and in the first cycle after the sweep.

**DR-8.** An early cell at E+32,768 passed the 32-bit window but read as
-32,768 in 16 bits, so resolve discarded it. *Fix:* an early cell must end
within 32,704 bytes of E, and resolve uses the unsigned 16-bit distance from
E. The mixed case sends one-byte early cells at E+32,703 (kept) and
E+32,704 (rescan with reason 5).

**DR-9.** At 16-byte cells the state macro needed 1.5 accesses a cycle, and
a delayed write-back outlived the bypass, so a cell could be classed against
a stale sequence. *Fix:* a write buffer holds every word that has not
reached its macro, every read looks there first, and both macros are read
together, so an in-order cell costs about three cycles of the flow-context
pipeline. Full rate holds down to 32-byte cells, and smaller cells slow
``in_ready``. The mixed case sends 8-byte cells of one flow back to back.

**DR-10.** Sinks at the east edge lie about 413 um from the southwest root,
and a BUFx12 line on M5 came to about 380 ps with derate, against 350.
*Fix:* the FIFO storage and the arbiter moved next to the east engine
column, the trunk runs on wide M6 with a non-default rule, and wide banks
use larger gates. Sign-off's clock figures leave out macro clock pins, so
our own script measures insertion and skew over every register and macro
clock pin at every corner and fails above the limits.

*Status:* the FIFO storage and arbiter move was made. The flow now builds
``core_clk``'s tree from the pin with its own script. It has repeated lines
on M4 to M7 at twice the spacing to hubs, branches, and gates cloned to at
most 16 flops. On global-route parasitics it gives 343 to 453 ps and 110 ps
of skew at SS on route-5 (Clock tree settings (cts-1), section Gates of 16
and the trunk's width), against 463 to 549 ps and 86 ps for the tree builder's tree
at the same stage. With lines at double width, which the kit's width tables
do not allow, it gave 305 to 381 ps and 76 ps. Routed, on sign-off's
extracted parasitics, it gives 318.5 to 415.1 ps and 96.6 ps at SS, and
197.7 to 285.9 ps and 88.2 ps at FF on route-5 (Route-5 to GDS, with the
repair on the routed database, section Own checks), against 518.2 ps and 101.1 ps for the tree builder's tree on
route-3. Route-6, with 22 of its gates made larger by the repair, gives
319.2 to 416.9 ps and 97.7 ps at SS and 198.0 to 284.4 ps and 86.4 ps at FF
(Route-6: make signoff from a clean checkout, section Own checks). Lines at the kit's next legal
width (0.12 um on M4 and M5) gave 259.7 to 361.9 ps and 102.2 ps at SS at
global route, and have not been routed (Clock tree settings (cts-1),
section Lines at five times the width). Tree-5, with those lines, read
449.9 ps and 200.9 ps at SS once routed in route-7, and tree-6, with the
lines on M6 and M7 at the kit's width, 325.1 to 427.9 ps and 102.9 ps at SS
and 203.9 to 303.6 ps and 99.8 ps at FF in route-8 (Clock tree settings
(cts-1), section Tree-6 detailed-routed). The farthest sinks lie about
460 um from the pin, so the finding stands at SS and FF.

**DR-11.** A transition macro draws 2.9 W/mm2. Scaled from sign-off's ASAP7
reference point, one feed point a bump gives about 4.8% of drop against 3%.
*Fix:* denser straps over the transition rows, an M8 and M9 mesh sized for
that density, and several feed points across each bump pad. *Status:* the
flow's estimate on the placed grid gave 2.76% on VDD and 2.75% on VSS.
Sign-off's ir check takes the bump feed points from the sign-off
configuration and needs the routed database. On route-6 it read 2.14% on
VSS and 1.49% on VDD, and on route-8 2.59% on VSS and 2.00% on VDD.

**DR-12.** The limit of 100,000 cells is twice the planned 50,000, so a
synthesis far above the plan still passes it. *No change:* the limit is a
ceiling against a runaway synthesis at twice the estimate, because synthesis
settings alone move the count by half. The size target of about 50,000
placed cells is counted by us at the first synthesis and at placement, and
``NUM_ENGINES`` is set from it.

**DR-13.** Flow F has cell A on engine 0 and a record at 1064. Cell B (1000
to 1063) is classed in order but waits in the dispatcher because no engine
is free. A finishes, no cell of F is on an engine, and resolve pairs 1064
with the state before B. *Fix:* each flow counts its cells from
classification until their state or record is written, and resolve, rescan
and the configuration barrier wait for the count to reach zero. The mixed
case holds B in the dispatcher with every engine and second slot taken.

**DR-14.** Flow 5 is unarmed and its first two cells arrive swapped. The
later cell armed the flow and set E past the earlier one, which was then
dropped as old, so its bytes were never scanned and no rescan was asked
for. A sender could evade inspection this way. *Fix:* only a flow write arms
a flow, and a cell of an unarmed flow sends it to rescan with reason 6. The
mixed case sends the swapped pair to an unarmed flow and to an armed one.

**DR-15.** The FIFO is empty with both pointers at 5. A core reset clears
the write pointer, and if the reset indication crosses one event cycle after
the pointer, the event side sees a non-empty FIFO and sends an old word
again. *Fix:* no pointer is cleared until both sides have stopped, and a
side resumes only after both pointers read 0 on both sides (the design
specification, section FIFO flush handshake). The bench cannot produce
unequal synchronizer delays, so it checks the reset cases for duplicates and
late records, and the handshake's structure is held by sign-off's crossing
check.

**DR-16.** A flow expects 0 and holds eight records from 128 up. In-order
cells at 0 and 64 are waiting, and the first one made the flow due although
it does not reach 128. Resolve's 16 record accesses then put the second
cell's start past t+16, against the limit of t+4. *Fix:* the flow keeps the
64-byte block of its nearest record and becomes due only when an in-order
cell reaches that block. The bench checks the four-cycle spacing of those
cells.

**DR-17.** Flow F sends 32 full cells back to back. Each successor whose
predecessor's second slot is taken goes to an idle engine and waits there,
so all eight engines are held while one scans and other flows wait about
1,000 cycles. *Fix:* such a successor waits in the dispatcher with first
claim on its predecessor's second slot, and takes an idle engine only when
the predecessor has at most 16 lookups left. The mixed case sends the burst
followed by other flows.

**DR-18.** With ``NUM_ENGINES`` = 7, flow 10 at ``E`` = 1000 gets an early
16-byte cell at 1016 and then the cell at 1000, and flow 11 the same. The
record port's search added the engine index modulo 8, so it covered seven of
eight codes, left out the engine served last and read a request bit that does
not exist. Flow 11's lone record was never written, its early cell stayed
counted, and resolve and the barrier waited for ever. *Fix:* the search and
its pointer wrap at ``NUM_ENGINES``. The seven-engine check builds the bench
with seven engines and runs both streams from eight power-up states.

**DR-19.** Flow 700 sends 40 in-order 1-byte cells back to back. A successor
chained only while its predecessor had four lookups left and took an empty
engine only when the predecessor's second slot was taken, so each cell waited
for its predecessor's completion and the records left 13 cycles apart (14 and
15 for 2- and 3-byte cells); a successor that reached the dispatcher near its
predecessor's end started about t+12. *Fix:* each engine remembers its last
cell and each flow keeps a handle of its last issued in-order cell, so a
successor chains on its owner whenever the owner has a slot and otherwise
waits on an empty engine for the handoff; tiny successors take the handoff;
completions go first, and one that a later cell of its flow will overwrite
skips the macros, so one flow's tiny cells cost two flow-context cycles each.

**DR-20.** 32 back-to-back 64-byte cells of flow 500 are followed by 56 cells
of seven other flows. Waiting successors of flow 500 filled the pool of
eight, no cell of another flow could be classed, and ``in_ready`` stayed low
for about 1,500 cycles while seven engines stood idle. *Fix:* a flow keeps at
most one waiting cell in the pool and parks the rest in a list of its own
(specification, Dispatcher, Parked cells).

**DR-21.** The crossing's bound and hold false path ran from clock to clock,
so in shift mode they also took every path from ``scan_en`` into the event
side (the SE pins of the event chain and the output gate's test enable), which lost
its hold check. *Fix:* both end on the D pins of the synchronizers' first
stages and of the FIFO words (FIFO crossing exceptions in shift mode).

**DR-22.** A netlist simulated from an unknown start kept ``match_valid``
unknown, because a core reset moved the FIFO's phase to the stop of its own
set, and the four-state check ran on RTL only. *Fix:* a core reset puts the
phase at stop A whatever its code, the tracker's counts are reset, and the
four-state check runs on each grade's final netlist (Four-state simulation on
netlists).

**DR-23.** Two completions of one flow were taken in consecutive cycles. Both
read the tracker's count of two, which drops only in W, so both skipped the
macros and the flow's state was never written; the next cell started from a
stale state. *Fix:* the skip counts off the flow's completions still in M, C
and W. The mixed case holds a stream of tiny cells of four flows under other
flows' completions.

**DR-24.** As worded, an early cell behind the predecessor could pass as the
flow's owner, and an overlapping successor would wait for a broadcast of its
own start sequence, which never comes. The RTL already ended ownership at an
early cell and compared the first scanned byte. *Fix:* the specification
says so.

**DR-25.** A tiny successor waited for an idle owner while every engine was
busy, a cell of another flow placed behind the predecessor took the chain
away, and a cell is dispatched only after its last beat, so a long successor
behind a short predecessor cannot start at t+4. With every engine busy, a
tiny successor could enter its owner only when the cell before its
predecessor retired, and then needed about eight cycles for the dispatch, the
cell-buffer read and the byte and class registers, while its 1-byte
predecessor ran in one. *Fix:* tiny successors chain when no engine is empty,
and a successor that chains may take a third slot of its owner, so its word
is fetched while the cells ahead run. Cell ends on one engine are kept four
cycles apart behind a completion queue of two, which matches the pace of the
slots' refill, and reads of an engine with fewer than four bytes in hand go
ahead of other reads. The handoff follows the predecessor's handle rather
than the owner, and the limit is stated from the later of the predecessor's
end and the successor's readiness (interface, Throughput).

**DR-26.** The plan listed no capacity stall, and a stall taken after R would
stop the completions behind it. The RTL takes every capacity stall at
admission, before R, and an unpark goes before admission. *Fix:* the stalls
table lists admission, and the protocol models hold the parked lists.

**DR-27.** ``E`` is 1 and an early 1-byte cell lies at 32,704, whose 9-bit
block (511) reads as just behind block 0, so every in-order cell in block 0
makes the flow due and resolve finds the gap open each time, so 1-byte cells
leave 38 cycles apart. *Fix:* the dispatcher takes the record's block as a
distance ahead of ``E``'s block, which cannot wrap because every record lies
less than 32,768 bytes ahead, and the flow becomes due when that distance is
0, or 1 with the cell ending in the next block.

**DR-28.** Eight busy flows keep every engine ending 64-byte cells, and flow
125 sends ten cells of 1 to 8 bytes back to back. A 3-byte cell's record was
written to the match FIFO 7 cycles after its 6-byte predecessor's, against
L + 3 = 6, because its end broadcast and match waited in the output queue
until the completion of the cell before it had been granted. *Fix:* the
output queue's head drives only the match and the end broadcast and hands
the completion to a completion queue of two. A cell that took its start
state from another engine's broadcast counts the completions that engine
holds unraised and is raised after them, so each flow's completions still
reach the flow context in the order its cells ended.

**DR-29.** The same case with seven engines. A 5-byte successor of a 3-byte
cell was parked, because its flow already had a cell waiting in the pool,
and the park store released it five cycles after the predecessor's cell had
issued, behind the parked cells of two busy flows. Its first lookup came 5
cycles after its predecessor's last. *Fix:* the park store releases first the
flows whose last issued cell is short, and every successor of the case then
starts within four cycles.

The rest of the plan was checked and found sound: the next-state loop (about
0.35 ns of logic and wire against 0.78 ns at 900 MHz), the handoff at t+3,
the class-map round trip (about 0.6 ns), the in-order check with its bypass
(about 0.92 ns of 1.111), pin counts per edge, macro area (29,367 um2) and a
core near 330 x 206 um, the cell-buffer and record-store bandwidth at full
rate, scan chain length, and the periods, uncertainties, modes, port budgets,
drop limit, top layer and macro power of the limits.
