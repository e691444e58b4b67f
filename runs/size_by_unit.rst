Size by unit (synth-hier)
=========================

The flow synthesizes the block flat, so its cell count has no breakdown by
unit. To get one, we ran the flow's synthesis once more with every module
kept, on the frozen RTL (684a835) and the flow settings of d40eb7c, in a
scratch folder::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=build/synth_hier NUM_CORES=1 \
        DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
        SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys

It took 3 min 52 s. Counts below are standard cells, macros aside, and each
unit includes its clock gates and synchronizers. They were summed from the
per-module sections of ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - standard cells
     - flops
     - macros
   * - engines (8)
     - 34,344 (4,293 each)
     - 6,392
     - 8
   * - dispatcher
     - 18,472
     - 2,506
     - 0
   * - byte-class map
     - 15,663
     - 1,280
     - 0
   * - resolve
     - 14,283
     - 1,731
     - 1
   * - flow context
     - 7,748
     - 1,367
     - 2
   * - ingress
     - 5,200
     - 1,162
     - 2
   * - configuration
     - 4,278
     - 564
     - 0
   * - FIFO
     - 4,031
     - 1,286
     - 0
   * - match output
     - 645
     - 55
     - 0
   * - handoff
     - 448
     - 216
     - 0
   * - top level
     - 2,625
     - 20
     - 0
   * - total
     - 107,737
     - 16,579
     - 13

The flat synthesis of the same RTL and settings, in the CI run of d40eb7c,
gives 99,116 standard cells (99,129 with the macros) and 16,539 flops, so
flattening takes off about 8%. The engines,
the ordering units (dispatcher, resolve and flow context, 40,503 together)
and the class map with its eight read ports make up 84% of the count.
Standard-cell area is 13,673 um2 here and 12,877 um2 flat.

The per-unit figures carry the 8% that flattening removes, and no unit was
placed in this form.
