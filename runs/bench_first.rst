First bench runs on the full RTL
================================

``signoff run signoff/tufa_aclr.toml --only design,bench`` on the full RTL at FARROW_ORDER 2, with the cases regenerated for that order:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 15 s
   figures: bench_pair_cycles=10838 bench_noise_cycles=6066 bench_cycles=1.825e+05

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time (s)
   * - ``+test=workload +seed=1``
     - 179,429
     - 1.2
   * - ``+test=tracking +seed=2``
     - 156,633
     - 1.0
   * - ``+test=limits +seed=3``
     - 300,147
     - 2.1
   * - ``+test=registers +seed=4``
     - 74,347
     - 1.0
   * - ``+test=collisions +seed=5``
     - 182,325
     - 1.6
   * - ``+test=events +seed=6``
     - 112,137
     - 1.7
   * - ``+test=overrun +seed=7``
     - 66,973
     - 0.9
   * - ``+test=core_reset +seed=8``
     - 42,977
     - 0.6
   * - ``+test=reg_reset +seed=9``
     - 73,941
     - 0.5
   * - ``+test=both_resets +seed=10``
     - 42,735
     - 0.5

Spectra, capture buffers, results and tracking state match the model bit for bit in every case run.

Window write answered before it was done
----------------------------------------

In ``core_reset`` with seed 8, a TWIDDLE write was accepted at reg_clk edge 1556 and answered OKAY at edge 1558. core_rst_n was first low at edge 1557, and the word kept its old value. The core interface raised its acknowledge for a write at the grant edge, two core cycles before the macro took the write, and the core reset cleared the port request in between. The interface description now says that a write answered OKAY has taken effect, the acknowledge of a write waits for the macro, and the bench fails on an OKAY write that did not land (it only printed a note before). After the change all ten runs pass again.

Bench build
-----------

The first version of the bench built a 32 MB C++ file that the compiler had not finished after 45 minutes, because Verilator inlines every task call into the calling process and signoff's build splits functions (``--output-split-cfuncs``), with which ``fork ... join`` did not compile. The bench now runs AXI accesses, resets and shared steps in processes of their own that callers post requests to, and builds in about a minute.

Port assertions
---------------

``aclr_memory_ports`` asserts that each capture buffer's port 0 has one owner in a cycle and that no macro sees a read and a write of one word in one cycle. With the port-1 address register fed from the port-0 request in a scratch copy, the workload run failed on it as expected:

.. code-block:: text

   %Error: aclr_memory_ports.sv:288: Assertion failed in tufa_aclr_tb.dut.u_memory_ports.unnamedblk6:
   memory 2: read and write of word 0 in one cycle

Not checked by the bench: DROP_COUNT saturation at 65,535 (too many triggers for the run time), and that an event and its write-1-to-clear on the same core edge leave the bit set (only a consistent order over a sweep is checked; the designer's own harness forced that case).
