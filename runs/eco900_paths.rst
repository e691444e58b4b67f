Route-6's paths at 900 MHz
==========================

Before writing any ECO round we read route-6's routed database at the ECO
period and sorted what fails by cause. Each OpenSTA session loads one corner,
the final database (``6_final.odb``), sign-off's extracted parasitics of that
database for the corner, and the functional SDCs with ``CORE_PERIOD_PS`` at
1111, so the setup uncertainty is 33.4 ps. ``scripts/eco900_paths.tcl`` writes
one path per endpoint, and ``scripts/eco900_paths.py`` sorts them (``make
eco900-paths`` runs both). Setup was read at SS and hold at FF. TT was not
read.

The same session at 1.149 ns reads -2.1 ps on one endpoint, which is
sign-off's own setup figure for route-6, and the FF hold figures below are
sign-off's to the tenth of a picosecond. Sign-off's slack check, run later
under the 900 MHz configuration, read the same -39.0 ps on 197 endpoints
(record "900 MHz timing ECO").

Totals
------

.. list-table::
   :header-rows: 1

   * - check
     - period
     - WNS (ps)
     - TNS (ps)
     - endpoints
   * - setup, SS
     - 1.149 ns
     - -2.1
     - -2.1
     - 1 below zero, 215 below 38 ps
   * - setup, SS
     - 1.111 ns
     - -39.0
     - -2,166.9
     - 197 below zero
   * - hold, FF
     - 1.111 ns
     - -8.7
     - -35.0
     - 8 below zero

The specification counted 222 endpoints under 38 ps on route-5. Route-6 has
215, and at 1.111 ns 197 of them fail, so about 0.3% of the 37,610 setup
endpoints need mending.

Causes
------

A path's cause is taken from its start and end registers, which say which
logic lies between them. The medians are over the failing endpoints of each
cause. *Data* is the path from the launching clock pin to the endpoint,
*skew* is the launch clock's latency less the capture clock's, less the
common-path credit, so a positive skew takes that much from the path, and
*wire* is the share of the data path spent in wires.

.. list-table::
   :header-rows: 1

   * - cause
     - endpoints
     - WNS (ps)
     - TNS (ps)
     - data (ps)
     - skew (ps)
     - wire
     - cells
   * - byte pick
     - 34
     - -39.0
     - -483.9
     - 1,005.4
     - 70.9
     - 12%
     - 15
   * - handoff select
     - 56
     - -26.5
     - -428.4
     - 1,007.4
     - 60.0
     - 8%
     - 15
   * - sequence compare
     - 63
     - -25.3
     - -788.6
     - 999.1
     - 72.7
     - 8%
     - 25
   * - macro write
     - 37
     - -27.1
     - -359.8
     - 968.5
     - 67.7
     - 11%
     - 17
   * - macro read
     - 2
     - -9.3
     - -15.2
     - 909.8
     - 118.8
     - 6%
     - 18
   * - configuration response
     - 5
     - -28.1
     - -91.1
     - 1,048.3
     - 22.1
     - 20%
     - 13

Two things hold for every cause but the last. The clock tree takes 60 to
120 ps from these paths, because their launching registers sit on late
branches and their capturing ones on early branches. That is the tree's
97.7 ps of skew at SS, and the ECO may not touch the tree. The rest is
logic, not wire. Under an eighth of each data path is wire, and the paths
are 15 to 25 cells deep. The 197 worst paths run through 1,083 distinct
cells: 476 RVT, 218 LVT, 362 SLVT and 27 registers or macros. 57 of the
combinational drivers have a fanout of 16 or more, mostly the placer's
buffers (``place*``) on select lines.

Byte pick
~~~~~~~~~

These paths end at an engine's byte register (``b_byte``), its word
pointers (``feed_idx``, ``feed_fresh``, ``ent0_full``, ``ent1_full``) or, after
the class map, at ``c_class``. The byte register loads only when the
engine may move on, and that waits for the handoff hit of the cell in its
slot. So the path starts at the pick register (``n_pick``, ``a_pick``) or a
handoff tag, goes through the 8-to-1 select of the handoff bus, the 18-bit
flow and sequence compare and the feed's enable. The worst one::

    408.1  408.1   clock network delay (propagated)
    100.4  508.4 v g_engine[6].u_engine.n_pick[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     54.8  564.3 v place23876/Y (BUFx3_ASAP7_75t_L)          25 loads, 33.9 fF
     60.0  624.3 v _115242_/B2 (OA22x2_ASAP7_75t_R)          wire
     83.4  707.7 v _115242_/Y (OA22x2_ASAP7_75t_R)
     55.2  784.4 ^ _115244_/Y (XNOR2x2_ASAP7_75t_R)
     69.5  892.0 ^ _115282_/Y (AND5x1_ASAP7_75t_R)
     74.3  966.8 ^ _115333_/Y (AND5x1_ASAP7_75t_SL)
     70.1 1094.0 ^ _115466_/Y (OR3x1_ASAP7_75t_R)
     79.7 1177.9 ^ _115514_/Y (OA211x2_ASAP7_75t_SL)       9 loads
     47.3 1367.6 ^ place17433/Y (BUFx3_ASAP7_75t_L)          25.1 fF
     30.2 1397.8 ^ _148764_/B (AOI21x1_ASAP7_75t_R)         wire
    326.1 1437.1   clock network delay (propagated)
                 -39.0   slack (VIOLATED)

The class map's own paths (``b_byte`` to ``c_class``, five endpoints, worst
-22.8 ps) are different. There the byte drives the 256-to-1 select through
a two-input gate with nine loads and a slew of 179 to 215 ps.

