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

The RTL is that of commit e6115a5. It differs from the last laid-out RTL
(c8f0118) by the mends of the plan review's DR-18 to DR-29, among them the
engines' completion queue (DR-28) and the park store's release order
(DR-29), and by timing restructuring of the flow context, the descriptor
queue's head, the record-port arbiter and the configuration unit's row
read. The rows marked with a bench test come from the RTL of e6115a5,
coverage, mutants and the four-state check from local CI at e6115a5, and
the models' from the RTL of 20b486f, which differs in the park store's
release order and the row read, neither of which the models hold. The
current RTL has no routed database, GDS or sign-off. A clean `make signoff`
of it stopped in the base's global-route stage. With the stage's repair
changed and the setup repairs bounded, `make signoff` of c3d60db (route-32)
passed the tree and global-route stages and was in detailed routing when
these figures were recorded (Global-route stage of the RTL of e6115a5).
The rows marked route-10, route-11, eco900-r10 or eco900-r11 come from the
last finished layout, that of the RTL of c8f0118,
and do not describe the current netlist. The picture above is route-10's
final database. runs/signoff.csv holds only the bench figures of the RTL of
e6115a5. The block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| in-order throughput | at least 7,990 bytes per 1,000 cycles | 8,000 | bench `test=workload`, RTL of e6115a5 |
| four-cycle handoff | a flow's next cell starts its first lookup at most 4 cycles after the previous cell's last lookup, so back-to-back records at most L + 3 core cycles apart (plus 2 `ev_clk` cycles for the crossing) | 0 late of 223 timed pairs of 1 to 64 bytes, late successors and successors on another engine; 0 of 72 pairs of 1- to 3-byte cells beside seven busy engines, timed with the event clock locked to the core clock (means 4.00, 4.00 and 4.00 core cycles against L + 3 = 4, 5 and 6), 0 of 72 with seven engines (means 3.96, 4.04 and 3.96 against L + 3 and the crossing's allowance, 4.67, 5.67 and 6.67); 0 of 234 pairs beside a record at the far edge of the window; 0 of 1,710 pairs of 1- to 8-byte cells beside eight busy engines, timed at the port with the event clock locked to the core clock (no crossing allowance). 0 of 297 such pairs with all seven engines busy, timed also at the lookups and the match FIFO. Two bursts of 32 cells of one flow: the other flows' last record 587 and 966 cycles after their first beat (limit 1,000) | bench `test=handoff`, `test=handoff_busy`, `test=handoff_full`, `test=far_record`, `make engines7`, RTL of e6115a5 |
| seven engines | every record leaves, as with eight | early-record streams pass from 8 power-up states, the busy-engine case and the all-busy case | `make engines7`, RTL of e6115a5 |
| bench runs | all pass, on RTL and netlists | 16 of 16 bench items; gate level: 24 of 24 on route-10 | sign-off `--only`, RTL of e6115a5; route-10 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches, no exclusion | sign-off `--only` in CI at e6115a5 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | sign-off `--only` in CI at e6115a5 |
| equivalence | final netlist equal to synthesis and RTL | pass, 6 of 6 items, against the RTL of c8f0118 | sign-off, route-10 |
| crossings, structure, constraints | every crossing listed, no bad structure, all constrained | pass; the crossing's exceptions now end on its own pins, so `scan_en`'s paths into the event side keep setup and hold in shift mode | sign-off, route-10; FIFO crossing exceptions in shift mode |
| setup at SS, 870 MHz | 0 at sign-off | pass, worst +9.1 ps | sign-off, route-10 |
| hold at every corner, both modes | 0 at sign-off | pass, worst +9.8 ps at FF | sign-off, route-10 |
| size as placed | about 50,000 cells (the specification's estimate), corrected to about 100,000 after the first synthesis | 126,408 at synthesis; 110,751 standard cells in route-10's final database | route-24 synthesis, RTL of e6115a5; route-10 |
| utilization, aspect | 52%, about 1.6:1 | 52.7%, 371.5 x 232.2 um core (1.600:1) | own check, route-10 |
| SLVT share | at most 35% of cells | 6.9%; 7.6% at 900 MHz | own check, route-10; eco900-r10 |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `core_clk` 322.1 to 411.5 ps and 89.4 ps at SS, 203.1 to 290.1 ps and 86.9 ps at FF; `ev_clk` within both | own check, route-10 |
| clock-pin slew | at most 60 ps at TT (sign-off) | pass | sign-off, route-10 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass; worst slew 281.5 ps of 320 at SS | sign-off, route-10 |
| scan chains | about 2,000 flops at most, one clock each | 10 chains of at most 1,812; shift simulation passes on all | own check, route-10 |
| four-state reset | no control output unknown after reset | pass on the RTL (CI at e6115a5); no final netlist of the current RTL exists yet, and `make signoff` runs the check on each grade's final netlist | own check on the RTL |
| static IR drop | at most 3% per rail | 2.59% (VSS), 2.01% (VDD); 2.66% and 2.07% at 900 MHz (eco900-r9) | sign-off, route-10; eco900-r9 |
| power | (reported) | 134.8 mW on the workload at TT; 136.7 mW at 900 MHz | sign-off, route-10; eco900-r11 |
| signal layers | M1 to M7 | M2 to M7, no net above M7 | sign-off routing, route-10 |
| DRC, LVS, routing | clean | DRC, LVS and routing checks pass at both grades | sign-off, route-10 and eco900-r11 |
| 900 MHz after ECO | met at sign-off, at most 3% of the instances of the base that the round starts from | setup +2.3 ps at SS, hold +7.6 ps, 823 changed instances by sign-off's count of the cap of 3,322 (3% of route-10's 110,751) | eco900-r11, sign-off |
| sign-off | SIGNOFF PASS | not signed off. On the RTL before the mends: 870 MHz SIGNOFF OPEN with `--record` and SIGNOFF FAIL with `--release`, only the mutants failing (route-10 and route-11); 900 MHz SIGNOFF OPEN with `--record`, only the mutants open (eco900-r11). The mended RTL has no layout and no sign-off yet | route-10; route-11; eco900-r11 |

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
    make engines7                # the bench built with NUM_ENGINES = 7, on the early-record streams
    make model                   # the Murphi models (outside CI)
    python3 model/gen_cases.py   # regenerate tests/cases/

`make ci` runs `signoff run signoff/bolero_spt.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation on the RTL, the seven-engine bench and the check
that the 900 MHz limits are still what the locked file gives, beside the flow through global placement
(`make global-place`, whose database already holds the scan chains). On that
database it then runs `signoff run --early` and the floorplan and scan check
side by side, and it ends with a line `ci: N passed, N failed`. From a fresh
clone into an empty build folder with an empty HOME, `.ci/run` passed at
4124409 (7 passed, 0 failed, in about 43 minutes beside a layout run), with
87 s of bench items.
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

- Layout of the mended RTL (pending row `layout`): none is routed, so no
  routed database, GDS, sign-off or own check on a final netlist exists for
  it, and the 900 MHz round must run again on its base, with the cap at 3%
  of that base. Route-24 and route-25 (RTL of e6115a5) synthesized to
  126,408 cells and placed at -139.3 ps and TNS -14,833.4 ps, the worst
  paths from the flow context's copy of M's word (`m_clash_word`) through
  the grant to the descriptor queue's head and the flow-context macros'
  address. The path crosses the die twice (about 240 um each way), from
  `m_clash_word` to the compare with an east engine's completion flow and
  back to the grant. The same grant path read -53.3 ps in route-23 (RTL of
  7e78650), so the placement of the flow context, the ingress and the
  dispatcher decides tens of picoseconds from run to run. A register stage
  for each engine's completion at the flow context was tried in the RTL and
  not kept, because the bench then found one pair of `test=handoff_full`
  not taken back to back at the input. Moving the completion pick toward
  the grant after global placement made it worse (route-30: -628.0 ps and
  -967.8 ps), so the crossing has to leave the grant in the RTL. The clock
  tree then adds a second group of paths that the placed figure hides.
  After the tree, with no repair, the design reads -293.8 ps and TNS
  -182,252.6 ps (route-29), and 1,070 of its 1,711 failing endpoints start
  at an engine's `c_end`. They run through the engine's retire into the
  dispatcher's slot count and on to the W stage's decision to park, and the
  worst of them reads +17.0 ps placed and -287.5 ps after the tree: the
  clock gate's pin takes the clock 124.7 ps before the engine's flop, the
  clock slew adds 57.5 ps to the flop's output, and the gate's clones load
  the enable (Tree stage of the RTL of e6115a5). A trial that gave that
  decision the owner's room without the same cycle's retire (route-33, not
  kept) passed both benches, but after the tree it read -300.3 ps, with the
  dispatcher's `s2_valid` into another cloned gate's enable in the lead.
  The loss at the clock gates needs a change in the tree as well as in the
  RTL.
- Tree-stage repair time (part of the pending row `layout`): the setup
  repair after the clock tree ran for over three hours on route-25's
  placement, and neither `-max_passes` nor `-max_iterations` alone bounds
  it (route-26 and route-27). The tree stage and the global-route stage now
  repair setup with two passes on each of the worst tenth of the violating
  endpoints and skip the repair's last phase, which those options do not
  bound. In route-31 the main phase took 337 passes in about 33 minutes and
  left -178.4 ps and TNS -56,976.2 ps, and the rest is left to the repairs
  after it.
- Global-route stage (part of the pending row `layout`): a clean
  `make signoff` of d2cdbfd stopped there with an edge usage below zero
  (GRT-0229). The stage's repair hook now reads the first route's
  parasitics back from SPEF, repairs without incremental routing and routes
  every net again from scratch. `make signoff` of c3d60db (route-32, from
  route-29's placement) passed the stage with its setup repair, with no
  GRT-0228 or GRT-0229, in 35 minutes. Hold read +5.0 ps after the hook's
  hold pass and -43.9 ps (TNS -5,611.9 ps) after the second route, the worst
  a scan link between two engines at SS, and why it moved is not read yet.
  The repair on the routed database repairs hold again, and route-32 had
  not reached it when recorded. Setup read -177.1 ps after the second route
  (Global-route stage of the RTL of e6115a5).
- Clock tree (pending row `clock_tree`): `core_clk` misses 350 ps and 80 ps
  at every corner. The best routed figure is route-10's (tree-6), 322.1 to
  411.5 ps and 89.4 ps of skew at SS; route-6 read 319.2 to 416.9 ps and
  97.7 ps. Three further trees were tried after route-6: wide lines on M4
  and M5 (tree-5) dipped under every M5 strap and read 449.9 ps, lines on M6
  and M7 at the kit's width (tree-6) read 325.1 to 427.9 ps and 102.9 ps in
  route-8, hubs that drive the far loads without a branch level (tree-8)
  came out 58 ps later at the tree stage, and repeaters every 115 um
  (tree-9) gained 7.5 ps. The farthest sinks lie 460 um from the pin, and a
  230 um segment of line takes 90 to 140 ps on the extracted wires, because
  the lines extract at 0.225 fF/um against the platform's 0.176 that the
  balance uses (Clock tree settings (cts-1), section Tree-6
  detailed-routed).
- Size (pending row `size_target`): 126,408 cells at synthesis on the RTL
  of e6115a5, 110,751 in route-10's final database, against the specification's 50,000. Every unit
  is at the plan's size, and the estimate was about half the count.
- Protocol models (pending row `protocol_models`): `make model` fails. The
  models were last run on the RTL of 20b486f and do not hold the park
  store's release order or the row read. The message model passes with every
  cover reached (7,620,639 states), including a handed-off completion that
  waits for its predecessor's engine, and it fails in 21 s when that wait
  is removed. The pipeline model finds no error in 6,415,705 states, but it
  never reaches its two covers of such a wait, because the cut-down model
  cannot hold the flow context's port long enough, so the wait is checked
  cycle by cycle only by the bench (`test=completion_order`).
- Five mutants survive on the RTL of e6115a5 (3 over all modules, 2 in
  control): a stuck record handshake of one engine, a stuck age compare in
  the pool's free pick, a stuck slot decode of the configuration unit's
  frees in bank 1, an inverted retire-count bit of one engine's handle and a
  stuck reset of the flow context's W stage. The score meets both bars.
  Read from the RTL and the mutated netlist (no proof of ours), four of them
  cannot show at the outputs, or only beyond what a bench reaches: the
  record port grants an engine only from its own valid bit (`rec_hot` is a
  subset of `rec_valid`), so the stuck handshake term changes nothing; the
  free pick's mutant removes only entry 7's win over entry 6, and since the
  age bits order the entries strictly, the pick then names entries 6 and 7,
  whose indices OR to 7, the same entry; the decode mutant leaves slot 52 of
  bank 1 unfreed after a configuration cell, and that slot is handed out only
  when 52 other slots of the bank are held, against at most 32 in the bench;
  and the W stage's lost reset clears itself at the second edge of a reset
  (C is reset at the first), and what W drives before that goes only to
  units held in the same reset, which lasts at least 8 cycles. The
  retire-count bit has no better test yet.
- Weaknesses found and not yet mended: the chains end far from their pins
  on the south edge, which a buffer at each pin now lets the slew repair
  drive (route-19 and later placements have no failing scan_out path); the
  engines' sequence registers in the northeast set the clock insertion; a
  predecessor that is third on its engine can keep an empty engine waiting
  for a handoff longer than the 16 lookups of rule 2 (engine time, not the
  limit); and the bench's runs took 23.8 s of simulation in local CI at
  e6115a5 (29.6 s at 4d6fdd9), against 35.0 to 39.8 s before and the 40 s past which the
  signoff command notes that gate-level simulation and mutants slow down.
- The row read picks each engine's 32-bit word out of its 256-bit row and
  registers it, and route-24 placed those registers beside the transition
  macros, so only the words travel to the configuration unit, which ORs
  them a cycle later. The eight word-select lines still reach every macro.
- Release 1.0 has not been made. The release run needs a layout of the
  mended RTL whose two grades read SIGNOFF OPEN with nothing but the clock
  tree and the size left, and then `make signoff SIGNOFF_FLAGS=--release`.
