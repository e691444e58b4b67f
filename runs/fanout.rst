Fanout limit in placement
=========================

Route-6's sign-off found 35 loads of one net over Liberty's 320 ps of slew at
FF, the worst at 331.8 ps, and its worst load at 317.2 ps at SS. The net
(``net18329``, driven by the BUFx10 ``place18330``) is one branch of
``stale_all``, the strobe with which the configuration unit marks every record
of the resolve unit stale after a table write. It is decoded from
``u_config``'s state, opcode and step and loads the 256 ``u_resolve.stale``
flops, each through an AO221 (pin A2) and an inverter.

How the tree came about
-----------------------

We followed ``stale_all`` through route-6's databases, from synthesis to the
final one, in a scratch OpenROAD session. Synthesis left it on an OA21x2 with
a tree of BUFx2 of ten loads each. The timing-driven global placement removes
every synthesis buffer first (10,074 on this design), and its repair builds
the trees again by slew, capacitance and wire length. For ``stale_all`` it
built one BUFx6f with 13 loads of its own and three buffers below it: a BUFx2
with 45 loads, the BUFx10 with 120 and a BUFx5 with 78. No later stage changed
that tree.

.. list-table::
   :header-rows: 1

   * - stage
     - fanout limit
     - slew limit, parasitics
     - what it did to ``stale_all``
   * - synthesis (ABC with the flow's speed script)
     - ABC's own buffering
     - none
     - BUFx2 tree, ten loads a buffer
   * - global placement, timing-driven repair (two passes)
     - none
     - 320 ps, no margin, placement estimates
     - removed the synthesis tree and built the one above
   * - placement repair (``repair_design``)
     - none
     - 320 ps (``SLEW_MARGIN`` unset), placement estimates
     - nothing
   * - repair after the clock tree (``flow/cts_finish.tcl``)
     - none (setup and hold only)
     - none
     - nothing
   * - repair at global route (``flow/route_repair.tcl``)
     - none
     - 320 ps, global-route estimates
     - nothing
   * - repair on the routed database (``flow/eco_repair.tcl``)
     - none
     - 288 ps (10% margin), extracted wires
     - nothing (the net read 278.5 ps at FF, extracted as this stage does)

The SDC sets no fanout limit, so no stage held the count down, and the
estimates before routing hid the wire. Our fanout report read the net on the
placed database, on the first detailed route and on the final database, and
sign-off's own report agrees with the last::

    3_place.odb, placement estimates, FF
    net18329                   place18330               BUFx10_ASAP7_75t_L       120     34.6    107.4    320.0    212.6
    5_3_fillcell.odb, extracted as the repair on the routed database does, FF
    net18329                   place18330               BUFx10_ASAP7_75t_L       120     34.6    278.5    320.0     41.5
    6_final.odb, sign-off's SPEF, FF
    net18329                   place18330               BUFx10_ASAP7_75t_L       120     34.6    331.8    320.0    -11.8  35 pins over
    sign-off, func, FF, max_slew.rpt
    _162299_/A2                             0.320000    0.331762   -0.011762 (VIOLATED)

At 278.5 ps the net was under the 288 ps at which the repair on the routed
database acts, so the repair left it alone, and the repair's route then laid
every net again. Our extraction of the final database gives
331.8 ps at FF as sign-off's does, so the step from 278.5 to 331.8 ps is the
new wire and not the extraction or the Liberty views.

In a scratch session on the final database with sign-off's SPEF, the BUFx10's output switches in 20.2 ps at FF and
109.9 ps at SS, so nearly all of the slew at the loads is the wire's. The net
is 163.0 um long (44.9 um on M2, 88.6 on M3, 29.5 on M4) with 25.7 fF and
12.9 kOhm summed over its 389 resistors in sign-off's SPEF. FF reads worse
than SS because the FF Liberty gives the 120 pins 57.9 to 65.2 fF against 46.7
to 53.1 fF at SS, and the same wire has to charge them.

Fix
---

The global placement's repair is now held to 48 loads a net
(``set_max_fanout`` in ``flow/place_fanout.tcl``, hooked in as
``PRE_GLOBAL_PLACE_TCL``). The limit is derived in the specification, section
Closure plan (High-fanout nets). It holds only in that session, because the
later stages read the floorplan's SDC, and on route-6 no later repair changed
the trees that it built. In the first pass of the repair it found 390 fanout
violations::

    [INFO RSZ-0034] Found 1507 slew violations.
    [INFO RSZ-0035] Found 390 fanout violations.
    [INFO RSZ-0036] Found 91 capacitance violations.
    [INFO RSZ-0038] Inserted 6680 buffers in 1517 nets.

The first placement with the limit (place-fanout-1) left one ``ev_clk`` flop
20.7 um from the east edge, and our floorplan check failed on it
(``event-side FAIL 103 ev_clk flops, the farthest 20.7 um from the east
edge``). The flops are moved into a box at the east edge after global
placement, and the legalizer then moved ``u_fifo.u_wr_gray_sync.sync_meta[0]``
2.7 um further west. The box is now 16 um wide instead of 18
(``flow/regions.tcl``), and place-fanout-2 ran with both changes.

Results
-------

Synthesis and floorplan ran once in our own build folder (``make floorplan
NUM_CORES=4``), with the same stage digests as route-6, and each placement
ran with ``make place NUM_CORES=4``. Slews are the worst at a load, from
``scripts/fanout_report.tcl`` with placement estimates, run once for each
corner and database as in::

    FANOUT_DB=build/flow/results/asap7/bolero_spt/base/3_place.odb CORNER=fast COUNT=20 \
        openroad -no_init -no_splash -threads 2 -exit scripts/fanout_report.tcl

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 placement
     - place-fanout-1
     - place-fanout-2
   * - ``stale_all`` tree
     - BUFx6f (13 loads), then BUFx2 (45), BUFx10 (120), BUFx5 (78)
     - BUFx5, BUFx6f (37 loads), then BUFx2 (28, 33, 35, 36), BUFx3 (42, 45)
     - the same as place-fanout-1
   * - worst slew in the ``stale_all`` tree, FF and SS
     - 175.0 and 183.7 ps
     - 93.0 and 147.4 ps
     - 89.6 and 147.0 ps
   * - worst slew on the 120-load net, FF and SS
     - 107.4 and 139.1 ps
     - no such net
     - no such net
   * - signal nets over 48 loads
     - 323 (46 over 64)
     - 0
     - 0
   * - worst slew of the 20 largest fanouts, FF and SS
     - 138.1 and 175.5 ps (82 loads)
     - 112.0 and 172.9 ps (48 loads)
     - 109.7 and 171.7 ps (48 loads)
   * - standard cells (taps aside)
     - 98,349
     - 98,482
     - 98,482
   * - placed WNS and TNS at SS
     - -123.4 and -126.2 ps
     - -56.3 and -508.1 ps
     - -52.4 and -414.1 ps
   * - farthest ``ev_clk`` flop from the east edge
     - 19.9 um
     - 20.7 um (fails)
     - 18.7 um
   * - ``make check-floorplan``
     - not run
     - 8 of 9 pass
     - 9 of 9 pass

On place-fanout-2's database ``signoff run --early`` passed placement,
exceptions, constrained and sdc.

In route-6's tree the worst slew was on the BUFx6f's own net, which ran
113.6 um from ``u_config`` to the loads. The new tree drives that distance
with a BUFx5 on one load and puts the BUFx6f among the loads.

The placed timing moves with any change of placement, and neither worst path
is on ``stale_all``: ``u_config.response[7]`` in route-6 and
``g_engine[1].u_engine.loop_sel`` in both new runs. Route-6's routed nets give
an idea of the routed slew of the new trees. Its 222 signal nets with 41 to
48 loads read at most 263.1 ps at FF and 283.1 ps at SS with sign-off's
parasitics, and its BUFx2 branch of ``stale_all`` with 45 loads read 128.0 ps
at FF and 196.5 ps at SS.

Rerunning the flow
------------------

The change touches three inputs of the placement stage: the new hook
``flow/place_fanout.tcl``, the placement section of ``flow/config.mk`` and the
box in ``flow/regions.tcl``, and the Makefile lists the hook among them. The
placement digest changes from ``41626940a7010aa4...`` to ``d6e7eadee427f4ee...``.
The digests of synthesis (``ab954e2d...``), constraints (``3bd67667...``),
floorplan (``7ccaaa15...``), clock tree (``0e199612...``), routing
(``8a5a75cb...``) and the repair on the routed database (``6a061114...``)
stay as they were. Every stage after placement still runs again, since each
reads the new ``3_place.odb``, and so does sign-off.

Not checked
-----------

Neither placement was routed, so the routed slew of the new trees, timing
after the tree and global route, hold and sign-off are not known. The fanout
limit covers the load count and not the spread of a net: on route-6 a net of
26 loads over 41 x 67 um (``net17933``) routed to 193 um and read 301.0 ps at
FF and 312.3 ps at SS, within the limit but with 2% to spare at SS. The limit
also holds only in global placement, so a later repair could build a larger
fanout again, which none did on route-6. The fanout report extracts a routed
database with the platform's rules and via resistances, as the repair on the
routed database does, and not with sign-off's own extraction. On route-6's final
database both gave 331.8 ps, and no other database was compared.
