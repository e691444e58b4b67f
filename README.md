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
(runs/rtl_freeze.rst). The layout figures are from route-3, on the RTL of
cad8a34 (whose netlist equals 684a835's but for source-line attributes), with
the flow of commit 7195a65. Route-3 has reached global routing, and its
detailed routing was still running when these figures were written, so the
picture above is route-1's global-route database and no figure below is
signed off.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 7,996 | bench `test=workload` |
| bench runs | all pass, on RTL and netlists | 12 of 12 on the RTL; 24 of 24 gate-level items on the synthesized and final netlists | sign-off on the global-route database (runs/route1.rst) |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | runs/coverage.rst |
| mutants caught | 85% of 30, 70% of 20 in control | 73% (22 of 30), 90% (18 of 20) | runs/coverage.rst |
| equivalence | final netlist equal to synthesis and RTL | proved: 16,539 registers, 128 outputs | route-1 (runs/route1.rst) |
| crossings, structure | every crossing listed, no bad structure | pass | route-1 |
| setup at SS, 870 MHz | 0 at sign-off | +5.4 ps at global route (flow estimate, 5 ps margin) | route-3 |
| hold at FF | 0 at sign-off | +2.1 ps at global route | route-3 |
| size as placed | about 50,000 cells | 106,624 cells at global route (98,349 placed; 16,539 flops) | route-3, place-9 |
| utilization, aspect | 52%, about 1.6:1 | 52.4%, 371.5 x 232.2 um core (1.600:1) | route-3 |
| SLVT share | at most 35% of cells | 8.0% | route-3 |
| routing overflow | none | 0 at global route | route-3 |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `core_clk` 548.8 ps and 86.1 ps at SS, 397.9 ps and 93.7 ps at FF; `ev_clk` 170.4 ps and 29.6 ps at SS | route-1, global-route parasitics |
| scan chains | about 2,000 flops at most, one clock each | 10 chains of at most 1,828; shift simulation passes on all | route-1 |
| four-state reset | no control output unknown after reset | pass | `scripts/xcheck.sh` |
| static IR drop | at most 3% per rail | 2.76% VDD, 2.75% VSS (estimate on the placed grid) | runs/dr10_dr11_estimate.rst |
| signal layers | M1 to M7 | M2 to M7 (clock M4 to M7) | flow/config.mk |
| DRC | clean | route-3 was still in detailed routing: 7,422 router markers after its second iteration (route-2: 20,122, and stalled at 11,986) | route-3 |
| 900 MHz after ECO | met at sign-off | not reached | |
| sign-off | SIGNOFF PASS | not run in full: no routed database yet | |

## Where things are

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`bolero_spt` is the top) |
| tb/ | the self-checking testbench, the four-state and scan shift benches, and simulation models of the kit's macros and clock gate |
| model/ | the reference model, the case generator and the Murphi protocol models |
| tests/cases/ | generated bench cases (from `model/gen_cases.py`) |
| constraints/ | SDC by mode: `func.sdc` (with `func_test.sdc`, the test controls' budgets that only sign-off reads), `shift.sdc` |
| flow/ | flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan swap, stitching and reordering, clock tree, routing repair) |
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
    make gds         # clock tree, routing, finishing and GDS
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

- Detailed routing: route-1 and route-2 stalled at about 12,000 router
  markers, nearly all in one window at the east edge, where the event-side
  region had fenced every other cell out of an 18 um strip and piled the
  byte-class map beside it at 60% cell area (runs/route2.rst). The region is
  gone in route-3, whose detailed routing had not ended when these figures
  were written (7,422 markers after its second iteration, against 20,122 in
  route-2). There is therefore no routed database, no GDS, no
  `make views` output and no full sign-off run yet, and runs/signoff.csv is
  not recorded.
- Sign-off's grid check failed on the global-route database: clock and
  repair buffers had no supply connection. The hooks now run
  `global_connect`, and the rebuilt global-route database has every supply
  pin connected; sign-off's grid check has not run on it. The timing, electrical, power, ir,
  routing, drc and lvs checks have not run.
- Clock tree (pending row `clock_tree`): `core_clk` has 548.8 ps of insertion
  and 86.1 ps of skew at SS against 350 and 80. The tree builder roots the
  tree at the centre of the sinks, balances a separate clock-gate tree with
  delay buffers, and the port's driver charges a long trunk wire. Three trees
  were tried (runs/ctstree.rst); the trunk of the specification (a buffer at
  the port, four BUFx12f stages on wide M6, gates on its taps) is not built
  yet.
- Size: 106,624 cells at global route against the plan's 50,000 (pending
  row `size_target`), of which about 5,100 are hold buffers of the scan
  chains and the macro write pins (route-3). Every unit is at the plan's
  size; seven engines would give 92,518 at synthesis, and `NUM_ENGINES`
  stays 8.
- Mutants: 22 of 30 caught over all modules (bar 26). The eight survivors
  change no output that a test can reach, and the tool's proof does not
  finish on this design (pending row).
- The scan chains' ends moved when they were reordered by leaf, and six
  `scan_out` ports missed their functional-mode budget at the tree stage
  until the global-route repair buffered them; shift mode is timed only in
  sign-off, which has not run on a routed database.
- The row-read bus carries all eight 256-bit rows from the engine columns to
  the configuration unit; it costs wires, not function.
- Not done: the 900 MHz timing ECO, and `make signoff` and `make views` have
  not been run end to end.