Handoff select
~~~~~~~~~~~~~~

These end at the start state that an engine loads (``n_state``, ``a_state``),
at the loop's alternative address (``alt_q``) or at ``loop_sel``. The
dispatcher's ``dsc_from`` or the engine's pick register selects the
predecessor's end state on the handoff bus, and the hit compare decides
whether the state is taken. In the worst of the 40 ``dsc_from`` paths the
register drives 17.8 fF at 227 ps of slew, a BUFx3 fans out to 36 loads,
and one AND4 drives eight loads at 211 ps::

    155.7  548.7 ^ u_dispatch.dsc_from[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     56.3  664.5 v place22915/Y (BUFx3_ASAP7_75t_L)          36 loads
    108.3  815.5 v _100838_/Y (OA211x2_ASAP7_75t_R)
    101.8 1160.7 ^ _101023_/Y (AND4x1_ASAP7_75t_SL)        8 loads, 211.2 ps
                 -15.5   slack (VIOLATED)

Sequence compare
~~~~~~~~~~~~~~~~

These are the dispatcher's issue stage. Every engine's active flow
(``a_flow``) is compared with every pool entry's flow, the result picks the
oldest ready entry, and a fired issue sets the tracker's ``recent`` count
(42 endpoints). The in-order check's ``dw_flow`` feeds the pool's ``ahead``
counts and the tracker's ``valid`` bits, and written records (``rec_valid``)
clear those bits too. These are the deepest paths, 25 cells, mostly small
SLVT gates already (AND2, AO21, OR4), with placement buffers between the
stages. Their worst is -25.3 ps, and their TNS is the largest because so
many endpoints share the cone.

Macro paths
~~~~~~~~~~~

Writes make 37 endpoints: the record store's write data from the engines'
``rec_valid`` (30 of them, all behind engine 3), the flow context's address
and write enables from the pool state, and the cell buffer's address. The
record path fans out through a chain of four placement buffers (13, 42, 27
and 27 loads) before the record select, which is where its time goes::

     75.7  865.5 ^ place18449/Y (BUFx5_ASAP7_75t_L)          42 loads
     82.6  992.1 ^ place18448/Y (BUFx3_ASAP7_75t_L)          27 loads
    105.6 1113.7 ^ place18447/Y (BUFx2_ASAP7_75t_L)          27 loads, 181.0 ps
     82.0 1382.8 ^ _112786_/Y (AO21x1_ASAP7_75t_R)
    -50.0 1356.9   library setup time
                 -27.1   slack (VIOLATED)

Only two paths start at a macro. Both run from a transition table's
``rd_out`` through a chain of MAJx2 cells (a magnitude compare) to the
enable of a clock gate, ``found_gate`` and one of the tree's gates. The
table launches 118.8 ps late against the gate, and the macro's own 239.8 ps
of clock to output leaves the logic under 700 ps.

Configuration response
~~~~~~~~~~~~~~~~~~~~~~

``u_config.step`` selects a word from the row-read bus into the response
register. It has the least skew (22.1 ps) and the most wire (20%), since the
bus runs across the die. Three placement buffers carry the select to 76 loads.

Hold at FF
~~~~~~~~~~

Nothing new fails hold at 900 MHz, since hold does not depend on the period.
The eight endpoints are route-6's: seven scan links in the class map, from
-8.7 to -0.7 ps, which cross from one trunk line of the tree to another
(55.8 ps of skew against them, median), and a write data pin of engine 3's
transition table at -0.1 ps.

What the rounds take from this
------------------------------

Logic, not wire, has to give the time, and the tree's skew cannot be taken
back. The rounds therefore go after cell delay on the failing cones, in the
order that costs the fewest changes and the least routing:

1. Threshold swaps to SLVT on the cells of failing paths. The twins share
   footprint and pins, so no wire moves. There are 694 candidates in all,
   RVT and LVT, and the RVT gates in the compare trees and selects (OA22,
   AND5, OR3 at 50 to 110 ps each) gain most.
2. Larger drivers where one drives a select line or a compare result to
   many loads (the 57 drivers over 16 loads, and the OA211 and AND4 outputs
   at 200 ps of slew).
3. Buffers where sizing cannot carry the load, which splits the select
   trees of the record store, the handoff bus and the configuration
   response.
4. Hold repair at FF for anything that the faster cells break, and for the
   seven scan links and the write pin of the base.

Route-6 leaves little room for restructuring. The handoff compare and the
dispatcher's issue compare are the cones that the specification allows to
be restructured into majority form, and their late inputs (the pick
register and ``dsc_from``) already enter near the top of the cone, through
the select. Round 1 does not restructure, and the logic stays frozen.
