First synthesis and placement
=============================

The first synthesis of the full RTL (eight engines, all thirteen macros) came
out well above the cell area that the floorplan was sized for, so the core
grew before the first placement. The plan assumed 6,000 to 9,000 um2 of standard
cells for about 50,000 cells. Yosys gave 102,237 cells and 12,627 um2, with
16,462 flops:

.. code-block:: text

   102237  4.2E+04 cells
   Chip area for module '\bolero_spt': 41993.193140
   [INFO FLW-0912] scan swap: 16462 flops, 16359 on core_clk in 7 chains of up to 2337, 103 on ev_clk in chain 7

About 10,000 of those cells are ABC's buffers, which global placement removes
again. In the first placement, with the scan swap, taps and placement
buffering, cells and taps took 15,300 um2. At 52% with the macros' 29,366 um2
that asks for 86,300 um2 of core, which at 1.6:1 is 371.5 x 232.2 um. Later
RTL edits brought the cells down to 14,700 um2 and the utilization to 51.1%. The height is 860
rows, the nearest count of 4 modulo 8 rows, so that the north macros' pins,
flush with the top edge, fall on the M4 tracks. The center channel grows from
38 to 64 um, and the engine columns from 28.5 to 39.3 um.

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan before synthesis
     - after the first synthesis
   * - cells at synthesis
     - about 50,000 (planned)
     - 102,237
   * - cell and tap area (um2)
     - 6,000 to 9,000 (planned)
     - 14,699 placed
   * - core (um)
     - 329.994 x 206.01
     - 371.52 x 232.20
   * - die (um)
     - 334.314 x 210.33
     - 375.84 x 236.52
   * - utilization after placement
     - 52% (planned)
     - 51.1%
   * - center channel, engine columns (um)
     - 38, 28.5
     - 64, 39.3

Placed timing
-------------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in and
ideal clocks, misses the 5% margin (-57 ps) by 10 ps:

.. code-block:: text

   max_delay/setup group macro_write
   u_flow_ctx.seq_ram.macro/addr_in[3] (fakeram_256x128) 1064.5 1088.2  -23.7 (VIOLATED)
   max_delay/setup group core_clk
   g_engine[4].u_engine.b_byte[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1080.8 1148.2  -67.4 (VIOLATED)
   wns max -67.4
   tns max -388.2

The worst path by group, all at SS:

.. list-table::
   :header-rows: 1

   * - group
     - worst path
     - slack (ps)
   * - core_clk
     - ``g_engine[4].u_engine.a_from[0]`` to ``g_engine[4].u_engine.b_byte[6]``
     - -67.4
   * - macro_write
     - ``u_dispatch.pool[3].state[0]`` to ``u_flow_ctx.seq_ram.macro``
     - -23.7
   * - match
     - ``ev_rst_n`` to ``match_valid``, through logic only
     - 6.8
   * - macro_read
     - ``g_engine[7].u_engine.table_ram.macro`` to ``g_engine[7].u_engine.cand0[22]``
     - 61.8
   * - ev_clk
     - ``ev_rst_n`` to ``u_fifo.rd_gray[4]``
     - 265.4
   * - rescan
     - ``u_resolve.rq_seq[15]`` to ``rq_seq[15]``
     - 283.0
   * - ingress
     - ``in_valid`` to ``u_ingress.beat_valid``
     - 349.9
   * - FIFO crossing (set_max_delay)
     - ``u_fifo.g_word[12].data[57]`` to ``u_fifo.out_data[57]``
     - 781.9

Synthesis settings
------------------

The flow maps without the stock adder map and without ABC inside Yosys's own
``synth`` (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``). The same RTL
with the stock settings, placed on the same floorplan, gave 5.6% fewer cells
and 1.2% less area, but its 32-bit sums were mapped to ripple chains of full
and half adders:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - chip area (um2)
     - placed WNS (ps)
     - placed TNS (ps)
     - worst path
   * - stock adder map, ABC in ``synth``
     - 96,512
     - 41,503
     - -389.0
     - -107,025
     - ``u_dispatch.dm_len[0]`` to ``u_dispatch.dc_end[31]``
   * - no adder map, ``-noabc`` (kept)
     - 102,237
     - 41,993
     - -67.4
     - -388
     - not recorded

The two runs were a few RTL edits apart (16,487 and 16,462 flops), which does
not account for a gap of this size.

Checks
------

The floorplan check passes utilization, aspect, keep-outs, macro orientation,
pin sides, routing layers and supplies, and fails the chain length: 16,359
``core_clk`` flops make seven chains of up to 2,337 flops, against about
2,000. The early sign-off run passes lock, placement, exceptions and
constrained, and fails sdc in shift mode until the configuration gives the
functional ports a budget in that mode.

Not yet checked
---------------

Hold, clock tree, routing, the power grid's drop and its vias against the
DRC deck, and the shift mode in the flow, which times only the functional
mode. The fakeram
timing is a typical-only model, so the macro paths above are estimates.
