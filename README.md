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

Figures come from the runs named in the last column; runs/runs.rst has the
run table and its records. The RTL is frozen at commit 684a835
(runs/rtl_freeze.rst). The layout figures are from route-5, on the RTL of
cad8a34 (whose netlist equals 684a835's but for source-line attributes),
with the flow of commit 1e424c6: our own clock tree, detailed routing, the
repair on the routed database, the final database and GDS, and the full
sign-off run of runs/route5.rst. The picture above is its placement. The
block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 7,996 | bench `test=workload` |
| bench runs | all pass, on RTL and netlists | 16 of 16 bench items, 24 of 24 gate-level items | sign-off, route-5 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | runs/coverage.rst |
| mutants caught | 85% of 30, 70% of 20 in control | 73% (22 of 30), 90% (18 of 20) | sign-off, route-5 |
| equivalence | final netlist equal to synthesis and RTL | proved | sign-off, route-5 |
| crossings, structure, constraints | every crossing listed, no bad structure, all constrained | pass | sign-off, route-5 |
| setup at SS, 870 MHz | 0 at sign-off | -0.7 ps, 1 of 37,610 endpoints | sign-off, route-5 |
| hold at every corner, both modes | 0 at sign-off | -10.2 ps at FF on 34 scan links, -1.9 ps at TT on 1, +9.1 ps at SS; every SE pin passes | sign-off, route-5 |
| size as placed | about 50,000 cells | 104,394 standard cells (89,041 logic cells as sign-off counts them; 16,539 flops) | route-5 |
| utilization, aspect | 52%, about 1.6:1 | 52.1%, 371.5 x 232.2 um core (1.600:1) | own check, route-5 |
| SLVT share | at most 35% of cells | 7.9% | own check, route-5 |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `core_clk` 318.5 to 415.1 ps and 96.6 ps at SS, 197.7 to 285.9 ps and 88.2 ps at FF; `ev_clk` within both | own check, route-5 |
| clock-pin slew | at most 60 ps at TT (sign-off) | 69.1 ps, 7 of 16,539 pins over | sign-off, route-5 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass | sign-off, route-5 |
| scan chains | about 2,000 flops at most, one clock each | 10 chains of at most 1,828; shift simulation passes on all | own check, route-5 |
| four-state reset | no control output unknown after reset | pass | own check, `scripts/xcheck.sh` |
| static IR drop | at most 3% per rail | 2.15% (VSS), 1.49% (VDD) | sign-off, route-5 |
| power | (reported) | 134.9 mW, 111.6 mW of it in the macros | sign-off, route-5 |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing, route-5 |
| DRC, LVS, routing | clean | 0 violations; LVS passes; 0 router markers, 0 antenna violations | sign-off, route-5 |
| 900 MHz after ECO | met at sign-off | not reached | |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL in the full run, since two pending rows had nothing left to fail and hold at TT had no row; with the list brought up to date, electrical passes and slack and clocks read OPEN; mutants open | runs/route5.rst |

## Where things are

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`bolero_spt` is the top) |
| tb/ | the self-checking testbench, the four-state and scan shift benches, and simulation models of the kit's macros and clock gate |
| model/ | the reference model, the case generator and the Murphi protocol models |
| tests/cases/ | generated bench cases (from `model/gen_cases.py`) |
| constraints/ | SDC by mode: `func.sdc` (with `func_test.sdc`, the test controls' budgets that only sign-off reads), `shift.sdc` |
| flow/ | flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan swap, stitching and reordering, clock tree, routing repair, the repair on the routed database and its route, final net names) |
| scripts/ | own checks (floorplan and scan, clock tree, targets, scan shift, four-state), views and the layout picture |
| signoff/ | sign-off configuration, the specification's limits, the bump feed points and the pending list |
| doc/ | the specification, the interface, integration notes and the plan review |
| runs/ | the run table, run records, sign-off figures and the layout picture |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and, for `make model`, rumur.

    make ci          # the test command: what CI runs
    make place       # synthesis, floorplan, power grid, scan swap, placement and stitching
    make gds         # clock tree, routing, repair on the routed database, finishing and GDS
    make signoff     # the flow to GDS, the signoff command and our own checks
    make views       # GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/views
    make model       # the Murphi models (outside CI)
    python3 model/gen_cases.py   # regenerate tests/cases/

`make ci` runs `signoff run signoff/bolero_spt.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the flow through placement, `signoff run --early`
on the placed database and the floorplan check, and ends with a line
`ci: N passed, N failed`. `make signoff` runs outside CI and takes hours.

Only `signoff` saying SIGNOFF PASS means signed off. The block is not signed
off. Every open item stands in `signoff/pending` with its figure, and the
list below says why.

## Open items

Every miss below stands in `signoff/pending` with its figure.

- Timing (pending rows under `slack`): setup at SS misses by 0.7 ps on one
  path, and hold by 10.2 ps at FF and 1.9 ps at TT on scan links that cross
  from one trunk line of the clock tree to another. The repair on the routed
  database (`flow/eco_repair.tcl`) closed both with margin on the extracted
  wires, but its route (`flow/eco_route.tcl`) routes every net again, clock
  nets too, because the router, given new guides beside the standing wires,
  did not converge. A repair round that keeps the standing wires is not
  written yet.
- Clock-pin slew (row under `clocks`): 7 pins over sign-off's 60 ps at TT,
  worst 69.1 ps, on our own tree.
- Clock tree (pending row `clock_tree`): `core_clk` insertion at SS is
  415.1 ps and skew 96.6 ps at SS and 88.2 ps at FF, against 350 and 80.
  This is the third tree built against the limit (the builder's own
  settings, its clustering, our own tree from the pin; runs/ctstree.rst),
  so the target stands open with these figures. The farthest sinks lie
  about 460 um from the pin, a repeated stage costs about 40 ps at SS, and
  the trunk lines run on M4 and M5 at the kit's minimum width, which doubles
  their resistance against the double width that the kit's tables forbid.
- Size: 104,394 standard cells against the plan's 50,000 (pending row
  `size_target`). Every unit is at the plan's size; seven engines would give
  92,518 at synthesis, and `NUM_ENGINES` stays 8.
- Mutants: 22 of 30 caught over all modules (bar 26). The eight survivors
  change no output that a test can reach, and the tool's proof does not
  finish on this design (pending row).
- The row-read bus carries all eight 256-bit rows from the engine columns to
  the configuration unit; it costs wires, not function.
- Not done: the 900 MHz timing ECO. `make signoff` has not been run end to
  end from a clean checkout; on route-5 its steps ran one by one (the flow
  stage by stage to GDS, the signoff command and `scripts/own_checks.sh`),
  and `make views` ran in full.
