Own checks of the clock tree and the floorplan targets
=======================================================

The specification, section Targets, sets four limits that sign-off does not
measure. Clock insertion must stay at or below 350 ps and skew at or below
80 ps over every register and macro clock pin, at every corner and mode and
for each clock. SLVT cells may make up at most 35% of the cells, and the core
is filled to 52% in a rectangle of about 1.6:1. Two scripts measure these on
any database: ``scripts/clock_tree_report.sh`` (which runs
``scripts/clock_tree_report.tcl``) and ``scripts/check_targets.tcl``. Each
prints its figures with PASS or FAIL and exits non-zero on a FAIL. We ran
both on the trial clock tree and on scratch copies that were edited to fail.

Clock tree report
-----------------

The shell script runs one openroad session for each corner and mode, with 4
threads and two sessions at a time. A session with several corners loaded
mixes their figures, so each session loads one corner only. It reads the
platform's LVT, RVT and SLVT Liberty for that corner (SS for slow, FF for
fast) and the two fakeram views, then the database and the mode's SDC with
``::clock_tree_built`` set. Parasitics come from the SPEF when one is given,
otherwise from extraction with the platform's rules if the database has
routed wires, otherwise from the global routes if it holds route guides, and
otherwise from the placement estimate with clock wires as M5, which is the
estimate that the flow builds the tree with. The report names its source.
Clocks are propagated.

The sinks of each clock are all register clock pins on that clock (OpenSTA
counts the fakerams among the registers) and the ``clk`` pin of every
fakeram, which sits on ``core_clk``. Each sink's figure is the late arrival of
the rising edge from the clock port, with the SDC's 5% derate. Insertion is
the latest of these and skew is the latest minus the earliest. The report
lists the five latest and five earliest sinks and every macro pin. A sink
with no rising edge, or a register on no clock, is a FAIL.

In shift mode ``scan_en`` holds the SE pin of every clock gate at 1. OpenSTA
then disables the ICG's unconditional ``CLK`` to ``GCLK`` arc
(``report_disabled_edges`` gives ``CLK GCLK constant SE=1``), which leaves
only the conditional fall arc. A first version found no rising edge at
11,492 of the 16,552 register clock pins of the placed design. The script
now sets every gate enable that is held at 1 to X with ``set_logic_dc``. That
brings the arc back and changes no delay, and the report counts the pins it
touched (227 in shift mode, none in functional mode).

Clock slew is checked only where the SDC limits the clock path. The script
writes the constraints back with ``write_sdc`` and looks for
``set_max_transition -clock_path``. If it finds one, it reads the rise and
fall slew at every pin that the clock reaches (buffers, gates, muxes and
clock pins, 25,048 on the trial tree) and fails on any over the limit. Our
SDCs set none yet, so the report says so in one line.

Targets check
-------------

``check_targets.tcl`` counts standard cells as every instance except macros,
well taps (LEF class CORE WELLTAP) and fill and decap cells (CORE SPACER). A
cell is SLVT when its master's name ends in ``_SL``. Utilization is cells,
taps and macros over the core area, as sign-off and
``scripts/check_floorplan.tcl`` count it, and 48 to 56% is accepted. The
aspect is the core's width over its height and must be within 0.05 of 1.6.

Figures on the trial tree
-------------------------

The trial tree is ``4_cts.odb`` of the trial flow run, copied before reading
(SHA-1 ``349e6425``). It was built from an older placement that has eight
scan chains, so we read it with the SDCs of the last commit, saved as
``func_head.sdc`` and ``shift_head.sdc``. No SPEF and no routing exist yet,
so every figure below rests on the placement estimate::

    REPORT_DIR=build/own/trial/report FUNC_SDC=build/own/func_head.sdc \
        SHIFT_SDC=build/own/shift_head.sdc scripts/clock_tree_report.sh build/own/trial/4_cts.odb

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``core_clk`` insertion (ps)
     - ``core_clk`` skew (ps)
     - macro pins (ps)
     - ``ev_clk`` insertion (ps)
     - ``ev_clk`` skew (ps)
     - result
   * - func
     - slow
     - 469.5 to 607.6
     - 138.1
     - 552.6 to 583.2
     - 156.8 to 174.7
     - 18.0
     - ``core_clk`` fails both
   * - func
     - fast
     - 292.7 to 374.2
     - 81.5
     - 339.0 to 367.4
     - 88.9 to 99.3
     - 10.3
     - ``core_clk`` fails both
   * - shift
     - slow
     - 469.5 to 607.6
     - 138.1
     - 552.6 to 583.2
     - 156.8 to 174.7
     - 18.0
     - ``core_clk`` fails both
   * - shift
     - fast
     - 292.7 to 374.2
     - 81.5
     - 339.0 to 367.4
     - 88.9 to 99.3
     - 10.3
     - ``core_clk`` fails both

::

    core_clk: 16449 sinks (16436 register and 13 macro clock pins), insertion 469.5 to 607.6 ps, skew 138.1 ps
      latest     607.6  g_engine[4].u_engine.ent0_tag[8]$_DFF_P_/CLK
      earliest   469.5  g_engine[7].u_engine.word1[47]$_DFF_P_/CLK
      insertion  607.6 ps, limit 350 ps FAIL
      skew       138.1 ps, limit 80 ps FAIL
    clock_tree_report: FAIL in 4 of 4 runs (func slow, func fast, shift slow, shift fast; 103 s, logs in build/own/trial/report)

