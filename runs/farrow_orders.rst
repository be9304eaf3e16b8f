The Farrow orders in CI
=======================

Sign-off's bench, coverage and mutant items build the top at its FARROW_ORDER of 2, so the order-3 and order-4 subfilters of ``aclr_farrow`` are never elaborated in CI. A one-line fault there passed every test that CI ran. The fault turns the plus in row 2 of order 3 into a minus:

.. code-block:: text

   row_2 <= (line[tap_position(2, -1)] - line[tap_position(2, 1)] - 2 * line[tap_position(2, 0)]) >>> 1;

That makes the quadratic coefficient wrong by the tap at +1, so the interpolated reference is off by that tap times mu squared whenever mu is not zero.

``make farrow_orders`` already catches it. We ran it on a copy of the sources with the fault (run farrow_fault, order 3 only), and all eleven runs failed, each on the first measurement's results:

.. code-block:: text

   order 3 test=workload,seed=1: FAIL, exit 0: BENCH FAIL 17 errors, first: case workload: workload ACLR_LOWER (0050) read 00002e9c, expected 00002ed1
   order 3 test=tracking,seed=2: FAIL, exit 0: BENCH FAIL 68 errors, first: case tracking: tracking ACLR_LOWER (0050) read 00002d9a, expected 00002ebd
   order 3 test=limits,seed=3: FAIL, exit 0: BENCH FAIL 101 errors, first: case reset_gain: reset_gain ACLR_LOWER (0050) read 00002ee9, expected 00002f78

The target was not part of ``make ci``. It is now, through ``farrow_orders_ci``, which builds the two orders side by side and then runs ``farrow_orders`` and ``farrow_orders_broken``.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - farrow_fault
     - the fault above, order 3
     - 11 of 11 runs fail
   * - farrow_main
     - as committed, orders 3 and 4
     - 22 of 22 runs pass
   * - farrow_ci
     - as committed, ``make farrow_orders_ci`` on 7 cores
     - 22 of 22 pass, the 11 broken runs fail as they must, 14 min 12 s

On 7 cores the two builds share the machine, so CI, with 14 threads for them, should take less. No other fault in the order-3 or order-4 code was tried.
