Runs
====

Every flow run that decided something, newest last. Timing is setup at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV, 10% on the macros
and 3% setup uncertainty, read by OpenSTA on the placed database with
placement parasitics (``build/sta/paths.tcl`` style reports, one path per
endpoint). Hold, overflow and DRC are not reached before routing. Cell counts
leave out taps and fill. Figures on the fakeram paths rest on a typical-only
macro model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - synthesized cells
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - std-cell area (um2)
     - what it decided
   * - place-1
     - 2bd5c3e
     - detailed placement
     - 106,887
     - about 106,300
     - -159.2
     - -29,866
     - not run
     - not run
     - not run
     - 15,314
     - the core grows to 371.5 x 232.2 um for 52%; resolve's walk pointer to the record macro is the worst path
   * - place-2
     - 42a2ebd
     - detailed placement
     - not kept
     - not kept
     - -82.9
     - -1,358
     - not run
     - not run
     - not run
     - about 14,700
     - removing the written bits took the resolve paths out; the row-read select in configuration is worst
   * - place-3
     - ba5f868
     - detailed placement
     - 102,237
     - not kept
     - -67.4
     - -388
     - not run
     - not run
     - not run
     - 14,699
     - engine handoff select and ``core_rst_n`` to ``in_ready`` are worst
   * - place-4
     - 7a9a05f
     - detailed placement
     - 100,904
     - 100,175
     - -65.6
     - -1,595
     - not run
     - not run
     - not run
     - 14,640
     - the flow context's read-address pick is worst; SLVT 8.0% of cells
   * - place-5
     - 8606974
     - detailed placement
     - 100,904
     - 103,214
     - -203.5
     - -36,394
     - not run
     - not run
     - not run
     - 15,042
     - the event-side region made before global placement: the completion handshake between the flow context and the far engine column is worst, routing overflow eight times higher
   * - place-6
     - 8606974
     - detailed placement
     - 100,904
     - 97,809
     - -80.8
     - -266
     - not run
     - not run
     - not run
     - 14,447
     - no region: ``core_rst_n`` to ``in_ready`` through a NAND shared with the FIFO's reset is worst, everything else within -28 ps
   * - place-7
     - 8606974
     - detailed placement
     - 100,904
     - 97,809
     - -79.7
     - -284
     - not run
     - not run
     - not run
     - 14,447
     - the event-side region made after global placement (kept): overflow as without it, ``ev_clk`` flops within 20 um of the east edge; ``core_rst_n`` to ``in_ready`` stays worst; SLVT 7.4%
   * - place-8
     - 3c746da
     - detailed placement
     - 98,888
     - 97,736
     - -9.7
     - -11.3
     - not run
     - not run
     - not run
     - 14,476
     - a keep on the ingress ready term takes ``core_rst_n`` to ``in_ready`` out; worst is ``ev_rst_n`` to ``match_valid``, the one gate between two ports; SLVT 8.0%
   * - place-9
     - cad8a34
     - detailed placement
     - 99,129
     - 98,349
     - -123.8
     - -138.1
     - not run
     - not run
     - not run
     - 14,186
     - ten scan chains stitched by location; worst is the configuration read mux (``u_config.word_pick`` to ``response``), which the tree stage's repair closes
   * - cts-1
     - 3c746da
     - clock tree (place-8 database)
     - 98,888
     - not kept
     - +5.1 after repair
     - 0
     - 4,856 buffers
     - not run
     - not run
     - not kept
     - stock tree: 470 to 608 ps of insertion and 138 ps of skew at SS (with derates and the port driver); clusters and root buffer changed (Clock tree settings (cts-1))
   * - cts-2
     - cad8a34
     - clock tree, stopped in hold repair
     - 99,129
     - not kept
     - +5.4 after repair
     - 0
     - stalled at -48.9 ps after 12,655 buffers
     - not run
     - not run
     - not kept
     - chains stitched by location cross clock branches; each crossing costs the skew in shift-mode hold
   * - route-1
     - eaeaea8
     - global route, then detailed route
     - 99,129
     - 106,536 at global route
     - +5.2 at global route after repair
     - 0
     - 4,179 buffers at the tree, -2.8 ps left at global route
     - 0 (21.5% of resources used)
     - 12,479 markers when stopped in the fourth detailed-route iteration
     - 15,477 at global route
     - chains reordered by clock leaf after the tree; detailed routing too slow to finish in the session; sign-off checks that need no wires pass but grid (First routing attempt (route-1)); the netlist is place-9's, equal to eaeaea8's RTL but for source-line attributes
   * - route-2
     - adb4bfd
     - detailed route of route-1's global-route database, stopped
     - 99,129
     - 106,536 at global route
     - +5.2 at global route after repair
     - 0
     - -2.8 ps at global route
     - 0 (21.5% of resources used)
     - 11,986 markers after five iterations, 11,968 of them in one 30 x 65 um window at the east edge
     - 15,477 at global route
     - the event-side region fenced the class map out of an 18 um strip and piled it at 60% cell area beside it (Detailed routing stalled at the event-side strip (route-2))
   * - route-3
     - 7195a65
     - detailed route, fill, final database and GDS
     - 99,129
     - 106,624 at global route
     - -31.9 at sign-off (+5.4 at global route after repair)
     - -550.6 at sign-off
     - -10.2 ps at FF in func and -33.4 ps in shift at sign-off (+2.1 ps at global route; 4,297 buffers at the tree, 824 at global route)
     - 0 (21.4% of resources used)
     - 0 after six detailed-route iterations (43,968, 7,422, 5,132, 138, 3, 0; 1 h 50 min at 14 threads, 44.4 GB peak); 0 antenna violations
     - 15,811 at global route
     - first full sign-off (Route-3 to GDS and the first full sign-off): 24 checks pass, slack, clocks and electrical fail; no event-side region kept; the class map's bins east of x 330 um fall from 0.57 to 0.61 to 0.29 to 0.40 of cell area, and the strip beside the east edge fills to 0.28 to 0.41
   * - route-4
     - 7195a65
     - tree, global route, detailed route stopped in its tenth iteration
     - 99,129
     - 103,353 at global route
     - +5.0 at global route after repair
     - 0
     - +5.0 ps at global route (2,224 buffers at the tree, 645 at global route)
     - 0 (21.4% of resources used)
     - 164 router markers after ten iterations (43,168, 7,424, 5,255, 458, 278, 244, 211, 187, 184, 164), 150 of them rect-only markers on the double-width lines
     - 14,956 at global route
     - our own ``core_clk`` tree from the pin (cts-4 in Clock tree settings (cts-1), section Our own tree from the pin): 309.4 to 383.0 ps and 73.6 ps of skew at SS on global-route parasitics; double width is not a legal wire in this kit
   * - route-5
     - 1e424c6
     - tree, global route, detailed route, repair on the routed database, fill, final database and GDS, on route-3's placement
     - 99,129
     - 103,990 at global route; 104,394 in the final database
     - -0.7 at sign-off (-50.1 on the routed wires, +11.0 after the repair before its reroute; -3.7 at global route)
     - -0.7 at sign-off
     - -10.2 ps at FF on 34 scan links, -1.9 ps at TT, +9.1 ps at SS, in both modes, at sign-off (2,152 buffers at the tree, 560 at global route, 132 in the repair)
     - 0 (21.5% of resources used)
     - 0 after seven detailed-route iterations, and 0 after six in the repair's reroute; DRC deck clean
     - 15,245 in the final database
     - our own tree routed: 318.5 to 415.1 ps and 96.6 ps of skew at SS, 197.7 to 285.9 ps and 88.2 ps at FF; slew, port buffers and shift hold on SE pins pass; 7 clock pins over 60 ps at TT; IR 2.15%, power 134.9 mW (Route-5 to GDS, with the repair on the routed database). The repair's figures were read with 2,243 clock nets left on estimates (Route-6: make signoff from a clean checkout, section Repair on the routed database)
   * - route-6
     - 684a835
     - ``make signoff`` from a clean checkout: the whole flow, the repair on the routed database (now on fully extracted clock nets, and with larger clock gates where clock pins were slow), GDS, sign-off and our own checks, flow of d138d18
     - 99,129
     - 103,990 at global route; 104,206 in the final database
     - -2.1 at sign-off (-62.8 on the routed wires, +10.9 after the repair before its reroute; -3.7 at global route)
     - -2.1 at sign-off
     - -8.7 ps at FF on 8 endpoints (7 scan links, 1 macro write pin), -0.6 ps at TT, SS passes, in both modes, at sign-off (167 buffers in the repair)
     - 0 (21.5% of resources used)
     - 0 after seven detailed-route iterations, and 0 after six in the repair's reroute; DRC deck clean
     - 15,225 in the final database
     - clock-pin slew at TT now passes; one 120-load net over 320 ps of slew at FF; tree 319.2 to 416.9 ps and 97.7 ps at SS, 198.0 to 284.4 ps and 86.4 ps at FF; IR 2.14%, power 134.8 mW; three faults of the end-to-end run fixed (Route-6: make signoff from a clean checkout, section Faults that the run found)
   * - route-7
     - c8f0118
     - detailed route of the flow of 9d80592 (fanout limit, chain order by subtree, tree-5), stopped at the repair on the routed database
     - 96,448
     - 96,045 placed; 100,753 at global route
     - -69.8 on the routed wires before the repair (+5.0 at global route)
     - -5,147.1 on the routed wires
     - -86.5 on the routed wires, 11,737 endpoints inside the repair's 20 ps margin (1,652 buffers at the tree, 294 at global route)
     - 0 (21.1% of resources used)
     - 3 rect-only markers on one line after 64 detailed-route iterations
     - 14,770 at global route
     - tree-5 routed: 248.9 to 449.9 ps and 200.9 ps at SS, 159.2 to 336.8 ps and 177.6 ps at FF, against 244.5 to 317.3 ps and 72.9 ps at global route; the routed wide lines bring no lower resistance (Route-7: tree-5 detailed-routed)
   * - route-8
     - c8f0118
     - ``make signoff`` from a clean checkout of 8d54d61 (tree-6, lines on M6 and M7): the whole flow, GDS, sign-off and our own checks
     - 96,435
     - 110,757 standard cells in the final database
     - -12.2 at sign-off (+1.7 after the repair before its route; -28.7 at global route)
     - -27.9 at sign-off
     - pass at every corner and mode, worst +11.6 ps (1,958 buffers at the tree, 176 at global route, 409 in the repair)
     - 0 (1,418,976 um of global routes)
     - 0 after seven detailed-route iterations and after five in the repair's reroute; DRC deck clean
     - 15,796 in the final database
     - hold and slew pass; setup misses on 7 endpoints because the repair's hold pass spent its setup margin; tree-6 routed: 325.1 to 427.9 ps and 102.9 ps at SS, 203.9 to 303.6 ps and 99.8 ps at FF (Route-8: make signoff from a clean checkout)
   * - repair-8b
     - c8f0118
     - the repair on the routed database alone, on a copy of route-8's routed database, with the hold pass held to the 25 ps setup margin (3 threads); not routed
     - 96,435
     - route-8's and 408 hold buffers
     - +25.5 before routing (route-8: +1.7)
     - 0 before routing
     - +9.8 before routing (same as route-8)
     - not run
     - not run
     - not read
     - the hold pass no longer spends the setup margin (Route-8: make signoff from a clean checkout, section Diagnosis and fix)
   * - tree-8 trial
     - c8f0118
     - tree stage on route-8's placement, far loads driven by hubs without a branch level, not committed
     - 96,435
     - not kept
     - not read
     - not read
     - not read
     - not run
     - not run
     - not kept
     - 82 lines; the balance's estimate 360.9 to 445.6 ps and 84.7 ps at SS against tree-6's 333.8 to 387.6 ps and 53.8 ps; not kept (Clock tree settings, tree-8 trial)
   * - tree-9 trial
     - c8f0118
     - tree-6 with repeaters every 115 um on route-8's placement, through detailed routing, not committed
     - 96,435
     - not read
     - +5.1 at global route
     - 0 at global route
     - +4.9 at global route (501 buffers there)
     - 0 (1,418,753 um of global routes)
     - 0 after seven detailed-route iterations
     - not read
     - routed, before the repair: 315.6 to 415.8 ps and 100.2 ps at SS, 199.6 to 284.9 ps and 85.3 ps at FF, 7.5 ps and 15 ps earlier than tree-6 on the latest sink; not kept (Clock tree settings, tree-9 trial)
   * - route-9
     - c8f0118
     - ``make signoff`` from a clean checkout of 49961bc (tree-6; the repair's hold pass keeps the setup margin), on a slower machine: final database and GDS
     - 96,435
     - 110,767 standard cells in the final database
     - +1.9 at sign-off, as on our own extraction (+25.1 after the repair before its route; -28.7 at global route)
     - 0 at sign-off
     - pass at every corner and mode, worst +8.7 ps at FF (1,958 buffers at the tree, 176 at global route, 279 in the repair)
     - 0 (1,418,976 um of global routes)
     - 0 after seven detailed-route iterations (39,278 markers after the first, route-8 38,869) and after seven in the repair's reroute
     - not read
     - setup and hold pass at sign-off: the hold pass costs 0.3 ps of setup instead of 24 ps, and the reroute took 23.2 ps; DRC, IR, mutants and own checks not finished when recorded (Route-9: make signoff with the repair's new hold pass)
   * - eco900-1 trial
     - 684a835
     - round 1 of the 900 MHz ECO on a copy of route-6's final database, on sign-off's SPEF of route-6, not routed
     - 99,129
     - 104,275 (route-6's 104,206 and 69 hold buffers)
     - at 1.111 ns: -39.0 on route-6, +10.8 after the round (nets that it changed on placement estimates)
     - -2,166.9 on route-6, 0 after the round
     - at FF: -8.7 on route-6, +5.0 after the round
     - not routed
     - not routed
     - not measured
     - threshold swaps to SLVT on the failing cones (1,074) close setup at 900 MHz before routing, sizing (15) gives the 10 ps margin; 1,155 instances changed of the cap of 3,126; sign-off's frozen check passes (record "900 MHz timing ECO")
   * - eco900-1 on route-9
     - c8f0118
     - round 1 of the 900 MHz ECO (thresholds only) on a copy of route-9's final database, on its own extraction; not finished, streamed or signed off
     - 96,435
     - 110,767 (897 re-thresholded)
     - at 1.111 ns: -35.0 on route-9, -3.3 after the round (2 endpoints)
     - -2,002.2 on route-9, -3.4 after the round
     - at FF: +8.7 on route-9, +6.8 after the round
     - no wire changed
     - no wire changed
     - not read
     - threshold swaps alone leave the match-sequence sum of engine 2 at -3.3 ps with every cell SLVT (900 MHz timing ECO, section Round 1 on route-9)
   * - repair-keep-r9 (trial)
     - c8f0118
     - route-9's repair run again on its routed database, its changed nets routed around every standing wire held as fixed metal; stopped in the third pass
     - 96,435
     - 110,767 (the repair repeats route-9's exactly)
     - not read
     - not read
     - not read
     - 0 (global route of the 19,493 changed nets)
     - 11,784 markers after the first pass and 1,773 after the second (route-9's route of every net: 39,826 and 6,606)
     - not read
     - a pass over the changed nets takes about two thirds of one over every net, 20 minutes at 14 threads; not finished, so the repair still routes every net (Repair with standing wires, section Standing nets as fixed metal)
   * - eco900-r9
     - c8f0118
     - round 1 of the 900 MHz ECO (threshold swaps, four larger cells and a route of their 14 nets around every standing wire) on a copy of route-9's final database, with the scripts of 5fd5054 and c46479f; final database, GDS, views and full sign-off at 900 MHz
     - 96,435
     - 110,767 (914 re-thresholded, 4 resized: 918 of the cap of 3,323)
     - at 1.111 ns: -35.0 on route-9, +3.0 after the round's route on our own extraction, +3.0 at sign-off (TT +50.8, FF +62.4)
     - -2,002.2 on route-9, 0 after the round
     - pass at every corner and mode, worst +6.8 ps at FF
     - 0 (14 nets)
     - 0 after the second detailed-route pass; sign-off finds six corner spacings at the new wires (routing check; two of them in DRC's sampled windows)
     - not read
     - larger cells mend the sums that thresholds could not, and the route that holds standing nets as fixed metal keeps every other wire; SIGNOFF FAIL with 25 checks passed (slack, LVS, power at 136.7 mW, IR 2.66%), routing and DRC on the corner spacings that the router does not check against held nets, record not written; mutants open (900 MHz timing ECO, section Sign-off of eco900-r9)
   * - eco900-r9b
     - c8f0118
     - round 1 of eco900-r9 routed again by ``eco/route.sh`` (commit 71f7f7a): each route checked in a new session, and routed again with obstructions over the markers; final database, GDS and sign-off at 900 MHz, stopped by the out-of-memory killer before routing and DRC
     - 96,435
     - 110,767 (918 of the cap of 3,323, as eco900-r9)
     - at 1.111 ns: +3.0 after each of the three routes on our own extraction, +3.0 at sign-off
     - 0
     - pass at every corner and mode, worst +6.8 ps at FF
     - 0 (14 nets)
     - markers on the routed nets in a new session: 6, 1 and 0 after the three routes; sign-off's routing and DRC not read
     - not read
     - the router's checker sees the held nets as fixed metal within its session, so each route is checked in a new one, and the corner spacings go in three routes (39 min); every sign-off check that ended passed but the open mutants (900 MHz timing ECO, sections Corner spacing at the new wires and Sign-off of eco900-r9b)
   * - route-10
     - c8f0118
     - ``make signoff`` from a clean checkout of 3e9e30b, taken to 9284865 at the end of the clock tree stage (900 MHz round only): final database, GDS and full sign-off with ``--record``
     - 96,435
     - 110,751 standard cells in the final database
     - +9.1 at sign-off, as the touch-up read (+25.4 after the repair before its route, -2.4 after that route; -28.7 at global route)
     - 0 at sign-off
     - pass at every corner and mode, worst +9.8 ps at FF (1,958 buffers at the tree, 176 at global route, 1 in the repair)
     - 0
     - 0 after six detailed-route iterations (38,625 markers after the first) and after five in the repair's route; DRC and routing checks pass
     - 15,796
     - the route of every net took 27.8 ps and the finishing touch-up won it back with seven SLVT cells; SIGNOFF OPEN with 27 checks passed and only the mutants open; clock tree 322.1 to 411.5 ps and 89.4 ps at SS (Route-10: make signoff from a clean checkout, with the finishing touch-up)
   * - eco900-r10
     - c8f0118
     - round 1 of the 900 MHz ECO in route-10's ``make signoff``, on a copy of its final database (edits of 9284865, route of 60d3d8c); stopped in the third route
     - 96,435
     - 110,751 (785 re-thresholded, 26 resized: 811 of the cap of 3,322)
     - at 1.111 ns: -27.8 on route-10, +5.4 after the edits, +2.3 after the second route on our own extraction
     - -1,896.1 on route-10, 0 after the second route
     - +7.6 ps at FF after the second route
     - 0 (80 nets)
     - first route: 3 shorts with held wires after 64 passes, whose nets were released; second route clean in the router, 33 markers in a new session; third route stalled at 6 markers between one net and the obstructions over its own earlier markers
     - not read
     - twenty-six larger cells were needed, past the old limit of twenty; held nets that a new pin shorts with are now released and routed; no routed database and no sign-off (900 MHz timing ECO, section Round 1 on route-10)
   * - route-11
     - c8f0118
     - ``make signoff`` from a clean checkout of da743ba into an empty build folder: final database, GDS and full sign-off with ``--record``
     - 96,435
     - 110,751 standard cells in the final database
     - +9.1 at sign-off, as in route-10 (-2.4 before the touch-up)
     - 0 at sign-off
     - pass at every corner and mode, worst +9.8 ps at FF
     - 0
     - DRC and routing checks pass
     - 15,796
     - repeats route-10 exactly: every recorded figure unchanged, SIGNOFF OPEN with 27 checks passed and only the mutants open, clock tree 322.1 to 411.5 ps and 89.4 ps at SS; 3 h 8 min to the base's GDS, 1 h 1 min of sign-off at ``-j 7`` beside the round, 6 min of own checks (900 MHz timing ECO, section Round 1 on route-11)
   * - eco900-r11
     - c8f0118
     - round 1 of the 900 MHz ECO in route-11's ``make signoff``, on a copy of its final database, with the route of 4575829 (held wires shown to the router as obstructions of their shapes)
     - 96,435
     - 110,751 (785 re-thresholded, 26 resized: 811 of the cap of 3,322)
     - at 1.111 ns: -27.8 on route-11, +5.4 after the edits, +2.3 after each route on our own extraction and +2.3 at sign-off
     - 0 after the edits and each route
     - +7.6 ps at FF after each route
     - 0 (80 nets)
     - markers on the routed nets in a new session: 33, 1 and 0 after routes 2 to 4 (route 1: three shorts with held wires, released)
     - not read
     - the obstructions of exactly the held shapes clear the round's markers in four routes (1 h 19 min with their checks); final report and GDS made; sign-off with ``--record`` SIGNOFF OPEN, 28 checks passed (frozen, slack at +2.3 / +7.6 ps, DRC, LVS, routing, IR, power at 136.7 mW) and only the mutants open (900 MHz timing ECO, sections Round 1 on route-11 and Sign-off of eco900-r11)
   * - route-12a
     - 29510d5
     - ``make signoff`` from a clean checkout, stopped after detailed placement
     - 115,578
     - not kept
     - -505.6 (flow's report after placement); -540.1 on our own placement estimate, 1,704 endpoints
     - -142,854
     - not run
     - not run
     - not run
     - not kept
     - the mended dispatcher's completion arbitration is worst: an engine's completion, the age logic, the skip test on the oldest tracker count and the word compare with the dispatch into the flow-context macro address (1.6 ns); the handle and ownership updates behind S1 and the park test behind the tracker decode follow (-240 and -190 ps); timing fix 0cced25 (Route-12 on the mended RTL)
   * - route-12b
     - 0cced25
     - ``make signoff`` from a clean checkout, stopped after detailed placement
     - 115,554
     - not kept
     - -229.2 (flow's report, of which the match and scan outputs were an artifact of the crossing's exceptions); -241.6 on our own placement estimate with the project's SDC, 171 endpoints
     - -17,193 (flow's report); -21,692 (own estimate)
     - not run
     - not run
     - not run
     - not kept
     - the worst core paths run from the pool's retry pick through the dispatch flow into eight compares with the completions' flows for the same-word priority (-241.6); the configuration unit's row read (-152.6) and the engines' candidate results (-80.5) follow; the scan swap had taken the ends off the crossing's exceptions up to the clock tree; fix 89051a8 (Route-12 on the mended RTL)
   * - route-12c
     - 89051a8
     - ``make signoff`` from a clean checkout with the floorplan made again at db7b7f7, stopped in the clock tree stage
     - 115,555
     - not kept
     - -91.6 (flow's report and our own estimate, 93 endpoints)
     - -3,511
     - not run
     - not run
     - not run
     - not kept
     - the descriptor queue's head feeds eight compares for the same-word priority; fix 4a065fb (Route-12 on the mended RTL, section Third placement)
   * - route-12d
     - 4a065fb
     - ``make signoff`` from a clean checkout into an empty build folder, stopped in the timing repair after the clock tree
     - 115,175
     - not read
     - -62.1 after detailed placement (flow's report and our own estimate, 44 endpoints)
     - -958.5
     - not run
     - not run
     - not run
     - 46,016 um2 with macros (53%)
     - the engines' next-state paths into their candidate results are worst again, as before the mends, and the completion arbitration follows at -35.8 ps; the clock tree then spans 446.0 to 652.7 ps with 206.6 ps of skew on its own estimate, and the repair after it starts at -493.3 ps on 1,367 endpoints (Route-12 on the mended RTL, sections Fourth placement and Clock tree)
   * - route-12e
     - 4a065fb
     - route-12d's placed database, the clock tree stage again with the balance of 402b2a8, then ``make signoff`` from 402b2a8 in the same build folder, failed in the legalizer after the global-route stage's repairs (DPL-0036, 8 buffers of the slew repair)
     - 115,175
     - not read
     - -453.9 after the tree stage's repair (``scan_out[8]``, the chain's new last flop drives the port without a buffer), TNS -5,575.2 on 120 endpoints; +5.0 after the global-route stage's setup repair
     - -5,575.2 after the tree stage, 0.0 after the global-route stage's setup repair
     - +5.0 ps after 3,265 hold buffers at the tree stage; +5.0 ps after the global-route stage's hold repair (872 buffers)
     - 0 (1,698,614 um)
     - not run
     - not read
     - each balance pass routed in a session of its own, a line's pads next to its hub, each line's vertical leg on its own column: the balance's estimate spans 431.3 to 521.9 ps with 90.7 ps of skew, against 446.0 to 652.7 ps and 206.6 ps in route-12d (Route-12 on the mended RTL, section Clock tree balance (route-12e))
   * - route-12f
     - 4a065fb
     - route-12e's tree database, the global-route stage again with the database written when the legalizer fails (flow of 2803a0f); failed in the legalizer on the same 8 buffers
     - 115,175
     - not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - the 8 buffers stood on the north transition macros, up to 32.4 um from a free row, beyond the default reach of 27 um; a reach of 40 by 90 um placed them on the failed database, and the stage uses it since f0c440e (Route-12 on the mended RTL, section Global route)
   * - route-13
     - 9589954
     - clean checkout into an empty build folder, synthesis to the clock tree stage; its global route was stopped when the RTL changed
     - 123,827
     - not read
     - -151.8 after placement (into the dispatcher's tag queue; -131.9 into a cell-buffer bank); -430.3 after the tree stage's repair (``scan_out[6]``)
     - -159,522.8 after the tree stage's repair (2,167 endpoints)
     - +5.0 ps after the tree stage's hold repair
     - not run
     - not run
     - not read
     - the engines' output queue took the flow context's ready into its head logic and clock gate, and the urgent read flag fed the bank arbiters, both shortened in 907a337; the tree spans 480.1 to 599.8 ps with 119.6 ps of skew on the balance's estimate (Busy-engine handoff and the far-edge record, bench runs)
   * - route-14
     - 907a337
     - clean checkout into an empty build folder, synthesis to detailed placement; stopped in the tree stage when the RTL changed
     - 122,751
     - not read
     - -160.2 after detailed placement (an engine's completion flag through the completion pick into the dispatcher's tag queue; -106.8 into the flow-context macro)
     - -8,186.8
     - not run
     - not run
     - not run
     - not read
     - the two paths of route-13 are gone, but the completion pick is now the worst path; 20,320 core flops made chains of 2,258, over the plan's 2,000 (CI's floorplan check), so 8d92b6c has twelve chains and the head tag of each engine's queue in a register (Busy-engine handoff and the far-edge record, bench runs)
   * - route-15
     - 8d92b6c
     - clean checkout into an empty build folder, synthesis to detailed placement; stopped in the tree stage
     - 123,345
     - not read
     - -127.7 after detailed placement (inside the flow context's completion pick, ``cmp_tracked`` to ``cmp_tracked``; -87.0 into the flow-context macro)
     - -15,967.9
     - not run
     - not run
     - not run
     - 54.9% utilization at global placement (CI's floorplan check)
     - the tag-queue path is gone, and the flow context's completion pick is the worst path, with a TNS twice route-14's; the design is not within 5% of the period after placement, so it is not ready for routing (Busy-engine handoff and the far-edge record, bench runs)
   * - route-16
     - a8cf1ec
     - clean checkout into an empty build folder, synthesis to detailed placement (flow of f19d824); stopped in the tree stage when the RTL changed
     - 124,297
     - not read
     - -257.3 after detailed placement (``u_ingress.queue_rd`` through the descriptor queue's read and the flow context's same-word compare to the dispatcher's tag queue; -255.1 into the flow-context macro)
     - -41,432.9
     - not run
     - not run
     - not run
     - 35.6% utilization reported by global placement
     - the completion pick's own path is gone, and the descriptor queue's eight-way read now leads every group that starts in the ingress, so 1893d08 keeps the queue's head in a register (Placement trials of the completion pick and the descriptor queue)
   * - route-17
     - 1893d08
     - clean checkout into an empty build folder, synthesis to the tree stage (flow of f19d824); stopped in the tree stage's timing repair
     - 125,041
     - not read
     - -273.5 after detailed placement (``scan_out[10]``, driven across the die by one inverter); -130.2 in the configuration read (``u_config.word_pick`` to ``u_config.response``), -64.0 into the flow-context macro, every other group -35.4 or better; -416.8 (``scan_out[10]``) and -61,785.8 over 2,141 endpoints when the tree stage's repair was stopped
     - -4,139.8
     - not run
     - not run
     - not run
     - 35.9% utilization reported by global placement; the tree spans 436.9 to 561.9 ps with 125.0 ps of skew on the balance's estimate
     - the logic is within about 3% of the period apart from the configuration read and the flow-context macro, and the unbuffered scan_out nets, which no repair mends, are the worst paths; ed74ab1 puts a buffer beside each scan_out pin (Placement trials of the completion pick and the descriptor queue)
   * - route-18
     - f8a86fe
     - clean checkout into an empty build folder, synthesis to detailed placement (flow of f19d824)
     - 123,197
     - not read
     - -204.1 after detailed placement (``u_flow_ctx.m_flow`` through the clash compares and the grant to the dispatcher's tag queue; -168.9 into the flow-context macro)
     - -30,614.8
     - not run
     - not run
     - not run
     - 35.5% utilization reported by global placement
     - the record-port arbiter's path is gone (-17.0 in route-17), but this placement put the flow context far from the dispatcher and the ingress, and its grant paths are 7 times route-17's TNS; the grant logic's reach, not one path, sets the placed slack (Placement trials of the completion pick and the descriptor queue)
   * - route-19
     - f8a86fe (flow of ed74ab1)
     - clean checkout into an empty build folder, synthesis to detailed placement
     - 123,197
     - not read
     - -205.5 after detailed placement (``u_flow_ctx.m_flow`` through the grant to the dispatcher's tag queue; -169.1 into the flow-context macro); ``scan_out[11]`` +230.9 through its new pin buffer
     - -30,670.2
     - not run
     - not run
     - not run
     - not read
     - the buffers at the scan_out pins take every scan_out path off the failing list; the rest repeats route-18, so the flow context's grant is what must be shortened before routing (Placement trials of the completion pick and the descriptor queue)
   * - route-20
     - e0dba74
     - clean checkout into an empty build folder, synthesis to detailed placement; stopped in the tree stage's timing repair when the RTL changed
     - 123,978
     - not read
     - -141.8 after detailed placement (``u_flow_ctx.m_kind`` through M's modify flag, the write buffer's space and the grant to the dispatcher's tag queue; -113.0 into the flow-context macro); -197.1 at clock-gate enables when the tree stage's repair was stopped
     - -22,329.8
     - not run
     - not run
     - not run
     - 35.6% utilization reported by global placement
     - the copy of M's word beside the clash compares takes the clash path off the list; the write buffer's space is next, so 6047660 makes it a flop (Placement trials of the completion pick and the descriptor queue)
   * - route-21
     - 6047660
     - clean checkout into an empty build folder, synthesis to detailed placement, then on to the layout
     - 124,267
     - not read
     - -82.8 after detailed placement (``u_flow_ctx.m_clash_word`` through the grant to the flow-context macro's address); -52.9 at the descriptor queue's head, every other group -31.2 or better
     - -6,207.5
     - not run
     - not run
     - not run
     - 35.7% utilization reported by global placement
     - the flow context's grant no longer sets the placed slack; its tree stage was in the timing repair at about -57 ps over 1,912 endpoints when its machine was replaced, and it was not continued (Placement trials of the completion pick and the descriptor queue)
   * - route-21r
     - 68957f1 (RTL of 6047660)
     - clean checkout on a new machine, synthesis to detailed placement at 7 threads
     - 124,267
     - not read
     - -82.8 after detailed placement, the same paths as route-21
     - -6,207.5
     - not run
     - not run
     - not run
     - not read
     - repeats route-21 exactly on the new machine, in 27 minutes from a clean checkout
   * - route-22a
     - 52e4934
     - clean checkout, synthesis to detailed placement at 10 threads, then the tree stage, stopped in its timing repair
     - not read
     - not read
     - -59.0 after detailed placement (the dispatcher's tag-queue head ``inorder_head`` through the flow context's skip test into ``u_ingress.head``); the tree stage's repair started at -215.4 over 1,776 endpoints, clock-gate enables first
     - -4,062.9
     - not run
     - not run
     - not run
     - not read
     - the RTL's completion queue had an idle flag that left out its second entry, so the run was stopped and route-22 started from the mended RTL
   * - route-22
     - 20b486f
     - clean checkout, synthesis to detailed placement at 10 threads, then the tree stage at 8, stopped in its timing repair
     - 126,160
     - not read
     - -139.3 after detailed placement (``u_config.word_pick`` to ``u_config.response``; the dispatcher's W stage ``dw_flow`` into its tracker and park store at -91.0); the tree stage's repair went from -215.4 over 1,932 endpoints (clock-gate enables first) to -65.9 after 1,200 passes in about 75 minutes, stalled at ``u_dispatch.engine_queue[7].inorder_head`` for the last 370
     - -46,665.0
     - not run
     - not run
     - not run
     - 55% utilization reported after placement
     - one term of RTL away from route-22a, and 80 ps worse after placement, so the placement of the dispatcher and the flow context still varies between runs of nearly the same netlist; stopped for route-23
   * - route-23
     - 7e78650
     - clean checkout, synthesis to detailed placement at 6 threads; the tree stage was started and stopped within minutes for route-24
     - 126,422
     - not read
     - -100.2 after detailed placement (``u_config.word_pick`` to ``u_config.response``, 6 endpoints); -53.3 from ``u_flow_ctx.m_clash_word`` through the grant to the flow-context macro's address, the dispatcher's W stage at -30.2
     - -1,991.1
     - not run
     - not run
     - not run
     - not read
     - the best placed TNS of the mended RTL; only the configuration read is beyond 5% of the period, so the row read was registered at the engines (e6115a5)
   * - route-24
     - e6115a5
     - clean checkout, synthesis to detailed placement at 8 threads, then the tree stage at 13
     - 126,408
     - not read
     - -139.3 after detailed placement (``u_flow_ctx.m_clash_word`` through the grant to ``u_ingress.head``, 56 endpoints; to the flow-context macro's address at -116.6); no configuration read path fails
     - -14,833.4
     - not run
     - not run
     - not run
     - not read
     - the row read is off the list, and the flow context's grant, at -53.3 in route-23, is back at -139.3, so its placement decides the slack; the tree stage's repair started at -293.8 over 1,759 endpoints (the park store's clock-gate enables) and read -180.9 after 50 passes when recorded
   * - route-25
     - e6115a5
     - clean checkout of d2cdbfd, synthesis to detailed placement and the tree stage at 8 threads, stopped in the tree stage's setup repair
     - 126,408
     - not read
     - -139.3 after detailed placement, as route-24; the tree stage's repair went from -293.8 over 1,759 endpoints to -38.5 (``u_flow_ctx.seq_ram.macro/addr_in[7]``) after 891 passes and stood there after 1,120 passes and about three hours
     - -11,572.0 at the tree stage's last record
     - not run
     - not run
     - not run
     - not read
     - the tree stage's setup repair takes hours on this placement; the global-route stage of a clean ``make signoff`` of the same commit stopped with GRT-0229, and the repair hook no longer routes incrementally (Global-route stage of the RTL of e6115a5)
   * - route-26
     - e6115a5
     - route-25's placement, the tree stage with ``-max_passes 400`` on its setup repair, stopped in that repair
     - 126,408
     - not read
     - -78.4 after 1,150 passes, the same passes as route-25 up to pass 400
     - -27,192.6
     - not run
     - not run
     - not run
     - not read
     - ``-max_passes`` limits the passes for each endpoint and does not bound the repair (Global-route stage of the RTL of e6115a5)
   * - route-27
     - e6115a5
     - route-25's placement, the tree stage with ``-max_iterations 100`` on its setup repair, stopped in that repair
     - 126,408
     - not read
     - -121.2 after 768 passes
     - -38,022.0
     - not run
     - not run
     - not run
     - not read
     - ``-max_iterations`` does not bound the repair either (Global-route stage of the RTL of e6115a5)
   * - route-28
     - e6115a5
     - route-25's placement, the tree stage and the global-route stage with the new hook, both without their setup repair (a probe of the stage's routing)
     - 126,408
     - not read
     - -336.5 on the first route's parasitics and after the second route (no setup repair)
     - -253,286.5
     - -67.9 on the first route's parasitics, -134.8 after the second route (TNS -24,903.6)
     - 0 after the first route's extra iterations (1,882,922 um)
     - not run
     - not read
     - the global-route stage ends with no GRT-0228 or GRT-0229 in 28 min 49 s; hold is worse on the second route than on the parasitics that the hold pass saw (Global-route stage of the RTL of e6115a5)
   * - route-29
     - e6115a5
     - clean checkout of 44961b8 into an empty build folder, synthesis to detailed placement at 8 threads, then the tree stage without the hook's setup and hold passes (a probe)
     - 126,408
     - not read
     - -139.3 after detailed placement, as route-25; -293.8 after the tree with no repair, 1,070 of 1,711 failing endpoints from an engine's ``c_end`` into the dispatcher's W stage (+17.0 placed for the worst of them)
     - -182,252.6 after the tree
     - not run
     - not run
     - not run
     - not read
     - placement gave route-25's figures again at the same thread count; the placed figure hides up to about 270 ps of the tree's skew, clock slew and gate-clone load on paths from the engines to the W stage (Tree stage of the RTL of e6115a5)
   * - route-30
     - e6115a5
     - route-29's floorplan, the flow context's completion pick moved toward the grant after global placement, two variants, detailed placement at 6 threads
     - 126,408
     - not read
     - -628.0 and -967.8 after detailed placement
     - -90,335.1 and -97,430.6
     - not run
     - not run
     - not run
     - not read
     - a partial move of the pick makes more crossings than it removes; not kept (Tree stage of the RTL of e6115a5)
   * - route-31
     - e6115a5
     - ``make signoff`` of 4124409's flow from route-29's placement, stopped in the tree stage's setup repair
     - 126,408
     - not read
     - -178.4 after the bounded main phase of the tree stage's repair (337 passes, about 33 minutes); -156.8 after 622 passes of its last phase
     - -56,976.2 and -23,476.1
     - not run
     - not run
     - not run
     - not read
     - the repair's last phase is not bounded by ``-repair_tns`` or ``-max_passes``, so both repairs skip it (Tree stage of the RTL of e6115a5)
   * - route-32
     - e6115a5
     - ``make signoff`` of c3d60db from route-29's placement; through the global-route stage, in detailed routing when recorded
     - 126,408
     - not read
     - -92.6 after the tree stage's bounded repair (1,099 endpoints); -350.0 on the first route's parasitics, -190.4 after the hook's bounded repair, -177.1 after the second route
     - -28,528.4 after the tree stage, -82,792.4 after the second route
     - +5.0 after the tree stage's 2,978 and the hook's 4,524 hold buffers, -43.9 after the second route (TNS -5,611.9)
     - 0 after the first route's extra iterations (1,881,108 um)
     - not reached
     - not read
     - a ``make signoff`` of the current flow passes the global-route stage with its setup repair and no GRT-0228 or GRT-0229; hold moves by at least 48.9 ps in the second route (Global-route stage of the RTL of e6115a5)
   * - route-33
     - trial, not kept
     - the W stage's owner room without the same cycle's retire in the RTL, synthesis to the tree stage without repairs at 6 threads
     - not read
     - not read
     - -85.7 placed; -300.3 after the tree with no repair, 758 of 2,025 failing endpoints from the dispatcher's ``s2_valid``
     - -10,690.5 placed; -169,454.3 after the tree
     - not run
     - not run
     - not run
     - not read
     - the ``c_end`` group leaves the top and the next path into a cloned gate's enable takes its place (Tree stage of the RTL of e6115a5)
   * - stock-synthesis
     - near ba5f868
     - detailed placement
     - 96,512
     - not kept
     - -389.0
     - -107,025
     - not run
     - not run
     - not run
     - not kept
     - the stock adder map gives ripple 32-bit sums; ``-noabc`` without the adder map is kept
   * - synth-hier
     - 684a835
     - synthesis with every module kept, flow settings of d40eb7c
     - 107,750 (107,737 standard cells, 16,579 flops)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,673
     - size by unit for the README and the specification; the flat synthesis is 8% smaller (Size by unit)
   * - place-fanout-1
     - 684a835
     - detailed placement
     - 99,129
     - 98,482
     - -56.3
     - -508.1
     - not run
     - not run
     - not run
     - 14,519 with taps
     - the repair in global placement holds every net to 48 loads, and ``stale_all``'s branch of 120 loads becomes six of 28 to 45; one ``ev_clk`` flop ends 20.7 um from the east edge
   * - place-fanout-2
     - 684a835
     - detailed placement
     - 99,129
     - 98,482
     - -52.4
     - -414.1
     - not run
     - not run
     - not run
     - 14,519 with taps
     - the event-side box narrows to 16 um and every ``ev_clk`` flop stays within 18.7 um; the floorplan check passes; not routed

Records of the runs, by title: First synthesis and placement, Event-side
region (place-5 to place-7), Trial clock tree and drop estimate on the placed
design, Clock tree settings (cts-1 to cts-3, tree-5 to tree-9, with a correction
to its own estimates), First routing attempt (route-1), Detailed routing stalled
at the event-side strip (route-2), Route-3 to GDS and the first full
sign-off, Route-5 to GDS with the repair on the routed database, Route-6:
make signoff from a clean checkout, Route-7: tree-5 detailed-routed,
Route-8: make signoff from a clean checkout, Route-9: make signoff with the
repair's new hold pass, Repair with standing wires, Route-6's
paths at 900 MHz and 900 MHz timing ECO (the ECO's path analysis and rounds),
Coverage, reset checks and four-state simulation, Four-state simulation on
netlists, FIFO crossing exceptions in shift mode, Scan shift simulation, Own
checks of the clock tree and the floorplan targets, CI to global placement,
Size by unit (synth-hier), Fanout limit in placement (place-fanout-1 and
place-fanout-2), RTL freeze, Netlist freeze, Global-route stage of the
RTL of e6115a5 (route-25 to route-28, route-32), and Tree stage of the RTL
of e6115a5 (route-29 to route-33). From cts-1 on, timing is the flow's own
figure after its repair, with propagated clocks.

Route-7, route-8 and the tree trials were built from the RTL of c8f0118,
which removed logic that the design never uses (the candidate-count limits
in the engine and in resolve, and the engine's next-slot handoff). Every
earlier run was built from older RTL (RTL freeze, section Review of the
coverage exclusions).
