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
freeze, Review of the coverage exclusions), which removed logic that the
design never uses. The layout figures are from route-6, built from the RTL of
the first freeze (684a835), so its netlists no longer match the RTL and the
flow must run again. Route-6 was the first run of `make signoff` from a clean
checkout, with the flow of commit d138d18: our own clock tree, detailed
routing, the repair on the routed database, the final database and GDS, the
full sign-off run and our own checks (Route-6: make signoff from a clean
checkout). The picture above is its placement. Route-7 took the RTL of
c8f0118 and the current flow through detailed routing and was stopped at the
repair, because its clock tree missed by far more than route-6's (Route-7:
tree-5 detailed-routed); its figures are in the open items below. The block
is not signed off, and no clean `make signoff` has run on the current flow.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 7,996 | bench `test=workload` |
| bench runs | all pass, on RTL and netlists | 16 of 16 bench items, 24 of 24 gate-level items | sign-off, route-6 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches, no exclusion | Coverage, c8f0118 |
| mutants caught | 85% of 30, 70% of 20 in control | 83% (25 of 30), 95% (19 of 20) | Coverage (Mutants), c8f0118 |
| equivalence | final netlist equal to synthesis and RTL | proved against the RTL of 684a835, not run on c8f0118 | sign-off, route-6 |
| crossings, structure, constraints | every crossing listed, no bad structure, all constrained | pass | sign-off, route-6 |
| setup at SS, 870 MHz | 0 at sign-off | -2.1 ps, 1 of 37,610 endpoints | sign-off, route-6 |
| hold at every corner, both modes | 0 at sign-off | -8.7 ps at FF on 8 endpoints (seven scan links, one macro write pin at -0.1 ps), -0.6 ps at TT on 1; SS and every SE pin pass | sign-off, route-6 |
| size as placed | about 50,000 cells (the specification's estimate), corrected to about 100,000 after the first synthesis (99,129 at synthesis on route-6). By unit, with every module kept (107,737 in all): engines 8 x 4,293, dispatcher 18,472, class map 15,663, resolve 14,283, flow context 7,748, ingress 5,200, configuration 4,278, FIFO 4,031, match output 645, handoff 448, top level 2,625 | 104,206 standard cells in the final database (16,539 flops, and 89,041 logic cells as sign-off counts them) | synth-hier, route-6 |
| utilization, aspect | 52%, about 1.6:1 | 52.1%, 371.5 x 232.2 um core (1.600:1) | own check, route-6 |
| SLVT share | at most 35% of cells | 7.9% | own check, route-6 |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `core_clk` 319.2 to 416.9 ps and 97.7 ps at SS, 198.0 to 284.4 ps and 86.4 ps at FF; `ev_clk` within both | own check, route-6 |
| clock-pin slew | at most 60 ps at TT (sign-off) | pass | sign-off, route-6 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 35 pins of one net over 320 ps at FF (331.8 ps); capacitance and port buffers pass | sign-off, route-6 |
| scan chains | about 2,000 flops at most, one clock each | 10 chains of at most 1,828; shift simulation passes on all | own check, route-6 |
| four-state reset | no control output unknown after reset | pass | own check, `scripts/xcheck.sh` |
| static IR drop | at most 3% per rail | 2.14% (VSS), 1.49% (VDD) | sign-off, route-6 |
| power | (reported) | 134.8 mW on the workload at TT | sign-off, route-6 |
| signal layers | M1 to M7 | M2 to M7, no net above M7 | sign-off routing, route-6 |
| DRC, LVS, routing | clean | 0 violations; LVS passes; 0 router markers, 0 antenna violations | sign-off, route-6 |
| 900 MHz after ECO | met at sign-off | not reached; round 1's edits on a copy of route-6, before routing: setup at SS from -39.0 to +10.8 ps, hold at FF from -8.7 to +5.0 ps, 1,155 changed instances of the cap of 3,126 | round 1 trial on route-6 (900 MHz timing ECO) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL in the full run of `make signoff`, since one slew miss had no row; with its row, electrical and slack read OPEN, and mutants are open; every other check passes | route-6 |

## Where things are

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`bolero_spt` is the top) |
| tb/ | the self-checking testbench, the four-state and scan shift benches, and simulation models of the kit's macros and clock gate |
| model/ | the reference model, the case generator and the Murphi protocol models |
| tests/cases/ | generated bench cases (from `model/gen_cases.py`) |
| constraints/ | SDC by mode: `func.sdc` (with `func_test.sdc`, the test controls' budgets that only sign-off reads), `shift.sdc` |
| flow/ | flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan swap, the fanout limit in placement, stitching and reordering, clock tree, routing repair, the repair on the routed database with its renaming of clock nets, and its route) |
| scripts/ | own checks (floorplan and scan, clock tree, targets, scan shift, four-state), the fanout report, the 900 MHz path sort and limits generator, views and the layout picture |
| eco/ | the rounds of the 900 MHz timing ECO and the steps that they share |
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
    make signoff                 # the flow to GDS, the signoff command and our own checks
    make views                   # GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/views
    make eco900-paths            # the routed base's paths at 1.111 ns, sorted by cause
    make eco900                  # the 900 MHz ECO rounds on the routed base, each routed and streamed
    make signoff-900             # the rounds and the signoff command on the 900 MHz configuration
    make eco900-trial            # round 1's edits alone on a copy of the routed base, not routed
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
own thread counts and nothing else running (6 passed, 0 failed).
`make signoff` runs outside CI and takes about four hours from a clean
checkout (3 h 16 min to the GDS and 37 minutes of sign-off on route-6). It
writes the command's figures to runs/signoff.csv.

