First synthesis and the Farrow order
====================================

The first synthesis of the whole RTL used the mapping that the sky130 notes give for speed: ``ABC_AREA = 1``, no full-adder map and ``SYNTH_ARGS = -noabc``. At FARROW_ORDER = 3 it gave 174,963 cells and 924,490 um² of cell area, against the plan's 34,000 logic cells and about 0.52 mm². That is over the size check's bar too (1.5 times the 76,000 planned cells of the locked limits).

The cause is the multipliers. One two-stage 18 x 16 ``pipelined_multiplier`` maps to 2,000 to 3,200 cells (15,000 to 21,000 um²) on sky130hd, depending on the mapping, where the plan's unit estimates assumed about 600 cells. The align unit has 28 of them at order 3 and 24 at order 2, transform 4 and accumulate 2.

Mapping
-------

Three mappings were compared on one multiplier (``build/trial``, yosys and OpenSTA at ss_100C_1v60, ideal clock, 10.85 ns) and then on the whole design through detailed placement with repair at both corners:

.. list-table::
   :header-rows: 1

   * - Mapping
     - One multiplier
     - Whole design, order 2, after synthesis
     - Slow-corner WNS after placement repair
   * - ABC_AREA = 1, no adder map, -noabc
     - 2,613 cells, 21,200 um², met
     - 174,963 cells at order 3
     - +0.065 ns (floorplan trial)
   * - ABC_AREA = 1, full-adder map
     - 2,156 cells, 19,400 um², -3.77 ns
     - 66,468 cells, 578,000 um²
     - -6.53 ns while repair ran; stopped
   * - ABC_AREA = 0, full-adder map (stock ORFS)
     -
     - 55,145 cells, 573,000 um²
     - -7.04 ns while repair ran; stopped
   * - ABC_AREA = 1, no adder map, Yosys ABC pass on (used)
     - 2,156 cells, 15,500 um², met
     - 104,787 cells, 629,000 um²
     - +0.033 ns (hold +0.038 ns at the fast corner)

The full-adder map turns the sums inside the multipliers into ripple chains, which repair cannot fix. Leaving Yosys' own ABC pass on, with Kogge-Stone adders and no full-adder map, gives the smallest area that meets timing, and ``flow/config.mk`` now uses it.

Cells by unit
-------------

``python3 flow/unit_cells.py`` on the synthesis report, order 2, the mapping used:

.. code-block:: text

   unit                  cells    area_um2
   u_align               74052      417121
   u_transform           12137       70921
   u_accumulate           6184       35816
   u_reduce               3460       27521
   u_memory_ports         2247       15883
   u_registers            2234       16138
   u_core_interface       2040       17300
   u_capture              1299       14859
   u_sequencer             564        3689
   (SRAM wrappers, synchronizers, clock gates and top glue make up the rest)
   total                104787   2433026   (1,804,100 of it in the seven macros)

Decision
--------

The requirements name about 38,000 cells and let FARROW_ORDER move between 2 and 4 to reach it. Order 2 is the nearest, so the design is set to 2. Order 2 removes four multipliers and one Horner step, and on the workload case the model's ACLR results move by under 0.1 dB (46.80 and 47.66 dB at order 2, 46.73 and 47.72 dB at order 3). With the parameter set, the design is still 2.8 times the requirements' cell count and about 1.3 times their cell area: 104,787 cells after synthesis and 107,781 cells of 683,434 um² after placement repair (``build/flow_c``, before scan, clock tree and spares). The size check of sign-off (at most 114,000 cells) passes. The outline follows the measured area, so ``CELL_AREA`` is now 683,000 um², which gives a die of about 2,263 x 1,508 um; it will be set again from the routed area at RTL freeze, once scan, the clock tree and spares are in.

Not done: a smaller multiplier (narrower Horner and gain formats, or a hand-built compressor tree with full-adder cells and a parallel-prefix final adder) would change the specification's number formats and was not tried.
