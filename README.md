# Bolero-SPT

Bolero-SPT is the stream pattern tracker slice of an intrusion-prevention ASIC.
It scans the TCP payload of one eighth of the chip's flows against one
automaton without reassembling the stream: cells of up to 64 bytes arrive on a
64-bit valid/ready bus, wait in a cell buffer and are scanned one byte a cycle
by eight engines, each with its own copy of the 256-state transition table.
Cells that arrive ahead of their flow's expected sequence are scanned from up
to four candidate start states and resolved when the gap fills, and matches
leave through an asynchronous FIFO on the event-fabric clock. The block is
implemented flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks,
with 13 SRAM macros.

![routed layout](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column, and the run table and
the run records are in runs/. The RTL is frozen at commit c8f0118 (RTL
freeze, Review of the coverage exclusions). The base's figures are from
route-9, a run of `make signoff` from a clean checkout of commit 49961bc on
that RTL: synthesis, our own clock tree (tree-6), detailed routing, the
repair on the routed database, the final database and GDS, the full
sign-off run and our own checks (Route-9: make signoff with the repair's
new hold pass). The 900 MHz grade's figures are from eco900-r9b, round 1
of the timing ECO run on a copy of route-9's final database with the
scripts of commit 5fd5054 (the round's step ran from the working tree just
before that commit, whose last edits changed no figure), routed by
`eco/route.sh` of 71f7f7a, finished, streamed and signed off with the
900 MHz configuration of that commit (900 MHz timing ECO, sections Round 1
on route-9, Corner spacing at the new wires and Sign-off of eco900-r9b).
That sign-off run was stopped by the out-of-memory killer before its
routing and DRC checks. Figures marked eco900-r9 come from the first route
of the same round, whose other wires are the same. The picture above is
route-9's final database. The netlist is frozen on route-9's base (Netlist
freeze). The block is not signed off: the clock tree misses both limits,
the mutant score is one short of its bar, and sign-off has not yet read the
900 MHz grade's routing and DRC.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 7,996 | bench `test=workload` |
| bench runs | all pass, on RTL and netlists | 16 of 16 bench items, 24 of 24 gate-level items | sign-off, route-9 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches, no exclusion | Coverage, c8f0118 |
| mutants caught | 85% of 30, 70% of 20 in control | 83% (25 of 30), 95% (19 of 20) | Coverage (Mutants), c8f0118; sign-off, route-9 |
| equivalence | final netlist equal to synthesis and RTL | pass, 6 of 6 items, against the RTL of c8f0118 | sign-off, route-9 |
| crossings, structure, constraints | every crossing listed, no bad structure, all constrained | pass | sign-off, route-9 |
| setup at SS, 870 MHz | 0 at sign-off | pass, worst +1.9 ps (route-8: -12.2 ps) | sign-off, route-9 |
| hold at every corner, both modes | 0 at sign-off | pass, worst +8.7 ps at FF | sign-off, route-9 |
| size as placed | about 50,000 cells (the specification's estimate), corrected to about 100,000 after the first synthesis. By unit, with every module kept (107,737 in all, RTL of 684a835): engines 8 x 4,293, dispatcher 18,472, class map 15,663, resolve 14,283, flow context 7,748, ingress 5,200, configuration 4,278, FIFO 4,031, match output 645, handoff 448, top level 2,625 | 96,435 at synthesis; 110,767 standard cells in the final database, of which 2,413 are hold buffers | sign-off and own check, route-9; synth-hier |
| utilization, aspect | 52%, about 1.6:1 | 52.7%, 371.5 x 232.2 um core (1.600:1) | own check, route-9 |
| SLVT share | at most 35% of cells | 6.9%; 7.7% at 900 MHz | own check, route-9 and eco900-r9b |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `core_clk` 322.6 to 427.1 ps and 104.5 ps at SS, 203.9 to 303.3 ps and 99.4 ps at FF (route-9); best routed 319.2 to 416.9 ps and 97.7 ps at SS (route-6); `ev_clk` within both | own check, route-9 and route-6; eco900-r9b reads the same as route-9 |
| clock-pin slew | at most 60 ps at TT (sign-off) | pass | sign-off, route-9 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass; largest signal fanout 81 loads, 219.2 ps at FF (route-8) | sign-off, route-9; fanout report, route-8 |
| scan chains | about 2,000 flops at most, one clock each | 10 chains of at most 1,812; shift simulation passes on all | own check, route-9 and eco900-r9b |
| four-state reset | no control output unknown after reset | pass | own check, route-9 and eco900-r9b |
| static IR drop | at most 3% per rail | 2.59% (VSS), 2.00% (VDD); 2.66% and 2.07% at 900 MHz | sign-off, route-9; eco900-r9 and eco900-r9b |
| power | (reported) | 134.8 mW on the workload at TT; 136.7 mW at 900 MHz | sign-off, route-9; eco900-r9 |
| signal layers | M1 to M7 | M2 to M7, no net above M7 | sign-off routing, route-8 |
| DRC, LVS, routing | clean | DRC, LVS and routing checks pass; 0 router markers. At 900 MHz LVS passes; eco900-r9 failed routing and DRC on six corner spacings at the round's new wires, which the router's checker no longer finds on eco900-r9b; sign-off has not read its routing and DRC | sign-off, route-9; eco900-r9; eco900-r9b |
| 900 MHz after ECO | met at sign-off, at most 3% of the base's instances changed | setup at SS +3.0 ps (route-9 at 1.111 ns: -35.0 ps on 172 endpoints), TT +50.8 ps, FF +62.4 ps; hold +6.8 ps at FF; 918 instances changed (914 re-thresholded, 4 larger cells) of the cap of 3,323 (27.6%), 14 nets routed around every standing wire, in three routes; SLVT 7.7% | sign-off at 900 MHz, eco900-r9 (TT, FF) and eco900-r9b (SS setup, FF hold) |
| sign-off | SIGNOFF PASS | 870 MHz: SIGNOFF FAIL, 25 checks pass; slack failed only on the setup pending row, which had nothing left to cover and is removed; mutants are open (route-9). 900 MHz: no verdict, since the run was stopped before routing, DRC and the record; the 24 checks that ended pass (slack, LVS, power, IR, clocks, frozen among them) and mutants are open | route-9; eco900-r9b |

## Where things are

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`bolero_spt` is the top) |
| tb/ | the self-checking testbench, the four-state and scan shift benches, and simulation models of the kit's macros and clock gate |
| model/ | the reference model, the case generator and the Murphi protocol models |
| tests/cases/ | generated bench cases (from `model/gen_cases.py`) |
| constraints/ | SDC by mode: `func.sdc` (with `func_test.sdc`, the test controls' budgets that only sign-off reads), `shift.sdc` |
| flow/ | flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan swap, the fanout limit in placement, stitching and reordering, clock tree, routing repair, the repair on the routed database with its renaming of clock nets, and its route, and the route that keeps every standing wire) |
| scripts/ | own checks (floorplan and scan, clock tree, targets, scan shift, four-state), the fanout report, the port timing table, the 900 MHz path sort and limits generator, views and the layout picture |
| eco/ | the rounds of the 900 MHz timing ECO, their route and the steps that they share |
| signoff/ | sign-off configurations at 870 and 900 MHz and the part that they share, the specification's limits and the 900 MHz copy generated from them, the bump feed points and the pending list |
| doc/ | the specification, the interface, integration notes and the plan review |
| runs/ | the run table, run records, sign-off figures and the layout picture |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and, for `make model`, rumur.

    make ci                      # the test command: what CI runs
    make global-place            # synthesis, floorplan, power grid, scan swap, global placement and stitching
    make place                   # the same, then the resizer and detailed placement
    make gds                     # clock tree, routing, repair on the routed database, finishing and GDS
    make signoff                 # both grades to GDS, each signed off (command and our own checks) once its GDS is there
    make signoff SIGNOFF_FLAGS=--release   # the same with the release bars, compared with the recorded figures
    make signoff-base            # the base alone to GDS, its signoff run and our own checks
    make views                   # GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both grades in build/views
    make eco900-paths            # the routed base's paths at 1.111 ns, sorted by cause
    make eco900                  # the 900 MHz ECO round on a copy of the routed base, its route, finished and streamed
    make signoff-900             # the round, the signoff command on the 900 MHz configuration and our own checks
    make eco900-selftest         # the rounds' own checks on bad input
    make model                   # the Murphi models (outside CI)
    python3 model/gen_cases.py   # regenerate tests/cases/

`make ci` runs `signoff run signoff/bolero_spt.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation and the check that the 900 MHz limits are still
what the locked file gives, beside the flow through global placement
(`make global-place`, whose database already holds the scan chains). On that
database it then runs `signoff run --early` and the floorplan and scan check
side by side, and it ends with a line `ci: N passed, N failed`. From a fresh
clone into an empty build folder, `.ci/run` passed in 16 min 50 s at commit
d40eb7c and in 18 min 24 s at c8c0a4a, held to six threads on a shared
machine (CI to global placement), and in 14 min 59 s at 4bce926 with its
own thread counts and nothing else running (6 passed, 0 failed), and in
about 26 minutes at 57e7263 with nothing else running (6 passed,
0 failed).
`make signoff` runs outside CI. Route-8's base took about four hours from a
clean checkout (3 h 1 min to the GDS, 43 minutes of sign-off and 4 minutes
of our own checks); route-9's took 7 h 19 min on a machine that ran the
flow at about half that speed. The 900 MHz round adds about 20 minutes for
its edits, 10 for its route and 15 for its final report and GDS, and its
sign-off runs beside the base's. It writes the base's figures to
runs/signoff.csv.

Only `signoff` saying SIGNOFF PASS means signed off. The block is not signed
off. Every open item stands in `signoff/pending` with its figure, and the
list below says why.

## Open items

Every miss below stands in `signoff/pending` with its figure.

- Setup at SS is closed in route-9 (+1.9 ps at sign-off). In route-8 the
  repair's hold pass had spent its setup margin, and the route of every net
  that follows took the rest (-12.2 ps). The hold pass now keeps the 25 ps
  margin, and in route-9 the repair left +25.1 ps before its route, which
  then took 23.2 ps (Route-9: make signoff with the repair's new hold
  pass). That route costs more than the 13 to 14 ps seen before, so the
  margin is thin, and a rebuild may land on either side of zero. The route
  that keeps every standing wire now works for the 900 MHz round's few nets
  (flow/keep_wires.tcl); on the repair's 19,493 changed nets of route-9 it
  ran about 20 minutes a pass and had 1,773 markers left after two passes
  when it was stopped, so the repair still routes every net again (Repair
  with standing wires, section Standing nets as fixed metal).
- Clock tree (pending row `clock_tree`): `core_clk` misses 350 ps and 80 ps
  at every corner. The best routed figure is still route-6's, 319.2 to
  416.9 ps and 97.7 ps of skew at SS. Three further trees were tried after
  it. Wide lines on M4 and M5 (tree-5) dipped under every M5 strap and read
  449.9 ps in route-7. Lines on M6 and M7 at the kit's width (tree-6) stay
  on their layers but read 325.1 to 427.9 ps and 102.9 ps at SS in route-8.
  Hubs that drive the far loads without a branch level (tree-8) came out
  58 ps later at the tree stage and were not routed. Repeaters every 115 um
  instead of 230 um (tree-9) gained 7.5 ps at SS once routed. The farthest sinks lie
  460 um from the pin, and on the extracted wires a 230 um segment of line
  takes 90 to 140 ps, because the lines extract at 0.225 fF/um against the
  platform's 0.176 that the balance uses (Clock tree settings (cts-1),
  section Tree-6 detailed-routed).
- Size: 110,767 standard cells in route-9's final database against the
  specification's 50,000 (pending row `size_target`). Every unit is at the plan's size, and the estimate
  was about half the count. The engines, the ordering units and the class map take 84%
  of the cells (Size by unit). Seven engines would give 92,518 at synthesis,
  and `NUM_ENGINES` stays 8.
- Mutants: 25 of 30 caught over all modules (bar 26). The five survivors
  change no output that a test can reach (pending row). One of them leaks a cell-buffer slot
  that is never allocated: no stream holds more than 38 of the 128 slots,
  so no test can fill the buffer (Coverage, reset checks and four-state
  simulation, section Mutants).
- The row-read bus carries all eight 256-bit rows from the engine columns to
  the configuration unit; it costs wires, not function.
- The 900 MHz grade (eco900-r9b, round 1 on a copy of route-9): the first
  route of the round (eco900-r9) failed sign-off's routing and DRC on six
  corner-to-corner spacings of 20 nm between its new wires and nets that it
  held as fixed metal. The router's own checker sees the held nets as fixed
  metal for as long as its session lasts, so `eco/route.sh` now checks each
  route in a new session and routes again with obstructions over the
  markers; the third route had none (900 MHz timing ECO, section Corner
  spacing at the new wires). Sign-off of eco900-r9b was stopped by the
  out-of-memory killer before routing, DRC and the record, while a clean
  rebuild's detailed router held 40 GB, so the grade has no verdict and no
  recorded figures yet. Every check that ended passed, but the mutants.
- Release 1.0 has not been made. A clean `make signoff` of both grades
  takes about eight hours on this machine (route-9's base alone took
  7 h 19 min), longer than a working session. A clean rebuild of both
  grades was started from commit 629dfb8 and had reached the route of the
  repair on the routed database at this commit; `make signoff` restarts a
  stopped rebuild at the stage that was stopped, since stages compare their
  inputs by content. Up to global routing the rebuild equals route-9
  instance by instance, and its repair left +22.2 ps of setup and +10.4 ps
  of hold before that route (route-9: +25.1 ps of setup), so its base may
  land on either side of zero setup at sign-off.
