Trial clock tree and drop estimate on the placed design
========================================================

The placed database holds the whole block: 112,640 instances, 16,372
``core_clk`` sinks (226 clock gates feed most of them, and the 13 macros are
included) and 103 ``ev_clk`` sinks. It also holds the finished power grid. Before
routing, we wanted two figures from it. The first is the clock insertion delay
and skew over every register and macro clock pin (Bolero-SPT plan review,
finding DR-10). The second is the static drop on each rail with the bumps
where they will be (DR-11). Both figures are estimates, because the real tree
is built later in the flow and the grid is read with estimated layer
resistances.

Clock tree
----------

``scripts/trial_cts.tcl`` (at commit 2c22015, since replaced by the clock tree
report and the flow's own clock tree stage) builds a stock tree with the slow corner loaded.
The clock wire RC is set to M5, with BUFx12 at the root and BUFx4 to BUFx12
below it. The macros' clock pins are disconnected first, because the tree
builder would otherwise give them a tree of their own. Afterwards each pin is
joined to the nearest ungated leaf of the register tree (all within 37 um of
their driver). The cells are then legalized and the database is written. A
second session reads that database at one corner and takes each sink's late
arrival from the clock port. We ran it three times in ``build/est``, with
``PLATFORM_DIR`` set to the platform and ``PLACED_SDC=3_place.sdc``::

    CORNER=slow PLACED_DB=3_place.odb openroad -exit -threads 4 $PROJECT/scripts/trial_cts.tcl
    CORNER=slow TRIAL_DB=trial_cts.odb openroad -exit -threads 4 $PROJECT/scripts/trial_cts.tcl
    CORNER=fast TRIAL_DB=trial_cts.odb openroad -exit -threads 4 $PROJECT/scripts/trial_cts.tcl

The limits are 350 ps of insertion and 80 ps of skew at every corner.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - macro pins (ps)
     - result
   * - ``core_clk``
     - slow
     - 255.9 to 354.1
     - 98.1
     - 324.2 to 331.5
     - fails both
   * - ``core_clk``
     - fast
     - 151.8 to 210.2
     - 58.4
     - 192.1 to 196.0
     - passes
   * - ``ev_clk``
     - slow
     - 151.7 to 154.1
     - 2.4
     -
     - passes
   * - ``ev_clk``
     - fast
     - 87.9 to 90.1
     - 2.1
     -
     - passes

::

    core_clk slow: 16372 sinks, insertion 255.9 to 354.1 ps, skew 98.1 ps (limits 350 and 80) FAIL
      late    354.1 g_engine[3].u_engine.a_state[2]$_DFF_P_/CLK
      early   255.9 g_engine[2].u_engine.n_last[2]$_DFF_P_/CLK

The macros fall inside the register spread, so hanging them on the register
tree works as intended. The skew comes from the split that the tree builder
makes at the root. It treats the 226 clock gates as macros, so they get their
own tree (``Clock net "core_clk" for macros has 226 sinks``), while the 5,018
ungated flops go on a second tree (``core_clk_regs``). The builder then adds 62
delay buffers to balance the two, and the gated and ungated branches still
end about 100 ps apart at SS. The earliest and latest sinks both sit in the
engine columns. The stock tree has no wide M6 trunk with a non-default rule
and no larger gates on the wide banks. Those are the fixes that DR-10 asks for,
so the flow's own clock tree script must add them and balance the gate tree
against the flop tree. Judged by this estimate, the plan does not yet meet
the limits at SS.

The session that built the tree read 468 to 569 ps for ``core_clk`` at SS,
from the same database, and 198 to 210 ps for ``ev_clk``. A fresh session
reads the figures above. An earlier build with both corners loaded read the
same high figures in its own session. We did not find the cause. The script
now takes its figures only from a fresh session with one corner loaded, which
is the way sign-off reads timing. The min analysis in a fresh session gives
sinks up to 34 ps earlier than the late analysis (``report_clock_latency``,
221.9 to 354.1 ps at SS). The script uses the late analysis for every pin.

Static drop
-----------

``scripts/ir_estimate.tcl`` (at commit 2c22015, since replaced by sign-off's
ir check with the bump sources of ``scripts/bump_sources.tcl``) loads the SS libraries, the placed database and
its constraints, and the flow's layer RC with M8 at 8.4e-3 and M9 at 8.9e-3.
It estimates power with an activity of 0.1 on every net at the constraints'
clocks (``core_clk`` at 870 MHz). Each transition macro gets 8 mW on top of
its Liberty power, and each other macro gets 3 mW, through
``set_pdnsim_inst_power``. The Liberty gives about 2.5 mW per macro, so each
transition macro carries 10.5 mW and each other macro 5.5 mW. The VDD bumps
are on a 50 um grid starting at (25, 25) um, and VSS is offset by 25 um in
both directions. These come to 35 VDD and 28 VSS bumps whose 16 um pads lie
inside the die. Each pad covers two M9 straps of its net and feeds each one
at three points 6 um apart, through a source file given to
``analyze_power_grid -vsrc``. The drop is given as a share of 0.63 V. The
script ran in the same folder with ``PLACED_DB=3_place.odb`` and took about
5 minutes, most of it in the two solves.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - feed points
     - worst drop
     - share of 0.63 V
     - worst place
   * - VDD
     - 35
     - 210
     - 17.4 mV
     - 2.76%
     - east edge, (368.1, 94.2) um
   * - VSS
     - 28
     - 168
     - 17.3 mV
     - 2.75%
     - engine 5 column, (286.6, 150.7) um

::

    Total power      : 3.23e-01 W
    Worstcase IR drop: 1.74e-02 V
    Percentage drop  : 2.76 %

Both rails pass the 3% limit, but only by 0.24 points. The worst VDD point
lies in the strip east of the last VDD bump column, at x = 325 um. A pad at
x = 375 um would not fit inside the die, so this strip is fed only from the
west. Power is 323 mW in all, and most of it comes from the flops' internal
power at SS, at 198 mW. The macros add 111 mW. The power estimate is the
weakest part of this figure. The workload's own activity will replace the
flat 0.1, and sign-off evaluates the drop at the typical corner with the
kit's resistances. Those resistances can differ from ``set_layer_rc``,
because the technology LEF gives M8 and M9 no resistance.

Not checked
-----------

We did not route the tree or extract it, and the estimate includes no OCV,
no clock slew and no hold. The tree also has no non-default rule. The drop was
run at SS only, with no TT run. It was not compared with sign-off's ``ir``
check, which feeds the grid at ``power.sources``. The current density was not
looked at.
