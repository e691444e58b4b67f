Placement trials of the completion pick and the descriptor queue
================================================================

Runs route-16 to route-24, each from a clean checkout into an empty build
folder, synthesis to detailed placement at 7 or 8 threads, read at the slow
corner with placement parasitics. The groups below count the failing
endpoints (one path each) by the first two levels of the start and end
instance names, with the worst slack of each group. Only the largest groups
are shown.

Route-16 (a8cf1ec)
------------------

The completion pick now selects per-engine skip, found and same-word tests,
and the path from ``cmp_tracked`` back to ``cmp_tracked`` (-127.7 ps in
route-15) is gone. The worst paths start at the descriptor queue's read
pointer, run through its eight-way read of 57 bits, across the die to the
flow context's same-word compare, and on through the grant::

    GROUP    64   -257.3 u_ingress.queue_rd -> u_dispatch.engine_queue
    GROUP    24   -196.4 u_ingress.queue_rd -> u_dispatch.pool
    GROUP    10   -255.1 u_ingress.queue_rd -> u_flow_ctx.seq_ram
    GROUP    10   -247.6 u_ingress.queue_rd -> u_flow_ctx.state_ram
    GROUP    69    -82.9 u_resolve.rec_pointer -> u_resolve.record_ram
    GROUP   249    -42.8 u_dispatch.dw_flow -> u_dispatch.tracker
    wns max -257.3
    tns max -41432.9

1893d08 loads the queue's head into a register each cycle, and f8a86fe
replaces the record-port arbiter's pointer arithmetic by a mask and a one-hot
pick.

Route-17 (1893d08)
------------------

::

    GROUP   114    -29.4 u_dispatch.dw_flow -> u_dispatch.tracker
    GROUP    53    -32.5 u_ingress.head -> u_ingress.head
    GROUP    10    -64.0 u_ingress.head -> u_flow_ctx.seq_ram
    GROUP    10    -17.0 u_resolve.rec_pointer -> u_resolve.record_ram
    GROUP     4   -130.2 u_config.word_pick -> u_config.response
    GROUP     1   -273.5 u_fifo.g_word -> scan_out[10]
    GROUP     1    -37.7 u_fifo.out_data -> scan_out[11]
    wns max -273.5
    tns max -4139.8

The worst path is not logic: chain 10 ends on ``u_fifo.g_word[8].data[59]``,
whose inverter drives the pin across the die::

    u_fifo.g_word[8].data[59]$_DFF_P_/QN   3.3 fF    47.8 ps slew
    scan_out_inverter_10/Y               103.7 fF  2315.2 ps slew   928.4 ps arrival
    slack -273.5

A port has no transition limit, so repair_design leaves this net as it is
(run on the placed database, it changed nothing on it), and the timing repair
does not mend it either. The tree stage was run on this database: the
balance's estimate spans 436.9 to 561.9 ps with 125.0 ps of skew, and its
timing repair held at -416.8 ps on ``scan_out[10]`` for 270 passes (TNS
-61,785.8 ps over 2,141 endpoints) before it was stopped.

With a BUFx4 placed inside the core at each scan_out pin and one
repair_design on the same placed database (a session that wrote no database),
the net took four repeaters, and::

    scan_out[10]   654.9 required   579.0 arrival    75.9 slack (MET)
    scan_out[11]   813.9 required   556.8 arrival   257.1 slack (MET)

ed74ab1 makes that buffer when the chains are stitched, and the reorder after
the tree keeps it. The configuration read (-130.2 ps, ``u_config.word_pick``
into the response register) is the worst logic path; it was not reworked.

Route-18 (f8a86fe)
------------------

The same RTL as route-17 but for the record-port arbiter, whose group was at
-17.0 ps there::

    GROUP    64   -204.1 u_flow_ctx.m_flow -> u_dispatch.engine_queue
    GROUP    57   -122.2 u_flow_ctx.m_flow -> u_ingress.head
    GROUP    24    -99.3 u_flow_ctx.m_flow -> u_dispatch.pool
    GROUP    10   -168.9 u_flow_ctx.m_flow -> u_flow_ctx.seq_ram
    GROUP    26    -75.3 g_engine[4].u_engine -> u_resolve.record_ram
    GROUP   105    -34.6 u_dispatch.dw_flow -> u_dispatch.pool
    wns max -204.1
    tns max -30614.8

