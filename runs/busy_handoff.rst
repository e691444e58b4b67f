Busy-engine handoff and the far-edge record, bench runs
=======================================================

Two faults of the RTL of 4a065fb broke the four-cycle handoff: short cells of
one flow behind busy engines, and in-order cells beside a record at the far
edge of the window (plan review DR-25 and DR-27). Both were mended at commits
ecd156f to 907a337, and the sign-off bench now runs both cases
(``test=handoff_busy``, ``test=far_record``), with the busy case also in the
seven-engine bench.

Cause and fix
-------------

With every other engine busy, a short successor could only chain on its
owner, and it entered the owner's second slot when the cell before its
predecessor retired. The dispatch, the cell-buffer read and the byte and
class registers then took about eight cycles, while a 1-byte predecessor ran
in one, so the third and fourth cells of a run started 5 to 10 cycles after
their predecessors. A debug build of the RTL of 4a065fb showed the output
path as a second limit: the match arbiter takes a record a cycle after it is
raised, and a cell end waited until both outputs of the one before were
taken, so 1-byte cells on one engine ended 5 cycles apart.

We gave each engine a third descriptor slot, which only a successor that
chains on its owner may take, and a queue of two for completions, matches and
the end broadcast, with the entry behind the head raised only after the head
has left, so one flow's completions keep their order across engines. Cell
ends on one engine are kept four cycles apart, which is the pace at which the
slots behind a run of 1-byte cells are refilled. The dispatcher counts a slot
freed by a retire in the same cycle as free, sends chains behind short cells
first, and parks a successor of a long cell while its owner has no room, so
that the busy flows' successors stop filling the pool. Reads of an engine
with fewer than four bytes in hand go ahead of other reads. In a debug build
without the urgent reads, 2 of 36 pairs of the earlier busy case started 5
and 6 cycles after their predecessors, which the ports' crossing allowance
hides.

The seven-engine case then hung no pair, but the seeded mixed run under
back-pressure (``test=mixed +stall +seed=5``) hung with ``in_ready`` low for
20,000 cycles: an engine now holds up to five in-order cells (three in slots,
two in its queue), and the dispatcher's per-engine queue of their tracker
tags held four, so one tag was overwritten and a completion was counted for
the wrong flow. The queue holds eight since 9589954.

For DR-27 the nearest record's block, 9 bits of the sequence, was compared
with the cell's end block. A record 511 blocks ahead has the same 9 bits as
the block just behind ``E``, so every in-order cell ending in ``E``'s block
made the flow due. The dispatcher now takes the record's block as a distance
ahead of ``E``'s block, which every record keeps within 0 to 511.

Route-13's placement of 9589954 found two new long paths: -151.8 ps from
the completion arbitration into the dispatcher's tag queue, and -131.9 ps
into a cell-buffer bank through the urgent flag. The flow context's ready had
also come to drive the engine's head logic and its clock gate. At 907a337 the
head counts as free only once its flags have cleared, and the urgent flag is
registered. The bench figures below come from that RTL. Route-14's placement
of 907a337 no longer has either path, but the completion pick itself, from an
engine's completion flag into the dispatcher's tag queue, is now the worst
path at -160.2 ps (TNS -8,186.8 ps, against -62.1 ps and -958.5 ps in
route-12d's placement). At 8d92b6c the head tag of each engine's queue sits in
a register of its own, which takes the 8-to-1 select of the deeper queue off
the pick, and the scan chains are twelve, since the 20,320 core flops of the
mended RTL made chains of 2,258. The bench figures are the same on 8d92b6c. Route-15's
placement of 8d92b6c no longer has the tag-queue path, but reads -127.7 ps
and TNS -15,967.9 ps, the worst paths inside the flow context's completion
pick, so the mended RTL is not yet within the 5% of the period that routing
needs.

Before and after
----------------

Records are timed at the ports, so one pair may read up to 2 cycles more
than ``L`` + 3 from the crossing, and a mean over a chain of pairs by 2
cycles per chain over its pairs.

.. list-table::
   :header-rows: 1

   * - case
     - RTL of 4a065fb
     - RTL of 907a337
   * - ``test=handoff_busy``, 24 rounds of four 1-, 2- or 3-byte cells of
       one flow beside seven busy engines
     - 8 of 72 pairs late, means 6.12, 6.83 and 6.25 core cycles against
       4.67, 5.67 and 6.67, widest 17, 20 and 19
     - no pair late, means 4.00, 4.04 and 3.96, widest 5
   * - the same with seven engines and six busy flows
     - 4 of 72 late, means 5.25, 5.42 and 6.00, widest 11, 15 and 13
     - no pair late, means 3.96, 4.04 and 3.96, widest 5
   * - ``test=far_record``, 40 1-byte and 40 4-byte cells beside a record
       32,688 bytes ahead, ``E`` mod 64 = 16, 40 and 1
     - 79 of 234 pairs late, means 21.91 (1 byte) and 10.51 (4 bytes)
       against 4.05 and 7.05, widest 43
     - no pair late, means 2.99 and 4.67, widest 4 and 7
   * - ``test=handoff``, 223 timed pairs of 1 to 64 bytes and two bursts
     - passes; the other flows' last record 587 and 970 cycles after their
       first beat
     - passes; 587 and 966 cycles (limit 1,000)
   * - ``test=workload``
     - 7,996 bytes per 1,000 cycles
     - 8,000

Inside the engines, a debug build that prints each lookup of the timed flow
showed every back-to-back successor starting at most 4 cycles after its
predecessor's last lookup on the RTL of 907a337, in the earlier 12-round
busy case and in the seven-engine busy case.

All 16 bench items pass on the RTL of 907a337 (43.6 s of simulation) and
8d92b6c (39.8 s). Coverage reads 99.5% of lines and 99.0% of branches, and 27
of 30 mutants are caught over all modules and 18 of 20 in control logic
(local CI at both commits; the same on the RTL of 9589954). The protocol
models of the three slots and the output queue pass ``make model`` (7,517,405
and 5,931,787 states, every cover reached).

Not checked
-----------

- The engines' busy state is seen only in the debug build, because the busy
  flows make no records.
- ``test=far_record`` never fills its 32,688-byte gap, so the match of the
  far record after the gap fills is not checked there.
- A predecessor third on its engine lets an empty engine wait for it longer
  than the 16 lookups of rule 2, which costs an engine's time, not the limit;
  no case or model reaches it.
- Two surviving mutants in control logic (a retire counter bit of one
  engine's handle, and a stuck reset of the flow context's W stage) and three
  over all modules have no better test yet.
