Scan shift simulation
=====================

Sign-off does not trace scan chains, so we flush them ourselves on the
gate-level netlist. ``scripts/scan_shift.sh`` builds a Verilator model of the
netlist with cell models made by Yosys from the ASAP7 TT Liberty (LVT, RVT and
SLVT), a hand-written model of the ICGx1 clock gate and the fakeram models in
``tb/models``. The testbench (``tb/scan_shift_tb.sv``) runs both clocks at
100 MHz with ``scan_en`` and ``scan_mode`` high and the resets held low. It
shifts a 31-bit LFSR pattern, seeded for each chain, into every ``scan_in``
for 5,120 cycles of the chain's clock, and finds the delay at which a window of 1,024 sent bits
comes out of ``scan_out`` unchanged. The flops start from random values.

The delay is the chain's flop count. ``scripts/scan_chains.py`` traces each
chain back from ``scan_out`` through SI pins, buffers and inverters to its
``scan_in`` in the netlist, counts the SDFH cells and finds the chain's clock
port behind the clock tree and gates. A chain passes when the pattern comes out
straight, its delay equals the traced count, the trace reaches its own
``scan_in`` with an even number of inversions, and all its flops hang on one
clock port. The run passes when every chain passes and every register of the
netlist lies on a chain. A chain longer than 4,096 flops never shows the
pattern, and fails.

Usage: ``scripts/scan_shift.sh [NETLIST]``, with the final netlist
(``build/flow/results/asap7/bolero_spt/base/6_final.v``) as default. It builds
in ``build/scan`` with 4 jobs (``SCAN_BUILD``, ``SCAN_THREADS`` and
``SCAN_SEED`` change that).

Placed netlist
--------------

The final netlist does not exist yet. The netlist below was written by
OpenROAD (``read_db``, ``write_verilog``) from a copy of
``build/flow/results/asap7/bolero_spt/base/3_place.odb``, from the first
placement with ten chains:

.. code-block:: text

   [INFO FLW-0941] scan chains stitched: lengths 1828, 1828, 1828, 1828, 1828, 1828, 1828, 1828, 1812, 103

.. code-block:: text

   $ scripts/scan_shift.sh build/scan/3_place.v
   scan shift: chain trace took 3 s
   scan shift: simulation build took 103 s
   scan shift: shift took 1 s
   scan shift: build/scan/3_place.v
   chain  clock     flops  result
       0  core_clk   1828  pass
       1  core_clk   1828  pass
       2  core_clk   1828  pass
       3  core_clk   1828  pass
       4  core_clk   1828  pass
       5  core_clk   1828  pass
       6  core_clk   1828  pass
       7  core_clk   1828  pass
       8  core_clk   1812  pass
       9  ev_clk      103  pass
   scan shift: 10 of 10 chains pass, 16539 of 16539 registers on chains: PASS

Placement repair put 1 to 8 buffers on each chain, and chain 9 ends on the
inverter that the stitching adds to a chain of odd length. The whole run takes
about 2 minutes. Nearly all of it is the Verilator build (about 2 GB), and the
51 us of shifting take about 0.1 s.

Broken chains
-------------

To show that the check fails, we broke one link of chain 4 in scratch copies
of the same netlist. In the first, the SI of its 900th flop from
``scan_out`` is moved to the flop's own D net, as before stitching:

.. code-block:: text

   $ sed '/\\u_resolve\.queue_seq\[4\]\[23\]\$_DFFE_PP_ /,/;/ s/\.SI(_002223_)/.SI(_019004_)/' \
         build/scan/3_place.v > build/scan/broken_link.v
   $ scripts/scan_shift.sh build/scan/broken_link.v
       4  core_clk      -  FAIL, the pattern never comes out, and the netlist trace stops at OA21x2_ASAP7_75t_SL _158428_
   928 registers on no chain, such as g_engine[0].u_engine.idle$_SDFF_PN1_ (SDFHx1_ASAP7_75t_L), ...
   scan shift: 9 of 10 chains pass, 15611 of 16539 registers on chains: FAIL
   $ echo $?
   1

In the second, the same SI skips one flop, so the chain holds an odd number of
flops:

.. code-block:: text

   $ sed '/\\u_resolve\.queue_seq\[4\]\[23\]\$_DFFE_PP_ /,/;/ s/\.SI(_002223_)/.SI(_002348_)/' \
         build/scan/3_place.v > build/scan/skipped_flop.v
   $ scripts/scan_shift.sh build/scan/skipped_flop.v
       4  core_clk   1827  FAIL, the pattern comes out inverted after 1827 cycles
   1 registers on no chain, such as u_resolve.queue_seq[7][2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)
   scan shift: 9 of 10 chains pass, 16538 of 16539 registers on chains: FAIL

The other nine chains passed in both runs, as above. A missing netlist or tool
also fails (``scan shift: no netlist at ...``, ``scan shift: yosys not
found``), and so does a cell without a model.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains passing
     - registers on chains
     - exit status
   * - placed, ten chains
     - 10 of 10
     - 16,539 of 16,539
     - 0
   * - one SI on the flop's D net
     - 9 of 10
     - 15,611 of 16,539
     - 1
   * - one flop skipped
     - 9 of 10
     - 16,538 of 16,539
     - 1

Not covered
-----------

The final netlist has not been run, because the flow stops at placement. We
ran the script once behind a clock tree: a trial clock-tree database of an
earlier placement, stitched by ``flow/scan_stitch.tcl`` in a scratch copy,
passed all of its eight chains through the tree's buffers, inverters and
gates. The simulation has no delays and two states, so it says nothing about
shift timing (sign-off's shift mode covers that) or unknown values. Capture
and the functional D paths are not simulated.
