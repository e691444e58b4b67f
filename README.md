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
route-10, a run of `make signoff` from a clean checkout of commit 3e9e30b,
taken to commit 9284865 at the end of the clock tree stage (that commit
changed only the 900 MHz round): synthesis, our own clock tree (tree-6),
detailed routing, the repair on the routed database, the finishing
touch-up, the final database and GDS, the full sign-off run with
`--record` and our own checks (Route-10: make signoff from a clean
checkout, with the finishing touch-up). The 900 MHz grade's figures are
from eco900-r10, round 1 of the timing ECO in the same `make signoff` on a
copy of route-10's final database, its edits from commit 9284865 and its
route from commit 60d3d8c (900 MHz timing ECO, section Round 1 on
route-10). Route-11, a run of `make signoff` from a clean checkout of
commit da743ba into an empty build folder, repeated route-10's base
exactly, with every recorded figure unchanged, and its round eco900-r11
ran the route of commit 4575829 (900 MHz timing ECO, section Round 1 on
route-11). Figures marked route-9 or eco900-r9 come from the runs before
them on the same RTL. The picture above is route-10's final database. The
netlist is frozen on route-9's base (Netlist freeze), and route-10 rebuilds
it with the touch-up added. The block is not signed off: the clock tree
misses both limits, the mutant score is one short of its bar, and the
900 MHz grade of route-10 has no routed database (its third route
stalled). The route of commit 4575829 shows the held wires to the
router as obstructions of their exact shapes, and in route-11 it left no
marker after a fourth route, and route-11's sign-off of that grade with
`--record` reads SIGNOFF OPEN, every check passed but the mutants (900 MHz
timing ECO, section Sign-off of eco900-r11). No release run has been made
on route-11's build.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 7,996 | bench `test=workload` |
| bench runs | all pass, on RTL and netlists | 16 of 16 bench items, 24 of 24 gate-level items | sign-off, route-10 and route-11 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches, no exclusion | Coverage, c8f0118; sign-off, route-10 |
| mutants caught | 85% of 30, 70% of 20 in control | 83% (25 of 30), 95% (19 of 20) | Coverage (Mutants), c8f0118; sign-off, route-10 |
| equivalence | final netlist equal to synthesis and RTL | pass, 6 of 6 items, against the RTL of c8f0118 | sign-off, route-10 |
| crossings, structure, constraints | every crossing listed, no bad structure, all constrained | pass | sign-off, route-10 |
| setup at SS, 870 MHz | 0 at sign-off | pass, worst +9.1 ps (route-9: +1.9 ps, route-8: -12.2 ps) | sign-off, route-10 |
| hold at every corner, both modes | 0 at sign-off | pass, worst +9.8 ps at FF | sign-off, route-10 |
| size as placed | about 50,000 cells (the specification's estimate), corrected to about 100,000 after the first synthesis. By unit, with every module kept (107,737 in all, RTL of 684a835): engines 8 x 4,293, dispatcher 18,472, class map 15,663, resolve 14,283, flow context 7,748, ingress 5,200, configuration 4,278, FIFO 4,031, match output 645, handoff 448, top level 2,625 | 96,435 at synthesis; 110,751 standard cells in the final database, of which 2,135 are hold buffers | sign-off and own check, route-10; synth-hier |
| utilization, aspect | 52%, about 1.6:1 | 52.7%, 371.5 x 232.2 um core (1.600:1) | own check, route-10 |
| SLVT share | at most 35% of cells | 6.9%; 7.6% at 900 MHz | own check, route-10; round 1's count, eco900-r10 |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `core_clk` 322.1 to 411.5 ps and 89.4 ps at SS, 203.1 to 290.1 ps and 86.9 ps at FF, the best routed figure (route-6: 319.2 to 416.9 ps and 97.7 ps at SS); `ev_clk` within both | own check, route-10 and route-6 |
| clock-pin slew | at most 60 ps at TT (sign-off) | pass | sign-off, route-10 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass; worst slew 281.5 ps of 320 at SS; largest signal fanout 81 loads, 219.2 ps at FF (route-8) | sign-off, route-10; fanout report, route-8 |
| scan chains | about 2,000 flops at most, one clock each | 10 chains of at most 1,812; shift simulation passes on all | own check, route-10 |
| four-state reset | no control output unknown after reset | RTL: pass. Netlist: the own check now runs on each grade's final netlist; on the synthesized netlist of the current RTL it fails, `in_ready` unknown 1,144 core cycles after reset, because the dispatcher's tracker counters have no reset | own check, route-10 (RTL); Four-state simulation on netlists |
| static IR drop | at most 3% per rail | 2.59% (VSS), 2.01% (VDD); 2.66% and 2.07% at 900 MHz (eco900-r9) | sign-off, route-10; eco900-r9 |
| power | (reported) | 134.8 mW on the workload at TT; 136.7 mW at 900 MHz (eco900-r9) | sign-off, route-10; eco900-r9 |
| signal layers | M1 to M7 | M2 to M7, no net above M7 | sign-off routing, route-10 |
| DRC, LVS, routing | clean | DRC, LVS and routing checks pass; 0 router markers. At 900 MHz route-9's round left no marker in the router's checker in a new session after its third route; route-10's round still had 6 after its third; with the held wires as obstructions, route-11's round had 33, 1 and 0 after its second, third and fourth routes. At 900 MHz sign-off's DRC, LVS and routing checks pass on eco900-r11 | sign-off, route-10; eco900-r9b; eco900-r11 |
| 900 MHz after ECO | met at sign-off, at most 3% of the base's instances changed | route-10's round: setup at SS +2.3 ps after its second route on our own extraction (route-10 at 1.111 ns: -27.8 ps on 173 endpoints), hold +7.6 ps at FF, 811 instances changed (785 re-thresholded, 26 larger cells) of the cap of 3,322 (24.4%), SLVT 7.6%; route-11's round repeated it, its fourth route ended clean, and sign-off reads setup +2.3 ps at SS and hold +7.6 ps, with 823 changed instances by its own count (24.8% of the cap), power 136.7 mW. Route-9's round: +3.0 ps at SS at sign-off, hold +6.8 ps, 918 of the cap of 3,323 | eco900-r10, our own extraction; eco900-r11, sign-off |
| sign-off | SIGNOFF PASS | 870 MHz: SIGNOFF OPEN with `--record`, 27 checks pass and only the mutants are open; with `--release` SIGNOFF FAIL, 28 checks pass (the record among them) and only the mutants fail (route-10); route-11's `--record` run gave the same verdict and figures. 900 MHz: SIGNOFF OPEN with `--record`, 28 checks pass (frozen, slack, DRC, LVS, routing among them) and only the mutants are open (eco900-r11); no release run yet | route-10; route-11; eco900-r9b; eco900-r10; eco900-r11 |

## Where things are

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`bolero_spt` is the top) |
| tb/ | the self-checking testbench, the four-state and scan shift benches, and simulation models of the kit's macros and clock gate |
| model/ | the reference model, the case generator and the Murphi protocol models |
| tests/cases/ | generated bench cases (from `model/gen_cases.py`) |
| constraints/ | SDC by mode: `func.sdc` (with `func_test.sdc`, the test controls' budgets that only sign-off reads), `shift.sdc` |
| flow/ | flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan swap, the fanout limit in placement, stitching and reordering, clock tree, routing repair, the repair on the routed database with its renaming of clock nets, its route and the finishing touch-up, and the route that keeps every standing wire) |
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
`make signoff` runs outside CI. Route-11's base took 3 h 8 min from a
clean checkout to its GDS, 1 h 1 min of sign-off at `-j 7` and 6 minutes
of our own checks (route-10's: 3 h 43 min, 1 h 8 min and about 9
minutes); route-9's took 7 h 19 min in all on a machine that ran the flow
at about half that speed. In route-11 the 900 MHz round added 35 minutes
for its edits (beside the base's sign-off), 1 h 19 min for its four
routes and their checks and 9 minutes for its final report and GDS, and
then its own sign-off. Both grades write their figures to runs/signoff.csv.

Only `signoff` saying SIGNOFF PASS means signed off. The block is not signed
off. Every open item stands in `signoff/pending` with its figure, and the
list below says why.

## Open items

Every miss below stands in `signoff/pending` with its figure.

- Setup at SS is closed in route-10 (+9.1 ps at sign-off). The route of
  every net after the repair on the routed database costs 13 to 28 ps
  (27.8 ps in route-10, which left -2.4 ps), so the finishing touch-up now
  reads the routed base and takes the cells of paths under 5 ps to SLVT,
  with no cell moved and no wire changed (Route-10: make signoff from a
  clean checkout, with the finishing touch-up). The route that keeps every
  standing wire serves the 900 MHz round's few nets (flow/keep_wires.tcl),
  but on the repair's 19,493 changed nets of route-9 it had 1,773 markers
  left after two passes of about 20 minutes, so the repair still routes
  every net again (Repair with standing wires, section Standing nets as
  fixed metal).
- Clock tree (pending row `clock_tree`): `core_clk` misses 350 ps and 80 ps
  at every corner. The best routed figure is route-10's (tree-6), 322.1 to
  411.5 ps and 89.4 ps of skew at SS; route-6 read 319.2 to 416.9 ps and
  97.7 ps. Three further trees were tried after route-6. Wide lines on M4 and M5 (tree-5) dipped under every M5 strap and read
  449.9 ps in route-7. Lines on M6 and M7 at the kit's width (tree-6) stay
  on their layers but read 325.1 to 427.9 ps and 102.9 ps at SS in route-8.
  Hubs that drive the far loads without a branch level (tree-8) came out
  58 ps later at the tree stage and were not routed. Repeaters every 115 um
  instead of 230 um (tree-9) gained 7.5 ps at SS once routed. The farthest sinks lie
  460 um from the pin, and on the extracted wires a 230 um segment of line
  takes 90 to 140 ps, because the lines extract at 0.225 fF/um against the
  platform's 0.176 that the balance uses (Clock tree settings (cts-1),
  section Tree-6 detailed-routed).