Every large group runs from the flow context's M stage through its clash
compares and the grant, whose outputs go to the ingress (the queue's pop),
the dispatcher's tag queues and the engines. Route-17 placed the same logic
with a TNS of -4,139.8 ps. The grant of the flow context reaches three units
in one cycle, and how far apart the placer puts them sets the slack; that is
the next thing to shorten before a layout is routed.

Route-19 (ed74ab1, RTL of f8a86fe)
----------------------------------

The flow with a buffer at each scan_out pin, on route-18's RTL::

    u_dispatch.engine_queue[5].inorder_head[3] D   1090.5 required  1296.0 arrival  -205.5
    u_flow_ctx.seq_ram.macro ce_in                 1064.5 required  1233.6 arrival  -169.1
    scan_out[11] (output)                           813.9 required   583.0 arrival  +230.9
    wns max -205.5
    tns max -30670.2

No scan_out path fails; the logic repeats route-18.

Route-20 (e0dba74)
------------------

The clash compares read a copy of M's word of their own (``m_clash_word``)
and each engine's completion grant is made from its own tests. In route-19 the
M-stage word register stood at the macros, and its wire to the compares took
about 280 ps (three repeaters, 70.2 to 306.0 ps, before the first XNOR). The
clash path is gone; every large group now starts at ``m_kind``, through M's
modify flag, the count of write-buffer entries and the test for space, into
the grant::

    GROUP    64   -141.8 u_flow_ctx.m_kind -> u_dispatch.engine_queue
    GROUP    57   -140.9 u_flow_ctx.m_kind -> u_ingress.head
    GROUP    24    -92.5 u_flow_ctx.m_kind -> u_dispatch.pool
    GROUP    10   -113.0 u_flow_ctx.m_kind -> u_flow_ctx.seq_ram
    GROUP   132    -17.3 u_dispatch.dw_flow -> u_dispatch.tracker
    wns max -141.8
    tns max -22329.8

Its tree stage was started and stopped when 6047660 came: its timing repair
read -258.6 ps (TNS -93,792.4 ps) at clock-gate enables after 20 passes and
-197.1 ps after 90.

Route-21 (6047660)
------------------

The write buffer's space is a flop, counted a cycle ahead from the entries'
next valid bits, M's modify flag and the granted operation's own::

    GROUP   160    -21.8 u_dispatch.dw_flow -> u_dispatch.park
    GROUP    57    -52.9 u_ingress.head -> u_ingress.head
    GROUP    51    -26.8 u_dispatch.dw_flow -> u_dispatch.tracker
    GROUP     6    -56.1 u_ingress.head -> u_flow_ctx.seq_ram
    GROUP     7    -46.4 u_ingress.head -> u_flow_ctx.state_ram
    GROUP     2    -82.8 u_flow_ctx.m_clash_word -> u_flow_ctx.seq_ram
    GROUP     1    -67.4 u_flow_ctx.m_clash_word -> u_flow_ctx.state_ram
    wns max -82.8
    tns max -6207.5

The worst paths now end at the flow-context macros' address (through the
grant and the read-address select) and at the descriptor queue's head (its
pop), each within about 7% of the period; the rest is within 31 ps.

Its tree stage was in the timing repair at about -57 ps over 1,912
endpoints when the machine was replaced. Route-21r, the same RTL from a
clean checkout on the new machine, placed with the same figures.

Route-22 (20b486f)
------------------

The engines now hand each completion to a queue of its own (plan review
DR-28). Route-22a, on 52e4934, placed at -59.0 ps and TNS -4,062.9 ps, its
worst path from the dispatcher's tag-queue head through the flow context's
skip test into the descriptor queue's head. Route-22 differs from it by one
term of the engines' idle flag and placed 80 ps worse::

    GROUP     7   -139.3 u_config.word_pick -> u_config.response
    GROUP   115    -91.0 u_dispatch.dw_flow -> u_dispatch.tracker.tail
    GROUP     8    -86.9 u_resolve.walk_ptr -> u_resolve.list_stale
    GROUP   120    -85.8 u_dispatch.dw_flow -> u_dispatch.tracker.head
    GROUP    21    -77.2 g_engine.u_engine.cmp_valid -> u_flow_ctx.skip_ok
    GROUP   160    -75.7 u_dispatch.dw_flow -> u_dispatch.park.link
    wns max -139.3
    tns max -46665.0

