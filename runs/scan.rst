Scan chains
===========

Every flop of the block except the reset synchronizers is a scan flop, and the flops are stitched into eight chains by their places after global placement. Synthesis gives only two kinds of flop, both without a reset pin (the RTL resets synchronously), so each has a scan twin in the library:

.. list-table::
   :header-rows: 1

   * - Synthesized
     - Scan twin
     - Count
   * - sky130_fd_sc_hd__dfxtp_1
     - sky130_fd_sc_hd__sdfxtp_1
     - 6,760
   * - sky130_fd_sc_hd__edfxtp_1
     - sky130_fd_sc_hd__sedfxtp_1
     - 693

The eight flops of the four ``reset_sync`` instances (``stage_first`` and ``stage_second`` of each) stay plain flops outside the chains. They are synchronizers, and in test mode the raw reset port bypasses them, so no chain can end on a first stage. The seven SRAMs are not scanned.

Flow
----

The scan stage (``flow/scripts/scan.tcl``, ahead of global placement) rebuilds each flop under its own name with the scan master, because ``swapMaster`` refuses masters with more pins. SCE goes to ``scan_en``, and SCD reads the flop's own Q until stitching. That holds the bit in shift mode and gives the placer no new net.

The stitch stage (``flow/scripts/scan_stitch.tcl``) reads ``6_global_place.odb`` and writes ``6b_scan_stitch.odb``. It sorts the scan flops into clock domains with STA, so the flops behind the unit clock gates count as core_clk. Within each domain a serpentine runs through bands of rows, west to east and back, and the band height with the shortest path is kept. The core_clk path is then cut into seven equal chains, so each chain covers one slab of the core. ``scan_in[k]`` feeds the first flop of chain k, and the last flop's Q replaces the tie cell in front of the buffer that drives ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Flop-to-flop wire (um)
   * - 0
     - core_clk
     - 1,016
     - 26,954
   * - 1
     - core_clk
     - 1,016
     - 24,260
   * - 2
     - core_clk
     - 1,016
     - 20,253
   * - 3
     - core_clk
     - 1,016
     - 18,096
   * - 4
     - core_clk
     - 1,016
     - 17,541
   * - 5
     - core_clk
     - 1,016
     - 18,949
   * - 6
     - core_clk
     - 1,015
     - 26,797
   * - 7
     - reg_clk
     - 342
     - 5,893

The wire is the Manhattan distance between consecutive flops. The best bands were 16 rows for core_clk (152,913 um in all) and 6 rows for reg_clk.

Make targets are in ``flow/scan.mk``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``scan`` (flow block)
     - ``5_scan.odb`` with scan flops
   * - ``scan_stitch``
     - ``6b_scan_stitch.odb`` and ``reports/scan_chains.txt``
   * - ``scan_detail_place``
     - the detail_place stage on the stitched database, in ``scan/`` of the build folder
   * - ``scan_shift``
     - shift simulation of the stitched netlist
   * - ``scan_shift_broken``
     - the same on a copy with one flop bypassed, which must fail
   * - ``scan_early``
     - early sign-off of the placed stitched database

Shift simulation
----------------

``make scan_shift`` writes the netlist of ``6b_scan_stitch.odb`` and simulates it in Icarus with the kit's cell models (``-DFUNCTIONAL -DUNIT_DELAY=``) and the SRAM models. The testbench (``tests/scan/scan_shift_tb.v``) holds test_mode and scan_en at 1 and drives both clocks at 40 ns in phase. It flushes every chain with zeros, then shifts a pseudo-random pattern whose first bit is 1 into all eight chains at once, and compares every scan_out bit on every edge. A bit must appear exactly the chain's length after it entered, and zeros before that. The lengths come from the stitching report.

.. code-block:: text

   chain 6: length 1015, 1144 bits checked, passed
   chain 7: length 342, 1144 bits checked, passed
   scan_shift: 8 passed, 0 failed

``make scan_shift_broken`` bypasses the middle flop of chain 3 (its successor reads the Q before it) and runs the same testbench. It fails on that chain only, one edge early:

.. code-block:: text

   chain 3: length 1016, 77 of 1144 bits wrong, first after edge 1015, failed
   scan_shift: 7 passed, 1 failed

Timing
------

TIMING

Early sign-off
--------------

EARLY

Open points
-----------

OPEN
