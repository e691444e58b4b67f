CI to global placement
======================

CI built the whole placement stage, resizer and detailed placement included,
and then ran the early sign-off and the floorplan check one after the other
on ``3_place.odb``. Its last run before this change, at commit 8d7ea4f, took
20 min 8 s with its own thread counts (``signoff -j 6``, the flow at 8
threads). The flow half set the time, with 14 min 52 s to the placed
database, then 2 min 8 s of early sign-off and 3 min 8 s of floorplan check.
The resizer and detailed placement took 2 min 44 s of it, although CI is
only required to check the design up to global placement.

What changed
------------

CI now stops the flow at ORFS's ``3_3_place_gp.odb``. ``make global-place``
runs the ORFS steps ``3_1_place_gp_skip_io``, ``3_2_place_iop`` and
``3_3_place_gp``, and ``make place`` continues from that database with
``3_4_place_resized`` and ``3_5_place_dp``. The early sign-off and the
floorplan and scan check then read the global-placement database side by
side. They read the file directly, because through make a failed global
placement would be started again.

The scan chains used to be stitched ahead of the resizer (``PRE_RESIZE_TCL``),
so a global-placement database had none. The stitch now runs in the
global-placement hook, after the event-side flops are moved
(``flow/place_global.tcl``). The resizer reads the same netlist either way,
and the early sign-off still judges the scan inputs and outputs, which it
leaves out while chains are unstitched.

The floorplan check needed a second mode. On the global-placement database
98,242 of 98,249 movable cells are off the row grid, and the old check
failed two items that only legalization settles:

.. code-block:: text

   keep-outs    FAIL 13 macros, halo 2 x 2 um, 1009 cells inside a keep-out _094109_ is inside the keep-out of u_ingress.bank0.macro; ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

When any movable cell is off the row grid, the check now judges the
keep-outs by the rows (no row may reach into a macro's halo, so the
legalizer cannot put a cell there) and the supplies by the grid and the
fixed cells (``check_power_grid -floorplanning``). Every supply pin must
still be on its net. On a legalized database it does all it did before, and
the row test comes on top.

Same result for the full flow
-----------------------------

Only the placement stage's digest changed, since its hooks and settings
changed. We computed every stage digest at 3b1dae7 and at d40eb7c:

.. list-table::
   :header-rows: 1

   * - stage
     - 3b1dae7
     - d40eb7c
   * - synth, constraints, floorplan
     - ab954e2d, 3bd67667, 7ccaaa15
     - unchanged
   * - place
     - 41626940
     - a252eb03
   * - cts, route, eco
     - 0e199612, 8a5a75cb, 6a061114
     - unchanged

So an existing build runs placement and every later stage again. To show
that placement gives the same database, we took the global-placement
database of the 8d7ea4f CI run and ran ORFS's resizer and detailed placement
on it twice at two threads, once with the old hooks and once after stitching it as the new
hook does. Both gave byte-identical files, equal to that run's own:

.. list-table::
   :header-rows: 1

   * - database
     - 8d7ea4f CI run
     - old hooks
     - stitch in the global-placement hook
   * - ``3_4_place_resized.odb`` (SHA-1)
     - 474607cf
     - 474607cf
     - 474607cf
   * - ``3_5_place_dp.odb`` (SHA-1)
     - 0477ff28
     - 0477ff28
     - 0477ff28

Failing inputs
--------------

Each new branch of the floorplan check was run on a scratch copy of the
stitched global-placement database with one fault put in by odb:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - ``u_ingress.bank0.macro`` moved 5 um east
     - keep-outs FAIL, 319 rows inside a keep-out
   * - VDD pin of ``scan_out_inverter_9`` disconnected
     - supply FAIL, 1 supply pin unconnected
   * - the 169 M5 boxes of the VDD grid removed
     - supply FAIL, PSM-0069 on VDD

Each run exited with 1 and failed that item alone. On the legalized
``3_5_place_dp.odb`` the check reports the stage as legalized and passes all
nine items, with 0 rows and 0 cells inside a keep-out.

When global placement fails, CI's two checks find no database. Run alone on
an empty build folder, ``make ci-early ci-floorplan`` wrote status 2 and 1:

.. code-block:: text

   SIGNOFF ERROR: --early: there is no file build/flow/results/asap7/bolero_spt/base/3_3_place_gp.odb
   [ERROR ORD-0007] build/flow/results/asap7/bolero_spt/base/3_3_place_gp.odb does not exist.

This run showed that the two targets did not make the CI folder themselves,
which only mattered when they ran alone, and they now do.

CI time
-------

``.ci/run`` ran from a fresh clone of d40eb7c into an empty build folder::

    HOME=$(mktemp -d) CI_JOBS=4 NUM_CORES=2 .ci/run

The machine was shared (load average about 15 on 15 cores), and the run was
held to six threads: four sign-off jobs and two flow threads, against CI's
default six and eight. It passed in 16 min 50 s:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 732 s
   3_3_place_gp                     478           2386 0390ee22802e490dc700
   check_floorplan: all 9 checks passed on build/flow/results/asap7/bolero_spt/base/3_3_place_gp.odb
   PASS  sdc          21 of 21 items passed, 166 s
   ci: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - before (8d7ea4f, ``-j 6``, 8 flow threads)
     - after (d40eb7c, ``-j 4``, 2 flow threads)
   * - sign-off items and mutants, then four-state simulation
     - 8 min 45 s
     - 12 min 24 s
   * - flow
     - 14 min 52 s, to ``3_place.odb`` (global placement 6 min 20 s)
     - 14 min 3 s, to ``3_3_place_gp.odb`` (global placement 7 min 59 s)
   * - early sign-off
     - 2 min 8 s
     - 2 min 47 s, beside the floorplan check
   * - floorplan and scan check
     - 3 min 8 s
     - 50 s
   * - whole run
     - 20 min 8 s
     - 16 min 50 s

A second run of ``.ci/run``, at c8c0a4a (the same CI, with the output
folder fix above) and under a load average of about 18, passed in 18 min
24 s. Its sign-off items and mutants took 13 min 45 s, its flow 16 min 14 s
and its early sign-off 2 min 10 s after that, and its global-placement
database was byte-identical to the first run's (0390ee22).

In the first run's clone, ``NUM_CORES=2 make place`` then ran only
``3_4_place_resized`` and ``3_5_place_dp`` on CI's database and took 2 min
58 s. Its ``3_4_place_resized.odb`` (80abc10f) differs from the 8d7ea4f
run's. The stitch is ruled out above, and global placement at two threads
repeated exactly, so the likely cause is global placement at two threads
instead of eight, which we did not test.

The flow is still the longer half. At CI's own thread counts global placement
took 6 min 20 s before, so we expect CI to take about 15 minutes at those
counts, but that run was not made.

Not checked
-----------

CI was not run at its default thread counts after the change, and no full
``make signoff`` was run. The full flow's placement was shown equal from
the 8d7ea4f global-placement database, not from synthesis. The global
placement that CI builds at two threads is not the one that ``make signoff``
builds at eight, and CI judges only its own. CI no longer runs the resizer,
detailed placement or the placed timing report, and no longer checks
legalized cells against the keep-outs. Those now run only in ``make place``
and ``make signoff``, where sign-off's placement and macros checks judge the
final layout.