- Size: 110,751 standard cells in route-10's final database against the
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
- The 900 MHz grade (eco900-r10, round 1 on a copy of route-10): the round
  reads +2.3 ps of setup at SS and +7.6 ps of hold at FF on our own
  extraction after its route, with 811 instances changed of the cap of
  3,322. Its first route left three shorts between new pins and held wires
  through all 64 passes, so `eco/route.sh` now releases such held nets and
  routes them with the round's nets, and the second route was clean
  (900 MHz timing ECO, section Round 1 on route-10). The rule check in a
  new session then found 33 corner spacings and end-of-line markers at the
  new wires, and the third route, with obstructions over them, stalled at
  six markers where an obstruction 1 nm larger than a marker's box covered
  the pin access pad of the net that it was put there for. The router holds
  the standing nets as special wires and keeps no corner or end-of-line
  spacing from them. Three third routes were tried by hand on that round's
  database: releasing the held nets left 39 new markers, obstructions 1 nm
  larger than the held shapes stalled, and obstructions of exactly the held
  shapes, with the end-of-line markers' boxes, left one marker, which a
  fourth route cleared (+2.3 ps of setup, +7.6 ps of hold). That is what
  `eco/route_check.tcl` and `eco/route.tcl` now do (commit 4575829;
  section Held wires as obstructions). In route-11's `make signoff` the
  round repeated route-10's edits and its routes left 33, 1 and 0 markers
  after the second, third and fourth routes (section Round 1 on
  route-11). Its sign-off at 900 MHz with `--record` (52 minutes) reads
  SIGNOFF OPEN, with only the mutants open, and wrote the grade's rows to
  runs/signoff.csv (section Sign-off of eco900-r11). Our own checks on its
  database had not ended when this was written.
- Release 1.0 has not been made: route-11 gives both grades SIGNOFF OPEN
  with only the mutants open, but `make signoff SIGNOFF_FLAGS=--release`
  has not yet run on its build. The base's release run (`make signoff-base
  SIGNOFF_FLAGS=--release` on route-10's build, 1 h 6 min) failed only on
  the mutants, which no release run takes as open (Route-10, section
  Release run of the base). A clean `make signoff` of both grades takes
  about six and a quarter hours on this machine by route-11's stage times,
  and the release run then needs only the two sign-offs again, about an
  hour side by side.
