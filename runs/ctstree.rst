Clock tree settings (cts-1)
===========================

The first clock tree through the flow's own stage used the stock settings
(BUFx4 to BUFx12, clusters as the tree builder chose them) on the place-8
database. Read at SS from the written database, with OCV derates and the
port's driving cell in, the registers and macros saw 470 to 608 ps of
``core_clk`` insertion and 138 ps of skew. The path report showed why. Two
BUFx12f that placement's repair had put on the port net added 64 ps ahead
of the root, the clock-gate tree and the register tree were balanced by
delay buffers on both, and the register tree had seven levels of BUFx12
below the root at about 35 ps each::

     1   19.1   83.8   49.7   49.7 ^ core_clk (in)
     1   16.4   21.9   27.8   77.5 ^ wire25605/Y (BUFx12f_ASAP7_75t_SL)
     2   19.5   24.2   36.9  114.4 ^ wire25604/Y (BUFx12f_ASAP7_75t_SL)
     ...
     8    5.9   17.5   29.3  607.2 ^ clkbuf_1_1__f_g_engine[4].u_engine.ent0_clk/Y (BUFx8_ASAP7_75t_L)

The placement of RTL cad8a34 has no buffer on the clock ports. We built three
trees on it in ``build/ctstry`` with the same hooks as the flow (macro clock
pins off the builder, then hung on the nearest ungated register leaf) and
measured each in a fresh session at each corner. Here the insertion delay is
taken from the root buffer's input to every register and macro clock pin,
with nominal delays of the corner (no OCV derate), placement parasitics and
the clock wires on M5.

.. list-table::
   :header-rows: 1

   * - tree
     - settings
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - C
     - stock: BUFx4 to BUFx12, builder's clusters
     - 237.6 to 337.4
     - 99.8
     - 141.0 to 199.1
     - 58.1
   * - B
     - BUFx24 root, BUFx8 to BUFx16f, clusters of 30 within 60 um
     - 234.3 to 315.7
     - 81.4
     - 140.3 to 190.2
     - 50.0
   * - A
     - as B, with ``-balance_levels``
     - 234.3 to 315.7
     - 81.4
     - 140.3 to 190.2
     - 50.0

B meets the insertion limit at both corners, but its skew at SS is 1.4 ps
over 80 ps, between the latest gated branch (the handoff tags of engine 5,
behind a clock gate and two buffer levels) and the earliest ungated leaf in
engine 0. ``ev_clk`` has 121 to 138 ps and at most 11 ps of skew.

Hold was the larger problem. The first flow run with B spent 9,500
iterations of hold repair and 10,850 buffers, and stalled with the worst
endpoint at -53.6 ps and 10,668 ps of TNS, so we stopped it. Its worst
endpoints were SI pins of the stitched chains, where a flop on an early
ungated leaf feeds one behind a clock gate. The path report of B at FF
showed why those gated branches are late: the tree builder takes the 226
clock gates as macro sinks, in clusters of up to four within 168 um, and the
leaf wire ahead of ``u_config.u_command_gate`` alone took 108 ps. Two more
trees cluster the gates more tightly. Hold is counted at FF with the flow's
constraints (scan controls free), SI pins and all endpoints:

.. list-table::
   :header-rows: 1

   * - tree
     - gate clusters
     - SS insertion (ps)
     - SS skew (ps)
     - FF skew (ps)
     - SI pins failing hold at FF
     - hold TNS at FF (ps)
   * - B
     - builder's (4 within 168 um)
     - 234.3 to 315.7
     - 81.4
     - 50.0
     - 1,865
     - -59,534
   * - D
     - 4 within 40 um
     - 239.8 to 339.5
     - 99.7
     - 60.9
     - 1,662
     - -48,477
   * - E
     - 2 within 20 um
     - 284.6 to 363.5
     - 79.0
     - 48.5
     - 1,352
     - -47,652

The flow takes E, which meets the skew limit and leaves the fewest hold
misses, at 13.5 ps over the insertion limit at SS. Most of the remaining
hold misses are the macros' write data pins (1,021 in B) and the SI pins.
The hold repair is now bounded to 6,000 iterations, and clock nets are routed
on M4 to M7, whose resistance matches the M5 estimate. These figures are
estimates before routing; the routed tree is measured by the clock tree
report.