The centres of the dispatcher, the flow context, the ingress, the
configuration unit and resolve moved by less than 8 um between route-21r and
route-22 (the dispatcher at 110 um and the flow context at 82 um from the west edge,
each spread over about 95 and 80 um of standard deviation across the die),
so the spread of the dispatcher's W stage into its 24 tracker and 32 park
entries, and of the configuration read, decides the slack, and it moves by
tens of picoseconds between runs. Holding those units together, or cutting
the W stage's fan-out in the RTL, is the next work on the placement.

Route-22's tree stage started its timing repair at -215.4 ps over 1,932
endpoints, clock-gate enables of the dispatcher's park store and of the
tree's gate clones first, and reached -65.9 ps after 1,200 passes in about
75 minutes at 8 threads, the last 370 of them stalled at the dispatcher's
tag-queue head. It was stopped for route-23.

Route-23 (7e78650)
------------------

The park store releases first the flows whose last issued cell is short
(plan review DR-29)::

    GROUP     6   -100.2 u_config.word_pick -> u_config.response
    GROUP     1    -53.3 u_flow_ctx.m_clash_word -> u_flow_ctx.seq_ram
    GROUP     4    -45.3 g_engine.u_engine.rec_valid -> u_resolve.record_ram
    GROUP     5    -33.1 u_flow_ctx.m_clash_word -> u_flow_ctx.state_ram
    GROUP    37    -30.2 u_dispatch.dw_flow -> u_dispatch.tracker.head
    GROUP    27    -23.8 u_dispatch.dw_flow -> u_dispatch.tracker.parked
    wns max -100.2
    tns max -1991.05

Every group but the configuration read (6 endpoints) is within 5% of the
period, and the dispatcher's W stage, at -91.0 ps in route-22, is at -30.2
ps. The configuration read was -130.2 ps in route-17 and -139.3 ps in
route-22, so it is the next path to shorten in the RTL.

Route-24 (e6115a5)
------------------

Each engine's picked row word is registered at its engine, and the words
are ORed into the response a cycle later::

    GROUP    56   -139.3 u_flow_ctx.m_clash_word -> u_ingress.head
    GROUP     8   -116.6 u_flow_ctx.m_clash_word -> u_flow_ctx.seq_ram
    GROUP    17    -84.6 g_engine.u_engine.cmp_valid -> u_flow_ctx.skip_ok
    GROUP     8    -78.7 u_flow_ctx.m_clash_word -> u_flow_ctx.state_ram
    GROUP    37    -60.6 u_dispatch.pool.state -> u_dispatch.engine_queue.inorder_head
    wns max -139.3
    tns max -14833.4

The row read no longer fails, but the flow context's grant, at -53.3 ps in
route-23, is back at -139.3 ps. Over route-21, route-22a, route-22,
route-23 and route-24 the worst path through the grant read -82.8, -59.0,
-37.6, -53.3 and -139.3 ps, for netlists that differ in a few hundred cells
away from it. The grant reaches the ingress queue's pop, the dispatcher's
tag queues and the flow-context macros in one cycle, so where the placer
puts those three units sets the slack.

Route-24's worst path shows where the time goes. ``m_clash_word`` (placed
at x = 92 um) drives buffers east to x = 330 um, where the compare with
one engine's completion flow sits beside that engine, and the result comes
back west through the completion pick and grant (x = 105 um) to the
descriptor queue's head (x = 67 um): two crossings of about 240 um, which
take 253 ps going east and 152 ps coming back. In runs where the compare lands
near the flow context, the engine's flow crosses instead, in the cycle
before. Since the engines' completions no longer hold back the end
broadcast (DR-28), we tried a register stage for each engine's completion
at the flow context (the pick working on the completions that were
presented and not taken in the cycle before). It was not kept: the sign-off
bench then failed one item, a pair of ``test=handoff_full`` that was not
taken back to back at the input (line 9023 taken at +4), so the extra cycle
of completion latency reaches the input. Taking the crossing out of the
grant, or holding the units together, comes before the next layout.
