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

The flow takes B. Insertion is within 350 ps at both corners. Skew at SS is
1.4 ps over the limit of 80 ps, between the latest gated branch (the handoff
tags of engine 5, behind a clock gate and two buffer levels) and the earliest
ungated leaf in engine 0. ``ev_clk`` has 121 to 138 ps and at most 11 ps of
skew. These figures are estimates before routing, and the routed tree is
measured again by the clock tree report.
