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
the flow of commit 7195a65: its final database has the GDS and went through
the full sign-off run of runs/route3.rst, and the picture above is its
placement. The flow has since moved to our own clock tree, which route-5 has
taken through global routing only, with the flow of commit 4c9f17a, so the
clock rows give both. The block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 7,996 | bench `test=workload` |
| bench runs | all pass, on RTL and netlists | 16 of 16 bench items, 24 of 24 gate-level items | sign-off, route-3 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | runs/coverage.rst |
| mutants caught | 85% of 30, 70% of 20 in control | 73% (22 of 30), 90% (18 of 20) | sign-off, route-3 |
| equivalence | final netlist equal to synthesis and RTL | proved | sign-off, route-3 |
| crossings, structure, constraints | every crossing listed, no bad structure, all constrained | pass | sign-off, route-3 |
| setup at SS, 870 MHz | 0 at sign-off | -31.9 ps, 78 endpoints | sign-off, route-3 |
| hold at FF, and in shift | 0 at sign-off | -10.2 ps in func; -33.4 ps in shift (SE pins) | sign-off, route-3 |
| size as placed | about 50,000 cells | 106,624 cells (98,349 placed; 16,539 flops) | route-3 |
| utilization, aspect | 52%, about 1.6:1 | 52.4%, 371.5 x 232.2 um core (1.600:1) | own check, route-3 |
| SLVT share | at most 35% of cells | 8.0% | own check, route-3 |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | route-3: `core_clk` 518.2 ps and 101.1 ps at SS, 355.9 ps and 83.2 ps at FF; route-5 at global route: 452.9 ps and 109.6 ps at SS, 319.2 ps and 106.3 ps at FF | own check |
| clock-pin slew | at most 60 ps at TT (sign-off) | route-3: 117.1 ps, 590 pins over; route-5 at global route: 71.9 ps, 4 pins over | sign-off, route-3; own reading, route-5 |
| scan chains | about 2,000 flops at most, one clock each | 10 chains of at most 1,828; shift simulation passes on all | own check, route-3 |
| four-state reset | no control output unknown after reset | pass | own check, `scripts/xcheck.sh` |
| static IR drop | at most 3% per rail | 1.06% | sign-off, route-3 |
| power | (reported) | 131.1 mW, 111.6 mW of it in the macros | sign-off, route-3 |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing, route-3 |
| DRC, LVS, routing | clean | 0 violations; LVS passes; 0 router markers, 0 antenna violations | sign-off, route-3 |
| 900 MHz after ECO | met at sign-off | not reached | |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical fail, mutants open | runs/route3.rst |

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

Every miss below stands in `signoff/pending` with its figure.

- Timing on the routed database (pending rows under `slack`): setup at SS
  is -31.9 ps and hold -10.2 ps at FF, because the last repair ran on
  global-route parasitics, and hold in shift mode is -33.4 ps on SE pins,
  because the flow repairs hold in functional mode only. There is no repair
  stage on the routed database yet.
- Slew (rows under `electrical` and `clocks`): 15 pins over 320 ps at SS on
  long scan links and gate enables, and 590 clock pins over sign-off's 60 ps
  at TT on route-3's tree. Our own tree, with clock gates cloned to at most
  16 flops, leaves 4 pins over at global route (route-5).
- Port buffers: `scan_in[1]`, `scan_in[5]` and `scan_out[2]` meet logic with
  no buffer, since the chains are relinked after the port buffers are placed.
- Clock tree (pending row `clock_tree`): the tree builder's tree gives
  518.2 ps and 101.1 ps of skew at SS on route-3. Our own tree from the pin
  (runs/ctstree.rst) gave 381 ps and 76 ps at global route with its lines at
  double width, which the kit's width tables do not allow (route-4's
  detailed routing kept 150 rect-only markers on them). With the legal rule,
  twice the spacing only, it gives 452.9 ps and 109.6 ps (route-5), and why
  the rule costs that much is not settled yet. The farthest sinks lie about
  460 um from the pin, and a repeated stage costs about 40 ps at SS. This is
  the third tree built against the limit (the builder's own settings, its
  clustering, our own tree), so the insertion target stands open with these
  figures. Route-5 has not been detailed-routed.
- Size: 106,624 cells against the plan's 50,000 (pending row
  `size_target`), of which about 5,100 are hold buffers of the scan chains
  and the macro write pins on route-3 (route-5: 103,990 at global route).
  Every unit is at the plan's size; seven engines would give 92,518 at
  synthesis, and `NUM_ENGINES` stays 8.
- Mutants: 22 of 30 caught over all modules (bar 26). The eight survivors
  change no output that a test can reach, and the tool's proof does not
  finish on this design (pending row).
- The row-read bus carries all eight 256-bit rows from the engine columns to
  the configuration unit; it costs wires, not function.
- Not done: the 900 MHz timing ECO. `make signoff` has not been run end to
  end from a clean checkout; its steps (flow to GDS, the signoff command and
  `scripts/own_checks.sh`) ran one by one on route-3, and `make views` ran
  the same way.