The shift figures equal the functional ones because the tree has no clock
mux, and the gates are the only cells whose state differs. The measuring
part of ``scripts/trial_cts.tcl`` (removed since) reads the same 469.5 to 607.6 ps from this
database at SS, so the two scripts agree. The tree is much slower than the
stock tree of the earlier record (Trial clock tree and drop estimate on the
placed design).

.. list-table::
   :header-rows: 1

   * - tree
     - ``core_clk`` at SS (ps)
     - skew at SS (ps)
     - ``core_clk`` at FF (ps)
     - skew at FF (ps)
   * - earlier estimate, stock tree
     - 255.9 to 354.1
     - 98.1
     - 151.8 to 210.2
     - 58.4
   * - trial flow tree
     - 469.5 to 607.6
     - 138.1
     - 292.7 to 374.2
     - 81.5

A trace of the latest sink at SS shows where the time goes. The clock
reaches the root buffer in the middle of the die (177, 111 um) at 132 ps,
after the input driver and two repeaters from the southwest pin. From the
root the path passes 11 more buffers and the engine-4 gate. Five of those
buffers are delay buffers that the builder added for balance, and together
they take about 180 ps. The earliest sink has 10 buffers and a gate between
it and the port, and the latest has 14 and a gate. A global route of a
scratch copy (our own, with M2 to M7 for every net) read 535.4 to 685.3 ps
and 149.9 ps of skew at SS, so the placement estimate is the optimistic one.

``check_targets.tcl`` passes on both the placed design and the trial tree.

.. list-table::
   :header-rows: 1

   * - database
     - standard cells
     - SLVT
     - utilization
     - core aspect
   * - ``3_place.odb``
     - 97,723
     - 7,806 (8.0%)
     - 50.8%
     - 1.600 (371.52 x 232.20 um)
   * - trial ``4_cts.odb``
     - 106,633
     - 8,139 (7.6%)
     - 52.0%
     - 1.600

Failing inputs
--------------

To show the clock report fail on a fault of its own making, we hung one
``ev_clk`` flop behind a chain of 20 buffers in a scratch copy of the trial
tree. The buffers are placed on the flop::

    set sink [$block findInst {u_fifo.rd_bin\[2\]$_SDFFE_PP0P_}]
    set pin [$sink findITerm CLK]
    set net [$pin getNet]
    $pin disconnect
    lassign [$sink getLocation] x y
    for {set i 0} {$i < 20} {incr i} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] chain_$i]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block chain_net_$i]
        [$inst findITerm Y] connect $net
    }
    $pin connect $net

``ev_clk``, which passes on the trial tree, then fails on both limits. The
session ran in ``build/own/trial``::

    CORNER=slow TREE_DB=chain.odb MODE_SDC=../func_head.sdc MODE=func \
        openroad -threads 4 -exit -no_init -no_splash $PROJECT/scripts/clock_tree_report.tcl

    ev_clk: 103 sinks (103 register and 0 macro clock pins), insertion 156.8 to 644.9 ps, skew 488.1 ps
      latest     644.9  u_fifo.rd_bin[2]$_SDFFE_PP0P_/CLK
      insertion  644.9 ps, limit 350 ps FAIL
      skew       488.1 ps, limit 80 ps FAIL
    clock tree func slow: FAIL (4 failed, 51 s)

The slew check was tried with a scratch copy of the functional SDC that adds
``set_max_transition -clock_path 60 [all_clocks]``. At SS, 1,538 pin
transitions are over 60 ps, the worst at the ``u_config`` registers::

    clock slew: limits core_clk rise 60.0 ps core_clk fall 60.0 ps ev_clk rise 60.0 ps ev_clk fall 60.0 ps, 25048 clock-tree pins
      worst 130.6 ps (rise) against 60.0 ps at u_config.index[10]$_DFF_P_/CLK
      1538 pin transitions over the limit FAIL

For the targets, one scratch copy of the trial tree has every RVT cell swapped
to its SLVT twin by ``swapMaster`` (68,039 cells). Another puts the placed
design on a square core of the same area with ``initialize_floorplan -die_area
{0 0 298.08 298.08} -core_area {2.16 2.16 295.92 295.92}``::

    TARGET_DB=build/own/bad/slvt.odb openroad -exit -no_init -no_splash scripts/check_targets.tcl
    slvt         FAIL 71.4% of standard cells are SLVT (76178 of 106633; taps, fill, decap and macros not counted), limit 35%
    check_targets: 1 of 3 targets missed on build/own/bad/slvt.odb

    TARGET_DB=build/own/bad/square.odb openroad -exit -no_init -no_splash scripts/check_targets.tcl
    aspect       FAIL 1.000 (core 293.76 x 293.76 um, die 298.08 x 298.08 um), target 1.6 within 0.05
    check_targets: 1 of 3 targets missed on build/own/bad/square.odb

Run times
---------

Each clock report session took 42 to 52 s and about 1.4 GB, most of it
reading the Liberty and the database. The four sessions took 93 to 103 s, two
at a time. The targets check takes 2 s.

Not checked
-----------

No routed database, sign-off SPEF or extracted parasitics exist yet, so the
SPEF and extraction branches of the report have not run. The script takes a
sign-off parasitics folder and looks for ``slow.spef`` or ``SS.spef`` (and
``fast.spef`` or ``FF.spef``), and the second names are assumed from
sign-off's timing folders. The fast corner uses the same placement wire
estimate as the slow one, with no minimum RC. The slew check has run only
against the scratch limit, and the typical corner was not run.
