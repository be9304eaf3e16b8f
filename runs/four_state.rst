Four-state check after reset
============================

``make four_state`` simulates the synthesized netlist (``build/flow/1_synth.v``) with the kit's cell models and the SRAM models in Icarus, holds both resets for the specification's minimum of 8 reg_clk cycles, and then watches every control output (AXI ready, valid and response, done_irq, scan_out) for 300 core cycles, with a read of the ID register. Every flop starts unknown.

.. code-block:: text

   four_state: 1 passed, 0 failed

With ``+skip_reset`` (both resets high from the start) the same netlist fails as it should:

.. code-block:: text

   FAIL cycle 299: unknown control output awready=x wready=x bvalid=x bresp=xx arready=x rvalid=x rresp=xx done_irq=x scan_out=00000000
   four_state: 0 passed, 1 failed

The netlist has no scan chains yet, so scan_out is the RTL's constant 0 here; the check is to run again on the scanned netlist.
