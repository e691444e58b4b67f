Netlist freeze
==============

The base closed at 870 MHz in route-9 (Route-9: make signoff with the
repair's new hold pass): sign-off passes setup at every corner (+1.9 ps at
SS) and hold (+8.7 ps at FF), with DRC, LVS, routing, electrical, IR and
power, and what stays open is on the pending list with its reason: the
clock tree (four trees tried against the limit, best figure from route-6),
the mutant score (25 of 30, survivors argued unreachable) and the size
against the specification's estimate.

The netlist is therefore frozen on the base that route-9 built: the RTL of
c8f0118 and the flow of commit 49961bc, which route-9 ran from a clean
checkout. From here on the RTL, the floorplan, the macros and their
placement, the pins, the power grid and the clock tree stay as they are,
and ``make`` rebuilds the base from them. Later commits changed the flow's
base stages only where the result stays the same: the repair's extraction
moved into a procedure that the 900 MHz rounds share
(``extract_routed`` in ``flow/eco_procs.tcl``), with the same steps and
rules.

Detailed routing does not repeat exactly from run to run (route-8 and
route-9 ran the same inputs to global route and differed after the first
pass of detailed routing, with 110,757 and 110,767 cells at the end), so a
rebuilt base may differ from route-9's by a few cells and some wires. A
clean rebuild from commit 629dfb8 shows the same: its synthesized netlist
(but the source paths in its attributes) and every instance's master,
place and orientation after global placement, detailed placement, the
clock tree and global routing equal route-9's, and its first pass of
detailed routing left 39,394 markers where route-9's left 39,278. The
900 MHz round therefore takes its base count from the database that it
starts on, and its ``[frozen]`` check compares it with that database.

After the freeze the base's finishing step gained a threshold touch-up
(``flow/touchup.tcl``, specification section Repair on the routed database).
It runs on the routed database and changes only the threshold of cells on
paths under 5 ps of setup or hold slack, so no frozen item changes: no cell
moves, no wire changes, and registers, macros and the clock tree are left
alone. Where no path lies under the margins it leaves the database as it is.

The 900 MHz grade is made from the frozen base by the scripted rounds in
eco/ (900 MHz timing ECO).
