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

![placed layout](runs/placed.png)

## Targets and results

Figures come from the runs named in the last column, on the RTL of the
commit given there; runs/runs.rst has the run table. The flow stops at
detailed placement for now, so every layout and timing figure is
pre-route, with ideal clocks and estimated parasitics.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 7,996 | bench `test=workload`, RTL of this commit |
| bench runs | all pass | 12 of 12 pass | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 67% (20 of 30), 85% (17 of 20) | `make ci` on 66120d2 |
| setup at SS, 870 MHz (placed) | WNS no worse than -57 ps before routing, 0 at sign-off | -9.7 ps, TNS -11.3 ps | place-8, 3c746da |
| size as placed | about 50,000 cells | 97,736 cells (98,888 synthesized, 16,539 flops) | place-8, 3c746da |
| utilization, aspect | 52%, about 1.6:1 | 50.8%, 371.5 x 232.2 um core (1.60:1) | place-8, 3c746da |
| SLVT share | at most 35% of cells | 8.0% (placed) | place-8, 3c746da |
| clock insertion, skew | at most 350 ps and 80 ps | 354 ps and 98 ps at SS, 210 ps and 58 ps at FF (trial tree) | runs/dr10_dr11_estimate.rst |
| static IR drop | at most 3% per rail | 2.76% VDD, 2.75% VSS (estimate) | runs/dr10_dr11_estimate.rst |
| signal layers | M1 to M7 | M2 to M7 set in the flow | flow/config.mk |
| 900 MHz after ECO | met at sign-off | not reached | |
| sign-off | SIGNOFF PASS | not run past placement | |

## Where things are

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`bolero_spt` is the top) |
| tb/ | the self-checking testbench and simulation models of the kit's macros and clock gate |
| model/ | the reference model, the case generator and the Murphi protocol models |
| tests/cases/ | generated bench cases (from `model/gen_cases.py`) |
| constraints/ | SDC by mode: `func.sdc`, `shift.sdc` |
| flow/ | flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan swap) |
| scripts/ | own checks (floorplan and scan targets) and the layout picture |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | the specification, the interface, integration notes and the plan review |
| runs/ | the run table, run records and layout pictures |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Python 3 and, for
`make model`, rumur.

    make ci          # the test command: what CI runs
    make place       # synthesis, floorplan, power grid, scan swap and placement
    make model       # the Murphi models (outside CI)
    python3 model/gen_cases.py   # regenerate tests/cases/

`make ci` runs `signoff run signoff/bolero_spt.toml --only lock,design,bench,mutants`,
the flow through placement, `signoff run --early` on the placed database and
the floorplan check, and ends with a line `ci: N passed, N failed`.

Only `signoff` saying SIGNOFF PASS means signed off. The block is not signed
off: the flow stops at placement, and the open items stand in
`signoff/pending` with their figures.

## Open items

- Placed setup at SS is -9.7 ps (place-8), inside the 57 ps allowed before
  routing. The worst path is `ev_rst_n` to `match_valid`: the port budgets
  leave about 100 ps for the one gate between the two pins, and it moves
  between -11 and +7 ps with placement.
- Size: 97,736 placed cells against the plan's 50,000. Every unit is at the
  plan's size; the count follows from eight engines of about 3,300 cells, the
  class map's eight read ports and about 36,000 cells of ordering logic. Seven
  engines give 92,518 cells at synthesis, and `NUM_ENGINES` stays 8
  (doc/specification.rst, Throughput).
- Mutants: 20 of 30 caught over all modules (bar 26). Most survivors change
  no output but the tool's proof does not finish on this design, and two only
  cost dispatcher cycles (signoff/pending).
- Scan: seven core chains would hold up to 2,348 flops against about 2,000;
  the chains are not stitched yet, and the ports grow at stitching
  (signoff/pending).
- Clock tree: a trial tree gives 354 ps of insertion and 98 ps of skew at SS
  against 350 and 80; the planned trunk is not built yet.
- A rescan request pending when a core reset starts is still offered in the
  second cycle of the reset, because resolve sees the registered reset; the
  interface page says the second cycle is already quiet. No bench case has a
  request pending at that moment.
- The row-read bus carries all eight 256-bit rows from the engine columns to
  the configuration unit; it costs wires, not function.
- Not run yet: clock tree, routing, GDS, the full sign-off, coverage, scan
  shift simulation, the four-state simulation, `make views`, `make signoff`
  and the 900 MHz ECO.
