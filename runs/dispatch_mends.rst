Dispatcher mends, bench runs
============================

Five faults of the laid-out design were mended in the RTL at commits 9285798
to 814c7fc (Plan review, DR-18 to DR-23): the record port skipped an engine
with seven engines, short and late successors missed the four-cycle handoff,
one flow's burst held up every other flow, the FIFO's flush phase and the
tracker's counts had no reset, and a first version of the skipped completion
lost a flow's state. This record gives the bench runs that showed each fault
and its mend. The bench runs are sign-off's own (`signoff run --only
design,bench`), with the cases of tests/cases; the seven-engine runs are
`make engines7`.

Cause and fix
-------------

With seven engines, the record port's search added the engine index modulo
8, so it left out the engine served last and read a request bit that does not
exist, and a lone early record was never written. The search and its pointer
now wrap at ``NUM_ENGINES``.

A successor chained only while its predecessor had four lookups left, so a
cell of 1 to 3 bytes always waited for its predecessor's completion to reach
the tracker and started about t+12. Each engine now remembers its last cell,
and each flow keeps a handle of its last issued in-order cell (engine, place
in that engine's order, ended or not), so a successor chains on its owner
whenever the owner has a slot and otherwise waits on an empty engine for the
handoff. One flow's tiny cells were then held to about one per four cycles by
the flow-context word that dispatch and completion share, so completions go
first and one that a later cell of the flow will overwrite skips the macros.

Waiting successors of one flow filled the pool of eight, so no cell of
another flow could be classed. A flow now keeps at most one waiting cell in
the pool and parks the rest in a list of its own.

The first skip test read the tracker's count of two for two completions of
one flow taken in consecutive cycles, because the count drops only in W, so
both skipped and nothing wrote the state. The skip now counts off the flow's
completions still in the pipeline.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - case
     - RTL of 1a05516
     - RTL of 08f3de2 and later
   * - seven engines, early cells of flows 10 and 11 (8 power-ups)
     - 6 hang: flow 11's match never leaves, ``in_ready`` low for 20,000 cycles
     - 8 pass
   * - 1-byte cells of flow 700 back to back
     - records 12 to 15 cycles apart (39 of 39 pairs late, limit 6)
     - at most 4 apart
   * - 2- and 3-byte cells
     - 15 apart (limits 7 and 8)
     - at most 4 and 5 apart
   * - 16- and 64-byte successors offered late
     - 8 and 8 late: records 27 to 30 and 75 to 78 cycles apart, against
       limits of 22 to 29 and 70 to 77
     - none late
   * - successor whose predecessor has another cell behind it
     - passes
     - passes (it failed at aff1234, 76 against 69, before the handle)
   * - 32 cells of one flow, then 56 of seven others in turn
     - the others' 704 beats taken in 1,919 cycles, their last record 1,907
       cycles after their first beat
     - 704 beats in 704 cycles, last record at 587 cycles (limit 1,000)
   * - the same, each other flow's 8 cells together
     - 704 beats in 2,413 cycles, last record at 2,676
     - 704 beats in 712 cycles, last record at 970
   * - tiny cells of four flows under other flows' completions (``test=mixed``)
     - passes
     - fails at 9285798 (a cell starts from a stale state), passes from 89c79fd

All 16 bench items pass on the RTL of 876713d, with 99.6% of lines and
99.1% of branches covered and 26 of 30 mutants caught (19 of 20 in control
logic); the bench's 12 runs take 36.7 s of simulation.

Not checked
-----------

The bench cannot see which engine a cell lands on, so the successor on
another engine is forced by the rules of the specification and was confirmed
only in a debug build that prints the engines' signals. A run in which seven
engines stay busy and a third and fourth tiny cell of one flow follow in a
row left 8 and 10 cycles against 7; that variant was not kept, and the case
stands as an open item. The four-cycle handoff is checked at the ports, where
the crossing allowance of 2 cycles hides a successor whose first lookup comes
at t+5.