Only `signoff` saying SIGNOFF PASS means signed off. The block is not signed
off. Every open item stands in `signoff/pending` with its figure, and the
list below says why.

## Open items

Every miss below stands in `signoff/pending` with its figure.

- Timing (pending rows under `slack`): setup at SS misses by 2.1 ps on one
  path, and hold by 8.7 ps at FF and 0.6 ps at TT, mostly on scan links that
  cross from one trunk line of the clock tree to another (route-6). The
  repair on the routed database (`flow/eco_repair.tcl`) closed both with
  margin on the extracted wires, and its route, which lays every net again,
  moved the worst endpoints by 13.0 and 13.7 ps. Two trials that kept the
  standing wires stopped with 1.5 million markers in the router's first
  pass (Repair with standing wires), so the route still lays every net
  again, and the repair now works to 25 ps of setup and 20 ps of hold. The
  chains are now ordered subtree by subtree of the clock tree, which cuts
  the links between trunk lines from 707 to 104 (114 on route-7's tree),
  and route-7 needed 1,652 hold buffers at the tree and 294 at global route
  against route-6's 2,152 and 560. Route-7 stopped at the repair, since its
  routed tree's skew of 200 ps put 11,737 hold endpoints inside the
  repair's margin, so neither change has reached sign-off yet.
- Slew (row under `electrical`): the 35 loads of one 120-load net read up to
  331.8 ps at FF against Liberty's 320 ps, after the same reroute. The net
  is a branch of `stale_all`, and the first route had it at 278.5 ps. The
  repair in global placement now holds every net to 48 loads, and the flow
  has not been routed with that limit yet (run record Fanout limit in
  placement).
- Clock tree (pending row `clock_tree`): `core_clk` insertion at SS is
  416.9 ps and skew 97.7 ps at SS and 86.4 ps at FF on route-6's tree from
  the pin, against 350 and 80. The farthest sinks lie about 460 um from the
  pin, and a repeated stage costs about 40 ps at SS. Tree-5, now in the
  flow, runs the trunk lines at the kit's next legal width (0.12 um on M4
  and M5) with repeaters every 230 um and is balanced on global routes. It
  reads 244.5 to 317.3 ps (72.9 ps skew) at SS and 149.4 to 203.3 ps
  (53.9 ps) at FF on global routes of route-6's placement (Clock tree
  settings, tree-5). Detailed-routed in route-7, it read 248.9 to 449.9 ps
  and 200.9 ps of skew at SS, and 159.2 to 336.8 ps and 177.6 ps at FF, on
  wires extracted as sign-off extracts them. The routed wide lines bring no
  lower resistance than route-6's narrow ones, and two stages of one line
  take 120 and 170 ps (Route-7: tree-5 detailed-routed). The detailed
  router left the lines' M4 guides and laid them mostly on M2 and M3 at
  the minimum width, with a via every few microns. Until the lines are held
  on their layers, the committed flow builds a tree that is worse after
  routing than route-6's, and route-6's remains the best routed figure. One
  further attempt of a different kind is still to be made before the
  target may stand open.
- Size: 104,206 standard cells against the specification's 50,000 (pending
  row `size_target`). Every unit is at the plan's size, and the estimate
  was about half the count. The engines, the ordering units and the class map take 84%
  of the cells (Size by unit). Seven engines would give 92,518 at synthesis,
  and `NUM_ENGINES` stays 8.
- Mutants: 25 of 30 caught over all modules (bar 26). The five survivors
  change no output that a test can reach, and the tool's proof does not
  finish on this design (pending row). One of them leaks a cell-buffer slot
  that is never allocated: no stream holds more than 38 of the 128 slots,
  so no test can fill the buffer (Coverage, reset checks and four-state
  simulation, section Mutants).
- The RTL of c8f0118 has been through the flow only to detailed routing
  (route-7), so its equivalence checks and every sign-off figure above
  are still route-6's, on the RTL of 684a835.
- The row-read bus carries all eight 256-bit rows from the engine columns to
  the configuration unit; it costs wires, not function.
- The 900 MHz timing ECO: its rounds, sign-off configuration and make
  targets are written, and round 1's edits were run on a copy of route-6
  without routing (900 MHz timing ECO). No round has been routed, streamed
  or signed off. The route that was to keep the standing wires failed on the
  base (Repair with standing wires), so a round must either keep to edits
  that need no new wire or route every net again.
